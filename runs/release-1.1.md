# Release 1.1 run at b299220

`make release` on a fresh clone of commit b299220 into an empty build
folder, started 13:21 UTC. It took 104 min 37 s and ended with 75 verdicts
passed and 2 failed (pnr and bitstream), both from the place and route,
where only seed 4 meets every clock. Against the release 1.0 commit b4db57e it adds
the volume number, per-volume reference-tag offsets in both PI engines and
the per-port tag-error log in the register unit. `git diff b4db57e b299220
-- constraints/` is empty, so the pins, I/O standards, clocks and the
floorplan are those of release 1.0. The host has 15 threads and also ran
`bash .ci/run` twice during the run, on this commit and on 0754bf0.

## Verdicts

| Stage | Verdict | Figures |
|---|---|---|
| synth | PASS | 38,269 LUT4, 3,038 CCU2C, 4,739 PFUMX, 405 L6MUX21, 798 LUT RAM, 41,444 FF, 146 DP16KD |
| lint, model-test, check-pins, pack, pnr-report-check | PASS | |
| sim-short | PASS | 59 of 59 (58 tests and the model self-test), the 14 tests of release 1.1 among them |
| mutation | PASS | 3 of 3 mutants caught |
| pnr | FAIL | seed 4 meets every clock; seeds 1 and 3 miss clk_link_rx, seed 2 was stopped after an hour |
| netlist-smoke | PASS | spi_registers and short_frames on the synthesized netlist |
| model | PASS | link_protocol 18,204,680 states in 394 s, link_protocol_drops 4,268,004 states in 110 s, slot_pipeline 5,221,600 states in 109 s; link_protocol_gen1 and link_protocol_drops_old fail as expected |
| ooc | PASS | 13 of 13 unit clocks a third faster than their clock; pi_engine 169.69 MHz (3,203 cells), reg_unit 156.40 MHz (2,703 cells), request engine 122.29 MHz |
| rate | PASS | 17 of 17, slowest port 99.75% or more after the first window |
| coverage | PASS | 3,462 of 3,601 RTL lines, 96.1% |
| icarus | PASS | no unknown control output for 23.5 us after reset |
| rgmii-budget | PASS | every port met on the committed seed 1 and on seed 4, the one seed that meets every clock |
| bitstream | FAIL | the golden routing of the committed seed 1 misses clk_link_rx |

## Place and route

Seeds 1, 3 and 4 routed with no overused wire after 100, 73 and 56 router2
iterations. Seed 2 still had 2,636 overused wires, rising, after 88
iterations and was stopped by the one-hour limit, so its figures are the
placer's estimates.

| Clock (MHz) | Target | Seed 1 | Seed 2 (placed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 87.50 | 93.69 | 66.78 | 91.07 | **91.83** |
| clk_link_rx | 150.01 | 143.88 | 146.63 | 134.26 | **171.56** |
| clk_link_tx | 150.01 | 187.09 | 215.05 | 204.50 | 185.91 |
| clk_tx | 125.00 | 159.97 | 170.30 | 172.95 | 159.87 |
| rgmii_rxc, worst of 8 | 125.00 | 130.33 | 132.52 | 160.10 | 151.52 |

    runs meeting every clock with no hold violation: seed4
    committed seed does not meet timing

On seed 4 every crossing is within its bound (the longest against its bound
3.13 ns, `clk_core` to `clk_link_rx`, against 6.67 ns), nextpnr reports no
hold violation and the worst hold slack from the SDF is 0.41 ns on every
clock. The offset write bus and the tag-report buses run in `clk_core` from
end to end and cross no clock. The placed design has 51,758 TRELLIS_COMB
(51,033 at release 1.0), 41,444 flip-flops and 146 DP16KD.

The clk_link_rx misses of seeds 1 and 3 are a new path, inside the lane
trainer's delay search, from the tap count or the trainer's reset copy
through the end-of-sweep decode to the enable of the centre-step register:

    seed 1  u_link.train_reset -> train.tap_end decode -> centre_steps CE  [19, 55]->[7, 63]->[3, 78]  6.95 ns
    seed 3  u_link.train.count -> train.tap_end decode -> centre_steps CE  [12, 57]->[8, 57]->[6, 77]  7.45 ns

The decode is three LUT levels deep and its registers spread over 20 rows of
the left edge, where the trainer's 3,300 cells sit beside the receive pins.
No fix was tried for it in this release.

The placement picture (`placement.png`) shows seed 4 of this run, in the
colours that the release 1.0 record lists.

## RGMII receive budget

`make rgmii-budget` judged the committed seed 1 and seed 4. On both every
port meets with 0.58 ns of setup margin and 0.38 to 0.48 ns of hold margin,
port 4 on TDCC3 through 1.47 ns of general routing (11 pips) and its 88
taps. The PHY, board, tap and IDDRX1F figures are assumed.

## Images

The release's `make bitstream` failed on the committed seed's golden
routing. The update netlist was routed on seed 4 in the same build folder
(`make update-pnr SEED=4`), and `make bitstream SEED=4` then found seed 4's
golden routing current but failed on the update routing, which misses two
clocks:

| Clock (MHz) | Target | Update image, seed 4 |
|---|---|---|
| clk_core | 87.50 | 90.65 |
| clk_link_rx | 150.01 | 145.07 |
| clk_link_tx | 150.01 | 178.57 |
| clk_tx | 125.00 | 153.16 |
| rgmii_rxc, worst of 8 | 125.00 | 123.15 (port 3) |

    FAIL bitstream: build/update/pnr/seed4: nextpnr exit 1 for seed 4

The update's worst clk_link_rx path is one net of a reorder pair's write
data, 6.32 ns over 19 columns. No seed has both routings meeting, so no
release 1.1 image was packed.

## Not run or not checked

The two rate runs with remapping, `rate_strip_remap` and `rate_pass_remap`,
were added at b8b2e1e, a bench change after this commit, and are not part
of this run. They were run on the tree of b299220 with that bench change,
in a separate build, and held 100.00% of line rate on every port. Seed 2
has no routed figures, and no release 1.1 image was made.
