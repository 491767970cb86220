Verification
============

The top-level testbench runs ``rrs_top`` in Verilator with its real pins and
the project's behavioural models of the ECP5 primitives (``tb/ecp5``). The
design is built with ``--timing``, because the PLL, delay and gearing models
use delays, and a C++ main loop advances time. Time is kept in picoseconds.
At every step the loop takes the earlier of the model's next time slot and
the next pin event of the testbench models, applies the pin events of that
time, evaluates the design and then lets every model look at the outputs.
Each test runs in its own process, so tests run in parallel and a crash
fails only its own test.

Every expected frame, status, counter and error log entry comes from the
reference model (``model/``), and so does the host data that the shelf
controller model returns. The testbench decides only what the model leaves
open: when the link is up, which commands a link loss or a reset ends, and
which frames were on the wire at that time.

Models on the pins
------------------

.. list-table::
   :header-rows: 1

   * - Model
     - Pins
     - Behaviour
   * - RGMII PHY, eight
     - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - Own 125 MHz receive clock per port, started 1 us after ``phy_reset_n``
       rises. The offset starts anywhere in +-100 ppm and moves by up to
       25 ppm every 20 us, never beyond 100 ppm. Data on both edges, RXC
       delayed by 2 ns in the PHY (RGMII-ID). Seven preamble bytes, SFD,
       the frame with FCS, 12 or more idle bytes. RX_ER can be set on one
       byte. A clock can be stopped and restarted.
   * - RGMII receiver, eight
     - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - Takes TXD and TX_CTL at both TXC edges and rebuilds each frame. Fails
       on TX_ER, on data that moves less than 1 ns before or after a TXC edge
       during a frame, on a preamble other than seven bytes and SFD, on a bad
       FCS, on a frame below 64 bytes and on a gap below 12 bytes. Ignores
       the pins until its PHY leaves reset, 1 us after ``phy_reset_n`` rises.
   * - Shelf controller
     - ``link_rx_*`` (driven), ``link_tx_*`` (taken)
     - Forwards a 300 MHz clock with a 35 ppm offset. Each of the 17 lanes
       has its own skew between 0 and 3.4 bit times, one lane at each end.
       Sends the training pattern from TRAIN_REQ until LINK_UP. Takes the
       transmit lanes half a bit after each forwarded clock edge, finds the
       word phase on the repeated TRAIN_REQ message and checks every read
       request (check word, frame codes, fields against the model, slot
       order, generation step). Answers each read after the host latency,
       in pieces of 8 to 40 words in random order, shuffled among the 32
       oldest open reads of the port (random, in order, youngest first in
       groups of 32, or youngest first with each group held until its
       youngest read is ready). Faults from the model's schedule: bad
       trailer, bad header check, lost piece, stale duplicates after the
       reissue. Other faults: a burst of bad trailers, a tag bit flipped
       under the old check, pieces of an old epoch sent after a retrain or
       a core reset, a frame code 0xF, a PAYLOAD word outside a piece, a
       stopped clock (also a set number of words after a trailer), and a
       held host.
   * - SPI master
     - ``spi_*``
     - Mode 0 at 10 MHz, 56 clocks per transaction. MISO is taken at the
       rising SCK edge itself, a whole period after the slave moved it, the
       latest point that the interface allows. Transactions can be ended
       early.
   * - MDIO PHYs
     - ``mdc`` (taken), ``mdio`` (pulled low, board pull-up)
     - Clause 22 PHYs at the addresses that a test gives, answering only
       while ``phy_reset_n`` is high. Each bit is read at the rising MDC
       edge. A write to a PHY's address is stored. A read of it is
       answered by pulling the line low for the second turnaround bit and
       each zero data bit, 300 ns after the rising MDC edge, the latest
       that the register chapter allows. A read of an address without a PHY
       leaves the line to the pull-up. Fails on an MDC period below 400 ns,
       a high or low time below 160 ns, an MDIO change that the master makes
       less than 10 ns before or after a rising MDC edge, a preamble below
       32 ones, an opcode other than read or write, a write turnaround other
       than 10, a low line in a read's first turnaround bit, and, where the
       test asks, MDC edges outside the 64 of each frame. The pins do not
       show the master's output enable, so driving against the PHY is
       checked only in the register unit's testbench.
   * - Reset probes
     - ``rst_rx``, ``rst_tx``, ``rst_core``, ``rst_link_rx``,
       ``rst_link_tx`` inside ``rrs_top``
     - Read only, so that a test can start a frame in the first receive
       cycle after a reset ends and can tell which frames met a reset.
   * - Verdict probe
     - ``cmd_accepted`` and ``cmd_rejected`` of each port's parser
     - Read only. Gives the parser's answer to a command that ends inside
       the window after a status frame (Checks). The netlist build ties it
       low.

