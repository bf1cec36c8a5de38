# Trial, not in the flow: the core tree's leaves trimmed again on
# global-route parasitics, meant to run once after the global-routing step's
# first route and before its repairs. It was run standalone on the
# global-route databases of runs r12 and r13 and, hooked before the step's
# first repair, in trial t15 (run record "Clock detours at the memory columns
# and the slew of wide nets"). Usage, with the flow's libraries, constraints
# and layer parasitics loaded and a global route in the session:
#   source flow/cts_gates.tcl; source flow/cts_balance.tcl
#   source flow/trials/grt_retrim.tcl; rfe_retrim core_clk 36 72 3
#
# The tree stage (flow/post_cts.tcl) balances on placement estimates, Steiner
# wires at M5's resistance. On run r12's final database the estimate and
# extraction agree within 3 ps on average in every 10 um band of wire length
# over 24,822 clock pins of the tree, but 20 nets read 12 to 41 ps later
# extracted than estimated. They cross or skirt the FQ memory columns, where
# the memories take M1 to M4 and M6 is the only horizontal signal layer, so
# the router takes the clock round them: clknet_6_46__leaf_core_clk_regs has
# 166 um of wire for a 60 um span, round the south end of u_fq3. The tree
# stage had taken the u_tone_out leaves behind it for early and put delay
# buffers ahead of them, which made them the latest port registers (port-
# register skew 69.1 ps at sign-off, limit 44.5). The global-route estimate of
# the same run's global-route database sees the detours: it is within -10.8
# to +7.1 ps of extraction on the 9,680 clock pins that the two databases
# share, 0.3 ps on average.
#
# Each leaf net or gate with registers only is one unit, as in rfe_trim
# (flow/cts_balance.tcl). With the mean arrival of all registers m, a unit
# with sinks after m + half, the latest first, loses delay buffers on its way
# up the tree: each one that feeds a single load, nearest first, as long as
# the earliest register below that buffer stays after m - half less half a
# step, until the unit's latest sink comes to m + half. A buffer above a
# gate or a buffer serves all units below it, so once one is dropped the
# units below it wait for the next round, on a fresh estimate. (The first
# version took only delay buffers right above the unit; on trial t19's tree
# the latest units, gate copies of u_feq/_45927 at 740 to 743 ps, had three
# delay buffers above their gate copy and none of their own, and were left.)
# Then a unit whose first sink falls before m - half, or more than width ps
# before the latest sink if that is earlier, gets delay buffers ahead, as
# many as fit before the latest sink. Taking a late unit's clock one buffer
# further up (trial t15) put the registers behind a long wire later still,
# and is not done. SRAMs keep their lead. Changed nets are routed again
# incrementally after each round. The new buffers' supply pins are left to
# the flow's next global_connect: a global_connect inside the incremental
# route made the step's later repair_design stop on EST-0104 (inconsistent
# parasitics state).

proc rfe_retrim_sinks {root_name} {
  set units {}
  foreach root [rfe_branch_roots $root_name] {
    foreach net [rfe_tree_nets $root] {
      set driver [rfe_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set registers {}
      set others 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
          incr others
        } elseif {![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $iterm
        } elseif {![regexp {^(CK)?INV} [$master getName]] || [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
          incr others
        }
      }
      if {[llength $registers] == 0} {
        continue
      }
      set pin NULL
      if {$others == 0} {
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : [$driver findITerm A]}]
      }
      set arrivals [lsearch -all -inline -not [lmap iterm $registers {rfe_pin_arrival $iterm}] {}]
      if {[llength $arrivals] == 0} {
        utl::error FLW 1091 "no clock arrival at the registers of [$net getName]"
      }
      lappend units [list $pin $arrivals]
    }
  }
  return $units
}

# the earliest register clock arrival below a tree instance (buffer or gate)
proc rfe_retrim_below {inst} {
  set name [$inst getName]
  if {[info exists ::rfe_retrim_early($name)]} {
    return $::rfe_retrim_early($name)
  }
  set master [[$inst getMaster] getName]
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  set earliest ""
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      set arrival ""
      if {[[$load getMaster] isBlock]} {
        continue
      } elseif {[regexp {^(BUF|HB|ICG)} $load_master] && [[$iterm getMTerm] getName] in {A CLK}} {
        set arrival [rfe_retrim_below $load]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set arrival [rfe_pin_arrival $iterm]
      }
      if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
  }
  set ::rfe_retrim_early($name) $earliest
  return $earliest
}

proc rfe_retrim_figures {units} {
  set sum 0.0
  set count 0
  set early ""
  set late ""
  foreach unit $units {
    foreach arrival [lindex $unit 1] {
      set sum [expr {$sum + $arrival}]
      incr count
      if {$early eq "" || $arrival < $early} {
        set early $arrival
      }
      if {$late eq "" || $arrival > $late} {
        set late $arrival
      }
    }
  }
  return [list [expr {$sum / $count}] $early $late $count]
}

