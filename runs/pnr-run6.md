# Routed run with registered handovers between the units

`make pnr-staged` on commit 090f15e. Against `pnr-run5.md` (3ee85f4) it adds
the register slice in front of the issue FIFO, a two-entry intake at each
framer with the framer's op acceptance at five LUT levels, the parser to
request-engine handover registered and sent a word at a time, the chunk
record read and the loss-range test of the heads in registers, registered
cdc_fifo flags, the TX buffer read through the EBR output register, a relay
of rst_tx per two ports, and the open-command and review fixes. The netlist
has 38,242 LUT4, 5,841 PFUMX, 869 L6MUX21, 35,051 flip-flops and 145 DP16KD.
All four seeds routed with no overused wire; seed 2 needed 205 router2
iterations, the others 57 to 79.

## Clocks after routing (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 3ee85f4, best seed |
|---|---|---|---|---|---|---|
| clk_core | 87.50 | **88.02** | 75.23 | 81.40 | 87.00 | 86.10 |
| clk_link_rx | 150.01 | 111.98 | 115.09 | 118.69 | 141.32 | 159.69 |
| clk_link_tx | 150.01 | 208.94 | 227.07 | 220.95 | 236.35 | 198.85 |
| clk_tx | 125.00 | 165.54 | 155.45 | 161.00 | 156.86 | 148.35 |
| rgmii_rxc, worst of 8 | 125.00 | 152.74 | 162.23 | 159.21 | 156.20 | 159.69 |

Worst hold slack (SDF, `scripts/pnr_report.py`): clk_core 0.33 ns on seeds 1
and 2, 0.34 on seed 3, 0.41 on seed 4; every other clock 0.41 ns on every
seed.

    problem: crossing clk_core -> clk_link_rx 7.86 ns exceeds its bound of 6.67 ns,
      worst path g_engine[0].u_engine.raddr_TRELLIS_FF_Q_10.Q -> g_slice[2].u_slice.g_pair[3].ram.0.0.RSTB
    runs meeting every clock with no hold violation: none

clk_core met its target for the first time, on seed 1, and reached 87.00 MHz
on seed 4. clk_tx and the receive clocks kept 22 to 40% margin on every seed.

## Causes

clk_link_rx on seeds 1 and 4: one copy of rst_link_rx reset both link_train
and link_decoder, and the placer put it between them:

    seed 1  u_link.train_copy.copy -> u_link.train_reset  [48, 85]->[16, 59]  net 7.01 ns  (8.93 ns)
    seed 4  u_link.train_copy.copy -> u_link.train_reset  [59, 83]->[6, 66]   net 3.71 ns  (7.08 ns)

The decoder now has its own copy (commit d89177e).

clk_link_rx on seeds 2 and 3, and clk_core on seed 2, show routing detours
between neighbouring tiles, typical of congestion in the lower middle of the
die, where the request engine, the reorder slices and the link meet:

    seed 2  g_slice[3].u_slice.write_address[8]   [46, 72]->[55, 70]  net 8.09 ns
    seed 2  u_request.slots.consume_ptr ... CCU2C  [44, 69]->[43, 69]  net 6.27 ns
    seed 3  u_link.piece.crc ... LUT4              [26, 76]->[26, 76]  net 5.35 ns

The crossing above is not a crossing. Each slice cleared its unaddressed
pairs through the EBR's synchronous reset, and nextpnr times RSTB of a
pseudo-dual-port EBR against the write clock (clk_link_rx), while the EBR
samples it on the read clock. The pair is now selected in fabric (commit
0591bde), so no core-clock signal reaches an EBR reset.

The worst clk_core paths left are inside the request engine: the slot
pipeline's result forwarding into `s3_data` (seed 1, 11.36 ns, 7 cells), the
allocator into the slot fetch (seed 3, 12.29 ns) and a head pop into the
loss-range register (seed 4, 11.49 ns).