The embedded assertions of the RTL (the Gray-pointer checks of every
dual-clock FIFO and of the MAC buffers) are compiled in, and an ``$error``
from any of them fails the test.

A test can start from a random power-up state, given by a seed in the test
table or by ``--power-up N``. Every flip-flop and memory without an initial
value then starts at a value drawn from the seed, and an ``$error`` no longer
stops the run, so that the test's own checks still report. Verilator draws one
value per signal, so all words of a memory start equal. A flip-flop with an
asynchronous reset keeps its drawn value until the first edge of its own
clock, because the reset copies start asserted by their initial value and the
simulator gives no event for that. With most seeds a Gray-pointer assertion of
a MAC buffer or of a dual-clock FIFO therefore fails within 0.1 us, or when a
PHY clock starts, and with some others a receive FIFO hands the parser frames
that were never sent, because its write pointer keeps its drawn value until
the PHY clock runs. Of the seeds 1 to 20,000, 12 brought the design at a5225f7 up cleanly,
and power_up_timer_state uses one of them (7448).

Checks
------

Every frame that leaves a port is compared byte for byte with the model.
The replies of accepted commands are checked in exact order, and rejections
by content, because a rejection may overtake earlier replies. For a command
that a link loss or a transmit reset ends, any prefix of its data frames
may appear, followed by its own status or by PATH_DOWN (ABORTED after a
transmit reset), and no data frame may start more than 2.5 us after the
event. A link loss ends every open command.

A transmit reset ends only the commands that have frames in a TX buffer,
which are the commands whose status frame is in the ring and the one that
the framer is writing. The pins do not show the ring, so the testbench sorts
the commands open at the reset into three groups. A command with a frame
seen before the reset, or with the frame that the reset cut, must end with
ABORTED. A command whose first chunk the shelf controller had not finished
sending when ``rst_tx`` rose cannot have reached the framer, so it must go
on and send its whole reply. Any other command may do either, and its first
frame after the reset decides which. On each port the commands that end must
come before those that go on. A command that has sent its status frame is
closed and must get no second one.

A command that ends within 0.3 us after the last byte of a status frame, and
finds the table full only because of that frame's command, may be accepted or
get TABLE_FULL (Interface, "Read command"). The testbench holds such a
command back from the model until the verdict probe pulses on its port, which
happens ahead of the engine's intake and so within about 0.5 us of the
command's end, and then passes the parser's
answer to the model. The rest of the prediction follows that answer, and the
frames on the pins must match it. The model refuses a given answer anywhere
else, so outside the window its own answer is the only one accepted. A
command that gets no verdict within 2 us fails the test, which is what
happens on the netlist build.

A core reset ends every open command without a status. Of such a
command only frames that start within 2.5 us of the event may appear, and it
must leave no error log entry. A command frame that is on the wire while
``rst_core`` is high gets no reply.

A frame that a transmit reset cuts is accepted only if it was on the wire
when ``rst_tx`` rose, and ``rst_tx`` must not rise before the last bit of the
SOFT_RESET write. Every such frame must arrive cut. At the end of every
test the SPI master reads the 18 counters and PORT_STATUS of every port, the
four link counters, STATUS and the whole error log, and compares them with
the model.

