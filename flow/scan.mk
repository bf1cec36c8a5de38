# Scan shift simulation of the stitched netlist, included by the top Makefile
# after flow/flow.mk. The chain list is the one that flow/scan_stitch.tcl
# writes beside the results.

RFE_SCAN_WORK    ?= $(RFE_FLOW_WORK)/scan
RFE_SCAN_NETLIST ?= $(RFE_RESULTS)/6_final.v
RFE_SCAN_CHAINS  ?= $(RFE_RESULTS)/scan_chains.txt
RFE_SCAN_SHIFT    = $(RFE_ROOT)/scripts/scan/scan_shift.sh
RFE_SCAN_BAD      = $(RFE_SCAN_WORK)/swapped

.PHONY: scan-shift scan-shift-bad scan-stitch-bad

scan-shift:
	$(RFE_SCAN_SHIFT) $(RFE_SCAN_NETLIST) $(RFE_SCAN_CHAINS) $(RFE_SCAN_WORK)/shift

# the simulation must fail on a copy with two SI connections of chain 3 swapped, and for that reason
scan-shift-bad:
	mkdir -p $(RFE_SCAN_BAD)
	python3 $(RFE_ROOT)/tests/cases/scan/swap_scan_inputs.py $(RFE_SCAN_NETLIST) $(RFE_SCAN_CHAINS) \
	  $(RFE_SCAN_BAD)/swapped.v > $(RFE_SCAN_BAD)/expected.txt
	$(RFE_SCAN_SHIFT) $(RFE_SCAN_BAD)/swapped.v $(RFE_SCAN_CHAINS) $(RFE_SCAN_BAD) \
	  > $(RFE_SCAN_BAD)/shift.txt; status=$$?; cat $(RFE_SCAN_BAD)/shift.txt; test $$status -eq 1
	grep -F -f $(RFE_SCAN_BAD)/expected.txt $(RFE_SCAN_BAD)/shift.txt

# the stitch must stop on a copy whose flip-flop is clocked from test_mode, and for that reason
scan-stitch-bad:
	mkdir -p $(RFE_SCAN_WORK)/clock
	RFE_SCAN_DB=$(RFE_RESULTS)/3_4_place_resized.odb RFE_SCAN_CHAINS=$(RFE_SCAN_WORK)/clock/scan_chains.txt \
	  openroad -exit -no_splash -threads 4 $(RFE_ROOT)/tests/cases/scan/clock_from_test_mode.tcl \
	  > $(RFE_SCAN_WORK)/clock/stitch.txt 2>&1; status=$$?; cat $(RFE_SCAN_WORK)/clock/stitch.txt; test $$status -ne 0
	grep "FLW-0962.* traces to no clock port, but to 'test_mode'" $(RFE_SCAN_WORK)/clock/stitch.txt
