SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/lecce_rfe.toml

.PHONY: all ci ci-function ci-flow model-test vectors bench mutants early lock signoff release own-checks integration-figures rtl-alone

all: ci

model-test:
	$(PYTHON) -m pytest tests/model -q

vectors:
	$(PYTHON) tests/gen_cases.py

lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RFE_RESULTS)/3_place.odb --out build/signoff/early

# The whole sign-off: the flow to GDS, the command, then the checks of what it
# does not measure. A failing step does not stop the later ones, and the
# summary gives each result.
SIGNOFF_OUT ?= build/signoff/full
OWN_CHECKS = check-floorplan check-floorplan-bad check-clock-final check-clock-bad check-vt check-vt-bad \
  reset-sim reset-sim-bad scan-shift scan-shift-bad check-views check-views-bad

# The own checks follow the command on the same final database, and the
# summary follows them. The command's rtl check failed within the whole runs
# r12, r13 and r15 after a second, optimised reading of the RTL, while it
# passed alone on the same databases; in run r16 it passed within the whole
# run. Running the own checks beside the command (r12) or after it (r13)
# made no difference.
signoff: finish
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT).status
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) -D run=$(RFE_FLOW_WORK) -j 8 --record --out $(SIGNOFF_OUT) \
	  2>&1 | tee $(SIGNOFF_OUT).log; echo $$? > $(SIGNOFF_OUT).status
	scripts/own_checks.sh --run $(SIGNOFF_OUT) $(OWN_CHECKS) > $(SIGNOFF_OUT).own.log 2>&1
	scripts/own_checks.sh --summary $(SIGNOFF_OUT) $(OWN_CHECKS)

# The command's rtl check alone on the final database, in a folder of its own
# (runs r12, r13 and r15 needed it: see their run records).
rtl-alone:
	signoff run $(SIGNOFF_CONFIG) -D run=$(RFE_FLOW_WORK) --only rtl -j 8 --out build/signoff/rtl-alone

own-checks:
	scripts/own_checks.sh $(SIGNOFF_OUT) $(OWN_CHECKS)

# The release bars on the layout that make signoff built and recorded; it
# rebuilds nothing, and its figures are held to runs/signoff.csv.
release:
	mkdir -p build/signoff
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) -D run=$(RFE_FLOW_WORK) -j 8 --release --out build/signoff/release \
	  2>&1 | tee build/signoff/release.log

# the figures of doc/integration.rst from a finished make signoff
integration-figures:
	$(PYTHON) scripts/integration_figures.py --flow $(RFE_FLOW_WORK) --signoff $(SIGNOFF_OUT) --own $(SIGNOFF_OUT).own

# the landing test: function checks, then the flow through placement with its own checks
ci: ci-function ci-flow

ci-function: model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 12 --out build/signoff/ci

ci-flow: place check-place early check-floorplan check-floorplan-bad scan-stitch-bad

include flow/flow.mk
include flow/checks.mk
include flow/scan.mk
include flow/views.mk
