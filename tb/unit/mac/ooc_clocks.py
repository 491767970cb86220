# out-of-context targets: 6 ns for the 125 MHz domains, 7.6 ns for the core
ctx.addClock("clk_rx", 166.7)
ctx.addClock("clk_tx", 166.7)
ctx.addClock("clk_core", 131.6)
