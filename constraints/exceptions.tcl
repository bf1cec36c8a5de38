set core_period [get_property [get_clocks core_clk] period]
set fab_period [get_property [get_clocks fab_clk] period]

# The clocks are asynchronous. Every path between them ends in an rfe_sync or in
# data held stable while a synchronized level qualifies it, which gives it at
# least two cycles of the capturing clock, so it is bounded by one such period.

# fab to core: request level, and the address, write data and direction behind it
set_max_delay $core_period -from [get_clocks fab_clk] -to [get_clocks core_clk] -ignore_clock_latency
# hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# core to fab: acknowledge and core-ready levels, and the read data and response behind them
set_max_delay $fab_period -from [get_clocks core_clk] -to [get_clocks fab_clk] -ignore_clock_latency
# hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
