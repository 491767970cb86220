Implementation flow
===================

The image is built from the checkout and the installed tools alone. Yosys
(``read_slang`` and ``synth_ecp5``) synthesizes ``rrs_top``, nextpnr-ecp5
places and routes it on the LFE5U-85F (speed 8, CABGA554) with
``constraints/rrs.lpf``, and ecppack writes the golden and update images.
Beside that main line, the flow runs the units alone out of context, the
elaborated RTL in a four-state simulator and the synthesized netlist in the
top-level testbench. Every product goes to ``build/``, and every check writes
``PASS`` or ``FAIL`` with its log to ``build/results``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Target
     - Command
     - Accepted when
   * - ``synth``
     - ``read_slang -D SYNTHESIS --keep-hierarchy``, ``synth_ecp5``
     - the synthesis report finds no error
   * - ``pnr``
     - ``scripts/pnr.sh`` on the committed seed and three others
     - every clock, hold and crossing bound met on the committed seed and
       one more
   * - ``icarus``
     - Yosys elaboration, ``iverilog -g2012``, ``vvp``
     - no control output unknown after the power-on reset, ID reads back
   * - ``netlist-smoke``
     - ``read_json``, ``write_verilog``, the Verilator testbench
     - one model for every cell, and every test in ``NETLIST_TESTS`` passes
   * - ``bitstream``
     - the committed seed's staged routing, update synthesis and routing,
       ``scripts/bitstream.sh``
     - both routings meet every clock and hold, both images packed, sized
       and carrying their boot addresses
   * - ``ooc``
     - ``scripts/ooc.sh``, ``nextpnr-ecp5 --out-of-context``
     - every unit meets its clock targets
   * - ``synth-staged``, ``pnr-staged``, ``update-synth-staged``,
       ``update-pnr``
     - ``scripts/stage.py`` around synthesis, ``scripts/pnr_stage.sh``
       around each seed's routing
     - as ``synth`` and ``pnr``

The rules of ``icarus``, ``netlist-smoke``, ``bitstream``, ``ooc`` and the
staged targets are in ``scripts/flow.mk``.

Synthesis hierarchy
-------------------

``read_slang --keep-hierarchy`` elaborates every module on its own, and
``synth_ecp5`` then flattens all modules except those that carry the
``keep_hierarchy`` attribute. The Makefile sets it on the modules named in
``KEEP_UNITS``: the link receive units (``link_decoder``, ``link_piece``,
``link_train``), ``link_tx``, ``reorder_slice``, and the MAC units
(``mac_rx``, ``mac_tx``, ``mac_tx_buffer``, ``mac_rx_fifo``) with every
``cdc_fifo``, and inside ``link_piece`` the payload CRC (``piece_crc``) and
the staged ECC encoder (``ecc_check_staged``). ABC maps a flat design against
its single deepest path, so on the flat netlist it deepened the short paths
of the fast clocks toward the depth of the core. For the same reason the CRC
loop and the ECC parts are kept apart from the piece checks, whose deepest
parity trees would otherwise set the depth of theirs. The core units stay flattened, because keeping them too
added about 12% to the LUT count and did not shorten clk_core's paths. A kept
module keeps its ports, so no logic is shared or removed across its edge.

The checks that search the netlist for a cell by name open the kept modules
first, so they see the same names on a flat or a hierarchical netlist.

Release
-------

``make release`` runs every stage from one checkout and prints one verdict
per stage from ``build/results``. It removes the earlier verdicts, runs the
content-stamped synthesis once, and then runs its stages in two waves so that
each has its own cores:

1. place and route on the four seeds with the report check (``pnr-check``),
   the update image's routing, the netlist smoke test and the continuous
   integration set;
2. the model check, the out-of-context runs, the rate runs, coverage, the
   four-state run and the RGMII receive budget of the committed seed.

The images are packed last, from the golden routing of the committed seed
and the update routing. Every stage runs even when an earlier one fails, and
the release fails if any verdict is missing or is a ``FAIL`` that
is not listed in ``tests/known_misses.txt``.

Floorplan
---------

``constraints/floorplan.py`` runs in nextpnr before placement and puts every
block RAM on a fixed site. It also fixes the clock buffer of
``rgmii_rxc[4]`` on TDCC3, because that pin reaches a buffer only through
general routing and the port's input delay is derived for the route to
TDCC3 (RGMII MAC, Receive routes). The logic is not constrained. HeAP places it after
its RAMs and pins, and it cannot legalise a carry, wide-multiplexer or LUT-RAM
cluster whose cells fall on both sides of a region edge, which rules out
region constraints drawn along the instance hierarchy.

