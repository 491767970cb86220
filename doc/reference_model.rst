Reference model
===============

The reference model is a C++17 library that predicts, bit for bit, what the
sender returns on each Ethernet port for a given set of read commands and
a given behaviour of the shelf controller. The top-level testbench drives the
real pins and compares every frame against it, and the unit tests use its
checks, host data and link words. The model is untimed. It knows the order
of events within a command and across a port's accepted commands, but not
when anything happens.

The sources are in ``model/`` and the API is declared in
``model/rrs_model.h`` (namespace ``rrs``). ``make -C model`` builds
``build/model/librrsmodel.a``, and ``make -C model BUILD=<dir>`` builds it in
another folder. The library needs nothing outside the C++ standard library.

What the model predicts
-----------------------

For every port the model keeps the accepted commands in arrival order and
the rejected commands in a separate list. For each accepted command it gives
the data frames that will be committed, in order, and the status frame that
follows them. For each rejection it gives the status frame. Frames are byte
vectors as they appear between the SFD and the end of the frame, so they
include the padding to 60 bytes and the FCS. Because a rejection is sent
between two accepted commands' replies, a testbench should check the
accepted replies in exact order and the rejections by content.

The model also gives the expected values of the port counters listed below,
the host link's HEADER_ERRORS counter, and the error log entries of each
port.

Host data
---------

Data word ``w`` (bytes ``8w`` to ``8w+7``) of the block at LBA ``L`` is the
SplitMix64 finalizer applied to ``(w << 48 | L) + 0x9E3779B97F4A7C15``, with
``L`` taken to 48 bits. Byte ``k`` of the word is bits ``8k+7`` to ``8k``,
which matches the byte order of link payload words. Block ``i`` of a command
has LBA ``LBA + i``, so the data depends only on the volume address and two
commands that read the same block see the same data.

In the verify modes every block is followed by its PI field: the guard over
the block's data, the command's application tag and the stored reference tag
``low32(LBA + i) + stored_offset`` (modulo 2^32). ``Command::stored_offset``
is the offset that the host's data was written with. When it is unset the
port fills it in at acceptance with the offset of the command's volume at
that moment, so a correctly configured volume passes and a later offset
write changes only the check. A fault can be set per block in
``Command::block_faults``. The faults can be combined.

.. list-table:: Block faults
   :header-rows: 1

   * - Bit
     - Name
     - Effect on the host PI field
   * - 0x1
     - ``kFaultGuard``
     - guard XOR 0x0101
   * - 0x2
     - ``kFaultAppTag``
     - application tag XOR the lowest set bit of the mask (bit 0 if the mask
       is zero, so the block then passes)
   * - 0x4
     - ``kFaultRefTag``
     - reference tag XOR 1
   * - 0x8
     - ``kFaultEscape``
     - application tag 0xFFFF, which disables every check of the block and
       the rewrite of its reference tag

``Command::ecc_words`` lists host stream words (byte offset / 8) that the
engine is to find uncorrectable. The host data itself is unchanged, so a
testbench must plant these errors in the reorder RAM on its own.

Completion schedule
-------------------

``Command::issues`` maps a chunk index to the list of its issues in order.
An issue that is not listed is answered cleanly with one piece that covers
the chunk. Each issue gives its pieces (word offset and count, covering the
chunk exactly once) and at most one fault, which hits piece ``fault_piece``.

.. list-table:: Issue faults
   :header-rows: 1

   * - Fault
     - What the shelf controller model sends
     - Sender reaction
     - Counters
   * - ``None``
     - every piece
     - the chunk is complete
     -
   * - ``BadCrc``
     - the pieces before the faulty one, then the faulty piece with its
       trailer XOR 1, and nothing more of this issue
     - reissue at once
     - LINK_CRC_ERRORS, RETRIES
   * - ``BadHeader``
     - every piece, the faulty one with its header check XOR 1
     - the piece is dropped, the read times out and is reissued
     - HEADER_ERRORS, TAG_TIMEOUTS, RETRIES
   * - ``Lost``
     - every piece except the faulty one
     - the read times out and is reissued
     - TAG_TIMEOUTS, RETRIES

