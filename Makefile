SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/lecce_rfe.toml

.PHONY: all ci ci-function ci-flow model-test vectors bench mutants early lock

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

# the landing test: function checks, then the flow through placement with its own checks
ci: ci-function ci-flow

ci-function: model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 12 --out build/signoff/ci

ci-flow: place check-place early check-floorplan check-floorplan-bad

include flow/flow.mk
include flow/checks.mk
