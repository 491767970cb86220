Protection-information engine and response framing
===================================================

Two protection-information engines (``pi_engine``) serve four ports each, engine 0
ports 0 to 3 and engine 1 ports 4 to 7. Each engine reads complete chunks from its
ports' reorder slices, corrects them with the ECC, runs the guard CRC and the tag
checks, and inserts, strips or passes the PI field. Its output is a stream of whole
64-bit words tagged with the port. The packetizer behind each engine
(``packetizer``) cuts that stream into frame payloads of P bytes and builds the
data frame headers. The response framer of each port (``resp_framer``) owns the
port's TX frame buffer. It writes the frames, commits them, writes the status
frames and handles link loss and transmit resets. Block and PI sizes are multiples
of 8 bytes and chunks are word-aligned, so inside the engine every block starts in
byte lane 0 and the PI field is one whole word.

Engine pipeline
---------------

The engine works on one chunk at a time and issues one slot per cycle. A slot is a
read of one host word, an inserted PI word, or one of the bookkeeping slots that
start and end a command. Slots never stall once issued, because a chunk is only
started when the output FIFO and the port's TX ring have room for everything it
can produce.

The round-robin choice of the next port is registered one cycle ahead. It is
taken in the last issue cycle of the current chunk, after the chosen port's
flags are checked again, and the chosen chunk's fields are loaded from
``head[p]`` and ``desc[p]`` in the cycle after. Back-to-back chunks therefore
still cost one cycle between them, as a single selection cycle did, while no
path runs from the port flags through the choice into the chunk fields.

.. list-table:: Engine stages
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - issue
     - round-robin choice and chunk load, slot flags, ``rd_en`` and ``raddr``
   * - 1, 2
     - slice
     - RAM output register and pair select inside the reorder slice
   * - 3
     - select
     - 4-to-1 slice select
   * - 4
     - syndrome
     - ECC syndrome of the selected word
   * - 5
     - correct
     - ECC correction and flags from the registered syndrome, port's expected
       reference tag and offset read
   * - 6
     - partial
     - CRC data term of each 16-bit quarter, port's application tag, mask and
       saved CRC read, offset added to the expected tag
   * - 7
     - term
     - CRC data term, application and reference tag compares
   * - 8
     - check
     - CRC loop, guard compare, checks combined in check order, inserted or
       rewritten PI word
   * - 9
     - retire
     - pass or failure, end of command, pop due and abort, offset table read
   * - 10
     - write
     - entry with the good bytes, good bytes and reference tag update, port
       offset write, FIFO write
   * - 11
     - report
     - statistics pulses and tag report

Every stage is at most five LUT levels deep, as counted in Timing and resources.

The ECC decision is the one of ``ecc_decode``, split at the syndrome
(``pi_ecc``). The single-stage decoder is about nine LUT levels deep and limited
the engine to 120 MHz out of context. The corrected flag is a table of the 256
syndromes, read with a shift so that Yosys does not turn it into a ROM and move
the syndrome register behind it. The split version is proven equal to
``ecc_decode`` for all 2^72 code words by a Yosys SAT miter
(``tb/unit/engine/ecc_equiv.ys``).

The retire stage decides from flags that the check stage has already combined
(``o_fail``, ``o_pass`` and the status in check order), so the decision is two
LUT levels after the ``ended`` flag of the port. The write stage reads the good
bytes for an END entry, so an END sees a block that passed one cycle before it.

The output FIFO holds 512 entries of 72 bits in two EBRs. Each entry is one of the
following.

.. list-table:: Engine output entries
   :header-rows: 1

   * - Kind
     - Data
     - Meaning
   * - START, info 0
     - initiator MAC, command id
     - first entry of a command
   * - START, info 1
     - output bytes of the command
     - second entry of a command
   * - DATA
     - output word
     - info bit 0 set when a passed block ends with this word
   * - MARK
     - none
     - a passed block ends here (verify and strip)
   * - END
     - good bytes, detail
     - info holds the status code, last entry of a command

Per-port context
----------------

The issue stage keeps the host word position in the current block for each port,
with three flags derived from it (at the PI word, at the last data word, inside a
block), so that a chunk starts without comparing the position. The retire and
write stages keep the rest. A port has at most one chunk in the pipeline, and its
next chunk is not chosen before the previous one has retired and been popped, so
every stage reads a context that no other slot of the port is changing. Inside a
chunk the reference tag is written at the write stage of a PI word and read at
the correction stage of the port's next PI word, at least 64 slots later. The
offset is written at the write stage of the command's second start slot and
first read at the correction stage of its first PI word, at least 60 cycles
later.

.. list-table:: Port context
   :header-rows: 1

   * - Field
     - Bits
     - Held by
   * - block position, host words
     - 10
     - issue
   * - block position flags
     - 3
     - issue
   * - saved guard CRC
     - 16
     - retire
   * - saved CRC advanced over 64 bits
     - 16
     - retire
   * - expected reference tag (initiator form, LBA + i)
     - 32
     - write
   * - reference-tag offset of the command
     - 32
     - write
   * - good bytes (output bytes of passed blocks)
     - 32
     - write
   * - busy, pop due, ended
     - 3
     - retire

