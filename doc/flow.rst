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
     - ``read_slang -D SYNTHESIS``, ``synth_ecp5``
     - the synthesis report finds no error
   * - ``pnr``
     - ``scripts/pnr.sh`` on the committed seed and three others
     - every clock and hold met on the committed seed and one more
   * - ``icarus``
     - Yosys elaboration, ``iverilog -g2012``, ``vvp``
     - no control output unknown after the power-on reset, ID reads back
   * - ``netlist-smoke``
     - ``read_json``, ``write_verilog``, the Verilator testbench
     - one model for every cell, and every test in ``NETLIST_TESTS`` passes
   * - ``bitstream``
     - ``pnr-staged``, update synthesis and routing, ``scripts/bitstream.sh``
     - both images packed, sized and carrying their boot addresses
   * - ``ooc``
     - ``scripts/ooc.sh``, ``nextpnr-ecp5 --out-of-context``
     - every unit meets its clock targets
   * - ``synth-staged``, ``pnr-staged``
     - ``scripts/stage.py`` around ``synth`` and ``pnr``
     - as ``synth`` and ``pnr``

The rules of ``icarus``, ``netlist-smoke``, ``bitstream``, ``ooc`` and the
staged targets are in ``scripts/flow.mk``.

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
the same Verilator command as for the RTL. The cells take their models from
three places.

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - ``LUT4``, ``PFUMX``, ``L6MUX21``, ``CCU2C``, ``TRELLIS_FF``,
       ``TRELLIS_DPR16X4``
     - the installed ``ecp5/cells_sim.v``, read where it lies
   * - ``DP16KD``
     - none with behaviour (see below)
   * - ``EHXPLLL``, ``IDDRX1F``, ``ODDRX1F``, ``DELAYG``, ``IDDRX2F``,
       ``ODDRX2F``, ``ECLKSYNCB``, ``CLKDIVF``, ``DELAYF``
     - ``tb/ecp5``
   * - ``$_TBUF_`` (MDIO)
     - the installed ``simcells.v``

The installed ``cells_sim.v`` reads ``cells_ff.vh`` and ``cells_io.vh``
twice, once directly and once through ``common_sim.vh``, which defines 33
modules twice. The flow sets ``NO_INCLUDES`` to leave both copies out, since
no cell of the netlist needs them. Before the build, the flow lists the cell
types of the netlist from the JSON and counts the module definitions in the
preprocessed sources (``verilator -E``). Every module must be defined exactly
once, and every cell type must have a definition that contains an ``always``
or ``assign`` statement, or the target fails. The installed library defines
``DP16KD`` with its parameters and ports only, and a netlist whose block RAMs
all read zero cannot pass the testbench, so ``netlist-smoke`` fails on this
rule until ``DP16KD`` has a behavioural model. The netlist uses it in 36-bit,
18-bit, 9-bit and 9-to-18-bit modes, without output registers and with
NORMAL and READBEFOREWRITE write modes. The
tests in ``NETLIST_TESTS`` (default ``spi_registers``) then run one after
another, and each must print its ``PASS`` line within an hour. The netlist
keeps the top-level names ``rst_rx``, ``rst_tx``, ``rst_core``,
``rst_link_rx`` and ``rst_link_tx``, which the testbench probes.

Golden and update images
------------------------

The configuration flash holds two images. The golden image is loaded at every
power-up, and its next boot address is the update image, so a keyed write of
RELOAD, which pulls PROGRAMN low, starts the update. The update image names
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
golden image is the committed seed of ``pnr``. ecppack runs without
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

The update run must also show no problem in ``scripts/pnr_report.py``. The
report's rule of a second passing seed does not apply to it.

Out-of-context timing
---------------------

``scripts/ooc.sh`` synthesizes each core unit alone and places and routes it
with ``nextpnr-ecp5 --out-of-context``, every unit as its own process. The
clock targets are a third above the real clocks and are set in a pre-pack
file under ``constraints/ooc``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clocks and targets
   * - ``pi_engine``, ``packetizer``, ``resp_framer``, ``request_engine``,
       ``cmd_parser``, ``reg_unit``
     - ``clk_core`` 116.7 MHz
   * - ``reorder_slice`` (read side)
     - ``clk_core`` 116.7 MHz
   * - ``mac_port_logic``
     - ``clk_rx`` and ``clk_tx`` 166.7 MHz, ``clk_core`` 116.7 MHz
   * - ``link_train``, ``link_decoder``, ``link_piece``
     - ``clk_link_rx`` 200 MHz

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
cell library, ``SYNTH_DEFINES`` and the Yosys version. ``pnr-staged`` stamps
the netlist, the LPF, ``scripts/pnr.sh``, the seeds and the nextpnr version,
with the routed configurations as outputs. A matching stamp only touches the
products, so that make's date rules see them as current.

Not covered
-----------

* The four-state run starts from the elaborated RTL, not from the RTL text,
  so a difference between slang's and another simulator's reading of the
  source is not seen. Only one stimulus is run, with the link untrained and
  no Ethernet traffic.
* The netlist smoke test has no timing, and the fabric models start every
  flip-flop at its set or reset value (REGSET), as the configuration does.
* The boot addresses are checked in the bitstream. Loading, reload and
  fallback on a device are not.
* That ``UPDATE_IMAGE`` reached the update image is inferred from its
  configuration differing from the golden one. VERSION is not read back
  from the update netlist.
