# Release 1.0 run at fb62d95 (failed)

`make release` on a fresh clone of commit fb62d95 into an empty build
folder, started 05:27 UTC. It took 62 min 47 s and ended with 59 verdicts
passed and 3 failed (pnr, netlist-smoke, bitstream). Synthesis ran once, then place and route on seeds
1 to 4 beside the update image's routing, the netlist build and the
continuous-integration set, then the model check, the out-of-context runs,
the rate runs, coverage, the four-state run and the RGMII budget, and the
images last. The host has 15 threads, and the stages of a wave shared them.

## Verdicts

| Stage | Verdict | Figures | Time |
|---|---|---|---|
| synth | PASS | 38,487 LUT4, 2,981 CCU2C, 5,062 PFUMX, 715 L6MUX21, 744 LUT RAM, 35,540 FF, 145 DP16KD | 8 min |
| lint, model-test, check-pins, pack | PASS | | |
| sim-short | PASS | 44 of 44, the longest test tx_reset_in_flush 298 s | |
| mutation | PASS | 3 of 3 mutants caught | |
| pnr-report-check | PASS | 14 cases | 77 s |
| pnr | FAIL | committed seed 1 misses clk_link_rx; seed 3 meets every clock | 33 min |
| netlist-smoke | FAIL | the netlist model did not build (see below) | |
| model | PASS | link_protocol 18,204,680 states in 182 s, link_protocol_gen1 expected error after 135,517 states, slot_pipeline 5,221,600 states in 71 s | 290 s |
| ooc | PASS | 13 of 13 unit clocks | 145 s |
| rate | PASS | 17 of 17, slowest port 99.84% or more | 387 s longest run |
| coverage | PASS | 3,288 of 3,426 RTL lines, 96.0% | |
| icarus | PASS | no unknown control output for 23.5 us after reset | 82 s |
| rgmii-budget | PASS | every port met on seed 1 | 141 s |
| bitstream | FAIL | the golden image of seed 1 misses timing | |

## Place and route

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | e8fa9b2, best seed |
|---|---|---|---|---|---|---|
| clk_core | 87.50 | 92.01 | 92.73 | 93.99 | 90.93 | 91.45 |
| clk_link_rx | 150.01 | 105.46 | 138.68 | **157.18** | 124.05 | 166.83 |
| clk_link_tx | 150.01 | 207.60 | 215.84 | 195.54 | 185.01 | 209.82 |
| clk_tx | 125.00 | 155.59 | 175.28 | 147.43 | 162.65 | 172.06 |
| rgmii_rxc, worst of 8 | 125.00 | 146.82 | 154.23 | 147.32 | 162.26 | 165.26 |
| worst hold slack (ns) | | 0.41 | 0.41 | 0.41 | 0.33 (clk_core) | |
| router2 iterations | | 125 | 70 | 55 | 68 | |

    problem: setup: clk_link_rx 105.46 MHz against 150.01 MHz      (seed 1)
    problem: setup: clk_link_rx 138.68 MHz against 150.01 MHz      (seed 2)
    problem: setup: clk_link_rx 124.05 MHz against 150.01 MHz      (seed 4)
    runs meeting every clock with no hold violation: seed3
    committed seed does not meet timing

Every crossing is within its bound on every seed, and nextpnr reported no
hold violation. The hold slack per clock is read from the SDF; on seed 3
every clock has 0.41 ns. clk_core meets on all four seeds, the first run in
which it does. The worst clk_link_rx paths:

    seed 1  g_slice[7].u_slice.write_enable  [72, 77]->[100, 71]  net 6.19 ns, then 2.51 ns to the RAM (9.48 ns)
    seed 2  u_link.piece.crc[23]             [29, 73]->[27, 74]   net 4.99 ns (7.21 ns, 3 LUTs)
    seed 4  u_link.piece.b_word_ecc          [30, 69]->[31, 80]   net 5.14 ns (8.06 ns, 4 LUTs)

A net of 5 ns between neighbouring tiles is a detour, so the lower left of
the die, where `link_piece`, the reorder write bus and the slices meet, is
congested. The encoder's own copy of the word (196023b) moved the distance
but did not remove it. The write-bus register of a slice can be placed far
from its ten RAMs because the bus also has to reach it from the half's
register.

The placement picture (`placement.png`) shows seed 3, one square per tile
in the colour of the unit that has most cells there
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

## Netlist smoke test

The netlist model did not build at fb62d95, because two testbench probes
added for the reset tests name unit scopes (`dut.g_port[p].u_mac...`) that
the flattened netlist does not have. Commit d88f4f8 gives the netlist build
a `NETLIST` define under which the bench takes the controller's reset
outputs. `make netlist-smoke` at d88f4f8, on the synthesized netlist of this
release (the RTL did not change), built the model in 700 s with three jobs
and ran spi_registers and short_frames:

    netlist model built in 700 s with 3 jobs on 2026-12-21
    PASS spi_registers 216 s
    PASS short_frames 158 s
    PASS netlist-smoke (216 s)

The whole target took 15 min 42 s, on a host that was routing five designs
at the same time.

## Images

The release's `make bitstream` uses the committed seed and failed. The
images were then packed from seed 3, whose golden routing meets every clock,
with the commands of the `bitstream` rule and SEED=3, on the same build
folder: the update netlist routed on seed 3 (`scripts/pnr.sh`), its report
(`scripts/pnr_report.py --committed 3`, no problem line, seed 3 meeting
every clock) and `scripts/bitstream.sh`. The rule itself could not be run
with SEED=3, because its place-and-route prerequisite re-routes all seeds
while no stamp is recorded.

| Clock (MHz) | Target | Update image, seed 3 |
|---|---|---|
| clk_core | 87.50 | 100.59 |
| clk_link_rx | 150.01 | 158.10 |
| clk_link_tx | 150.01 | 202.59 |
| clk_tx | 125.00 | 146.69 |
| rgmii_rxc, worst of 8 | 125.00 | 147.65 |

    golden    2263835 bytes  boot address 0x400000  control 0 0x40100000
    update    2263835 bytes  boot address 0x000000  control 0 0x40100000
    PASS bitstream

The RGMII budget of seed 3 (`scripts/rgmii_budget.py` on `build/pnr/seed3`)
is met on every port, with 0.58 ns of setup margin and 0.38 to 0.48 ns of
hold margin, port 4 on TDCC3 through 1.47 ns of general routing and its 88
taps. No image is committed.

## Not run or not checked

The committed seed fails, so the release's own `make bitstream` failed, and
its prerequisite re-ran the four seeds because the place-and-route stamp is
recorded only when the committed seed meets. The rate runs' turnaround
figures were not compared with the allowance's derivation beyond the check
that every edge window stays at or below 75.0 us.

## What followed

This run did not make the release, because the committed seed missed
clk_link_rx and the netlist smoke test did not build. d88f4f8 fixed the
testbench's netlist build, and the smoke test then passed on this run's
netlist. af0bf28 gave each reorder RAM pair its own enable and address
registers (`pnr-run9.md`). The bitstream rule was changed to pack the
committed seed's own routing without routing the four seeds again, and to
accept any seed with `make bitstream SEED=n`. The RGMII budget is now judged
on every seed that meets every clock. The release was run again from one
clean checkout, recorded in `release-1.0.md`.
