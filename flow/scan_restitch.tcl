set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_chains 15
set fab_chain 15

# Leaf groups within this height of each other in a column are walked clock
# gate by clock gate. Against a walk by height alone, 30 um took 40% off the SI
# links across gates for 7% more scan wire.
set band_height [expr {round(30 * $dbu)}]

set sync_instances {u_core_rst_sync u_fab_rst_sync u_regs/u_req_sync u_ahb/u_ack_sync u_ahb/u_ready_sync}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc restitch_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port and first clock gate above a register clock net
proc restitch_clock_source {net} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx\w*_ASAP7} $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB\d)\w*_ASAP7} $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return [list "" $gate]
}

# Source of a scan net as {flop INST} or {port NAME}, followed by the buffers
# passed on the way back and whether they invert. Any other source is
# {none DESCRIPTION}.
proc restitch_source {net} {
  set buffers {}
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $buffers $inverted]
      }
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      return [list none "net [$net getName] without a driver" $buffers $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $buffers $inverted]
    }
    if {[regexp {^INV\w*_ASAP7} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB\d)\w*_ASAP7} $master]} {
      return [list none "[$inst getName] ($master)" $buffers $inverted]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none "[$inst getName] without an input net" $buffers $inverted]
    }
  }
  return [list none "a path of 64 buffers" $buffers $inverted]
}

# scan flip-flops by domain, clock gate and leaf net
set flop_count 0
set sync_count 0
set leaf_of {}
set gate_of {}
set domain_of {}
set leaf_sources {}
set leaf_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^ICGx\w*_ASAP7} $master]} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    utl::error FLW 995 "[$inst getName] ($master) has a scan enable but is no scan flip-flop"
  }
  incr flop_count

  # synchronizer stages stay out of the chains
  set sync 0
  foreach name $sync_instances {
    if {[regexp "^[string map {/ {[./]}} $name]\[./\]" [$inst getName]]} {
      set sync 1
    }
  }
  if {$sync} {
    if {[[$inst findITerm SI] getNet] ne [[$inst findITerm D] getNet]} {
      utl::error FLW 995 "synchronizer stage [$inst getName] does not take its own D on SI"
    }
    incr sync_count
    continue
  }

  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    utl::error FLW 995 "[$inst getName] has no clock net"
  }
  set leaf_name [$leaf getName]
  if {![dict exists $leaf_sources $leaf_name]} {
    dict set leaf_sources $leaf_name [restitch_clock_source $leaf]
  }
  lassign [dict get $leaf_sources $leaf_name] port gate
  if {$port ni {core_clk fab_clk}} {
    utl::error FLW 996 "clock of [$inst getName] (net $leaf_name) traces to no clock port, but to '$port'"
  }
  if {$gate eq ""} {
    set gate $port
  }
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    utl::error FLW 995 "[$inst getName] has no QN net"
  }
  dict set leaf_of $inst $leaf_name
  dict set gate_of $inst $gate
  dict set domain_of $inst $port
  dict lappend leaf_flops $leaf_name [list $inst {*}[restitch_centre $inst]]
}

# SI links, each from a chained flip-flop or a port, through buffers only
proc restitch_links {domain_of} {
  set links {}
  dict for {inst domain} $domain_of {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 997 "SI of [$inst getName] is unconnected"
    }
    lassign [restitch_source $net] kind source buffers inverted
    if {$kind eq "none" || $inverted} {
      if {$kind eq "flop"} {
        set source [$source getName]
      }
      set how [expr {$inverted ? "an odd number of inverters from $source" : $source}]
      utl::error FLW 997 "SI of [$inst getName] is driven through $how, not from a scan flip-flop or scan_in"
    }
    if {$kind eq "flop" && ![dict exists $domain_of $source]} {
      utl::error FLW 997 "SI of [$inst getName] is driven from [$source getName], which belongs to no chain"
    }
    lappend links [list $kind $source $inst]
  }
  return $links
}

proc restitch_tally {links leaf_of gate_of} {
  set leaf_changes 0
  set gate_changes 0
  set wire 0
  foreach link $links {
    lassign $link kind source inst
    if {$kind ne "flop"} {
      continue
    }
    if {[dict get $leaf_of $source] ne [dict get $leaf_of $inst]} {
      incr leaf_changes
    }
    if {[dict get $gate_of $source] ne [dict get $gate_of $inst]} {
      incr gate_changes
    }
    lassign [restitch_centre $source] x0 y0
    lassign [restitch_centre $inst] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $leaf_changes $gate_changes $wire]
}

set links [restitch_links $domain_of]
lassign [restitch_tally $links $leaf_of $gate_of] leaf_before gate_before wire_before

