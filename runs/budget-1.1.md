# PI engine and register unit budgets, release 1.0 and 1.1

Release 1.1 lets the PI engine and the register unit each grow by at most a
tenth of their logic cells, with no new block RAM, and both must still meet
116.7 MHz out of context. Both sides were run with the yosys and nextpnr
commands of `scripts/ooc.sh`, seed 1, restricted to the two units: release
1.0 at its release commit b4db57e, release 1.1 at b2f4d2d. The release 1.0
figures equal those of `make ooc` in the release run of b4db57e.

| Unit | Figure | 1.0 (b4db57e) | 1.1 (b2f4d2d) | Change |
|---|---|---|---|---|
| pi_engine | logic cells (TRELLIS_COMB) | 2,979 | 3,203 | +224, +7.5% (limit +297) |
| pi_engine | LUT RAM (TRELLIS_DPR16X4) | 0 | 24 | offset table copy 16, per-port offsets 8 |
| pi_engine | flip-flops | 1,669 | 2,125 | +456 |
| pi_engine | block RAM (DP16KD) | 2 | 2 | none |
| pi_engine | clk_core after routing | 170.59 MHz | 169.69 MHz | target 116.71 |
| reg_unit | logic cells (TRELLIS_COMB) | 2,476 | 2,703 | +227, +9.2% (limit +247) |
| reg_unit | LUT RAM (TRELLIS_DPR16X4) | 0 | 4 | tag-error counts |
| reg_unit | flip-flops | 2,934 | 4,149 | +1,215 |
| reg_unit | block RAM (DP16KD) | 4 | 4 | none, the log uses free words of the error-log RAM |
| reg_unit | clk_core after routing | 158.93 MHz | 156.40 MHz | target 116.71 |

    1.0  pi_engine        clk_core       116.71    170.59 PASS      2979     2
    1.0  reg_unit         clk_core       116.71    158.93 PASS      2476     4
    1.1  pi_engine        clk_core       116.71    169.69 PASS      3203     2
    1.1  reg_unit         clk_core       116.71    156.40 PASS      2703     4

Both units stay within a tenth. The register unit is within it by 20 cells:
its report queues were built from flip-flops, four stages per engine, because
a queue in LUT RAM with a merge of the two engines' reports was estimated at
about 330 cells. The flip-flops do not count against the allowance. The
engine's copy of the offset table and its per-port offsets sit in LUT RAM.
