Command parser and request engine
=================================

Each port has a command parser that checks the read commands delivered by its
MAC and keeps them in a command table. One request engine takes the accepted
commands of all eight ports, splits each command's host stream into chunks,
issues one host read per chunk, follows the completion pieces in a per-slot
word bitmap and hands the chunks to the protection-information engines in
order. The RTL is in ``rtl/core/cmd_parser.sv``, ``rtl/core/request_engine.sv``
and ``rtl/core/request_slots.sv``.

Command parser
--------------

The parser reads the eight 32-bit words that the MAC delivers for each frame
(frame byte 4i in bits 31 to 24 of word i). The words are written straight
into the command table at the write entry, and the entry is kept only when the
command is accepted. The table holds 64 entries of eight words in one 512x36
block, twice the 32 open commands, so the entry being written never overlaps
an entry that is still waiting to be read. Accepted entries are read out in
order, words 1 to 7 into the descriptor register, from which the parser hands
the command to the engine as five 36-bit words (Command queue).

The verdict is taken at the last word, in this order.

.. list-table:: Parse rules
   :header-rows: 1

   * - Condition
     - Result
   * - the frame ends at a word other than the eighth
     - dropped, ``rx_dropped``
   * - first transport byte other than 0x11
     - dropped, ``rx_dropped``
   * - PI mode 3, LBA bit 63 to 48 set, or block count zero
     - rejected with MALFORMED
   * - ``link_up`` low, CONTROL bit 0 clear, or the port's accept bit clear
     - rejected with PATH_DOWN
   * - 32 commands open
     - rejected with TABLE_FULL
   * - otherwise
     - accepted, ``cmd_accepted``

Flag bits 7 to 3 hold the volume number, and every value is accepted. Release
1.0 rejected a command with any of them set as MALFORMED, so a 1.0 golden image
still does. The volume is kept in the table with the other flags and travels in
descriptor word 1 (bits 71 to 67 of the packed descriptor) to the read request,
which carries it in bits 26 to 22, and to the PI engine, which selects the
volume's reference-tag offset with it.

A command is open from its acceptance until 16 cycles (183 ns) after its
``cmd_closed`` pulse, and ``open_count`` gives the number. The framer pulses
``cmd_closed`` about 0.1 us after the status frame has left the wire, which can
be ahead of the verdict on a command frame that ended on the wire with it. The
delay keeps the entry taken for such a command, as the interface's open-command
rule requires, and the top-level test open_boundary checks both sides of the
rule. A disabled port answers PATH_DOWN because the
initiator then turns to its other path, as it does for a lost host link.
Rejections wait in an 8-entry queue for the framer. A rejection that finds the
queue full is dropped and counted in ``rx_dropped`` only, because no status
frame is sent for it. The parser never holds off the MAC.

Request engine
--------------

Command queue
~~~~~~~~~~~~~

The engine takes a port's command once the port has fewer than 32 commands in
its queue, so every command that the parser accepts normally reaches the
engine within a few cycles. The descriptors of all ports share one RAM of
36-bit words, five words per entry, in three blocks. Word 0 holds the LBA and
word 1 the rest of what the chunker and the read request need. The parser
sends the descriptor in that layout, so the engine needs no capture register.

The parsers are spread over the die, so every signal between a parser and the
engine leaves a flip-flop, and the receiving side puts at most a few LUT levels
after it. The engine registers the eight ``cmd_valid`` before its round-robin
pick and answers the chosen port with a one-cycle ``cmd_take`` from a register.
The parser selects the word beside its own descriptor register.

.. list-table:: Descriptor handover, one signal per port
   :header-rows: 1

   * - Signal
     - Direction
     - Bits
     - Meaning
   * - ``cmd_valid``
     - parser to engine
     - 1
     - a descriptor waits, and its word 0 is on ``cmd_word``
   * - ``cmd_word``
     - parser to engine
     - 36
     - descriptor word
   * - ``cmd_take``
     - engine to parser
     - 1
     - one-cycle pulse, the engine takes the descriptor

.. list-table:: Handover timing, cycle 0 being the edge that raises ``cmd_take``
   :header-rows: 1

   * - Edge
     - Engine
     - Parser
   * - 0
     - picks the port, counts the command as taken
     - holds word 0
   * - 1
     - samples word 0
     - clears ``cmd_valid``, puts out word 1
   * - 2 to 4
     - samples words 1 to 3
     - puts out words 2 to 4
   * - 5
     - samples word 4, moves the write pointer
     - back to word 0 of the next descriptor
   * - 6
     - can pick again
     -

