# Chains 0 to 14 run on core_clk and chain 15 on fab_clk. The shift budgets are
# 2000 ps of the 5000 ps shift clock. The flow and the functional mode keep the
# same share of their own clocks (40%).
set scan_core_budget [dict get {func 356 flow 356 shift 2000} $rfe_mode]
set scan_fab_budget [dict get {func 1600 flow 1600 shift 2000} $rfe_mode]

# core chains
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$rfe_core -max $scan_core_budget $scan_core_in
set_input_delay {*}$rfe_core -min 0 $scan_core_in
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$rfe_core -max $scan_core_budget $scan_core_out
set_output_delay {*}$rfe_core -min 0 $scan_core_out

# A chain's last flip-flop drives scan_out in every mode, but only the tester
# samples it, in shift. Outside shift mode the setup check on these outputs
# is taken off, so that the flow does not buffer a port nothing reads.
if {$rfe_mode ne "shift"} {
  set_false_path -setup -to [get_ports scan_out*]
}

# fabric chain
set_input_delay {*}$rfe_fab -max $scan_fab_budget [get_ports {scan_in[15]}]
set_input_delay {*}$rfe_fab -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$rfe_fab -max $scan_fab_budget [get_ports {scan_out[15]}]
set_output_delay {*}$rfe_fab -min 0 [get_ports {scan_out[15]}]

# Test controls are budgeted against core_clk alone. Their paths into the fabric
# domain then fall under the core to fab bound, which keeps a fab_clk budget from
# turning every path into the core into a crossing.
set test_controls [get_ports scan_en]
if {$rfe_mode eq "flow"} {
  set test_controls [get_ports {scan_en test_mode}]
}
set_input_delay {*}$rfe_core -max $scan_core_budget $test_controls
set_input_delay {*}$rfe_core -min 0 $test_controls

# In the flow both controls are free. Each changes only between shift and
# capture, within a shift cycle of 5000 ps, so its spread to every scan flop,
# clock gate and reset mux is bounded at 3000 ps (the shift cycle less the
# 2000 ps shift budget) instead of a core cycle.
if {$rfe_mode eq "flow"} {
  set_max_delay 3000 -from $test_controls
}
