Design review
=============

Release 1.0
-----------

The architecture was reviewed before design work with only the requirements
and the plan at hand. Each finding below came with a failing case
worked through the plan, and each was fixed in the plan before the RTL was
written. A second set of cases, found later by reading the plan and the
requirements, follows in the same form. The changes that the design made to
the plan were reviewed the same way, and the third table holds those
findings.

The last column names the test or run that shows the fix. A test that has not
been run, or that fails, is marked so, and the same entry appears in the
known issues of the README.

.. list-table:: Findings on the architecture plan
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The engines outrun the wire and fill each 8 KB TX frame buffer with
       committed frames. With 512-byte blocks five 1,514-byte frames wait
       when link_rx_clk stops, and the last error status leaves after
       74.3 us, beyond the 50 us bound.
     - high
     - Every frame not yet started on the wire is dropped at link loss,
       committed or not, and every command whose status frame had not
       started gets PATH_DOWN. Worst case 2 + 12.3 + 21.5 = 35.8 us.
     - top-level tests link_clock_stop, link_clock_stop_4k, framing_lost and
       framing_lost_4k, which measure the last error status against 50 us
       (17.6 us at most in the last run)
   * - 2
     - A bad-CRC piece of generation 5 causes a reissue as generation 6, but
       a good piece of generation 5 that passed the receiver's check before
       the change is counted afterwards, so the chunk completes over words
       that still hold bad data. One burst over three pieces also counted as
       three failed attempts.
     - high
     - Events carry generation and epoch and the core ignores old ones. A
       per-slot word bitmap replaces the word count. Only the first bad
       report of a generation reissues. The receiver's copy of the tag table
       is updated before the read request leaves.
     - link_protocol.m, and the top-level tests stale_after_bad_crc and
       burst_over_three_pieces (the second is a listed miss on its stale-piece
       count)
   * - 3
     - rx_clk[2] resets while the parser has read 24 of 64 bytes of a
       command, and the parser completes it with bytes of the next frame.
     - high
     - The receive FIFO stores whole frames and releases a frame only after
       its good end. A write-side reset rewinds to the last frame boundary
       and leaves the read side alone. A tx_clk reset ends every command with
       frames in the TX buffer with ABORTED. The framer keeps each command
       until its status frame has left and, after a tx_clk reset, writes
       ABORTED only for those beyond the sent position that the MAC reports.
       During the reset the MAC holds the end of the last frame sent whole
       in txb_consumed.
     - top-level tests reset_rx, reset_tx, reset_core, reset_link_rx and
       reset_link_tx pass; reset_tx_after_status (resets from 40 ns before
       to 3.2 us after a status frame's end, one of them cutting only its
       last FCS byte) passes
   * - 4
     - A core reset alone clears a commit pointer from 37 to 0, five Gray
       bits at once, and the tx_clk side can capture 24 and send stale
       buffer contents with a good FCS.
     - high
     - A pointer is never cleared while the other side can sample it. The
       resetting side stops the other, both pointers are cleared, and each
       side resumes after the acknowledgement.
     - the pointer assertions in cdc_fifo and the MAC's Gray synchronizers,
       active in every top-level reset test, and the cdc_fifo unit testbench
       with a binary pointer planted as a fault
   * - 5
     - The piece event was posted when the last word left the receiver, two
       bus registers ahead of the RAM. If link_rx_clk stops on the next edge
       the words are never written, yet the event crosses on the running
       core clock.
     - high
     - The event passes the same registers as the data and enters its FIFO
       in the cycle of the last RAM write.
     - top-level test clock_stop_after_piece (one pipeline position per run,
       not every position)
   * - 6
     - With 32 slots freed in order and completions shuffled within 32
       tags, chunk n can arrive after chunk n+31, which was issued only when
       chunk n-1 was consumed, so the port waits a host latency per chunk.
     - high
     - 64 slots of 320 bytes per port, a 9-bit tag, and a latency allowance
       of 83.7 us less the window return time.
     - slot_pipeline.m for the window rule; the full-length line-rate run
       (make rate) has not been run
   * - 7
     - Single-block commands cost 652 wire bytes each, so 16 open commands
       cover 83 us and a port reached 79% of line rate at 100 us host
       latency.
     - medium
     - 32 open commands per port in one EBR.
     - rate_single_* runs of make rate, at least 99.4% of line rate on every
       port in every mode with both block sizes (commit 286834a)
   * - 8
     - MISO changed on the falling SCK edge seen through a synchronizer, an
       edge detector and an output register (34 ns), which left about 10 ns
       at 10 MHz.
     - medium
     - MISO moves to the next bit once the sampling edge has been detected.
     - the SPI budget in the register chapter, the register unit testbench
       and every top-level test's SPI master, which samples MISO at the latest
       point the budget allows
   * - 9
     - Three ports in bank 1 put an RXC on a GR_PCLK pin, which reaches the
       clock mux through about 2 ns of fabric routing against about 1 ns of
       RGMII setup and hold.
     - medium
     - Two ports in each of banks 7, 0, 1 and 2, with every RXC on a PCLKT
       pin.
     - scripts/check_pins.py in CI; the RGMII receive budget from routed
       delays is open
   * - 10
     - The oscillator pin feeds only the lower-right PLL directly, so the
       other PLLs take it over a primary clock: 14 primary nets, not 13.
     - low
     - osc_clk is counted as a primary net, 14 of 16 used.
     - the routed designs' utilisation reports (14 DCCA in use)