The engine sees a taken port's ``cmd_valid`` low from edge 2, well inside the
handover. A descriptor thus takes six cycles from pick to pick, one every
69 ns over all ports, against one command per 84 ns from eight ports of
minimum frames (84 bytes on the wire at 1 Gb/s). A parser starts reading its
next table entry at edge 3, because the first table word lands in descriptor
word 4 only two cycles later, after that word has gone out. Its next
``cmd_valid`` rises at edge 11, so one port can hand over a command every 13
cycles.

``desc[p]`` is loaded from the oldest entry of port p that has not ended and
falls with ``desc_pop``. The chunker of each port loads the next entry, and
the issue builder reads words 0 and 1 for every read request. The three share
the read port, the builder first. The write and the read data are registered
once more in the fabric, so a read takes two cycles and each word is written
a cycle after the intake samples it. An entry is read only after the write
pointer has passed it, which is at least two cycles after its last write.

Chunks, slots and tags
~~~~~~~~~~~~~~~~~~~~~~

The host stream of a command is ``block_count`` blocks of 512 or 4,096 bytes,
plus 8 bytes per block in the two verify modes. It is cut into chunks of 40
words (320 bytes), and the last chunk holds the rest. Chunk n of a port uses
slot n mod 64 and the tag is {port, slot}. Slots are allocated and freed in
order, and a chunk's record (command entry, chunk index, words, first, last,
void and its status) is written into a per-slot record RAM when the slot is
allocated. The record RAM has one read port, which the issue builder takes
ahead of the heads. Its read data is registered once more in the fabric
before any use, so a record read takes two cycles and the block RAM's
clock-to-output does not reach the eight head registers or the offset adder.

The allocator serves the ports round robin. For the chosen port it works out
the next chunk into registers and offers it to the slot pipeline. The port
requests are registered, so a port that has just been served sits out one
cycle. A slot is free once the consumption of its previous chunk has been
written by the pipeline. Nothing but void chunks is allocated while
``link_up`` is low.

Generations and epoch
~~~~~~~~~~~~~~~~~~~~~

Every slot has a 3-bit generation. A second table of 512 entries holds the
generation of the last read that left each slot, written when the read is
armed. The pipeline gives every issue, new chunk or reissue, that generation
plus one, and a void allocation takes it unchanged. The table is read with
the slot table and needs no bypass. A read leaves only while its chunk is
unpopped, and the slot's next allocation reads the table at least seven
cycles after the pop. A reissue needs a timeout or an event of the read, which
both come long after it was armed.

The 2-bit epoch is cleared only by ``rst_core_por`` and is incremented when
``rst_core`` is released and when ``link_up`` falls outside a core reset. The
link monitor drops ``link_up`` while the core is in reset, and that fall is
not counted, so a core reset advances the epoch by exactly one. Read
requests carry the slot's generation and the current epoch. A piece event is
acted on only when its epoch equals the engine's epoch, the slot is open and
its generation equals the slot's.

A request that waits while its chunk is consumed or lost, or while its
command is aborted, is dropped before it leaves. The next issue of the slot
then carries the same generation again, so the reads of a slot that leave
the engine step by exactly one generation, however many requests are
dropped in a row. This keeps the timing argument for the 3-bit generation
("Protocol models", section "Generation wrap") free of any count of drops.
A read that leaves in the first cycle of a core reset, or that a core reset
flushes from the link's issue crossing, keeps its generation.

A request carries the lap bit of its chunk, so a request whose slot
has been freed and allocated to a later chunk while it waited is dropped
too. The check is made in two registered steps, and pops and link loss of
the last two cycles are taken in directly, so no request leaves for a chunk
that is gone. An abort is seen two cycles late, so a request can still leave
in the two cycles after the abort, and its pieces are then ignored by the
engine.

Slot pipeline
~~~~~~~~~~~~~

The slot table holds, for each of the 512 slots, the state (free, open, done,
void), generation, issue count, lap bit, command entry, length and the 40-bit
word bitmap, in one 512x72 RAM with one write port and one read port. The
read data is registered in the block RAM and once more in the fabric, so a
read takes two cycles and the block RAM's clock-to-output does not reach the
state logic. Every write passes through one read-modify-write pipeline, which
is the structure checked by the slot-pipeline model in the protocol models
chapter.

