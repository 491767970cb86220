# Routed run with a link_up copy per consumer

`make pnr` on a clean checkout of commit f7354ed, which differs from the run
of `pnr-run3.md` (214c94d) only by a registered copy of link_up for every
core consumer. All four seeds routed with no overused wire, every crossing
within its bound and no hold violation printed. On seeds 1 and 2 every clock
except clk_core meets its target.

## Clocks after routing (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 214c94d, best seed |
|---|---|---|---|---|---|---|
| clk_core | 87.50 | 74.63 | 81.58 | 74.17 | 80.48 | 77.34 |
| clk_link_rx | 150.01 | 159.11 | 152.04 | 157.01 | 128.52 | 159.80 |
| clk_link_tx | 150.01 | 198.37 | 185.63 | 159.97 | 184.57 | 205.47 |
| clk_tx | 125.00 | 130.94 | 126.76 | 120.42 | 131.44 | 134.08 |
| rgmii_rxc, worst of 8 | 125.00 | 128.78 | 131.80 | 129.52 | 117.50 | 132.93 |

    problem: setup: clk_core 81.58 MHz against 87.50 MHz
    runs meeting every clock with no hold violation: none

The longest crossing against its bound is clk_core to clk_link_rx, 4.94 to
5.74 ns against 6.67. router2 reached zero overuse at iteration 44 to 59.

## Worst clk_core paths

| Seed | Path | Delay | Cause |
|---|---|---|---|
| 1 | `u_request.intake_port` to `g_port[1].u_parser.read_entry` | 13.40 ns, 5 cells, one net 5.28 ns | the request engine's intake select reaches each parser across the die |
| 2 | `g_engine[0].u_packetizer.op` through framer logic to the packetizer's skid register | 12.26 ns, 10 cells | a framer's op_ready reaches the packetizer's registers through the framer's own logic |
| 3 | packetizer `op` to packetizer `op` | 13.48 ns, 10 cells | as seed 2 |
| 4 | packetizer `op` to `skid_port` | 12.43 ns, 10 cells | as seed 2 |

link_up no longer starts the worst path. clk_core now needs a registered
op_ready between each framer and its packetizer, and a register stage on
the parser side of the request engine's intake. This is the third attempt at
clk_core (`pnr-run2.md`, `pnr-run3.md`), and the best figure is 81.58 MHz
on seed 2. `placement.png` now shows seed 2 of this run.

## Not run or not checked

The bitstream (timing not met), the rate runs and the netlist smoke test on
this commit (both were run on 214c94d, which has the same RTL apart from the
link_up copies).
