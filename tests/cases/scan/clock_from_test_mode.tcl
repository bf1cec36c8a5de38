# Bad input for flow/scan_stitch.tcl: the placed design with the clock pin of
# one core flip-flop moved onto the test_mode port's net. Its domain then
# traces to test_mode, which is no clock port, and the stitch must stop.
# Usage: RFE_SCAN_DB=PLACED_ODB RFE_SCAN_CHAINS=LIST openroad -exit clock_from_test_mode.tcl
read_db $::env(RFE_SCAN_DB)
set block [ord::get_db_block]

set flop NULL
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[$inst findITerm SI] ne "NULL" && $clock ne "NULL" && [$clock getNet] ne "NULL"
      && [[$clock getNet] getName] eq "core_clk" && ![string match *_sync/* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  error "no flip-flop on core_clk in $::env(RFE_SCAN_DB)"
}
$clock disconnect
$clock connect [[$block findBTerm test_mode] getNet]
puts "moved the clock of [$flop getName] onto test_mode"

source [file join [file dirname [info script]] .. .. .. flow scan_stitch.tcl]