The slot table, the table of sent generations and the timer table have no
reset. After a power-on reset, including one that follows a loss of PLL lock,
every entry of the three is written once (free, generation 0, disarmed), one
slot per cycle in 512 cycles (5.9 us), while the pipeline and the timer scan
are held idle. The first read of each slot after power-on therefore carries
generation 1, and no slot can time out before its first read has left. A core
reset alone keeps the three tables.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - one operation is taken and its slot is the RAM read address
   * - read
     - the RAM data is registered, the word mask is built and the slot is
       compared with the three operations ahead of it
   * - 2
     - the newest copy of the slot is chosen and the new state computed
   * - 3
     - the RAM is written, the write-behind copies are kept, flags and
       statistics are raised and read requests are queued

Stage 2 takes the slot from the stage 3 write data when stage 3 holds the same
slot, else from the write of the previous cycle, else from the write of the
cycle before that, else from the RAM. All three bypasses are needed. The RAM
data was read two cycles before stage 2, so it lacks the two writes made
since, and the RAM may return anything when a slot is read and written in the
same cycle, which the last bypass covers. The three slot compares are made in
the read stage against the operations that stage 3 and the two write-behind
registers will hold one cycle later, and are registered, so the bypass select
comes from flip-flops.

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Source
     - Effect
   * - event
     - ``event_data``
     - marks the piece's words, or fails the issue on a bad trailer
   * - timeout
     - timer scan
     - fails the issue if the slot is open with the timed generation
   * - consume
     - head pop
     - slot free
   * - issue
     - allocator
     - slot open with the next generation, or void, bitmap preset

A timeout is taken first. Events and the other operations then alternate when
both wait, so allocation bursts cannot hold pieces back for long. No
operation waits once taken, so the pipeline cannot deadlock. Operations that
can queue a read request are taken only while the 16-entry request queue has
room for them and for those in the three stages ahead of stage 3, and
allocations stop at half the queue. ``event_ready`` is therefore low for a
few cycles when reissues pile up, which the link's event FIFO absorbs. A
header-error event is taken without entering the pipeline.

Bitmaps and completion
~~~~~~~~~~~~~~~~~~~~~~

At issue the bits at and above the chunk length are set, so the chunk is
complete when all 40 bits are set. A good piece sets the bits of its word
range. A piece that would set a bit already set is a shelf-controller fault
and is counted as stale without being applied. Completion moves the slot from
open to done.

The consumer sees a slot through a per-port 64x2 ready table. An entry holds
the lap bit of the chunk that last completed, failed or was consumed in the
slot, and a failed flag. A head is ready when the lap bit matches the wrap bit
of the head pointer, so no clear is needed when the head moves on. An entry is
written only by the change from open to done or void, by a void allocation
and by the consumption write. The tables are swept for 64 cycles after a core
reset, with the pipeline idle. The head's entry is read into a register, so
it trails a pop by one cycle. The head record is reloaded after every pop,
which takes longer, so the stale entry is never used.

Heads
~~~~~

``head[p]`` is the record of the oldest unpopped slot of port p. It is valid
once the slot is allocated and either ready or void. A chunk is void when its
record is void, when it failed its third issue, when it lies in the range lost
at a link loss, or when an earlier chunk of the same command was popped void
or the command was aborted. The status of a void chunk is, in this order, the
status that voided the command first, RETRIES for a failed chunk, the
record's status, and PATH_DOWN for a lost chunk.

A head is loaded three cycles after its record read is granted. The test of
the head pointer against the lost range is worked out from the next head and
allocation pointers, so every term of the void and status logic is a register.

``head_valid`` and ``head[p]`` are registers, loaded in every cycle from the
head state, and ``head_pop``, ``desc_pop`` and ``abort`` come from registers
in the PI engine. No path therefore runs from the registers of one unit
through the logic of the other and back, which matters because the two are
placed apart. A pop acts a cycle after the PI engine decides it, so the
popped head is still shown in that cycle. The PI engine masks it there, and
the engine clears ``head_valid`` at the next edge without waiting for its own
head state.

.. list-table:: Head handshake, cycle 0 being the cycle in which the PI engine decides a pop
   :header-rows: 1

   * - Cycle
     - PI engine
     - Request engine
   * - 0
     - sees ``head_valid`` and decides the pop
     - shows the head
   * - 1
     - ``head_pop`` high, with ``desc_pop`` for a last chunk, and the head masked
     - still shows the head, updates the sticky void state
   * - 2
     - sees ``head_valid`` low
     - head pointer moved
   * - 3 to 6
     -
     - flags of the new slot read, record read requested, granted and read
   * - 7
     -
     - next head loaded
   * - 8
     - sees the next head, at the earliest
     - shows the next head

The void flag and code of the head are kept for one cycle as they were shown.
A pop sets the sticky void state from the head that the PI engine saw, even
when a link loss or a failure voids the chunk in the cycle in between.
``abort`` leaves the PI engine a cycle later than its own end of the command,
so it stays in step with ``desc_pop`` and an abort in the cycle of the final
pop is still recognised.

