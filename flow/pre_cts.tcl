# The tree builder would give the SRAMs a tree of their own, which arrives well
# ahead of the registers that they talk to. Their clock pins are taken off the
# clock net here and hung on the register tree's leaf nets after the build.
global rfe_macro_clocks
set rfe_macro_clocks {}
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "[$inst getName] has no clock net"
  }
  lappend rfe_macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}

utl::info FLW 951 "[llength $rfe_macro_clocks] macro clock pins taken off the clock nets"

# gate copies next to their registers
source [file join $::env(RFE_FLOW) cts_gates.tcl]
source [file join $::env(RFE_FLOW) cts_clone.tcl]
rfe_clone_gates core_clk

# the copies and moved gates sit on top of other cells until legalised
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
