TOP_DIR   := $(abspath $(CURDIR)/../../..)
RTL_DIR   ?= $(TOP_DIR)/rtl
BUILD_DIR := $(TOP_DIR)/build/output2
ICG_MODEL := $(TOP_DIR)/build/common/ICGx2_ASAP7_75t_L.v
KIT_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_RAM   := $(KIT_DIR)/verilog/fakeram7_256x256.sv

.PHONY: all lint sim yosys probe synth formal

all: lint sim yosys synth formal

lint:
	verilator --lint-only -Wall -I$(RTL_DIR) lint.vlt $(RTL_DIR)/rfe_booth.sv $(RTL_DIR)/rfe_icg.sv \
	  $(ICG_MODEL) $(RTL_DIR)/rfe_twiddle.sv $(RTL_DIR)/rfe_split.sv --top-module rfe_split
	verilator --lint-only -Wall lint.vlt $(RTL_DIR)/rfe_booth.sv $(RTL_DIR)/rfe_icg.sv $(ICG_MODEL) \
	  $(RTL_DIR)/rfe_feq.sv --top-module rfe_feq
	verilator --lint-only -Wall $(RTL_DIR)/rfe_tone_out.sv --top-module rfe_tone_out
	verilator --lint-only -Wall lint.vlt $(KIT_RAM) $(RTL_DIR)/rfe_feq_ram.sv \
	  --top-module rfe_feq_ram

sim:
	python3 run.py

# the bench on the four modules as Yosys reads them, written back as Verilog
YOSYS_DIR    := $(BUILD_DIR)/yosys_read
YOSYS_PASSES := proc; flatten; opt_expr -mux_undef -mux_bool; opt_clean; opt_reduce -fine; \
  wreduce; opt_clean; pmuxtree; bwmuxmap
YOSYS_FILES  := $(RTL_DIR)/rfe_booth.sv $(RTL_DIR)/rfe_icg.sv $(RTL_DIR)/rfe_twiddle.sv \
  $(ICG_MODEL) fakeram7_256x256.sv

yosys:
	rm -rf $(YOSYS_DIR)
	mkdir -p $(YOSYS_DIR)
	cp $(RTL_DIR)/*.sv $(RTL_DIR)/*.svh $(YOSYS_DIR)
	for top in rfe_split rfe_feq rfe_tone_out rfe_feq_ram; do \
	  yosys -q -p "read_slang --top $$top --single-unit --compat vcs --ignore-timing \
	    --ignore-assertions -I$(RTL_DIR) $(RTL_DIR)/$$top.sv $(YOSYS_FILES) \
	    --blackboxed-module ICGx2_ASAP7_75t_L --blackboxed-module fakeram7_256x256; \
	    $(YOSYS_PASSES); write_verilog -noattr $(YOSYS_DIR)/$$top.sv" || exit 1; \
	done
	python3 run.py --rtl $(YOSYS_DIR)

probe:
	python3 probe.py

# skid buffer and hold register, proved for every input sequence; two tasks
# with the link term removed or replaced by tone_ready alone must fail
formal:
	mkdir -p $(BUILD_DIR)
	sby -f --prefix $(BUILD_DIR)/skid skid.sby

synth:
	mkdir -p $(BUILD_DIR)/synth
	cd $(BUILD_DIR)/synth && RTL_DIR=$(RTL_DIR) KIT_DIR=$(KIT_DIR) \
	  yosys -q -c $(CURDIR)/synth.tcl -l synth.log
	grep -E "^=== |cells$$" $(BUILD_DIR)/synth/stat_*.txt
