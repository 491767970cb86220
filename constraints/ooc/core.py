# 87.5 MHz plus a third
ctx.addClock("clk_core", 116.7)