.. list-table:: Counter checks
   :header-rows: 1

   * - Counter
     - Expected value
   * - RX_FRAMES, RX_FCS_ERRORS, RX_DROPPED, COMMANDS, REJECTS, STATUS_FRAMES
     - model, exact (RX counters only bounded on a port reset in mid-frame)
   * - STATUS_FRAMES after a transmit reset
     - model, plus at most one for each command that ended with ABORTED,
       whose own status frame may have been committed and then dropped
   * - RX_DROPPED, STATUS_FRAMES after a core reset
     - RX_DROPPED adds the command frames that met the reset and ended after
       it, STATUS_FRAMES leaves out the commands that the reset ended
   * - DATA_FRAMES, GUARD, REF_TAG and APP_TAG errors, RETRIES,
       STALE_PIECES, LINK_CRC_ERRORS, TAG_TIMEOUTS
     - model when it is exact, plus the old-epoch pieces that the test sent
   * - ECC_CORRECTED, ECC_UNCORRECTABLE
     - zero, because no fault can reach the reorder RAM from the pins
   * - TX_FRAMES
     - frames seen on the wire (within one after a transmit reset)
   * - TX_DROPPED
     - DATA_FRAMES + STATUS_FRAMES - TX_FRAMES, and zero without a flush
   * - HEADER_ERRORS
     - model
   * - LINK_LOSSES, FRAMING_ERRORS
     - losses and framing faults caused by the test
   * - LINK_RETRAINS
     - LINK_UP sequences seen by the shelf controller, less one

Tests
-----