Mode, block size, LBA, application tag and mask are read from ``desc[p]``, which
stays valid until ``desc_pop``. The chunk, the last flag and the byte count of the
command come from ``head[p]`` and ``desc[p]``, so no host byte count is kept.

CRC carry
---------

The guard is CRC-16 with polynomial 0x8BB7 over 64 bits per cycle. The CRC of a
word is linear in the state and in the data, so it is computed as the data matrix
applied to the word, registered ahead of the loop, XORed with the state matrix
applied to the running state. The data term takes two stages: the partial terms of
the four 16-bit quarters of the word, then their XOR with the seed. The loop is the
16x16 state matrix and one XOR. Its rows have at most 13 ones, so the loop is two
to three LUT levels.

The loop register clears in every cycle that carries no data word, as a synchronous
reset. A block start is therefore always preceded by such a cycle (the PI word, the
inserted PI slot, the chunk selection cycle or a start slot), and the loop needs no
start mux. A block that resumes in a new chunk enters through the data term. The
retire stage saves the state at the end of the chunk together with the state
already advanced over 64 bits, and the first data word of the next chunk adds the
advanced value to its data term. When the PI word is the first word of a chunk, the
guard is compared against the saved state.

The CRC loop alone closes at 313 MHz or more out of context (``ooc_crc``).

PI operations
-------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Block end
     - Output per block
   * - insert
     - one inserted slot after the last data word
     - data and the new PI word
   * - verify and strip
     - the PI word is checked and dropped, a MARK entry follows
     - data
   * - verify and pass
     - the PI word is checked and sent with the pass flag
     - data and PI

The inserted PI word holds the computed guard, the command's application tag and
the low 32 bits of LBA plus the block index, each most significant byte first. In
the verify modes the checks of a block run in this order: an uncorrectable ECC word
anywhere in the block, the guard, the application tag under the mask, the reference
tag. A received application tag of 0xFFFF turns off the guard and both tag checks
of the block. An uncorrectable ECC word still fails it.

The first failure of a command emits an END entry with the status, the good bytes
(output bytes of the passed blocks) and the detail, pulses ``abort[p]`` and the
matching statistics pulse, and marks the port ended. Every later slot of the
command is dropped at retire. The chunk in flight is popped once it has retired,
and every further chunk of the command is popped without a read until one with
``last`` set has gone, which also pops the descriptor. The request engine may
present the voided rest of the command either behind the current head or in its
place. Both work because the engine only counts on the last flag.

``head_pop``, ``desc_pop`` and ``abort[p]`` leave registers, because the request
engine is placed away from the engines and a pop decided from ``head_valid`` would
otherwise return to the head pointer in the same cycle. A pop is decided in the
cycle after the retire and reaches the request engine a cycle later. The request
engine drops ``head_valid`` only at the edge after it sees the pop, so the engine
masks the port's head in the cycle of its own ``head_pop``, to avoid popping it
again or choosing it. ``abort[p]`` is delayed by one more register, so it reaches
the request engine together with the pops of the same retire, two cycles after
the retire stage. The request engine then shows the port's next head at least
eight cycles after the pop decision, two more than with a combinational handshake,
which the other ports of the group cover.

A void chunk with status RETRIES ends the command with that status and the good
bytes of the blocks completed before it. A void chunk with PATH_DOWN ends it with
good bytes zero. While ``link_up`` is low every chunk, complete or not, is treated
as a void chunk with PATH_DOWN and ``abort[p]`` is pulsed. This ends every open
command within the link-loss bound even when its data had already arrived. A void
chunk with status GOOD on a command that has not ended is not expected and ends
the command with ABORTED.

ECC corrected and uncorrectable words are counted for every word read, including
words of a command that has already failed.

Reference-tag remapping
-----------------------

Each engine holds its own copy of the 32 reference-tag offsets in a 32 x 32 LUT
RAM (16 DPR16X4) without reset. The register unit sends every offset write to
both engines on a bus that leaves a register in the register unit, and each engine
registers it once more beside the table before the write, because the two engines
sit on opposite halves of the die. The input register is reset by
``rst_core_por`` alone, so a core soft reset neither drops a write nor writes a
stale one. After every power-on reset the register unit sweeps zeros through the
same path into all 32 entries before the host link can train.

.. list-table:: Offset write bus, register unit to each engine
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``offset_write``
     - 1
     - one-cycle write strobe
   * - ``offset_index``
     - 5
     - volume
   * - ``offset_data``
     - 32
     - new offset

The offset is read once per command. At the command's start slot the engine
reads the table at the descriptor's volume (``desc[p].volume``, packed in the
spare bits 71 to 67 of the descriptor word) and writes the value into the port
context at the write stage, beside the expected reference tag. Every block of
the command then uses that value, even when the table changes while the command
is served. The partial stage adds the offset to the expected tag that it reads,
so the term stage compares the received tag with LBA + i + offset, and the carry
chain is the only logic level added to the partial stage. The expected tag in the
context keeps its initiator form, which is the value that insert mode writes and
that verify-and-pass mode puts in place of the received reference tag of a passed
block. The check stage does this with the mux that already builds the inserted
PI word. A block with the escape application tag takes neither path and passes
its PI word unchanged.