``stale_duplicates`` pieces of a failed issue are sent again, with that
issue's generation, only after the reissued read request has been seen on the
link. The receiver has updated its copy of the generation by then, so each
of them counts once in STALE_PIECES whatever its trailer holds. A third
failed issue ends the command with RETRIES and is not reissued, so RETRIES
counts at most two per chunk. Pieces that a real shelf controller sends after
a bad trailer but before the reissue are not in the schedule, because whether
they are counted as stale or as link CRC errors depends on timing.

``expected_request`` gives the read request fields of a chunk except tag,
generation and epoch, and ``host_bytes`` gives the payload for any range of a
command's host stream, so the testbench's shelf controller model can check
each request and answer it. ``build_piece`` turns a piece into link words
with the frame codes of the host link. Its trailer holds the CRC-32 exactly
as the Ethernet FCS computes it, with initial value 0xFFFFFFFF and the final
inversion (0xCBF43926 over the ASCII string 123456789).

Prediction rules
----------------

The model walks the host stream in order and stops at the first of these
events:

- an uncorrectable ECC word, at its own position,
- a failed PI check of a block, at the position of the block's PI word,
- the start of the first chunk whose third issue fails.

Within a block ECC comes first, then the guard, the application tag and the
reference tag, and a block with the application tag 0xFFFF is not checked.
The reference tag is checked against ``low32(LBA + i) + offset`` (modulo
2^32), where ``Command::offset`` is the offset of the command's volume as
the engine loaded it. A REF_TAG status reports the received tag in its
detail. Insert mode has no PI checks and writes ``low32(LBA + i)`` whatever
the offset. In verify-and-pass mode the outgoing PI word keeps the received
guard and application tag and carries ``low32(LBA + i)`` as its reference
tag, except in an escape block, whose PI word leaves as received. With
volume 0 and an offset of zero the output is exactly that of release 1.0.

For ECC and the PI checks the good bytes are the output bytes of the blocks
before the failing block. For RETRIES they are the output bytes of the
blocks whose host bytes all lie before the failed chunk.

A data frame is committed when its payload ends at or before the good
bytes. A command that succeeds therefore sends ``ceil(S / P)`` frames for an
output stream of ``S`` bytes and marks the last one, while a failed command
sends ``floor(good / P)`` frames and marks none. The sequence field is the
frame number modulo 65,536.

The parser's checks are applied in this order: MALFORMED, then PATH_DOWN
while the caller says that the link is down, then TABLE_FULL while 32
accepted commands are open. A command counts as open until 0.3 us after the
end of its status frame. Within that window the design may answer either way
and the model predicts TABLE_FULL, unless the caller passes the answer that
the design gave. ``table_answer_free`` tells when that is allowed, and an
answer passed at any other time throws. An acceptance there stops the oldest
close of the window from counting. A command is malformed when its flags have
PI mode 3, its LBA has any of bits 63 to 48 set, or its block count is zero.
Flags bits 7 to 3 carry the volume (0 to 31), which the read requests carry
in bits 26 to 22. A release 1.0 image answers a command with any of these
bits set with MALFORMED. The model predicts only the release 1.1 answer, so a
test that sends a non-zero volume fails on a release 1.0 image. A frame whose
first transport byte is not 0x11 gets no reply and counts in both RX_FRAMES
and RX_DROPPED. The MAC filter counts a frame with a bad FCS or RX_ER in
RX_FCS_ERRORS, whatever its length, and drops any other frame outside 64 to
1,518 bytes or for another address or EtherType (RX_DROPPED), as in the MAC
chapter (Frame outcomes). ``Port::intake`` tests the length before the FCS,
so for a frame outside that range with a bad FCS it predicts RX_DROPPED where
the design counts RX_FCS_ERRORS. No top-level test sends such a frame.
The parser rejects commands with PATH_DOWN while the CONTROL or PORT_CONTROL
accept bit is clear, so the caller passes ``link_up`` false in that case
too.

API
---