# Chain ends. The first SI goes onto the net that scan_in reaches after any
# port buffer. The load that leads to scan_out, the port or the input of its
# buffer, moves onto the new last QN net.
set heads {}
foreach link $links {
  lassign $link kind source inst
  if {$kind eq "port"} {
    if {![regexp {^scan_in\[(\d+)\]$} $source -> chain] || $chain > $fab_chain} {
      utl::error FLW 997 "SI of [$inst getName] is driven from port $source"
    }
    if {[dict exists $heads $chain]} {
      utl::error FLW 997 "scan_in\[$chain\] drives the SI of more than one flip-flop"
    }
    dict set heads $chain [[$inst findITerm SI] getNet]
  }
}
set tails {}
for {set chain 0} {$chain <= $fab_chain} {incr chain} {
  if {![dict exists $heads $chain]} {
    utl::error FLW 997 "scan_in\[$chain\] drives no scan flip-flop"
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
    utl::error FLW 997 "scan_out\[$chain\] is missing or has no net"
  }
  lassign [restitch_source [$scan_out getNet]] kind source buffers inverted
  if {$kind ne "flop" || $inverted || ![dict exists $domain_of $source]} {
    utl::error FLW 997 "scan_out\[$chain\] is not driven from the QN of a chained flip-flop"
  }
  foreach buffer $buffers {
    if {[restitch_loads [[$buffer findITerm Y] getNet]] != 1} {
      utl::error FLW 997 "buffer [$buffer getName] ahead of scan_out\[$chain\] has other loads"
    }
  }
  if {[llength $buffers]} {
    dict set tails $chain [[lindex $buffers end] findITerm A]
  } else {
    dict set tails $chain $scan_out
  }
}

# Walk of one region. Leaf groups are dealt by centroid into an even number of
# columns, west to east, taken down and up so that the walk starts and ends
# at the north edge near the scan pins. Within a band of a column the groups
# go clock gate by clock gate, the gate that the walk is on first, and the
# flip-flops of a group nearest neighbour first.
proc restitch_walk {entries columns band start} {
  set by_x [lsort -integer -index 2 $entries]
  set total 0
  foreach entry $by_x {
    incr total [llength [lindex $entry 4]]
  }
  set order {}
  set here $start
  set gate ""
  set length 0
  set done 0
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    set limit [expr {($column + 1) * $total / $columns}]
    while {$index < [llength $by_x] && $done + [llength [lindex $by_x $index 4]] / 2 < $limit} {
      lappend members [lindex $by_x $index]
      incr done [llength [lindex $by_x $index 4]]
      incr index
    }
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    set members [lsort -integer $direction -index 3 $members]

    set sequence {}
    while {[llength $members]} {
      set top [lindex $members 0 3]
      set cut 1
      while {$cut < [llength $members] && abs([lindex $members $cut 3] - $top) < $band} {
        incr cut
      }
      set gates {}
      foreach entry [lrange $members 0 $cut-1] {
        dict lappend gates [lindex $entry 1] $entry
      }
      set members [lrange $members $cut end]
      if {[dict exists $gates $gate]} {
        lappend sequence {*}[dict get $gates $gate]
        dict unset gates $gate
      }
      dict for {name group} $gates {
        lappend sequence {*}$group
        set gate $name
      }
    }

    foreach entry $sequence {
      set flops [lindex $entry 4]
      while {[llength $flops]} {
        lassign $here x y
        set best 0
        set best_distance -1
        set position 0
        foreach flop $flops {
          set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $flop
        incr length $best_distance
        set here [lrange $flop 1 2]
      }
    }
  }
  return [list $order $length]
}

# the column count with the shortest walk
proc restitch_region {entries band north} {
  set start [list [lindex [lsort -integer -index 2 $entries] 0 2] $north]
  set best {}
  for {set columns 2} {$columns <= 8} {incr columns 2} {
    lassign [restitch_walk $entries $columns $band $start] order length
    if {![llength $best] || $length < $shortest} {
      set best $order
      set shortest $length
    }
  }
  return $best
}

# leaf groups of a domain as {leaf gate x y flops}, at their centroid
proc restitch_entries {leaf_flops domain_of gate_of domain} {
  set entries {}
  dict for {leaf flops} $leaf_flops {
    set first [lindex $flops 0 0]
    if {[dict get $domain_of $first] ne $domain} {
      continue
    }
    set x 0
    set y 0
    foreach flop $flops {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
    }
    set count [llength $flops]
    lappend entries [list $leaf [dict get $gate_of $first] [expr {$x / $count}] [expr {$y / $count}] $flops]
  }
  return $entries
}

set north [[$block getCoreArea] yMax]

