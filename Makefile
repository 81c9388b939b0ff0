# snowfinch_mce: cases, bench, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/snowfinch_mce.toml
SIGNOFF_JOBS ?= 10
# --record renews runs/signoff.csv after a run whose figures are meant to move
SIGNOFF_FLAGS ?=

.PHONY: all cases model-test bench mutants ci own-checks signoff

all: final views

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants

include flow/flow.mk
include scripts/checks.mk
include scripts/scan_sim.mk

# the project's own checks of the finished layout: the hand-off views, every check of make checks, and the
# scan shift simulation with its cut chain; every part runs even when another fails, and a miss or a check
# that cannot run fails the target
own-checks:
	own=0; $(MAKE) --no-print-directory -j2 views || own=1; \
	$(MAKE) --no-print-directory -k -j2 checks || own=1; \
	$(MAKE) --no-print-directory scan-sim scan-sim-bad || own=1; \
	exit $$own

# the whole sign-off: the finished layout, then the sign-off command, which reads the layout alone, with the
# own checks beside it (they take about a fifth of the machine); the target fails if the command does not
# pass or if any own check misses or cannot run, and the own checks' log follows
signoff: final
	mkdir -p build/checks; status=0; \
	$(MAKE) --no-print-directory own-checks > build/checks/own_checks.log 2>&1 & \
	own_pid=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own_pid || status=1; \
	cat build/checks/own_checks.log; \
	exit $$status

# continuous integration: function checks, flow through global placement, early sign-off, floorplan rules
ci: model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci
	$(MAKE) flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j 8 --out build/signoff_early
