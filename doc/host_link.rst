Host link
=========

The host link unit (``host_link``) owns both directions of the LVDS link to
the shelf controller. The receive side trains and deskews 17 lanes, decodes
the frame codes, checks every completion piece against its own copy of the
tag table, ECC-encodes the payload and writes it into the eight reorder
slices, and posts one event per piece to the request engine. The transmit
side sends link control and the read requests. A monitor in clk_core raises
and drops ``link_up`` and asks for the retrain reset.

.. list-table:: Clock domains of the unit
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - eclk of the receive side
     - 300 MHz
     - ``link_rx_clk`` pin through ECLKSYNCB
     - IDDRX2F
   * - clk_link_rx
     - 150 MHz
     - CLKDIVF (DIV 2.0) of that edge clock
     - training, decoder, piece checks, tag table copy, write bus
   * - eclk_link_tx
     - 300 MHz
     - PLL C through ECLKSYNCB
     - ODDRX2F
   * - clk_link_tx
     - 150 MHz
     - CLKDIVF (DIV 2.0) of eclk_link_tx
     - transmitter
   * - clk_core
     - 87.5 MHz
     - PLL B
     - monitor, gearing start, core side of the FIFOs

Receive I/O cells and clocking
------------------------------

The forwarded clock enters on the PCLKT pin of bank 6 and drives an
ECLKSYNCB, whose output is the edge clock of every receive cell. A CLKDIVF
divides it by two into clk_link_rx. Each of the 16 data lanes and the frame
lane passes a DELAYF in dynamic mode and an IDDRX2F, which delivers four bits
per clk_link_rx cycle with Q0 the earliest. Lane i gives word bits 4i+3 to
4i, and lane 16 gives the frame code.

The x2 cells need the edge clock and the divider to start together. At
every reset of the link_rx domain, ``link_gear_sync`` (in clk_core, because
clk_link_rx stops meanwhile) stops the edge clock, resets CLKDIVF and the
IDDRX2F cells, releases them, and starts the edge clock again, holding each
step for eight core cycles. The transmit cells start with the device's
configuration and are never restarted. A restart would cut a word on the wire
and move the word boundary of the shelf controller, which only TRAIN_REQ sets
again, so a reset of the link_tx domain resets only the fabric logic. Word alignment is done in the fabric, so
ALIGNWD is tied low.

Training and deskew
-------------------

Training runs after every release of the link_rx reset, while the shelf
controller repeats the nibbles F, 0, 0, 0 on every lane. It has three steps.

1. Sweep. All 17 delay lines are loaded with tap 0 and moved up one tap at a
   time to tap 127. At each tap every lane is observed for 32 words after 8
   words of settling. The pattern repeats every four words, so a lane whose
   nibble differs from the nibble four words earlier has an error at that
   tap. Each lane keeps the start and length of its longest error-free run
   of taps.
2. Centring. Every lane is loaded with tap 0 again and moved up to the
   middle of its longest run. A lane whose run is shorter than 8 taps fails
   the training, which then starts again from the sweep.
3. Bit alignment. Each lane keeps the last 20 received bits, and a slip of 0
   to 11 picks four of them, which is the 12-bit window. The frame lane tries
   slips 4 to 7 and takes the one at which every aligned nibble is F or 0.
   Every data lane then tries slips 0 to 11 and takes the one at which its
   aligned nibble equals the frame lane's for 16 words. If some data lane
   finds no slip, the frame lane moves a whole word earlier (slip minus 4)
   and later (slip plus 4) in turn and the data lanes try again. After a
   third failure the training starts again from the sweep.

.. list-table:: Training figures
   :header-rows: 1

   * - Figure
     - Value
   * - DELAYF tap (assumed)
     - 25 ps, 128 taps, 3.2 ns in all
   * - bit time
     - 1,667 ps, 67 taps
   * - smallest accepted eye
     - 8 taps
   * - duration of one pass
     - about 6,500 clk_link_rx cycles (43 us) when the first frame slip fits

The sweep range is 1.9 bit times, so it holds at least one whole eye at any
phase of the forwarded clock. Centring then adds up to 1.9 bit times per
lane on top of up to four bit times of board skew (three plus a fraction),
so the lanes can spread over up to six whole bits after centring. Any such
spread fits the 12-bit window at one of the three frame slips, which is why
the frame lane is moved by a whole word on a failure.

