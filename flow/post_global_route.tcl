# After the repairs of the global-routing step (POST_GLOBAL_ROUTE_TCL).
#
# Run r5's sign-off found 233 pins over the slew limit, most behind one
# BUFx8 that drove 104 loads in u_regs with 124 fF at 0.62 ns (run record
# "Run e1"). The stage's slew repair runs before its timing repair, which
# changed that net and was not followed by another slew check. Here slew and
# capacitance are repaired once more, against the stage's tighter slew limit
# (flow/pre_global_route.tcl), before the router sees the nets. The order
# follows the stage's own repairs: repair, then legalize and route the
# changed nets incrementally, then estimate again.

log_cmd repair_design -cap_margin 20
global_connect
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hook.rpt
log_cmd estimate_parasitics -global_routing

# The new buffers sharpen edges and shorten paths: in a trial on run r6's
# global-route database, this repair took hold from -12.9 ps to -31.3 ps,
# and in run r7 setup from +0.2 ps to -8.1 ps. Setup and hold are repaired
# again at the stage's margins.
repair_timing_helper
global_connect
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold.rpt
log_cmd estimate_parasitics -global_routing

# Output ports driven by a hold cell. Repair sizes port buffers down to the
# hold cells, which are left free for hold repair: run r8b's sign-off found
# the ahb_hrdata outputs at up to 0.3394 ns of slew behind HB1xp67. Marking
# the buffers do-not-touch stopped repair (RSZ-3009 in run r9, RSZ-3006 in
# run r10), so they are taken back to BUFx4 here, after the last timing
# repair. In run r7 the outputs kept at least 57 ps of hold slack, more than
# a hold cell's delay over a BUFx4.
set rfe_port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$rfe_port_master eq "NULL"} {
  utl::error FLW 1076 "no master BUFx4_ASAP7_75t_L for the output ports"
}
set rfe_port_swaps 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match HB* [[$inst getMaster] getName]]} {
      if {![$inst swapMaster $rfe_port_master]} {
        utl::error FLW 1077 "[$inst getName] could not take BUFx4_ASAP7_75t_L"
      }
      incr rfe_port_swaps
    }
  }
}
utl::info FLW 1075 "$rfe_port_swaps output ports taken from a hold cell to BUFx4"

# The hold buffers of that repair can drive long nets: run r7's worst slew
# pin at sign-off (u_lb3/_099_/B, 0.3252 ns) sat behind one (HB4xp67), and
# run k1 left 8 nets over this stage's 270 ps after it. Slew and capacitance
# are repaired once more, last.
log_cmd repair_design -cap_margin 20
global_connect
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_slew.rpt
check_placement -verbose
log_cmd estimate_parasitics -global_routing
utl::info FLW 1063 "after the global-routing step: setup [format %.2f [sta::worst_slack -max]] ps, hold [format %.2f [sta::worst_slack -min]] ps, slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
