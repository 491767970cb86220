# Placer and router choice for the full design

The first full place and route used the netlist synthesized from the RTL as it
stood before the request engine was committed (read_slang needed
`--allow-use-before-declare` for one declaration order in that snapshot). The
netlist has 145 DP16KD, 46,446 logic cells and 29,071 flip-flops. Four seeds
ran side by side with `--placer static`, and two more with the HeAP placer
once the static runs were seen not to converge.

The static placer did not converge. After 40 minutes and about 6,300
iterations the block RAM overlap still stood at 26 to 33%, and the penalty
was still rising:

    Info: iter=6338 steplen=1.876853 a=3171.989746 penalty=[5800.15, ...]
    Info: overlap: COMB=2.2%, FF=0.1%, RAM=26.2%, MUL=0.0%

The block RAM use (145 of 208, 69%) is the likely cause, because the other
overlaps had reached 2% long before. HeAP legalized the same netlist:

    Info: HeAP Placer Time: 460.91s

router1 then routed slowly. After 35 minutes seed 2 still had 80,376
overused arcs and seed 1 had 130,732, and after about 59 minutes they still
had 47,467 and 80,057, when both runs were stopped:

    Info:     419000 |   120321     296335 |  304   696 |     80376|       5.79    2148.27|
    Info:     594000 |   186650     401774 |  504   493 |     47467|      15.79    3535.02|

| Setting | Result on the full design |
|---|---|
| `--placer static` | no convergence after 40 min (RAM overlap 26 to 33%), stopped |
| `--placer heap` | legal placement in 7.7 min |
| router1 | 47,000 to 80,000 overused arcs left after 59 min, stopped |

The flow (`scripts/pnr.sh`) now uses `--placer heap --router router2`. The
router2 result is recorded with the next full run.