The sweep sees an eye edge only as a nibble that changes from word to word,
so it depends on the IDDRX2F setup and hold window (assumed 300 ps) and on
jitter to make a sample near an edge unstable. The eye found is therefore
about 1,367 ps (54 taps) wide on a jitter-free lane. The ECP5 models of the
testbenches take a random bit for a D edge inside that window, because a
model that samples an edge cleanly leaves the sweep with a 127-tap eye and
a centre that can sit on the edge.

The receiver does not track drift after training. A lane that drifts out of
its eye causes a framing error or a bad trailer, and lost framing retrains
the link.

Decoder
-------

After training the decoder ignores the training pattern until it sees eight
IDLE words in a row (the pattern never holds more than three) or a HEADER or
CONTROL word. An IDLE word here must be all zero, which the training unit
flags in a register beside the word. From then on framing is lost, and stays
lost until the next link_rx reset, on any of these words:

* a code other than IDLE, HEADER, PAYLOAD, TRAILER and CONTROL,
* a HEADER, IDLE or CONTROL word inside a piece,
* a PAYLOAD or TRAILER word outside a piece,
* a 41st PAYLOAD word, or a TRAILER word with no PAYLOAD word before it.

A piece therefore fills consecutive word times. The piece checks add one
more framing error, a TRAILER word that does not follow exactly the number
of PAYLOAD words given by a header that passed its check. CONTROL words from
the shelf controller are dropped.

Piece checks
------------

``link_piece`` takes the decoded words in a fixed pipeline. A piece fills
consecutive word times, so every payload word has a fixed distance from its
header and trailer. Every check is split over the stages so that, as
written, no path between two registers of clk_link_rx needs more than three
LUT levels. The header check and the data part of the payload CRC are
linear, so they are formed in parts from the decoder's input and summed a
stage later, and only the state part of the CRC stays in its loop. The
decoder's input is the training unit's output register, and ``link_piece``
keeps its own copy of it (``next_word``), loaded from the same aligned word
on the same edge, so that the route from the deskew ends at a flip-flop
rather than in the checks.

One step of the CRC-32 state over a 64-bit word reads 10 to 19 state bits
per output bit, which with the data part took three LUT levels in one cycle
of the loop. The CRC (``piece_crc``) therefore has two accumulators that
take the payload words in turn. While one adds its word's data part to the
registered step of the other, the other's step over two words is formed and
registered in two parts, from state bits 15 to 0 and 31 to 16, at most 11
bits each. The loop thus holds a parity of at most 11 bits in one cycle and
a sum of three terms in the next. At the header the accumulator of the odd
words is loaded with the initial value and that of the even words with
zero. The CRC of the piece is the accumulator of the last word plus the
other accumulator stepped by one word, formed while the trailer is in stage
B and compared with it in four bytes while the trailer is in stage C. Yosys
keeps ``piece_crc`` and the ECC encoder as modules of their own
(Implementation flow, Synthesis hierarchy), so that ABC maps them against
their own depth.

.. list-table:: Piece pipeline, clk_link_rx
   :header-rows: 1

   * - Stage
     - Header word
     - Payload word
     - Trailer word
   * - decoder input
     - tag table read, header check formed in two halves, zero test
     - data part of the CRC-32 formed in four parts
     - zero test of bits 63 to 32
   * - A (decoder output)
     - header check compared, table entry in the EBR output register, range
       end and slot base added
     - data part of the CRC-32 summed, ECC check bits formed in two parts
       (even and odd data bits)
     -
   * - B
     - table entry compared in three parts, chunk base address added
     - CRC-32 accumulator updated, ECC check bits summed
     - CRC-32 of the piece formed, piece event formed
   * - C
     - piece accepted or dropped
     - write address assigned
     - CRC-32 compared in four bytes
   * - W1, W2
     -
     - write bus registers, W2 once per half of the die
     - event registers
   * - S (in each slice)
     -
     - slice register of enable, address and data
     - third event register, trailer result added
   * - P (in each slice)
     -
     - enable, address and data register of each RAM pair, RAM written at
       the end of the cycle
     - fourth event register, event written into its FIFO

A piece is dropped, and nothing of it is written, when any of these holds.

