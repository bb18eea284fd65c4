ctx.addClock("rx_clk", 187)
ctx.addClock("core_clk", 128)
