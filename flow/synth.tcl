# Registers that share an enable get an integrated clock gate just ahead of
# flip-flop mapping, where the stock script has no hook. Yosys leaves a Tcl
# command in place when it imports its own commands, so this procedure stands
# in for dfflibmap in the stock script. SE is tied low here and moved to
# test_mode with the scan swap, so that shift mode opens every gate.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  yosys dfflibmap {*}$args
}

# Register arrays are mapped to flip-flops word by word before the memory
# passes, which would otherwise join neighbouring words, drop constant bit
# columns and move the twiddle table's address register behind the table. A
# flop named after one bit of an array then holds another, and the netlist no
# longer lines up with the RTL register by register. FSM extraction stays off
# for the same reason, since it recodes a state register under its own name.
proc synth {args} {
  yosys proc
  yosys memory_collect
  yosys memory_map
  yosys synth -nofsm {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