.. list-table:: Piece checks
   :header-rows: 1

   * - Check
     - Event kind
   * - CRC-16/CCITT of header bits 47 to 0 differs from bits 63 to 48, or
       bits 47 to 26 are not zero
     - EV_HEADER
   * - tag not open in the table copy
     - EV_STALE
   * - generation or epoch differs from the table copy
     - EV_STALE
   * - offset plus count beyond the chunk length in the table copy
     - EV_STALE
   * - word count zero
     - EV_STALE, and framing is lost at the trailer (Decoder)

A piece that passes is written at once, whatever its trailer says, and its
event is EV_PIECE with ``crc_ok`` set when the trailer holds the CRC-32 of the
payload in bits 31 to 0 and zero in bits 63 to 32. Every event carries the
tag, generation, epoch, offset and count of its header. For EV_HEADER these
fields are unreliable, and only the kind is meaningful.

Tag table copy
--------------

The receiver keeps one entry per tag (open, generation, epoch, chunk length
in words) in one EBR of 512 entries. An issue from the core is taken from
the issue FIFO into a holding register, written into the table from there,
and offered to the read-request FIFO from the same register after the write,
so the entry is always written before the request can leave. The ready of
the issue FIFO is a flip-flop, cleared at once by the link_rx reset and a
cycle after ``core_reset`` rises, and the table's write enable depends only
on registers and the lookup decode. Neither the FIFO handshake nor a reset
therefore reaches the RAM through logic within one cycle. An issue takes at
least four cycles in this way, against nine per request in the transmitter.
The table is read from the decoder's input, a cycle ahead of the header
reaching the checks, and the entry waits in the EBR's output register
(``REGMODE_B`` set to ``OUTREG``) for the compare in stage B. Without that
register the EBR's clock-to-output delay is 4.25 ns, which leaves no room
for the route into the next register at the out-of-context aim of 5 ns.
Yosys does not map the output register, so ``link_piece`` instantiates the
DP16KD, with both ports 1,024 x 18 and 512 entries used. The cell library
that the flow reads for the ECP5 primitives (``cells_bb.v``) has no DP16KD,
so ``rtl/link/ecp5_blackboxes.sv`` declares it for synthesis only. An issue
is not written in a cycle in which a header is looked up, so an issue write
never meets a lookup. Only the clear described below can write while a
header is looked up.

Every reset of the link_rx domain, and so every retrain, clears the table in
512 cycles (3.4 us), during which no issue is written. Training takes far
longer, so every tag is closed before the first piece can arrive.

A core reset clears the table as well, because the epoch alone cannot keep
the pieces of old reads out. The epoch wraps after four core resets, and
four SOFT_RESET writes over SPI take about 23 us, well inside the time that
the shelf controller may hold a read. A core reset does not retrain the
link, and the shelf controller keeps its reads. ``rst_core`` reaches
clk_link_rx through a cdc_sync (``core_reset``) of the same depth as the
flush request of the issue FIFO. A new issue can pass that FIFO only after
the whole flush handshake that follows the release of the core reset, which
makes the clear start before the first issue of the new core reaches the
table. The clear holds address 0 while ``core_reset`` is high and then
sweeps the table in 512 cycles (3.4 us). No issue is written meanwhile, and
an issue that waits in the holding register when ``core_reset`` rises, or
that is taken in the cycle after, is dropped with the rest of the old core's
issues.

Pieces keep arriving during a clear that follows a core reset. A header
that is looked up while the clear runs is taken as not open, because its
entry may not be cleared yet or may be the one being written, so the piece
is dropped with EV_STALE. After the clear, pieces of reads issued before
the reset are dropped as not open until their tag is issued again. That
issue carries the next generation, because the request engine keeps its
generations across a core reset, and the shelf controller starts no piece
of the older read once it has the newer one (rules L4 and L8 in the
protocol models).

Write bus and event path
------------------------

Payload words are ECC-encoded in stages A and B and pass four registers on
the way to the RAMs: W1, W2, a register inside each slice (S) and one for
each RAM pair of the slice (P). The address is
``slot * 40 + offset`` for the first word and counts up, and ``ro_we`` has one
bit per port (tag bits 8 to 6).

The 80 slice RAMs fill EBR rows across the whole die, slices 0 to 3 in the
half of engine 0 and slices 4 to 7 in the other. W2 therefore holds one copy
of address and data per half (``ro_waddr[h]``, ``ro_wdata[h]``, h being the
engine), and each slice registers the copy of its half beside its own ten
RAMs. A W2 copy drives the four slice registers of its half, each slice
register drives the five pair registers of its slice, and each pair register
drives only its own two RAMs. While the floorplan holds the RAMs of every
slice in its half, no net of the bus spans the die in one cycle, and the
last hop into a RAM is that from the register beside it. The copies hold
equal values and Yosys would merge them, so their ``always_ff`` blocks carry
the ``keep`` attribute.

