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
