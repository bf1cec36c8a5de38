# The reset ports are asynchronous and reach only their own reset synchronizer.
# An input delay of 0 gives the timer a start, and a bound of one period of the
# synchronizer's clock limits the path in place of a budget.
set_input_delay {*}$rfe_core 0 [get_ports core_rst_n]
set_input_delay {*}$rfe_fab 0 [get_ports fab_rst_n]

# core_rst_n is asynchronous to core_clk
set_max_delay [get_property [get_clocks core_clk] period] -from [get_ports core_rst_n] -ignore_clock_latency
# an asynchronous reset has no hold relation to its clock
set_false_path -hold -from [get_ports core_rst_n]

# fab_rst_n is asynchronous to fab_clk
set_max_delay [get_property [get_clocks fab_clk] period] -from [get_ports fab_rst_n] -ignore_clock_latency
# an asynchronous reset has no hold relation to its clock
set_false_path -hold -from [get_ports fab_rst_n]