.. list-table:: Continuous integration set
   :header-rows: 1
   :widths: 22 40 38

   * - Test
     - Stimulus
     - Checks beyond frames, counters and error log
   * - selftest
     - the pin models against each other without the design: PHY into
       receiver, shelf controller against a small link end, SPI master
       against an oversampling slave, and once against a slave whose MISO
       is late, MDIO PHYs against a master written there, and once against
       each of eight planted master faults (fast MDC, MDIO 5 ns before and
       after the rising edge, 31 preamble ones, opcode 11, write turnaround
       11, a read turnaround driven low, an MDC pulse after each frame)
     - frames come back whole, TX_ER reported, pieces cover every read
       once with the model's data, window rule, one reissue and one stale
       piece, register round trip, MDIO frames decoded and read data
       returned, the late slave and every planted MDIO fault must fail
   * - short_frames
     - P = 256, minimum-size commands back to back on every port, every
       mode, one block each
     -
   * - stalls
     - host latency 12 to 20 us, port 0 given more data than the wire
       drains, host held for 30 us in mid-traffic
     -
   * - modes_p256, modes_p257, modes_p1482
     - every PI mode with 512- and 4,096-byte blocks on every port, LBAs
       that cross 2^32
     - payload edges in every byte lane
   * - guard_errors, ref_tag_errors, app_tag_errors
     - P = 257, fault in the first block, the last block and a block split
       across frames, both verify modes, and a 4,096-byte last block
     - no frame of a failed block, good bytes and detail
   * - escape
     - application tag 0xFFFF on faulty and clean blocks, and a fault in
       another block of the same command
     - the escaped block is not checked
   * - link_crc_retry
     - bad trailer on one piece of an issue, some commands twice
     - reissue with the next generation
   * - retries_exhausted
     - three bad trailers on one chunk
     - RETRIES status and good bytes
   * - lost_piece_timeout
     - a lost piece and a bad header check, TAG_TIMEOUT 60 us
     - timeout, reissue, HEADER_ERRORS
   * - burst_over_three_pieces
     - bad trailers on three pieces of one issue, back to back
     - RETRIES 1, LINK_CRC_ERRORS + STALE_PIECES 3, command GOOD
   * - stale_after_bad_crc
     - insert mode, two-piece chunk, bad trailer on piece 0, then the stale
       piece 1 of that generation, then the reissue
     - chunk sent once with the reissue's data
   * - stale_event_after_bad_crc
     - a good piece of the same issue straight after a bad trailer
     - RETRIES 1, LINK_CRC_ERRORS 1, STALE_PIECES at most 1
   * - late_piece_after_timeout
     - TAG_TIMEOUT 2, first issue of a chunk held 10 us, its pieces sent
       ahead of the reissue's
     - old pieces dropped and counted stale, TAG_TIMEOUTS 1, RETRIES 1
   * - reuse_after_retries
     - three failed issues of a chunk, the last one's stale piece sent after
       a new read of the same slot (65-chunk second command)
     - RETRIES status, second command GOOD with its own data
   * - link_loss_in_flight
     - link clock stopped with reads open, their pieces sent again under the
       old epoch after the retrain
     - PATH_DOWN once per open command within 50 us, old pieces dropped
   * - back_to_back_marks
     - one-word pieces in consecutive word times, then with one idle word
       between them
     - chunks complete
   * - timeout_at_completion
     - TAG_TIMEOUT 2, first issue of each command delayed by 1.3 to 2.2 us
     - every chunk sent once, RETRIES equals TAG_TIMEOUTS
   * - tag_timeout_minimum
     - writes of 0 and 1 to TAG_TIMEOUT, then TAG_TIMEOUT 2 with one
       single-block command on two ports at a time and a host latency of
       0.1 us
     - TAG_TIMEOUT keeps its value after the two writes, no timeout
   * - malformed
     - PI mode 3 with volume 0 and with volume 31, LBA bits 63 to 48, block
       count 0, version 0x21, another address, another EtherType, bad FCS,
       1,519 and 60-byte frames, a command in a 1,518-byte frame
     - MALFORMED statuses, MAC filter counters
   * - table_full
     - host held, 34 commands on one port
     - 32 open in PORT_STATUS, TABLE_FULL for the last two
   * - open_boundary
     - host held, 32 commands open on each of ports 0, 2, 5 and 7, then one
       more command per port aimed to end 48 ns and 16 ns before the end of
       the port's first status frame, and 0.3 us and 0.34 us after it
     - the aim met within 12 ns, TABLE_FULL for the two early commands and
       acceptance for the two late ones
   * - table_window
     - 160 us of single-block commands in every mode with 32 kept open on
       every port, host latency 1 to 2 us. When a command's last data
       frame starts, one more command is aimed to end between 40 ns before
       and 340 ns after that command's status frame, in 10 ns steps, and a
       command that gets TABLE_FULL is replaced at once
     - inside the window both answers seen, each followed through the rest
       of the run, and outside it the fixed answer
   * - link_clock_stop, link_clock_stop_4k
     - heavy traffic on every port, 512-byte strip or 4,096-byte pass, link
       clock stopped, restarted after 10 us
     - last error status within 50 us of the last clock edge, retrain,
       traffic after it
   * - framing_lost, framing_lost_4k
     - as above with a frame code 0xF, or a PAYLOAD word outside a piece
     - same, measured from the faulty word
   * - clock_stop_after_piece
     - slots filled with other data first, clock stopped 0 to 5 words after
       a trailer
     - no frame with old slot contents
   * - header_flip_complete_slot
     - insert mode, tag bit flipped so that a piece for slot 5 reads slot 4
     - the piece writes nothing, timeout and reissue
   * - reset_rx
     - for each port, SOFT_RESET in mid-frame, then again with a command
       held until the first receive cycle after the receive MAC's own reset
       copy is released
     - frames stored before the reset answered, no spliced command
   * - reset_tx
     - TAG_TIMEOUT 500 us, transmit reset in mid-traffic, the write started
       when a frame has just begun on the wire, commands queued across it
     - ABORTED for the commands with frames in a TX buffer, the others
       answered in full, the frames on the wire at the reset cut and no
       others, traffic after the reset
   * - reset_tx_after_status
     - a transmit reset aimed 40 ns before to 3.2 us after the end of a
       status frame that follows a 1,352-byte data frame, 36 steps, 2 ns
       apart from 32 ns before to 8 ns after the end
     - no second status for a command whose status frame was sent whole,
       ABORTED for one whose status frame was cut, at least one status
       frame whole, one cut in its last FCS byte and one cut earlier,
       STATUS_FRAMES exact
   * - rejection_behind_frame
     - a MALFORMED command answered behind a 1,352-byte data frame on the
       wire, then a transmit reset (port 2) and a link loss (port 5)
     - the command ahead ends ABORTED or PATH_DOWN, the rejection's status
       frame is sent once after the event, STATUS_FRAMES the model's count
       plus the two dropped status frames
   * - tx_reset_in_flush
     - TAG_TIMEOUT 500 us, a GOOD status frame behind a 1,352-byte data
       frame, the link clock stopped so that ``link_up`` falls 40 ns,
       120 ns or 1 us after the status frame's end, and a transmit reset
       aimed 20 ns before to 140 ns after that fall, 24 steps
     - no second status for the command, traffic after the retrain
   * - reset_core
     - core reset in mid-traffic, a command frame started while port 0's
       parser copy of ``rst_core`` is high on the even ports and in the first
       receive cycle after it falls on the odd ports
     - open commands end without a status, no reply to the frames that met
       the reset, the odd ports' commands answered, no retrain
   * - reset_link_rx, reset_link_tx
     - SOFT_RESET of one domain in mid-traffic, commands queued across it
     - PATH_DOWN where the clock and reset chapter says so, traffic after
       the reset
   * - core_reset_in_flight
     - host held with a read open, core reset, new command, old completion
       sent after the new read request
     - old-epoch pieces dropped, new data correct, no status for the open
       command
   * - stopped_clock_core_reset
     - link clock stopped, core reset, then one PHY clock stopped and a
       core reset
     - registers answer, PATH_DOWN while the link is down, other ports
       work, STATUS clock flags
   * - spi_registers
     - reset values, ignored values, unused bits, writes ended early, a
       write to a counter
     -
   * - accept_control
     - PORT_CONTROL and CONTROL accept bits cleared
     - PATH_DOWN rejections, traffic after they are set again
   * - reload_key
     - wrong keys, then the key
     - ``reload_n`` low once for 1 us
   * - mdio_frames
     - MDIO_COMMAND: a write to PHY 9, a second write while it is busy, then
       reads of 0x8001 and 0x7FFE from PHY 5, of address 17 where no PHY
       answers, and of the written register. Every data bit is read as one
       and as zero, and bit 15 of each read differs from bit 0 of the read
       before it.
     - MDIO_STATUS busy after each start and clear within 40 reads (about
       230 us), the read data, bits 30 to 16 zero, MDIO_COMMAND read back,
       the write while busy ignored, each frame's opcode, PHY, register and
       write data on the line, the MDIO PHYs' timing checks, no MDC edge
       outside a frame
   * - remap_strip, remap_pass
     - non-zero offsets on volumes 0, 5, 17 and 31, host tags stored under
       them, both engines, 512- and 4,096-byte blocks
     - GOOD for every command; in pass mode every PI field read back from
       the frames: guard over the data sent, application tag as stored,
       reference tag low32(LBA + i)
   * - remap_wrap
     - stored tags that carry out of bit 31, LBAs whose low half wraps
       inside the command, offset 0xFFFFFFFF, both verify modes, and a
       reference-tag fault after the carry
     - as above; the failing command's detail and log entry hold the
       wrapped values
   * - remap_ref_mismatch
     - tags stored under the right offset with one tag off by one, not
       remapped at all, and under another volume's offset
     - REF_TAG with the received tag as detail, good bytes,
       REF_TAG_ERRORS 1 and the log entry read word by word
   * - remap_offset_in_flight
     - REF_OFFSET written while commands of its volume are served (a data
       frame already sent), while they are open with the host held, and
       with command frames aimed to end 16 ns, 100 ns and 1 us after the
       write's 56th SCK edge and 200 ns before it
     - the old value for a command in service, the new one for every
       command that ends after the edge (aim met within 12 ns), one value
       for every block of a command open at the write
   * - volume_numbers
     - every volume 0 to 31 with its own offset, every mode
     - REF_OFFSET read back, GOOD for every command, the volume in every
       read request
   * - v10_format_zero_offsets
     - flag bits 7 to 3 zero with every offset zero, then with volumes 1 to
       31 remapped, every mode, guard, application-tag, reference-tag and
       escape faults
     - VERSION 0x0002, REF_OFFSET zero after power-on; frames as release
       1.0 gives them
   * - remap_escape
     - escape blocks with and without faulty tags under an offset, and an
       escape block ahead of a block whose tag was stored without it
     - escape PI fields sent as stored in pass mode, the other blocks
       rewritten, REF_TAG on the later block, no log entry for an escape
   * - remap_power_on_reset
     - offsets written, an extra oscillator edge that makes every PLL lose
       lock, volume 2 read with tags LBA + i and LBA + i + 0x10, then a new
       offset and a core soft reset
     - REF_OFFSET zero, GOOD and REF_TAG on both engines, the offset and
       the log kept over the core reset
   * - tag_log_path_down
     - a reference-tag error on port 1 and an application-tag error on port
       5 behind a 40-block command, link clock stopped once both counters
       show them
     - both commands end PATH_DOWN, each log keeps its entry; a tag status
       that was committed before the loss may add one to STATUS_FRAMES and
       stand in the error log ahead of the PATH_DOWN entries
   * - tag_log_both_engines
     - the same failing commands on ports n and n + 4 at once, two
       single-block ones back to back on every port, and 17-block 4,096-byte
       ones that fail in their last block
     - four entries on every port in order, tag counters
   * - tag_log_stale_clear
     - clears with a stale count, a count too high, another port's count,
       bits 31 to 16 set, then clears that race a stream of errors
     - stale clears change nothing, matching clears empty the log, entries
       left run without a gap to the last error
   * - tag_log_fill
     - seven tag errors of both kinds on one port, with a guard error and
       an escape block between them and a command with two failing blocks
     - count after each command, only the first four entries, one report
       per command, other ports empty, a matching clear
   * - volume_flags_09
     - flags 0x09, 0x08, 0x0A and 0x0D with volume 1 remapped, and 0x0B
     - GOOD for the first four with volume 1 in every read request,
       MALFORMED for PI mode 3
   * - power_up_timer_state
     - random power-up state (seed 7448), TAG_TIMEOUT 500 us, host latency 1
       to 3 us, one insert command of a 4,096-byte block on every port, the
       ports 0.73 us apart
     - every chunk read once, each read of a slot with the next generation,
       TAG_TIMEOUTS and RETRIES zero, GOOD
   * - reset_link_tx_trained
     - SOFT_RESET bit 11 eight times, 0.5 to 2.9 us after the last read
       request of a round, six times with reads open at the shelf controller
       and twice idle
     - no TRAIN_REQ while the link is up, no retrain, LINK_LOSSES and
       FRAMING_ERRORS unchanged, every command GOOD
   * - link_loss_issue_epoch
     - a 26-chunk strip command on every port, the link clock stopped after
       20, 60, 110 and 160 of the 208 read requests for 5, 12, 25 and 40 us,
       then SOFT_RESET bit 10 as the requests start
     - PATH_DOWN within 50 us, and after each new LINK_UP no read request
       with the old epoch or for a command sent before the loss
   * - status_at_ring_wrap
     - on port 6, a transmit reset that restarts the TX ring, 17 strip, 3
       insert and 6 MALFORMED single-block commands (1,513 ring words), an
       insert command of one 4,096-byte block whose status frame ends at
       ring word 2,048, and a transmit reset with its 56th SCK edge aimed
       70 ns to 0 ns before the end of that status frame, 8 steps
     - ring positions from the frames seen, one status frame for the
       command

