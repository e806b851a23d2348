ctx.addClock("lane_clk", 120)
ctx.addClock("core_clk", 150)