An application-tag or reference-tag failure that decides a block's status loads
the report register in the same cycle and from the same retire-stage condition
as the ``app_tag_error`` or ``ref_tag_error`` pulse. A core reset therefore keeps
or drops the report and the counter pulse together. The register unit registers
the bus again on arrival. The block index is the low 16 bits of the expected
reference tag less the LBA, because a command has at most 65,535 blocks.

.. list-table:: Tag report bus, each engine to the register unit
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``report_valid``
     - 1
     - one-cycle strobe
   * - ``report_port``
     - 3
     - global port number
   * - ``report_kind``
     - 2
     - 1 reference tag, 2 application tag
   * - ``report_cid``
     - 16
     - command id
   * - ``report_volume``
     - 5
     - volume
   * - ``report_block``
     - 16
     - block index in the command
   * - ``report_expected``
     - 32
     - LBA + i + offset, or the mask and the application tag
   * - ``report_received``
     - 32
     - reference tag, or the application tag in bits 15 to 0

A command reports at most once, because its first failure ends it, and an engine
reports at most once per chunk. A chunk takes at least two cycles, so the reports
of one engine are at least two cycles apart.

In the RTL the table is read at the retire stage of the command's second start
slot and the value is kept in a four-entry LUT RAM of port offsets (8 DPR16X4).
The correction stage reads the expected tag and the port's offset, so the
partial stage holds the adder alone. The report bus leaves a register that is
loaded from the write stage, in the same cycle as the counter pulses. In
``rrs_top`` the engines' input registers take the register unit's copy of
``rst_core_por``, which runs beside the offset write bus.

Offset timing
-------------

An offset write whose strobe is on the bus in core cycle n is taken by the
engine's input register at the end of cycle n and written into the table at the
end of cycle n + 1. A table read in cycle n + 2 or later therefore returns the
new offset, and a read in cycle n + 1 or earlier the old one. The table is read
in exactly one cycle per command, 11 cycles after the cycle in which the
command's first chunk is loaded from ``head[p]`` and ``desc[p]`` (the descriptor
load). A write with its strobe in cycle n thus applies to every command whose
descriptor load comes in cycle n - 9 or later, and a command loaded in cycle
n - 10 or earlier uses the old offset for all its blocks.

.. list-table:: Offset timing in core cycles
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - strobe on the offset write bus
     - first table read that returns the new offset
     - 2
   * - descriptor load
     - table read
     - 11
   * - ``desc_valid[p]`` of an idle engine, head already shown
     - table read
     - 13 at least
   * - acceptance of the command by its parser
     - table read
     - 39 at least

The descriptor load is followed by the two start slots in the next two cycles,
and the second start slot reaches the retire stage nine cycles after its issue.
An idle engine registers its choice in the cycle after ``desc_valid[p]`` rises
and loads the chunk in the cycle after that. The last row is the shortest path
through the parser's table readout, the request engine's intake and its
descriptor job, as follows.

.. list-table:: Shortest path from the parser's verdict to the table read
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - verdict, the write entry moves on
   * - 2 to 9
     - table words 1 to 7 read and placed in the descriptor register
   * - 10
     - ``cmd_valid``
   * - 11
     - the request engine sees the registered valid and raises ``cmd_take``
   * - 12 to 16
     - descriptor words 0 to 4 taken, the queue write pointer moves on
   * - 18
     - the descriptor read job starts, if no other job is waiting
   * - 26
     - ``desc_valid``, if the port had no descriptor shown
   * - 27
     - the engine's registered choice, taken at once when it is idle
   * - 28
     - descriptor load
   * - 39
     - table read

The path assumes that the first chunk's head is already shown, which needs the
host's data or a void chunk, so in practice the figure is longer. The 39 cycles
exceed the two cycles of the write by 37, and the receive path from the port
pins to the parser's verdict comes on top. That is the time left to the register
unit to turn the 56th rising SCK edge of a write into its strobe, if every
command that arrives after that edge is to see the new offset.

The first three figures were counted from the engine's RTL, and the unit
testbench checks the first two on every write and every command (Verification).
The path from the verdict was counted from the RTL of the parser and the request
engine. The top-level testbench asserts it on every command. In ``make
sim-short`` at commit 25ebc67 (42 tests with commands, 904 table reads) the
shortest lead was 125 cycles, in ``tag_timeout_minimum``, and the same test fails
when the assertion asks for 126 cycles (Verilator option
``-GOFFSET_READ_LEAD=126``). No test reached the 39-cycle path.

Packetizer rotation
-------------------

The packetizer handles one engine entry at a time, in stream order, and keeps a
context per port: P sampled at the command's second START entry, the payload bytes
left in the open frame, the command bytes not yet in a frame, the payload offset
and sequence number of the frame, the initiator MAC and command id, and up to seven
held bytes with their count h.

