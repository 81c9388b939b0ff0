# shift simulation of the scan chains on the gate-level netlist

SHELL := /bin/bash
SCAN_NETLIST ?= build/pnr/final.v
SCAN_CHAINS ?= build/pnr/scan_chains.txt
SCAN_SIM_DIR ?= build/scan_sim
SCAN_SIM_CUT_CHAIN ?= 3
scan_sim := python3 scripts/scan_sim/scan_sim.py --threads 4 --chains $(SCAN_CHAINS)

.PHONY: scan-sim scan-sim-bad scan-sim-netlist

scan-sim:
	mkdir -p $(SCAN_SIM_DIR)
	set -o pipefail; $(scan_sim) --netlist $(SCAN_NETLIST) --work $(SCAN_SIM_DIR)/good 2>&1 | tee $(SCAN_SIM_DIR)/good.log

# one flop bypassed in the middle of a chain: only that chain may fail, on its length
scan-sim-bad:
	mkdir -p $(SCAN_SIM_DIR)/bad
	python3 scripts/scan_sim/cut_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --chain $(SCAN_SIM_CUT_CHAIN) --out $(SCAN_SIM_DIR)/bad/netlist.v
	set -o pipefail; $(scan_sim) --netlist $(SCAN_SIM_DIR)/bad/netlist.v --work $(SCAN_SIM_DIR)/bad 2>&1 \
	  | tee $(SCAN_SIM_DIR)/bad.log; status=$$?; log=$(SCAN_SIM_DIR)/bad.log; \
	if [ $$status -eq 1 ] && grep -q '^SCAN SIM FAIL$$' $$log \
	    && grep -q '^chain $(SCAN_SIM_CUT_CHAIN): .* FAIL$$' $$log \
	    && [ $$(grep -c '^chain [0-9]*: .* PASS$$' $$log) -eq 7 ]; then \
	  echo "scan-sim-bad: chain $(SCAN_SIM_CUT_CHAIN) failed as expected, the others passed"; \
	else \
	  echo "scan-sim-bad: the cut chain was not caught as expected (exit $$status)"; exit 1; \
	fi

# a netlist without physical-only cells from a stitched database
scan-sim-netlist:
	test -n "$(SCAN_ODB)"
	mkdir -p $(dir $(SCAN_NETLIST))
	export SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_NETLIST); \
	  openroad -no_init -exit -threads 4 scripts/scan_sim/write_netlist.tcl
