# Routed run with register slices around the issue holding register

Four seeds of `make pnr`, side by side, on the netlist of commit 080bfe2.
Against 2311f2f (`pnr-run10.md`) it adds two register slices (`pipe_skid`,
clk_link_rx) to the host link: one between the issue FIFO and `link_piece`,
cleared with the core reset as the FIFO is, and one between the piece's
holding register and the request FIFO. Seeds 2 and 3 routed with no overused
wire in 92 and 106 router2 iterations. Seeds 1 and 4 still had 2,558 and
3,253 overused wires after 73 and 52 iterations, with the count rising, and
were stopped there to free their cores for the next run, so they have no
routed figures.

| Clock (MHz) | Target | Seed 2 | Seed 3 | 2311f2f, seeds 2 and 3 |
|---|---|---|---|---|
| clk_core | 87.50 | 93.95 | 95.95 | 89.92, 92.31 |
| clk_link_rx | 150.01 | 142.82 | 140.43 | 143.91, 144.80 |
| clk_link_tx | 150.01 | 196.54 | 236.35 | |
| clk_tx | 125.00 | 171.32 | 158.45 | 124.75, 147.02 |
| rgmii_rxc, worst of 8 | 125.00 | 167.31 | 151.42 | 108.14, 158.30 |

The issue FIFO's paths are gone from the worst of both seeds, and seed 2's
clk_tx and port 4 misses with them. The worst clk_link_rx path of both is now
the new request slice itself:

    seed 2  request_fifo.w_request -> w_ready -> request_slice.spare CE  [99, 80]->[81, 77]->[81, 75]->[93, 74]  7.00 ns
    seed 3  request_fifo.w_request -> w_ready -> request_slice.spare CE  [115, 72]->[96, 73]->[96, 75]->[108, 68]  7.12 ns

A two-entry slice keeps its input ready and output valid in flip-flops, but
its spare and output registers load under the receiver's ready, here the
request FIFO's w_ready, and those registers spread between the piece and the
FIFO. The request slice was therefore taken out again (546bdc8): the request
now leaves from a copy of the holding register that loads on every edge, so
no enable reaches it. The issue slice stays.