.. list-table:: Write bus registers
   :header-rows: 1

   * - Register
     - Copies
     - Flip-flops each
     - Drives
   * - W1
     - 1
     - 92
     - both W2 copies
   * - W2, ``ro_we``
     - 1
     - 8
     - one slice register each
   * - W2, address and data
     - 2
     - 84
     - four slice registers
   * - S
     - 8
     - 85
     - five pair registers of its slice
   * - P
     - 40
     - 82
     - two DP16KD of its pair

The piece event is formed while the trailer is in stage B and the last
payload word in stage C, and it passes four registers too. The result of
the trailer's CRC-32 compare joins it in the third. It is written into the event
FIFO on the clock edge on which the slice writes the piece's last word into
its RAM. The event path must keep exactly as many registers as the write
path, because only then does a stopped link clock stop the data and the
event together, so that the core never sees an event whose words are still
in the pipeline.

The slice and pair registers have no reset, because a reset net would span
the die again. When the link clock stops, the words held in W2, S and P are
written at the first three edges after the clock returns, while the link_rx domain is
still in reset. They go to the addresses for which their headers were
checked, and their events are lost with the flush of the event FIFO. No tag
can be issued again before the link retrains, so no newer data can be
overwritten.

.. list-table:: Crossings of the unit
   :header-rows: 1

   * - Crossing
     - From, to
     - Kind
     - Depth
   * - issues
     - clk_core to clk_link_rx
     - cdc_fifo, LUT RAM
     - 4
   * - read requests
     - clk_link_rx to clk_link_tx
     - cdc_fifo, LUT RAM
     - 4
   * - piece events
     - clk_link_rx to clk_core
     - cdc_fifo, one EBR
     - 512
   * - reorder data
     - clk_link_rx to clk_core
     - reorder slice RAM, ordered by the event FIFO
     -
   * - trained, framing lost, activity, link_rx reset
     - clk_link_rx to clk_core
     - cdc_sync
     -
   * - core reset (table clear)
     - clk_core to clk_link_rx
     - cdc_sync
     -
   * - trained
     - clk_link_rx to clk_link_tx
     - cdc_sync
     -
   * - epoch
     - clk_core to clk_link_tx
     - cdc_sync, quasi-static
     -
   * - link_rx reset
     - to clk_core (gearing start)
     - cdc_sync
     -

The request engine sits in the middle of the die and the link's receive
units at its left edge. Two-entry register slices (``pipe_skid``) make that
distance a hop between flip-flops in each direction: two on the issue path,
one by the engine and one by the issue FIFO, because the engine's
``issue_valid`` comes through its fire logic, and one on the core side of the
event FIFO. Each slice adds one clk_core cycle to its path, and
``issue_ready`` and ``event_valid`` come from flip-flops. Both issue slices
are held empty while ``link_up`` is low, because the flush of the issue FIFO
at a retrain does not reach them, and a request they held would leave after
the retrain with the old epoch.

The issue and request FIFOs are kept short because a read request must
reach the wire well within the shortest tag timeout (2 us). With both FIFOs
full, a request waits behind at most twelve others: three beside it in the
memory of the issue FIFO, four in the memory of the request FIFO, one in the
output register of each FIFO, one in the holding register, one being
prepared and one being sent. A request occupies the transmitter for nine
cycles, so the wait is at most 720 ns plus the two crossings. The event
FIFO is deep so that the request engine can stall briefly. An event that
finds it full is dropped, the words stay written, and the tag times out.

Transmitter
-----------

The transmitter sends CONTROL messages of two words (word 0, then word 1).
While the receiver is not trained it repeats TRAIN_REQ. Once the training is
done it sends LINK_UP with the epoch eight times, and then IDLE words and
read requests. It goes back to TRAIN_REQ when the receiver loses its
training, which happens at every retrain. After a link_tx reset it stays
silent for three cycles, until the trained flag has passed its synchronizer,
and starts with LINK_UP if the receiver is trained, so a reset of the
transmitter alone sends no TRAIN_REQ and the link stays up. The epoch for LINK_UP comes from
the request engine through two flops per bit. The transmitter reads it only
for the LINK_UP words at the end of a training, and a link fall changes it a
whole training before them. A core reset changes it as the reset ends, and
with the link up no LINK_UP follows. Only a core reset that ends while the
link trains, within two link_tx cycles of the epoch word of a LINK_UP
message, can give that message a mix of the old and new epoch bits.

