# Clock gates before the tree build. Placement leaves each gate near its
# enable logic, up to 130 um from its registers, and one gate can clock over a
# thousand registers across half the die, so the builder would hang a gated
# subtree on a long wire from a single gate. Each gate's loads are split here
# into compact groups, each clocked by a copy of the gate at its centre with
# the same CLK, ENA and SE nets. Gates under gates go first, so that their
# copies count where they end up.
set ::rfe_clone_span 50.0
set ::rfe_clone_least 16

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
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $iterms] < 2 * $least} {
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
