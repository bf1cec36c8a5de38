# Static drop at the typical corner. Each rail is fed at bumps 40 um apart in
# both directions, on every other M9 strap of the rail, and the VSS bumps sit
# 20 um off the VDD ones in y.

set out $::env(RFE_FLOW_WORK)/ir
file mkdir $out
set supply 0.70

source $::env(PLATFORM_TCL)
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RFE_ROOT)/constraints/lecce_rfe_func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Until the workload gives the activity, every net toggles in 20% of the cycles.
# The propagated default multiplies activity through the XOR trees of the
# multipliers into hot spots of several W/mm2 that no workload reaches.
set_power_activity -global -activity 0.2 -duty 0.5

# The macros draw the power that the specification gives them, in place of their
# Liberty power, which the drop analysis would otherwise add to it.
set block [ord::get_db_block]
set macro_power {fakeram7_2048x39 0.003 fakeram7_256x256 0.005}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_power_activity -pins [get_pins [$inst getName]/*] -activity 0
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
  }
}

# bump file of one rail
proc write_bumps {net file first_strap first_y voltage} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set count 0
  set stream [open $file w]
  foreach {strap skipped} [lrange [lsort -integer -index 0 $straps] $first_strap end] {
    lassign $strap x bottom top
    for {set y $first_y} {$y * $dbu < $top} {set y [expr {$y + 40.0}]} {
      if {$y * $dbu > $bottom} {
        puts $stream [format "%.3f,%.3f,16.0,%.2f" [expr {$x / $dbu}] $y $voltage]
        incr count
      }
    }
  }
  close $stream
  return $count
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $out/ir_drop.rpt w]
puts $report "static IR drop of $::env(RESULTS_DIR)/3_place.odb, typical corner, $supply V"
puts $report [format "macro power %.1f mW (set per instance)" [expr {$macro_total * 1000}]]
foreach {net first_strap first_y voltage} [list VDD 0 20.0 $supply VSS 1 40.0 0.0] {
  set bumps [write_bumps $net $out/$net.vsrc $first_strap $first_y $voltage]
  tee -variable result [list analyze_power_grid -net $net -vsrc $out/$net.vsrc \
    -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt]
  if {![regexp {Worstcase IR drop:\s*(\S+)} $result -> drop] || ![regexp {Total power\s*:\s*(\S+)} $result -> power]} {
    utl::error FLW 921 "no drop or power in the report of $net"
  }
  puts $report [format "%-3s %3d feed points, total power %.1f mW, worst drop %.2f mV = %.2f%% of %.2f V (limit 3%%)" \
    $net $bumps [expr {$power * 1000}] [expr {$drop * 1000}] [expr {100 * $drop / $supply}] $supply]
}
close $report

# the same feed points for the power.sources of a sign-off configuration
set toml [open $out/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach line [split [string trim [exec cat $out/$net.vsrc]] "\n"] {
    lassign [split $line ,] x y
    lappend points "\[\"M9\", $x, $y\]"
  }
  puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml
puts [exec cat $out/ir_drop.rpt]
