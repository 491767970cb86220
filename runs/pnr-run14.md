# Routed runs of the error-log word ports (8fa6296)

Eight seeds of the netlist of 8fa6296, routed side by side with
`scripts/pnr.sh` (nextpnr-ecp5 0.11, HeAP, router2, the committed
floorplan, one-hour limit), and seeds 1 and 2 of its update netlist. The
netlist differs from that of 2b3da5b (`pnr-run13.md`) in two ways:

- each port's error-log entry reaches the register unit as 32-bit words
  from an `errlog_port` beside its framer, registered at both ends, instead
  of as a 91-bit bus;
- VERSION bit 0 comes from a LUT4 instance whose INIT alone differs
  between the golden and the update netlist.

Synthesis gave 38,136 LUT4 (38,356 at 03c0537), 3,043 CCU2C, 798 LUT RAM,
42,219 flip-flops (41,459; each `errlog_port` holds 96) and 146 DP16KD.
nextpnr placed 51,639 of 83,640 TRELLIS_COMB cells (seed 3 report).

## Convergence

| Seed | router2 iterations | overused wires at the end | router time |
|---|---|---|---|
| 1 | 515 | 1,928, rising | stopped at about 46 min |
| 2 | 383 | 3,279, rising | stopped at about 46 min |
| 3 | 112 | 0 | 510 s |
| 4 | 137 | 0 | 498 s |
| 5 | 98 | 0 | 466 s |
| 6 | 79 | 0 | 382 s |
| 7 | 143 | 0 | 535 s |
| 8 | 163 | 0 | 661 s |

Six of eight seeds converged, against one of four at 2b3da5b and five of
eight with the kept-unit selection of cc6c762. Seeds 1 and 2 were stopped at about 46 minutes, with their overuse
rising, to free the cores for the release run.

## Timing after routing (MHz)

| Clock | Target | s3 | s4 | s5 | s6 | s7 | s8 |
|---|---|---|---|---|---|---|---|
| clk_core | 87.50 | 96.84 | 72.14 | 86.29 | 92.35 | 69.22 | 88.06 |
| clk_link_rx | 150.01 | 154.94 | 123.08 | 156.10 | 133.17 | 146.37 | 132.56 |
| clk_link_tx | 150.01 | 177.90 | 199.96 | 188.57 | 202.35 | 235.13 | 215.47 |
| clk_tx | 125.00 | 163.85 | 148.15 | 141.22 | 166.50 | 150.99 | 134.81 |
| rgmii_rxc, worst of 8 | 125.00 | 167.53 | 158.13 | 161.89 | 153.49 | 169.38 | 160.80 |

    python3 scripts/pnr_report.py --committed 3 build/pnr/seed3
    hold, worst slack per capturing clock (nextpnr reports 0 violations)
      clk_core      0.33  73646  g_port[6].u_mac.port_logic.rx_fifo.mem.0.0.ADB6
      clk_link_rx   0.41  13544  g_slice[0].u_slice.g_pair[4].pair_address_TRELLIS_FF_Q_2.M
    runs meeting every clock with no hold violation: seed3

Seed 3 meets every clock and hold, so it became the committed seed
(63b3fc6). The misses of the other seeds are single nets that detour in
the lower left quarter, where the link receiver and the slices of engine 0
sit:

    seed 4 clk_link_rx  g_slice[2].u_slice.write_data[21]   (35,79) -> (37,69)  7.73 ns
    seed 5 clk_link_rx  u_link.piece hold enable           (55,77) -> (84,69)  6.01 ns
    seed 6 clk_link_rx  u_link.piece hold enable           (57,68) -> (92,69)  7.11 ns
    seed 7 clk_core     g_engine[0].u_engine.crc[0]        (42,81) -> (39,75)  8.23 ns
    seed 8 clk_core     g_slice[2] pair_data[0] (EBR out)  (35,70) -> (39,71)  5.12 ns

## The update netlist

The JSON netlists of `make synth` and of the update synthesis have the same
cells, connections and parameters but for `u_regs.u_image_bit`
(INIT 0x0000 and 0xFFFF). Seed 1 of both gave nextpnr logs that are equal
line for line apart from the netlist checksums and the run times, up to
router2 iteration 506, where the update run, a few seconds behind, was
stopped. The update routing of seed 3 is made by the release run.

## Pipeline checks of the word ports

`reg_unit_tb` (every flop and memory drawn at random) passes, and fails
with `errlog_port` giving its third word in place of the second ("round
robin entry 0 good bytes at 0x022 read 0x8b65e1a5, expected 0x22d41595").
`make sim-short` passed 63 of 63 and `make icarus` passed at 8fa6296.

## Note on the exit codes

`scripts/pnr.sh` was edited while these runs were inside it, so the shell
read the changed file after nextpnr returned and wrote "nextpnr exit 127"
into each run's `failed` note. Every log ends with "Program finished
normally"; the notes were replaced from the logs (seed 3 has no errors,
seeds 4 to 8 report their missed clocks as errors, which makes nextpnr
exit with 1) before the report above was made.

## Congestion of seed 4 at 63b3fc6

Seed 4 of the 63b3fc6 netlist (the release's `build/synth/rrs_top.json`)
was routed once more outside the flow with `--router2-heatmap`, the other
options as in `scripts/pnr.sh`. It converged after 124 iterations with the
release's figures (clk_core 72.14, clk_link_rx 123.08 MHz). Overused wires by net, grouped by name,
with the bit indices dropped:

    iteration 10: 4,554
      717 g_slice[].u_slice.pair_data[]      252 g_slice[].u_slice.g_pair[].pair_write_data[]
      232 g_slice[].u_slice.write_data[]     185 g_slice[].u_slice.rd_data
      144 u_regs.counters.pending[]          137 u_regs.counters.block_pick
    iteration 30: 388, led by pair_data[] (88)
    iteration 60: 72, led by pair_data[] (19)

By coordinate, 2,576 of the 4,542 overused wires at iteration 10 lie in
columns 32 to 95 and rows 48 to 95, the band of the reorder slices' RAM
rows. The error log no longer appears among the leading nets. The reorder
slices now lead: each slice brings its five RAM pairs' 72-bit outputs to
one read multiplexer (`pair_data`, 360 bits per slice) and its write bus
to five pair registers. Splitting that read multiplexer with a register
stage beside the pairs is the next change that these maps point to. It is
not made here.
