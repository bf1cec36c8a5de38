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

# Each SRAM gets a clock buffer of its own, driven from the nearest net that
# feeds register leaf buffers and placed halfway to the SRAM's clock pin. The
# pin's 25 fF would slow a shared leaf, and the SRAM then lands near the
# registers' arrival.
proc rfe_hang_macros {macro_clocks} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set units [$block getDbUnitsPerMicron]
  foreach entry $macro_clocks {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
      utl::error FLW 952 "clock net $net_name of $inst_name is gone after the tree build"
    }
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set feed NULL
    set best_distance 0
    foreach leaf [rfe_leaf_nets $root] {
      set leaf_driver [rfe_driver $leaf]
      if {$leaf_driver eq "NULL" || ![regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
        continue
      }
      set candidate [[$leaf_driver findITerm A] getNet]
      set driver [rfe_driver $candidate]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$feed eq "NULL" || $distance < $best_distance} {
        set feed $candidate
        set feed_x $x
        set feed_y $y
        set best_distance $distance
      }
    }
    if {$feed eq "NULL"} {
      utl::error FLW 953 "no register leaf buffer below $net_name for $inst_name"
    }

    set name [string map {/ _} $inst_name]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
    set clock_net [odb::dbNet_create $block clknet_macro_$name]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    [$inst findITerm clk] connect $clock_net

    set x [expr {($feed_x + $pin_x) / 2}]
    set y [expr {($feed_y + $pin_y) / 2}]
    set macro_box [$inst getBBox]
    if {$x > [$macro_box xMin] && $x < [$macro_box xMax] && $y > [$macro_box yMin] && $y < [$macro_box yMax]} {
      if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - 4 * $units}]
      } else {
        set x [expr {[$macro_box xMax] + 4 * $units}]
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 954 [format "%s clocked from %s, whose driver is %.1f um away" $inst_name \
      [$feed getName] [expr {$best_distance / double($units)}]]
  }
}