# The core groups are dealt into 15 stripes of about equal count, west to
# east, and the joined walks are cut into chains of equal length. A cut moves
# a few flip-flops between the north ends of neighbouring stripes.
set core_entries [restitch_entries $leaf_flops $domain_of $gate_of core_clk]
set core_count 0
foreach entry $core_entries {
  incr core_count [llength [lindex $entry 4]]
}
set stripes {}
set done 0
foreach entry [lsort -integer -index 2 $core_entries] {
  set size [llength [lindex $entry 4]]
  dict lappend stripes [expr {min($core_chains - 1, ($done + $size / 2) * $core_chains / $core_count)}] $entry
  incr done $size
}
set core_order {}
for {set stripe 0} {$stripe < $core_chains} {incr stripe} {
  if {![dict exists $stripes $stripe]} {
    utl::error FLW 998 "core stripe $stripe holds no clock leaf group"
  }
  lappend core_order {*}[restitch_region [dict get $stripes $stripe] $band_height $north]
}

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  dict set chains $chain [list core_clk [lrange $core_order $first $last]]
}
set fab_entries [restitch_entries $leaf_flops $domain_of $gate_of fab_clk]
dict set chains $fab_chain [list fab_clk [restitch_region $fab_entries $band_height $north]]

# every flip-flop once, in a chain of its own domain
set chained {}
dict for {chain entry} $chains {
  lassign $entry clock flops
  if {![llength $flops]} {
    utl::error FLW 998 "scan chain $chain on $clock has no flip-flops"
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {[dict exists $chained $inst] || [dict get $domain_of $inst] ne $clock} {
      utl::error FLW 998 "[$inst getName] is ordered twice or outside its domain"
    }
    dict set chained $inst $chain
  }
}
if {[dict size $chained] + $sync_count != $flop_count} {
  utl::error FLW 998 "$flop_count scan flip-flops, but [dict size $chained] chained and $sync_count in synchronizers"
}

# An SI that is already fed from the flip-flop ahead of it keeps its net and
# any buffers on it. The nets that SI pins leave keep their other loads, and
# those left without a load go with the buffer that drives them.
set left {}
set report {}
dict for {chain entry} $chains {
  lassign $entry clock flops
  set expected [list port "scan_in\[$chain\]"]
  set source [dict get $heads $chain]
  set names {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {[lrange [restitch_source $old] 0 1] ne $expected} {
      $scan_input disconnect
      $scan_input connect $source
      dict set left [$old getName] 1
    }
    set expected [list flop $inst]
    set source [[$inst findITerm QN] getNet]
    lappend names [$inst getName]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[lrange [restitch_source [$scan_out getNet]] 0 1] ne $expected} {
    set load [dict get $tails $chain]
    set old [$load getNet]
    $load disconnect
    $load connect $source
    dict set left [$old getName] 1
  }
  lappend report [list $chain $clock [llength $flops] $names]
}

set removed 0
set pending [dict keys $left]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [restitch_loads $net]} {
    continue
  }
  set driver [restitch_driver $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB\d)\w*_ASAP7} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}

# trace of the new chains
dict for {chain entry} $chains {
  lassign $entry clock flops
  set expected [list port "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 999 "SI of [$inst getName] is unconnected after the restitch"
    }
    lassign [restitch_source $net] kind source buffers inverted
    if {[list $kind $source] ne $expected || $inverted} {
      utl::error FLW 999 "SI of [$inst getName] in chain $chain is not driven from the flip-flop ahead of it"
    }
    set expected [list flop $inst]
  }
  lassign [restitch_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind source buffers inverted
  if {[list $kind $source] ne $expected || $inverted} {
    utl::error FLW 999 "scan_out\[$chain\] is not driven from the last flip-flop of its chain"
  }
}
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend lengths [llength [lindex [dict get $chains $chain] 1]]
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 999 "core chain lengths $lengths differ by more than one"
}

set links [restitch_links $domain_of]
lassign [restitch_tally $links $leaf_of $gate_of] leaf_after gate_after wire_after
foreach entry $report {
  lassign $entry chain clock length
  utl::info FLW 990 [format "scan chain %2d on %-8s %5d flip-flops" $chain $clock $length]
}
utl::info FLW 991 [format "%d flip-flops restitched in %d chains, %d synchronizer stages left out, %d buffers removed" \
  [dict size $chained] [dict size $chains] $sync_count $removed]
utl::info FLW 992 [format "SI links across clock leaf nets: %d before, %d after; across clock gates: %d before, %d after" \
  $leaf_before $leaf_after $gate_before $gate_after]
utl::info FLW 993 [format "scan wire between cell centres: %.0f um before, %.0f um after" \
  [expr {$wire_before / $dbu}] [expr {$wire_after / $dbu}]]

# chain list
if {[info exists ::env(RFE_SCAN_CHAINS)]} {
  set path $::env(RFE_SCAN_CHAINS)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set path [file join $::env(RESULTS_DIR) scan_chains.txt]
} else {
  set path scan_chains.txt
}
set out [open $path w]
puts $out "# scan chains of [$block getName], written by flow/scan_restitch.tcl"
puts $out "# chain <index> <clock> <length>, then its flip-flops from scan_in to scan_out"
foreach entry $report {
  lassign $entry chain clock length names
  puts $out "chain $chain $clock $length"
  puts $out [join $names "\n"]
}
close $out
utl::info FLW 994 "scan chain list written to $path"
