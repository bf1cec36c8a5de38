ifndef FLOW_HOME
$(error FLOW_HOME is not set, so the kit's macro models cannot be found)
endif

REPO   := $(abspath ../../..)
RTL    := $(REPO)/rtl
BUILD  := $(REPO)/build/control
KIT    := $(FLOW_HOME)/platforms/asap7
MACROS := $(KIT)/verilog/fakeram7_2048x39.v $(KIT)/verilog/fakeram7_256x256.v
LIB    := $(KIT)/lib/NLDM
UNITS  := rfe_ingest rfe_lb_ram rfe_load rfe_tm_ram rfe_seq

SIM := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-lint -Wno-style -Wno-SPECIFYIGN

.PHONY: all lint ingest load seq synth

all: lint ingest load seq

lint:
	for unit in $(UNITS); do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN kit_models.vlt $(MACROS) $(RTL)/$$unit.sv --top-module $$unit || exit 1; \
	done

ingest:
	$(SIM) --top-module tb_ingest -Mdir $(BUILD)/obj_ingest $(RTL)/rfe_ingest.sv tb_ingest.sv
	$(BUILD)/obj_ingest/Vtb_ingest

load:
	$(SIM) --top-module tb_load -Mdir $(BUILD)/obj_load $(MACROS) \
	  $(RTL)/rfe_load.sv $(RTL)/rfe_lb_ram.sv $(RTL)/rfe_tm_ram.sv tb_load.sv
	$(BUILD)/obj_load/Vtb_load

seq:
	$(SIM) --top-module tb_seq -Mdir $(BUILD)/obj_seq $(RTL)/rfe_seq.sv tb_seq.sv
	$(BUILD)/obj_seq/Vtb_seq

# cell counts at the slow corner, LVT, without wires or buffering
synth:
	mkdir -p $(BUILD)
	for unit in $(UNITS); do \
	  yosys -q -l $(BUILD)/synth_$$unit.log -p " \
	    read_liberty -lib $(LIB)/fakeram7_2048x39.lib; \
	    read_liberty -lib $(LIB)/fakeram7_256x256.lib; \
	    read_slang $(RTL)/$$unit.sv --top $$unit; \
	    synth -top $$unit -flatten; \
	    dfflibmap -liberty $(LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *x1p* -dont_use SDF* -dont_use ICG*; \
	    abc -D 889 -liberty $(LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	      -liberty $(LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	      -liberty $(LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	      -liberty $(LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	      -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*; \
	    opt_clean; \
	    tee -o $(BUILD)/cells_$$unit.txt stat" > /dev/null || exit 1; \
	  echo "$$unit $$(grep -E '^ +[0-9]+ +cells$$' $(BUILD)/cells_$$unit.txt | awk '{print $$1}')"; \
	done
