# Gated branches after the tree build. The tree builder gives each gated net a
# subtree of its own and balances them only coarsely, which spread the core
# registers' arrivals over 300 ps (run c1). Each gate is moved here so that its
# registers arrive with the free registers: an early branch gets delay
# buffers ahead of the gate's clock pin, and a late one takes its clock from
# a net further up the tree. Gates under gates are done after their parents.
# With lift 0 late gates stay where they are. Gates cloned next to their
# registers (cts_clone.tcl) arrive within about 65 ps of the free registers,
# and a move up the tree then overshoots by more than that.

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

proc rfe_balance_gates {tolerance sample {lift 1}} {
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
        if {$error > $tolerance && $lift} {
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

# Late leaf buffers on long feeds. The tree builder can hang a row of leaf
# buffers on one long wire, as in the channel between u_lb2 and u_lb3, where
# the wire alone puts their registers about 70 ps after the free ones. The
# late leaf buffers of such a feed are grouped by place, and each group gets
# a branch of its own as an SRAM does: BUFx12 repeaters from an early tree net
# to a last repeater at the group's centre, and delay buffers at the tap.
set ::rfe_far_reach 40.0
set ::rfe_far_span 40.0

proc rfe_feed_far {root_name tolerance margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set target $::rfe_free_arrival
  set reach [expr {$::rfe_far_reach * $units}]
  estimate_parasitics -placement

  # late leaf buffers far from the driver of their feed
  set candidates {}
  set late {}
  set registers_of {}
  foreach net [rfe_tree_nets [$block findNet $root_name]] {
    set driver [rfe_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      } elseif {![regexp {^(CK)?INV} [$master getName]] || [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
        incr others
      }
    }

    # Taps are nets above the leaves. A leaf net as a tap may itself be
    # rewired below, after which its timing is stale.
    if {[llength $registers] == 0 && ![string match clk*_macro_* [$driver getName]]
        && ![string match clkdly_* [$driver getName]]} {
      lappend candidates [list $net $driver]
    }
    if {[llength $registers] == 0 || $others > 0} {
      continue
    }
    set arrival [rfe_mean_arrival [lrange $registers 0 39]]
    if {$arrival eq "" || $arrival - $target <= $tolerance} {
      continue
    }
    set pin [$driver findITerm A]
    set feed_driver [rfe_driver [$pin getNet]]
    if {$feed_driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    lassign [$feed_driver getLocation] feed_x feed_y
    if {abs($x - $feed_x) + abs($y - $feed_y) > $reach} {
      dict lappend late [[$pin getNet] getName] $pin
      dict set registers_of [$driver getName] $registers
    }
  }

  # one branch for each group, from the tap nearest its target
  set count 0
  set branches {}
  dict for {feed_name pins} $late {
    foreach group [rfe_split_loads $pins [expr {round($::rfe_far_span * $units)}] 1] {
      lassign [rfe_load_centre $group] x y
      set stage 0.0
      set registers {}
      set timed 0
      foreach pin $group {
        set group_registers [dict get $registers_of [[$pin getInst] getName]]
        lappend registers {*}$group_registers
        set arrival [rfe_mean_arrival [lrange $group_registers 0 39]]
        set pin_arrival [rfe_pin_arrival $pin]
        if {$arrival ne "" && $pin_arrival ne ""} {
          set stage [expr {$stage + $arrival - $pin_arrival}]
          incr timed
        }
      }
      set stage [expr {$stage / max(1, $timed)}]
      set tap NULL
      foreach entry $candidates {
        lassign $entry net driver
        if {[$net getName] eq $feed_name} {
          continue
        }
        set net_arrival [rfe_output_arrival $driver]
        if {$net_arrival eq ""} {
          continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        set predicted [expr {$net_arrival + $::rfe_branch_delay + $::rfe_branch_slope * $distance / double($units) + $stage}]
        if {$predicted > $target - $margin} {
          continue
        }
        set cost [expr {$distance / double($units) + ($target - $predicted) / 2.0}]
        if {$tap eq "NULL" || $cost < $tap_cost} {
          set tap $net
          set tap_cost $cost
          set tap_distance $distance
          set tap_x $driver_x
          set tap_y $driver_y
        }
      }
      if {$tap eq "NULL"} {
        utl::warn FLW 1042 "no tree net arrives $margin ps ahead of the target for the leaf buffers on $feed_name"
        continue
      }

      # repeaters from beside the tap to the group's centre
      set span [expr {$tap_distance / double($units)}]
      set stages [expr {max(1, int(ceil($span / $::rfe_repeater_span)))}]
      set feed $tap
      for {set stage_index 0} {$stage_index <= $stages} {incr stage_index} {
        set fraction [expr {double($stage_index) / $stages}]
        set repeater [odb::dbInst_create $block $repeater_master clkrep_far_[incr count]]
        set net [odb::dbNet_create $block clkrep_far_net_$count]
        $net setSigType CLOCK
        [$repeater findITerm A] connect $feed
        [$repeater findITerm Y] connect $net
        $repeater setLocation [expr {int($tap_x + $fraction * ($x - $tap_x))}] [expr {int($tap_y + $fraction * ($y - $tap_y))}]
        $repeater setPlacementStatus PLACED
        set feed $net
      }
      foreach pin $group {
        $pin disconnect
        $pin connect $feed
      }
      lappend branches [list $repeater $registers]
      utl::report [format "%d leaf buffers on %s tapped at %s, %.1f um away, through %d repeaters" \
        [llength $group] $feed_name [$tap getName] $span [expr {$stages + 1}]]
    }
  }
  utl::info FLW 1041 "[llength $branches] branches for late leaf buffers on [dict size $late] long feeds"

  # delay buffers between the tap and the first repeater
  for {set round 0} {$round < 3 && [llength $branches] > 0} {incr round} {
    estimate_parasitics -placement
    set changes 0
    foreach branch $branches {
      lassign $branch last registers
      set arrival [rfe_mean_arrival [lrange $registers 0 39]]
      if {$arrival eq ""} {
        continue
      }
      set error [expr {$arrival - $target}]
      utl::report [format "%-16s round %d  registers at %.1f ps, %+.1f ps from the target" [$last getName] $round $arrival $error]
      set first $last
      while {1} {
        set driver [rfe_driver [[$first findITerm A] getNet]]
        if {$driver eq "NULL" || ![string match clk*_far_* [$driver getName]]} {
          break
        }
        set first $driver
      }
      set steps [expr {int(round(-$error / $::rfe_chain_step))}]
      if {$steps > 0} {
        for {set step 0} {$step < $steps} {incr step} {
          rfe_buffer_ahead [$first findITerm A] $delay_master clkdly_far_[incr count]
          set first [rfe_driver [[$first findITerm A] getNet]]
        }
        incr changes
      } elseif {$steps < 0 && [string match clkdly_far_* [$first getName]]} {
        for {set step 0} {$step < -$steps && [string match clkdly_far_* [$first getName]]} {incr step} {
          set next NULL
          foreach iterm [[[$first findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
              set next [$iterm getInst]
            }
          }
          rfe_drop_delay [$next findITerm A]
          set first $next
        }
        incr changes
      }
    }
    utl::info FLW 1043 "far leaf branches round $round: $changes changed"
    if {$changes == 0} {
      break
    }
  }
  estimate_parasitics -placement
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

# Leaf nets after the gates. The tree builder hangs some leaf buffers on an
# H-tree tap 60 to 150 um away, which put their registers up to 80 ps after the
# free mean in run r1, and it leaves a few registers on upper tree nets, a
# stage early. A new feed's wire is taken at 0.3 ps/um, slow corner.
set ::rfe_wire_slope 0.3
set ::rfe_feed_reach 40.0
set ::rfe_feed_loads 12

# the port's net and the gated nets below it
proc rfe_branch_roots {root_name} {
  set roots {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending root]
    lappend roots $root
    foreach net [rfe_tree_nets $root] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "CLK"} {
          set gated [[[$iterm getInst] findITerm GCLK] getNet]
          if {$gated ne "NULL"} {
            lappend pending $gated
          }
        }
      }
    }
  }
  return $roots
}

proc rfe_buffer_ahead {pin master name} {
  set block [ord::get_db_block]
  set feed [$pin getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [[$pin getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# the buffered tree net of a branch that brings a pin's registers nearest the target
proc rfe_best_feed {feeds branch pin stage target below reach} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [[$pin getInst] getLocation] x y
  set best ""
  set best_cost 0
  set best_miss 0
  dict for {name feed} $feeds {
    lassign $feed net feed_branch arrival feed_x feed_y loads
    if {$feed_branch != $branch || $net eq [$pin getNet] || $loads >= $::rfe_feed_loads || $name in $below} {
      continue
    }
    set distance [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / $units}]
    if {$distance > $reach} {
      continue
    }
    set miss [expr {abs($arrival + $stage + $::rfe_wire_slope * $distance - $target)}]
    set cost [expr {$miss + 0.1 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
      set best_miss $miss
    }
  }
  return [list $best $best_miss]
}

proc rfe_drop_delay {pin} {
  set net [$pin getNet]
  set buffer [rfe_driver $net]
  $pin disconnect
  $pin connect [[$buffer findITerm A] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Each gate and each leaf net is one unit, brought to the free registers'
# mean: a late unit first loses delay buffers of this pass, or else takes its
# clock from a nearer buffered net of the branch above (twice as far if none
# is near), and an early one gets delay buffers ahead. Registers on an upper
# net get a leaf buffer of their own. Each net takes one new load a round,
# since gates piled on one upper net slow every register below it, and moves
# stop after two rounds, so the last rounds only trim delays. A changed gate
# leaves its branch for the next round.
proc rfe_balance_leaves {root_name tolerance rounds} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set target $::rfe_free_arrival
  set count 0
  set fed 0
  set delayed 0
  set dropped 0
  set split 0

  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement

    # tree nets by branch, with their registers
    set leaves {}
    set feeds {}
    set branch_of {}
    set gates {}
    set branch_registers {}
    set branch 0
    foreach root [rfe_branch_roots $root_name] {
      incr branch
      set gate [rfe_driver $root]
      if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
        lappend gates [list $gate $branch]
      }
      dict set branch_registers $branch {}
      foreach net [rfe_tree_nets $root] {
        dict set branch_of [$net getName] $branch
        set driver [rfe_driver $net]
        if {$driver eq "NULL" || [string match clk*_macro_* [$driver getName]]} {
          continue
        }
        # the builder's dummy loads, inverters (INV or CKINVDC) with open outputs,
        # count as no load
        set registers {}
        set others 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set master [[$iterm getInst] getMaster]
          if {![$master isBlock] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
          } elseif {![regexp {^(CK)?INV} [$master getName]] || [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
            incr others
          }
        }
        set buffered [regexp {^(BUF|HB)} [[$driver getMaster] getName]]
        set arrival [rfe_output_arrival $driver]
        if {$buffered && $arrival ne "" && ![string match clkdly_* [$driver getName]]} {
          lassign [$driver getLocation] x y
          dict set feeds [$net getName] [list $net $branch $arrival $x $y [expr {[llength $registers] + $others}]]
        }
        if {[llength $registers] > 0} {
          lappend leaves [list $net $driver $branch $registers $others $buffered]
          dict lappend branch_registers $branch {*}[lrange $registers 0 3]
        }
      }
    }

    # units: gates, then leaf nets
    set units {}
    foreach entry $gates {
      lassign $entry gate branch
      set pin [$gate findITerm CLK]
      set clock_net [[$pin getNet] getName]
      if {[dict exists $branch_of $clock_net]} {
        lappend units [list $gate $pin [lrange [dict get $branch_registers $branch] 0 39] $branch \
          [dict get $branch_of $clock_net] {} 1]
      }
    }
    foreach leaf $leaves {
      lassign $leaf net driver branch registers others buffered
      if {$buffered && $others == 0} {
        set below [lmap below_net [rfe_tree_nets $net] {$below_net getName}]
        lappend units [list $driver [$driver findITerm A] $registers $branch $branch $below 1]
      } else {
        lappend units [list $net NULL $registers $branch $branch {} 0]
      }
    }

    set changes {}
    set changed {}
    set error_sum 0.0
    set error_max 0.0
    set worst ""
    set unit_count 0
    foreach unit $units {
      lassign $unit inst pin registers branch feed_branch below movable
      set arrival [rfe_mean_arrival [lrange $registers 0 39]]
      if {$arrival eq ""} {
        continue
      }

      # A leaf spread wide over its registers hands its late half to a
      # second leaf buffer beside them, fed with the first.
      if {$movable && $round < 3 && ![string match ICG* [[$inst getMaster] getName]] && [llength $registers] > 1} {
        set arrivals {}
        foreach iterm $registers {
          lappend arrivals [list [rfe_pin_arrival $iterm] $iterm]
        }
        set arrivals [lsort -real -index 0 [lsearch -all -inline -not -index 0 $arrivals {}]]
        set early_end [lindex $arrivals 0 0]
        set late_end [lindex $arrivals end 0]
        if {$late_end - $target > $tolerance && $late_end - $early_end > $tolerance} {
          set middle [expr {($early_end + $late_end) / 2}]
          set late_half {}
          foreach entry $arrivals {
            if {[lindex $entry 0] > $middle} {
              lappend late_half [lindex $entry 1]
            }
          }
          lappend changes [list spread $pin $late_half]
          continue
        }
      }
      set error [expr {$arrival - $target}]
      set error_sum [expr {$error_sum + abs($error)}]
      if {abs($error) > $error_max} {
        set error_max [expr {abs($error)}]
        set worst [expr {$pin eq "NULL" ? [$inst getName] : [[$pin getInst] getName]}]
      }
      incr unit_count
      if {[dict exists $changed $feed_branch] || (abs($error) <= $tolerance && $movable)} {
        continue
      }
      set steps [expr {min(6, int(round(abs($error) / $::rfe_delay_step)))}]
      if {!$movable} {
        if {$error < 0 || [regexp {^(BUF|HB)} [[[rfe_driver $inst] getMaster] getName]]} {
          lappend changes [list split $inst $registers]
        }
        continue
      }
      set feed_driver [rfe_driver [$pin getNet]]
      if {$error > 0 && $feed_driver ne "NULL" && [string match clkdly_leaf_* [$feed_driver getName]]} {
        lappend changes [list drop $pin [expr {max(1, $steps)}]]
      } elseif {$error > 0 && $round < 2} {
        set input_arrival [rfe_pin_arrival $pin]
        if {$input_arrival eq ""} {
          continue
        }
        set stage [expr {$arrival - $input_arrival}]
        lassign [rfe_best_feed $feeds $feed_branch $pin $stage $target $below $::rfe_feed_reach] best miss
        if {$best eq "" || $miss >= $error / 2} {
          lassign [rfe_best_feed $feeds $feed_branch $pin $stage $target $below [expr {2 * $::rfe_feed_reach}]] best miss
        }
        if {$best eq "" || $miss >= $error / 2} {
          continue
        }
        lappend changes [list feed $pin [lindex [dict get $feeds $best] 0]]
        dict set feeds $best [lreplace [dict get $feeds $best] 5 5 $::rfe_feed_loads]
      } elseif {$error < 0 && $steps > 0} {
        lappend changes [list delay $pin $steps]
      } else {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set changed $branch 1
      }
    }
    utl::info FLW 1000 [format "leaves round %d: %d units %.1f ps from %.1f ps on average, at worst %.1f ps (%s), %d changed" \
      $round $unit_count [expr {$error_sum / max(1, $unit_count)}] $target $error_max $worst [llength $changes]]
    if {[llength $changes] == 0} {
      break
    }

    foreach change $changes {
      lassign $change kind what detail
      if {$kind eq "feed"} {
        $what disconnect
        $what connect $detail
        incr fed
      } elseif {$kind eq "drop"} {
        for {set step 0} {$step < $detail} {incr step} {
          set feed_driver [rfe_driver [$what getNet]]
          if {$feed_driver eq "NULL" || ![string match clkdly_leaf_* [$feed_driver getName]]} {
            break
          }
          rfe_drop_delay $what
          incr dropped
        }
      } elseif {$kind eq "delay"} {
        for {set step 0} {$step < $detail} {incr step} {
          rfe_buffer_ahead $what $delay_master clkdly_leaf_[incr count]
          incr delayed
        }
      } elseif {$kind eq "spread"} {
        set x 0
        set y 0
        foreach iterm $detail {
          lassign [[$iterm getInst] getLocation] register_x register_y
          incr x $register_x
          incr y $register_y
        }
        set buffer [odb::dbInst_create $block $leaf_master clkbuf_leaf_split_[incr count]]
        set leaf_net [odb::dbNet_create $block clknet_leaf_split_$count]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect [$what getNet]
        [$buffer findITerm Y] connect $leaf_net
        foreach iterm $detail {
          $iterm disconnect
          $iterm connect $leaf_net
        }
        $buffer setLocation [expr {$x / [llength $detail]}] [expr {$y / [llength $detail]}]
        $buffer setPlacementStatus PLACED
        incr split
      } else {
        set x 0
        set y 0
        foreach iterm $detail {
          lassign [[$iterm getInst] getLocation] register_x register_y
          incr x $register_x
          incr y $register_y
        }
        set buffer [odb::dbInst_create $block $leaf_master clkbuf_leaf_split_[incr count]]
        set leaf_net [odb::dbNet_create $block clknet_leaf_split_$count]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $what
        [$buffer findITerm Y] connect $leaf_net
        foreach iterm [$what getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
              && ![string match ICG* [[[$iterm getInst] getMaster] getName]] && ![[[$iterm getInst] getMaster] isBlock]} {
            $iterm disconnect
            $iterm connect $leaf_net
          }
        }
        $buffer setLocation [expr {$x / [llength $detail]}] [expr {$y / [llength $detail]}]
        $buffer setPlacementStatus PLACED
        incr split
      }
    }
  }
  estimate_parasitics -placement
  utl::info FLW 1001 "$fed gates and leaf buffers fed nearer, $split leaf buffers and $delayed delay buffers added, $dropped dropped"
}

# Last pass over the core tree, after the SRAM branches. The passes above
# work on mean arrivals, which leaves single leaf nets and SRAMs outside the
# rest. In the first round, each leaf net or gate with sinks after the last
# 0.1% of all sinks takes its clock one buffer further up. Then each leaf net
# and SRAM whose earliest sink falls more than width ps before the latest
# sink gets delay buffers ahead of its buffer or gate, as many as fit without
# passing the latest sink. Nets whose driver also feeds buffers are left
# alone, since a delay there moves a whole subtree.
#
# In trial t18 (run r12's placement, gate copies split at the memories) one
# of three lifted units hung on a longer net above and came 25 ps later than
# before (710.3 to 735.8 ps), and the step then delayed 1,608 of 2,183 units
# under that single sink with 1,845 buffers (trial t17 without that lift: 7).
# A lift that leaves its unit later is therefore taken back while its old
# feed still stands, and the floor counts from the last 0.1% of the sinks
# rather than from the single latest one.
proc rfe_trim {root_name width rounds} {
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  set added 0
  set lifted 0
  set undone 0
  set lifts {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement

    # lifts that left their unit later go back to their old feed
    if {$round == 1 && [llength $lifts] > 0} {
      sta::worst_slack -max
      set back 0
      foreach lift $lifts {
        lassign $lift pin feed_name before
        set feed [[ord::get_db_block] findNet $feed_name]
        if {$feed eq "NULL" || [rfe_driver $feed] eq "NULL"} {
          continue
        }
        set after [rfe_unit_latest $pin]
        if {$after ne "" && $after > $before} {
          $pin disconnect
          $pin connect $feed
          incr back
        }
      }
      set lifts {}
      incr undone $back
      if {$back > 0} {
        estimate_parasitics -placement
      }
    }

    # units: leaf nets by the pin ahead of their driver, and SRAMs
    set units {}
    foreach root [rfe_branch_roots $root_name] {
      foreach net [rfe_tree_nets $root] {
        set driver [rfe_driver $net]
        if {$driver eq "NULL"} {
          continue
        }
        set master [[$driver getMaster] getName]
        set registers {}
        set macro NULL
        set others 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load_master [[$iterm getInst] getMaster]
          if {[$load_master isBlock]} {
            set macro $iterm
          } elseif {![string match ICG* [$load_master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
          } elseif {![regexp {^(CK)?INV} [$load_master getName]] || [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
            incr others
          }
        }
        if {$macro ne "NULL"} {
          set first $driver
          set above [rfe_driver [[$first findITerm A] getNet]]
          while {$above ne "NULL" && [string match clk*_macro_* [$above getName]]} {
            set first $above
            set above [rfe_driver [[$first findITerm A] getNet]]
          }
          lappend units [list [$first findITerm A] [list $macro] $::rfe_chain_step]
        } elseif {[llength $registers] > 0 && $others == 0} {
          set pin [expr {[string match ICG* $master] ? [$driver findITerm CLK] : [$driver findITerm A]}]
          lappend units [list $pin $registers $::rfe_delay_step]
        } elseif {[llength $registers] > 0} {
          lappend units [list NULL $registers $::rfe_delay_step]
        }
      }
    }
    set ranges {}
    set latest ""
    set all {}
    foreach unit $units {
      lassign $unit pin sinks step
      set arrivals [lsearch -all -inline -not [lmap iterm $sinks {rfe_pin_arrival $iterm}] {}]
      if {[llength $arrivals] == 0} {
        continue
      }
      set early [tcl::mathfunc::min {*}$arrivals]
      set late [tcl::mathfunc::max {*}$arrivals]
      lappend ranges [list $pin $early $late $step]
      lappend all {*}$arrivals
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
    set all [lsort -real $all]
    set ceiling [lindex $all [expr {int(0.999 * [llength $all])}]]
    set floor [expr {$ceiling - $width}]

    # late outliers
    if {$round == 0} {
      set changed 0
      foreach range $ranges {
        lassign $range pin early late
        if {$pin eq "NULL" || $late <= $ceiling} {
          continue
        }
        set feed [$pin getNet]
        set feed_driver [rfe_driver $feed]
        if {$feed_driver eq "NULL" || ![regexp {^(BUF|HB)} [[$feed_driver getMaster] getName]]} {
          continue
        }
        set upper [[$feed_driver findITerm A] getNet]
        if {$upper eq "NULL"} {
          continue
        }
        $pin disconnect
        $pin connect $upper
        if {[llength [$feed getITerms]] == 1} {
          odb::dbInst_destroy $feed_driver
          odb::dbNet_destroy $feed
        } else {
          lappend lifts [list $pin [$feed getName] $late]
        }
        incr changed
        incr lifted
      }
      utl::info FLW 1023 [format "trim round 0: latest sink %.1f ps, %d units after %.1f ps lifted one buffer" \
        $latest $changed $ceiling]
      if {$changed > 0} {
        continue
      }
    }

    set changed 0
    foreach range $ranges {
      lassign $range pin early late step
      if {$pin eq "NULL" || $early >= $floor} {
        continue
      }
      set steps [expr {min(int(ceil(($floor - $early) / $step)), int(floor(($latest - $late) / $step)))}]
      for {set index 0} {$index < $steps} {incr index} {
        rfe_buffer_ahead $pin $delay_master clkdly_trim_[incr count]
        incr added
      }
      if {$steps > 0} {
        incr changed
      }
    }
    utl::info FLW 1021 [format "trim round %d: latest sink %.1f ps, %d of %d units under %.1f ps delayed" \
      $round $latest $changed [llength $ranges] $floor]
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  utl::info FLW 1022 "$lifted late units lifted ($undone taken back), $added delay buffers added ahead of early leaf nets and SRAMs"
}

# the latest register sink below a unit's pin (a gate's CLK or a buffer's A)
proc rfe_unit_latest {pin} {
  set inst [$pin getInst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set arrival [rfe_pin_arrival $iterm]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}