The registers cost each port two cycles per chunk, one on the pop and one on
the head, against about 50 cycles from the choice of a chunk to its pop. The
PI engine fills them with the other three ports of its group. Single-block
strip commands have the most chunks per byte, and the rate run
``rate_single_strip`` (seed 0x8572d9ce716e814f, run alone through
``tb/top/run.py`` on commit 3e833ae) kept every port at 100.01% of line rate
after the first window.

Timeouts and retries
~~~~~~~~~~~~~~~~~~~~

A separate 512-entry timer table holds an armed bit, the generation and a
17-bit microsecond stamp for each slot. An entry is armed when its read
request leaves the engine, so the wait in front of the link does not count.
The scan reads one slot per cycle, every slot each 512 cycles (5.9 us), and
compares it three cycles later. It fires when the slot is live and the stamp is
more than TAG_TIMEOUT strobes old, which is never less than TAG_TIMEOUT
microseconds. It then disarms the entry and queues a timeout operation. A
slot armed between its scan read and the fire is skipped for that round, and
so is a slot that fires while an earlier timeout still waits for the
pipeline. The strobe comes from a counter of 87 and 88 cycles in turn.

The first bad trailer of an issue, or its timeout, issues the slot again at
once with the next generation and a preset bitmap, so later pieces of the old
issue are ignored. The third failed issue voids the slot and ends the command
with RETRIES.

TAG_TIMEOUT must be longer than the link needs to return every open read, or
clean reads time out under load. The eight ports can have 512 chunks of 320
bytes open at once. A chunk takes 42 word times on the receive direction as
one piece and 45 with the assumed average piece of 16 words, so returning all
of them takes 143 to 154 us at 150 MHz. A shorter TAG_TIMEOUT can fire while
the shelf controller is still sending correctly. The reset value of 500 us
covers this and the host latency.

.. list-table:: Statistics per port
   :header-rows: 1

   * - Pulse
     - Counted when
   * - ``retry``
     - a reissued read leaves the engine
   * - ``link_crc_error``
     - an EV_PIECE event has a bad trailer, whatever its generation, epoch
       or slot state
   * - ``tag_timeout``
     - a timeout fails an open issue
   * - ``stale_piece``
     - an EV_STALE event, an EV_PIECE event with a good trailer and another
       epoch, or a good piece of the open issue that overlaps marked words

An EV_PIECE event of the current epoch is written by the receiver, so it is
not stale when the engine ignores it. This covers a piece of an older
generation that passed the receiver before its copy was updated, and a late
piece of a chunk that was voided, aborted or consumed. Such a piece is counted
only in ``link_crc_error`` when its trailer is bad.

Ending commands
~~~~~~~~~~~~~~~

When a chunk fails its third issue, its command ends with RETRIES. The
chunker stops if it is chunking that command and allocates one void chunk
with ``last`` set. The first such command of a port is remembered until its
descriptor is popped, and failures of its other open chunks then void them
instead of reissuing. Chunks of the command before the failed one are still
delivered when they complete, so the good bytes are those of the blocks ahead
of the failed chunk.

``abort[p]`` fails the oldest command of port p. Its remaining chunks are void
with status GOOD, the chunker stops if it is on that command, its failures
void their slots and no queued request of it leaves. An abort in the cycle of
the ``desc_pop`` that ends the command has no effect.

When ``link_up`` falls, the range of slots allocated so far on every port is
marked lost and is presented void with PATH_DOWN. The chunker voids the
command it is on, and every command taken before the link came back up is
allocated as one void chunk. The timer skips lost slots, and the retrain
clears the receiver's table, so late pieces of the lost slots arrive as
EV_STALE.

Host-latency allowance
~~~~~~~~~~~~~~~~~~~~~~

At line rate a port sends 1,482 payload bytes per 1,538 wire bytes, which is
120.45 MB/s of output. The host stream is larger in strip mode by 520/512, so
strip mode needs 122.33 MB/s from the host, and a 320-byte chunk lasts
2.616 us. Pass mode (2.657 us) and insert mode (2.698 us) are slower.

