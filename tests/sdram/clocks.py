# Out-of-context clock targets, about a third above the running clocks
ctx.addClock("clk", 177)
ctx.addClock("clk_lane", 120)
