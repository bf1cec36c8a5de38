# Both halves of a clock tree split at the clock port's own net. The tree
# builder hangs the register tree (core_clk_regs) on the port net through a
# chain of delay buffers that it spreads from the port to the core's centre,
# while the gated tree's root buffer stands at the centre. In run r8b's final
# database the placement estimate put the two roots 24.4 ps apart on the
# port net and extraction 14.1 ps (the net's extracted capacitance was 13 fF
# against the estimate's 24 fF), and the edges that the estimate made slower
# carried on into the next stages; the hold misses inside u_fft at sign-off,
# a gated launch against a free capture, were this split (record "Clock
# estimate against extraction, stage by stage"). The chain is gathered here
# beside the far root, so that the long port wire is common to both halves
# and its estimate's error moves both alike. The balancing that follows
# (flow/cts_balance.tcl) takes the gates to the registers' new arrival.

proc rfe_gather_root {port_name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set net [$block findNet $port_name]
  set bterm [$block findBTerm $port_name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    utl::error FLW 1072 "no port or net $port_name"
  }
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] < 2} {
    utl::info FLW 1073 "$port_name drives [llength $loads] cell; nothing to gather"
    return 0
  }
  # the load furthest from the port is the anchor
  set anchor NULL
  set anchor_distance -1
  foreach inst $loads {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance > $anchor_distance} {
      set anchor $inst
      set anchor_distance $distance
    }
  }
  lassign [$anchor getLocation] anchor_x anchor_y
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set moved 0
  foreach inst $loads {
    if {$inst eq $anchor} {
      continue
    }
    # the chain of buffers with one load each that starts at this load; a
    # buffer that drives more than one stays where the builder put it
    set chain {}
    set current $inst
    while {$current ne "NULL" && [regexp {^BUF} [[$current getMaster] getName]]} {
      set out [[$current findITerm Y] getNet]
      if {$out eq "NULL"} {
        break
      }
      set next {}
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] != 1} {
        break
      }
      lappend chain $current
      set current [lindex $next 0]
    }
    set index 0
    foreach buffer $chain {
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      # the chain has reached the anchor
      if {$distance <= 10 * $units} {
        break
      }
      incr index
      # a column beside the anchor; legalised with the rest of the hook's cells
      $buffer setLocation [expr {$anchor_x - 4 * $units}] [expr {$anchor_y + ($index - 4) * $row_height}]
      $buffer setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 1074 [format "%s: %d buffers of the port net's other branches gathered beside %s, %.1f um from the port" \
    $port_name $moved [$anchor getName] [expr {$anchor_distance / double($units)}]]
  return $moved
}