.. list-table:: Rate runs (``make rate``)
   :header-rows: 1
   :widths: 28 72

   * - Test
     - Commands
   * - rate_blocks
     - 1.2 ms of 32-block commands, 512-byte blocks, every mode in turn on
       every port (the mode changes every four commands), four kept per port
   * - rate_insert, rate_strip, rate_pass
     - as rate_blocks, one mode on every port
   * - rate_strip_remap, rate_pass_remap
     - as rate_strip and rate_pass, with a non-zero offset on every volume
       (eight of them within 256 of 2^32, so that the sum carries past it)
       and each port's commands taking the volumes in turn
   * - rate_insert_4k, rate_strip_4k, rate_pass_4k
     - 1.2 ms of 4-block commands, 4,096-byte blocks, one mode on every
       port, four kept per port
   * - rate_single_block
     - 0.6 ms of single-block commands, 512-byte blocks, every mode in turn,
       32 kept open per port
   * - rate_single_insert, rate_single_strip, rate_single_pass
     - as rate_single_block, one mode on every port
   * - rate_single_insert_4k, rate_single_strip_4k, rate_single_pass_4k
     - as rate_single_block with one 4,096-byte block, one mode on every
       port
   * - rate_single_insert_edge, rate_single_strip_edge,
       rate_single_pass_edge
     - as rate_single_block, one mode on every port, with the oldest read
       of every group held to the end of the 68.0 us allowance

