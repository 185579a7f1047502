# Out-of-context clock target of the lane units, a third above 90 MHz
ctx.addClock("clk", 120)