The LFE5U-85F has four EBR rows of 52 sites (rows 22, 46, 70 and 82 of the
die). The sites are given out as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Unit
     - Row
     - Sites
   * - MAC and parser of port n
     - 22
     - the six sites 6n to 6n+5 from the left, under the port's pins
   * - reorder slices 0 to 3
     - 70 and 82
     - five adjacent sites in each row, left half, in slice order
   * - reorder slices 4 to 7
     - 70 and 82
     - five adjacent sites in each row, right half, in slice order
   * - host link tag table
     - 70 and 82
     - the two leftmost sites of each row, next to bank 6
   * - engines 0 and 1
     - 46
     - nearest to columns 31 and 95
   * - request engine, register unit
     - 46
     - nearest to columns 60 and 75
   * - host link event FIFO
     - 46
     - nearest to column 42, between the link and the request engine

Each engine's slices are in its own half, and the write bus gives each half
its own copy (Host link, "Write bus and event path"), so no bus net crosses
the die. The event FIFO is kept away from the link pins, because the deskew,
the piece checks and the first slices already crowd the routing of the lower
left. Its RAM is written from the last of the event path's four registers.

Place and route report
----------------------

``scripts/pnr_report.py`` judges each seed of ``make pnr`` on the last timing
report after routing in its ``nextpnr.log``, on its ``report.json`` and on the
``routed.sdf`` that ``scripts/pnr.sh`` writes. A seed is met when every clock
reaches its frequency in the clock plan, every clock has a positive worst hold
slack and every cross-domain delay is within the bound of its clock pair.
``make pnr`` passes when the committed seed and at least one other seed are
met. The committed seed is ``SEED`` in the Makefile, 3, and ``SEEDS`` adds
the first three others of 1 to 5, so seeds 3, 1, 2 and 4 are routed. A figure that is missing or cannot be parsed fails the seed, and so does
a clock pair that has no bound. Each run of nextpnr is stopped after
``PNR_TIMEOUT`` seconds (3,600 by default), because a seed whose router does
not converge keeps gaining overused wires for hours. A stopped seed has no
routed figures and fails.

nextpnr prints a hold path only when it fails and gives no hold slack in its
JSON report, so the report computes the slack itself. For every register input
in the detailed net timings it takes nextpnr's shortest data arrival and
subtracts the route of the capturing clock's last net and the pin's hold time,
both read from the SDF. When the launching and capturing clocks trace back
through cell arcs to one root, as a clock and a LUT-delayed copy of it do, the
shortest launch delay and the longest capture delay from that root are added
as well, because nextpnr counts only the cell delays between such clocks and
misses the violation. Paths between unrelated clocks are left to the crossing
bounds. The worst slack of each capturing clock is printed, and the seed fails
on a clock without a figure, a slack at or below zero, or a nextpnr hold path
whose slack differs from the report's by more than 0.01 ns.

Clock-crossing bounds
~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 does not time paths between unrelated clocks, but it prints the
longest path of each clock pair (``Max delay``), from the launching clock
edge to the capturing cell with setup included. The report holds that delay
against the bound of the pair.

A Gray-coded pointer stays valid while its bits arrive less than one source
period apart (RGMII MAC, Clock crossings), and because every bit's delay lies
between zero and the longest delay, the longest delay bounds the skew. A
``cdc_fifo`` flush also needs its request flag, one synchronizer stage ahead
of the cleared pointer, to land within one destination period of it (Clocks
and resets, Clock-crossing library), so ``cdc_fifo`` pointers are held to the
shorter of the two periods. Levels, pulses, handshakes and reset releases are
held to one destination period, because their latencies are counted in
destination cycles from the first synchronizer stage. The log gives only the
worst path of a pair, so a pair that carries several crossings is held to the
tightest of their bounds.

In the table, ``clk_rx[n]`` stands for each of the eight receive clocks, and
the unclocked start points are input pins and PLL lock outputs.