.. list-table:: Checks and link words
   :header-rows: 1

   * - Function
     - Result
   * - ``crc16_t10dif(data, length, state)``
     - guard CRC continued from ``state`` (0 to start)
   * - ``crc16_t10dif_byte``, ``crc16_t10dif_word(state, word, lane, lanes)``
     - one byte, or lanes ``lane`` onward of a 64-bit word
   * - ``crc16_ccitt_field(high, low, bits)``
     - CRC-16/CCITT of a field, highest bit first
   * - ``crc32_ieee``, ``crc32_update``
     - CRC-32 of IEEE 802.3, and its register without inversions
   * - ``build_request``, ``parse_request``
     - read request as eight 16-bit words, and its check
   * - ``build_piece_header``, ``parse_piece_header``, ``build_piece_trailer``
     - piece header and trailer words
   * - ``build_piece(header, chunk_bytes, bad_crc, bad_header)``
     - one piece as link words with frame codes

.. list-table:: Host data and streams
   :header-rows: 1

   * - Function
     - Result
   * - ``block_data_word``, ``block_data_byte``
     - block data by LBA and index
   * - ``host_pi(command, block)``
     - the PI field that the host sends, faults included
   * - ``host_bytes(command, offset, length)``
     - a range of the host stream
   * - ``output_bytes(command, offset, length)``
     - a range of the output stream as the sender would send it
   * - ``chunk_count``, ``chunk_words``, ``host_stream_bytes``,
       ``output_stream_bytes``
     - sizes of a command
   * - ``issue_plan(command, chunk, attempt)``, ``issue_pieces``
     - the schedule entry for one issue, and its pieces

.. list-table:: Frames and the sender
   :header-rows: 1

   * - Function
     - Result
   * - ``build_command_frame(port_mac, fields, length)``
     - a read command frame with FCS
   * - ``build_data_frame``, ``build_status_frame``, ``finish_frame``
     - reply frames, padding and FCS
   * - ``parse_frame``, ``describe_frame``
     - the fields of any frame, and a one-line text form
   * - ``predict(command, P)``
     - status, good bytes, detail, committed frames and counter increments
   * - ``Port::submit(command, link_up, arrival, answer)``, ``Port::offer_frame``
     - pass a command or a raw frame through the MAC filter and parser, with
       the end of its frame and, inside the window, the design's table answer
   * - ``Port::table_answer_free(frame, link_up, arrival)``
     - the frame reaches the table check inside the window after a status
       frame, where either answer can come
   * - ``Port::note_closed(count, status_end)``
     - accepted commands whose status frame has ended, for TABLE_FULL
   * - ``Port::end_command(index, status)``
     - end an accepted command with PATH_DOWN or ABORTED
   * - ``Port::reply(index)``, ``Port::rejections()``
     - expected frames of an accepted command, and of the rejections
   * - ``Port::counters()``, ``Port::errlog()``, ``Sender::header_errors()``
     - expected counters and error log entries
   * - ``Port::write_offset``, ``Sender::write_offset``, ``offset(volume)``
     - the offset table, and the choices of the commands open at a write
   * - ``Port::offset_choices``, ``reply(index, offset)``,
       ``choose_offsets``, ``may_fail``
     - the values an open command may use, and the reply of each
   * - ``Port::tag_log()``, ``Port::settled()``, ``Port::clear_tag_log``
     - the possible tag-error log states, and a clear

``Port`` and ``Sender`` take the port MAC addresses (reset value
02:00:00:00:00:0n) and P through ``set_mac`` and ``set_payload_size``. A
command takes P when it is accepted, which is one of the values that the
interface allows (Interface, Data frame) when ``set_payload_size`` is called
at the SCK edge that takes the write. Values outside 256 to 1,482 are
ignored, as in the PAYLOAD_SIZE register.

Reference-tag offsets
---------------------

Each ``Port`` holds the 32 offsets, zero after construction and after
``power_on_reset``. ``Sender::write_offset`` writes one volume's offset on
every port, and the caller must call it at the SCK edge that takes the
REF_OFFSET write. A command accepted after that call uses the new value. A
command that is still open at the call may use either value, but one value
for all its blocks, so it then holds one choice per value. ``reply(index,
offset)`` gives the reply for one choice, ``choose_offsets`` keeps the
choices that the device has shown, and ``may_fail`` tells whether any
choice ends the command early. Until a choice is made, ``reply(index)``,
the outcome and the counters follow the first choice, which is the value
the command had at acceptance.

