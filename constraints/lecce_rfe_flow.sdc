# asap7 libraries: ps and fF

# The flow times the functional clocks with scan_en and test_mode left free, so
# that placement and repair also see the shift paths and fix their hold. The
# sign-off modes are lecce_rfe_func.sdc and lecce_rfe_shift.sdc.
set rfe_mode flow

# the flow reads a copy of this file from its results folder
if {[info exists ::env(RFE_CONSTRAINTS)]} {
  set rfe_sdc_dir $::env(RFE_CONSTRAINTS)
} else {
  set rfe_sdc_dir [file dirname [file normalize [info script]]]
}

source $rfe_sdc_dir/clocks_func.tcl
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

# Flow only: 20 ps more hold margin at the SRAM inputs. Run r11 missed hold at
# FF by up to 13 ps after extraction on paths into the SRAMs (u_tm1 and u_tm0
# from u_fft, u_lb3 from u_ingest3 and u_load) that repair after global
# routing had left 10 ps inside. Run r7's comparison of clock arrivals put the
# memory wrappers among the registers whose extracted clock comes latest
# against the estimate, which delays the capture edge at the macro. A clock
# uncertainty on a pin replaces the clock's own, so it is the 8 ps of
# clocks_func.tcl plus 20. The sign-off modes keep 8 ps.
set_clock_uncertainty -hold 28 [get_pins {u_lb*/u_ram/clk u_tm*/u_ram/clk u_fq*/u_ram/clk}]
