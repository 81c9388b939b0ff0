# snowfinch_mce: cases, bench, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/snowfinch_mce.toml

.PHONY: all cases model-test bench mutants ci

all: place

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants

include flow/flow.mk

# continuous integration: function checks, flow through global placement, early sign-off, floorplan rules
ci: model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff_ci
	$(MAKE) flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j 8 --out build/signoff_early