Under the worst shuffle within 32 tags, chunk n arrives after chunk n+31. The
slot of chunk n+31 is freed when chunk n-33 has been consumed, which is 32
chunk times before chunk n is needed. The host therefore has 32 x 2.616 us =
83.7 us for its latency plus the return time of the window.
Less the request direction (1.779 us, counted below) and the way back to the
head (about 0.2 us), about 81.7 us is left for commands of several chunks.
That figure assumes that chunk n+31 belongs to an open command when chunk n-33
is consumed, so 64 chunks of open commands after the one that the PI engine
consumes. At every chunk start the words of the port's queued entries and of the
new chunk fit in the free words of its ring (PI engine and response framing,
"Space and ordering"), so between the PI engine and the initiator a port holds
at most the ring's 1,024 words, 8,192 bytes. A command of two blocks or more
puts at least 256 bytes of them in each chunk (a strip command of two
512-byte blocks, four chunks), so those bytes hold at most 32 chunks, 34 with
the partial commands at both ends, the chunk being consumed included. 100
chunks that have not reached the initiator therefore leave at least 66 after
the one being consumed, which is the interface's condition for commands of more than one
block.
The RTL count is that of the commit that holds this text.

Single-block commands are bound earlier, by the initiator's 32 open commands
of a port. A strip command of one 512-byte block is two chunks and 652 wire
bytes with its status frame (5.216 us), and an insert or pass command is 660
bytes (5.280 us). The youngest read of the group whose oldest read is the
first chunk of command k belongs to command k+15. With 32 commands open,
command k+15 can be sent only once the status frame of command k-17 has
arrived. From the end of that status frame to the start of command k on the
wire there are the 12 idle bytes after the status frame and 16 command times,
83.552 us in strip mode and 84.576 us in the other two. The whole loop must
fit in them, and the window gets what the other parts leave.

.. list-table:: Command turnaround of single-block commands (us)
   :header-rows: 1

   * - Part
     - Source
     - Strip
     - Insert
     - Pass
   * - end of the status frame of command k-17 to the start of command k
     - wire time
     - 83.552
     - 84.576
     - 84.576
   * - initiator's reply, and the start of the command frame on the next
       byte clock of its PHY (8 ns)
     - initiator obligation
     - 0.508
     - 0.508
     - 0.508
   * - command frame, 72 bytes with the preamble
     - wire time
     - 0.576
     - 0.576
     - 0.576
   * - MAC receive path, receive FIFO and parser, to the engine's intake
     - measured
     - 0.418
     - 0.548
     - 0.484
   * - engine's intake to the last word of the read request at the shelf
       controller
     - RTL count
     - 1.779
     - 1.779
     - 1.779
   * - last word of the last piece at the shelf controller to the start of
       the data frame of command k
     - derived below
     - 11.900
     - 11.913
     - 11.913
   * - left for the window
     -
     - 68.371
     - 69.255
     - 69.319

The interface gives the shelf controller the smallest of these, rounded down
to 68.0 us, for its latency plus the return time of the window. The 32 open
commands and the 0.5 us reply are interface figures and are not changed to
suit the sender.

The RTL count covers the request direction. A pop reaches the allocator
after at most 8 cycles, the allocation takes 3 cycles, the pipeline 3 and the
request builder about 10, since the chunk record is read through a register.
With all eight ports allocating and events alternating, the wait for the
allocator and the pipeline adds at most 48 cycles, and the two register
slices in front of the issue FIFO two more, so the engine's part is 74
clk_core cycles (846 ns). On the link a
lone request takes 9 clk_link_rx cycles through the issue FIFO, the pointer
stages, the holding register and the table write, then 23 clk_link_tx cycles
through the request FIFO, the ready flop, the seven check steps, its eight
words and the output cells (213 ns). Each request ahead of it adds nine
clk_link_tx cycles, and at most twelve can be ahead (720 ns). The request
builder offers at most one request every nine core cycles (103 ns), which is
slower than the transmitter's 60 ns, so the twelve requests ahead are a bound
and not a usual wait. The edge runs saw at most 1.030 us for this part, which
is below the count, so the count is used.

The way to the engine's intake is the one measured part. It runs from the end
of the command frame at the PHY to the cycle in which the engine takes the
command (``cmd_valid`` and ``cmd_ready``, brought out as a testbench probe),
and it holds the MAC's receive path, the receive FIFO's commit crossing, the
parser's eight words and the intake's wait behind other ports. The figures
are the longest seen in the three edge runs at commit 77a3b34, so they are
samples and not bounds.

Framing of command k
~~~~~~~~~~~~~~~~~~~~

The last piece of the group is the first chunk of command k, whose second
chunk came earlier. From the last word of that piece at the shelf
controller's pins the data frame of command k waits for the following
parts. A port that is behind is not waiting for the wire, so the MAC's
queue adds nothing here.