Tag-error log
-------------

A command whose first failing check is the application or the reference tag
gives one report, in ``Outcome::tag_report``. Guard and ECC errors give
none. The report fills the four words of a log entry as below.

.. list-table:: Tag-error log entry
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - bits 15 to 0 command id, bits 20 to 16 volume, bits 25 to 24 kind
       (1 reference tag, 2 application tag)
   * - 1
     - bits 15 to 0 block index within the command
   * - 2
     - expected tag: ``low32(LBA + i) + offset`` for the reference tag, or
       the command's application tag in bits 15 to 0 and its mask in bits 31
       to 16
   * - 3
     - received tag: 32 bits for the reference tag, bits 15 to 0 for the
       application tag

A port's ``TagLog`` holds every state that the device's log may be in,
because a report can meet a read or a clear in either order. The engine
serves a port's commands in order, so the reports reach the log in command
order, one slot per accepted command. Each slot holds the report of each
offset choice, and a command ended from outside (``end_command``) may also
give none. A command whose status frame has been seen (``settled``) has
reported by then. The log counts every report up to 0xFFFF and keeps the
first four since the last clear.

.. list-table:: Tag log calls
   :header-rows: 1

   * - Call
     - Effect
   * - ``states(settled)``
     - every count and entry list that the log may show now
   * - ``observe_count(settled, count)``, ``observe(settled, words)``
     - keep the states that match a read of the count, or of the count and
       the 16 entry words; false when none does
   * - ``Port::clear_tag_log(value)``
     - a clear at the SCK edge that takes it, which empties the log only
       where the count equals bits 15 to 0 of the value
   * - ``Port::power_on_reset``, ``Sender::power_on_reset``
     - offsets to zero, log empty, and no report of an earlier command can
       arrive

For a read, ``settled`` must be taken before the SPI transaction starts,
because a status frame seen during the read may come from a report made
after the device sampled. A clear uses the value at the SCK edge. Choices
made through ``choose_offsets`` also remove the log states that took
another value for that command.

Counters
--------

.. list-table:: Predicted counters
   :header-rows: 1

   * - Counter
     - Prediction
   * - RX_FRAMES, RX_FCS_ERRORS, RX_DROPPED
     - from the frames offered through ``Port``
   * - COMMANDS, REJECTS
     - accepted and rejected commands
   * - DATA_FRAMES
     - committed data frames
   * - STATUS_FRAMES
     - accepted plus rejected commands
   * - TX_FRAMES
     - data plus status frames, when nothing is flushed
   * - GUARD_ERRORS, REF_TAG_ERRORS, APP_TAG_ERRORS
     - one for each command ended by that check
   * - RETRIES, STALE_PIECES, LINK_CRC_ERRORS, TAG_TIMEOUTS
     - from the schedule, up to the chunk that ends the command
   * - HEADER_ERRORS (global)
     - ``BadHeader`` issues

``PortCounters::exact`` is false when the model cannot predict a value. That
happens when a faulty issue is scheduled for a chunk after the one that ends
a failed command, because reads already issued for later chunks may or may
not be answered first, when stale duplicates follow the last issue of a
chunk, and after ``end_command``.

Testbench calls
---------------

The top-level testbench (``tb/top/bench.h``) wraps the new registers so
that a test never handles the model's choices itself.