proc rfe_retrim {root_name half width rounds} {
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set step $::rfe_delay_step
  set count 0
  set total_dropped 0
  set total_added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -global_routing
    sta::worst_slack -max
    set units [rfe_retrim_sinks $root_name]
    lassign [rfe_retrim_figures $units] mean early_all late_all sinks
    set low [expr {$mean - $half}]
    set high [expr {$mean + $half}]
    set dropped 0
    set added 0
    set moves {}
    set predicted {}
    global_route -start_incremental
    array unset ::rfe_retrim_early
    set touched {}
    # latest units first, so that a shared delay buffer goes to the latest
    set order [lsort -real -decreasing -index 2 [lmap unit $units {
      list [lindex $unit 0] [lindex $unit 1] [tcl::mathfunc::max {*}[lindex $unit 1]]}]]
    foreach unit $order {
      lassign $unit pin arrivals late
      if {$pin eq "NULL"} {
        continue
      }
      set early [tcl::mathfunc::min {*}$arrivals]
      if {$late <= $high} {
        dict set predicted $pin $late
        continue
      }
      # delay buffers on the way up that feed one load each, nearest first,
      # each with the time it takes and the earliest register below it
      set chain {}
      set skip [dict exists $touched [[$pin getInst] getName]]
      set below $pin
      set feed [$pin getNet]
      for {set level 0} {!$skip && $level < 16 && $feed ne "NULL" && [$feed getName] ne $root_name} {incr level} {
        set feed_driver [rfe_driver $feed]
        if {$feed_driver eq "NULL"} {
          break
        }
        set master [[$feed_driver getMaster] getName]
        if {![regexp {^(BUF|HB|ICG)} $master]} {
          break
        }
        if {[dict exists $touched [$feed_driver getName]]} {
          set skip 1
          break
        }
        set input [$feed_driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        if {[string match clkdly_* [$feed_driver getName]] && [llength [$feed getITerms]] == 2} {
          set at_load [rfe_pin_arrival $below]
          set at_input [rfe_pin_arrival $input]
          if {$at_load eq "" || $at_input eq ""} {
            break
          }
          lappend chain [list $feed_driver [expr {$at_load - $at_input}] [rfe_retrim_below $feed_driver]]
        }
        set below $input
        set feed [$input getNet]
      }
      if {$skip} {
        lappend moves [format "%s %.1f to %.1f ps, left for the next round: shares the tree with a unit changed here" [[$pin getInst] getName] $early $late]
        dict set predicted $pin $late
        continue
      }
      set take 0
      set gain 0.0
      foreach link $chain {
        lassign $link buffer link_gain below_early
        if {$below_early eq "" || $below_early - $gain - $link_gain < $low - $step / 2} {
          break
        }
        incr take
        set gain [expr {$gain + $link_gain}]
        if {$late - $gain <= $high} {
          break
        }
      }
      if {$take > 0} {
        foreach link [lrange $chain 0 [expr {$take - 1}]] {
          set buffer [lindex $link 0]
          set out_net [[$buffer findITerm Y] getNet]
          set load_pin NULL
          foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal]} {
              set load_pin $iterm
            }
          }
          # through the resizer: with the buffer and its net destroyed here
          # directly, the stage's next repair_design stopped on EST-0104
          # (trial t20, and standalone on t19's tree); with remove_buffers
          # it ran
          set load_inst [$load_pin getInst]
          set load_term [[$load_pin getMTerm] getName]
          remove_buffers [get_cells [$buffer getName]]
          set load_pin [$load_inst findITerm $load_term]
          # units below this load now arrive earlier than read this round
          dict set touched [[$load_pin getInst] getName] 1
        }
        incr dropped $take
        dict set predicted $pin [expr {$late - $gain}]
        lappend moves [format "%s %.1f to %.1f ps, %d delay buffers dropped (%.1f ps)" [[$pin getInst] getName] $early $late $take $gain]
      } else {
        dict set predicted $pin $late
        lappend moves [format "%s %.1f to %.1f ps, left: %d delay buffers above it, none that the earliest register below can spare" [[$pin getInst] getName] $early $late [llength $chain]]
      }
    }

    # early units: delay buffers ahead, up to width ps before the latest sink
    # expected after the moves above; units that cannot move count as they are
    set latest 0.0
    foreach unit $units {
      lassign $unit pin arrivals
      set late [tcl::mathfunc::max {*}$arrivals]
      if {$pin ne "NULL" && [dict exists $predicted $pin]} {
        set late [dict get $predicted $pin]
      }
      set latest [expr {max($latest, $late)}]
    }
    # a late unit that cannot move does not pull the rest after it
    set floor [expr {min($latest - $width, $low)}]
    foreach unit $units {
      lassign $unit pin arrivals
      if {$pin eq "NULL" || ![dict exists $predicted $pin] || [dict get $predicted $pin] != [tcl::mathfunc::max {*}$arrivals]} {
        continue
      }
      set early [tcl::mathfunc::min {*}$arrivals]
      set late [tcl::mathfunc::max {*}$arrivals]
      if {$early >= $floor} {
        continue
      }
      set steps [expr {min(int(ceil(($floor - $early) / $step)), int(floor(($latest - $late) / $step)))}]
      for {set index 0} {$index < $steps} {incr index} {
        rfe_buffer_ahead $pin $delay_master clkdly_grt_[incr count]
        incr added
      }
    }
    utl::info FLW 1092 [format "global-route trim round %d: %d sinks, mean %.1f ps, %.1f to %.1f ps; %d delay buffers dropped, %d added under %.1f ps" \
      $round $sinks $mean $early_all $late_all $dropped $added $floor]
    incr total_dropped $dropped
    incr total_added $added
    foreach move $moves {
      utl::report "  $move"
    }
    detailed_placement
    global_route -end_incremental
    if {$dropped + $added == 0} {
      break
    }
  }
  estimate_parasitics -global_routing
  sta::worst_slack -max
  lassign [rfe_retrim_figures [rfe_retrim_sinks $root_name]] mean early_all late_all sinks
  utl::info FLW 1093 [format "global-route trim: %d sinks, mean %.1f ps, %.1f to %.1f ps (%.1f ps); %d delay buffers dropped, %d added" \
    $sinks $mean $early_all $late_all [expr {$late_all - $early_all}] $total_dropped $total_added]
}