.. list-table:: Last piece to the data frame of a single-block command
   :header-rows: 1

   * - Part
     - Cost
     - Worst case (us)
   * - link receive latency L_rx: input cells, deskew, piece pipeline, write
       bus and event FIFO crossing, to the event taken by the engine
     - about 15 clk_link_rx and 5 clk_core cycles
     - 0.155
   * - event to the head shown: slot pipeline, ready table, head record
       read
     - 12 cycles, 19 with events of other ports ahead
     - 0.217
   * - PI engine's wait for chunk 0: one chunk of each other port of the
       engine, round robin
     - 3 x 43 + 2 cycles
     - 1.497
   * - chunk 0 read to its pop: load, two start slots, 40 words, retire
     - 49 cycles
     - 0.560
   * - wait for chunk 1: its own pop and head reload (about 20 cycles) under
       the other ports' chunks
     - 3 x 43 + 2 cycles
     - 1.497
   * - chunk 1 read to its pop: load, 25 words or 24 and the inserted PI,
       end slot, retire
     - 35 cycles
     - 0.400
   * - the four rows above with the output FIFO at its limit
     - 772 entries at 1.2 packetizer cycles
     - 10.585
   * - pop to the commit: output FIFO, packetizer, framer intake and ring
       write, PASS
     - 7 cycles
     - 0.080
   * - commit to the first preamble byte: commit shadow over the 69-word
       record (70 in insert and pass modes), Gray crossing, descriptor read
       and wait
     - 69 or 70 clk_core and 9 clk_tx cycles
     - 0.861, 0.872

The engine serves one chunk at a time and chooses among its four ports round
robin at the end of each chunk, so a port whose head has just become valid
waits for at most three chunks of 43 slots (load, two start slots and 40
words, or load, 40 words, an inserted PI word and an end slot) and the
registered choice. Chunk 0 cannot be followed by chunk 1 before it has
retired and been popped and the next head has been loaded, and the other
ports fill that time, so the second wait has the same bound. Without a
backlog in the output FIFO the parts give 0.155 + 0.217 + 1.497 + 0.560 +
1.497 + 0.400 + 0.080 + 0.861 = 5.267 us in strip mode.

The output FIFO is the term that dominates the bound. The engine starts a
chunk while 128 of the FIFO's 512 entries are free, so the FIFO holds at most
440 entries (PI engine and response framing, "Space and ordering"). The
packetizer spends one cycle per output word, five per frame header, one per
block end and change of port, and about five while the framer writes a
status frame, which is 80 cycles for the 68 entries of a single-block
command, or 1.2 cycles per entry. With single-block commands on every port
the packetizer is therefore slower than the engine, and when the groups of
several ports complete together the FIFO fills up to its limit. Ahead of the
last entry of command k there can then be the 440 entries in the FIFO, six
chunks of the other ports of at most 44 entries each and the 68 of command
k, 772 entries or 926 cycles (10.585 us) from the head, which take the
place of the two waits and the two chunks in the sum. The worst case is
0.155 + 0.217 + 10.585 + 0.080 + 0.861 = 11.898 us in strip mode and
11.909 us in the others. It needs the groups of all four ports of an engine
to complete within a few microseconds of each other after those ports had
run dry, which the edge runs come close to but do not reach.

Only L_rx depends on the host link's receive pipeline. Three more
clk_link_rx cycles would add 20 ns and take the strip figure to 68.353 us,
which still rounds down to 68.0 us. The register of each reorder RAM pair,
which the piece event matches with a fourth register, has since added one
such cycle (6.7 ns). The traced figures below were taken before it.

The parts were traced in the three edge runs held at 81.5 us, so that the
ports fell behind and were idle before some data frames, with
``build/tb/sim/Vtb_top --test NAME --window 81.5`` on the commit that adds
this section and the seed of each test's name. Probes on the piece events,
``head_valid``, the slice read enables, ``head_pop`` and ``txb_commit``
time each part of every group before which the port was idle, and the run
logs the group with the longest way and the longest of each part.

.. list-table:: Longest traced parts over eight ports and three to five groups each (us)
   :header-rows: 1

   * - Part
     - Strip
     - Insert
     - Pass
   * - L_rx
     - 0.155
     - 0.154
     - 0.155
   * - event to head
     - 0.206
     - 0.217
     - 0.206
   * - wait for chunk 0
     - 1.109
     - 1.029
     - 1.474
   * - chunk 0
     - 0.560
     - 0.560
     - 0.560
   * - wait for chunk 1
     - 1.383
     - 1.383
     - 1.474
   * - chunk 1
     - 0.400
     - 0.400
     - 0.400
   * - pop to commit, with the backlog
     - 0.766
     - 0.880
     - 0.880
   * - commit to the wire
     - 0.855
     - 0.866
     - 0.866
   * - longest whole way
     - 5.029
     - 4.864
     - 5.008

