# Gated branches after the tree build. The tree builder gives each gated net a
# subtree of its own and balances them only coarsely, which spread the core
# registers' arrivals over 300 ps (run c1). Each gate is moved here so that its
# registers arrive with the free registers: an early branch gets delay
# buffers ahead of the gate's clock pin, and a late one takes its clock from
# a net further up the tree. Gates under gates are done after their parents.

proc rfe_pin_arrival {iterm} {
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# register clock pins below a net, through buffers, evenly sampled
proc rfe_register_pins {net limit} {
  set pins {}
  foreach leaf [rfe_leaf_nets $net] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal] || [$iterm getMTerm] eq "NULL"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
      }
    }
  }
  set count [llength $pins]
  if {$count <= $limit} {
    return $pins
  }
  set sampled {}
  for {set index 0} {$index < $limit} {incr index} {
    lappend sampled [lindex $pins [expr {$index * $count / $limit}]]
  }
  return $sampled
}

proc rfe_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [rfe_pin_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# the gate or port above a gate's clock pin, and the nets on the way
proc rfe_clock_path {inst} {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [rfe_driver $net]
    if {$driver eq "NULL"} {
      return [list NULL $nets]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list $driver $nets]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [list NULL $nets]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list NULL $nets]
}

set ::rfe_delay_step 18.0

proc rfe_balance_gates {tolerance sample} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set units [$block getDbUnitsPerMicron]

  # gates by depth below the port
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set depth_of {}
  foreach inst $gates {
    set depth 0
    set above $inst
    while {1} {
      lassign [rfe_clock_path $above] above nets
      if {$above eq "NULL"} {
        break
      }
      incr depth
    }
    if {[[lindex $nets end] getName] eq "core_clk"} {
      dict lappend depth_of $depth $inst
    }
  }

  set free [rfe_register_pins [$block findNet core_clk] [expr {10 * $sample}]]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [rfe_mean_arrival $free]
  set ::rfe_free_arrival $target
  utl::info FLW 960 [format "free core registers arrive at %.1f ps on average" $target]

  # Each depth is done in rounds from one timing update. A delay buffer with
  # its short wire takes about rfe_delay_step ps at the slow corner.
  set moved 0
  set delayed 0
  set count 0
  foreach depth [lsort -integer [dict keys $depth_of]] {
    for {set round 0} {$round < 3} {incr round} {
      estimate_parasitics -placement
      set changes {}
      foreach inst [dict get $depth_of $depth] {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
          continue
        }
        set arrival [rfe_mean_arrival [rfe_register_pins $gated $sample]]
        set clock_arrival [rfe_pin_arrival [$inst findITerm CLK]]
        if {$arrival eq "" || $clock_arrival eq ""} {
          continue
        }
        set error [expr {$arrival - $target}]
        if {$round == 0} {
          utl::report [format "%-40s depth %d  registers at %.1f ps, %+.1f ps from the free ones" \
            [$inst getName] $depth $arrival $error]
        }

        # late: the clock from a net further up whose driver is early enough
        if {$error > $tolerance} {
          set best NULL
          foreach net [lrange [lindex [rfe_clock_path $inst] 1] 1 end] {
            set out NULL
            foreach iterm [[rfe_driver $net] getITerms] {
              if {[$iterm isOutputSignal]} {
                set out $iterm
              }
            }
            set net_arrival [rfe_pin_arrival $out]
            if {$net_arrival eq ""} {
              break
            }
            set best $net
            if {$clock_arrival - $net_arrival >= $error} {
              break
            }
          }
          if {$best ne "NULL"} {
            lappend changes [list move $inst $best]
          }
        } elseif {$error < -$tolerance} {
          set steps [expr {min(12, int(round(-$error / $::rfe_delay_step)))}]
          if {$steps > 0} {
            lappend changes [list delay $inst $steps]
          }
        }
      }
      if {[llength $changes] == 0} {
        break
      }
      foreach change $changes {
        lassign $change kind inst what
        if {$kind eq "move"} {
          set pin [$inst findITerm CLK]
          $pin disconnect
          $pin connect $what
          incr moved
          continue
        }
        lassign [$inst getLocation] x y
        set pin [$inst findITerm CLK]
        for {set step 0} {$step < $what} {incr step} {
          incr count
          set feed [$pin getNet]
          set buffer [odb::dbInst_create $block $delay_master clkdly_$count]
          set net [odb::dbNet_create $block clkdly_net_$count]
          $net setSigType CLOCK
          $pin disconnect
          [$buffer findITerm A] connect $feed
          [$buffer findITerm Y] connect $net
          $pin connect $net
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          incr delayed
        }
      }
      utl::info FLW 962 "depth $depth round $round: [llength $changes] gates changed"
    }
  }

  # buffers left without loads by the moves
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      set net [$out getNet]
      if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  estimate_parasitics -placement
  utl::info FLW 961 "$moved gates moved up the tree, $delayed delay buffers added, $removed idle clock buffers removed"
}

# nets of the tree below a net through buffers, gated branches left out
proc rfe_tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} {
        continue
      }
      set out [[$iterm getInst] findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
        lappend pending [$out getNet]
      }
    }
  }
  return $nets
}

proc rfe_output_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [rfe_pin_arrival $iterm]
    }
  }
  return ""
}

# The SRAMs hang on the register tree by a buffer each (rfe_hang_macros). The
# nearest feed put their clock up to 150 ps after the registers that write
# them, which hold repair then made up with buffers on every input, and
# feeding a far SRAM from a leaf net loads that net with a long wire. Each
# SRAM's buffer is therefore fed here through a branch of its own: a BUFx12
# beside the driver of an early tree net near the SRAM, repeaters every
# rfe_repeater_span um on the way, and delay buffers at the tap that bring the
# SRAM to the free registers' mean less the lead.
set ::rfe_repeater_span 45.0
# a BUFx4 in a chain of its kind, and a branch of BUFx12 repeaters, slow corner
set ::rfe_chain_step 25.0
set ::rfe_branch_delay 30.0
set ::rfe_branch_slope 1.0

