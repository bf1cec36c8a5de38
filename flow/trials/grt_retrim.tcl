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
# with sinks after m + half loses delay buffers that feed it alone, as long
# as its first sink stays after m - half less half a step. Then a unit whose
# first sink falls before m - half, or more than width ps before the latest
# sink if that is earlier, gets delay buffers ahead, as many as fit before
# the latest sink. A late unit with no delay buffer of its own is left as it
# is: taking its clock one buffer further up (trial t15) put the registers
# behind a long wire later still, and the trim then delayed nearly all
# others. SRAMs keep their lead. Changed nets are routed again incrementally
# after each round. The new buffers' supply pins are left to the flow's next
# global_connect: a global_connect inside the incremental route made the
# step's later repair_design stop on EST-0104 (inconsistent parasitics state).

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
    foreach unit $units {
      lassign $unit pin arrivals
      if {$pin eq "NULL"} {
        continue
      }
      set early [tcl::mathfunc::min {*}$arrivals]
      set late [tcl::mathfunc::max {*}$arrivals]
      if {$late > $high} {
        # delay buffers that feed this unit alone, nearest first, each with
        # the time it takes (the arrival at its input against the unit's)
        set arrival [rfe_pin_arrival $pin]
        set chain {}
        set feed [$pin getNet]
        while 1 {
          set feed_driver [rfe_driver $feed]
          if {$feed_driver eq "NULL" || ![string match clkdly_* [$feed_driver getName]]
              || [llength [$feed getITerms]] != 2} {
            break
          }
          set input [rfe_pin_arrival [$feed_driver findITerm A]]
          if {$input eq "" || $arrival eq ""} {
            break
          }
          lappend chain [list $feed_driver [expr {$arrival - $input}]]
          set feed [[$feed_driver findITerm A] getNet]
        }
        set take 0
        foreach link $chain {
          set gain [lindex $link 1]
          if {$early - $gain < $low - $step / 2} {
            break
          }
          incr take
          if {$late - $gain <= $high} {
            break
          }
        }
        if {$take > 0} {
          set upper [[[lindex $chain [expr {$take - 1}] 0] findITerm A] getNet]
          $pin disconnect
          $pin connect $upper
          foreach link [lrange $chain 0 [expr {$take - 1}]] {
            set buffer [lindex $link 0]
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
          }
          incr dropped $take
          set gain 0.0
          foreach link [lrange $chain 0 [expr {$take - 1}]] {
            set gain [expr {$gain + [lindex $link 1]}]
          }
          dict set predicted $pin [expr {$late - $gain}]
          lappend moves [format "%s %.1f to %.1f ps, %d delay buffers dropped" [[$pin getInst] getName] $early $late $take]
        } else {
          lappend moves [format "%s %.1f to %.1f ps, left: %d delay buffers of its own" [[$pin getInst] getName] $early $late [llength $chain]]
        }
      } else {
        dict set predicted $pin $late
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
