# Routed runs of the mend of release 1.1's four faults

Four seeds each of three netlists, routed with the options of
`scripts/pnr.sh` (nextpnr-ecp5 0.11, HeAP, router2, the committed
floorplan), side by side, and one trial of a floorplan change. The netlists:

- 2b3da5b: the four mends (power-on clear of the slot tables, link_tx reset
  without TRAIN_REQ or gearing restart, issue slices emptied while the link
  is down, a sent position of zero taken) and the trainer's registered
  centre-step enables. Seed 4 was routed with `--router2-heatmap`.
- cc6c762: 2b3da5b with each port's error-log word selected in a kept unit.
- 1df2e1c: cc6c762 with a third register of the trained flag in link_tx.

Only seed 4 of 2b3da5b met every clock and hold, and 03c0537 returns the
RTL to 2b3da5b for the release.

| Clock (MHz) | Target | 2b3da5b s4 | cc6c762 s1 | cc6c762 s3 | 1df2e1c s2 | 1df2e1c s3 | 1df2e1c s4 |
|---|---|---|---|---|---|---|---|
| clk_core | 87.50 | 90.72 | 89.09 | 78.69 | 74.55 | 79.56 | 88.50 |
| clk_link_rx | 150.01 | 154.34 | 167.93 | 110.00 | 109.61 | 97.84 | 126.09 |
| clk_link_tx | 150.01 | 166.20 | 149.23 | 155.76 | 222.62 | 206.23 | 164.93 |
| rgmii_rxc, worst of 8 | 125.00 | 159.11 | 153.09 | 173.55 | 171.41 | 154.04 | 148.48 |

    2b3da5b seed 4: runs meeting every clock with no hold violation: seed4

The other seeds did not converge: 2b3da5b seeds 1 to 3 still had 4,740,
5,018 and 5,059 overused wires after 93, 96 and 76 router2 iterations (the
count rising), cc6c762 seeds 2 and 4 had 4,377 and 2,979 after 105 and 153,
and 1df2e1c seed 1 had 4,313 after 383. They were stopped there.

## Congestion

The heatmaps of the 2b3da5b seeds that did not converge put the overuse in
the lower left quarter (columns 16 to 31, rows 56 to 79) and name the nets.
In every seed the error log leads: the eight framers' 91-bit entries, the
log's word multiplexer and the framer fields behind the entries.

    seed 3, iteration 50: 2,533 overused wires
      217 errlog_entry[]     128 framer queued[]     103 framer sf_good[]
      100 errlog.word_data   89 errlog.word_select[]  77 framer sf_detail[]

cc6c762 selects each port's word in `reg_errlog_word`, kept by synthesis, so
that 32 bits of each port reach the log. Five of eight seeds of cc6c762 and
1df2e1c then converged, against one of four of 2b3da5b, but the converged
routings detour. The worst clk_link_rx path of each 1df2e1c seed is a
reorder slice's own write register, which HeAP placed up to 40 columns from
the registers of its RAM pairs:

    seed 2  g_slice[4].write_enable  (35,73) -> (71,73)  net 8.43 ns
    seed 3  g_slice[6].write_enable  (53,72) -> (93,71)  net 9.53 ns
    seed 4  g_slice[3].write_address (33,77) -> (47,79)  net 7.54 ns

and clk_core misses on seeds 2 and 3 are an engine's reference report sum
and the engine's reset enable through nets of 6 to 8 ns. The link_tx miss
of cc6c762 seed 1 came from the trained flag, whose second synchronizer stage
sat at (68,88), 25 columns from link_tx, on its way into `tx_word`; 1df2e1c
registers it again in link_tx.

## Floorplan trial

A floorplan that held each slice's 85 write-bus flip-flops in a box over
the slice's RAM columns (`ctx.constrainCellToRegion`) was tried on 1df2e1c.
HeAP had not left its main analytical placer after 15 minutes on seeds 1, 3
and 4, and seed 2 had 1,849 overused wires after 73 iterations, so the
change was not kept. It adds to the region trials listed in the README.

## Update netlist of 2b3da5b

The UPDATE_IMAGE netlist of 2b3da5b on the same four seeds: seeds 1 and 2
routed, both missing clk_core (82.71 and 87.03 MHz), and seeds 3 and 4 did
not converge (1,354 and 675 overused wires after 85 and 156 iterations). The
RGMII receive budget (`scripts/rgmii_budget.py`) is met on every port of the
update routings of seeds 1 and 2, port 4 on TDCC3 through 1.47 ns and 11
pips with its 88 taps.

## Budget check of the images

`scripts/bitstream.sh` with seed 4's golden routing of 2b3da5b as both images
and the update's `routed.json` removed refused to pack ("RGMII receive
budget missed or not computed"), and so did it with the update's port 4
input delays set to zero taps in the routed netlist (port 4 hold margin
-1.82 ns).

Not run: the critical paths of the seeds that did not converge, which have
no routed timing.
