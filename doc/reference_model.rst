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
the block's data, the command's application tag and the low 32 bits of
``LBA + i``. A fault can be set per block in ``Command::block_faults``. The
faults can be combined.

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
     - application tag 0xFFFF, which disables every check of the block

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
Insert mode has no PI checks. For ECC and the PI checks the good bytes are
the output bytes of the blocks before the failing block. For RETRIES they are
the output bytes of the blocks whose host bytes all lie before the failed
chunk.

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
close of the window from counting. A command is malformed when its flags have bit 3
to 7 set or PI mode 3, its LBA has any of bits 63 to 48 set, or its block
count is zero. A frame whose first transport byte is not 0x11 gets no reply
and counts in both RX_FRAMES and RX_DROPPED. The MAC filter drops frames
outside 64 to 1,518 bytes (RX_DROPPED), then frames with a bad FCS
(RX_FCS_ERRORS), then frames for another address or EtherType (RX_DROPPED).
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

``Port`` and ``Sender`` take the port MAC addresses (reset value
02:00:00:00:00:0n) and P through ``set_mac`` and ``set_payload_size``. P is
captured when a command is accepted, and values outside 256 to 1,482 are
ignored, as in the PAYLOAD_SIZE register.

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
of 64 entries is left to the testbench.
