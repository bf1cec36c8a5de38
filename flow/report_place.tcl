# Functional mode at the slow corner (setup) and the fast corner (hold), with
# placement parasitics and ideal clocks, and the cell count by unit.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RFE_ROOT)/constraints/lecce_rfe_func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set out [open $::env(RFE_FLOW_WORK)/place_report.txt w]

# Cells count under the first level of their hierarchy. Cells that the flow added
# at the top level and taps are counted apart.
proc unit_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} { return "(macros)" }
  if {[string match "TAPCELL*" [$master getName]]} { return "(taps)" }
  if {[regexp {^([^/]+)/} $name -> unit]} { return $unit }
  if {[regexp {^(input|output)\d+$} $name]} { return "(port buffers)" }
  if {[regexp {^(place|rebuffer|split|wire|clone|max_cap|max_length|hold|gate_clone)\d*} $name]} { return "(repair buffers)" }
  return "(top level)"
}

proc count_cells {block} {
  set counts {}
  foreach inst [$block getInsts] {
    dict incr counts [unit_of $inst]
  }
  return $counts
}

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
set synth_counts [count_cells [[$synth_db getChip] getBlock]]
set placed_counts [count_cells [ord::get_db_block]]

puts $out "cells by unit        synthesis   placed"
set synth_total 0
set placed_total 0
foreach unit [lsort [dict keys [dict merge $synth_counts $placed_counts]]] {
  set synth [expr {[dict exists $synth_counts $unit] ? [dict get $synth_counts $unit] : 0}]
  set placed [expr {[dict exists $placed_counts $unit] ? [dict get $placed_counts $unit] : 0}]
  puts $out [format "  %-18s %9d %8d" $unit $synth $placed]
  if {$unit ni {"(macros)" "(taps)"}} {
    incr synth_total $synth
    incr placed_total $placed
  }
}
puts $out [format "  %-18s %9d %8d" "standard cells" $synth_total $placed_total]

# Vt mix and area
set dbu_squared [expr {pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
set slvt 0
set logic 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} continue
  incr logic
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu_squared}]
}
puts $out [format "SLVT %d of %d cells (%.1f%%, limit 32%%), standard cell area %.0f um2" \
  $slvt $logic [expr {100.0 * $slvt / $logic}] $area]

# starting utilization, and the 1.3:1 core that would give 52%
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set start [[$start_db getChip] getBlock]
set cells 0.0
set macros 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu_squared}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $cell_area}]
  } else {
    set cells [expr {$cells + $cell_area}]
  }
}
set core_area [expr {[[$start getCoreArea] dx] * [[$start getCoreArea] dy] / $dbu_squared}]
set needed [expr {($cells + $macros) / 0.52}]
puts $out [format "starting utilization %.1f%% (%.0f um2 of cells, %.0f um2 of macros, core %.0f um2); 52%% at 1.3:1 needs %.1f x %.1f um" \
  [expr {100 * ($cells + $macros) / $core_area}] $cells $macros $core_area [expr {sqrt($needed * 1.3)}] [expr {sqrt($needed / 1.3)}]]

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $out [format "worst setup slack, slow corner: %.1f ps, total negative %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $out [format "worst hold slack, fast corner: %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
close $out

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(RFE_FLOW_WORK)/place_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $::env(RFE_FLOW_WORK)/place_paths_hold.txt
puts [exec cat $::env(RFE_FLOW_WORK)/place_report.txt]
