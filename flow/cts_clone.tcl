# Clock gates before the tree build. Placement leaves each gate near its
# enable logic, up to 130 um from its registers, and one gate can clock over a
# thousand registers across half the die, so the builder would hang a gated
# subtree on a long wire from a single gate. Each gate's loads are split here
# into compact groups, each clocked by a copy of the gate at its centre with
# the same CLK, ENA and SE nets. Gates under gates go first, so that their
# copies count where they end up.
set ::rfe_clone_span 50.0
set ::rfe_clone_least 16

# Run r12's sign-off read clock slew of up to 103.2 ps at TT (limit 60) on 50
# register pins, all but one on gated leaves: groups of 18 to 20 registers
# on both sides of an FQ memory column (x 305 and 345 um round u_fq3), whose
# leaf buffers the builder placed over the memory and legalisation put on
# either side, so that each leaf wire crossed the memory to its far
# registers; and groups of 20 registers 70 um wide below the u_fq1 column,
# kept whole because they had fewer than twice 16 registers. A group is
# therefore first split at any memory that stands between its registers,
# whatever its size, and a group wider than the second span is halved down to
# 8 registers a half.
set ::rfe_clone_wide 60.0
set ::rfe_clone_wide_least 8
set ::rfe_clone_macros {}

# the memories' outlines, in database units
proc rfe_clone_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# a memory that stands between the loads: loads on both sides of it along one
# axis, within its extent along the other; returns the axis (0 for x, 1 for
# y) and the memory's centre on it, or an empty list
proc rfe_clone_between {xs ys} {
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  foreach box $::rfe_clone_macros {
    lassign $box left bottom right top
    if {$x_low < $left && $x_high > $right && $y_low < $top && $y_high > $bottom} {
      return [list 0 [expr {($left + $right) / 2}]]
    }
    if {$y_low < $bottom && $y_high > $top && $x_low < $right && $x_high > $left} {
      return [list 1 [expr {($bottom + $top) / 2}]]
    }
  }
  return {}
}

proc rfe_load_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# halves along the longer side until each group spans at most the limit
proc rfe_split_loads {iterms span least} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $iterms] > 1} {
    set between [rfe_clone_between $xs $ys]
    if {$between ne ""} {
      lassign $between axis middle
      set near {}
      set far {}
      foreach iterm $iterms x $xs y $ys {
        if {($axis == 0 ? $x : $y) < $middle} {
          lappend near $iterm
        } else {
          lappend far $iterm
        }
      }
      return [concat [rfe_split_loads $near $span $least] [rfe_split_loads $far $span $least]]
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set wide [expr {$width + $height > $::rfe_clone_wide * $units
    && [llength $iterms] >= 2 * $::rfe_clone_wide_least}]
  if {!$wide && ($width + $height <= $span || [llength $iterms] < 2 * $least)} {
    return [list $iterms]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$index == 0 ? $x : $y}] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [rfe_split_loads [lrange $sorted 0 $half-1] $span $least] \
    [rfe_split_loads [lrange $sorted $half end] $span $least]]
}

proc rfe_clone_gates {clock_name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set span [expr {round($::rfe_clone_span * $units)}]
  set ::rfe_clone_macros [rfe_clone_macro_boxes]

  # gates below the clock port, by depth
  set depth_of {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getName] ne $clock_name} {
      set driver [rfe_driver $net]
      if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
        set net NULL
        break
      }
      incr depth
      set net [[$driver findITerm CLK] getNet]
    }
    if {$net ne "NULL"} {
      dict lappend depth_of $depth $inst
    }
  }

  set cloned 0
  set copies 0
  set moved 0
  foreach depth [lsort -integer -decreasing [dict keys $depth_of]] {
    foreach inst [dict get $depth_of $depth] {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set groups [rfe_split_loads $loads $span $::rfe_clone_least]
      set inputs {}
      foreach pin {CLK ENA SE} {
        lappend inputs $pin [[$inst findITerm $pin] getNet]
      }

      set index 0
      foreach group $groups {
        if {$index == 0} {
          set gate $inst
        } else {
          set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
          set net [odb::dbNet_create $block [$gated getName]_copy$index]
          $net setSigType CLOCK
          foreach {pin input} $inputs {
            if {$input ne "NULL"} {
              [$gate findITerm $pin] connect $input
            }
          }
          [$gate findITerm GCLK] connect $net
          foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
          }
          incr copies
        }
        lassign [rfe_load_centre $group] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr index
      }
      if {[llength $groups] > 1} {
        incr cloned
      } else {
        incr moved
      }
    }
  }
  utl::info FLW 1040 "$cloned clock gates split into $copies more copies, $moved gates moved to their loads"
}

# Leaf nets of the tree builder split at the memories. The builder clusters
# registers by distance alone: in trial t17 (gate copies split at memories,
# on run r12's placement) one leaf, clknet_leaf_465_core_clk_regs, still
# drove registers at x = 300 um and x = 344 um, on both sides of the FQ
# memory column, from a buffer beside the far ones; on the global-route
# estimate its near registers read 89.8 ps of clock slew at TT (limit 60)
# and the latest clock arrival of the core registers. Such a net keeps its
# buffer for the registers on the buffer's side; those beyond a memory get a
# copy of the buffer at their centre, fed from the same net.
proc rfe_macro_groups {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set between [rfe_clone_between $xs $ys]
  if {$between eq ""} {
    return [list $iterms]
  }
  lassign $between axis middle
  set near {}
  set far {}
  foreach iterm $iterms x $xs y $ys {
    if {($axis == 0 ? $x : $y) < $middle} {
      lappend near $iterm
    } else {
      lappend far $iterm
    }
  }
  return [concat [rfe_macro_groups $near] [rfe_macro_groups $far]]
}

proc rfe_split_leaves {} {
  set block [ord::get_db_block]
  set ::rfe_clone_macros [rfe_clone_macro_boxes]
  set candidates {}
  foreach net [$block getNets] {
    set driver [rfe_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(CK)?INV} [$master getName]] && [[[$iterm getInst] findITerm Y] getNet] eq "NULL"} {
        # the builder's dummy load stays with the buffer
        continue
      }
      if {[$master isBlock] || [string match ICG* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        set loads {}
        break
      }
      lappend loads $iterm
    }
    if {[llength $loads] > 1} {
      lappend candidates [list $net $driver $loads]
    }
  }
  set split 0
  set added 0
  foreach candidate $candidates {
    lassign $candidate net driver loads
    set groups [rfe_macro_groups $loads]
    if {[llength $groups] < 2} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set keep 0
    set best ""
    set index 0
    foreach group $groups {
      lassign [rfe_load_centre $group] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set keep $index
      }
      incr index
    }
    set input [[$driver findITerm A] getNet]
    set index 0
    foreach group $groups {
      if {$index != $keep} {
        set name [$driver getName]_side$index
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set side [odb::dbNet_create $block [$net getName]_side$index]
        $side setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $side
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $side
        }
        lassign [rfe_load_centre $group] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
      }
      incr index
    }
    incr split
  }
  utl::info FLW 1094 "$split leaf nets split at memories, $added leaf buffers added"
}
