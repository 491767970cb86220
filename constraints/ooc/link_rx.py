# 150 MHz plus a third
ctx.addClock("clk_link_rx", 200)
