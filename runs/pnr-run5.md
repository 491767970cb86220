# Routed run with the link, reorder and MAC units kept in synthesis

`make pnr-staged` on commit 3ee85f4, which differs from the run of
`pnr-run4.md` (f7354ed) only in synthesis: `read_slang --keep-hierarchy` and
the `keep_hierarchy` attribute on the link receive units, `link_tx`,
`reorder_slice`, the MAC units and every `cdc_fifo` (`KEEP_UNITS` in the
Makefile). The netlist has 37,919 LUT4 against 36,681 flat (+3.4%), 6,171
PFUMX, 895 L6MUX21 and 145 DP16KD. All four seeds routed with no overused
wire (router2 iteration 64 to 81). The SDF-based hold figures come from the
routed designs read again afterwards, since this run's `pnr.sh` wrote no SDF.

## Clocks after routing (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | f7354ed, best seed |
|---|---|---|---|---|---|---|
| clk_core | 87.50 | 78.49 | 82.41 | 80.94 | 86.10 | 81.58 |
| clk_link_rx | 150.01 | 159.69 | 132.01 | 119.86 | 127.88 | 159.11 |
| clk_link_tx | 150.01 | 198.85 | 178.67 | 189.00 | 195.66 | 205.47 |
| clk_tx | 125.00 | 136.24 | 136.71 | 129.94 | 148.35 | 131.44 |
| rgmii_rxc, worst of 8 | 125.00 | 159.69 | 145.20 | 150.38 | 136.71 | 131.80 |

Worst hold slack, from the SDF: 0.41 ns on every clock of every seed, except
clk_core at 0.33 ns on seed 4. No seed meets every clock.

## What the kept hierarchy changed

clk_tx and the receive clocks gained 10 to 30 MHz on every seed, as the
synthesis trial predicted (clk_tx depth 8 to 5 levels, receive depth 6 to 5).
clk_core rose on three of four seeds, and its best seed reached 86.10 MHz.

clk_link_rx lost on seeds 2 to 4. Every one of its worst paths is in the
issue FIFO between the request engine and `link_piece`:

    seed 2  u_link.issue_fifo.r_binary[1]  [50, 78]->[88, 72]  net 6.88 ns  (7.57 ns, 1 LUT)
    seed 3  u_link.issue_fifo.r_binary[0]  [46, 83]->[76, 80]  net 7.65 ns  (8.34 ns, 1 LUT)
    seed 4  u_link.issue_fifo.load         [46, 76]->[87, 69]  net 4.21 ns  (7.82 ns, 3 LUTs)

The FIFO's LUT RAM is written from the core side and read by `link_piece`,
and both buses are about 100 bits wide, so the placer put the RAM near the
request engine while the read pointer stayed near its reader. The fix puts a
two-entry register slice on the core side of the FIFO, so the long haul is a
core-clock hop between registers and the RAM can sit by its reader.

## Worst clk_core paths

Every seed ends in the same loop between the request engine and a PI engine,
12 to 13 cells:

    u_request.head_ptr -> in_loss compare -> head_void/head_valid
      -> g_engine[1].u_engine head_pop -> u_request desc_pop
      -> g_engine[1].u_engine abort gate -> u_request alloc_wants -> chunk_void_code
    seed 4: 11.61 ns, seed 2: 12.13 ns, seed 1: 12.74 ns

The loss-range compare moves into a register, and the head handshake between
the two units gets registers in both directions.
