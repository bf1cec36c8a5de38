yosys -import

set rtl $::env(RTL_DIR)
set kit $::env(KIT_DIR)
set sources [list $kit/verilog/fakeram7_256x256.sv $rtl/rfe_booth.sv $rtl/rfe_icg.sv $rtl/rfe_twiddle.sv \
  $rtl/rfe_split.sv $rtl/rfe_feq.sv $rtl/rfe_tone_out.sv $rtl/rfe_feq_ram.sv]

foreach top {rfe_split rfe_feq rfe_tone_out rfe_feq_ram} {
  design -reset
  read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  read_slang -I$rtl {*}$sources --top $top
  hierarchy -check -top $top
  chformal -remove
  synth -top $top
  tee -o stat_$top.txt stat
}