The waits reached 129 of their 131 cycles in pass mode, and the backlog
reached 0.80 us. The whole way stayed inside the 5.267 us that the parts give
without a backlog.

A deeper look-ahead in the engine would not shorten the loop. The slots of
command k+15 were those of command k-17 and were freed when that command was
read, before its status frame left, so the reads wait only for the command
itself.

Resources
~~~~~~~~~

.. list-table:: Synthesis with synth_ecp5
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - Distributed RAM
     - Flip-flops
     - EBR
     - Estimate
   * - command parser
     - 260
     - 9
     - 17
     - 392
     - 1
     - 1,200 LUTs and 1 EBR with the framer
   * - request engine
     - 4,566
     - 354
     - 48
     - 3,404
     - 7
     - 2,500 LUTs and 4 EBR

The engine's EBRs are the command queue (3), the slot table (2), the chunk
records (1), the timer table (1) and the table of sent generations (1), which
the synthesis table above predates. The descriptors alone (8 ports, 32
entries, 168 bits) need 2.3 blocks, and the slot table is 59 bits wide, so
neither fits in fewer. The engine is 1.8 times its LUT estimate, and about
1,400 of its flip-flops hold the eight ``desc`` outputs, because the engine
holds its own copy of every descriptor. Selecting one of eight 180-bit
descriptors at the intake took 4,900 LUT4 in the engine and 162 in each
parser. The word-wide handover took 4,255 and 260, so about 650 LUTs moved
from the engine into the parsers and the design as a whole gained about 140.
The registered record read and the registered loss test then brought the
engine to 4,566.

``make ooc`` and the ``ooc`` target of ``tb/unit/request`` place and route
each unit alone with nextpnr-ecp5 ``--out-of-context`` against 116.7 MHz, a
third above ``clk_core``. The table gives seed 1 before the handover rework
(``SEED=1 scripts/ooc.sh`` on commit adc646a) and after it (``make -C
tb/unit/request synth ooc SEED=1`` on the commit that adds this table).

.. list-table:: Out of context, seed 1, 116.7 MHz target
   :header-rows: 1

   * - Unit
     - Before (MHz)
     - Before (LUTs)
     - After (MHz)
     - After (LUTs)
   * - command parser
     - 148.99
     - 296
     - 146.84
     - 394
   * - request engine
     - 120.88
     - 6,248
     - 131.03
     - 5,914

The LUT counts are the TRELLIS_COMB cells after packing. The engine's worst
path on seed 1 before the rework ran from the registered chunker requests
through the round-robin pick of the queue read port into the chunker state
(8.27 ns). Only seed 1 has been run after it.

The registered head handshake was compared with the commit before it
(090f15e) by the same synthesis and out-of-context place and route of each
unit against the core clock file, seeds 1 to 3. The RTL was that of commit
3e833ae, whose comments differ.

.. list-table:: Out of context before and after the registered head handshake, 116.7 MHz target
   :header-rows: 1

   * - Unit
     - Seed 1 (MHz)
     - Seed 2 (MHz)
     - Seed 3 (MHz)
   * - request engine before
     - 131.03
     - 124.35
     - 130.68
   * - request engine after
     - 122.77
     - 123.59
     - 125.49
   * - PI engine before
     - 181.92
     - 176.65
     - 179.57
   * - PI engine after
     - 170.59
     - 172.47
     - 177.37

Every run passes, but the figures after the change are lower on every
seed. The worst paths lie outside the head interface in both versions: the
slot pipeline's result into stage 3 and the chunker enables in the request
engine, and the good bytes adder and the output register in the PI engine.
The head interface itself is shorter. Before the change a pop crossed both
units in one cycle, with 4 LUT levels from the head registers to ``head``, 2
in the PI engine to ``desc_pop`` and 7 from ``head_pop``, ``desc_pop`` and
``abort`` back to the head pointer and the chunkers. After it the path ends
in the receiving unit, at most 6 levels from the PI engine's registers into
the request engine and 5 from the head registers into the PI engine. The
levels were counted on the synthesized netlists.

The table of sent generations was measured by synthesis alone, with
``make -C tb/unit/request synth`` on commit 8d06409 (before) and on commit
1d9b969 (after). Neither version was placed and routed.

.. list-table:: Request engine synthesized alone, before and after the table of sent generations
   :header-rows: 1

   * - Version
     - LUT4
     - CCU2C
     - Flip-flops
     - EBR
   * - before
     - 3,963
     - 354
     - 3,596
     - 7
   * - after
     - 4,312
     - 354
     - 3,599
     - 8

