# Register unit alone, before and after release 1.1

Release 1.1 lets the register unit grow by at most a tenth of its release 1.0
logic cells (TRELLIS_COMB) and gain no block RAM. The unit was synthesized
alone with `synth_ecp5` and placed and routed with `nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context` at the 116.7 MHz core target of
`constraints/ooc/core.py`, through `scripts/ooc.sh` restricted to the one unit:

    OOC_UNITS=reg_unit SEED=<seed> scripts/ooc.sh <out> <the RTL list of the Makefile>

The release 1.0 figures come from commit 8d06409, checked out alone in a
temporary worktree, with the script of d035099 run on its sources, since
`OOC_UNITS` is new. The script synthesizes every file of the RTL list with
`--top reg_unit`, so both runs see the same flow. The release 1.1 figures come
from d035099. Seeds 1, 2 and 3 were run on each.

| Figure | 8d06409 | d035099 | Change |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 2,476 | 2,703 | +227 (+9.2%), limit 2,723 |
| LUT RAM (TRELLIS_RAMW, DPR16X4) | 0 | 4 | +4 |
| flip-flops (TRELLIS_FF) | 2,934 | 4,149 | +1,215 (+41%) |
| block RAMs (DP16KD) | 4 | 4 | 0 |
| clk_core Fmax, seeds 1, 2, 3 (MHz) | 158.93, 162.89, 163.35 | 156.40, 154.27, 153.42 | all pass 116.71 |

```
Info:         TRELLIS_COMB:    2703/  83640     3%
Info:         TRELLIS_RAMW:       4/  10455     0%
Info: Max frequency for clock 'clk_core': 156.40 MHz (PASS at 116.71 MHz)
```

The four DPR16X4 hold the eight tag-error counts. The two report queues are
848 flip-flops, which is most of the flip-flop growth, and they cost almost no
LUTs because each stage loads only from the one behind it. With the hierarchy
kept, Yosys gives the new log sequencer and queues about 180 LUT4 and 8
CCU2C before packing, and the error log and the register file about 40 more
between them for the wider RAM address, the merged write data and the offset
page.

The first builds of the change (7af6028 and 4cb04fe, 2,698 and 2,701 logic
cells) reached 152.86 and 145.45 MHz on seed 1, and the worst path of the
second (6.88 ns) ran from the sequencer's phase through the decode of
the queue pop and the ready chain of both queues into a stage enable. d035099
drives the pop from a flop, which put the worst path back on the path that
release 1.0 already had, from the counters' decode ROM through one LUT
(4.10 ns of RAM clock to output), at 156.40 MHz.

The flip-flop count grows by 41%, against no limit, because the queue of
eight reports was moved out of LUT RAM to keep the LUTs within theirs (see
Offsets and tag-error log in the register unit chapter). The full design was
not synthesized or routed with the change, hold was not analysed, and out of
context the inputs and outputs are unconstrained.
