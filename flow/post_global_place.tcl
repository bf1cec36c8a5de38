# After global placement (POST_GLOBAL_PLACE_TCL).
#
# buffer_ports, earlier in the same step, takes the master that
# BUFFER_PORTS_ARGS names (flow/config.mk). Without a name it took the hold
# cell HB3xp67 for 788 of the 805 port buffers of run r7, since the hold
# cells are left free for hold repair, and later repairs took some down to
# HB1xp67: run r8b's sign-off found the ahb_hrdata outputs at up to
# 0.3394 ns of slew behind them. The port buffers are kept at their master
# from here on; nets on either side stay free for repair.

source [file join $::env(RFE_FLOW) connect_supplies.tcl]

set rfe_port_buffer_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr rfe_port_buffer_count
    }
  }
}
utl::info FLW 1071 "$rfe_port_buffer_count port buffers kept at their master"
