# PI engine out of context, before and after reference-tag remapping

Release 1.1 allows the PI engine a tenth more logic cells than it had at release 1.0
and no new block RAM. The engine was synthesized alone and placed and routed out of
context at the release 1.0 commit 8d06409 and at the remapping change (commit
787457b, RTL as in commit 9285a92), with the commands of `scripts/ooc.sh` on
`pi_engine` alone: `read_slang -D SYNTHESIS` of every RTL file, `synth_ecp5 -top
pi_engine`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context`
with `constraints/ooc/core.py` (clk_core at 116.7 MHz), seed 1. The script was run
from a copy whose unit list holds `pi_engine:core` only, so that the other ten units
were not run. Yosys 0.69, nextpnr-0.11.1.

| Figure | 8d06409 | 787457b | Change |
|---|---|---|---|
| TRELLIS_COMB, placed (the script's logic cell count) | 2,979 | 3,203 | +224 (+7.5%) |
| LUT4 after synthesis | 2,637 | 2,661 | +24 |
| CCU2C after synthesis | 126 | 150 | +24 |
| TRELLIS_DPR16X4 after synthesis | 0 | 24 | +24 |
| TRELLIS_RAMW, placed | 0 | 24 | +24 |
| TRELLIS_FF | 1,669 | 2,125 | +456 |
| DP16KD | 2 | 2 | 0 |
| Fmax clk_core, routed | 170.59 MHz | 169.69 MHz | -0.9 MHz |

```
8d06409  Info: Max frequency for clock 'clk_core': 170.59 MHz (PASS at 116.71 MHz)
787457b  Info: Max frequency for clock 'clk_core': 169.69 MHz (PASS at 116.71 MHz)
787457b  Info: 	        TRELLIS_COMB:    3203/  83640     3%
787457b  Info: 	        TRELLIS_RAMW:      24/  10455     0%
```

The allowance is 297 cells (a tenth of 2,979), so the change stays 73 cells inside
it, and no block RAM is added. The 24 DPR16X4 are the 32-entry offset table (16) and
the four-entry RAM of port offsets (8). The carry cells are the offset adder of the
partial stage and the block index subtractor of the report. The flip-flops grow
by more than a quarter, mostly in the 32-bit tag and offset registers that are carried
down the pipeline and in the 107-bit report register. They are not counted against the
allowance and stay below the LUT count, so they share slices with the logic.

Both worst paths start at the retire stage's port register and end at the expected
reference tag of the port context (5.86 ns before, 5.89 ns after). The level count of
`tb/unit/engine/levels.py` on the same netlists passes at five levels at most in both
(33 end points at five after the change, 25 before).

Only seed 1 was run, and only out of context. The full design has not been placed and
routed with the change.
