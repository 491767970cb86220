# Full design routed

`make pnr` on a clean checkout of commit 286834a (Yosys 0.69 `synth_ecp5`,
nextpnr-ecp5 0.11, `--85k --package CABGA554 --speed 8 --placer heap
--router router2`, the block RAM floorplan of `constraints/floorplan.py`)
placed and routed the full design on the committed seed 1 and on seeds 2, 3
and 4, side by side. Every seed routed with no overused wire. No clock of the
core, the transmit side or the host link meets its target, so nextpnr ended
each run with an error and no bitstream was packed.

## Cause and fix of the congestion

The first full run (`pnr-run1.md`) did not route. The router2 congestion
heatmaps (`--router2-heatmap`) of a run without the floorplan showed the
overuse spread over the left four fifths of the die, and the placement showed
why: HeAP placed each unit's block RAMs far from the unit and from each other
(the five RAM pairs of one reorder slice up to 100 columns apart, the MAC TX
buffers away from their MACs), so wide RAM buses crossed the die:

    bits  maxspan  sinks  net
    521   100      521    g_slice[].u_slice.pair_data[]
    118    77      241    txb_wdata[]
    110    77      110    g_port[].u_mac.port_logic.tx_buffer.ram_word[]

The floorplan now places every block RAM on a fixed site: each port's six
RAMs under its pins in the top EBR row, the reorder slices side by side in the
two lower rows with engine 0's slices on the left, and the engines, request
engine and register unit in the middle row. The logic is left to HeAP. The
region constraints of the first floorplan were dropped, because HeAP could not
legalise a multiplexer cluster whose cells fell on both sides of a region edge
(`Unable to find legal placement for cell
'g_engine[0].g_framer[0].u_framer.loss_LUT4_Z'`).

| | First run, regions | This run, RAM sites |
|---|---|---|
| HeAP time | 540 s | 89 to 107 s |
| wirelength after refinement | 416,649 | 311,179 to 313,825 |
| lowest overuse, router2 | 2,185 wires | 0 (iteration 75 to 82) |
| router2 time | stopped | 454 to 543 s |

The remaining congestion before the last iterations lay along the two lower
EBR rows, where the reorder write bus reaches 80 RAMs.

## Utilization

| Resource | Used | Available | Estimate |
|---|---|---|---|
| TRELLIS_COMB (LUTs and carry halves) | 46,448 | 83,640 | 55,200 LUTs |
| TRELLIS_FF | 29,370 | 83,640 | |
| DP16KD | 145 | 208 | 132 (specification), 148 (plan) |
| TRELLIS_IO | 129 | 365 | about 152 pins (LVDS pairs count once) |
| EHXPLLL | 3 | 4 | 3 |
| DCCA (primary clocks) | 14 | 56 | 14 |

## Clocks after routing (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 87.50 | 61.79 | 63.25 | 64.34 | 63.11 |
| clk_link_rx | 150.01 | 81.74 | 79.96 | 84.21 | 84.51 |
| clk_link_tx | 150.01 | 119.80 | 121.68 | 129.43 | 137.14 |
| clk_tx | 125.00 | 92.51 | 84.85 | 73.14 | 92.00 |
| rgmii_rxc worst of 8 | 125.00 | 123.75 | 116.29 | 119.89 | 126.94 |
| osc_clk | 25.00 | 258.93 | 275.79 | 252.33 | 254.58 |

nextpnr printed no hold violation on any seed (it prints a count only when it
finds one). `scripts/pnr_report.py` found crossings over their bounds on every
seed, for example on seed 1 clk_core to clk_link_rx 7.90 ns against 6.67,
clk_core to clk_rx[1] 8.11 ns against 8.00 and clk_tx to clk_core 8.78 ns
against 8.00.

## Worst paths, seed 1

| Clock | Path | Delay | Cause |
|---|---|---|---|
| clk_link_rx | `u_link.piece.ro_waddr` to a RAM of slice 7 | 12.23 ns, 11.64 ns of it one net | one write bus to all 80 reorder RAMs |
| clk_tx | `g_port[0]...rst_tx` to port 1's drop pacer | 10.81 ns, 9.94 ns one net | Yosys merged the eight ports' reset flops into one |
| clk_core | engine 1 `slot_o` through `retire_end`, `entry`, `emit` to `good_bytes` | 16.18 ns, 14.35 ns routing over 10 cells | engine logic stretched between its RAMs, slices and packetizer |
| clk_link_tx | `rst_link_tx` to the request FIFO | 8.35 ns | reset fan-out |
| rgmii_rxc[6] | `rx_byte` through `start` and `word` to `keep` | 8.08 ns, 7 cells | receive parser depth |
| rgmii_rxc[0] | `pulse_cross.src_rst` to `mac_cross.dst_data` | 7.21 ns, 6.52 ns one net | reset fan-out |

The write bus and the reset nets are being replaced by a copy per slice and a
reset release stage per unit. The core paths are routing, not logic: the
same units reach 133 to 166 MHz out of context (`ooc-run1.md`), except the
request engine.

## Not run or not checked

The bitstream (the `bitstream` target requires timing to be met), the RGMII
receive budget from routed delays, and a second placement of the logic with
region constraints that keep whole clusters together. `placement.png` shows
seed 1 (one colour per unit, block RAMs black).
