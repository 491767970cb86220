# out-of-context target for the core clock, 7.6 ns
ctx.addClock("clk_core", 131.6)