Every run uses P = 1,482, TAG_TIMEOUT 500 us, pieces of 16 to 40 words and,
unless stated, a host latency of 20 to 22 us. The shelf controller holds
each aligned group of 32 reads of a port until its youngest read is ready
and then answers it youngest first, so that read n follows read n+31 in
every group. A single-block initiator sends its next command as soon as a
status frame arrives and keeps 32 open, the size of the command table, with
either block size. It looks for statuses every 0.5 us, the reply time that the
interface asks of an initiator driver, and the same constant sets both. Such a
command ends at least 0.58 us after the status frame, so by the interface's
open-command rule it always finds the entry free.

A port's rate is the wire time of its frames (frame, preamble and 12 bytes
of gap, 8 ns a byte) divided by the time from the start of the first frame
to the end of the last. It is taken over the frames that the interface
counts for line rate (Interface, Read command). The sender issues the port's
first 64 reads at once, and the oldest read of a held group comes last, so a
port can wait for up to a whole window between its first and second
command. The rate over the whole run is reported too. A run passes when
every port is busy for at least 99% of that time and on every port a read
was overtaken by 31 younger ones, which shows that the worst shuffle was
reached.

Each run also reports the payload rate, which is at most 125 MB/s x 1,482 /
1,538 = 120.4 MB/s with full frames, and for each port the shortest and
longest window. A window is the time from the end of the request of a
group's youngest read to the end of the group's last piece, taken at the
shelf controller's pins as the interface defines it. A port that falls below
line rate while a window exceeded the 68.0 us allowance cannot be judged,
and the run fails with a message that says so. The runs without a held
window do not keep the shelf controller to the allowance, and their longest
windows exceed it (up to 111.0 us) while every port stays at line rate.

