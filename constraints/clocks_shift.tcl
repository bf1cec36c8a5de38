# both clock ports at 200 MHz, no phase relation
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name fab_clk -period 5000 [get_ports fab_clk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]
