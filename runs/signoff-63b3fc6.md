# Release run of 63b3fc6, the error-log word ports and the committed seed 3

`make release` on a fresh clone of commit 63b3fc6 into an empty build
folder, started 19:01:24 UTC. It ended at 21:15:14 with 80 verdicts passed
and 1 failed (pnr): the committed seed 3 meets every clock and hold, and
no second seed of the four does. Both images were packed. The netlist is
that of 8fa6296, routed in `pnr-run14.md`, and nextpnr gave the same
figures for seeds 3 and 4 as there. `git diff 03c0537 63b3fc6 --
constraints/` is empty.

## Verdicts

| Stage | Verdict | Figures |
|---|---|---|
| synth | PASS | 38,136 LUT4, 3,043 CCU2C, 4,646 PFUMX, 415 L6MUX21, 798 LUT RAM, 42,219 FF, 146 DP16KD; 182 reset-copy flip-flops (42 of rst_core) |
| lint, model-test, check-pins, pack, pnr-report-check | PASS | |
| sim-short | PASS | 63 of 63 (62 tests and the model self-test) |
| mutation | PASS | 3 of 3 mutants caught |
| pnr | FAIL | seed 3 (committed) meets every clock and hold; seeds 1 and 2 stopped by the one-hour limit; seed 4 misses clk_core and clk_link_rx |
| netlist-smoke | PASS | spi_registers and short_frames on the synthesized netlist |
| model | FAIL, then PASS | the release's verdict failed with "rumur not found", since this machine had no rumur; after `apt-get install rumur` the stage alone (`make model-check` in the same tree, 20:35 to 20:40) passed: link_protocol 18,204,680 states, link_protocol_drops 4,268,004, slot_pipeline 5,221,600; link_protocol_gen1 and link_protocol_drops_old fail as expected. The summary counts the second verdict. |
| ooc | PASS | 13 of 13 unit clocks a third faster than their clock; request engine 128.29 MHz, link_train 239.41 MHz |
| rate | PASS | 19 of 19, slowest port 99.75% or more after the first window |
| coverage | PASS | 3,507 of 3,644 RTL lines, 96.2% |
| icarus | PASS | VERSION reads 00020000, no unknown control output |
| rgmii-budget | PASS | every port met on the committed seed 3 |
| bitstream | PASS | golden and update images, 2,266,153 bytes each |

## Place and route

| Clock (MHz) | Target | Seed 3 (committed) | Seed 4 |
|---|---|---|---|
| clk_core | 87.50 | 96.84 | 72.14 |
| clk_link_rx | 150.01 | 154.94 | 123.08 |
| clk_link_tx | 150.01 | 177.90 | 199.96 |
| clk_tx | 125.00 | 163.85 | 148.15 |
| rgmii_rxc, worst of 8 | 125.00 | 167.53 | 158.13 |

    python3 scripts/pnr_report.py --committed 3 build/pnr/seed3 build/pnr/seed1 build/pnr/seed2 build/pnr/seed4
    hold, worst slack per capturing clock (nextpnr reports 0 violations)
      clk_core      0.33  73646  g_port[6].u_mac.port_logic.rx_fifo.mem.0.0.ADB6
      clk_link_rx   0.41  13544  g_slice[0].u_slice.g_pair[4].pair_address_TRELLIS_FF_Q_2.M
    runs meeting every clock with no hold violation: seed3
    no second seed meets timing

On seed 3 every crossing is within its bound, nextpnr reports no hold
violation, and the worst hold slack from the SDF is 0.33 ns (clk_core) and
0.41 ns on every other clock. Seeds 1 and 2 had 3,706 and 5,099 overused
wires after 523 and 387 router2 iterations, rising, when the limit stopped
them. Seed 4's misses are single nets that detour in the lower left
quarter (`pnr-run14.md`).

## Images

    build/pnr/seed3: RGMII receive budget met
    build/update/pnr/seed3: RGMII receive budget met
    golden    2266153 bytes  boot address 0x400000  control 0 0x40100000
    update    2266153 bytes  boot address 0x000000  control 0 0x40100000
    PASS bitstream

The update netlist's seed 3 routed with the same router log as the golden
one, and the two configurations differ in one line, the INIT word of the
LUT behind VERSION bit 0:

    656234c656234
    < word: SLICEC.K1.INIT 0000000000000000
    > word: SLICEC.K1.INIT 1111111111111111

The run showed two faults of the flow, both mended after it:

- The bitstream stage routed seed 3 and its update again (the golden
  configuration was written at 20:48, the update one at 21:09), because the stamps of `pnr_stage.sh`
  carried a two-line nextpnr version and could never match. f8aee78 takes
  one line and makes `stage.py` refuse a tag of several lines. nextpnr
  gave the same routing again.
- `bitstream.sh` printed "differs from the golden one in 1 and 1 lines"
  instead of naming the INIT word, because diff's exit status failed its
  pipelines under pipefail. 3eeea00 mends it; the mended script, run alone
  on these two routings, printed "the update configuration is the golden
  one but for one LUT INIT word, all ones (VERSION bit 0)" and packed both
  images again.

## RGMII receive budget

Seed 3: every port meets with 0.58 ns of setup margin and 0.38 to 0.48 ns
of hold margin, port 4 on TDCC3 through 1.47 ns of general routing (11
pips) and its 88 taps. The PHY, board, tap and IDDRX1F figures are assumed.

The placement picture (`placement.png`) shows seed 3 of this run.
