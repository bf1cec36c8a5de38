# Registers that share an enable get an integrated clock gate just ahead of
# flip-flop mapping, where the stock script has no hook. Yosys leaves a Tcl
# command in place when it imports its own commands, so this procedure stands
# in for dfflibmap in the stock script. SE is tied low here and moved to
# test_mode with the scan swap, so that shift mode opens every gate.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
