Clocks and resets
=================

Every clock of the sender follows from the 25 MHz board oscillator, from a
PHY receive clock or from the forwarded clock of the host link. Three of the
four PLLs are used, because 125 MHz and 87.5 MHz have no common VCO frequency
inside the 400 to 800 MHz range (the lowest is 875 MHz). ``rtl/top/clocks.sv``
holds the PLLs and ``rtl/top/reset_ctrl.sv`` the reset controller and the
clock monitors.

Clock plan
----------

=================  ==========  ======================================  ==============  ====================================================
Clock              Frequency   Source                                  Network         Users
=================  ==========  ======================================  ==============  ====================================================
``clk_osc``        25 MHz      board oscillator, LRC_GPLL0T_IN (W25)   primary         PLL C directly, PLLs A and B, reset controller
``clk_tx``         125 MHz     PLL A CLKOP                             primary         RGMII transmit, MAC transmit, TX frame buffer read
``clk_tx_shift``   125 MHz     PLL A CLKOS, 90 degrees after clk_tx    primary         TXC output cells only
``clk_rx[n]``      125 MHz     RXC of PHY n on a PCLKT pin             primary         RGMII receive, MAC receive, receive FIFO write
``clk_core``       87.5 MHz    PLL B CLKOP                             primary         parsers, framers, request engine, engines,
                                                                                       packetizers, reorder read, registers, SPI
``eclk_link_rx``   300 MHz     ``link_rx_clk`` on PCLKT6_1 (H3)        bank 6 ECLK     IDDRX2F of the 17 receive lanes
``clk_link_rx``    150 MHz     CLKDIVF of ``eclk_link_rx``             primary         deskew, decoder, ECC encoder, reorder write
``eclk_link_tx``   300 MHz     PLL C CLKOP                             bank 3 ECLK     ODDRX2F of the 6 transmit lanes
``clk_link_tx``    150 MHz     CLKDIVF of ``eclk_link_tx``             primary         link encoder
=================  ==========  ======================================  ==============  ====================================================

The SPI clock (at most 10 MHz) is oversampled in ``clk_core`` and is not a
clock net. MDC is a divided ``clk_core`` signal driven from a register.

Fourteen nets use the 16 primary clocks: ``clk_osc``, ``clk_tx``,
``clk_tx_shift``, ``clk_core``, ``clk_link_rx``, ``clk_link_tx`` and the eight
``clk_rx[n]``. This count was confirmed by place and route of a stand-in top
level that has the final port list, pins, ``clocks.sv``, ``reset_ctrl.sv``
and the I/O primitives of both interfaces. nextpnr-ecp5 promoted exactly
these 14 nets to global networks and put the two edge clocks on ECLK0 of
banks 6 and 3. It placed PLL C at EHXPLL_LR (fixed by a LOC attribute), PLL A
at EHXPLL_LL and PLL B at EHXPLL_UR.

PLL settings
------------

With CLKOP feedback the output frequency is f_in x CLKFB_DIV / CLKI_DIV and
the VCO runs at f_out x CLKOP_DIV. The phase detector runs at f_in / CLKI_DIV
and must be at least 3.125 MHz, and the VCO must stay within 400 to 800 MHz.

=====  ========  =========  =========  =========  =========  ========  ==========================
PLL    CLKI_DIV  CLKFB_DIV  CLKOP_DIV  PFD        f_out      VCO       Outputs
=====  ========  =========  =========  =========  =========  ========  ==========================
A      1         5          4          25 MHz     125 MHz    500 MHz   CLKOP 125, CLKOS 125 +90
B      2         7          8          12.5 MHz   87.5 MHz   700 MHz   CLKOP 87.5
C      1         12         2          25 MHz     300 MHz    600 MHz   CLKOP 300
=====  ========  =========  =========  =========  =========  ========  ==========================

