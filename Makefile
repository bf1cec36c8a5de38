SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/lecce_rfe.toml

.PHONY: all ci model-test vectors bench mutants early lock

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

-include flow/flow.mk
