# Routed run with the head handshake registered

`make pnr-staged` on commit e8fa9b2. Against `pnr-run6.md` (090f15e) it adds
the decoder's own copy of rst_link_rx, the reorder pair select in fabric
instead of through the EBR reset, and the head handshake between the PI
engines and the request engine registered in both directions. The netlist has
38,054 LUT4, 4,879 PFUMX, 600 L6MUX21, 35,293 flip-flops and 145 DP16KD. All
four seeds routed with no overused wire in 52 to 81 router2 iterations, and
every crossing is within its bound.

## Clocks after routing (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 090f15e, best seed |
|---|---|---|---|---|---|---|
| clk_core | 87.50 | **89.42** | **87.57** | **91.45** | 84.77 | 88.02 |
| clk_link_rx | 150.01 | 134.59 | 122.17 | 141.74 | **166.83** | 141.32 |
| clk_link_tx | 150.01 | 209.82 | 202.72 | 195.96 | 202.51 | 236.35 |
| clk_tx | 125.00 | 163.29 | 150.22 | 163.80 | 172.06 | 165.54 |
| rgmii_rxc, worst of 8 | 125.00 | 145.73 | 165.23 | 163.45 | 165.26 | 162.23 |

Worst hold slack: clk_core 0.33 ns on seed 2, 0.41 ns on every other clock
and seed.

    problem: setup: clk_link_rx 134.59 MHz against 150.01 MHz      (seed 1)
    problem: setup: clk_core 84.77 MHz against 87.50 MHz           (seed 4)
    runs meeting every clock with no hold violation: none

clk_core meets on three seeds. Each seed now misses one clock.

## Causes

    seed 1  u_link.piece.b_word -> b_code (ECC encoder)  [28, 66]->[29, 79]  net 4.37 ns  (7.43 ns, 4 LUTs)
    seed 2  u_link.piece.b_word -> b_code (ECC encoder)  [32, 71]->[30, 77]  net 4.15 ns  (8.19 ns, 4 LUTs)
    seed 3  g_slice[7].u_slice.write_address -> EBR ADA  [80, 71]->[105, 70] net 6.46 ns  (7.06 ns)
    seed 4  u_request.slots.fire_tag -> fire -> u_link issue slice enable   (11.80 ns, 8 LUTs, nets 2.0 and 2.4 ns)

`b_word` in `link_piece` feeds the header checks, the CRC compare and the
ECC encoder, and the placer kept it by the checks. The encoder now reads its
own kept copy of the word. The engine's `issue_valid` comes through its fire
logic and reached the slice by the issue FIFO through logic, so a second
slice by the engine now registers it (both in commit 196023b). The reorder
write bus of slice 7 on seed 3 is left as it is: its register sat 25 columns
from one of its RAMs, and no fix was tried.