.. list-table::
   :header-rows: 1
   :widths: 18 18 50 14

   * - From
     - To
     - Crossings
     - Bound (ns)
   * - ``clk_rx[n]``
     - ``clk_core``
     - committed pointer, clear acknowledge and ``rst_rx``, statistics events
     - 8.00
   * - ``clk_core``
     - ``clk_rx[n]``
     - read pointer, clear request, port MAC address, soft reset
     - 8.00
   * - ``clk_core``
     - ``clk_tx``
     - commit shadow, TX control, soft reset
     - 8.00
   * - ``clk_tx``
     - ``clk_core``
     - consumed pointer, TX buffer status, statistics events
     - 8.00
   * - ``clk_core``
     - ``clk_link_rx``
     - issue FIFO, piece event FIFO return, tag table reset, soft reset
     - 6.67
   * - ``clk_link_rx``
     - ``clk_core``
     - piece event FIFO, issue FIFO return, link status levels
     - 6.67
   * - ``clk_link_rx``
     - ``clk_link_tx``
     - request FIFO, trained flag
     - 6.67
   * - ``clk_link_tx``
     - ``clk_link_rx``
     - request FIFO return
     - 6.67
   * - ``clk_core``
     - ``clk_link_tx``
     - epoch, soft reset
     - 6.67
   * - ``clk_osc``
     - ``clk_core``
     - clock monitor flags, power-on reset
     - 11.43
   * - ``clk_osc``
     - ``clk_tx``, ``clk_rx[n]``
     - power-on reset
     - 8.00
   * - ``clk_osc``
     - ``clk_link_rx``, ``clk_link_tx``
     - power-on reset
     - 6.67
   * - ``clk_rx[n]``, ``clk_link_rx``
     - ``clk_osc``
     - clock monitor beat
     - 40.00
   * - unclocked
     - ``clk_core``
     - SPI and MDIO input pins, PLL locks
     - 11.43

Check of the report
~~~~~~~~~~~~~~~~~~~

``make pnr-report-check`` is part of ``make test`` and takes about 75 s. It
runs the report on a small design, ``tests/cases/pnr_report/crossing_top.sv``,
which has the clock and reset structure of ``rrs_top`` (``clocks``,
``reset_ctrl`` and both edge clock dividers) and the issue, request and piece
event FIFOs, a ``cdc_handshake``, a ``cdc_pulse`` and the SPI pin synchronizer
on the same clock nets and pins. ``scripts/pnr_report_check.sh`` synthesizes
it, routes it with ``scripts/pnr.sh`` on seeds 1 to 4 and requires the report
to pass. It then requires the report to fail on altered copies of seed 1 and
on ``hold_top.sv``, whose ``clk_core`` is ``osc_clk`` delayed through eight
LUTs. The last cases route ``rgmii_top.sv``, the eight receive ports of
``rrs_top`` with their I/O cells on the same pins, and run the RGMII receive
budget on it (RGMII MAC, Receive routes).

The results below are from ``make pnr-report-check`` at commit 1da62e5, and
those of ``rgmii_top`` from the same target on the commit that holds this
text, where port 4 has 88 taps of input delay and the other ports 39. Seed 1
of ``rgmii_top`` is routed with the floorplan, which fixes the port 4 buffer
on TDCC3, and the TDCC1 route that nextpnr picks for it without the
floorplan is bound by ``tests/cases/pnr_report/rgmii_dcca.py``. The port 4
figures are the same as at commit 6d76ff2, where the two routes were made the
other way round.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Runs
     - Result
   * - seeds 1 to 4
     - every seed met, the longest crossing 2.64 ns (``clk_osc`` to
       ``clk_rx[0]``, seed 1) against 8.00 ns, the worst hold slack 0.41 ns
   * - seed 1 with the ``clk_link_rx`` to ``clk_core`` delay raised from
       1.38 to 7.20 ns
     - ``crossing clk_link_rx -> clk_core 7.20 ns exceeds its bound of 6.67
       ns``, the committed seed fails
   * - seed 1 with a ``clk_core`` hold violation of -0.05 ns added to the log
     - fails on the violation and on its slack, against 0.41 ns from the
       report
   * - seed 1 without ``routed.sdf``, and without the ``clk_link_tx``
       endpoints in ``report.json``
     - fails on the missing SDF and on the missing ``clk_link_tx`` figure
   * - ``hold_top``, seed 1
     - ``clk_core`` hold slack -3.78 ns from ``clk_osc``, which nextpnr does
       not report
   * - ``rgmii_top``, seed 1, the port 4 buffer on TDCC3 by the floorplan
     - every port passes, port 4 on general routing (1.47 ns) with 0.58 ns
       setup and 0.38 ns hold margin
   * - ``rgmii_top``, seed 1, the port 4 buffer bound to TDCC1
     - ports 0 to 3 and 5 to 7 pass, port 4 is reported on general routing
       (0.57 ns) and fails setup by 0.12 ns
   * - the TDCC3 design with port 4 at 39 taps in the routed netlist
     - fails on the general route of port 4 and on -0.84 ns of hold margin
   * - the TDCC3 design without the ``rgmii_rxc[3]`` route, with 1.50 ns
       added to the ``rgmii_rxc[2]`` route, and without the DEL_VALUE of
       ``rgmii_rxd[5]``
     - fail on the incomplete route of port 3, on -1.12 ns of hold margin on
       port 2 and on the missing input delay of port 1

