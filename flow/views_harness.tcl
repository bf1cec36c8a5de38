foreach library $::env(RFE_VIEWS_LIBS) {
  read_liberty $library
}
# The netlist is timed as the top, since read_spef -path leaves the nets of
# the block's ports without parasitics. The model stands in a wrapper with the
# same ports, its late view for setup and its early view for hold.
set model $::env(RFE_HARNESS_MODEL)
if {$model ne ""} {
  read_liberty -max $model
  read_liberty -min $::env(RFE_HARNESS_MODEL_EARLY)
  read_verilog $::env(RFE_HARNESS_WRAPPER)
  link_design lecce_rfe_harness
} else {
  read_verilog $::env(RFE_HARNESS_NETLIST)
  link_design lecce_rfe
  read_spef $::env(RFE_HARNESS_SPEF)
  report_parasitic_annotation
}

# Both clocks get one period and every port is timed against core_clk, so
# that a port read in either domain has the same full-cycle setup and
# zero-cycle hold relation in both runs.
create_clock -name core_clk -period 4000 [get_ports core_clk]
create_clock -name fab_clk -period 4000 [get_ports fab_clk]
set_propagated_clock [all_clocks]

set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_load $::env(RFE_HARNESS_LOAD_FF) [all_outputs]

report_checks -path_delay min_max -group_path_count 1 > $::env(RFE_HARNESS_TSV).paths

# a port that reaches no register or reaches it from none is written as none
set stream [open $::env(RFE_HARNESS_TSV) w]
puts $stream "port\tdirection\tsetup_ps\thold_ps"
foreach port [concat $inputs [all_outputs]] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set reach [get_fanout -from $port -endpoints_only -flat]
  } else {
    set reach [get_fanin -to $port -startpoints_only -flat]
  }
  set slacks {none none}
  if {[llength $reach]} {
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  puts $stream [join [list [get_full_name $port] $direction {*}$slacks] "\t"]
}
close $stream