A stream word is rotated by h byte lanes. Lanes below h of the ring word come from
the held bytes and the rest from the rotated word, and the rotated word's low h
lanes become the new held bytes. Within a frame h stays constant, so one word in
gives one ring word out. When a frame ends inside a word, the frame's last ring
word is written (two when the held and new bytes exceed eight), then the
descriptor and the four header words of the next frame, during which the same word
is rotated again by 8 - n lanes (n is the number of its bytes in the old frame).
Its remaining bytes then start the next frame at lane 0. A last frame made only of
such left-over bytes is written from the held bytes alone. The bytes beyond the
frame length in a last ring word are zero.

The header of a frame is written before its payload, because its length is
min(P, bytes left) and its last flag is known when it opens. The packetizer passes
each ring word to the port's framer as an append operation. The word that ends a
frame carries a frame-end mark, and a passed block end becomes a PASS operation
after the block's last word.

Packetizer pipeline
-------------------

Entries enter through a two-entry skid register, so ``in_ready`` is a flip-flop and
no path runs from the engine's output register into the sequencer's decision. The
sequencer works on the context of one port, held in a working register. An entry
of another port first swaps the working register with that port's saved context,
which takes one cycle, about once per chunk. Whether the entry belongs to the
working port is kept in a flip-flop (``same_port``), formed wherever the entry or
the port is loaded, so the swap and the sequencer's step both start from registers
and not from a compare of the two port numbers. The second entry of the skid
register follows the input while it is empty, so its enable does not wait for the
sequencer's decision.

The sequencer never compares the bytes left in the frame. Three flags are kept with
them (at most 8 left, exactly 8 left, and a frame end that needs two ring words)
and are updated whenever the count drops by 8. The values that open a frame (its
length, the bytes left after the held ones, the command bytes after the frame and
their flags) are registered during the five header cycles, because the entry and
the fields they are computed from stay the same from the cycle before the header
to its last word.

The sequencer only describes each operation. A build stage in the next cycle
rotates the word, merges the port's held bytes, which it keeps itself, and clears
the lanes beyond the frame end. The output register and a skid register behind it
let neither the sequencer nor the build stage wait on a framer's ``op_ready``. The
sequencer stops only while the build stage and the skid register are both full.

The packetizer is placed beside its engine and each framer under its port's pins,
so the operations cross the die. Each framer takes them through its own two-entry
intake register (``pipe_skid``), whose ``op_ready`` is a flip-flop. The wires run
from the packetizer's output register to the intake register and from the intake's
ready flag to the packetizer's output enable, and the framer's acceptance logic
acts only on the intake's output. An operation waits one cycle more on its way to
the ring, and nothing else changes, because each framer still takes its
operations in order and the intake is reset with the framer.

The operation kind is decoded one-hot, and a status of zero flagged, before the
intake register, and each kind has its own take signal. A rejection is taken only
between commands, so START is the only operation that waits on the rejection
logic. WRITE, PASS and END arrive only while a command is open, which the unit
testbench asserts. A doomed command never ends good, because its status is
PATH_DOWN or ABORTED. The write data and address, the status frame fields and the
current command's initiator load in every cycle in which their owner is idle, and
only their flags wait on the acceptance logic.

Commit rule
-----------

The framer remembers the ring position after the last complete frame. A PASS moves
``txb_commit`` to that position, so a frame is committed exactly when the block
holding its last byte has passed, and with it every block it touches. Committed
frames are those whose payload ends at or before the good bytes of the command.

The ``data_frame`` and ``status_frame`` pulses count frames at their commit, so a
frame discarded with a failed command or at a flush is never counted. One PASS can
commit several frames (a 4,096-byte block at P = 256 spans 17), so the framer
counts the complete frames written since the last commit and paces their pulses
out one per cycle. Frames take at least five cycles to write, so the backlog never
grows. A status frame is counted when its last word is written, unless a transmit
reset is in progress, and a status frame written again after a flush or a transmit
reset is counted again.

Discard and status
------------------

An END with a status other than GOOD rewinds the write position to
``txb_commit``, which drops every uncommitted frame of the command, and writes the
status frame there. An END with GOOD writes the status frame after the last data
frame, which the last PASS has already committed. A status frame is a 32-byte
record (the MAC pads it), committed as soon as its last word is written. Every
non-GOOD status frame is also offered to the error log, and the framer waits for
the log to take the previous entry before it starts another one.

A rejected command gets a status frame and an error log entry. The framer writes
rejection status frames between two accepted commands, except after a link loss as
described below.

The framer keeps every command until its status frame has left the wire, so that
it can write the status frame again if a flush or a transmit reset drops it.
Accepted commands go into a 32-entry table at their END. Rejections move from the
parser's 8-entry queue into a 16-entry table whenever it has a free entry. An entry
holds the command id, the initiator MAC (and for a rejection its status) and the
ring end of its status frame. Each table has a head, a send and a tail pointer.
Entries from head to send have a status frame in the ring, and entries from send to
tail wait for one. Once the sent position has passed an entry's ring end, the entry
is released, and for an accepted command ``cmd_closed`` is pulsed once. The sent
position is ``txb_consumed``, except after a transmit reset as described below. A
fourth pointer marks the rejections that have had an error log entry, so a
rejection written again gets none.

Link-loss flush
---------------