A read request is taken from the link_rx to link_tx FIFO. The check
(CRC-16/CCITT of bits 111 to 0) is computed over 7 cycles, one 16-bit word
per cycle from the top, while the previous request is sent. The request
register turns by one word per cycle, so the word being checked is always at
the top and seven steps bring the register back into place. The words after
the header leave from the bottom of a shift register. The eight words
follow, and a request occupies the transmitter for nine cycles, so it can
send 16.7 million requests per second.

``request_ready`` is a flip-flop, set for the next cycle when the
transmitter runs and holds no request, because the read side of the request
FIFO adds three LUT levels behind it. A request taken in the cycle in which
the receiver loses its training is dropped with the one being prepared, as
every request in flight is dropped at a link loss.

The forwarded clock is the pattern 1010 through an ODDRX2F, so it is edge
aligned with the data. The shelf controller must place its own sampling
point. It can align its word boundary on the repeated TRAIN_REQ message, in
which the frame lane carries 0x9 in every word and lane 0 carries 1 in word
0 only.

Link monitor
------------

The monitor runs in clk_core. A counter in clk_link_rx toggles a level every
four cycles, and the monitor sees it through two flops. When the level has
not changed for 40 core cycles (457 ns), the link clock counts as stopped.
``link_up`` rises when the receiver is trained and falls in the cycle after
any of these, each of which also asks for the retrain reset:

* the link clock stopped,
* framing was lost,
* ``retrain`` was pulsed,
* the link_rx domain was reset by the reset controller.

``link_rx_reset_req`` stays high until the monitor sees the link_rx reset
asserted. Training starts again when the reset is released.

Every core unit outside the link (each parser, framer and engine, the
request engine and the register unit) takes its own registered copy of
``link_up`` in the top level, so all of them see the link go down on the same
edge, one core cycle after the figures below.

.. list-table:: Monitor figures
   :header-rows: 1

   * - Event
     - link_up falls after
   * - link clock stopped
     - 457 ns plus two core cycles (499 ns in the unit testbench)
   * - framing lost
     - three core cycles after the link_rx cycle that lost it (93 ns)
   * - retrain pulse
     - one core cycle

.. list-table:: Statistics pulses, clk_core
   :header-rows: 1

   * - Pulse
     - Cause
   * - link_retrain
     - every retrain request, whatever the cause
   * - link_lost
     - the link went down without a retrain pulse
   * - framing_error
     - framing was lost
   * - header_error
     - an EV_HEADER event left the event FIFO

Reorder slice
-------------

A slice holds 64 slots of 40 words, 2,560 words of 72 bits, in five pairs of
512x36 EBR. Word address ``slot * 40 + word`` selects the pair with bits 11
to 9 and the word in the pair with bits 8 to 0. Writes come from the
slice's own registers of the write bus on clk_link_rx: the slice register
(S) of enable, address and data, and for each pair a register (P) of its
decoded enable, the word address and the data, so that no bus register has
to reach more than two EBRs. The read port runs on clk_core. On a read
every pair registers its output, and a register keeps address bits 11 to 9,
which select one of the five words into a second register. The EBRs' own
synchronous reset is not used for the select, because nextpnr times the
reset pin of a pseudo-dual-port EBR against the write clock, which would
turn this core-clock path into a false crossing. Read data is valid two
cycles after ``rd_en``, and holds until the next read. Yosys maps a slice to
10 DP16KD, 221 LUT4 and 198 flip-flops, 122 of them the bus registers.

ECC
---

Each reorder word is a Hsiao (72,64) code word, with the data in bits 63 to
0 and the check bits in 71 to 64. Check bit r is the even parity of the data
bits whose column has bit r set. The 64 data columns are the 56 columns of
weight 3 and eight columns of weight 5, so every check bit covers 26 data
bits. The encoder of ``link_piece`` (``ecc_check_staged``) forms each check
bit in two parts, from the even and from the odd data bits (16 at most),
while the word is in stage A, and adds the parts in stage B.

