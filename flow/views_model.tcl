suppress_message STA 1212
foreach library $::env(RFE_VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(RFE_VIEWS_ODB)
read_spef $::env(RFE_VIEWS_SPEF)

# Clocks and internal exceptions only. write_timing_model sets port delays,
# loads and derates aside, but counts a driving cell on the clock port into
# every arc, so the view has none.
set rfe_sdc_dir $::env(RFE_CONSTRAINTS)
source $rfe_sdc_dir/clocks_func.tcl
source $rfe_sdc_dir/exceptions.tcl
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(RFE_VIEWS_LIBRARY) -cell_name lecce_rfe $::env(RFE_VIEWS_RAW)

# The outputs' arrivals and slews at the assumed load. The parasitics are
# read again first, because a timer that has reduced them at one load keeps
# the reduction when the load changes.
read_spef $::env(RFE_VIEWS_SPEF)
set load $::env(RFE_VIEWS_LOAD_FF)
set_load $load [all_outputs]
sta::find_timing

set stream [open $::env(RFE_VIEWS_OUTPUTS) w]
puts $stream [join {port load_ff arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
  slew_max_rise slew_max_fall slew_min_rise slew_min_fall} "\t"]
foreach port [all_outputs] {
  set values {}
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach side {max min} {
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path eq "NULL"} {
        utl::error FLW 985 "no $side $edge arrival at [get_full_name $port]"
      }
      lappend values [format %.5f [expr {[$path arrival] * 1e12}]]
    }
  }
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend values [get_property $port $property]
  }
  puts $stream [join [list [get_full_name $port] $load {*}$values] "\t"]
}
close $stream
