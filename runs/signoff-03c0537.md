# Release run of 03c0537, the mend of release 1.1's four faults

`make release` on a fresh clone of commit 03c0537 into an empty build
folder, started 07:11:51 UTC. It ended at 08:41:07 with 78 verdicts passed
and 3 failed (pnr, rgmii-budget, bitstream), all from the place and route,
where only seed 4 meets every clock. The RTL is that of 2b3da5b
(`runs/pnr-run13.md`), and nextpnr gave the same figures for it as in the
runs recorded there. `git diff a5225f7 03c0537 -- constraints/` is empty.

## Verdicts

| Stage | Verdict | Figures |
|---|---|---|
| synth | PASS | 38,356 LUT4, 3,043 CCU2C, 4,813 PFUMX, 622 L6MUX21, 798 LUT RAM, 41,459 FF, 146 DP16KD; 182 reset-copy flip-flops (42 of rst_core, 2 of rst_link_tx) |
| lint, model-test, check-pins, pack, pnr-report-check | PASS | |
| sim-short | PASS | 63 of 63 (62 tests and the model self-test), among them power_up_timer_state, reset_link_tx_trained, link_loss_issue_epoch and status_at_ring_wrap |
| mutation | PASS | 3 of 3 mutants caught, each RTL row stopping at its first failing test |
| pnr | FAIL | seed 4 meets every clock; seeds 1, 2 and 3 stopped by the one-hour limit |
| netlist-smoke | PASS | spi_registers and short_frames on the synthesized netlist |
| model | PASS | link_protocol 18,204,680 states, link_protocol_drops 4,268,004, slot_pipeline 5,221,600; link_protocol_gen1 and link_protocol_drops_old fail as expected |
| ooc | PASS | 13 of 13 unit clocks a third faster than their clock; request engine 128.29 MHz, link_train 239.41 MHz |
| rate | PASS | 19 of 19, slowest port 99.75% or more after the first window |
| coverage | PASS | 3,503 of 3,640 RTL lines, 96.2% |
| icarus | PASS | no unknown control output for 23.5 us after reset, VERSION 0x00020000 |
| rgmii-budget | FAIL | seed 1 (committed) has no routing; every port met on seed 4 |
| bitstream | FAIL | seed 1 has no golden routing |

## Place and route

| Clock (MHz) | Target | Seed 4 |
|---|---|---|
| clk_core | 87.50 | 90.72 |
| clk_link_rx | 150.01 | 154.34 |
| clk_link_tx | 150.01 | 166.20 |
| clk_tx | 125.00 | 156.30 |
| rgmii_rxc, worst of 8 | 125.00 | 159.11 |

    runs meeting every clock with no hold violation: seed4
    problem: nextpnr stopped after 3600 s for seed 1

On seed 4 every crossing is within its bound, nextpnr reports no hold
violation and the worst hold slack from the SDF is 0.41 ns on every
clock. Seeds 1, 2 and 3 were still gaining overused wires when the limit
stopped them (the same netlist's runs in `pnr-run13.md` had 4,740 to 5,059
after 76 to 96 iterations); the congestion maps put it in the lower left
quarter, on the error log's entry buses and the framers behind them.

The update netlist on seed 1 routed with clk_core at 82.71 MHz, under its
87.50 MHz target, and clk_link_rx 156.25 MHz.

## Images

`make bitstream` needs the committed seed's golden routing. Seed 1 had no
stamp, because the limit had stopped it, so the stage began to route seed 1
again at 08:34. That run was stopped after seven minutes to end the release,
because the same inputs had already been stopped once at the limit; the
stage then failed on it. No image was packed. Seed 4's update routing did
not converge in `pnr-run13.md` (675 overused wires after 156 iterations), so
`make bitstream SEED=4` was not run.

## RGMII receive budget

Seed 4: every port meets with 0.58 ns of setup and 0.38 to 0.48 ns of hold
margin, port 4 on TDCC3 through 1.47 ns of general routing (11 pips) and its
88 taps. The PHY, board, tap and IDDRX1F figures are assumed.

The placement picture (`placement.png`) shows seed 4 of this run.
