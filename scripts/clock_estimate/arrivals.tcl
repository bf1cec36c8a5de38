# Clock arrivals at every pin of the core and fabric clock trees, walked from
# the clock ports through buffers, inverters and clock gates, with one of two
# parasitic sources on one database:
#   CE_MODE=ext  the sign-off command's extraction (CE_SPEF)
#   CE_MODE=est  the flow's placement estimate (flow/setrc.tcl, as the tree
#                balancing step sees it)
# Inputs (environment): CE_LIBS (a file with one Liberty path a line), CE_ODB,
# CE_SDC (the sign-off command's effective.sdc of one mode and corner),
# CE_SPEF, CE_SETRC, CE_OUT. Writes one line a net driver (D) and one a sink
# (S) with the arrival and slew in ps. Run by
#   openroad -no_splash -no_init -exit scripts/clock_estimate/arrivals.tcl
# and read by scripts/clock_estimate/stage_error.py.

foreach name {CE_MODE CE_LIBS CE_ODB CE_SDC CE_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "arrivals.tcl: $name is not set"
    exit 2
  }
}
foreach lib [split [string trim [read [open $::env(CE_LIBS)]]] "\n"] {
  read_liberty $lib
}
read_db $::env(CE_ODB)
read_sdc $::env(CE_SDC)
if {$::env(CE_MODE) eq "ext"} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CE_SPEF)] 1]
  read_spef $::env(CE_SPEF)
  sta::set_path_divider /
} elseif {$::env(CE_MODE) eq "est"} {
  source $::env(CE_SETRC)
  estimate_parasitics -placement
} else {
  puts stderr "arrivals.tcl: CE_MODE must be ext or est"
  exit 2
}
# builds the timing graph before the first property is read
report_wns

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(CE_OUT) w]

proc ce_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc ce_timing {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return [list NA NA]
  }
  return [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

set todo {}
foreach port {core_clk fab_clk} {
  lappend todo [$block findNet $port]
}
set seen {}
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set net_name [$net getName]
  if {[dict exists $seen $net_name]} {
    continue
  }
  dict set seen $net_name 1
  set box [$net getTermBBox]
  set hpwl [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($units)}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [ce_name $iterm]
      lassign [ce_timing $name] arrival slew
      puts $out "D\t$net_name\t$name\t$arrival\t$slew\t$hpwl\t[llength [$net getITerms]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [ce_name $iterm]
    lassign [ce_timing $name] arrival slew
    puts $out "S\t$net_name\t$name\t$arrival\t$slew\t[$master getName]"
    if {[$master isBlock]} {
      continue
    }
    set through [regexp {^(BUF|HB|INV)} [$master getName]]
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set through 1
    }
    if {$through} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
}
close $out
puts "arrivals.tcl: [dict size $seen] clock nets written to $::env(CE_OUT)"
