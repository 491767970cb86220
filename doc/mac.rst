RGMII MAC
=========

Each port has its own MAC (``mac_port``). It receives command frames from the
PHY over RGMII, keeps the first 32 bytes of every accepted frame in a receive
frame FIFO for the command parser, and sends the frames that the response
framer commits to its TX frame buffer. The MAC runs in three clock domains:
``clk_rx`` (the PHY's RXC), ``clk_tx`` with ``clk_tx_shift`` for TXC, and
``clk_core``. Only gigabit operation is supported. A PHY that links at 10 or
100 Mb/s sends each nibble on both clock edges, so no SFD is ever decoded and
the port stays silent.

``mac_port`` holds the I/O cells and ``mac_port_logic`` everything behind
them. The logic is split into ``mac_rx`` and ``mac_rx_fifo`` on the receive
side and ``mac_tx_buffer`` and ``mac_tx`` on the transmit side.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Use
   * - ``RX_DELAY_TAPS``
     - 39
     - DELAYG taps on every RXD and RX_CTL input, 88 on port 4 of ``rrs_top``

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Use
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - ``clk_rx``
     - receive pins, ``rgmii_rxc`` is the same net as ``clk_rx``
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - ``clk_tx``
     - transmit pins, TXC from ``clk_tx_shift``
   * - ``port_mac[47:0]``
     - ``clk_core``
     - station address, byte 0 (first on the wire) in bits 47 to 40
   * - ``rxf_valid``, ``rxf_data[31:0]``, ``rxf_last``, ``rxf_ready``
     - ``clk_core``
     - eight words per frame, frame byte 4i in bits 31 to 24 of word i
   * - ``txb_we``, ``txb_waddr[9:0]``, ``txb_wdata[63:0]``
     - ``clk_core``
     - TX frame buffer write port
   * - ``txb_commit[10:0]``, ``txb_consumed[10:0]``
     - ``clk_core``
     - ring word pointers with wrap bit
   * - ``txb_flush_req``, ``txb_flush_ack``, ``txb_tx_reset``
     - ``clk_core``
     - flush handshake and buffer reset status
   * - ``rx_frame``, ``rx_fcs_error``, ``rx_dropped``, ``tx_frame``,
       ``tx_dropped``
     - ``clk_core``
     - statistics pulses

Receive path
------------

RXD and RX_CTL each pass a DELAYG of ``RX_DELAY_TAPS`` taps into an
IDDRX1F clocked by ``clk_rx``. The low nibble is taken on the rising edge and
the high nibble on the falling edge. RX_DV is the rising-edge value of
RX_CTL and RX_ER the exclusive or of both values.

A frame starts at the byte 0xD5 after one or more preamble bytes (0x55), or
directly after idle. Any other byte while RX_DV is high makes the receiver
wait for idle. All bytes after the SFD, the FCS included, go through the
CRC-32, and the frame is good when the register ends at the residue
0xDEBB20E3 and RX_ER was never asserted. Bytes 0 to 31 are packed into eight
words and written into the FIFO slot behind the last committed frame. At the
end of the frame the slot is committed or abandoned, so a bad or filtered
frame leaves nothing behind.

The parser runs one cycle behind the DDR input register. The byte compares
(SFD, preamble, both EtherType bytes) and the position flags taken from the
byte count are registered a cycle ahead of their use, and the checks of a
finished frame are registered in the end state, so the result pulse comes
one cycle after that state. This keeps the parser to three LUT levels
between flip-flops, which the MAC unit testbench checks on the synthesized
receiver.

.. list-table:: Frame outcomes
   :header-rows: 1

   * - Condition, first match
     - Result
     - Pulse
   * - bad FCS, or RX_ER in the frame
     - abandoned
     - ``rx_fcs_error``
   * - destination not ``port_mac``, EtherType not 0x88B5, length (FCS
       included) outside 64 to 1,518 bytes
     - abandoned
     - ``rx_dropped``
   * - fewer than two free FIFO slots at the SFD, no station address received
       yet, or a FIFO clear in progress
     - abandoned
     - ``rx_dropped``
   * - otherwise
     - committed
     - ``rx_frame`` when its last word is read

``port_mac`` crosses into ``clk_rx`` through ``cdc_handshake`` and is offered
again after every transfer, about every 10 cycles. The receiver takes a new
value only between frames. Its active copy is kept through an rx reset alone,
so a frame that starts in the first cycle after the reset is filtered against
the address held before the reset. It is cleared when ``rst_rx`` and ``rst_core`` are asserted
together, and frames are dropped until the next transfer arrives.

Receive frame FIFO
------------------

The FIFO is one EBR organized as 512 words of 33 bits (32 data bits and the
last-word mark), which gives 64 slots of 8 words. Both pointers count frames,
so the committed write pointer moves by one Gray step per good frame and the
read pointer by one step per frame read. The committed pointer crosses to
``clk_core`` and the read pointer to ``clk_rx``, each through ``cdc_sync``. A
new frame is accepted only while two slots are free, because the commit of
the previous frame can still be on its way into the pointer, so at most 63
frames are stored. The read side keeps a two-word queue behind the EBR, so
``rxf_data`` comes from a flip-flop and one word per cycle is delivered.

A minimum-size frame takes 84 byte times on the wire (64 bytes, 8 bytes of
preamble and SFD, 12 bytes of gap), which is 671.9 ns with RXC 100 ppm fast.
Two good ends are therefore at least 671.9 ns apart. After a good end the
commit reaches the read side within 3 rx and 4 core cycles (70 ns), the eight
words are read in 8 core cycles (91 ns) when the parser takes one word per
cycle, and the freed slot reaches the write side within 4 rx cycles (32 ns).
The slot is free again 193 ns after the good end, so at most one committed
frame waits at any time and the two-slot rule is never reached at line rate.
A parser that stops reading altogether is covered for 61 further frames (41 us
at line rate) before the first frame is dropped.

Resets follow the rule that a Gray pointer is cleared only while the other
side ignores it.

* An rx reset alone rewinds the write side to the last committed frame. The
  committed pointer is not reset, so every stored frame is still delivered.
* A core reset clears the FIFO. ``rst_core`` sets the clear request, and
  the write side abandons its frame, clears its pointers and acknowledges
  four cycles later. The read side clears its own pointer when it sees the
  acknowledgement and holds the request for four more cycles. This part of
  the handshake runs on ``clk_core`` while ``rst_core`` is still asserted and
  takes at most 12 core cycles (136 ns), which fits in the 19 cycles for which
  ``reset_ctrl`` holds ``rst_core``. The request then falls in the first core
  cycle after the reset and the write side resumes at most 35 ns after the
  reset ends, before the SFD of a frame that starts in the first rx cycle
  after the reset. The read side resumes eight core cycles after the request
  falls. Stored frames are lost and not counted.
* When the rx side is held in reset (its clock may be stopped), the reset
  counts as the acknowledgement and the write pointers are cleared
  asynchronously by ``rst_rx`` and the clear request together. The read side
  never waits for ``clk_rx``.

Station address, clear requests and both pointers are listed with the other
crossings below.

TX frame buffer
---------------

The buffer is a ring of 1,024 words of 64 bits (8 KB) in four EBRs, written
from ``clk_core`` and read on ``clk_tx``. A record is one descriptor word
(bits 10 to 0 hold the frame length without FCS, 32 to 1,514) followed by
ceil(length/8) words of frame bytes, byte k in bits 8(k%8)+7 to 8(k%8) of word
1+k/8. ``txb_commit`` and ``txb_consumed`` are word pointers with a wrap bit.

The commit pointer crosses as a Gray-coded shadow that steps one word per
core cycle towards ``txb_commit``, so the transmit side, which samples faster,
never sees more than one step at a time. A 1,514-byte record (191 words) is
therefore visible 2.2 us after its commit. The transmit side reads the
descriptor, and starts the frame only when the whole record lies before the
commit pointer and 12 idle bytes have passed since the last frame. It sends
seven bytes 0x55, the SFD, the frame bytes, zero padding up to 60 bytes and
the FCS, least significant byte first. With records waiting, frames follow
each other with exactly 12 idle bytes.

The buffer is built from four DP16KD blocks in 1,024 x 18 mode, 16 bits of
each word in each block. It is instantiated rather than inferred, because
Yosys maps an inferred memory without the EBR output register, and without
it the EBR clock-to-output (about 4.3 ns) leaves too little of the 8 ns
period for routing. A read takes three ``clk_tx`` cycles: the EBR address
register, its output register and ``read_data``.

The transmitter registers its compares a cycle ahead of their use: whether a
record waits behind the commit shadow, the end of the interframe gap, the
last data byte, the shift register load and whether the consumed pointer
trails the finished position. The waiting flag is forced low in the cycle
after the FCS, because the read position moves at the end of the FCS and the
compare would still show the old record. The descriptor wait is five cycles.

``txb_consumed`` never passes the end of a frame whose FCS has not been
sent. The transmit side steps its Gray-coded pointer one word per two
``clk_tx`` cycles (62.5 million steps per second, below the 87.5 MHz sampling
rate). While a frame is on the wire the pointer follows it, one word behind
the last data word sent, and it takes the last step to the frame end within
two cycles of the last FCS byte reaching the output register. The core side
takes the synchronized value once it has stood still for five cycles, so
``txb_consumed`` passes the end of a status frame about 0.1 us after its last
byte has left, whatever the length of the frame before it. The command's
close and its table entry in the parser follow from this (Command parser and
request engine, "Command parser").

Writes with ``txb_tx_reset`` high are ignored.

Flush
~~~~~

A flush drops every frame that was committed when the MAC first sees
``txb_flush_req`` high and has not started on the wire. The handshake keeps
two rules that the response framer depends on:

* While ``txb_flush_ack`` is high, ``txb_consumed`` holds the end of the last
  frame actually sent. It moves to the end of the dropped region in the cycle
  in which ``txb_flush_ack`` falls, one cycle after ``txb_flush_req`` falls.
* Frames committed while ``txb_flush_req`` is high are held and are sent
  after the flush.

The core side samples ``txb_commit`` as the end of the dropped region in the
first cycle of the request and asks the transmit side to stop. The transmit
side finishes the frame in progress (preamble already sent), moves its
consumed pointer straight to the end of that frame and then raises its
stopped flag. The core side waits four cycles after seeing the flag, so that
every bit of the consumed pointer has settled, and latches it into
``txb_consumed``. It then moves the commit shadow to the sampled position.
The transmit side walks the dropped records, giving one ``tx_dropped`` pulse
each, takes the new position and reports back, and ``txb_flush_ack`` rises
eight core cycles later. The MAC stays idle until ``txb_flush_req`` falls.

Both Gray pointers jump during this sequence. This is safe because the side
that reads a pointer ignores it from the stop request until the value has
been stable for at least three of its own cycles, so the jump acts as a
value passed by handshake. Outside the sequence both pointers move one step
at a time.

The walk reads one descriptor every five ``clk_tx`` cycles (40 ns), the
buffer read latency of three cycles plus one register that keeps the length
adder off the address path. The acknowledgement therefore comes about 0.3 us
after the end of the frame in progress plus 40 ns for each dropped record.
Status frames are the smallest records (5 words), which give 8.2 us for a
full buffer.

Transmit resets
~~~~~~~~~~~~~~~

``txb_tx_reset`` rises within three core cycles of an asserted ``rst_tx``
and at every core reset. The same stop and jump sequence then runs without
the walk, with ``txb_commit`` sampled when the transmit side has stopped and
``txb_consumed`` set to it as ``txb_tx_reset`` falls. A tx reset cuts the frame on the wire, which the link partner
discards on its FCS, and drops every committed frame. A core reset lets the
frame in progress finish and moves both pointers to the value of
``txb_commit`` after the reset. ``txb_tx_reset`` falls when the pointers
agree, and ``txb_consumed`` then equals ``txb_commit``. After a tx reset
taken from normal running, the transmit side keeps stepping its consumed
pointer through the reset, and a frame counts as sent only once its last FCS
byte is in the output register. The core side samples only after that
pointer has settled, so from the jump until ``txb_tx_reset`` falls
``txb_consumed`` holds the end of the last frame sent whole, or a word inside
the frame that the reset cut. The framer compares it only with frame ends, so
either value lets it resend ABORTED for exactly the commands whose status
frame was not sent. Frames dropped by a reset are not counted. If ``clk_tx`` is stopped the core side waits in the
sequence with ``txb_tx_reset`` high, and a flush requested meanwhile is
acknowledged after the transmit side has recovered.

A tx reset that meets a flush before its jump (in STOP or SAMPLE) is handled
like one taken from normal running. The flush has not read the consumed
pointer yet, so the core side waits for it to settle and holds it in
``txb_consumed``, as above. A reset after the
jump keeps the value sampled at the jump, which is the same position.

Counters
--------

.. list-table::
   :header-rows: 1

   * - Pulse
     - Source
     - Event
   * - ``rx_frame``
     - ``clk_core``
     - last word of a frame accepted by the parser
   * - ``rx_fcs_error``
     - ``clk_rx``
     - frame with a bad FCS or RX_ER
   * - ``rx_dropped``
     - ``clk_rx``
     - frame filtered or refused by the FIFO
   * - ``tx_frame``
     - ``clk_tx``
     - FCS of a frame sent
   * - ``tx_dropped``
     - ``clk_tx``
     - record dropped at a flush

Pulses from ``clk_rx`` and ``clk_tx`` pass a small pending counter that
releases at most one pulse every eight source cycles into ``cdc_pulse``,
which keeps inside its rate of one pulse per four core cycles. The receive
counters hold 15 events and ``tx_dropped`` 255, more than the 204 records the
buffer can hold. Only a burst of RX_DV fragments a few bytes long can fill a
receive counter, and its excess events are lost. Events of a domain in reset
are lost, and so are pulses that arrive while ``rst_core`` is asserted.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - FIFO committed pointer, 7 bits
     - rx, core
     - Gray code, ``cdc_sync``, step assertion
   * - FIFO read pointer, 7 bits
     - core, rx
     - Gray code, ``cdc_sync``, step assertion
   * - FIFO memory
     - rx write, core read
     - guarded by the committed pointer
   * - FIFO clear request
     - core, rx
     - level, ``cdc_sync``, and asynchronous clear with ``rst_rx``
   * - FIFO clear acknowledge, ``rst_rx``
     - rx, core
     - levels, ``cdc_sync``
   * - ``port_mac``
     - core, rx
     - ``cdc_handshake``, 48 bits
   * - TX commit shadow, 11 bits
     - core, tx
     - Gray code, ``cdc_sync``, step assertion
   * - TX consumed pointer, 11 bits
     - tx, core
     - Gray code, ``cdc_sync``, step assertion
   * - TX buffer memory
     - core write, tx read
     - guarded by the commit shadow
   * - stop request, jump, drop count
     - core, tx
     - levels, ``cdc_sync``, four-phase
   * - stopped, done, ``rst_tx``
     - tx, core
     - levels, ``cdc_sync``
   * - ``rx_fcs_error``, ``rx_dropped``, ``tx_frame``, ``tx_dropped``
     - rx or tx, core
     - ``cdc_pulse``

In simulation every Gray crossing stops with a fatal error when its
synchronized value moves by more than one Gray step in one destination cycle
while the destination uses it. The assertion is checked while both sides
run and switched off during a clear or jump.

A Gray-coded bus is safe only while the routed delays of its bits differ by
less than one source clock period (8 ns, or 11.4 ns for the core side). In
the out-of-context runs below no crossing path is longer than 2.2 ns.

I/O timing
----------

The PHY must be set up with its RX clock delay on and its TX clock delay off,
because the FPGA centres TXC itself and relies on the PHY to centre RXC.
Figures marked assumed are not taken from a data sheet of the chosen PHY or
from the board and must be confirmed there.

Receive
~~~~~~~

RXC reaches the IDDRX1F cells over a primary clock net from its PCLKT pin.
The DELAYG on each data input delays the data by about the clock insertion
delay, so the eye that is centred at the pins is also centred at the capture
flip-flops. Its default of 39 taps is the value that nextpnr-ecp5 sets for
``SCLK_CENTERED`` mode, the setting that the data sheet figure below assumes.

The taps are given in ``USER_DEFINED`` mode. read_slang writes the default
DEL_VALUE of 0 on every DELAYG that it takes from the cell library, and
nextpnr-ecp5 uses any DEL_VALUE on the cell in place of the taps of the mode,
so a DELAYG in ``SCLK_CENTERED`` mode is built with no delay.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - DELAYG tap
     - 25 ps
     - assumed, to be confirmed against the ECP5 data sheet
   * - DEL_VALUE range
     - 0 to 127 taps
     - seven-bit word in the Trellis database
   * - ``SCLK_CENTERED``
     - 39 taps
     - nextpnr-ecp5 0.11.1 packer
   * - ``SCLK_ZEROHOLD``, the longest fixed mode
     - 59 taps
     - nextpnr-ecp5 0.11.1 packer

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
     - Source
   * - data valid around each RXC edge at the PHY pins
     - 1.20
     - 1.20
     - assumed, RGMII v2.0 figures for a source with internal delay
   * - board skew, RXC against RXD and RX_CTL
     - -0.10
     - -0.10
     - assumed
   * - window at the FPGA pins
     - 1.10
     - 1.10
     -
   * - IDDRX1F with DELAYG at 39 taps (``SCLK_CENTERED``), clock on a PCLKT
       pin
     - 0.52
     - 0.52
     - assumed, to be replaced by the ECP5 data sheet's
       GDDRX1_RX.SCLK.Centered figures (External Switching
       Characteristics)
   * - margin
     - 0.58
     - 0.58
     -

Receive routes
~~~~~~~~~~~~~~

The data sheet figure above covers the I/O cells with the clock on the
dedicated path from a PCLKT pin, so the routed design is checked for what its
routes add. ``make rgmii-budget`` loads the routed design of each seed of
``make pnr`` into nextpnr-ecp5 without placing or routing it, writes its SDF and sums the
pip delays of three routes on every port: RXC from its pad to its DCCA, the
primary clock from the DCCA to each IDDRX1F, and each RXD and RX_CTL from its
pad to its IDDRX1F. Each data route is lengthened by the DELAYG taps above 39
at 25 ps a tap, read from DEL_VALUE of the pin's I/O logic cell in the routed
design. A clock that arrives later than the data is taken from the hold
margin and data that arrive later than the clock from the setup margin, and
neither is credited to the other side. This charges the dedicated clock route
a second time, which takes 0.10 to 0.20 ns from the hold margin of a port on
that route. The target fails on a missing or incomplete route, a receive pin
without an IDDRX1F or without a readable DEL_VALUE, or a negative margin.

A port whose RXC route to its DCCA does not pass the PCLKT clock wire of its
pin (``G_JPCLKT``) is always reported, because the IDDRX1F figure assumes
that path and a route through general routing changes with placement. Such a
port fails at any margin when its data have no more than 39 taps. With more
taps it is a stated condition: the report names the route and the taps, and
the port passes or fails on its margins.

nextpnr gives no figure for the input buffers, the DELAYG, the IDDRX1F setup
and hold, or the DCCA, whose SDF delay is zero. It also times the primary
clock net as zero, and its global router binds the spine and tap wires without
pips, so the clock column holds only the pips that can be traced back from each
IDDRX1F to the first spine wire. These parts of the insertion delay are left to
the data sheet figure.

The figures below come from seed 1 of ``make pnr-staged`` at commit 3ee85f4
(``SEEDS`` 1 to 4, the link, reorder and MAC units kept as their own
hierarchy), read from that run's ``pnr/seed1`` folder with
``python3 scripts/rgmii_budget.py --lpf constraints/rrs.lpf``, the command that
``make rgmii-budget`` runs. The script of that commit did not read the taps,
and its DELAYG cells were still in ``SCLK_CENTERED`` mode, which is built with
no delay, so its hold margins are about 0.98 ns better than the netlist it was
made from. That run did not meet setup on every clock, and
``make rgmii-budget`` replaces the figures at a release.

.. list-table:: Receive clock and data routes, ns
   :header-rows: 1

   * - Port
     - RXC pad to buffer
     - Buffer
     - Buffer to IDDRX1F (traced pips)
     - Clock
     - Data pad to IDDRX1F
     - Setup margin
     - Hold margin
   * - 0
     - 0.25 (5 pips)
     - 0.00
     - 0.10
     - 0.35
     - 0.15 to 0.15
     - 0.58
     - 0.38
   * - 1
     - 0.25 (5 pips)
     - 0.00
     - 0.10
     - 0.35
     - 0.15 to 0.15
     - 0.58
     - 0.38
   * - 2
     - 0.25 (5 pips)
     - 0.00
     - 0.10
     - 0.35
     - 0.15 to 0.15
     - 0.58
     - 0.38
   * - 3
     - 0.25 (5 pips)
     - 0.00
     - 0.10
     - 0.35
     - 0.15 to 0.15
     - 0.58
     - 0.38
   * - 4
     - 1.47 (11 pips, general routing)
     - 0.00
     - 0.10
     - 1.57
     - 0.15 to 0.15
     - 0.58
     - -0.84
   * - 5
     - 0.25 (5 pips)
     - 0.00
     - 0.00
     - 0.25
     - 0.15 to 0.15
     - 0.58
     - 0.48
   * - 6
     - 0.25 (5 pips)
     - 0.00
     - 0.00
     - 0.25
     - 0.15 to 0.15
     - 0.58
     - 0.48
   * - 7
     - 0.25 (5 pips)
     - 0.00
     - 0.10
     - 0.35
     - 0.15 to 0.15
     - 0.58
     - 0.38

Port 4 fails on all four seeds of that run, on its route and on its hold
margin. Its RXC pin E13 is PCLKT1_1 (PIO A at X69/Y0). In the Project Trellis
database that nextpnr-ecp5 0.11.1 is built from, the other three PCLKT pins of
banks 0 and 1 are tied to the clock input of their DLLDEL site in the middle
tiles of the top edge (D13 at X71/Y0 drives ``X68/Y0/JPADDI``, for example),
and from there ``JINCK`` and a ``G_JPCLKT`` wire reach three top DCCAs. For
E13 that tie is missing. ``X69/Y0/JPADDI`` has no driver, although the wires
after it are present and ``G_JPCLKT11`` feeds TDCC3, TDCC6 and TDCC8. From the
E13 pad nextpnr can reach only the I/O logic, the A input of the DLLDELD at
X69/Y0, the PLL reference inputs and general routing.

nextpnr places the DCCA that it inserts for a clock where a short route from
the driver exists, and otherwise by distance. No DCCA has such a route from
E13, and the shortest path in the database takes 8 pips through a CIB into a
PCLKCIB input of the top DCCAs (``G_JTRQPCLKCIB0`` at X74/Y1). The router
chooses its own general route, so the delay follows the placement, as the
runs below show. The ``rgmii_top`` rows are seed 1 of the design that
``make pnr-report-check`` routes. Route and hold margin at 39 taps are from
commit 1da62e5, and the margins with 88 taps on port 4 from commit 6d76ff2,
whose routes are the same. The moved buffers were bound before placement by
``tests/cases/pnr_report/rgmii_dcca.py`` with ``RGMII_DCCA`` set to the bel
(TDCC5 with ``RGMII_DCCA=X67/Y0/TDCC5`` and the nextpnr-ecp5 command of the
TDCC1 case).

.. list-table:: Route of ``rgmii_rxc[4]`` to its DCCA
   :header-rows: 1

   * - Run
     - DCCA
     - Entry
     - Pips
     - Delay (ns)
     - Hold margin at 39 taps (ns)
     - Setup and hold margin at 88 taps (ns)
   * - ``rrs_top`` at 3ee85f4, seeds 1 to 4
     - TDCC3, placed by nextpnr
     - ``G_JTLQPCLKCIB1``
     - 11
     - 1.47
     - -0.84
     - 0.58 and 0.38, calculated
   * - ``rgmii_top``
     - TDCC1, placed by nextpnr
     - ``G_JTLQPCLKCIB0``
     - 9
     - 0.57
     - 0.06
     - -0.12 and 0.58
   * - ``rgmii_top``
     - TDCC3, bound
     - ``G_JTLQPCLKCIB1``
     - 11
     - 1.47
     - -0.84
     - 0.58 and 0.38
   * - ``rgmii_top``
     - TDCC5, bound
     - ``G_JTRQPCLKCIB0``
     - 10
     - 1.27
     - -0.64
     - 0.58 and 0.58

No placement of the DCCA gives E13 its dedicated route, so port 4 delays its
data by the extra clock insertion instead. On every seed of ``rrs_top`` at
3ee85f4, ``rgmii_rxc[4]`` took 1.47 ns from its pad to its DCCA, 1.22 ns more
than the 0.25 ns of the PCLKT route of the other ports. ``SCLK_ZEROHOLD`` adds
only 20 taps to ``SCLK_CENTERED``, so the taps are set in ``USER_DEFINED``
mode.

.. list-table:: Input delay of port 4
   :header-rows: 1

   * - Item
     - Value
   * - extra clock insertion, 1.47 ns less 0.25 ns
     - 1.22 ns
   * - taps at 25 ps (assumed)
     - 48.8, rounded to 49
   * - ``RX_DELAY_TAPS`` of port 4, 39 + 49
     - 88
   * - data delay over the other ports
     - 1.23 ns

The data of port 4 then keep the relation to their clock that the other ports
have, and on the route of ``rrs_top`` the calculated margins are 0.58 ns setup
and 0.38 ns hold, as on ports 0 to 3 and 7. The ``rgmii_top`` case on TDCC3
gives the same figures from the budget itself. With data routes of 0.15 ns
and a traced clock tree of 0.10 ns, 88 taps pass for an RXC route of about
0.70 to 1.85 ns from pad to DCCA. A shorter route fails setup and a longer one
hold. If the tap is 20 or 30 ps instead of 25 ps, the 49 taps give 0.98 or
1.47 ns, and the calculated margins on the ``rrs_top`` route stay positive
(0.14 ns hold at 20 ps, 0.53 ns setup at 30 ps with the same tree).

nextpnr chooses the DCCA and the router the route, and the route has taken
0.57 to 1.47 ns in the runs above. The input delay therefore fits only the
route that it was derived from, and the budget of port 4 is judged on every
routing that is claimed to meet every clock. ``make rgmii-budget``
(``scripts/rgmii_seeds.sh``) computes the budget on all seeds of ``make pnr``
and fails when the committed seed or any seed that meets every clock misses
it. A seed that misses a clock is printed but not judged. ``make bitstream``
computes it again on the golden and the update routing and packs neither image
unless both meet it. A release on which ``rgmii_rxc[4]`` takes another route must
have its taps derived again from that route. ``make pnr-report-check`` shows
both sides on ``rgmii_top``. Port 4 passes with its buffer bound to TDCC3 and
fails setup on the TDCC1 route that nextpnr picks for that design.

The only other way from the pad onto ``G_JPCLKT11`` passes through the
DLLDELD, whose delay is set by a DDRDLLA code for a 90 degree clock shift.
That would change the receive capture scheme and has not been tried. A route
that does not depend on placement needs the missing tie from the E13 pad to
``X69/Y0/JPADDI`` in the device database and nextpnr-ecp5 rebuilt with it.

Transmit
~~~~~~~~

TXD and TX_CTL leave ODDRX1F cells clocked by ``clk_tx``, so they change at
both ``clk_tx`` edges. TXC leaves an ODDRX1F with D0 = 1 and D1 = 0 clocked by
``clk_tx_shift``, so its edges fall 2.0 ns after the data changes, in the
middle of each 4 ns bit.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
     - Source
   * - TXC edge against data change, ideal
     - 2.00
     - 2.00
     -
   * - phase error between the 0 and 90 degree PLL outputs
     - -0.10
     - -0.10
     - assumed
   * - PLL output jitter
     - -0.10
     - -0.10
     - assumed
   * - skew of the two primary nets at the I/O cells
     - -0.20
     - -0.20
     - assumed
   * - output skew within one bank
     - -0.20
     - -0.20
     - assumed
   * - board skew, TXC against TXD and TX_CTL
     - -0.10
     - -0.10
     - assumed
   * - window at the PHY pins
     - 1.30
     - 1.30
     -
   * - PHY input requirement with TX delay off
     - 1.00
     - 1.00
     - assumed, RGMII v2.0 receiver figures
   * - margin
     - 0.30
     - 0.30
     -

Implementation
--------------

``mac_port_logic`` was placed and routed alone with nextpnr-ecp5 in
out-of-context mode (``--85k --package CABGA554 --speed 8``) against the clock
file of ``make ooc`` (``constraints/ooc/mac_port_logic.py``), which asks a
third more than the real clocks: 166.7 MHz for ``clk_rx`` and ``clk_tx`` and
116.7 MHz for ``clk_core``. The I/O cells need pads and are not part of that
run. The figures below come from commit 7d1f560, synthesized flat as
``scripts/ooc.sh`` does, with seeds 1 to 4.

.. list-table:: Maximum frequency, MHz
   :header-rows: 1

   * - Seed
     - ``clk_rx`` (166.7)
     - ``clk_tx`` (166.7)
     - ``clk_core`` (116.7)
   * - 1
     - 231.5
     - 211.5
     - 185.8
   * - 2
     - 228.5
     - 192.6
     - 176.2
   * - 3
     - 222.0
     - 195.4
     - 159.1
   * - 4
     - 224.1
     - 210.3
     - 158.1

The longest ``clk_tx`` paths end at the transmitter's byte counter. Before the
TX buffer used the EBR output register (commit 4f4562c), every seed was
limited by the path from the EBR to its first fabric register (4.26 ns
clock-to-output and 1.4 to 1.8 ns of routing), at 165.7 to 175.7 MHz, and seed
4 missed the target. The longest ``clk_rx`` paths run from the parser state
into the station address shift register or into the FIFO room compare, and
the longest ``clk_core`` paths run from the FIFO EBR into the output queue.

.. list-table:: LUT levels between flip-flops, ``make depth`` at commit 7d1f560
   :header-rows: 1

   * - Netlist
     - ``clk_rx``
     - ``clk_tx``
   * - ``mac_rx`` alone
     - 3
     -
   * - ``mac_port_logic`` with ``mac_rx``, ``mac_tx``, ``mac_tx_buffer`` and
       ``mac_rx_fifo`` kept
     - 4
     - 4

The deepest receive path is the Gray to binary conversion of the FIFO read
pointer, and the deepest transmit paths end at the output byte register.
With the conversion written as a chain of exclusive ors the frame FIFO had
five levels on ``clk_rx``.

.. list-table:: Resources per port, commit 7d1f560
   :header-rows: 1

   * - 
     - LUT
     - FF
     - EBR
   * - estimate
     - 2,000
     - 
     - 5
   * - ``mac_port_logic``, nextpnr, seed 1
     - 1,295
     - 1,116
     - 5
   * - ``mac_port_logic``, yosys ``synth_ecp5``
     - 977 LUT4 and 112 CCU2C
     - 1,116
     - 5

``mac_port`` adds 5 DELAYG, 5 IDDRX1F and 6 ODDRX1F cells.

Verification
------------

``tb/unit/mac/tb_mac_port.sv`` is a self-checking testbench for ``mac_port``
with the project's ECP5 I/O and block RAM models. A PHY model drives RGMII
with RXC 2 ns after the data and drifts RXC between -125 and +125 ppm against
``clk_tx``. A framer model writes records into the TX buffer, and a monitor
decodes the RGMII output on the TXC edges. The write port reaches the
buffer 1 ns after the ``clk_core`` edge, because Verilator otherwise lets the
block RAM model, whose clock passes a continuous assignment, see the
framer's assignments of the same edge. The crossing library's metastability model is
enabled, so the synchronizers take random values for bits that change close
to an edge.

.. list-table::
   :header-rows: 1

   * - Phase
     - Checked
   * - mixed traffic both ways
     - good frames of 64 to 1,518 bytes, bad FCS, wrong address, wrong
       EtherType, 63 and 1,519 bytes, RX_ER, at line rate; TX lengths 32
       to 1,514 with padding, FCS and 12-byte gaps
   * - FIFO full
     - 63 frames kept with the parser stopped, 3 dropped
   * - rx reset
     - reset in mid-frame with 3 frames stored, and a frame that starts in
       the first cycle after a reset
   * - flush
     - frame in progress completes, 5 records dropped and counted,
       ``txb_consumed`` at the end of the last frame sent while
       ``txb_flush_ack`` is high and at the dropped region's end after it
       falls, a frame committed during the request held and sent afterwards
   * - tx reset
     - frame cut on the wire, buffer resynchronized, a frame written in the
       first cycle after ``txb_tx_reset`` falls
   * - core reset
     - with traffic both ways, the frame in progress completes, outputs idle
       in the first cycle after the reset
   * - address change
     - new ``port_mac`` accepted and the old one filtered
   * - long run
     - 150 minimum-size frames in and 20 frames of 1,514 bytes out at line
       rate, both pointer wraps
   * - idle flush
     - flush with nothing committed
   * - rx clock stopped
     - core reset while ``clk_rx`` is stopped and ``rst_rx`` held, the read
       side does not wait and the stored frames are gone

Throughout, the testbench checks every delivered word, every byte on the
wire, the counters after each phase, that ``txb_consumed`` never passes
``txb_commit``, never moves back and stops only at frame ends, the flush
handshake, and that no control output is unknown after the first reset.

.. list-table:: Results
   :header-rows: 1

   * - Command (in ``tb/unit/mac``)
     - Result
   * - ``make lint``
     - no warnings with ``-Wall``
   * - ``make sim``
     - pass, Verilator
   * - ``make seeds``
     - 20 seeds pass
   * - ``make icarus``
     - pass, four-state
   * - ``make faults``
     - all three planted faults caught: a wrong expected receive word, a
       two-bit jump forced on the commit shadow, a wrong expected transmit
       byte
   * - ``make depth``
     - ``mac_rx`` synthesized alone has at most 3 LUT levels between
       flip-flops (4 before the compares were registered), and
       ``mac_port_logic`` with the MAC units kept at most 4 on ``clk_rx`` and
       ``clk_tx`` (5 on ``clk_rx`` with the chained Gray conversion)
   * - ``make synth``
     - see Implementation

Not covered: the testbench clocks have no insertion delay and the DELAYG
model delays only by the taps above 39, so the I/O budgets are not simulated;
frames longer than 2,047 bytes; saturation of the pending event counters; a
flush or a core reset that meets a tx reset; a stopped ``clk_tx``; in-band
link status, which the receiver ignores; the exact frame at which a new
``port_mac`` takes effect.
