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
