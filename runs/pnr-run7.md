# Trial routing of d89177e, HeAP against the static placer

Three single-seed runs of `scripts/pnr.sh` on the netlist of commit d89177e
(090f15e with the decoder's own copy of rst_link_rx), two of them with
`--placer static` in a copy of the script outside the repository. The earlier
static trial (`placer-choice.md`) had not converged because of block RAM
overlap, and the floorplan now fixes every block RAM, so the static placer
was tried again against the congestion seen in `pnr-run6.md`.

| Clock (MHz) | Target | HeAP seed 1 | static seed 1 | static seed 2 |
|---|---|---|---|---|
| clk_core | 87.50 | 87.39 | **88.38** | 85.82 |
| clk_link_rx | 150.01 | 148.54 | 120.32 | 133.71 |
| clk_link_tx | 150.01 | 183.99 | 191.35 | 137.53 |
| clk_tx | 125.00 | 159.90 | 156.76 | 160.21 |
| rgmii_rxc, worst of 8 | 125.00 | 157.11 | 157.85 | 149.32 |
| placer wirelength | | 349,903 | 321,685 | 323,404 |
| router2 iterations | | 66 | 112 | 114 |

The static placer used 8% less wire, as expected, but it left the write bus
register of one reorder slice 51 columns from its RAM (seed 1, two nets of
3.8 and 3.7 ns on clk_link_rx) and missed clk_link_tx on seed 2, so the flow
keeps HeAP.

The decoder's reset copy removed the training reset from the worst
clk_link_rx path: on HeAP seed 1 it rose from 111.98 to 148.54 MHz, now
limited by the CRC of `link_piece` (6.73 ns, four LUTs). In all three runs
the worst clk_core path starts at the event FIFO by the link at the left edge:

    u_link.event_fifo r_valid -> event_valid  [19, 65]->[46, 65]  1.42 ns
      -> u_request.slots other_turn -> alloc_room -> alloc_fire
      -> slots fetch [43, 56]->[18, 65] 2.06 ns -> fetch_valid    (HeAP seed 1, 11.44 ns, 8 LUTs)

The events now reach the request engine from a two-entry register slice
(commit 6b5b99d).
