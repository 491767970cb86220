ctx.addClock("clk_link_rx", 200)
ctx.addClock("clk_core", 131.6)
