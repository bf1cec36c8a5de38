# Holds a placed database to what the flow must never leave behind: an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# macro and an unconnected supply. Any finding ends the session with an error.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb $::env(RFE_CHECK_ODB)
read_db $odb

set findings 0
proc finding {what} {
  global findings
  incr findings
  puts "FAIL $what"
}

# constraints that match nothing
foreach sdc [list $::env(RFE_ROOT)/constraints/lecce_rfe_func.sdc $::env(RFE_ROOT)/constraints/lecce_rfe_shift.sdc] {
  set log $::env(RFE_FLOW_WORK)/check_place_[file rootname [file tail $sdc]].log
  sta::redirect_file_begin $log
  read_sdc $sdc
  sta::redirect_file_end
  set text [exec cat $log]
  foreach line [split $text "\n"] {
    if {[regexp {(WARNING|ERROR) STA-\d+} $line]} {
      finding "[file tail $sdc]: $line"
    }
  }
}

# unconstrained endpoints, in mode func
read_sdc $::env(RFE_ROOT)/constraints/lecce_rfe_func.sdc
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_text [sta::redirect_string_end]
if {[string trim $setup_text] ne ""} {
  finding "check_setup:\n$setup_text"
}

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    finding "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    finding "macro $name is off the manufacturing grid"
  }
}
foreach one $macros {
  foreach two $macros {
    if {[$one getName] >= [$two getName]} continue
    set a [$one getBBox]
    set b [$two getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      finding "macros [$one getName] and [$two getName] overlap"
    }
  }
}

# supplies: every supply pin on a net, and each net whole
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  finding "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    finding "check_power_grid $net: $result"
  }
}

if {$findings} {
  utl::error FLW 930 "$findings findings in $odb"
}
puts "check_place: no findings in $odb"
