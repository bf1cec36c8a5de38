set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob lib/asap7sc7p5t_*.lib] {
  read_liberty $lib
}
read_verilog rfe_regs.netlist.v
link_design rfe_regs

# core clock, with 300 ps assumed for inputs from other units
create_clock -name core_clk -period 889 [get_ports clk]
set_clock_uncertainty 27 [get_clocks core_clk]
set_input_delay 300 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk bus_req bus_addr* bus_write bus_wdata*}]]
set_output_delay 300 -clock core_clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]

# placement for wire estimates only
initialize_floorplan -utilization 45 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
source $platform/setRC.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
estimate_parasitics -placement

puts "register to register"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -fields {fanout}
puts "access window inputs"
report_checks -from [get_ports {hold query_busy op_active op_line*}] -path_delay max -format end -group_path_count 3
puts "status inputs"
report_checks -from [get_ports {load_active fft_active sf_seen* frame_count* overrun_event* parity_error* symbols_done}] -path_delay max -format end -group_path_count 3
puts "probe lookup"
report_checks -from [get_ports {probe_index* probe_line*}] -path_delay max -format end -group_path_count 3
report_worst_slack -max