In the three edge runs the shelf controller sends the rest of each group so
that its oldest read ends exactly 68.0 us after the youngest read's request.
The groups of all ports are placed back to back before their deadlines, and
no other piece is started that would still be on the link when one of them
is due, so some windows end a little earlier. Such a run fails when a window
exceeds the held window or the allowance, and when no window of a port comes
within 0.2 us of the held one. ``--window US`` runs them with another window,
so a window beyond the allowance always fails.

The edge runs also time the command turnaround on every port, for each group
after the first window: the initiator's reply from the end of a status frame
to the start of the command frame that it frees, the command frame, its way
to the engine's intake (a testbench probe on ``cmd_valid`` and
``cmd_ready``), the way from there to the read request at the shelf
controller, the window and the time from the group's last piece to the start
of the data frame of its oldest command. The last is taken only where the
port was idle before that frame, and probes on the piece events,
``head_valid``, the slice read enables, ``head_pop`` and ``txb_commit``
split it into the parts that the request engine chapter derives. A run fails when the frames, the probe or
the reads do not line up with the commands, because the figures could not
be taken. The Host-latency allowance section of the request engine chapter
uses the longest of each.

Planted faults
--------------

``tests/mutation/table.csv`` lists faults planted in copies of the design,
two in the RTL and one in the constraints. ``scripts/mutate.py draw`` picks
each row's line and operator with a fixed seed from a fixed operator list,
and ``make mutation`` builds every row in a copy of the checkout and fails
unless the row's check (lint and the CI testbench set for the RTL, the pin
check for the constraints) fails on it. An RTL row's testbench set stops at
its first failing test, which is enough for the verdict. The table only grows. A row whose
line keeps its text but moves is renumbered. A row whose line has changed
stays in the table as drawn, is listed with the commit that changed the line
in ``tests/mutation/gone.txt``, and a new row is drawn in its place. The run
fails when a row listed as gone still finds its line. A row shown to be
equivalent goes to ``tests/mutation/equivalent.txt`` with its argument, and
another is drawn.