Four-state run
--------------

Icarus Verilog 13 cannot read the RTL. It rejects packed and unpacked array
parameters, ``inside``, assignment patterns with member names and some
accesses to struct members. Yosys
therefore elaborates ``rrs_top`` with ``read_slang -D SYNTHESIS`` and
``proc`` alone, without optimisation or technology mapping, and writes it as
Verilog to ``build/icarus/rrs_top_elab.v``. Every register, its reset and its
initial value keep their RTL meaning, and the ECP5 primitives stay as
instances that the models in ``tb/ecp5`` fill. Yosys's ``simlib.v`` supplies
the internal cells that ``write_verilog`` leaves as instances (``$bwmux``).
Because ``SYNTHESIS`` is defined, the simulation assertions of the RTL are
not part of this run.

The testbench ``tb/icarus/tb_four_state.sv`` drives the pins as follows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Stimulus
   * - ``osc_clk``
     - 25 MHz
   * - ``rgmii_rxc[n]``
     - 125 MHz, first edge at 3.1 + 0.9 n ns
   * - ``rgmii_rx_ctl``, ``rgmii_rxd``
     - low (idle)
   * - ``link_rx_clk``
     - 300 MHz, running
   * - ``link_rx_frame``, ``link_rx_data``
     - low (IDLE code, no training pattern)
   * - ``spi_cs_n``, ``spi_sck``, ``spi_mosi``
     - idle (CS_N high), then reads of ID and VERSION
   * - ``mdio``
     - pull-up only

The checked window opens when ``rst_core_por``, ``rst_core``, ``rst_tx``,
``rst_link_tx`` and all eight ``rst_rx`` have fallen, which must happen
within 20 us. ``rst_link_rx`` is not waited for, because the link does not
train on an idle lane. From then on the control outputs (``rgmii_txc``,
``rgmii_tx_ctl``, ``link_tx_clk``, ``link_tx_frame``, ``mdc``,
``phy_reset_n``, ``spi_miso``, ``reload_n`` and ``mdio``) must never be X
or Z. Each value is judged 1 ps after it changes, and all of them once per
nanosecond, so a zero-delay race inside one time step does not count. The
pull-up means that ``mdio`` fails only when it is driven with an unknown
value or enable. The data buses ``rgmii_txd`` and ``link_tx_data`` are not
checked. Two microseconds after the release the testbench reads ID over SPI
(mode 0, 10 MHz) and expects 0x52525331, then reads VERSION and expects bit 0
clear (set when the run is given ``+update_image``). The window closes 10 us
later.
At least 1,000 rising edges of ``rgmii_txc[0]`` and of ``link_tx_clk`` must
have been seen. The run passes when the log has ``PASS tb_four_state`` and
no line that starts with ``ERROR``.

Netlist smoke test
------------------

Yosys writes the synthesized netlist (``build/synth/rrs_top.json``) as
Verilog, and the top-level testbench of ``tb/top`` is built around it with
the Verilator options of the RTL build, apart from the C++ optimisation and
the job count. The cells take their models from three places.

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - ``LUT4``, ``PFUMX``, ``L6MUX21``, ``CCU2C``, ``TRELLIS_FF``,
       ``TRELLIS_DPR16X4``
     - the installed ``ecp5/cells_sim.v``, read where it lies
   * - ``DP16KD``, ``EHXPLLL``, ``IDDRX1F``, ``ODDRX1F``, ``DELAYG``,
       ``IDDRX2F``, ``ODDRX2F``, ``ECLKSYNCB``, ``CLKDIVF``, ``DELAYF``
     - ``tb/ecp5``
   * - ``$_TBUF_`` (MDIO)
     - the installed ``simcells.v``

The installed ``cells_sim.v`` defines ``DP16KD`` with its parameters and
ports only, so a netlist built on it reads zero from every block RAM. The
flow therefore reads a copy of ``cells_sim.v`` without that module
(``build/netlist/cells_sim_fabric.v``, made by ``awk``), and
``tb/ecp5/DP16KD.sv`` takes its place. The installed file also reads
``cells_ff.vh`` and ``cells_io.vh`` twice, once directly and once through
``common_sim.vh``, which defines 33 modules twice. The flow sets
``NO_INCLUDES`` to leave both copies out, since no cell of the netlist needs
them. Before the build, the flow lists the cell types of the netlist from the
JSON and counts the module definitions in the preprocessed sources
(``verilator -E``). Every module must be defined exactly once, and every cell
type must have a definition that contains an ``always`` or ``assign``
statement, or the target fails. Reading the unfiltered ``cells_sim.v`` fails
this rule with ``module DP16KD is defined 2 times``.