.. list-table:: Bench calls for release 1.1
   :header-rows: 1

   * - Call
     - Action
   * - ``write_offset(volume, value)``
     - SPI write of REF_OFFSET (0x040 + volume), entered in the model at the
       56th SCK edge
   * - ``check_offset(volume)``
     - reads REF_OFFSET and compares it with the model
   * - ``read_tag_count(port)``
     - reads TAG_LOG_COUNT (0x200 + 0x20 n), checks it against the counts
       the model allows and keeps only the states with the value read
   * - ``expect_tag_log(port)``
     - reads the count, the 16 entry words and the count again, repeats
       while the count moves, and checks the whole log
   * - ``clear_tag_log(port, count)``
     - SPI write of TAG_LOG_CLEAR, entered in the model at the 56th SCK edge
   * - ``tag_counts(port)``
     - the counts that the model allows now
   * - ``note_power_on_reset()``
     - zeroes the model's offsets and logs once a test has seen the device
       go through a power-on reset

A command with a volume is built with ``fields.set_volume(v)``, and a test
that wants the host's tags stored with another offset sets
``Command::stored_offset``. The bench follows an open command's offset from
its frames, hands the shelf controller model the command with its stored
offset, and lets a command that may now fail stop its reads early. At the
final check it reads back every offset written and each port's log, where
VERSION bits 31 to 16 are 0x0002 or more. With a release 1.0 image these are
listed as not checked. The bench cannot force a power-on reset itself.

Unit tests
----------

``make model-test`` runs the unit tests in ``model/tests``, each in its own
process. Expected values come from a second, plainer implementation of the
streams and PI fields (``model/tests/reference.cpp``) or are worked out by
hand. For release 1.1 the tests cover the volume in the flags and in the read
request, the remapped check and the rewritten tag in strip and pass mode
with both block sizes, a mismatch under remapping, an application-tag report,
an offset whose sum wraps past 2^32, escape blocks, insert mode with an
offset, volume 0 against the release 1.0 output, a log filled past four,
clears with a matching, a stale and an in-flight count, saturation at
0xFFFF, commands ended from outside, an offset written while a command is
open, and a power-on reset against a core reset.

``make -C model/tests faults`` plants one fault per copy of the model,
compiles only the changed file and fails unless a unit test fails on each.
The 31 faults are in the volume parse, the remapped check and the pass-mode
rewrite, escape and insert blocks, the offset table and its choices, the tag
report fields, the log's order, count and saturation, the clear, the
power-on reset and the read request's volume field. Every release 1.1 unit
test fails on at least one of them. At ecfaf47 all 31 were caught in 3 min
15 s (``make -C model/tests faults BUILD=$PWD/build/model``). The script
itself fails on a fault that no test catches and on a line that is gone,
which was seen with a no-op change and a missing line.

The testbench's offset and log checks were seen to fail once on a release
1.0 image, with the VERSION test forced open and a write of 0x1234 to
REF_OFFSET[5] added before the final check. At ecfaf47 ``ref_tag_errors``
then reported REF_OFFSET[5] reading zero, and the logs of ports 0 to 6
reading a count of 0 where the model allowed only 1. Port 7 had no tag error
in that test. Neither check has yet run against a release 1.1 image.

Limits
------

The model does not predict timing, line rate, latency or the 50 us bound at
link loss. It does not model link training, control words, the epoch and
generation values, tag and slot numbers, or the SPI and MDIO ports. The
testbench decides when the link is up, when a command's status frame has
started, and which commands a link loss or a transmit reset ends. For a
command ended that way any prefix of its committed frames may appear, and
the counters that depend on it are not exact. The reject queue limit of
eight is not modelled, so a test must not let more than eight rejections
wait on a port. ECC_CORRECTED and ECC_UNCORRECTABLE are not predicted,
because the number of words that the engine reads beyond a failure is not
fixed. The error log is given per port, with entries
for rejections and accepted commands in two separate orders, and the limit
of 64 entries is left to the testbench. A power-on reset clears only the
offsets and the tag-error logs in the model, and the counters, the error log
and the registers that it also resets are left to the caller.

The tag log keeps one branch per combination of choices of the open
commands, so its work grows exponentially with the open commands that hold
two offset choices. A program that opens n verify-and-strip commands of
volume 1 on one port, writes that volume's offset and asks for the log
states took 0.10 s for n = 12, 0.47 s for 14 and 2.3 s for 16 at 48578e9.
A test should therefore read or clear a log only while few commands of a
rewritten volume are open. The final check is not affected, because every
command has settled by then.