.. list-table:: Rows of the mutation table
   :header-rows: 1

   * - Row
     - Line
     - State
   * - 1, 2
     - PI engine chunk issue and reference-tag compare
     - gone at 5e4a039, replaced by row 5
   * - 3
     - receive clock frequency of port 5 in the LPF
     - run
   * - 4
     - parser's MAC address word select
     - run
   * - 5
     - PI engine descriptor pop
     - gone at 3e833ae (``desc_pop`` became ``last_pop``), replaced by row 6
   * - 6
     - parser's rejection level update
     - run

Running
-------

``make tb`` builds the simulator into ``build/tb/sim`` and the self-test.
``make sim-short`` runs the set in ``tests/cases/short.txt`` and writes one
line per test (``PASS name`` or ``FAIL name``) to ``build/results/tb.result``.
A crash, a time-out or a missing line is a failure. Tests listed in
``tests/known_misses.txt`` are run and recorded, and do not fail the target,
but a listed test that passes does. ``make rate`` runs
``tests/cases/rate.txt`` with a time-out of one hour for each run and
writes its logs and ``rate.result`` to ``build/tb/rate``. ``make coverage``
runs the CI set on a build with line coverage, merges the data with
``verilator_coverage`` and fails below 90% of the lines under ``rtl/``. One
test is run by hand with
``build/tb/sim/Vtb_top --test NAME [--seed N] [--power-up N] [--verbose]``, and every log is
kept in ``build/tb/logs``.

Not covered
-----------

* The PHY reset timing beyond the level of ``phy_reset_n``, and MDIO
  contention at the pins (see the MDIO PHYs above).
* ECC errors in the reorder RAM, which cannot be caused from the pins, and
  the ECC status.
* The fullness of the TX frame buffers at a link loss is inferred from the
  traffic, not observed.
* Frames that a PHY sends at 10 or 100 Mb/s, and RX_ER on a command frame.
* Timing of the real I/O, which the pin models do not have: the testbench
  shows the RGMII and LVDS data relations and the SPI sampling point of the
  models only.
* The error log beyond 64 entries, and counter wrap.
* Two of the protocol-model cases, piece_waits_in_event_fifo and
  request_path_full, need a stall inside the design (the event FIFO's core
  side, the link transmitter) that the pins cannot cause.
* timeout_at_completion sweeps the answer time across the timeout and
  cannot show that the exact cycle was hit.
* At a transmit reset the testbench cannot tell a command that had frames
  in a TX buffer from one that did not, unless a frame of it was seen or the
  shelf controller had not yet sent its first chunk. Such a command is
  accepted either ending with ABORTED or going on in full. A rejection
  status cut by the reset is not modelled.
* No top-level test starts a transfer in the first cycle after ``rst_tx``
  falls, because the sender decides when a frame starts. The MAC's own
  testbench writes a frame in that cycle.
* The rate runs use one host latency per run, and the start of each run,
  where every port issues 64 reads at once, is reported but not judged.
* Two engines reporting tag errors in the same core cycle, and one engine
  reporting in consecutive cycles, cannot be caused on purpose from the pins.
  tag_log_both_engines makes them likely and checks that no report is lost.
* A clear that meets a report is not aimed at the report's cycle.
  tag_log_stale_clear races clears against a stream of errors and checks the
  outcome, which is the same either way.
* The count's saturation at 0xFFFF would take 65,535 failing commands and is
  left to the model's unit tests.
* The zeroing of the engine copies after a power-on reset is seen only by its
  result, not held against the start of link training.
* A random power-up state is tried with one seed and one test. Every other
  test starts with zero in each flip-flop and memory that has no initial
  value.