The build also sets ``NETLIST``, under which the testbench takes the
controller's reset outputs in place of the units' own reset copies, because
the flattened netlist has no unit scopes to probe. The tests that time an
access from those copies (reset_rx, reset_core) are not in
``NETLIST_TESTS``.

When synthesis keeps the link, reorder and MAC units as modules of their own,
the netlist defines those modules as well as the top level. Cells whose type
is one of them are left out of the list of cells to be modelled, and so is
``$scopeinfo``, which only names a flattened scope and which
``write_verilog`` leaves out.

The netlist gives about 175 MB of C++. The build uses ``NETLIST_JOBS`` jobs
(default 3), compiles the fast code at ``-O1`` and the constructors at
``-O0``, and passes no ``-O`` in ``CFLAGS``. The RTL build passes ``-O2`` in
``CFLAGS``, which comes after ``OPT_FAST`` and ``OPT_SLOW`` on the compiler
line, so all of its code is compiled at ``-O2``. On the flattened netlist
that made the build take about an hour, most of it in the compiler. The build
writes its wall-clock time to ``build/netlist/build_time.txt``, and the
target prints that line before the tests.

The tests in ``NETLIST_TESTS`` (default ``spi_registers`` and
``short_frames``) then run two at a time through ``tb/top/run.py``, and each
must print its ``PASS`` line within an hour. The target prints the time of
each test and of the whole run. ``short_frames`` sends reads on every port
in every mode, so it takes data through the host link, the reorder slices,
both engines and packetizers, the framers and the MACs. The netlist keeps
the top-level names ``rst_rx``, ``rst_tx``, ``rst_core``, ``rst_link_rx``
and ``rst_link_tx``, which the testbench probes.

.. list-table:: Netlist smoke test with kept units
   :header-rows: 1

   * - Step
     - Wall clock
   * - synthesis (``build/synth/rrs_top.json``)
     - 495 s
   * - netlist model build, 3 jobs
     - 915 s
   * - ``spi_registers`` and ``short_frames`` side by side
     - 179 s (170 s for ``short_frames``)
   * - ``make netlist-smoke`` in all, after synthesis
     - 1,108 s

The synthesis was the kept-unit synthesis of commit 3ee85f4, and the netlist
rules were those of commit 0ecb8f9 (``make netlist-smoke``). The tests ran
with their default seeds, 0x2b9d4d346bd5f21c for ``spi_registers`` and
0xf132c12480dcb979 for ``short_frames``, on the 15-thread build host at a
load of about 20. A test that fails makes the target fail. With the expected
reset value of CONTROL in ``spi_registers`` changed from 0x3 to 0x7 in a
copy of the build, the target reported ``FAIL netlist-smoke`` after 217 s.

Block RAM model
~~~~~~~~~~~~~~~

The model keeps the 18,432 bits of the block as 2,048 units of 9 bits, in
the layout that the Yosys ECP5 memory mapping assumes. A word of 9 bits or
more takes consecutive units, its lowest data bits in the lowest unit. Words
of 1, 2 and 4 bits use bits 7:0 of each unit, the lowest address in the
lowest bits, so the ninth bit of a unit is reached only at 9 bits and more.
Data enter on ``DIx[w-1:0]`` and leave on ``DOx[w-1:0]``, and the unused
output pins read zero.

.. list-table:: Port widths
   :header-rows: 1

   * - Width
     - Words
     - Address pins
     - Other low address pins
   * - 1, 2, 4
     - 16,384, 8,192, 4,096
     - ``ADx[13:0]``, ``ADx[13:1]``, ``ADx[13:2]``
     - none, ignored
   * - 9
     - 2,048
     - ``ADx[13:3]``
     - ignored
   * - 18
     - 1,024
     - ``ADx[13:4]``
     - ``ADx[0]`` and ``ADx[1]`` enable the writes of bits 8:0 and 17:9
   * - 36 (port A writes, port B reads)
     - 512
     - ``ADA[13:5]``, ``ADB[13:5]``
     - ``ADA[3:0]`` enable the four 9-bit lanes, low lane first

A width of 36 on port A makes the block pseudo dual-port. Port A then only
writes, with bits 17:0 on ``DIA`` and bits 35:18 on ``DIB``, and port B only
reads. At a read width of 36 bits 17:0 leave on ``DOA`` and bits 35:18 on
``DOB``, timed by port B, as the Yosys mapping wires them. The public
``PDPW16KD`` primitive numbers its output pins the other way round (its
``DO[17:0]`` are ``DOB``), but the netlist uses ``DP16KD`` alone.

