source [file join $::env(RFE_FLOW) grt_layers.tcl]

# Run r7's sign-off, on extracted parasitics, missed setup by 20 ps on a
# path that this stage read at -8 ps, and slew by up to 5 ps on nets behind
# buffers (0.3252 ns against 0.32). This stage's repairs, its own and those
# of flow/post_global_route.tcl, therefore aim 20 ps inside setup and 50 ps
# inside the slew limit: with 30 ps (run r8b) three pins that this stage held
# under 0.29 ns still read 0.325 to 0.327 ns after extraction, 12% more. Hold keeps the flow's 10 ps: with 20 ps (run r8a)
# the repair found 9,851 endpoints short instead of 631 and stopped
# converging on the u_tone_out registers, whose setup leaves no room.
set ::env(SETUP_SLACK_MARGIN) 20
set_max_transition 270 [current_design]

# No net of more than 64 loads from this stage on. Run r12 missed slew at FF by
# up to 12 ps on the far loads of one buffer's 72-load net in u_fft, through
# 2.8 kOhm of M2 and M3 wire and via stacks, whose resistance the estimates
# undercount; no net of 64 loads or fewer read over 280.5 ps there. Set in
# the constraints from placement on (trial f1), the limit changed placement
# and the tree stage left a gated leaf of u_regs 107 ps late (trial t14), so
# it starts here, after the tree (run record "Clock detours at the memory
# columns and the slew of wide nets").
set_max_fanout 64 [current_design]

# Repair after global routing legalizes its buffers with the placer's default
# reach of 500 sites and 100 rows. In run r5 one of 723 hold buffers, for the
# SRAM data inputs whose pins line the macros' edges, found no free site within
# that reach and the stage stopped (DPL-0036). The stage's own calls get a
# reach of 108 um each way (2,000 sites, 400 rows); a call that names its
# reach keeps it.
if {[info commands ::rfe_detailed_placement] eq ""} {
  rename ::detailed_placement ::rfe_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {108 108}
    }
    return [::rfe_detailed_placement {*}$args]
  }
}

# scan port buffers, placed before the router first sees the nets
source [file join $::env(RFE_FLOW) port_buffers.tcl]
set port_buffers [rfe_port_buffers BUFx4_ASAP7_75t_L]
utl::info FLW 1064 "$port_buffers scan ports buffered"
global_connect
if {$port_buffers > 0} {
  detailed_placement
  check_placement -verbose
}
