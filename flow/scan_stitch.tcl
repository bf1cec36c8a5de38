set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_chains 15
set fab_chain 15

# synchronizer stages
set sync_instances {u_core_rst_sync u_fab_rst_sync u_regs/u_req_sync u_ahb/u_ack_sync u_ahb/u_ready_sync}
set sync_stages {}
foreach name $sync_instances {
  dict set sync_stages $name {}
}

proc scan_sync_instance {inst_name sync_instances} {
  foreach name $sync_instances {
    set pattern "^[string map {/ {[./]}} $name]\[./\]"
    if {[regexp $pattern $inst_name]} {
      return $name
    }
  }
  return ""
}

# Gated clocks belong to the port ahead of their gate, so the trace walks back
# through clock gates (GCLK to CLK) and buffers. An inverter or any other cell
# on the way leaves the domain unknown.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx\w*_ASAP7} $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB\d)\w*_ASAP7} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flip-flops by domain
set domains {core_clk {} fab_clk {}}
set clock_ports {}
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^ICGx\w*_ASAP7} $master]} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    utl::error FLW 960 "[$inst getName] ($master) has a scan enable but is no scan flip-flop"
  }
  incr flop_count

  set sync [scan_sync_instance [$inst getName] $sync_instances]
  if {$sync ne ""} {
    dict lappend sync_stages $sync $inst
    continue
  }

  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 961 "[$inst getName] has no clock net"
  }
  set net_name [$clock_net getName]
  if {![dict exists $clock_ports $net_name]} {
    dict set clock_ports $net_name [scan_clock_port $clock_net]
  }
  set port [dict get $clock_ports $net_name]
  if {![dict exists $domains $port]} {
    utl::error FLW 962 "clock of [$inst getName] (net $net_name) traces to no clock port, but to '$port'"
  }
  dict lappend domains $port [list $inst {*}[scan_centre $inst]]
}

# Every stage takes its own D on SI as well. It then synchronizes the same way
# whatever scan_en is, and each stage but the last still feeds only the next.
# Holding SI at the stage's own QN, as the swap left it, would make a stage
# feed itself.
set sync_count 0
foreach name $sync_instances {
  set stages [dict get $sync_stages $name]
  if {[llength $stages] < 2} {
    utl::error FLW 963 "synchronizer $name has [llength $stages] flip-flops, expected its stages"
  }
  foreach inst $stages {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      utl::error FLW 964 "synchronizer stage [$inst getName] has no D net"
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $data
    incr sync_count
  }
}

# The chains run through vertical stripes of equal flip-flop count, west to
# east. Inside a stripe the chain snakes down and up an even number of
# columns, so that it starts and ends at the north end near the scan pins. The
# column count with the shortest snake wins, since the flops are not spread
# evenly around the macros.
proc scan_columns {by_x columns} {
  set count [llength $by_x]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 2 [lrange $by_x $first $last]]
  }
  return $order
}

proc scan_length {order} {
  set length 0
  set previous [lindex $order 0]
  foreach flop $order {
    incr length [expr {abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    set previous $flop
  }
  return $length
}

proc scan_snake {flops pin_in pin_out} {
  if {![llength $flops]} {
    return {}
  }
  set by_x [lsort -integer -index 1 $flops]
  set best {}
  for {set columns 2} {$columns <= min(64, [llength $flops] + 1)} {incr columns 2} {
    set order [scan_columns $by_x $columns]
    set length [scan_length $order]
    if {![llength $best] || $length < $shortest} {
      set best $order
      set shortest $length
    }
  }

  # start in the column nearer scan_in when that saves wire
  set west [lindex $best 0 1]
  set east [lindex $best end 1]
  if {abs($pin_in - $east) + abs($pin_out - $west) < abs($pin_in - $west) + abs($pin_out - $east)} {
    set best [lreverse $best]
  }
  return $best
}

proc scan_pin_x {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set core_flops [lsort -integer -index 1 [dict get $domains core_clk]]
set core_count [llength $core_flops]
set chains {}
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set last [expr {($chain + 1) * $core_count / $core_chains}]
  set stripe [lrange $core_flops $first [expr {$last - 1}]]
  set first $last
  dict set chains $chain [list core_clk [scan_snake $stripe \
    [scan_pin_x $block "scan_in\[$chain\]"] [scan_pin_x $block "scan_out\[$chain\]"]]]
}
dict set chains $fab_chain [list fab_clk [scan_snake [dict get $domains fab_clk] \
  [scan_pin_x $block "scan_in\[$fab_chain\]"] [scan_pin_x $block "scan_out\[$fab_chain\]"]]]

# stitch
proc scan_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [scan_centre [$iterm getInst]] x y
  }
  return [list $x $y]
}

set total_wire 0.0
set chained 0
set report {}
dict for {chain entry} $chains {
  lassign $entry clock flops
  if {![llength $flops]} {
    utl::error FLW 965 "scan chain $chain on $clock has no flip-flops"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 966 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set source [$scan_in getNet]
  if {$source eq "NULL" || [llength [$source getITerms]]} {
    utl::error FLW 967 "scan_in\[$chain\] has no net of its own or already has loads"
  }
  set box [$scan_in getBBox]
  set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set wire 0
  set names {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    lassign [scan_pin_xy $scan_input] x y
    set wire [expr {$wire + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
    set output [$inst findITerm QN]
    set source [$output getNet]
    set from [scan_pin_xy $output]
    lappend names [$inst getName]
  }

  # The port's net holds only the tie cell that synthesis built for the
  # constant. The cell goes, and the port moves onto the last QN net.
  set tied [$scan_out getNet]
  foreach iterm [$tied getITerms] {
    if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 968 "scan_out\[$chain\] net [$tied getName] holds [[$iterm getInst] getName], not only its tie cell"
    }
  }
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  $scan_out connect $source
  odb::dbNet_destroy $tied
  set box [$scan_out getBBox]
  set wire [expr {$wire + abs(([$box xMin] + [$box xMax]) / 2 - [lindex $from 0]) \
    + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $from 1])}]

  set wire [expr {$wire / $dbu}]
  set total_wire [expr {$total_wire + $wire}]
  incr chained [llength $flops]
  utl::info FLW 970 [format "scan chain %2d on %-8s %5d flip-flops, %8.1f um" \
    $chain $clock [llength $flops] $wire]
  lappend report [list $chain $clock [llength $flops] $names]
}

if {$chained + $sync_count != $flop_count} {
  utl::error FLW 969 "$flop_count scan flip-flops, but $chained chained and $sync_count in synchronizers"
}
utl::info FLW 971 [format "%d flip-flops in %d chains, %d synchronizer stages left out, %.0f um of scan wire by Manhattan estimate" \
  $chained [dict size $chains] $sync_count $total_wire]

# chain list
if {[info exists ::env(RFE_SCAN_CHAINS)]} {
  set path $::env(RFE_SCAN_CHAINS)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set path [file join $::env(RESULTS_DIR) scan_chains.txt]
} else {
  set path scan_chains.txt
}
set out [open $path w]
puts $out "# scan chains of [$block getName], written by flow/scan_stitch.tcl"
puts $out "# chain <index> <clock> <length>, then its flip-flops from scan_in to scan_out"
foreach entry $report {
  lassign $entry chain clock length names
  puts $out "chain $chain $clock $length"
  puts $out [join $names "\n"]
}
close $out
utl::info FLW 972 "scan chain list written to $path"