An output is delayed from the VCO reference by CPHASE + FPHASE/8 VCO periods.
CLKOP uses CPHASE = CLKOP_DIV / 2 and FPHASE = 0 (2, 4 and 1 for PLLs A, B
and C). CLKOS of PLL A has CLKOS_DIV = 4 and CLKOS_CPHASE = 3, which is one
VCO period (2 ns) after CLKOP, or 90 degrees of the 8 ns period. The loop
filter attributes (ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1,
MFG_GMCREF_SEL 2) are the values that ecppll writes for these settings.

Timing constraints
------------------

``constraints/rrs.lpf`` gives the frequency of every clock port
(``osc_clk`` 25 MHz, ``rgmii_rxc[n]`` 125 MHz, ``link_rx_clk`` 300 MHz) and
of the generated nets ``clk_tx``, ``clk_tx_shift``, ``clk_core``,
``eclk_link_tx``, ``clk_link_tx`` and ``clk_link_rx``. nextpnr-ecp5 also
derives a constraint for every one of these nets by itself from the PLL
parameters, the ECLKSYNCB and the CLKDIVF, and it is the only constraint of
the receive edge clock, which has no top-level net name. nextpnr-ecp5 only
warns about a FREQUENCY NET whose net does not exist ("does not exist in
design, ignoring clock constraint"), so the flow must treat that warning as an
error.

No multicycle or false path is declared. nextpnr-ecp5 does not time paths
between unrelated clocks, so every crossing is covered by the rules in the
clock-crossing section below and must be checked in the routed delays.

Reset controller
----------------

Every domain has its own active-high reset, asserted asynchronously and
released synchronously by three flip-flops clocked by the domain clock. The
flip-flops start set, so a domain whose clock never runs comes up in reset.
The power-on reset is held until all three PLLs report lock and for 64
``clk_osc`` cycles (2.56 us) after that. A loss of lock on any PLL starts the
power-on reset again.

=================  ================  =====================================================================
Reset              Clock             Asserted by
=================  ================  =====================================================================
``rst_rx[n]``      ``clk_rx[n]``     power-on, SOFT_RESET bit n, clock monitor n
``rst_tx``         ``clk_tx``        power-on, SOFT_RESET bit 8
``rst_core``       ``clk_core``      power-on, SOFT_RESET bit 9
``rst_core_por``   ``clk_core``      power-on only
``rst_link_rx``    ``clk_link_rx``   power-on, SOFT_RESET bit 10, ``link_rx_reset_req``, link clock monitor
``rst_link_tx``    ``clk_link_tx``   power-on, SOFT_RESET bit 11
=================  ================  =====================================================================

The register unit gives each soft reset as a ``clk_core`` pulse. The
controller holds every request for 15 ``clk_core`` cycles, so that it reaches
the target domain whatever the phase of its clock. The controller releases the
domain reset three of the domain's own cycles after the request ends, and the
units leave reset two cycles after that (see Reset distribution).
``link_rx_reset_req`` is a level and holds ``rst_link_rx`` for as long as it
is high. ``rst_core_por`` resets the register unit, the counters, the
epoch and the engines' offset write registers, so a core soft reset does not
clear them. After every power-on reset the register unit writes zero into
all 32 reference-tag offsets of its own copy and of both engine copies, which
takes 65 ``clk_core`` cycles, and keeps the host link from training until it
is done.

A reset request is always a flip-flop output or an OR of flip-flop outputs
from different domains. Such a signal can pulse low for a moment when two of
its inputs change together, which only restarts the release count, so it is
safe as an asynchronous set. Every flip-flop behind a request belongs to that
request alone: each domain has its own replica of the power-on reset beside
its clock monitor hold and its soft-reset hold, so the whole request can be
placed next to the domain's release stages.

.. list-table:: reset_ctrl ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk_osc``, ``pll_locked[2:0]``
     - in
     - ``clk_osc``, none
     - oscillator and PLL locks (bit 0 PLL A, bit 1 PLL B, bit 2 PLL C)
   * - ``clk_rx[7:0]``, ``clk_tx``, ``clk_core``, ``clk_link_rx``, ``clk_link_tx``
     - in
     -
     - domain clocks
   * - ``soft_reset_rx[7:0]``, ``soft_reset_tx``, ``soft_reset_core``, ``soft_reset_link_rx``, ``soft_reset_link_tx``
     - in
     - ``clk_core``
     - one-cycle requests from SOFT_RESET
   * - ``link_rx_reset_req``
     - in
     - ``clk_core``
     - level from the host link (retrain)
   * - ``rst_rx[7:0]``, ``rst_tx``, ``rst_core``, ``rst_core_por``, ``rst_link_rx``, ``rst_link_tx``
     - out
     - own domain
     - domain resets
   * - ``rx_clock_running[7:0]``, ``link_rx_clock_running``
     - out
     - ``clk_core``
     - clock monitor flags for STATUS

.. list-table:: clocks ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``osc_clk``
     - in
     - oscillator pin
   * - ``clk_osc``, ``clk_tx``, ``clk_tx_shift``, ``clk_core``, ``eclk_link_tx``
     - out
     - clocks, ``clk_osc`` is the oscillator net itself
   * - ``pll_locked[2:0]``
     - out
     - lock of PLL A, B and C, not synchronized

Reset distribution
------------------

The controller's domain resets drive no logic directly. Every unit takes its
own copy of each domain reset that it uses from ``reset_copy``
(``rtl/common/reset_copy.sv``), and the MAC makes its copies itself. A copy is
two flip-flops on the domain clock. The first is set by the controller's reset
and the second by the first, so an assertion passes through both without a
clock edge, and a domain whose clock has stopped still goes into reset. The
release is synchronous and reaches the unit two domain cycles after the
controller's output falls, which is five cycles after the last request falls.
Every consumer of a domain sits behind the same number of copies, so every
consumer of a domain leaves reset on the same clock edge, and the rules given
under Reset of one domain alone hold between the units as they did with one net.

``rst_tx`` goes to all eight MACs from one controller that is placed far from
most of them. It passes a relay copy per two ports (``g_port_pair`` in
``rrs_top``) before the ports' own copies, so the long hop ends at a
flip-flop near the MACs. Its release therefore reaches the MACs four
``clk_tx`` cycles after the controller's output falls, seven cycles after the
last request. Assertion is still asynchronous through all four flip-flops.
Only MACs take ``rst_tx``, so the rule above holds for it as well. The
receive resets have no relay, because each ``rst_rx[n]`` feeds only the two
copies in its own MAC and no reset net was among the worst paths of the
receive clocks in the routed runs.

Each copy drives only its own unit, so the placer keeps it there, and the first
flip-flop is free to sit between the controller and the unit. Both hops are
timed paths of the domain clock. The copies of a domain have identical inputs,
so Yosys would merge them back into one flip-flop that drives the whole die.
Their flip-flops carry the ``keep`` attribute to prevent this.

A reset that is used in another domain comes from a copy of its own, so the
crossing path starts at a flip-flop next to its destination. In each MAC these
are ``rst_rx`` into the ``clk_core`` acknowledge synchronizer of the receive
FIFO, ``rst_tx`` into the ``clk_core`` status synchronizer of the TX frame
buffer, and ``rst_core`` into the clear of the station address flag in
``clk_rx``. The host link spans the die from bank 6 to bank 3, so it takes a
copy per block and per crossing: training, decoder, piece checks, monitor, each side of
its three FIFOs and the receive gearing synchronizer.

================  ===============================================================  ======
Domain reset      Taken by                                                         Copies
================  ===============================================================  ======
``rst_rx[n]``     MAC n receive side, MAC n ``rst_rx`` crossing                    16
``rst_tx``        MAC n transmit side, MAC n ``rst_tx`` crossing, each behind the  16
                  relay of ports 2k and 2k+1 (4 relays)
``rst_core``      MAC n core side, MAC n ``rst_core`` crossing, parser n,          42
                  framer n, engines 0 and 1, packetizers 0 and 1, request
                  engine, host link
``rst_core_por``  request engine, register unit (also the engines' offset          3
                  write registers), reset controller
``rst_link_rx``   host link                                                        8
``rst_link_tx``   host link                                                        2
================  ===============================================================  ======

The synthesized netlist must hold 182 flip-flops from ``reset_copy.sv`` (87
unit copies and 4 relays of two flip-flops), each with ``keep``, and 13
``keep`` flip-flops in the reset controller (the power-on replicas). Every
domain reset output of the controller must drive copies only, the first
flip-flop of a copy must drive only its second one, a relay must drive only
copies, and every copy of a domain must sit behind the same number of relays.
``tb/unit/cdc/reset_copies.py`` checks these figures in a synthesized netlist.

Clock monitors
--------------

A clock monitor in ``clk_osc`` watches each external clock domain
(``clk_rx[0..7]`` and ``clk_link_rx``). The monitored clock runs a 4-bit
counter without reset, so that it keeps counting while its domain is in reset,
and the top bit changes every 8 cycles (a 7.8 MHz square wave at 125 MHz),
slow enough to be sampled by ``clk_osc``. The bit crosses through two
flip-flops. A clock counts as stopped after 15 ``clk_osc`` cycles (600 ns)
without a change of that bit.

While a clock is stopped its domain reset is held asserted, which is
asynchronous and needs no edge of the stopped clock. After the clock comes
back the reset is held for 31 more ``clk_osc`` cycles (1.24 us) and then
released on the domain clock. The running flags are synchronized into
``clk_core`` for the STATUS register and follow the clock about 700 ns late.

Stopped-clock rule: a domain whose clock has stopped is held in reset, and
that reset counts as its acknowledgement in every reset handshake, so a
running domain never waits for an edge of a stopped clock to finish its own
reset.

Reset of one domain alone
-------------------------

No port accepts a transfer while the logic behind it is in reset. A ready
output is low, and a valid output is low, while its own domain is in reset.
Across a crossing, the side that stays out of reset sees the crossing stop
(ready or valid low) until both sides have been flushed.

=================  ========================================================================================
Domain reset       Effect
=================  ========================================================================================
``clk_rx[n]``      Resets the receive side of MAC n. The receive frame FIFO rewinds its write side to the
                   last complete frame, so only the frame in progress is lost and the frames already
                   stored still reach the parser. Other ports are not affected.
``clk_tx``         Resets the transmit side of all eight MACs, which share the clock. Every TX frame
                   buffer loses its contents and reports ``txb_tx_reset``, and every request that has
                   frames in a TX buffer ends with an error status.
``clk_core``       Resets the parsers, framers, request engine, engines and packetizers, and ends every
                   request without a status, so the initiator's own timeout covers it. Commands waiting
                   in the receive FIFOs and frames whose start-of-frame delimiter arrives
                   during the reset are dropped. The epoch
                   increments, and the link receiver clears its tag table, so completions of the old requests are dropped. The link monitor
                   restarts with the link down and raises it again as soon as it sees the receiver
                   trained, without a retrain, and commands get PATH_DOWN until then. The registers, counters and error log keep their values
                   (``rst_core_por``). Every crossing between the core and another domain is flushed.
``clk_link_rx``    Happens at every retrain. Resets the link receiver, training, deskew, the receiver's
                   tag table and the reorder write bus. The core sees the link go down (``link_up``
                   low), and the issue and event crossings are flushed.
``clk_link_tx``    Resets the link transmitter. Read requests in the request crossing are lost and are
                   issued again when their tag times out. The transmitter sends LINK_UP eight times
                   and no TRAIN_REQ, and the link stays up.
=================  ========================================================================================

The effect on each unit is given in that unit's own description. The
testbench resets each domain alone, in mid-traffic, and starts a transfer in
the first cycle after the reset ends. Units leave reset through their own
copies two domain cycles after the controller's output falls, so the
testbench times that cycle from a unit's copy: each port's receive MAC for
``rx_clk[n]`` and port 0's command parser for ``clk_core``.

Clock-crossing library
----------------------

Every crossing uses one of the four ``cdc_`` modules in ``rtl/common``.

=================  ====================================================================================
Module             Use and rules
=================  ====================================================================================
``cdc_sync``       A level through two flip-flops per bit, cleared asynchronously by ``rst``. Only for
                   single bits, or for values of which one bit changes at a time (Gray code).
``cdc_pulse``      A source pulse as a toggle. The source may pulse at most once per 4 destination
                   cycles. The toggle is not reset, so a source reset never gives a pulse. After a
                   destination reset the edge detector ignores the first three cycles.
``cdc_handshake``  A multi-bit value by request and acknowledge toggles, ``dst_valid`` for one cycle.
                   ``src_ready`` is low during the source reset and while a transfer is in flight. A
                   transfer already started completes after a source reset. A transfer that arrives
                   during the first three cycles after a destination reset is acknowledged and dropped.
``cdc_fifo``       Dual-clock FIFO of 2\ :sup:`ADDR_BITS` words with Gray pointers and one output
                   register, in EBR for large sizes (72 x 512 maps to two DP16KD) and in LUT RAM for
                   small ones.
=================  ====================================================================================

The ``cdc_fifo`` flush works as follows. A reset of one side sets that side's
request flag and clears its pointers at once. The other side sees the request
before the cleared pointer, because flags pass two synchronizer stages and
pointers three (the third stage holds the binary pointer). It stops, clears
its own pointers and raises its acknowledge flag, and the first side drops its
request once it sees the acknowledgement after its own reset has ended. The
acknowledgement falls when the request has fallen. Each side transfers only
while neither side shows a request or an acknowledgement. A side in reset
always shows an acknowledgement, which implements the stopped-clock rule. While
one side is held in reset the other side sees a FIFO that is full (write side)
or empty (read side), and its own resets still finish.

The run flag, full and empty of each side are registered, so that no
synchronized flag or pointer compare reaches the user's logic in the cycle in
which it is sampled. The run flag takes the other side's synchronized flags one
cycle late, which adds a stage to their path. Full and empty are compared one
cycle ahead for both outcomes of the current cycle (a transfer or none), and
the transfer selects one in the next cycle. The pointer compares therefore act
a cycle after the run flag, and the flags still arrive first. Because the
other side's pointer is seen a cycle later, the write side can wait one more
cycle before it sees space and the read side before it sees data.

``cdc_fifo`` contains a simulation assertion (outside ``SYNTHESIS``). The
synchronized pointer that the logic uses may only move forward, by no more than
the other side's pointer moved in the six cycles before. That is at most one
Gray step per destination cycle when the source moves at most once per
destination cycle, and a cleared pointer or a multi-bit change that is caught
half way shows as a backward step or a step too far. Each step is checked in
the cycle in which it reaches full or empty, against that cycle's run flag.
The assertion uses ``$error``.
Verilator stops on it, and Icarus prints a line that starts with ``ERROR``, so
a testbench run must be failed on such a line.

A zero-delay simulation samples a multi-bit value either before or after it
changes, so it never shows the mixed value of real hardware. When the macro
``CDC_METASTABILITY`` is defined, ``cdc_sync`` gives a random value for every
bit that changed within one eighth of its clock period before the edge. With
it, a binary pointer in place of a Gray pointer fails the assertion.

Clock crossings
---------------

The list holds the crossings of the units now in the repository. A unit that
adds a crossing adds its row.

===============================  ==================  ==============================  =========================================
Crossing                         From, to            Kind                            Synchronizer
===============================  ==================  ==============================  =========================================
receive frame FIFO (MAC)         rx n, core          frame FIFO, Gray pointers       ``cdc_sync`` (no reset), own flush rules
TX frame buffer (MAC)            core, tx            frame buffer, Gray pointers     ``cdc_sync`` (no reset), own flush rules
TX buffer status                 tx, core            levels                          ``cdc_sync``
TX control (stop, jump, drop)    core, tx            levels                          ``cdc_sync``
port MAC address                 core, rx n          multi-bit value                 ``cdc_handshake``
MAC statistics events            rx n or tx, core    pulses, paced                   ``cdc_pulse``
issue FIFO                       core, link rx       FIFO, 16 words                  ``cdc_fifo``
request FIFO                     link rx, link tx    FIFO, 16 words                  ``cdc_fifo``
piece event FIFO                 link rx, core       FIFO, 512 words                 ``cdc_fifo``
reorder RAM                      link rx, core       RAM, ordered by the event FIFO  none (data ages in RAM before the event)
link status levels               link rx, core       levels                          ``cdc_sync``
trained flag, epoch              link rx/core, tx    level, 2-bit value              ``cdc_sync`` (epoch read only for LINK_UP,
                                                                                     see Host link, Transmitter)
SPI and MDIO input pins          pins, core          levels, oversampled             ``cdc_sync``
status flags and PLL locks       osc/PLLs, core      levels                          ``cdc_sync``
clock monitor beats              rx n, link rx, osc  level                           ``cdc_sync``
domain resets                    osc/core, all       asynchronous assertion          three-stage release in the controller,
                                                                                     then a two-stage copy in each unit
===============================  ==================  ==============================  =========================================

Primitive models
----------------

``tb/ecp5`` holds behavioural models of the ECP5 primitives with the port and
parameter names of the Yosys cell library, for Verilator (``--timing``) and
Icarus. They are written for this project.

=============  ===========================================================================================
Model          Behaviour
=============  ===========================================================================================
``EHXPLLL``    Measures the CLKI period and generates every enabled output from the dividers and from
               CPHASE/FPHASE, with the feedback output aligned to CLKI. Outputs start at the third CLKI
               edge and LOCK rises after 16 CLKI cycles. Loss of CLKI or a period change of more than
               1% drops LOCK. Stops the simulation for a VCO or PFD outside its range. Dynamic phase,
               standby and the ENCLK pins are not modelled, and every output has a 50% duty cycle.
``IDDRX1F``    Q0 is the bit at a rising SCLK edge, Q1 the bit at the falling edge after it, both
               presented at the next rising edge.
``ODDRX1F``    D0 and D1 are taken at a rising edge. D0 drives Q from that edge, D1 from the falling edge.
``IDDRX2F``    Bits are taken on both ECLK edges. At a rising SCLK edge, Q0 to Q3 present the four bits
               taken from the previous rising SCLK edge on, Q0 the earliest. ALIGNWD is not modelled.
``ODDRX2F``    D0 to D3 are taken at a rising SCLK edge and sent on the four ECLK edges that start at the
               next rising SCLK edge, D0 first, so one SCLK cycle later.
``CLKDIVF``    DIV "2.0" only. CDIVX toggles on rising CLKI edges. A rising ALIGNWD holds CDIVX for one
               more CLKI cycle, which slips the x2 word by two bits.
``ECLKSYNCB``  STOP takes effect while ECLKI is low.
``DELAYF``     Transport delay of 25 ps per tap (an assumed figure), 128 taps. LOADN low loads
               DEL_VALUE, a rising MOVE adds a tap (DIRECTION low) or removes one (DIRECTION high), and
               CFLAG is high at the end of the range in the selected direction. Only DEL_MODE
               "USER_DEFINED" is modelled, other modes start at zero taps.
``DELAYG``     Transport delay of 25 ps (assumed) per tap above 39, the SCLK_CENTERED setting that
               balances a clock on its PCLKT route, because the testbench clocks have no insertion
               delay. DEL_MODE "USER_DEFINED" takes DEL_VALUE taps and "SCLK_CENTERED" 39, and other
               modes stop the simulation.
``BB``         Bidirectional pad, T high releases the pad.
``DCCA``       Clock gate, CE takes effect while CLKI is low.
=============  ===========================================================================================

Verilator needs ``--timescale 1ns/1ps`` when these models are compiled with RTL
that has no time scale, and Verilator gives no event for the initial value of a
signal, so a testbench must assert its resets with an edge after time 0. For
synthesis, Yosys reads the cell library before the RTL:
``read_slang /usr/local/share/yosys/ecp5/cells_bb.v <rtl> --empty-blackboxes``.
``BB`` is not in that library, so RTL drives a bidirectional pin with a
tristate assignment and Yosys inserts the pad.