When ``link_up`` falls the framer finishes the status frame it is writing, raises
``txb_flush_req`` and waits for ``txb_flush_ack``. Four cycles after the
acknowledgement it reads ``txb_consumed``, releases the entries whose status
frames were sent, drops its uncommitted words and marks the command in progress as
doomed. It commits nothing while the request is high. It then moves both send
pointers back to the heads, lowers the request, waits for the acknowledgement to
fall, and writes a new PATH_DOWN status frame (good bytes zero) for every accepted
command left in its table. A doomed command writes no more data and ends with
PATH_DOWN whatever status the engine gives it. Commands not yet started are ended
by the engine with PATH_DOWN, so no command is reported twice. The rejections left
in the table are written again with their own status, after the hold described
below.

Entries that left the engine before the loss can still hold whole commands
(a single-block command in verify and pass mode is 68 entries) with checked data and a GOOD end. The
framer therefore keeps an outage flag from the loss until the flush has ended
and ``link_up`` is high again, or until 4,095 cycles (46.8 us) after the flush
while the link stays down, so that the PATH_DOWN rejections of new commands are
not held for as long as the link is down. A command that starts while the flag is set or
``link_up`` is low is doomed with PATH_DOWN at its START, so it writes no data
frame. No rejection status frame is written while the flag is set, because every
command that reaches the framer in that time was open at the loss and its PATH_DOWN
status must not wait behind rejections. The parser accepts nothing while ``link_up`` is
low, so no new command is doomed.

This relies on ``link_up`` staying low until the commands that were open at
the loss have their statuses written. A retrain takes at least one training
pass (about 43 us), and the statuses are written within a few microseconds of
the flush, at most about 21 us after the loss. A command that was past the
engine at the loss but reaches the framer only after ``link_up`` has risen
again would still be sent in full.

The MAC keeps ``txb_consumed`` at the end of the last frame actually sent for as
long as ``txb_flush_ack`` is high, and moves it to the end of the dropped region
only when the acknowledgement falls after the request. Frames committed while
the request is high are held and sent after the flush.

Transmit reset
--------------

A transmit reset (``txb_tx_reset``) empties the ring. The framer stops and holds its
pointers at zero while the reset lasts. It takes ``txb_consumed`` from the first
cycle of the reset as the sent position, and while ``txb_tx_reset`` stays high it
takes every later value. The MAC moves ``txb_consumed`` to the restart point only
as ``txb_tx_reset`` falls, so any ring position, zero included, is a sent position. When
``txb_tx_reset`` falls, the framer releases the entries whose status frames lie
before the sent position, moves both send pointers back to the heads, writes an
ABORTED status frame for every accepted command left, writes the status frames of
the rejections left once it is back in normal operation, and dooms the command in
progress with ABORTED. A command therefore gets a
second status only if its status frame was sent but lies beyond the sent position.

A transmit reset that comes in the first state of a flush (waiting for the
acknowledgement) follows the sent position as in normal running, because the
MAC then holds the end of the last frame sent whole until the reset ends. A
transmit reset later in the flush, before the send pointers have been moved
back, keeps the position from the first cycle of the reset. By then the MAC has
moved its pointer over the frames that it drops, so later values can lie beyond
status frames that never left. ``ring_free`` reads zero while the reset lasts, so
the engine starts no chunk for the port.

