yosys -import

set rtl $::env(RTL_DIR)
set flops lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# abc fails to merge the libraries when the two-class INVBUF one comes first
set gate_args {}
foreach lib [lsort [glob lib/asap7sc7p5t_*.lib]] {
  if {$lib ne $flops} {
    lappend gate_args -liberty $lib
  }
}

foreach {top period} {rfe_ahb 4000 rfe_regs 889} {
  yosys design -reset
  yosys read_slang $rtl/rfe_sync.sv $rtl/$top.sv --top $top
  yosys chformal -remove
  yosys synth -top $top -flatten
  yosys dfflibmap -liberty $flops -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*
  yosys abc -D $period {*}$gate_args -dont_use *x1p* -dont_use *xp*
  yosys opt_clean -purge
  yosys tee -o $top.stat stat {*}$gate_args -liberty $flops
  yosys write_verilog -noattr -noexpr $top.netlist.v
}
