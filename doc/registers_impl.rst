Register unit
=============

The register unit (``reg_unit``) is the SPI slave of the management processor.
It holds the register map of the Interface chapter, the statistics counters,
the error log, the reference-tag offsets, the tag-error logs, the MDIO master,
the keyed reload and the soft reset requests.
It runs on clk_core and is reset by rst_core_por alone, so a soft reset of the
core domain leaves the registers, counters and error log as they were.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - clk_core, rst_core_por
     - in
     - 1
     - core clock, power-on reset
   * - spi_sck, spi_cs_n, spi_mosi
     - in
     - 1
     - SPI pins, asynchronous
   * - spi_miso
     - out
     - 1
     - SPI data to the master, driven low while CS_N is high
   * - cfg
     - out
     - config_t
     - CONTROL, PAYLOAD_SIZE, TAG_TIMEOUT and every PORT_CONTROL bit 0
   * - port_mac
     - out
     - 8 x 48
     - {MAC_HIGH[15:0], MAC_LOW}, address byte 0 in bits 47 to 40
   * - pll_lock_tx, pll_lock_core, pll_lock_link
     - in
     - 1
     - STATUS bits 2, 1 and 0, asynchronous
   * - rx_clk_running, link_clk_running
     - in
     - 8, 1
     - clock monitor flags, asynchronous
   * - link_up, epoch, open_count
     - in
     - 1, 2, 8 x 6
     - clk_core status
   * - port_stats, link_stats
     - in
     - 8 x port_stats_t, link_stats_t
     - one-cycle event pulses
   * - errlog_valid, errlog_data, errlog_step, errlog_ready
     - in, in, out, out
     - 8, 8 x 32, 8, 8
     - one valid/ready stream per framer, its words from the port's
       ``errlog_port``
   * - offset_write, offset_index, offset_data
     - out
     - 1, 5, 32
     - offset write bus to both engines, from a register
   * - report_valid, report_port, report_kind, report_cid, report_volume,
       report_block, report_expected, report_received
     - in
     - 2 x (1, 3, 2, 16, 5, 16, 32, 32)
     - tag report bus of each engine
   * - soft_reset
     - out
     - 12
     - one-cycle pulses, same bit order as SOFT_RESET
   * - retrain
     - out
     - 1
     - one-cycle pulse from LINK_CONTROL bit 0
   * - reload_n
     - out
     - 1
     - low for 1.46 us after the reload key
   * - mdc, mdio_out, mdio_oe, mdio_in
     - out, out, out, in
     - 1
     - MDIO master, the pad is placed in the top level
   * - phy_reset_n
     - out
     - 1
     - low while PHY_RESET bit 0 is set

The parameters BUILD_VERSION (VERSION bits 31 to 16, 0x0002 in release 1.1)
and UPDATE_IMAGE (VERSION bit 0) are set when the image is built. VERSION bit
0 comes from one LUT4 instance whose INIT is all zeros or all ones, so the two
images' netlists have the same cells and nets and differ in that INIT alone.
The asynchronous inputs pass
through ``cdc_sync``. The soft reset and retrain pulses come from SPI writes,
which are more than 400 clk_core cycles apart at 10 MHz.

SPI slave
---------

SCK, CS_N and MOSI are sampled by two-flop synchronizers in clk_core, and a
third flop on SCK detects its rising edge. In the cycle in which a rising edge
is seen, the synchronized MOSI bit is shifted in. MOSI passes through the same
synchronizer as SCK, and the master changes it half an SCK period away from
the rising edge, so the bit is stable when it is taken.

After the 16th rising edge the address and the read flag are registered and a
read is started. Every read has finished within 18 cycles, well inside the
eight SCK periods of the turnaround (70 cycles at 10 MHz). The rising edge on
which the master samples bit k moves MISO to bit k - 1 as soon as the edge
is seen. MISO comes from a flop with no logic behind it, and it shows zero
through bit 32. The 24th edge loads bit 31 of the read data. A write is
applied in the second cycle after the 56th edge is seen. A transaction that
ends early has no effect.

MISO timing at 10 MHz
~~~~~~~~~~~~~~~~~~~~~

The master samples MISO on its next rising SCK edge, 100 ns after the edge
that moved it. The capture step covers one clk_core period (11.43 ns) plus a
metastability window of an eighth of a period, the window of the synchronizer
model in simulation.