A port acts at the rising edge of its clock (``CLKxMUX`` set to ``INV``
selects the falling edge) when ``CEx`` is high and ``CSx[2:0]`` equals
``CSDECODE_x``. A read loads the output latch. With ``WEx`` high the port
writes its enabled lanes, and the latch holds (``NORMAL``), takes the word
as it stands after the write (``WRITETHROUGH``) or the word before it
(``READBEFOREWRITE``). With ``REGMODE_x`` set to ``OUTREG``, ``DOx`` comes
from an output register that takes the latch at every clock edge with
``OCEx`` high. ``RSTx`` clears the latch and the output register. With
``RESETMODE`` set to ``SYNC`` the clear happens at a clock edge whatever
``CEx`` is, and the write of that edge is dropped, which is what the Yosys
mapping of this block assumes. With ``ASYNC`` the clear is immediate.
``INITVAL_00`` to ``INITVAL_3F`` load the block at time zero. Each holds 16
words of 20 bits, and bits 17:0 of word n of ``INITVAL_k`` are the 18-bit
word 16k + n. Memory, latches and registers start at zero otherwise.

A read on one port of bits that the other port writes at the same instant
returns the old contents in the model, because the writes are nonblocking.
The silicon does not define this case, and Yosys adds its own bypass logic
wherever the RTL depends on it.

The netlist of the current RTL has 146 block RAMs in these settings
(``make synth`` at 057bd61).

.. list-table::
   :header-rows: 1

   * - Widths (A/B)
     - Write modes
     - ``REGMODE``
     - ``RESETMODE``
     - Blocks
   * - 36/36
     - not set
     - ``NOREG``
     - ``ASYNC`` (``RSTB`` tied low)
     - 110
   * - 18/18
     - ``NORMAL``
     - ``OUTREG``
     - ``SYNC`` (``RSTB`` tied low)
     - 33
   * - 9/9, 9/18
     - ``READBEFOREWRITE``
     - ``NOREG``
     - ``ASYNC`` (``RSTB`` tied low)
     - 1 each
   * - 4/4
     - ``READBEFOREWRITE``
     - ``NOREG``
     - ``ASYNC`` (``RSTB`` tied low)
     - 1

Every block has ``CSDECODE`` ``0b000`` with the chip selects tied low,
``GSR`` ``DISABLED`` and the clocks not inverted. One block
has initial contents. The model stops the simulation with ``$fatal`` on a
width, ``REGMODE``, ``WRITEMODE`` or ``RESETMODE`` that it does not know,
and Verilator rejects any parameter that it does not declare, such as the
per-pin ``DIx``, ``ADx`` and ``DOx`` inversions.

``tb/unit/dp16kd`` tests the model against a reference array of 18,432 bits
that places every width on its own. Twelve blocks run side by side for
200 us, each with random enables, addresses, data, lane enables, resets,
output enables and chip selects on clocks of 100 MHz and 71.4 MHz whose
edges never meet, and one block with both ports on one clock. Port B first
reads every word, to check the initial contents. Every output is compared at
each falling edge of its clock, and each block must show at least 10,000
comparisons and 2,000 outputs that are not zero.

.. list-table::
   :header-rows: 1

   * - Block
     - Widths (A/B)
     - Settings
   * - ``pdp36_sync``, ``pdp36_async``
     - 36/36
     - resets on port B, ``SYNC`` and ``ASYNC``, the first with initial contents
   * - ``dp18_before``
     - 18/18
     - ``READBEFOREWRITE`` on both ports, initial contents
   * - ``dp18_shared``
     - 18/18
     - one clock, ``NORMAL`` and ``WRITETHROUGH``, resets
   * - ``dp9_before``, ``dp9_18``
     - 9/9, 9/18
     - ``READBEFOREWRITE``, initial contents
   * - ``pdp36_9``, ``pdp36_18``, ``pdp36_4``
     - 36/9, 36/18, 36/4
     - resets, output register on port B of the last
   * - ``dp1_4``, ``dp2_18``
     - 1/4, 2/18
     - ``WRITETHROUGH`` and ``READBEFOREWRITE``, initial contents
   * - ``dp18_9_outreg``
     - 18/9
     - output registers, chip selects ``0b101`` and ``0b010``, resets

``make -C tb/unit/dp16kd sim`` runs it in Verilator, ``icarus`` in Icarus
Verilog and ``faults`` plants six faults in copies of the model, one at a
time, and fails unless the testbench catches each of them: the halves of a
36-bit read swapped, the upper lane enable of an 18-bit write ignored,
``READBEFOREWRITE`` acting as ``NORMAL``, the upper half of each initial
word shifted by one bit, the lanes of a narrow read reversed and a
synchronous reset ignored.