.. list-table:: Check matrix columns, data bit to column (hex)
   :header-rows: 1

   * - Data bits
     - Columns
   * - 0 to 7
     - 07 0B 13 23 43 83 0D 15
   * - 8 to 15
     - 25 45 85 19 29 49 89 31
   * - 16 to 23
     - 51 91 61 A1 C1 0E 16 26
   * - 24 to 31
     - 46 86 1A 2A 4A 8A 32 52
   * - 32 to 39
     - 92 62 A2 C2 1C 2C 4C 8C
   * - 40 to 47
     - 34 54 94 64 A4 C4 38 58
   * - 48 to 55
     - 98 68 A8 C8 70 B0 D0 E0
   * - 56 to 63
     - 1F 3E 7C F8 F1 E3 C7 8F

The decoder forms the syndrome, the received check bits XOR the check bits
of the received data. A zero syndrome is a clean word. A syndrome equal to a
data column flips that data bit, and a syndrome of weight one is an error
in a check bit. Both set ``corrected``. Every other non-zero syndrome sets
``uncorrectable``, which covers every double error because they have even
weight. The decoder is combinational.

Link load
---------

The link carries 9.6 Gb/s, or 150 million 64-bit words per second. At line
rate a port delivers 1,482 payload bytes per 1,538-byte wire frame, 120.4
MB/s, so eight ports take 963.6 MB/s of frame payload. The host stream per
block differs by mode. In the verify modes it holds the 8-byte PI field of
every block, in insert mode only the data. Every piece adds a header and a
trailer word. The figures below are for 512-byte blocks. 4,096-byte blocks
need less.

.. list-table:: Receive load at line rate on all eight ports
   :header-rows: 1

   * - Mode
     - Host bytes per frame payload byte
     - Host stream
     - Payload words
     - 16-word pieces (assumed average)
     - 40-word pieces
   * - insert
     - 512/520
     - 948.8 MB/s
     - 118.6 M/s
     - 133.4 M/s, 88.9%
     - 124.5 M/s, 83.0%
   * - verify and strip
     - 520/512
     - 978.6 MB/s
     - 122.3 M/s
     - 137.6 M/s, 91.7%
     - 128.4 M/s, 85.6%
   * - verify and pass
     - 1
     - 963.6 MB/s
     - 120.4 M/s
     - 135.5 M/s, 90.3%
     - 126.5 M/s, 84.3%

The transmit direction needs one request per chunk. In strip mode whole
320-byte chunks need 3.06 million requests per second (18% of the
transmitter), and single-block commands of two chunks (320 and 200 bytes)
need 3.76 million (23%).

I/O timing budgets
------------------

Training removes the static skew of every receive lane, so the receive
budget holds only what can change after training or within one bit. Figures
marked assumed are not taken from a datasheet or a board measurement and
must be replaced when those are available.

.. list-table:: Receive budget per lane, 600 Mb/s
   :header-rows: 1

   * - Item
     - ps
   * - bit time
     - 1,667
   * - shelf controller jitter and duty-cycle distortion (assumed)
     - 250
   * - board intersymbol interference and crosstalk (assumed)
     - 150
   * - forwarded clock jitter at the edge clock (assumed)
     - 100
   * - IDDRX2F setup and hold window (assumed)
     - 300
   * - half a DELAYF tap (assumed 25 ps tap)
     - 13
   * - drift after training, no tracking (assumed)
     - 300
   * - total
     - 1,113
   * - margin
     - 554

.. list-table:: Transmit budget at the sender's pins, 600 Mb/s
   :header-rows: 1

   * - Item
     - ps
   * - bit time
     - 1,667
   * - skew between ODDRX2F outputs of bank 3 (assumed)
     - 200
   * - PLL C jitter (assumed)
     - 100
   * - duty-cycle distortion of the edge clock (assumed)
     - 100
   * - data-valid window left to the shelf controller
     - 1,267

Board skew on the transmit pairs, and the placement of the sampling point,
are the shelf controller's.

Verification
------------

The unit testbench (``tb/unit/link/tb_host_link.sv``) drives the LVDS pins
of ``host_link`` through the ECP5 primitive models, with eight reorder slices
on the two halves of the write bus, as in the top level, and a model of the
reset controller. Its shelf controller
skews every lane by 0.06 ns plus up to 3.5 bit times, different per lane,
adds 100 ps of random jitter to every edge, sends the training pattern until
it decodes LINK_UP, checks every read request and its check word, and answers
each round of 24 reads with pieces of 1 to 12 words, shuffled across all 24
reads, with IDLE gaps between pieces.

