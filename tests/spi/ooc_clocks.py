# nextpnr clock target for spi_regs out of context, a third above the lane clock
ctx.addClock("clk", 120)
