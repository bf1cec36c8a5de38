global rfe_macro_clocks
set block [ord::get_db_block]

# leaf nets of the tree below a net: nets that drive register clock pins
proc rfe_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc rfe_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the net that feeds the nearest register leaf buffer. The pin's 25 fF would
# slow a shared leaf, and the SRAM then lands at the registers' arrival.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $rfe_macro_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 952 "clock net $net_name of $inst_name is gone after the tree build"
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf [rfe_leaf_nets $root] {
    set driver [rfe_driver $leaf]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 953 "no register leaf buffer below $net_name for $inst_name"
  }
  set feed [[$best findITerm A] getNet]
  set name [string map {/ _} $inst_name]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
  set clock_net [odb::dbNet_create $block clknet_macro_$name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  [$inst findITerm clk] connect $clock_net
  set macro_box [$inst getBBox]
  set gap [expr {4 * [$block getDbUnitsPerMicron]}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    $buffer setLocation [expr {[$macro_box xMin] - $gap}] $pin_y
  } else {
    $buffer setLocation [expr {[$macro_box xMax] + $gap}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  utl::info FLW 954 [format "%s clocked from %s, whose leaf buffer %s is %.1f um away" $inst_name \
    [$feed getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# buffers added here come without supply connections
global_connect

# port budgets follow the tree, so the constraints are read again with the
# mean arrival of the built tree
set ::clock_tree_built 1
source $::env(RFE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_clock_nets
repair_timing_helper
detailed_placement
check_placement -verbose
