# Release 1.0 run at b4db57e

`make release` on a fresh clone of commit b4db57e into an empty build
folder, started 11:45 UTC. It took 80 min 7 s and ended with 60 verdicts
passed and 3 failed (pnr, rgmii-budget, bitstream). All three failures come
from the place and route, where only seed 3 meets every clock. Every other
stage, the netlist smoke test, the rate runs, coverage, the four-state run,
the out-of-context runs and the model check among them, ran on this commit's
netlist in this build folder. The host has 15 threads and also ran two other
builds during the run.

## Verdicts

| Stage | Verdict | Figures |
|---|---|---|
| synth | PASS | 38,002 LUT4, 2,981 CCU2C, 4,661 PFUMX, 410 L6MUX21, 744 LUT RAM, 39,238 FF, 146 DP16KD |
| lint, model-test, check-pins, pack, pnr-report-check | PASS | |
| sim-short | PASS | 45 of 45 (44 tests and the model self-test), table_window among them |
| mutation | PASS | 3 of 3 mutants caught (rows 3, 4 and 6; rows 1, 2 and 5 gone) |
| pnr | FAIL | seed 3 meets every clock; seeds 1, 2 and 4 did not finish routing |
| netlist-smoke | PASS | spi_registers 208 s, short_frames 204 s on the synthesized netlist |
| model | PASS | link_protocol 18,204,680 states in 214 s, link_protocol_drops 4,268,004 states in 64 s, slot_pipeline 5,221,600 states in 69 s; link_protocol_gen1 and link_protocol_drops_old fail as expected |
| ooc | PASS | 13 of 13 unit clocks a third faster than their clock; request engine 122.68 MHz (5,660 cells, 8 EBR) |
| rate | PASS | 17 of 17, slowest port 99.85% or more after the first window |
| coverage | PASS | 3,325 of 3,463 RTL lines, 96.0% |
| icarus | PASS | no unknown control output for 23.5 us after reset |
| rgmii-budget | FAIL | seed 1 has no routing; seed 3 met on every port when judged alone (below) |
| bitstream | FAIL | the committed seed has no routing |

## Place and route

Seed 3 routed with no overused wire after 62 router2 iterations, 27 minutes
after synthesis. Seeds 1, 2 and 4 were still gaining overused wires after
106, 116 and 91 iterations (5,440, 5,013 and 4,752 overused wires, up from
about 1,000 twenty iterations earlier) and were stopped at 12:45, so their
figures are the placer's estimates.

| Clock (MHz) | Target | Seed 1 (placed) | Seed 2 (placed) | Seed 3 | Seed 4 (placed) |
|---|---|---|---|---|---|
| clk_core | 87.50 | 76.28 | 72.84 | **93.80** | 79.28 |
| clk_link_rx | 150.01 | 151.61 | 160.67 | **162.68** | 142.25 |
| clk_link_tx | 150.01 | 259.27 | 184.50 | 227.12 | 192.23 |
| clk_tx | 125.00 | 164.10 | 164.10 | 150.20 | 154.04 |
| rgmii_rxc, worst of 8 | 125.00 | 142.86 | 140.15 | 160.85 | 142.86 |

    runs meeting every clock with no hold violation: seed3
    committed seed does not meet timing

On seed 3 every crossing is within its bound (the longest 4.06 ns,
`clk_core` to `clk_rx[1]`, against 8.00 ns), nextpnr reports no hold
violation, and the worst hold slack read from the SDF is 0.41 ns on every
clock. The placed design has 51,033 TRELLIS_COMB, 39,238 flip-flops and 146
DP16KD.

This is the fourth routed run since af0bf28. The three before it
(`pnr-run10.md` to `pnr-run12.md`) took clk_link_rx from 125.41 MHz to
169.89 MHz on the best seed and moved its worst paths from the reorder write
bus and the piece checks to the issue path between the request engine and
`link_piece`. Each fix was aimed at the path that the run before it showed.
The seeds that fail now fail in the router, which does not converge around
the issue chain and `link_tx` near column 90, and the placer's clk_core
estimates of those seeds are 73 to 79 MHz. With fewer than two seeds meeting
every clock after these attempts, the target stays open in the known issues
with seed 3 as its best figure.

The placement picture (`placement.png`) shows seed 3 of this run, one
square per tile in the colour of the unit that has most cells there
(`scripts/placement_png.py`):

| Colour | Unit |
|---|---|
| red | MACs |
| orange | command parsers |
| yellow | response framers |
| purple | request engine |
| blue | host link |
| cyan | reorder slices |
| green | PI engines |
| light green | packetizers |
| pink | register unit |
| grey | other logic (clocks, resets, top level, I/O cells) |
| black | block RAMs |
| white | no cell placed |

## RGMII receive budget

The release's `make rgmii-budget` judges the committed seed, which has no
routing, and failed. `scripts/rgmii_seeds.sh constraints/rrs.lpf build 3 3`
on the same build folder judged seed 3, the one seed that meets every clock,
in 142 s:

    port    path  pad-buf  pips  buffer   tree  clock        data    taps  delay  setup   hold
       0   PCLKT     0.25     5    0.00   0.10   0.35  0.15-0.15       39  +0.00   0.58   0.38
       4 general     1.47    11    0.00   0.10   1.57  0.15-0.15       88  +1.23   0.58   0.38
       6   PCLKT     0.25     5    0.00   0.00   0.25  0.15-0.15       39  +0.00   0.58   0.48
    RGMII receive budget met on every port
    seed 3: budget met (judged: yes)

Ports 1, 2, 3 and 5 match port 0, and port 7 matches port 6. The PHY, board,
tap and IDDRX1F figures are assumed.

## Images

The release's `make bitstream` failed because the committed seed has no
routing. `make bitstream SEED=3` was then run in the same clone and build
folder. Its golden prerequisite found seed 3's routing current and did not
route again (`seed 3: routing is current`), it routed the update netlist on
seed 3, checked that routing alone with the report check, and packed both
images. It took 21 min.

| Clock (MHz) | Target | Update image, seed 3 |
|---|---|---|
| clk_core | 87.50 | 99.87 |
| clk_link_rx | 150.01 | 170.71 |
| clk_link_tx | 150.01 | 216.12 |
| clk_tx | 125.00 | 158.10 |
| rgmii_rxc, worst of 8 | 125.00 | 148.72 |

    golden    2266153 bytes  boot address 0x400000  control 0 0x40100000
    update    2266153 bytes  boot address 0x000000  control 0 0x40100000
    PASS bitstream

No image is committed.

## Not run or not checked

Seeds 1, 2 and 4 have no routed figures. The rate runs were not compared with
the host-latency derivation beyond the check that each edge window stays at
the allowance. The netlist smoke test ran two tests, as it is meant to.
