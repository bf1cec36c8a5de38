# Buffers between the scan ports and their flip-flops. The chains are
# stitched after the tree (flow/scan_restitch.tcl), long after the flow
# buffered the ports, and run r5's sign-off found 8 scan ports wired
# straight to flip-flops. Sourced by flow/pre_global_route.tcl, before the
# first global route: nets made through odb after it are unknown to the
# global router, whose incremental update then crashed in a trial.

# The scan ports take a buffer each when the port's net reaches anything but
# one buffer; the sign-off command asks for a buffer between each port and
# its logic. Inputs get a buffer driving all former loads, outputs a buffer
# between the last flip-flop and the port.
proc rfe_port_buffers {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1060 "no master $master_name for the port buffers"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_* $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 1061 "port $name has no net"
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
      set master_of [[[lindex $iterms 0] getInst] getMaster]
      if {[string match BUF* [$master_of getName]] || [string match HB* [$master_of getName]]} {
        continue
      }
    }
    # the buffer stands at the port's pin
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $master port_buf_scan_$count]
    set inner [odb::dbNet_create $block port_net_scan_$count]
    incr count
    if {[$bterm getIoType] eq "INPUT"} {
      # port -> buffer -> former loads
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # former driver and loads -> buffer -> port
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 1062 "port $name: buffer [$buffer getName] ([$bterm getIoType])"
  }
  return $count
}

