set out $::env(RFE_VIEWS_OUT)
read_db $::env(RFE_VIEWS_ODB)
set block [ord::get_db_block]

# cut resistances that the extraction takes from the database
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
  puts [format "%s resistance %.2f ohm a cut" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# netlist without fill, tap and decap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/lecce_rfe.v

# The writer puts the supply pins on M9 alone, leaves a strip along the south
# edge open on M1 to M7 and obstructs M8 and M9. The abstract therefore gets
# the M8 straps in its supply pins and M1 to M7 obstructed over the whole
# outline, and nothing else obstructed.
write_abstract_lef -bloat_occupied_layers $out/lecce_rfe.lef

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc lef_rect {x1 y1 x2 y2} {
  global dbu
  return [format "        RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

set supply_lines {}
foreach {net use} {VDD POWER VSS GROUND} {
  lappend supply_lines "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer {M8 M9} {
    set rects {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        lappend rects [lef_rect [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
    if {![llength $rects]} {
      utl::error FLW 980 "$net has no strap on $layer"
    }
    lappend supply_lines "      LAYER $layer ;" {*}[lsort -unique $rects]
  }
  lappend supply_lines "    END" "  END $net"
}

set obstruction_lines [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstruction_lines "    LAYER $layer ;" \
    [lef_rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
lappend obstruction_lines "  END"

set stream [open $out/lecce_rfe.lef]
set written [split [read $stream] "\n"]
close $stream
set amended {}
set skip ""
set ended 0
foreach line $written {
  if {$skip ne ""} {
    if {$line eq $skip} { set skip "" }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
    set skip "  END $net"
  } elseif {$line eq "  OBS"} {
    set skip "  END"
  } elseif {$line eq "END lecce_rfe"} {
    lappend amended {*}$supply_lines {*}$obstruction_lines $line
    set ended 1
  } else {
    lappend amended $line
  }
}
if {!$ended} {
  utl::error FLW 981 "the abstract of lecce_rfe has no macro end"
}
set stream [open $out/lecce_rfe.lef w]
puts -nonewline $stream [join $amended "\n"]
close $stream

# The kit's extraction rules hold one model (index 0), so the maximum and the
# minimum file carry the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RFE_RCX_RULES)
write_spef $out/lecce_rfe_max.spef
file copy -force $out/lecce_rfe_max.spef $out/lecce_rfe_min.spef
