TOP_DIR   := $(abspath $(CURDIR)/../../..)
RTL_DIR   := $(TOP_DIR)/rtl
BUILD_DIR := $(TOP_DIR)/build/bus
RTL       := $(RTL_DIR)/rfe_sync.sv $(RTL_DIR)/rfe_ahb.sv $(RTL_DIR)/rfe_regs.sv $(RTL_DIR)/rfe_feq_ram.sv
BENCH     := $(CURDIR)/fakeram7_256x256.sv $(CURDIR)/feq_port_checker.sv $(CURDIR)/tb_bus.sv
LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBS      := AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122

.PHONY: all lint sim synth timing

all: lint sim synth

lint:
	verilator --lint-only -Wall --top-module rfe_ahb $(RTL_DIR)/rfe_sync.sv $(RTL_DIR)/rfe_ahb.sv
	verilator --lint-only -Wall --top-module rfe_regs $(RTL_DIR)/rfe_sync.sv $(RTL_DIR)/rfe_regs.sv

sim:
	mkdir -p $(BUILD_DIR)
	verilator --binary --timing --assert --timescale 1ps/1ps --output-split-cfuncs 0 --no-sched-zero-delay -j 4 --top-module tb_bus -Mdir $(BUILD_DIR)/obj $(RTL) $(BENCH)
	cd $(BUILD_DIR) && ./obj/Vtb_bus
	cd $(BUILD_DIR) && ./obj/Vtb_bus +core_period=9700
	cd $(BUILD_DIR) && ./obj/Vtb_bus +core_period=300

synth:
	mkdir -p $(BUILD_DIR)/lib
	for lib in $(LIBS); do zcat $(LIB_DIR)/asap7sc7p5t_$$lib.lib.gz > $(BUILD_DIR)/lib/asap7sc7p5t_$$lib.lib; done
	cp $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(BUILD_DIR)/lib/
	cd $(BUILD_DIR) && RTL_DIR=$(RTL_DIR) yosys -q -c $(CURDIR)/synth.tcl -l synth.log
	cat $(BUILD_DIR)/rfe_ahb.stat $(BUILD_DIR)/rfe_regs.stat

timing: synth
	cd $(BUILD_DIR) && openroad -threads 2 -exit $(CURDIR)/timing.tcl > timing.log
	grep -E "^(register to register|access window inputs|status inputs|probe lookup)$$|\((MET|VIOLATED)\)|worst slack" $(BUILD_DIR)/timing.log