.. list-table:: Second set of cases
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - In insert mode a piece for slot 5 arrives with a header bit flipped so
       that its tag reads slot 4, which is complete and about to be read. The
       receiver overwrites slot 4 with fresh ECC before the trailer CRC is
       known, and the engine computes a good guard over wrong data.
     - high
     - The piece header carries its own CRC-16 check. The header check and
       the offset and count bounds are decided before any RAM write, and a
       failing piece writes nothing. The tag timeout recovers the lost piece.
     - top-level test header_flip_complete_slot
   * - 12
     - The core domain alone is reset while a read is outstanding. The link
       stays up, so the epoch would not change, and a new command can reuse
       the slot with the same generation. The late completion of the old
       read then completes the new chunk with the wrong data.
     - high
     - The epoch register is cleared only at power-on and is incremented at
       every core reset as well as at every link loss. Events carry the
       epoch. The request engine keeps its generations across a core reset
       and the receiver clears its tag table, so the slot's next issue has a
       new generation (see row 15).
     - link_protocol.m with four core resets per run, and the top-level
       test core_reset_in_flight
   * - 13
     - link_rx_clk stops and the core domain is then reset. A reset
       handshake that waits for the other side's acknowledgement never
       completes, so the parsers and the SPI registers stay in reset. One
       PHY with a stopped RXC does the same to every port.
     - high
     - Each external clock is monitored from the oscillator clock. A domain
       whose clock has stopped is held in reset asynchronously, and that
       counts as its acknowledgement, so the running side never waits.
     - top-level test stopped_clock_core_reset (link clock only, a listed
       miss), and the cdc_fifo unit test with one clock stopped while the
       other side resets
   * - 14
     - A field update loads with a good bitstream CRC but does not work, for
       example its SPI port does not answer. Dual boot falls back only when
       loading fails, so the faulty image starts at every power-up and its
       reload register cannot be reached.
     - high
     - The golden image is loaded at every power-up and its bitstream names
       the update image as the next boot address, so its keyed reload starts
       the update. The update names the golden image as its next boot
       address, so a reload or a power cycle returns to golden.
     - make bitstream, which reads both images back to check their boot
       addresses (not yet run at full size)

