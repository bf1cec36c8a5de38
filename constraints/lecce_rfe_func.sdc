# asap7 libraries: ps and fF
set rfe_mode func
set rfe_sdc_dir [file dirname [file normalize [info script]]]

source $rfe_sdc_dir/clocks_func.tcl

# functional mode runs with scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode leaves clock gates and synchronized resets to the logic
set_case_analysis 0 [get_ports test_mode]

source $rfe_sdc_dir/environment.tcl

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set rfe_core [at_mean_arrival core_clk]
set rfe_fab [at_mean_arrival fab_clk]

source $rfe_sdc_dir/ports_samples.tcl
source $rfe_sdc_dir/ports_passthru.tcl
source $rfe_sdc_dir/ports_tone.tcl
source $rfe_sdc_dir/ports_ahb.tcl
source $rfe_sdc_dir/ports_test.tcl
source $rfe_sdc_dir/ports_reset.tcl
source $rfe_sdc_dir/exceptions.tcl