.. list-table::
   :header-rows: 1

   * - Step
     - ns
     - Source
   * - SCK trace, master to FPGA
     - 1.0
     - assumed
   * - SCK input buffer and routing to the first synchronizer flop
     - 2.5
     - assumed
   * - capture by the first flop, one period plus the window
     - 12.86
     - design
   * - second synchronizer flop
     - 11.43
     - design
   * - edge detect into the MISO flop
     - 11.43
     - design
   * - clock to output, routing and LVCMOS33 output buffer
     - 7.0
     - assumed
   * - MISO trace, FPGA to master
     - 1.0
     - assumed
   * - MISO valid at the master after its SCK edge
     - 47.2
     -
   * - master setup time
     - 10.0
     - assumed
   * - slack against the next edge at 100 ns
     - 42.8
     -

The earliest change of MISO at the master is 34.4 ns after its SCK edge with
the same figures, or 22.9 ns if every pad and trace delay were zero. Either is
well above a master hold time of 5 ns (assumed). The duty cycle does not
enter the budget because both edges are rising ones.

The master must also meet the following figures at the pins, which follow
from the sampling period and cover about 2 ns of skew between the SCK, CS_N
and MOSI paths (assumed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Minimum
   * - SCK high time, SCK low time
     - 25 ns
   * - CS_N low to the first rising SCK edge
     - 15 ns
   * - last rising SCK edge to CS_N high
     - 15 ns
   * - CS_N high between transactions
     - 25 ns

MISO is never released, so no other slave may share the MISO line (assumed
board arrangement).

Register access
---------------

Writes to read-only registers and to unused addresses are ignored, and unused
addresses read as zero. The points that the register map leaves open are
resolved as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Behaviour
   * - SOFT_RESET, LINK_CONTROL, RELOAD, ERRLOG_POP, TAG_LOG_CLEAR
     - read as zero
   * - MDIO_COMMAND
     - bit 31 reads as the busy flag and the other fields read back as
       written. A write while busy is ignored.
   * - ERRLOG_ENTRY0 to ERRLOG_ENTRY2
     - read as zero while the log is empty

MAC_LOW, MAC_HIGH and PORT_CONTROL are held in flip-flops for the outputs
and read back from a copy in the error log memory, because a mux over 392
flip-flops would cost about 300 LUTs. After power-on a sequencer writes zero
into the 32 reference-tag offsets and then the reset values into the copy, one
word per cycle, and every SPI write to one of these registers updates the copy
within four cycles.

Statistics counters
-------------------

The 148 counters (8 ports of 18 and 4 link counters) are numbered as
18 x port + field, in the order of the register map, and the link counters
follow as 144 to 147. Each count is 32 bits in a block RAM. The event pulses
are registered on entry, and each counter has its own 8-bit LFSR
(x^8 + x^6 + x^5 + x^4 + 1, XNOR feedback, period 255). The LFSR steps on
every event and is cleared only at power-on. It costs one LUT, where a binary
pending counter would cost eight.

A scanner visits the counters in turn, one per cycle. Each visit is a
read-modify-write in a seven-stage pipeline, as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - 0
     - read the count and the last LFSR value, take the LFSR state of the
       selected position in every block of 16 counters
   * - 1
     - select the block
   * - 2
     - decode the LFSR state into 0 to 254 through a ROM
   * - 3, 4
     - subtract the last value modulo 255
   * - 5
     - add to the count
   * - 6
     - write the count and the new last value

The selects are one-hot AND-OR terms, which map to about half the LUTs of an
indexed mux. In the first pass after power-on the stored count and last value
are taken as zero, so the memories need no initial contents.

A counter read from SPI is served by a read-modify-write of its own. The
scanner stops, six slots stay empty, the read is inserted, six more slots
stay empty, and the scanner goes on where it stopped. The write of one
operation on a counter therefore always comes before the read of the next one
on the same counter, and the block RAM never sees a read and a write of one
address in the same cycle. An overlap would not lose events either, because
every operation works from the count and last value of one earlier write and
its own snapshot is newer. The write that lands last then holds the exact
total.

A counter is visited at least once every 148 + 13r cycles, where r is the
number of counter reads in between. A read needs 16 SCK periods, and with the
SCK high and low times given above two reads are at least 70 cycles apart. At
most three reads then fit between two visits, and the interval is at most 187
cycles. No more than 187 events separate two visits, fewer than the LFSR
period of 255, even when a counter pulses in every cycle (ecc_corrected can).
At 10 MHz the interval is at most 174 cycles. Only an SCK above about 40 MHz
could break the bound. The testbench checks in every cycle that fewer than
255 events separate two visits of any counter.

A read returns the exact count of every pulse that reached the unit up to and
including the 8th clk_core cycle after the cycle in which the 16th rising SCK
edge is seen, and of none after it. Counting goes on meanwhile, so a read of
a busy counter is a snapshot taken at that point.

Error log
---------

The log holds 64 entries of three 32-bit words in the lower half of a block
RAM. A pointer steps through the framers' streams while the log is idle, so
the grant is round-robin. An entry takes four cycles. Its words are written
straight from the granted stream while ready is low, and ready is asserted in
the cycle of the third word, which is the transfer. Each port's
``errlog_port``, in the top level beside its framer, registers the entry's
first word and shifts the next one up when ``errlog_step`` is high in the first
two word cycles, so 32 bits of each port reach the log and not the entry's
91. A stream whose valid
falls before then (its framer was reset) leaves nothing behind. ERRLOG_COUNT
includes an entry once all three words are written. An entry offered to a
full log is accepted, dropped and counted in ERRLOG_OVERFLOWS, which wraps at
2^32. Entries are kept in the order of acceptance. ERRLOG_POP removes the
oldest entry and does nothing to an empty log. The upper half of the RAM
holds the copy of the port registers, and a pending copy write holds off the
next grant until it is written.

Offsets and tag-error log
-------------------------

The offsets and the tag-error log entries live in words of the error log's
block RAM that release 1.0 left unused, so no block RAM is added.

.. list-table:: Error log block RAM
   :header-rows: 1

   * - Words
     - Content
   * - 0x000 to 0x0FF
     - error log, 64 entries of four words (the fourth unused)
   * - 0x100 to 0x11F
     - copy of the port registers
   * - 0x120 to 0x13F
     - REF_OFFSET[v] at 0x120 + v
   * - 0x180 to 0x1FF
     - tag-error log, word w of entry e of port n at 0x180 + 16 n + 4 e + w

Words 0x140 to 0x17F are unused. The eight TAG_LOG_COUNT values are held in a
16 x 16 LUT RAM (four DPR16X4) beside the log sequencer, which reads a count in
the same cycle as it selects the port. The LUT RAM has no reset, so the
sequencer writes zero into the eight counts in the first eight cycles after
``rst_core_por`` falls and starts no operation before.

Offsets
~~~~~~~

A REF_OFFSET write passes through the copy register like a port register
write. It goes into the RAM when the write port is free, and in the cycle after
the copy register is loaded it leaves on the offset write bus from a register
of its own, whether or not the RAM has taken it yet. A read returns the RAM
word. The SPI slave applies a write in the second cycle after the 56th rising
SCK edge is seen, so ``offset_write`` is asserted in the fourth cycle after that
cycle, and each engine registers it once more. The testbench measured the
strobe at most 57.0 ns (five core cycles) after the last SCK edge reached the
pin, and fails above 5.125 core periods.

After every power-on reset the copy sequencer writes zero into the 32 offset
words and onto the bus, one volume per cycle, before it writes the reset values
of the port registers. The run bit of the host link in ``cfg``
(``link_enable``) stays low until both are done, which the testbench measured
as 65 cycles after ``rst_core_por`` falls. The first SPI write after the reset
needs 56 SCK periods, so none can meet the sweep. A core soft reset does not
reach the register unit, so it leaves the offsets as they are.

Report queues
~~~~~~~~~~~~~

Each engine has its own queue of four 106-bit stages in flip-flops, the last of
which registers the report bus on arrival. A stage loads only from the one
behind it, and a report moves up by one stage in every cycle in which the stage
ahead is free or is being emptied. The head stage holds the report that the
sequencer is writing and is emptied in the fifth cycle of its operation.
Reports of one engine in consecutive cycles are taken like any others.

The queues are in flip-flops because LUTs are the scarce resource. One queue of
eight reports in LUT RAM would need a LUT per bit to merge the two buses (106)
and 106 LUTs for the RAM itself (27 DPR16X4), which alone would take most of
the unit's allowance of a tenth of its release 1.0 logic cells. The two
flip-flop queues need 848 flip-flops and no LUT for their data.

The depth follows from the engine and from the time that a report spends in
its queue:

* A port's reports are at least 65 cycles apart. A command reports at most
  once, the first PI word of the port's next command is at least 65 host
  words in, and the engine reads at most one host word per cycle.
* A report leaves its queue at most 57 cycles after its strobe. Alone it
  takes ten cycles, one into the arrival stage, three to the head stage, one
  to start and five to the end of its fifth cycle. The engines take turns when
  both have a report waiting, so a report behind three of its own engine waits
  for at most seven reports of six cycles. Reads and clears go first, but SPI
  transactions are at least 490 cycles apart at 10 MHz, so at most one of them
  (two cycles) meets a report. An error log entry that has already started
  delays the first report by at most three cycles. That gives
  10 + 7 x 6 + 2 + 3 = 57 cycles.

A fifth report of one engine comes from a port that already has a report in
the four stages, and that report is at least 65 cycles older and therefore
gone. Four stages per engine never overflow, and the two queues together hold
at most eight reports. A report is counted one cycle after it leaves its
queue, so within 58 cycles of its strobe. The testbench asserts in every cycle that no report arrives at a full
queue and that every report leaves its queue within 57 cycles, while its
stimulus keeps each port's reports at least 65 cycles apart.

Log sequencer
~~~~~~~~~~~~~

The log sequencer runs one operation at a time, so a report and a
TAG_LOG_CLEAR write are never interleaved, and either order gives one of the
two outcomes that the interface allows.

.. list-table:: Log sequencer operations
   :header-rows: 1

   * - Operation
     - Cycles
     - Steps
   * - count or entry read
     - 1
     - read the count of the addressed port, and for an entry word start a
       RAM read that returns zero unless the entry is below min(count, 4)
   * - clear
     - 2
     - compare the count with bits 15 to 0 of the write, write zero if they
       are equal
   * - report
     - 6
     - read the count, write the four entry words if the count is below four,
       write the count plus one, saturating at 0xFFFF

Reads go first, then clears, then reports. The count is written in the last
cycle of an operation, so the next one always reads the new value, and an
entry becomes valid only when all four of its words are in the RAM. A clear
leaves the entry words in place, because every entry at or above the count
reads zero. A report starts only while the error log is idle, and while a
report waits or is written the error log grants no new entry. A copy or offset
write takes the next cycle in which neither log writes the RAM.

MDIO master
-----------

The master sends clause 22 frames of 32 preamble ones, start, opcode, PHY and
register address, turnaround and 16 data bits. MDC is clk_core divided by 36
(2.43 MHz, 206 ns high and 206 ns low) and runs only during a frame. MDIO
changes with the falling MDC edge, so it has 206 ns of setup and hold at the
PHY. In a read the master releases MDIO from the first turnaround bit. The
PHY may drive each data bit up to 300 ns after the rising MDC edge, and the
master takes it at the next rising edge through a two-flop synchronizer,
which sees the pin about 23 ns earlier. That leaves about 85 ns of margin
before board delays. Between frames MDIO is released and the board pull-up
holds it high.

PHY_RESET resets to 1, so the PHYs stay in reset until software clears bit 0.

Reload and the golden image
---------------------------

A write of 0x5AFEB007 to RELOAD drives reload_n low for 128 cycles (1.46 us),
which makes the device reconfigure from the configuration flash through the
pin's board wiring (Pins and banks). Any other value, a write to another
address or a transaction that ends early has no effect.

The flash holds two images. The golden image sits at address 0 and is loaded
at every power-up. Its bitstream sets the next boot address to the update
image (ecppack --bootaddr), so a keyed reload from the golden image starts
the update image. The update image's bitstream sets the next boot address back
to 0, so a keyed reload from the update image, or a power cycle, returns to
the golden image. A field update that loads but does not work therefore
cannot strand the shelf, because a power cycle brings back the golden image.
The management processor reads VERSION bit 0 to see which image runs. The two
images are built from the same sources with UPDATE_IMAGE set to 0 and 1.

Resources and timing
--------------------

The unit alone was synthesized with yosys (synth_ecp5) and placed and routed
with nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context at the
116.7 MHz core target, on seeds 1, 2 and 3 (``OOC_UNITS=reg_unit
scripts/ooc.sh``). The release 1.0 column is commit 8d06409 and the release
1.1 column is d035099. The run record is Register unit alone, before and after release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Budget
   * - LUTs and carry halves (TRELLIS_COMB)
     - 2,476
     - 2,703
     - 2,723 (a tenth above release 1.0)
   * - LUT RAM (TRELLIS_RAMW)
     - 0
     - 4
     -
   * - flip-flops
     - 2,934
     - 4,149
     -
   * - block RAMs (DP16KD)
     - 4
     - 4
     - 4
   * - clk_core Fmax, seeds 1, 2, 3
     - 158.9, 162.9, 163.4 MHz
     - 156.4, 154.3, 153.4 MHz
     - 116.7 MHz

The block RAMs hold the counts, the last LFSR values, the LFSR decode ROM,
and the error log with the port register copy, the offsets and the tag-error
log. Before packing, yosys gave the release 1.0 counters about 1,200 LUTs, the
error log 680, the register file and read path 420, the SPI slave 90 and the
MDIO master 80, and release 1.1 adds about 180 LUTs in the log sequencer and
its queues. The worst path (6.39 ns on seed 1) runs from a block RAM output
through one LUT into a register, and 4.10 ns of it is the RAM's clock to
output. Out of context the inputs and outputs are unconstrained and the
placement is compact, so the figures will be worse in the full design. The
nextpnr report covers setup only, and hold was not analysed.

Verification
------------

The unit testbench (Verilator, tb/unit/regs) drives the pins through a
behavioural SPI master at 10 MHz with a 45/55 duty cycle and the assumed pad
and trace delays of the budget table. The master takes each MISO bit at
47.3 ns after the previous SCK edge, the latest point the budget allows, and
checks that it has not changed by its own edge. Each transaction starts at a
random phase to the core clock. The testbench checks the following:

* the reset value and access type of every register, range checks, unused
  addresses and transactions cut short,
* the soft reset and retrain pulses, and RELOAD with the right key, two wrong
  ones, the key at another address and a key write cut short, with the
  reload_n pulse width,
* all 148 counters against a reference count, with sparse pulses,
  ecc_corrected in every cycle, and every counter in every cycle under back
  to back counter reads, reads while counting against the exact count at the
  snapshot point given above, and a wrap past 2^32,
* the error log with all framers at once, round-robin order, overflow,
  popping an empty log, entries arriving while it is read and entries
  withdrawn before and in their transfer cycle,
* MDIO writes and reads against a PHY model that answers 300 ns after MDC,
  with checks of the MDC period, high and low times, setup and hold and bus
  contention, and reads whose bit 15 differs from bit 0 of the read before,
  so that a shift that starts a bit late is seen,
* the offsets: zero after power-on, every one written and read back, writes
  beside the offset page, the bus write of each SPI write and its time after
  the last SCK edge, the sweep against an engine model that starts from
  random values, the link held off until the sweep is done, a soft reset that
  leaves them, and a second power-on reset after they were written,
* the tag-error log against a model of the interface rules: the empty log,
  a log filled past four with the count read after each error, both engines
  in one cycle, one engine in consecutive cycles, stale, matching and empty
  clears, bursts of four reports per engine beside error log entries and
  port register writes, 3,000 cycles of random reports at the highest rate
  that the engines allow with count reads in between, saturation at 0xFFFF,
  a report in every cycle from three before to three after its port's clear,
  and the count and entries after a power-on reset,
* in every cycle, that no report arrives at a full queue, that a report
  leaves its queue within 57 cycles, and that no count moves before all four
  words of its entry are in the RAM.

It runs with random initial values in every flop and memory, on seeds 1 to 4,
and again with the metastability model of ``cdc_sync``. A script plants
sixteen faults in copies of the RTL and requires the testbench to fail on
each.
A shorter pause around an inserted counter read was tried as a fault and is
equivalent, for the reason given under Statistics counters. A four-state run
in Icarus checks that no output is unknown after reset.

Not checked: the unit in the full design's timing, the real pad and board
delays, a PHY or SPI master other than the models, the boot address
arrangement on a device (the images were never loaded on a device) and gate-level
simulation. The report spacing of at least 65 cycles per port is the
engine chapter's figure, and the testbench keeps to it in its stimulus rather
than taking it from the engine RTL.
