# 125 MHz and 87.5 MHz, each plus a third
ctx.addClock("clk_rx", 166.7)
ctx.addClock("clk_tx", 166.7)
ctx.addClock("clk_core", 116.7)