The following are not modelled or not checked:

* The layout of the narrow widths, the data pins used below 9 bits and the
  order of the ``CSDECODE`` bits follow the Yosys mapping and the Lattice
  ECP5 memory usage guide, and are not confirmed on a device. The netlist
  uses no chip select and one block below 9 bits, the request engine's
  table of sent generations at 4/4. The model testbench places width 4
  only against widths 36 and 1.
* ``GSR`` and ``ASYNC_RESET_RELEASE`` have no effect, and an asynchronous
  reset is released at once.
* The output register takes the latch regardless of ``CEx`` and clears at a
  reset regardless of ``OCEx``. The netlist has no output registers.
* When both ports write the same 9-bit unit at one instant, one write wins
  in an order that the simulator picks. Two narrow writes to different bits
  of one unit at one instant can lose one of them.
* There is no timing, and a write and a read on different clocks are never
  closer than the ordering of simulation events.

Golden and update images
------------------------

The configuration flash holds two images. The golden image is loaded at every
power-up, and its next boot address is the update image, so a keyed write of
RELOAD, which drives reload_n low, starts the update. The update image names
the golden image as its next boot address, so a reload from it or a power
cycle returns to golden. ``ecppack --bootaddr`` writes the address into the
8-bit BOOTADDR word of tile EFB1_PICB1 (flash address bits 23 to 16) and sets
the multi-boot bit (bit 20) of control register 0.

.. list-table:: Flash layout
   :header-rows: 1

   * - Address
     - Content
     - VERSION bit 0
     - Next boot address
   * - 0x000000
     - golden image
     - 0
     - 0x400000
   * - 0x400000
     - update image
     - 1
     - 0x000000

An uncompressed LFE5U-85F image has 1,927,725 bytes of configuration frames,
and each EBR with initial contents adds 2,318 bytes. With all 208 EBRs the
image is 2,409,869 bytes, well inside the 4 MB slot, so the flash must hold at
least 64 Mbit. The update image is a synthesis of its own with
``-G UPDATE_IMAGE=1`` on ``rrs_top``, routed with the committed seed, and the
golden image is the committed seed of ``pnr``. The two netlists differ only in
the INIT of the LUT behind VERSION bit 0 (Register unit, Ports), so that one
seed places and routes both alike. On seed 3 of 63b3fc6 the two
configurations differed in that LUT's INIT word alone, and
``scripts/bitstream.sh`` says whether that holds. ecppack runs without
``--freq`` and ``--spimode``, so the device reads the flash at its default
master clock in standard SPI mode.

``scripts/bitstream.sh`` refuses a routing run that failed or did not finish,
and an update configuration equal to the golden one. It then checks each
packed image:

* size between 1,900,000 and 2,420,000 bytes, and no larger than one slot,
* read back with ``ecpunpack``, the multi-boot bit set in control register 0,
* the BOOTADDR word equal to the expected address (an absent word reads as
  zero),
* against a pack of the same configuration without ``--bootaddr``, no
  difference in the read-back other than the BOOTADDR line, and the
  multi-boot bit clear in that pack.

Before packing, ``scripts/bitstream.sh`` reads the golden and the update
routing each alone with ``scripts/pnr_report.py`` and refuses either unless
it meets every clock and hold with no problem. The report's rule of a second
passing seed does not apply to a single run. It then computes the RGMII
receive budget of every port on each of the two routings with
``scripts/rgmii_budget.py`` and refuses to pack unless both meet it, because
port 4's receive clock reaches its buffer through general routing that
differs between the two syntheses.

Out-of-context timing
---------------------

``scripts/ooc.sh`` synthesizes each core unit alone and places and routes it
with ``nextpnr-ecp5 --out-of-context``, every unit as its own process. A unit
placed alone packs into a small region, while in the full design its
neighbours, the block RAMs and the pins pull it apart. Every clock is
therefore timed a third above its frequency, so that a unit keeps a quarter
of its period for the routing that the full design adds.

.. list-table:: Out-of-context targets
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Target
     - Target period
   * - ``clk_core``
     - 87.5 MHz
     - 11.43 ns
     - 116.7 MHz
     - 8.57 ns
   * - ``clk_rx``, ``clk_tx``
     - 125 MHz
     - 8.00 ns
     - 166.7 MHz
     - 6.00 ns
   * - ``clk_link_rx``
     - 150 MHz
     - 6.67 ns
     - 200 MHz
     - 5.00 ns

