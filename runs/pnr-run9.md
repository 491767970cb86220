# Routed run with per-pair write registers in the reorder slices

Four seeds of `scripts/pnr.sh`, side by side, on the netlist of commit
af0bf28, synthesized with `make synth` into its own build folder. Against the
release (fb62d95, `release-1.0-fb62d95.md`) it changes only the reorder slice: each
of its five RAM pairs has its own kept enable and address register, and the
data register stays one per slice. The netlist has 38,483 LUT4, 35,836
flip-flops and 145 DP16KD, and the bus-copy check counts 122 own flip-flops
in every slice. All seeds routed with no overused wire in 65 to 96 router2
iterations, and every crossing is within its bound. This is not a release
run: the rate runs, coverage, the netlist smoke test and the images were not
made at this commit, while `make sim-short` passed 44 of 44.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | fb62d95, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| clk_core | 87.50 | 86.88 | **95.21** | 91.01 | 100.98 | 92.01, 92.73, 93.99, 90.93 |
| clk_link_rx | 150.01 | 125.41 | **150.94** | 144.18 | 140.88 | 105.46, 138.68, 157.18, 124.05 |
| clk_link_tx | 150.01 | 202.18 | 193.05 | 210.26 | 211.01 | |
| clk_tx | 125.00 | 149.43 | 164.72 | 160.28 | 143.74 | |
| rgmii_rxc, worst of 8 | 125.00 | 141.68 | 134.92 | 155.74 | 133.37 | |
| worst hold slack (ns) | | 0.41 | 0.41 | 0.41 | 0.33 (clk_link_rx) | |

    runs meeting every clock with no hold violation: seed2
    committed seed does not meet timing

The worst clk_link_rx figure rose from 105.46 to 125.41 MHz and the spread
narrowed, but again one seed meets every clock. The pair registers took the
enable and address off the worst paths. What remains:

    seed 1  u_link.piece.crc ... LUT4            [29, 67]->[27, 68]   net 5.03 ns  (7.97 ns, 3 LUTs)
    seed 3  g_slice[7].u_slice.write_data[27]    [91, 83]->[100, 70]  net 6.41 ns  (6.94 ns)
    seed 4  u_link.train_word[26] -> piece       [25, 69]->[25, 78]   net 6.41 ns  (7.10 ns, 1 LUT)
    seed 1  clk_core: g_engine[0].u_packetizer port -> cur enable      (11.51 ns, 7 LUTs)

The data register of a slice still feeds five RAMs, and the link's receive
nets detour in the crowded lower left (a 5 ns net between neighbouring tiles
on seed 1). clk_core missed on seed 1 by 0.6 MHz in the packetizer.
