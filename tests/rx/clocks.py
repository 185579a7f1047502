# Out-of-context clock targets, about a third above the running clocks
ctx.addClock("cam_clk", 100)
ctx.addClock("lane_clk", 120)
