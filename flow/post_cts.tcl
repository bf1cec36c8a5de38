global rfe_macro_clocks
set block [ord::get_db_block]

# The builder puts a non-default rule (double width and spacing) on the upper
# nets of each of its trees, 933 clock nets in run r4. In router trials on a
# 60 um window of r4's tree database (run record "Router trials on windows of
# run r4"), those rules made the router's first pass 1.4 times slower; routed
# clock wires are extracted and timed like any other, so the nets route at
# the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 1050 "non-default rule taken off $ndr_nets clock nets"

# both halves of each tree taken from one point at the end of the port wire
source [file join $::env(RFE_FLOW) cts_root.tcl]
rfe_gather_root core_clk
rfe_gather_root fab_clk

source [file join $::env(RFE_FLOW) cts_gates.tcl]
source [file join $::env(RFE_FLOW) cts_clone.tcl]

# registers beyond a memory from their leaf buffer get a buffer of their own
rfe_split_leaves

rfe_hang_macros $rfe_macro_clocks

# gates by delay buffers only, since the copies sit next to their registers
source [file join $::env(RFE_FLOW) cts_balance.tcl]
source $::env(LAYER_PARASITICS_FILE)
rfe_balance_gates 15 40 0

# late leaf buffers on long feeds
rfe_feed_far core_clk 20 10

rfe_balance_leaves core_clk 15 5

# SRAMs 30 ps ahead of the registers, which covers most of their 50 ps of hold
foreach entry $rfe_macro_clocks {
  if {[lindex $entry 1] ne "core_clk"} {
    utl::error FLW 958 "[lindex $entry 0] is clocked from [lindex $entry 1], not core_clk"
  }
}
rfe_balance_macros core_clk 30 10 20

# 8 ps under the limit, for the repair and legalisation that follow
rfe_trim core_clk 72 4

# chains in the order of the tree's leaf nets, so that shift paths stay on one branch
source [file join $::env(RFE_FLOW) scan_restitch.tcl]

# buffers added here come without supply connections
global_connect

# port budgets follow the tree, so the constraints are read again with the
# mean arrival of the built tree
set ::clock_tree_built 1
source $::env(RFE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_clock_nets
repair_timing_helper
detailed_placement
check_placement -verbose