proc rfe_balance_macros {root_name lead tolerance margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set target [expr {$::rfe_free_arrival - $lead}]
  set candidates {}
  foreach net [rfe_tree_nets [$block findNet $root_name]] {
    set driver [rfe_driver $net]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]
        && ![string match clk*_macro_* [$driver getName]]} {
      lappend candidates [list $net $driver]
    }
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_macro_* [$inst getName]]} {
      lappend buffers $inst
    }
  }

  # branches from taps at least margin ps ahead of the target
  estimate_parasitics -placement
  set count 0
  foreach buffer $buffers {
    set macro_pin NULL
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_pin $iterm
      }
    }
    set macro [[$macro_pin getInst] getName]
    set box [$macro_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [[$macro_pin getInst] getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMin] - 3 * $units}]
    } else {
      set x [expr {[$macro_box xMax] + 3 * $units}]
    }
    set y $pin_y
    set tap NULL
    foreach entry $candidates {
      lassign $entry net driver
      set net_arrival [rfe_output_arrival $driver]
      if {$net_arrival eq ""} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      set predicted [expr {$net_arrival + $::rfe_branch_delay + $::rfe_branch_slope * $distance / double($units)}]
      if {$predicted > $target - $margin} {
        continue
      }
      set cost [expr {$distance / double($units) + ($target - $predicted) / 2.0}]
      if {$tap eq "NULL" || $cost < $tap_cost} {
        set tap_arrival $net_arrival
        set tap $net
        set tap_cost $cost
        set tap_distance $distance
        set tap_x $driver_x
        set tap_y $driver_y
      }
    }
    if {$tap eq "NULL"} {
      utl::error FLW 955 "no tree net arrives $margin ps ahead of the target for $macro"
    }

    # repeaters from the tap to the SRAM's buffer, the first beside the tap
    set span [expr {$tap_distance / double($units)}]
    set stages [expr {max(1, int(ceil($span / $::rfe_repeater_span)))}]
    set feed $tap
    for {set stage 0} {$stage < $stages} {incr stage} {
      set fraction [expr {double($stage) / $stages}]
      set repeater [odb::dbInst_create $block $repeater_master clkrep_macro_[incr count]]
      set net [odb::dbNet_create $block clkrep_macro_net_$count]
      $net setSigType CLOCK
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $net
      $repeater setLocation [expr {int($tap_x + $fraction * ($x - $tap_x))}] [expr {int($tap_y + $fraction * ($y - $tap_y))}]
      $repeater setPlacementStatus PLACED
      set feed $net
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer setLocation $x $y
    utl::report [format "%-14s tapped at %s (%.1f ps), %.1f um away, through %d repeaters" $macro [$tap getName] \
      $tap_arrival $span $stages]
  }

  # delay buffers between the tap and the first repeater
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set changes 0
    foreach buffer $buffers {
      set macro_pin NULL
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro_pin $iterm
        }
      }
      set macro [[$macro_pin getInst] getName]
      set arrival [rfe_pin_arrival $macro_pin]
      if {$arrival eq ""} {
        utl::error FLW 955 "no clock arrival at $macro"
      }
      set error [expr {$arrival - $target}]
      utl::report [format "%-14s round %d  clock at %.1f ps, %+.1f ps from the target" $macro $round $arrival $error]
      if {abs($error) <= $tolerance} {
        continue
      }
      set first $buffer
      while {1} {
        set driver [rfe_driver [[$first findITerm A] getNet]]
        if {![string match clk*_macro_* [$driver getName]]} {
          break
        }
        set first $driver
      }
      set steps [expr {int(round(-$error / $::rfe_chain_step))}]
      if {$steps > 0} {
        for {set step 0} {$step < $steps} {incr step} {
          rfe_delay_ahead $first $delay_master [incr count]
          set first [rfe_driver [[$first findITerm A] getNet]]
        }
        incr changes
      } elseif {$steps < 0 && [string match clkdly_macro_* [$first getName]]} {
        # late: drop delay buffers at the tap where there are any
        for {set step 0} {$step < -$steps && [string match clkdly_macro_* [$first getName]]} {incr step} {
          set feed [[$first findITerm A] getNet]
          set load_net [[$first findITerm Y] getNet]
          set next NULL
          foreach iterm [$load_net getITerms] {
            if {[$iterm isInputSignal]} {
              set next [$iterm getInst]
              $iterm disconnect
              $iterm connect $feed
            }
          }
          odb::dbInst_destroy $first
          odb::dbNet_destroy $load_net
          set first $next
        }
        incr changes
      }
    }
    utl::info FLW 956 "macro clocks round $round: $changes SRAM branches changed"
    if {$changes == 0} {
      break
    }
  }
}

# a delay buffer between a buffer's input and its feed, placed beside it
proc rfe_delay_ahead {inst master index} {
  set block [ord::get_db_block]
  set pin [$inst findITerm A]
  set feed [$pin getNet]
  set delay_buffer [odb::dbInst_create $block $master clkdly_macro_$index]
  set net [odb::dbNet_create $block clkdly_macro_net_$index]
  $net setSigType CLOCK
  $pin disconnect
  [$delay_buffer findITerm A] connect $feed
  [$delay_buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$inst getLocation] x y
  $delay_buffer setLocation $x $y
  $delay_buffer setPlacementStatus PLACED
}
