# RGMII receive budget with the port 4 input delay

The routed budget failed port 4 on every seed of the full design at 3ee85f4
with -0.84 ns of hold margin. `rgmii_rxc[4]` enters on E13, which has no
dedicated wire to a DCCA in the Trellis database, so nextpnr routes it through
general routing (1.47 ns against 0.25 ns on the PCLKT routes of the other
ports). The board is built, so the pin stays and the data of port 4 must wait
for the clock instead.

While the DELAYG taps were being read into the budget, a second fault turned
up. read_slang writes the default DEL_VALUE of 0 on every DELAYG, and
nextpnr-ecp5 takes DEL_VALUE over the taps of `SCLK_CENTERED`, so every
receive input was built with no delay at all. The routed `rgmii_top` of
29e32c8 shows it in its configuration (`grep DELAY.DEL_VALUE | sort | uniq -c`):

         12 word: IOLOGICA.DELAY.DEL_VALUE 0000000
         18 word: IOLOGICB.DELAY.DEL_VALUE 0000000
          4 word: IOLOGICC.DELAY.DEL_VALUE 0000000
          6 word: IOLOGICD.DELAY.DEL_VALUE 0000000

`mac_port` now sets the taps in `USER_DEFINED` mode from `RX_DELAY_TAPS`, 39
by default (the nextpnr value of `SCLK_CENTERED`) and 88 on port 4 (49 taps
of 25 ps, assumed, for the 1.22 ns of extra clock insertion). The budget adds
the taps above 39 to each data route, read from the routed netlist, and
passes a clock on general routing only when its data carry more taps and both
margins hold. The configuration of `rgmii_top` at 6d76ff2 holds 35 words of
0100111 (39) and 5 of 1011000 (88).

## Runs

`rgmii_top`, seed 1, routed by `make pnr-report-check` at 6d76ff2, and the
same netlist with the port 4 buffer bound to TDCC5 by
`RGMII_DCCA=X67/Y0/TDCC5` and the command of the TDCC3 case. The 29e32c8 row
is the `rgmii_top` of that commit, routed with `scripts/pnr.sh` on seed 1 and
read with the budget script of 6d76ff2.

| Run | Taps, other ports and port 4 | Port 0 setup and hold (ns) | Port 4 RXC route | Port 4 setup and hold (ns) | Budget |
|---|---|---|---|---|---|
| 29e32c8, TDCC1 by nextpnr | 0 and 0 | 0.58 and -0.60 | 0.57 ns, 9 pips | 0.58 and -0.92 | every port fails |
| 6d76ff2, TDCC1 by nextpnr | 39 and 88 | 0.58 and 0.38 | 0.57 ns, 9 pips | -0.12 and 0.58 | port 4 fails setup |
| 6d76ff2, TDCC3 bound | 39 and 88 | 0.58 and 0.38 | 1.47 ns, 11 pips | 0.58 and 0.38 | met |
| 6d76ff2, TDCC5 bound | 39 and 88 | 0.58 and 0.38 | 1.27 ns, 10 pips | 0.58 and 0.58 | met |

    note: port 4: rgmii_rxc[4] reaches its DCCA at X67/Y0/TDCC3 through general routing (11 pips), not through its PCLKT input, made up for by 88 taps of input delay
    RGMII receive budget met on every port

TDCC3 is the DCCA and route that nextpnr chose for `rrs_top` at 3ee85f4, so
the TDCC3 row is the case that the delay was derived for. On the TDCC1 route
the same taps put the data 0.12 ns past the setup margin, which is why the
budget is judged on the routed release seed only.

## Not run or not checked

`make pnr` and `make rgmii-budget` on the full design were not run here, so
port 4 of `rrs_top` has no routed figure with 88 taps yet. If the release
routes `rgmii_rxc[4]` differently from 3ee85f4, the taps must be derived again.
The 25 ps tap is assumed. The testbench clocks have no insertion delay, so
simulation checks only that 49 taps (1.23 ns) leave the data inside the 2 ns
RXC delay of the PHY model, not the budget.

`make netlist-smoke` at 8f18e4d stops before simulation in its model check,
on `$scopeinfo` (no model) and the eight kept `reorder_slice` modules (stub
models), none of them a DELAYG. With that check skipped by hand, the Verilator
build of the netlist testbench did not finish within 50 minutes and was
stopped, so the DELAYG model has not run in the netlist. The synthesized
netlist holds DEL_VALUE 39 on ports 0 to 3 and 5 to 7 and 88 on port 4, all
in `USER_DEFINED` mode. `make icarus` passes.
