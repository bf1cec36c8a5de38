# Trial, not in the flow: repair after detailed routing on extracted
# parasitics, then an incremental route of what it changed. Written as a
# PRE_FILLCELL_TCL hook (the fill-cell step reads 5_2_route.odb, so a failure
# leaves the routed database as it was).
#
# Run e1 (run record "Run e1: repair after detailed routing") ran it on run
# r5's routed database at 4 threads. The extraction and the repairs took
# three minutes and did what they should (10 scan ports buffered, 52 slew
# nets, 449 hold buffers), but the router then routed every net again over
# the standing wires: 1,089,173 violations and 45 GB at 20% of its first
# pass, where it was stopped. The flow therefore repairs before the router
# (flow/post_global_route.tcl) until an incremental route is shown on a
# routed database. Since e1 the file reads the constraints again after the
# extraction and lets the setup repair buffer and swap Vt; that version has
# not been run.
#
# Reports go to reports/.../5_3_eco_before.rpt and 5_3_eco_after.rpt, the
# database before fill to results/.../5_2_eco.odb.

set ::rfe_eco_block [ord::get_db_block]
set ::rfe_eco_reports $::env(REPORTS_DIR)
source [file join $::env(RFE_FLOW) setrc.tcl]
set_propagated_clock [all_clocks]

# The scan ports take a buffer each when the port's net reaches anything but
# one buffer; the sign-off command asks for a buffer between each port and
# its logic. Inputs get a buffer driving all former loads, outputs a buffer
# between the last flip-flop and the port.
proc rfe_eco_port_buffers {master_name} {
  set block $::rfe_eco_block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1080 "no master $master_name for the port buffers"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_* $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 1081 "port $name has no net"
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
      set master_of [[[lindex $iterms 0] getInst] getMaster]
      if {[string match BUF* [$master_of getName]] || [string match HB* [$master_of getName]]} {
        continue
      }
    }
    # the buffer stands at the port's pin
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $master eco_port_buf_$count]
    set inner [odb::dbNet_create $block eco_port_net_$count]
    incr count
    if {[$bterm getIoType] eq "INPUT"} {
      # port -> buffer -> former loads
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # former driver and loads -> buffer -> port
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 1082 "port $name: buffer [$buffer getName] ([$bterm getIoType])"
  }
  return $count
}

# a net's pins, for finding the nets whose wires no longer fit
proc rfe_eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc rfe_eco_snapshot {} {
  set insts [dict create]
  foreach inst [$::rfe_eco_block getInsts] {
    set origin [$inst getOrigin]
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}$origin]
  }
  set nets [dict create]
  foreach net [$::rfe_eco_block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    dict set nets [$net getName] [rfe_eco_net_pins $net]
  }
  return [list $insts $nets]
}

proc rfe_eco_report {file title} {
  set path [file join $::rfe_eco_reports $file]
  set out [open $path w]
  puts $out "# $title"
  close $out
  report_worst_slack -max >> $path
  report_worst_slack -min >> $path
  report_tns >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_checks -path_delay min -group_path_count 5 -format end >> $path
  report_checks -path_delay max -group_path_count 5 -format end >> $path
  utl::info FLW 1083 "$title: setup [format %.2f [sta::worst_slack -max]] ps, hold [format %.2f [sta::worst_slack -min]] ps, slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] (reports/$file)"
}

# extraction of the routed wires, read back into every corner
proc rfe_eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

set spef_before [file join $::env(RESULTS_DIR) 5_2_eco_before.spef]
rfe_eco_extract $spef_before

# The port budgets count from the register at the mean clock arrival. The
# step reads the constraints again, as flow/post_cts.tcl does after the tree,
# so that the reference register is the one of the extracted tree, as in
# sign-off; the flow's copy still names the one of the estimated tree.
set ::clock_tree_built 1
source $::env(RFE_FLOW_SDC)
set_propagated_clock [all_clocks]
rfe_eco_report 5_3_eco_before.rpt "after detailed routing, extracted"

set before [rfe_eco_snapshot]
lassign $before insts_before nets_before

# Repairs. Global routing starts incrementally first, so that it follows the
# changes and routes the changed nets again at its end.
log_cmd global_route -start_incremental
set port_buffers [rfe_eco_port_buffers BUFx4_ASAP7_75t_L]
utl::info FLW 1084 "$port_buffers scan ports buffered"

log_cmd repair_design -slew_margin 10 -cap_margin 10
log_cmd repair_timing -setup -setup_margin 5 -skip_last_gasp -sequence unbuffer,vt_swap,sizeup,swap,buffer -repair_tns 100
# hold last, so that no setup move undoes it
log_cmd repair_timing -hold -hold_margin 8 -allow_setup_violations -max_buffer_percent 5

# only the new and resized cells move
set moved {}
set locked {}
foreach inst [$::rfe_eco_block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status eq "FIRM" || $status eq "LOCKED" || $status eq "COVER"} {
    continue
  }
  if {[dict exists $insts_before $name]
      && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend moved $name
  }
}
utl::info FLW 1085 "[llength $moved] new or resized cells to place, [llength $locked] cells held"
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net whose pins changed, or whose cells moved, come off.
set insts_now [dict create]
foreach inst [$::rfe_eco_block getInsts] {
  dict set insts_now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}
set dirty 0
set removed_nets 0
foreach net [$::rfe_eco_block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$net getName]
  set pins [rfe_eco_net_pins $net]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      set inst [lindex [split $pin /] 0]
      if {[string first / $pin] < 0} {
        continue
      }
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {![dict exists $insts_before $inst]
          || [dict get $insts_before $inst] ne [dict get $insts_now $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr dirty
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed_nets
    }
  }
}
utl::info FLW 1086 "$dirty nets changed, wires taken off $removed_nets of them"

global_connect
log_cmd global_route -end_incremental

# The router of the flow, bounded as in the detailed-routing step. A pin
# that the router finds no access to (DRT-1231) can stop it on an untouched
# net; that net's wires come off and the router runs again, up to three times.
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set attempt 0
while 1 {
  if {![catch {detailed_route {*}$drt_args} message]} {
    break
  }
  incr attempt
  if {$attempt > 3 || ![regexp {DRT-1231} $message]} {
    utl::error FLW 1087 "detailed routing after repair stopped: $message"
  }
  set cleared 0
  foreach {match inst_name} [regexp -all -inline {([^\s/]+(?:/[^\s/]+)*)/[A-Za-z0-9_]+} $message] {
    set inst [$::rfe_eco_block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  if {$cleared == 0} {
    utl::error FLW 1088 "DRT-1231 named no net whose wires could come off: $message"
  }
  utl::warn FLW 1089 "router stopped on a pin without access; wires taken off $cleared nets, attempt $attempt"
  global_route -start_incremental
  global_route -end_incremental
}

set violations [detailed_route_num_drvs]
utl::info FLW 1090 "router after repair: $violations violations"

set spef_after [file join $::env(RESULTS_DIR) 5_2_eco_after.spef]
rfe_eco_extract $spef_after
rfe_eco_report 5_3_eco_after.rpt "after repair and routing, extracted"
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
