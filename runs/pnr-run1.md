# First full-size place and route

The netlist of commit e875e49 (`make synth`, Yosys 0.69 `synth_ecp5`) was
placed and routed with `scripts/pnr.sh` (nextpnr-ecp5 0.11, `--85k --package
CABGA554 --speed 8 --placer heap --router router2`) on the committed seed 1
and on seeds 2, 3 and 4, side by side. A placement-only run of seed 1
(`--no-route`) gave a placement picture, since replaced by that of the
first routed run (`pnr-run2.md`). No run finished
routing, so no clock is reported as met and no bitstream exists.

## Utilization

| Resource | Used | Available | Estimate |
|---|---|---|---|
| TRELLIS_COMB (LUTs and carry halves) | 46,933 | 83,640 | 55,200 LUTs |
| TRELLIS_FF | 29,246 | 83,640 | |
| DP16KD | 145 | 208 | 132 (specification), 148 (plan) |
| TRELLIS_RAMW (LUT RAM) | 539 | 10,455 | |
| TRELLIS_IO | 129 | 365 | about 152 pins (LVDS pairs count once) |
| EHXPLLL | 3 | 4 | 3 |
| DCCA (primary clocks) | 14 | 56 | 14 of 16 primary nets |
| IOLOGIC / SIOLOGIC | 67 / 44 | 224 / 141 | |
| CLKDIVF / ECLKSYNCB | 2 / 2 | 4 / 10 | 2 / 2 |
| MULT18X18D | 0 | 156 | 0 |

## Timing after placement

These are nextpnr's estimates after placement, before routing, for seed 1.

| Clock | Target (MHz) | Estimate (MHz) |
|---|---|---|
| clk_core | 87.5 | 57.37 |
| clk_tx | 125 | 102.24 |
| clk_link_rx | 150 | 111.10 |
| clk_link_tx | 150 | 175.13 |
| rgmii_rxc[5] | 125 | 115.43 |
| rgmii_rxc[7] | 125 | 119.30 |
| other rgmii_rxc[n] | 125 | 125.13 to 179.57 |
| osc_clk | 25 | 290.44 |

Hold is not reported before routing.

## Routing

router2 did not converge. The overused wires fell from 73,239 to about
16,500 in ten iterations and then rose again:

    Info:     iter=1 wires=859198 overused=73239 overuse=94891 archfail=NA
    Info:     iter=10 wires=962985 overused=16504 overuse=16803 archfail=NA
    Info:     iter=16 wires=997987 overused=18692 overuse=18965 archfail=NA

The other seeds behaved the same (about 15,000 to 18,000 overused wires after
13 to 18 iterations, rising again to 19,000 to 22,000 by iteration 19, when
the runs were stopped). router1 on an earlier netlist had 47,000 to 80,000
overused arcs after an hour (`placer-choice.md`).

## Causes found and not found

The placement leaves the right edge of the die nearly empty. Columns 110 to
124 hold 72 of 76,718 placed slice cells and columns 100 to 109 hold 3,004,
while the bands of ten columns from 10 to 99 hold about 7,500 each, so the
logic is packed into about 85% of the fabric. The ECP5-85 has the same PLC2 tiles in those columns, so the
congestion that stops the router is made by the placement, not by the
device. Why HeAP leaves these columns empty was not found in this run.

Two further placements of seed 1 with `--placer-heap-beta 0.7` and `0.6`,
meant to spread the logic, started their refinement with exactly the
wirelength and timing cost of the default placement (601,736 and 4,421), so
the option did not change the HeAP result, and the right-hand columns stayed
empty. nextpnr prints its critical paths only after routing, so the paths
behind the clk_core estimate were not identified.

The out-of-context runs (`ooc-run1.md`) show the request engine at 89.8 MHz
against 116.7 MHz, so clk_core cannot close with the request engine as it is
even once the design routes.

## Floorplan attempt

The architecture's floorplan puts slices 0 to 3 and engine 0 in one half of
the die and slices 4 to 7 and engine 1 in the other.
`constraints/floorplan.py` (a nextpnr `--pre-place` script) holds engine
0, its packetizer and framers, slices 0 to 3 and parsers 0 to 3 to columns 2
to 62, and their partners to columns 63 to 124. The same netlist, seed 1,
`--placer heap --router router2`:

| | Default placement | Floorplan |
|---|---|---|
| wirelength at the start of refinement | 601,736 | 518,117 |
| wirelength after refinement (last report) | 471,269 | 416,649 |
| clk_core estimate after placement | 57.37 MHz | 53.67 MHz |
| clk_tx estimate after placement | 102.24 MHz | 115.45 MHz |
| clk_link_rx estimate after placement | 111.10 MHz | 79.15 MHz |
| overused wires, router2 iteration 4 | 26,116 | 17,445 |
| overused wires, router2 iteration 10 | 16,504 | 5,050 |
| overused wires, router2 iteration 20 | about 17,000 | 2,469 |
| lowest overuse seen | about 15,000 | 2,185 (iteration 25) |

The floorplan cut the congestion by about a factor of seven, but router2
still did not finish: after its lowest point the overuse rose again, to
4,880 at iteration 38, when the run was stopped to land the
work. The remaining congestion was not located.

The floorplan is now part of `scripts/pnr.sh`. It trades some clk_link_rx
and clk_core estimate for routability, so the timing closure still has to
come from the units (the request engine first) and from placing the link
receiver's training logic next to bank 6.

## Not run or not checked

Routing, the routed timing of every clock, hold, the routed delays of the
clock crossings, the RGMII receive budget from routed delays, and the
bitstream. The runs used the RTL of commit e875e49, before the later fixes
to the framer, the MAC receive FIFO, the link receiver and the request
engine's counters.
