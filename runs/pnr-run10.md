# Routed run with the slice data registers, the two-stage CRC and ECC and the registered handover

Four seeds of `make pnr`, side by side, on the netlist of commit 2311f2f.
Against af0bf28 (`pnr-run9.md`) it puts every fix that run justified into one
run: a data register per reorder RAM pair behind the slice register, the
payload CRC loop of `link_piece` halved over two accumulators, the ECC
encoder's check bits in two stages, a register on the handover from the
deskew to the piece checks, the link's event FIFO moved into the middle EBR
row (fa764ab and 2f8181e), and the packetizer's swap and step decisions taken
from a same-port flip-flop. The placed design has 51,197 TRELLIS_COMB, 39,097
flip-flops and 145 DP16KD. All seeds routed with no overused wire (68 to 197
router2 iterations), and every crossing is within its bound. This is not a
release run.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | af0bf28, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| clk_core | 87.50 | 91.38 | 89.92 | 92.31 | **90.48** | 86.88, 95.21, 91.01, 100.98 |
| clk_link_rx | 150.01 | 148.32 | 143.91 | 144.80 | **169.89** | 125.41, 150.94, 144.18, 140.88 |
| clk_link_tx | 150.01 | 198.18 | 249.07 | 219.25 | 168.58 | |
| clk_tx | 125.00 | 144.15 | 124.75 | 147.02 | 157.53 | |
| rgmii_rxc, worst of 8 | 125.00 | 163.75 | 108.14 (port 4) | 158.30 | 142.15 | |
| worst hold slack (ns) | | 0.33 | 0.33 | 0.41 | 0.33 | |

    runs meeting every clock with no hold violation: seed4
    committed seed does not meet timing

The worst clk_link_rx figure rose from 125.41 to 143.91 MHz, clk_core meets
on every seed, and none of the paths named in the previous run is among the
worst. The misses have moved to the issue path of the link:

    seed 1  piece.issue_ready -> issue_fifo.load -> r_data CE  [79, 75]->[93, 75]->[102, 67]->[88, 71]  6.74 ns
    seed 2  piece.held -> piece.hold CE                        [67, 72]->[79, 75]   net 6.55 ns
    seed 3  issue_fifo.r_binary -> LUT RAM read address        [69, 76]->[100, 68]  net 6.21 ns
    seed 4  piece.held -> piece.hold CE                        [71, 79]->[103, 73]  net 5.49 ns (passes)

The issue FIFO's read pointer, LUT RAM and output register spread over 30
columns between the request engine and the piece checks, and the holding
register of `link_piece`, which writes the tag table and also sends the read
request, is pulled toward the request FIFO and link_tx. The fix for the next
run is a register slice on each side of the holding register (080bfe2).

Seed 2 also misses clk_tx (port 1's reset copy to its transmit counter, a
4.14 ns net, 124.75 MHz) and port 4's receive clock, where one enable net of
the receive shifter took 5.68 ns between tiles four columns apart (108.14
MHz). Both are router detours on this seed only and have no fix.