The sent position is exact. The MAC steps ``txb_consumed`` over a frame while
it is sent and passes its end only after the last FCS byte, so in normal running
the position passes a status frame about 0.1 us after the frame has left. Through a
transmit reset it keeps stepping, counts a frame as sent only once its last FCS
byte has reached the output register, and holds the end of the last frame sent
whole (or a word inside the frame that the reset cut, which compares the same
with every frame end) in ``txb_consumed`` until ``txb_tx_reset`` falls (RGMII MAC, "Transmit
resets").

Space and ordering
------------------

A chunk is started only when the output FIFO has 128 free entries and the port's
ring has 96 words plus two per queued entry of that port free. A chunk produces at
most 44 entries (two starts, 40 words, one inserted PI, one end), and q queued
entries need at most 1.2 q + 7 ring words.

An entry counts as queued from its FIFO write until the packetizer's skid register
takes it. The check therefore misses the words of the two entries in the skid
register, of five operations between the sequencer and the ring (build stage,
output and skid registers, and the two entries of the framer's intake), and of
three ring writes that ``ring_free`` and the registered check have not yet seen. At
a chunk start the port needs at most 1.2 (q + 44 + 2) + 7 + 5 + 3 = 1.2 q + 70.2
words against at least 96 + 2 q free, which leaves 25.8 words at q = 0. Even at the
largest output of a single entry, eight words (a frame end over two ring words, the
next header and a flush word), the two entries in the skid register leave 12. A port whose ring is full stops
getting chunks but never stalls the packetizer. Only a framer that is writing a
status frame, flushing or in a transmit reset holds the packetizer, the last for as
long as the reset lasts.

The skid register only takes entries out of the FIFO earlier. When a chunk is
started the FIFO holds at most 384 entries, so with that chunk's 44 and the 11
slots still in the pipeline it never holds more than 440 of its 512. Its RAM is
therefore mapped without the bypass that a read of the address being written
would need (``no_rw_check``).

The longest uncommitted stretch of a ring is one protected block plus the P - 1
bytes of the frame that began before it. With 4,104-byte blocks and P = 1,482 that
is 5,585 payload bytes in at most five frames, or 725 words with descriptors and
headers. This and the 96-word reserve leave 203 words of the 1,024-word ring for
committed frames, so a port cannot wait on its own uncommitted data.

Load budget
-----------

At line rate with P = 1,482 a port sends 1,482 payload bytes per 1,538 bytes on
the wire, 120.4 MB/s. The engine spends one cycle per host word, one per inserted
PI word, one selection cycle per chunk and three slots per command.

.. list-table:: Engine load, four ports at line rate
   :header-rows: 1

   * - Case
     - Host words per second
     - Engine cycles per second
     - Share of 87.5 MHz
   * - verify and strip, 512-byte blocks
     - 61.2 M
     - 62.7 M
     - 72%
   * - insert, 512-byte blocks
     - 59.3 M
     - 61.7 M
     - 71%
   * - verify and pass, 512-byte blocks
     - 60.2 M
     - 61.7 M
     - 71%
   * - one-block commands, verify and pass
     - 49.2 M
     - 53.0 M
     - 61%

One-block commands take 660 bytes on the wire (one 576-byte data frame and an
84-byte status frame), 189,400 commands per second per port, at 70 cycles each.
The packetizer needs one cycle per output word, five per frame header, one per
block end, at most one more per frame edge and one per change of port (at most one
per chunk, 1.5 million per second), which is at most 74% of the cycles at
P = 1,482 and 73% at P = 256.

Timing and resources
--------------------

Each unit was synthesized alone with ``synth_ecp5`` and placed and routed out of
context with a 116 MHz target (``tb/unit/engine/ooc.sh SEED``)::

    yosys -p "read_slang <sources> --top <unit>; synth_ecp5 -top <unit> -json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 116 \
      --seed <seed> --json <unit>.json

.. list-table:: Out-of-context results, nextpnr-ecp5 0.11, speed 8
   :header-rows: 1

   * - Unit
     - Seed 1
     - Seed 2
     - Seed 3
     - Critical path
   * - CRC loop alone (``ooc_crc``)
     - 326.5 MHz
     - 313.4 MHz
     - 321.5 MHz
     - state register through the state matrix
   * - ``resp_framer``
     - 160.3 MHz
     - 158.1 MHz
     - not run
     - tracking table head through the sent check to the rejection send pointer (seed 1, 6.24 ns)

Every unit meets 116 MHz (8.6 ns) on every seed run. The framer was run on seeds 1
and 2 only, at commit 2e2f22f. The same commands gave 143.3 and 141.6 MHz before
its per-kind take signals and op intake, and 153.4 MHz on both seeds before the
rejection table. The framer is held to five LUT levels like the engine and the
packetizer, because its op acceptance fans out to most of its registers.
The engine and the packetizer are held to 150 MHz (6.67 ns) out of context and to
five LUT levels, because the routed full design stretches their nets between the
RAMs, the slices and the neighbouring units. The engine's worst path there had
14.35 ns of routing over 10 cells (Full design routed, worst paths). Both units
were run through the project's out-of-context flow (``scripts/ooc.sh``, seeds 1 to
3) with its clock file asking for 150 MHz instead of the committed 116.7 MHz,
before the pipeline changes (commit 8cc09ce) and after them.

.. list-table:: Out-of-context results at a 150 MHz target
   :header-rows: 1

   * - Unit
     - Seed 1
     - Seed 2
     - Seed 3
     - Critical path
   * - ``pi_engine`` before
     - 133.3 MHz
     - 134.3 MHz
     - 125.9 MHz
     - ring flag through the chunk choice to the chunk status (seed 1, 7.50 ns)
   * - ``pi_engine``
     - 181.9 MHz
     - 176.7 MHz
     - 179.6 MHz
     - output FIFO RAM to the output register, 4.26 ns of 5.50 ns the RAM's clock-to-output (seed 1)
   * - ``packetizer`` before
     - 133.3 MHz
     - 124.1 MHz
     - 127.6 MHz
     - port context through the next-value logic to the header word count (seed 2, 8.06 ns)
   * - ``packetizer``
     - 165.8 MHz
     - 165.7 MHz
     - 166.7 MHz
     - head entry through the sequencer decision to the skid and context enables (6.03 ns)

The other worst engine paths after the changes are the good bytes adder of the
write stage (seed 2, 5.66 ns) and the command byte count of the check stage (seed
3, 5.57 ns). Every path of the two units is at most five LUT levels deep, counted
on the synthesized netlist as one level per routed net into a LUT, a carry chain,
a wide-mux select or a LUT RAM read (``tb/unit/engine/levels.py``, which
``tb/unit/engine/ooc.sh`` runs on these two units and the framer and which fails
above five). Before
the changes the engine had 402 end points deeper than five levels, up to seven,
and the packetizer 1,015, up to eight.

.. list-table:: Utilization against the estimates
   :header-rows: 1

   * - Unit
     - LUT4 (logic, carry, RAM)
     - FFs
     - EBRs
     - Estimate
   * - ``pi_engine``
     - 2,974
     - 1,657
     - 2
     - 4,000 LUTs, 2 EBRs
   * - ``packetizer``
     - 2,158
     - 1,426
     - 0
     - 1,500 LUTs, 2 EBRs
   * - ``resp_framer``
     - 1,611
     - 685
     - 0
     - 1,200 LUTs and 1 EBR with the parser

Release 1.1 may add a tenth of the engine's logic cells at release 1.0 and no
block RAM. With the commands of ``scripts/ooc.sh`` on ``pi_engine`` alone (seed 1,
clk_core at 116.7 MHz), the engine placed 2,979 TRELLIS_COMB at release 1.0
(commit 8d06409) and 3,203 with remapping and tag reports (commit 787457b), 224
or 7.5% more against an allowance of 297. The change adds 24 DPR16X4 (the table
and the port offsets), 24 CCU2C and 456 flip-flops, keeps two DP16KD, and
runs at 169.7 MHz against 170.6 MHz before (run record "PI engine out of
context, before and after reference-tag remapping").

.. list-table:: Release 1.1 change out of context, seed 1
   :header-rows: 1

   * - Commit
     - TRELLIS_COMB
     - LUT4, CCU2C, DPR16X4 after synthesis
     - TRELLIS_FF
     - DP16KD
     - Fmax
   * - 8d06409
     - 2,979
     - 2,637, 126, 0
     - 1,669
     - 2
     - 170.59 MHz
   * - 787457b
     - 3,203
     - 2,661, 150, 24
     - 2,125
     - 2
     - 169.69 MHz

The engine's and the packetizer's rows give the placed TRELLIS_COMB and TRELLIS_FF
counts of seed 1 of the 150 MHz runs, 5,132 cells for the pair against 5,500
estimated. Before the changes they were 3,201 and 1,367, and 2,437 and 1,116. The
packetizer alone is over its share, mostly in its four saved port contexts and the
working context's next-value logic. The framer's row gives the placed TRELLIS_COMB
and TRELLIS_FF counts of seed 1. The framer with the parser (about 280 LUTs and one
EBR) is about 690 LUTs over its estimate per port, mostly in the two tables (59
distributed 16x4 RAMs) and the status frame composer. The rejection table added 181
LUTs and 41 flip-flops, against 1,445 and 494 before it in the same run. The op
intake and the decoded kind added 150 flip-flops, against 1,626 LUTs and 535
flip-flops before them.

Verification
------------

``tb/unit/engine/run.sh`` lints the three units with ``verilator -Wall``, runs the
ECC equivalence proof, and runs the unit testbench ``tb_engine`` (Verilator). The
testbench drives one engine, its packetizer and four framers with a behavioural
request engine, reorder slices and MAC. It computes every expected frame byte
itself, with a bit-serial CRC whose check value over "123456789" (0xD0DB) is tested
first. It checks each frame the MAC reads, the error log entries, ``cmd_closed``
and the tag error counts, that no word is written into committed ring space, and
at the end of every phase that the ``data_frame`` and ``status_frame`` pulses of
each port equal the frames the MAC sent plus those dropped at a flush or lost at a
transmit reset.

The scenarios cover the three modes with both block sizes at P = 1,482, 256 and
257, a guard, application tag and reference tag error in the first block, the last
block and a middle block split across frames for both verify modes and block
sizes, a last frame made only of left-over bytes (P = 259), an uncorrectable ECC
word, a corrected word, the 0xFFFF escape with a bad guard, two and three errors in
one block, RETRIES in a middle chunk and in the first chunk, rejects between
commands, a slow MAC that fills the rings, link loss at four points of a busy run
behind a slow MAC, and a transmit reset of one port. Under link loss and reset
the outcome depends on timing, so there each frame is checked against its own
command and every command must get exactly one status frame.

Three assertions hold in every phase. No framer may hold an operation for ring
space, that is leave an append waiting at the output of its intake without
``room_word`` or an END without ``room_frame`` while it is running, which checks
the engine's ring rule with the entries in the packetizer's skid register and the
framer's intake. The engine's output FIFO must never
fill, which its RAM mapping relies on. A START may reach a framer's intake output
only while no command is open there, and every other operation only while one is,
which the framer's take signals rely on. The slow-MAC phase brings the rings to the
engine's reserve. With the reserve lowered to 48 words the testbench still passes,
and at 32 words the ring assertion fails, for the design before the skid register
as well.

Six further link losses run single-block and three-block commands in verify and
pass mode (P = 1,482) behind a MAC that sends at the wire's own rate, with
``link_up`` low for 4,000 cycles (45.7 us). The error log is stalled for 1,500
cycles before each loss, so a framer waits at a failed command's end and holds the
packetizer while the engine runs ahead. At one of the six losses every port has a
whole command in the output FIFO. Three PATH_DOWN rejections are queued on each
port at the loss. Every command open at the loss must end PATH_DOWN with no data
frame that starts after the loss, and no rejection may start before the last of
those statuses. A frame that the MAC starts in the cycle after ``link_up`` falls
is not counted as after the loss, because the framer's flush request is a register
and cannot stop it. The testbench also reports the time from the loss to the last
PATH_DOWN status, at most 1,484 cycles (17.0 us) with the model's immediate flush
acknowledgement, and fails above 48 us.

Each check was seen to fail once on a bad input: the testbench on a framer that
commits every finished frame, the link-loss order on a framer that takes
rejections right after the flush (rejections ahead of 8 or 9 open commands) and on
one that does not doom commands started after the loss (a data frame and a GOOD
status after the loss on every port), the frame count on a framer that counts data frames
when they are written, on a wrong CRC polynomial and on a rotation lane mask
off by one, the CRC self-test on a wrong reference polynomial, the equivalence
proof on a corrected flag without the single check-bit case, the ring assertion on
an engine with a 16-word ring reserve, the FIFO assertion on an engine without
the FIFO reserve, the order assertion on a framer that does not close a command at
its END, and the level count on the netlists of the engine and the packetizer
before their pipeline changes and of the framer before its per-kind take signals
(287 end points deeper than five levels, up to seven).

The framer's transmit-reset release and its rejection table are exercised against
the real MAC by the top-level tests ``reset_tx_after_status`` and
``rejection_behind_frame``. The unit testbench passes with both in place.

The testbench drives engine 1, so every report carries a global port of 4 to 7.
Every command gets a volume, and after the first good phases every volume but 0
has an offset. Volumes 1 and 2 (0xFFFFFFFF and 0x80000001) wrap past 2^32 for
almost every LBA, and the LBA 0xFFFFFFFE of every third command wraps the
initiator tag as well. The fault phases therefore run under remapping in both
verify modes, and verify and pass must send the initiator tag in every passed
block except the escape blocks, one of which carries the stored tag itself. Every
tag error pulse must come with its report in the same cycle, every report must
equal the one computed from the command, and the reports of the engine must be at
least two cycles apart. A phase of 17-block 4,096-byte commands on all four ports
ends each in a one-word chunk whose PI word fails a tag, which brings the reports
to 3 cycles apart.

The offset timing is checked from the other side of each figure. A monitor reads
the table two cycles after every strobe and expects the new value, and another
expects every table read exactly 11 cycles after the load of its port's first
chunk. Two phases put a strobe two cycles and one cycle ahead of a command's table
read and expect the new and the old offset in its tags. A further phase writes an
offset while a four-block 4,096-byte command of that volume is served, and expects
the old value for that command and the new one for the next. At the end the
engine alone is held in a core reset while an offset is written, which must reach
the table, and then in a power-on reset while another is written, which must be
dropped. The commands after both resets must use the kept offsets.

``tb/unit/engine/faults.sh OUTDIR`` plants one fault per copy of ``pi_engine.sv``
and fails unless the testbench fails on each. Its 13 faults cover the offset in
the check, a saturating sum, an offset read per block instead of per command,
the pass-mode rewrite left out, applied to a failing tag and applied to an escape
block, the block index, the received tag of an application report, a missing
reference report, the write a cycle late, the write register cleared by the core
reset or not cleared by the power-on reset, and the table read a cycle late.

The top-level testbench asserts on every command that its engine reads the table
at least 39 core cycles after its parser accepted it (``tb_top``, parameter
``OFFSET_READ_LEAD``), and prints the shortest lead of each test.

Known limits
------------

- The testbench runs one engine with a behavioural request engine and MAC. The real
  request engine, slices and MAC have not been connected.
- A rejection whose status frame a link loss drops is sent again only after the
  hold, which lasts up to 46.8 us after the flush while the link stays down.
- A port keeps at most 24 rejections (8 in the parser's queue and 16 in the
  framer) until their status frames have left the wire. A further rejected command,
  for example while the link is down, is dropped without a status.
- After a link loss the framer dooms commands and holds rejections only until
  ``link_up`` is high again. A command that was past the engine at the loss but
  reaches the framer after the link is back is sent in full.
- An accepted command whose status frame is sent again after a flush or a transmit
  reset gets a second error log entry. A rejection sent again does not.
- ``cmd_closed`` is pulsed about 0.1 us after the status frame has left the
  wire. The parser delays it further before it frees the table entry.
- The packetizer and the framer are over their LUT estimates.
- A rejection's status frame is written between two commands without being counted
  by the engine's ring check, so rejections written after the first chunk of the
  next command was started can hold the packetizer for ring space until the MAC has
  sent committed frames. The testbench does not reach this case.
- The engine's output FIFO RAM drives the output register directly, so its
  clock-to-output of about 4.2 ns is the largest single delay left in the engine.
- The offset write bus and the tag report bus are tied off in ``rrs_top`` until
  the register unit has its offset table and tag-error log. The top-level tests
  therefore run with every offset zero and leave the reports unused, and the
  power-on sweep of zeros into the tables is not there yet.
- The top-level assertion of the offset lead pairs each table read with the
  oldest accepted command of its port that has not had one. A command that was
  accepted and never read would shift the pairing to older acceptances and make
  the leads look longer, so the assertion can miss a short lead after such a
  command.
- Timing was only run out of context, and the level count on the synthesized
  netlist. The engine and the packetizer have not been placed and routed in the
  full design since their pipelines changed. The full device adds routing delay.