.. list-table:: Unit testbench checks
   :header-rows: 1

   * - Stimulus
     - Check
   * - 40 random words, every single and one double bit error per bit
     - ECC corrects every single error and flags the double errors
   * - power-on training, then after every clock stop, lost framing and a
       retrain
     - ``link_up`` rises, eight LINK_UP messages with the epoch
   * - issues of four rounds
     - every read request on the transmit lanes equals its issue, and its
       check word matches an independent CRC-16/CCITT
   * - shuffled pieces
     - every write at the RAM write port of a slice (after P) is a clean ECC
       code word with the expected data at the expected slice and address,
       no other word is written, and both W2 copies are equal in every cycle
   * - every EV_PIECE entering the event FIFO
     - it is in the cycle in which its slice writes the piece's last word
   * - every EV_PIECE taken by the core
     - every word of the piece has been written into its slice since the
       piece was sent, with the expected data
   * - one bad trailer, one corrupt header, one stale generation per round
     - events EV_PIECE with crc_ok clear, EV_HEADER and EV_STALE, no writes
       for the last two
   * - a piece of a tag issued before a retrain, same generation and epoch
     - EV_STALE, because the retrain cleared the table
   * - a read held by the shelf controller over four core resets that bring
       the epoch back, a new tag issued in the first core cycle after the
       last reset, pieces of the held read during the table clear, after it
       and after its tag is issued with the next generation
     - EV_STALE and no writes for every piece of the held read, the new
       tag's read request on the wire no earlier than 3,413 ns after the
       reset ends, both new reads written, no TRAIN_REQ and no LINK_UP
   * - end of the first two rounds
     - every written word read back through the slices and decoded
   * - link clock stopped 0 to 5 cycles after a piece's trailer leaves W1,
       once for each count, with the reset controller slow on purpose
     - ``link_up`` falls within 1 us, the event is taken for some counts and
       lost for others (both must occur), and never ahead of its words
   * - invalid frame code, retrain pulse
     - ``link_up`` falls within 1 us, link_lost, link_retrain,
       framing_error and header_error counted exactly

It is run with ``make -f tb/unit/link/Makefile sim`` on six seeds, each of
which must print its PASS line. ``make -f tb/unit/link/Makefile faults``
plants thirteen faults, one at a time, in copies of the RTL, and fails unless
the testbench fails on each: generation not compared, event a cycle ahead of
its last RAM write, header check ignored, a duplicate ECC column, a wrong
initial value of the request check, a stopped clock ignored by the monitor,
lane alignment not checked in training, the table kept at a core reset, a
lookup during the clear taken from the RAM, the table read without the EBR
output register, the second half of the write bus not driven, the data part
of the payload CRC taken a cycle late, and a holding register that does not
hold its issue.

``make -f tb/unit/link/Makefile depth`` synthesizes the units and counts the
LUT levels between registers of clk_link_rx and clk_link_tx in each of
link_train, link_decoder, link_piece and link_tx with
``tb/unit/link/logic_depth.py``. It fails on a path of more than four
levels. A LUT4, a carry chain, a LUT RAM read and the select input of a wide
multiplexer each count one level, because each is entered from the general
routing.

The copies of the write bus exist only after synthesis, so they are counted
in the synthesized full netlist with ``make -f tb/unit/link/Makefile
bus-copies NETLIST=build/synth/rrs_top.json``. It fails unless every slice
has its own 495 bus flip-flops (85 in S, and an enable, 9 address bits and
72 data bits for each of its five RAM pairs) and the two W2 copies have 84
each, none of them shared, and no two of them merged within a slice.

The testbench does not cover the gearing start sequence against real
silicon behaviour (the models start in step anyway), a full event FIFO,
drift after training, reset of the link_tx domain alone, or more than 24
reads in flight.

Results
-------

Synthesis is Yosys ``synth_ecp5`` of each module alone. Timing is
nextpnr-ecp5 out of context, speed grade 8, with the I/O cells left out, so
it covers register-to-register paths only.

.. list-table:: Utilization against the estimates
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - LUT RAM cells
     - Flip-flops
     - EBR
     - Estimate
   * - host_link, all of it
     - 3,057
     - 362
     - 52
     - 3,202
     - 2
     - 4,000 LUTs, 4 EBR
   * - of which link_train
     - 2,355
     - 313
     -
     - 1,454
     -
     -
   * - of which link_piece
     - 732
     - 30
     -
     - 926
     - 1
     -
   * - reorder_slice, each
     - 154
     -
     -
     - 158
     - 10
     - 1,200 LUTs, 10 EBR

