# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The sram macros have a typical timing view only, so they are derated by 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram7_2048x39 fakeram7_256x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {fakeram7_2048x39 fakeram7_256x256}]

# The libraries limit slew at cell inputs only, so repair never saw a slow
# driver such as an AND3x1 with 114 loads. The same 320 ps holds at every pin.
set_max_transition 320 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