The targets are set in the pre-pack files under ``constraints/ooc``, which
``scripts/ooc.sh`` and the ``ooc`` target of ``tb/unit/request`` both read.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock file
     - Clocks and targets
   * - ``pi_engine``, ``packetizer``, ``resp_framer``, ``request_engine``,
       ``cmd_parser``, ``reg_unit``
     - ``core.py``
     - ``clk_core`` 116.7 MHz
   * - ``reorder_slice`` (read side)
     - ``core.py``
     - ``clk_core`` 116.7 MHz
   * - ``mac_port_logic``
     - ``mac_port_logic.py``
     - ``clk_rx`` and ``clk_tx`` 166.7 MHz, ``clk_core`` 116.7 MHz
   * - ``link_train``, ``link_decoder``, ``link_piece``
     - ``link_rx.py``
     - ``clk_link_rx`` 200 MHz

No unit has a raised target in these files. The protection-information
engine and the packetizer are also run against 150 MHz, and the link receive
units against 230 MHz, because their nets in the routed full design stretch
further than the third allows (Protection-information engine and response
framing, Timing and resources, and Host link, Results). Those runs are studies
made with an edited clock file, and the units pass or fail ``make ooc`` on the
figures above. The unit benches of the MAC port logic, the register unit and
the link monitor time ``clk_core`` at 7.6 ns (131.6 MHz) with their own
settings, which is stricter than the table and is not read from
``constraints/ooc``.

Out of context, the ports are not registered, so only paths from register to
register are timed. The write side of ``reorder_slice`` has none (its inputs
go straight into the EBR), and for that reason only its read side is listed.
``build/ooc/ooc.txt`` holds one row per unit and clock, with the target, the
achieved post-route frequency, the verdict, and the unit's TRELLIS_COMB and
DP16KD counts. A row without a timing line, or a unit whose synthesis or
routing fails, fails the target. nextpnr exits with an error on a missed
clock, and the table still reports its figure.

Content stamps
--------------

A build folder can outlive the checkout that made it, and a new checkout has
new file dates. ``scripts/stage.py`` therefore decides by content.
``stage.py check NAME FILE...`` exits 0 when the SHA-256 of every input and
output, in order, and the tag match what ``stage.py record`` stored in
``build/stamps/NAME``, and 1 otherwise. ``synth-staged`` stamps the RTL, the
cell library, ``SYNTH_DEFINES`` and the Yosys version, and
``update-synth-staged`` does the same for the update netlist.
``scripts/pnr_stage.sh`` keeps one stamp per seed (``pnr-seedN``, and
``update-pnr-seedN`` for the update netlist) of the netlist, the LPF,
``scripts/pnr.sh``, the floorplan script, the seed and the nextpnr version. A
seed's stamp is recorded whenever nextpnr finishes normally, with the routed
configuration as output, also when a clock misses and nextpnr exits with 1, so
a failed timing verdict does not route the seed again. A run stopped at the
time limit gets a stamp with its ``failed`` note as output and the limit in
its tag, so it is not routed again either until its inputs or the limit
change. ``make pnr`` and ``make bitstream`` therefore reuse a routing whose
inputs are unchanged, and ``make bitstream SEED=n`` routes only seed n when
its stamp is missing. A matching stamp only touches the products, so that
make's date rules see them as current.

Not covered
-----------

* The crossing bounds have been applied to routed logs of the small design
  only. Of ``rrs_top``, only the placement estimates of the first place and
  route run were read, and every clock pair in them has a bound. Only the
  worst path of each clock pair is bounded, and the skew of a Gray-coded
  pointer is bounded through its longest delay, not measured.
* nextpnr-ecp5 has no timing arc from the write clock of a LUT RAM or
  block RAM to its read data, so data written on one clock and read on
  another is not in any cross-domain delay. Its safety rests on the write
  happening no later than the pointer that announces it.
* Output paths and the skew between the SPI input pins are left to the
  interface budgets and are not bounded by the report.
* The four-state run starts from the elaborated RTL, not from the RTL text,
  so a difference between slang's and another simulator's reading of the
  source is not seen. Only one stimulus is run, with the link untrained and
  no Ethernet traffic.
* The netlist smoke test has no timing, and the fabric models start every
  flip-flop at its set or reset value (REGSET), as the configuration does.
* The boot addresses are checked in the bitstream. Loading, reload and
  fallback on a device are not.
* That ``UPDATE_IMAGE`` reached the update image is inferred from its
  configuration differing from the golden one, and ``bitstream.sh`` names
  the differing INIT word without failing on other differences. VERSION is
  not read back from the update netlist.