A CCU2C and a LUT RAM cell each take the place of two LUT4, so the link
counts as about 3,890 LUTs, close to its estimate. Training is the largest
part because every one of the 17 lanes keeps its own eye search and bit
select.

.. list-table:: LUT levels between registers, each unit alone
   :header-rows: 1

   * - Module
     - Clock
     - Deepest path
     - Register inputs at that depth
   * - link_train
     - clk_link_rx
     - 3
     - 342
   * - link_decoder
     - clk_link_rx
     - 3
     - 6
   * - link_piece
     - clk_link_rx
     - 4
     - 31
   * - link_tx
     - clk_link_tx
     - 3
     - 29

No path of ``link_piece`` needs more than three levels as written. ABC9
maps every path against the deepest one of the netlist and trades depth for
area on the shorter ones, so some parity trees of the header check, the
ECC and the CRC come out with four, and a change elsewhere in the unit can
move them between three and four.

.. list-table:: Out-of-context timing, seed 1
   :header-rows: 1

   * - Module
     - Clock
     - Path delay
     - Aim
   * - link_train
     - clk_link_rx
     - 4.02 ns
     - 5.00 ns
   * - link_decoder
     - clk_link_rx
     - 2.98 ns
     - 5.00 ns
   * - link_piece
     - clk_link_rx
     - 3.84 ns
     - 5.00 ns
   * - link_tx
     - clk_link_tx
     - 3.37 ns
     - 5.00 ns
   * - link_monitor
     - clk_core
     - 2.53 ns
     - 7.60 ns
   * - reorder_slice read
     - clk_core
     - 6.45 ns
     - 7.60 ns
   * - reorder_slice write, bus register to RAM
     - clk_link_rx
     - 3.32 ns
     - 5.00 ns

The link spreads over about 60 columns in the full design, which costs more
than the third that the 5 ns aim leaves, so the link units are also placed
and routed against 230 MHz (4.35 ns) on two seeds, each module synthesized
alone and placed out of context as ``scripts/ooc.sh`` does, with the target
raised.

.. list-table:: Link clocks against 230 MHz
   :header-rows: 1

   * - Module
     - Clock
     - Seed 1
     - Seed 2
   * - link_train
     - clk_link_rx
     - 248.5 MHz
     - 236.5 MHz
   * - link_decoder
     - clk_link_rx
     - 335.8 MHz
     - 345.7 MHz
   * - link_piece
     - clk_link_rx
     - 260.6 MHz
     - 233.7 MHz
   * - link_tx
     - clk_link_tx
     - 296.5 MHz
     - 311.5 MHz

The worst paths are routing more than logic. In ``link_piece`` the path
runs from the table's EBR output register (0.72 ns clock-to-output) through
the range compare into ``c_range_ok``, 4.28 ns on seed 2 with 2.83 ns of
routing. In ``link_train`` it runs from ``count`` or ``slip`` into the
centring step counters and the bit select of all 17 lanes, three levels
with about 3.1 ns of routing.

In the synthesized full design the same logic comes out deeper, because
Yosys flattens the design and ABC9 maps it against the deepest path of the
whole die. On clk_link_rx the deepest link paths then have six levels (the
sequence check of the decoder) and on clk_link_tx five (inside the request
FIFO). The unit figures above hold in the full design only when the link
units are mapped on their own.

In the full design, placed with an earlier floorplan that held the logic of
each engine's slices in its half of the die by region constraints (nextpnr
``--placer heap``, estimates before routing), no net of the write bus spans
more than 59 of the die's 126 columns. The floorplan now fixes the RAM sites
instead, with each slice's ten RAMs side by side, and these figures were not
made again with it.

.. list-table:: Write bus in the full design after placement, estimated
   :header-rows: 1

   * - Net
     - Fan-out
     - Columns spanned
     - Route delay
   * - W2 address and data to the slice registers
     - 4
     - 53 to 59
     - 5.08 to 5.39 ns
   * - slice register to its own RAMs
     - 5 or 10
     - 48 to 56
     - 3.84 to 4.53 ns
   * - W1 to W2
     - 2
     - 20 to 25
     - 2.42 to 2.48 ns

The figures cover seeds 1 and 2.
