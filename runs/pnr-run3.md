# Routed run after pipelining and reset copies

`make pnr` on a clean checkout of commit 214c94d (same flow and floorplan as
`pnr-run2.md`) placed and routed the full design on seeds 1 to 4, side by
side, with no overused wire on any seed. The clock crossings now stay within
their bounds on every seed, and clk_link_tx meets its target on every seed.
clk_core, and on some seeds clk_link_rx, clk_tx and one receive clock, still
miss, so nextpnr ended each run with an error and no bitstream was packed.

## What changed since the first routed run

The first routed run (286834a) showed four causes, and each got a fix:

- The reorder write bus reached all 80 RAMs from one register. It now passes
  a W2 copy per half of the die and a register in each slice (2bae1a9).
- Yosys had merged the reset flops of units across the die. Every unit now
  takes its own two-flop copy of its domain reset, the host link one per
  block (2b86ff3, 214c94d). rst_core drives 43 copy flops instead of about
  3,850 pins.
- Paths inside a unit took 1.3 to 3.6 ns per net in the full die. The
  engine and packetizer are held to five logic levels and the host link to
  four (5e4a039, a3ba748), and the request engine registers its slot-table
  read and request paths (f9c8263).
- The framer, MAC and request engine changes of the same commits add
  function (rejection table, exact sent position after a transmit reset).

## Clocks after routing (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | First run, seed 1 |
|---|---|---|---|---|---|---|
| clk_core | 87.50 | 76.49 | 77.34 | 70.69 | 74.11 | 61.79 |
| clk_link_rx | 150.01 | 129.48 | 155.74 | 128.57 | 159.80 | 81.74 |
| clk_link_tx | 150.01 | 194.02 | 186.53 | 205.47 | 163.67 | 119.80 |
| clk_tx | 125.00 | 134.08 | 123.38 | 125.41 | 123.69 | 92.51 |
| rgmii_rxc, worst of 8 | 125.00 | 117.18 | 132.93 | 119.65 | 122.31 | 123.75 |

The worst receive clock is rgmii_rxc[6] on seeds 1, 3 and 4. nextpnr printed
no hold violation on any seed. The longest routed crossing against its bound
is clk_core to clk_link_rx, 5.18 to 5.87 ns against 6.67 (it was 6.77 to
9.47), and `scripts/pnr_report.py` finds no crossing over its bound.

    problem: setup: clk_core 76.49 MHz against 87.50 MHz
    problem: setup: clk_link_rx 129.48 MHz against 150.01 MHz
    problem: setup: clk_rx[6] 117.18 MHz against 125.00 MHz
    runs meeting every clock with no hold violation: none

## Utilization

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 49,480 | 83,640 |
| TRELLIS_FF | 32,787 | 83,640 |
| TRELLIS_RAMW | 735 | 10,455 |
| DP16KD | 145 | 208 |
| TRELLIS_IO | 129 | 365 |
| DCCA | 14 | 56 |

Synthesis gave 36,681 LUT4, 2,910 CCU2C, 735 LUT RAM, 32,787 FF and 145
DP16KD. The growth since the first run (46,448 logic cells) is the framer's
rejection tables (about 1,450 LUTs), the pipeline registers and the reset
copies. HeAP took 119 to 152 s, router2 reached zero overuse at iteration 57
to 125 and took 529 to 754 s.

## Worst paths

| Clock | Seed | Path | Delay | Cause |
|---|---|---|---|---|
| clk_core | 1 | `u_link.monitor.link_up` through the framer's loss logic to the packetizer's skid register | 13.07 ns, 10 cells, one net 4.86 ns | link_up fans out to every parser, framer and engine from one flop |
| clk_core | 2 | `u_link.monitor.link_up` to the packetizer's op register | 12.93 ns, 10 cells | as above |
| clk_link_rx | 1 | request FIFO write pointer to `u_link.piece.written` | 7.72 ns, 6 cells | cdc_fifo logic depth (five levels in the full netlist) |
| clk_link_rx | 2 | issue FIFO flag synchronizer to its read data | 6.42 ns, 5 cells | as above |
| clk_tx | 2 | controller's rst_tx release stage to port 7's copy | 8.10 ns, 7.42 ns one net | the controller sits far from the MACs; the hop to the copies crosses the die |
| rgmii_rxc[6] | 1 | `rx_byte` through `start` and `word` to `keep` | 8.53 ns, 7 cells | receive parser depth in MAC 6 |

The next fixes follow from these paths: a registered copy of link_up per
consumer, the cdc_fifo's full and run flags registered, a reset tree with a
relay stage per group of MACs, and the MAC receive parser held to five
levels.

## Not run or not checked

The bitstream (timing not met), the RGMII receive budget from routed delays,
and the rate runs on the routed netlist. The placement picture of this run was
replaced by that of `pnr-run4.md`.