.. list-table:: Findings on the changes to the plan
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A read on slot 5 is held by the shelf controller while four core
       resets bring the 2-bit epoch back to its value. No retrain happens,
       so the receiver's entry still matches, the old pieces are written and
       their events complete the slot, which the request engine still holds
       open, and a later command's chunk 5 is served the old data.
     - high
     - The link receiver clears its tag table at every core reset and takes
       no issue until the clear is done. The request engine keeps its
       generations across a core reset, so the next issue of the slot has a
       new generation.
     - link_protocol.m, which fails on data with the old rule and passes with
       the new one at four core resets, and the link unit testbench case with
       four core resets and a held read, with two planted faults (table kept,
       lookup during the clear left open)
   * - 16
     - A rejection status committed behind the frame in progress is dropped
       at a link loss and never sent again, so that initiator gets no status
       within 50 us.
     - medium
     - The framer keeps each rejection in a 16-entry table until its status
       frame has left, and writes a dropped one again with its own status
       and no second error log entry. After a link loss it follows the
       hold, up to 46.8 us after the flush, because it must not delay the
       PATH_DOWN statuses of accepted commands. The 50 us bound covers the
       accepted commands only.
     - top-level test rejection_behind_frame, a rejection behind a
       1,352-byte frame at a transmit reset and at a link loss (sent again
       2.0 us and 57.9 us after the event), which fails without the fix
   * - 17
     - At a link loss the engine's output FIFO can hold a whole checked
       command behind the open one. Its START reaches the framer after the
       flush, so its data frame and GOOD status are sent ahead of the
       remaining PATH_DOWN statuses and add 4.6 us.
     - high
     - A command that starts at the framer during the outage is doomed with
       PATH_DOWN and sends no data.
     - engine unit testbench link-loss phase with whole commands in the
       FIFO, shown to fail without the fix
   * - 18
     - The link-loss budget of 47.7 us left out the flush acknowledgement
       (0.3 us) and the rejections that the framer could take after the
       flush ahead of the last PATH_DOWN status (5.4 us), so it was not a
       bound.
     - medium
     - Rejections are held from the loss until the link is up again, or for
       at most 46.8 us after the flush. The budget is 44.3 us with every
       term.
     - engine unit testbench order check, and the four top-level link-loss
       tests (17.6 us at most measured on the pins)
   * - 19
     - The shelf controller answers every read in 83.5 us under the worst
       shuffle, inside the 83.7 us that the interface's obligations give it.
       The request engine already takes 0.86 us of that figure (82.8 us
       left), and no budget takes off the link's own wait: up to 720 ns
       behind twelve requests, the request's own 60 ns and two FIFO
       crossings out, and the piece pipeline and event crossing back, about
       0.9 us in all. Chunk n is then ready about 85.2 us after the slot of
       chunk n+31 was freed, against 83.7 us, and the port idles about
       1.5 us in every 32 chunks (98% of line rate). With single-block
       commands the initiator's 32 open commands bind first, and the 16
       command times from the status frame of command k-17 to the start of
       command k must also hold the initiator's reply, the command frame,
       the command's intake and the framing of command k, which no budget
       took off. With every window at 81.5 us, the figure taken off the
       link's and engine's delays alone, the ports reach 98.0 to 99.3% of
       line rate.
     - medium
     - The allowance is the 16 command times of single-block commands less
       every part of that loop: the initiator's 0.5 us reply, now an
       interface obligation, the command frame, the RTL count of the engine
       and the link out, the receive path as measured in the edge runs,
       and the framing of the command at its derived worst case. The
       interface gives the shelf controller 68.0 us.
     - rate runs rate_single_insert_edge, rate_single_strip_edge and
       rate_single_pass_edge, which hold every window at 68.0 us and time
       each part of the loop
   * - 20
     - TAG_TIMEOUT is 1 us and a reissue waits behind twelve requests. It
       reaches the shelf controller 720 ns, two crossings and its own eight
       words (53 ns) after its timer was armed. A 40-word piece of the old
       read that was started just before takes 42 word times (280 ns) more,
       so the 1 us that the interface's obligations give to the request
       wait, the transit both ways and the event wait is spent before any
       transit, and the timer can fire with that piece or its event in
       flight, which rule L5 of the protocol models excludes.
     - low
     - TAG_TIMEOUT takes no value below 2 us, and writes of 0 and 1 are
       ignored. The interface's figure for the request wait, the transit
       both ways and the event wait is 2 us, of which the sender takes about
       0.85 us.
     - top-level test tag_timeout_minimum, which fails on the design before
       the fix (a write of 1 was taken), and late_piece_after_timeout and
       timeout_at_completion at TAG_TIMEOUT 2
   * - 21
     - A GOOD status frame leaves the wire behind a 1,514-byte frame, and
       the link is lost in the 2.6 us before ``txb_consumed`` passes it.
       A transmit reset then comes during the flush. The MAC starts the
       reset from STOP, so it does not keep the sent position, and the
       framer keeps the value from the first cycle of the reset, which lies
       before that status frame. The command gets a second status, ABORTED,
       which the interface's status rules no longer allow.
     - low
     - The MAC keeps the sent position for a reset that finds it in STOP or
       SAMPLE, before its jump, and the framer follows it in MODE_FLUSH as
       it does in MODE_RUN.
     - top-level test tx_reset_in_flush (24 steps of loss and reset timing),
       which fails on the design before the fix with a second ABORTED status
   * - 22
     - The reset tests time the access in the first cycle after a reset from
       the controller's outputs (``dut.rst_core``, ``dut.rst_rx``), but every
       unit now leaves reset through its own copy two domain cycles later.
       In reset_core and reset_rx the access therefore meets units still in
       reset, and no test makes an access in the first cycle after the
       units' reset ends, as the specification's reset tests require.
     - low
     - The bench probes one unit copy of each domain reset and times the
       access from its release. No design fault was found.
     - top-level tests reset_rx (each port's receive MAC copy) and reset_core
       (port 0's parser copy), which pass before and after the bench change
   * - 23
     - The shelf controller holds a read of slot 9 with generation 2. The
       slot's reissue after a timeout, and then the reads of the next four
       chunks allocated to the slot, wait in the request queue while their
       commands are aborted, and all five are dropped. Each still advanced
       the slot's generation, so the next read leaves with generation 0, and
       two more allocations 731 ns apart bring generation 2 back within
       1.5 us. A piece of the held read, started just before the shelf
       controller received the generation-0 request, then matches the
       receiver's table and the slot, and completes the new chunk with old
       data.
     - high
     - Every issue takes the generation of the last read that left the slot,
       plus one, from a 512-entry table written when the read is armed. A
       dropped request uses no generation, so the reads of a slot step by
       exactly one and the timing bound of the protocol models holds for any
       number of drops.
     - link_protocol_drops in make model, whose cover is hit by five drops
       of one slot in a row with a piece of the held read in the link, with
       no error, and link_protocol_drops_old, whose age property fails with
       the earlier rule. The engine testbench checks a generation step of
       exactly one per slot, and its planted fault restores the earlier
       rule. No top-level test, because the top-level testbench has no
       control that keeps a request queued until an abort reaches it

Release 1.1
-----------

Release 1.1 adds the volume number, reference-tag remapping and the per-port
tag-error log. The change was reviewed in the same way, with the
requirements, the plan's section on the release and the release 1.0
interface, engine, register and request-engine chapters at hand. The findings
are numbered on from the release 1.0 tables. The second table holds the
points that the review left to the design, each with the case that forced the
choice. The top-level tests named below passed in ``make sim-short`` at
7788bb7 (59 of 59), the register unit testbench on the RTL of d035099, and
the out-of-context runs of both units are in the record PI engine and
register unit budgets, release 1.0 and 1.1.

.. list-table:: Findings on the release 1.1 change
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - Offset 2 is written as 0x10, PLL B loses lock and the power-on reset
       is asserted again without reconfiguration. The engines' LUT RAM
       copies keep 0x10 while the register unit and the model read zero, so a
       verify-and-strip read of volume 2 tagged LBA + i ends REF_TAG where
       GOOD is expected, and a block tagged LBA + i + 0x10 is delivered where
       REF_TAG is expected.
     - high
     - After every power-on reset the register unit writes zero into all 32
       entries of its own copy and of both engine copies, through the normal
       write path, and the host link does not train until this is done. A
       core soft reset leaves the offsets.
     - top-level test remap_power_on_reset, which writes offsets, forces a
       power-on reset and reads a volume with each tag
   * - 25
     - Port 5's command fails its reference tag. The engine counts it and
       writes END into its output FIFO behind a framer stalled at the error
       log, and then the link is lost. The framer ends the command PATH_DOWN,
       so a log fed from the framer's status has no entry while
       REF_TAG_ERRORS went up. An END entry also has no room for the volume,
       the block index and the expected tag.
     - medium
     - The report leaves each engine's retire stage beside the counter pulse,
       on its own registered bus to the register unit, which queues the
       reports of both engines and never drops one.
     - top-level tests tag_log_path_down (a tag error followed by a link
       loss) and tag_log_both_engines (both engines reporting in one cycle)
   * - 26
     - Software reads port 2's count and log, a reference-tag error arrives
       2 us later, and the clear write lands 9.6 us after the read at 10 MHz
       SCK and empties the log, so the error is never seen.
     - medium
     - TAG_LOG_CLEAR carries the count that software read and clears only if
       it equals the current count.
     - top-level test tag_log_stale_clear, a clear with a stale count (not
       yet run)
   * - 27
     - After a clear, one error gives one valid entry, while a count of only
       the errors that found the log full reads zero, lower than the number
       of valid entries.
     - low
     - The count is every tag error since the last clear, saturating at
       0xFFFF, and min(count, 4) entries are valid.
     - top-level test tag_log_fill, which reads the count and the entries
       after each of five errors
   * - 28
     - Flags 0x09 with every offset zero is MALFORMED in release 1.0 and a
       volume 1 command in release 1.1, so the claim that the output equals
       that of release 1.0 fails, and so does the release 1.0 test of flag
       bits 7 to 3.
     - low
     - The claim covers commands with flag bits 7 to 3 zero. The MALFORMED
       rule on those bits is dropped, and its case in the test malformed is
       replaced by tests of every volume number and of flags 0x09. The
       other cases of malformed stay.
     - top-level tests volume_numbers, volume_flags_09 and
       v10_format_zero_offsets

.. list-table:: Points left to the design of release 1.1
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - Both engines report in one cycle, and engine 0 reports for its other
       three ports within the next six cycles (each ending a 17-block
       4,096-byte command in a one-word chunk), while the log needs several
       cycles per report on a block RAM write port that it shares with the
       error log. A queue that is too short loses a report.
     - high
     - Reports wait in a queue of four flip-flop stages per engine, eight in
       all, and are never dropped or held back. A command gives at most one
       report, and the first PI word of a new command is at least 65 host
       words in, so a port's reports are at least 65 cycles apart. A report
       leaves its queue within 57 cycles, so a fifth report of one engine
       always finds the older report of its port gone. Reports of one engine
       in consecutive cycles are taken too.
     - register unit testbench assertions that no report meets a full queue
       and that each leaves it within 57 cycles, under both engines in one
       cycle, bursts of four per engine and random reports (pass, at most 49
       cycles seen); tag_log_both_engines
   * - 30
     - The port register blocks have 10 free offsets, while a port's log
       needs 18 (count, clear and 16 entry words).
     - low
     - Each port has a log block at 0x200 + 0x20 n with the count at 0x00,
       the clear at 0x01 and word w of entry e at 0x10 + 4 e + w. Offsets
       are global registers at 0x040 + v.
     - tag_log_fill, which reads every log address of its port
   * - 31
     - After a power-on reset that software did not see, or a write that went
       wrong, the offsets in use cannot be checked, and blocks of a volume
       fail or pass unexpectedly.
     - low
     - REF_OFFSET[v] reads back the register unit's own copy, which every
       write and the power-on sweep update together with the engine copies.
     - remap_power_on_reset, which reads the offsets before and after the
       reset
   * - 32
     - The allowance is a tenth of the release 1.0 logic cells out of
       context, about 300 cells for the engine and 245 for the register
       unit, and the engine's LUT RAM copy alone takes about 64.
     - medium
     - Estimated before synthesis at about 270 cells for the engine (table
       copy 64, the read of the per-port offset 64, the offset adder 32, the
       report fields and block index about 80, the rest control) and about
       330 for the register unit, of which the report queue in LUT RAM and
       the merge of the two engines' reports take about 210. No block RAM is
       added. By this estimate the register unit is over its allowance, so
       its report queues were built from flip-flops, which need no merge and
       no LUT for their data. Measured, the register unit grows from 2,476
       to 2,703 logic cells (+9.2%) and from 2,934 to 4,149 flip-flops, with
       no block RAM added.
     - out-of-context runs of the register unit at 8d06409 and d035099 with
       the same script on seeds 1 to 3 (record Register unit alone, before and after release 1.1); the engine's
       runs are not yet made
   * - 33
     - Port 2's count reads 3, and a reference-tag error reaches the log in
       the cycle in which the clear carrying 3 is compared. If the clear
       empties the log after the report has been counted, or the report is
       written into the old entry 3 and then cleared, the error is lost.
     - medium
     - The log handles one report or one clear at a time, so either the
       report is counted first and the clear no longer matches, or the clear
       is done first and the report becomes entry 0 of the emptied log. The
       interface states that the order is free.
     - the register unit testbench, which places a report in every cycle
       from three before to three after its port's clear and accepts either
       outcome (passes); tag_log_stale_clear