The added logic is a 3-bit read register and the choice of the increment's
operand, yet the LUT4 count rose by 349. Most of that is the spread of ABC's
mapping. Writing the old increment on commit 8d06409 as
``s2.void_chunk ? current.gen : current.gen + 3'd1``, which is the same
function, gives 4,277 LUT4 with the same synthesis. The new operand comes
from a register instead of the bypass select. Logic levels were not counted
on the netlist, and the out-of-context figures above predate the table.

Verification
------------

``tb/unit/request`` holds a self-checking Verilator testbench for each unit,
and ``make`` there runs lint, both testbenches, the planted faults, synthesis
and an out-of-context place and route of both units against the core clock
file of ``make ooc``.

The parser testbench sends every parse rule, a command with flags 0x09 (volume
1, verify and strip), every volume number, path-down and disabled ports,
a full table, a full reject queue, 3,000 random commands with back-pressure
and link changes, and a core reset in mid-frame followed at once by a
command. It checks every descriptor and rejection in order, ``open_count``
and the statistics.

The engine testbench has 150 commands per port of mixed sizes and modes. Its
shelf controller answers each read in one to four pieces in random order and
picks the read at random among the 32 oldest open reads of the port. It sends
bad trailers, sometimes followed at once by a good piece of the same issue,
loses pieces, curses some chunks so that every issue fails, sends EV_STALE and
EV_HEADER events and old pieces of earlier issues and epochs, and its
consumer aborts commands. It then drops the link twice, once for 5 cycles,
slows the consumer until all 64 slots fill, and resets the core in mid-
traffic. Every command has a random volume number. It checks every read
request (tag order, a generation step of exactly one per slot across link
losses and core resets, epoch, fields including the volume, no
read while the link is down or after an abort), every head (slot
order, fields, completeness of data chunks, the cause of the first void
status of each command), that every command ends, that no open read outlives
the timeout by more than a scan round, the four statistics, and at every
cycle the registered loss test against its definition. The timeout
count is checked within a range, because a third failure by timeout is not
visible outside the engine. After the clean traffic, a directed phase sends
the two pieces of one chunk 1 to 6 cycles apart with nothing else in the
pipeline, so that the second piece takes the slot from stage 3, from either
write-behind register and from the RAM in turn, and checks that the chunk is
handed over within 300 cycles.

Each planted fault in ``faults.sh`` must make a testbench fail. ``make
seeds`` runs both testbenches with seeds 1 to 20.

The slot pipeline also asserts in simulation that each read that leaves a
slot carries the generation after the slot's previous one. The planted fault
that counts dropped requests again is stopped by that assertion first. With
the assertion removed from a copy, the testbench's own generation check
reports 20 errors on seed 1 (the first at cycle 45,926), so the testbench
catches the fault without it.

Known weaknesses
----------------

- The framing part of the host-latency allowance is dominated by the PI
  engine's output FIFO, which can hold 440 entries that the packetizer takes
  at 1.2 cycles each with single-block commands. That is 9.1 us of the
  11.9 us bound and lowers the allowance from the 75.0 us that the traced
  runs would support to 68.0 us. The traced runs reached 0.80 us of it.
- The way to the engine's intake in the allowance is still the longest seen
  in the edge runs at commit 77a3b34 and has no stage count.

- Out of context both units place and route 1 to 11 MHz slower after the
  registered head handshake, on paths that the change does not touch. The
  full design has not been routed with it.
- The engine uses 1.8 times its LUT estimate and four more EBRs than
  estimated, one of them the table of sent generations. Much of the LUT
  excess is the ``desc`` registers.
- The statistics after the core reset are not checked, because events lost in
  the reset make them unpredictable.
- The engine testbench checks the status of a void chunk by its cause but
  does not predict good bytes, which is left to the top-level test.
- A reissue that is queued while its command is aborted can still have been
  counted in ``tag_timeout`` for the timeout that caused it.
- A read that leaves in the first cycle of a core reset, or that the reset
  flushes from the link's issue crossing, keeps its generation although the
  shelf controller never sees it. The generation bound then rests on the
  timing of such flushes ("Protocol models", section "Generation wrap").
- No top-level test drops requests of one slot several times in a row while
  an older read of it is held. The top-level testbench has no control that
  keeps a request in the 16-entry queue until an abort reaches it, so such
  drops happen there only by chance. The rule of sent generations is checked
  by the engine testbench's exact generation step and by the drop runs of
  the protocol models.
- The interface specification does not say whether a late piece of a voided
  or consumed chunk is stale. The engine does not count it, because the
  receiver wrote it, and the top-level reference model agrees.
