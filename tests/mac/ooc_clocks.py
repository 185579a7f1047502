# nextpnr clock targets for eth_mac out of context, a third above the clocks
ctx.addClock("clk_eth", 166)
ctx.addClock("rx_clk", 166)
ctx.addClock("clk_lane", 120)
