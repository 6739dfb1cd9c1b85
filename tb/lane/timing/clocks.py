# Clock targets out of context, a third above the design clocks
for net, mhz in (("core_clk", 100), ("sdram_clk", 160), ("emmc_clk", 70)):
    if net in ctx.nets:
        ctx.addClock(net, mhz)
