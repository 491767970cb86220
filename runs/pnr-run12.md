# Routed run of the merged tree with the enable-free request copy

Four seeds of `make pnr` on commit 84c27ae, the first tree that holds both
the clk_link_rx fixes (`pnr-run10.md`, `pnr-run11.md`) and the table of sent
generations in the request engine, which adds one 4/4 DP16KD (146 in all)
and a generation read in the slot pipeline. Against 080bfe2 the request
leaves `link_piece` from a copy of the holding register that loads on every
edge, and the request slice is gone. The netlist has 37,896 LUT4, 39,408
flip-flops and 146 DP16KD. No seed meets every clock.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 87.50 | 71.36 | 89.83 | 78.75 | 81.42 |
| clk_link_rx | 150.01 | 123.99 | 121.57 | 121.39 | 121.05 |
| clk_link_tx | 150.01 | 169.98 | 158.78 | 199.40 | 200.88 |
| clk_tx | 125.00 | 158.96 | 159.34 | 169.12 | 167.64 |
| rgmii_rxc, worst of 8 | 125.00 | 152.72 | 159.36 | 161.58 | 169.26 |

    runs meeting every clock with no hold violation: none

The worst clk_link_rx path of every seed, and the worst clk_core path of
seed 1, run through a two-entry slice, each into the enable of its spare
register, which follows the receiver's ready:

    seed 1  piece.issue_ready -> issue_link_slice spare CE            [68, 80]->[91, 72]->[100, 68]  8.06 ns
    seed 3  issue_link_slice.spare_valid -> spare CE                  [63, 84]->[91, 74]->[75, 79]   8.24 ns
    seed 2  core_reset -> issue_link_slice rst -> issue_fifo.load -> r_data CE   [56, 69]->[104, 73]  8.23 ns
    seed 1  clk_core: issue_write_copy -> issue_engine_slice spare CE [67, 69]->[106, 67]  14.01 ns

The issue chain (three slices, the issue FIFO, about 1,300 cells) sits around
column 90 between the request engine, the piece checks and link_tx, and its
nets there detour (5.97 ns over 13 columns on seed 1). The other clk_core
misses are a framer's reject tail (seeds 2 and 3, a 4.31 ns net between
neighbouring tiles) and, on seed 4, the slot pipeline's stage 3 with the new
generation read (81.42 MHz, nets of 2.27 and 2.41 ns across the request
engine, whose cells spread over rows 11 to 85).

The next run takes the read-side issue slice out again and lets every
two-entry slice load its spare register whenever the spare is empty, so that
no slice's spare enable waits for the receiver's ready.
