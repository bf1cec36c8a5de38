# After global placement (POST_GLOBAL_PLACE_TCL).
#
# buffer_ports, earlier in the same step, takes the master that
# BUFFER_PORTS_ARGS names (flow/config.mk). Without a name it took the hold
# cell HB3xp67 for 788 of the 805 port buffers of run r7, since the hold
# cells are left free for hold repair, and setup repair later sized some of
# the output buffers down to HB1xp67: run r8b's sign-off found the
# ahb_hrdata outputs at up to 0.3394 ns of slew behind them. The output
# buffers are kept at their master from here on. The input buffers stay
# free: marked too, they left hold repair no load to buffer on the port's
# net (RSZ-3009 at pt_in_data[190] in the tree stage of run r9).

source [file join $::env(RFE_FLOW) connect_supplies.tcl]

set rfe_port_buffer_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^output[0-9]+$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr rfe_port_buffer_count
    }
  }
}
utl::info FLW 1071 "$rfe_port_buffer_count output port buffers kept at their master"
