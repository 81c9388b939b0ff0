# synthesis through OpenROAD-flow-scripts, then the floorplan and placement scripts in flow/

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build
export FLOW_BUILD

flow_threads := 8
synth_dir := $(FLOW_BUILD)/flow/results/asap7/snowfinch_mce/base
pnr_dir := $(FLOW_BUILD)/pnr
flow_logs := $(pnr_dir)/logs

SYNTH_ODB := $(synth_dir)/1_synth.odb
FLAT_NETLIST := $(pnr_dir)/1_synth_flat.v
FLOORPLAN_ODB := $(pnr_dir)/2_2_pdn.odb
GLOBAL_PLACE_ODB := $(pnr_dir)/3_1_global_place.odb
PLACE_ODB := $(pnr_dir)/3_3_place.odb

# the database that CI's early sign-off run reads
PLACED_ODB := $(GLOBAL_PLACE_ODB)

ifneq ($(wildcard design.json),)
  flow_rtl := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
else
  flow_rtl := $(wildcard rtl/*.sv)
endif

# the platform's own list, plus DFFHQx4, which has no scan twin
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)/flow) NUM_CORES=$(flow_threads) DONT_USE_CELLS='$(flow_dont_use)'
openroad := openroad -no_init -exit -threads $(flow_threads)
run_stage = set -o pipefail; mkdir -p $(flow_logs); $(openroad) $(1) 2>&1 | tee $(flow_logs)/$(2).log

# a stage reruns when the content of its scripts and sources changes, not their dates: each rule
# depends on a stamp that is rewritten only when the hash of those files differs from the one it holds
stamp_dir := $(FLOW_BUILD)/stamps
content = $(shell mkdir -p $(stamp_dir); stamp=$(stamp_dir)/$(1); hash=$$(cat $(2) | sha256sum | cut -c1-64); \
  [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] || echo $$hash > $$stamp; echo $$stamp)
# the same for a make setting that picks a stage's input
setting = $(shell mkdir -p $(stamp_dir); stamp=$(stamp_dir)/$(1); \
  [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$(2)" ] || echo "$(2)" > $$stamp; echo $$stamp)

.PHONY: synth floorplan place power-sources flow-ci floorplan-check floorplan-check-swapped floorplan-check-broken-chain

synth: $(FLAT_NETLIST)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB) $(pnr_dir)/reports/place_summary.txt floorplan-check

# synthesis
$(SYNTH_ODB): $(call content,synth,$(flow_rtl) $(wildcard design.json) flow/config.mk flow/synth_keep.tcl constraints/func.sdc)
	$(orfs) clean_synth
	$(orfs) synth

$(FLAT_NETLIST): $(SYNTH_ODB) $(call content,flatten,flow/flatten.tcl flow/report_synth.tcl)
	mkdir -p $(pnr_dir)
	FLOW_NETLIST=$(synth_dir)/1_2_yosys.v FLOW_FLAT_NETLIST=$@ FLOW_REGFILE_RECORD=$(pnr_dir)/regfile_instance.txt \
	  yosys -q -c flow/flatten.tcl
	$(call run_stage,flow/report_synth.tcl,1_report_synth)

# floorplan, macros, pins, taps and grid
$(pnr_dir)/2_1_floorplan.odb: $(FLAT_NETLIST) $(call content,floorplan,flow/setup.tcl flow/floorplan.tcl)
	$(call run_stage,flow/floorplan.tcl,2_1_floorplan)

$(FLOORPLAN_ODB): $(pnr_dir)/2_1_floorplan.odb $(call content,pdn,flow/pdn.tcl)
	$(call run_stage,flow/pdn.tcl,2_2_pdn)

# scan flops in place of plain ones, stitched after global placement
$(pnr_dir)/2_3_scan.odb: $(FLOORPLAN_ODB) $(call content,scan_swap,flow/scan_swap.tcl)
	$(call run_stage,flow/scan_swap.tcl,2_3_scan)

# sign-off feed points under the chip's M8 straps, committed as signoff/power_sources.toml
power-sources: $(FLOORPLAN_ODB)
	SOURCES_ODB=$(FLOORPLAN_ODB) $(openroad) scripts/power_sources.tcl

# placement
$(GLOBAL_PLACE_ODB): $(pnr_dir)/2_3_scan.odb $(call content,global_place,flow/global_place.tcl flow/clock_gate_clones.tcl flow/scan_stitch.tcl constraints/func.sdc)
	$(call run_stage,flow/global_place.tcl,3_1_global_place)

$(pnr_dir)/3_2_repair.odb: $(GLOBAL_PLACE_ODB) $(call content,repair,flow/repair_place.tcl)
	$(call run_stage,flow/repair_place.tcl,3_2_repair)

$(PLACE_ODB): $(pnr_dir)/3_2_repair.odb $(call content,detail_place,flow/detail_place.tcl)
	$(call run_stage,flow/detail_place.tcl,3_3_detail_place)

$(pnr_dir)/reports/place_summary.txt: $(PLACE_ODB) \
  $(call content,report_place,flow/report_place.tcl flow/place_image.tcl flow/unit_image.tcl)
	export FLOW_IMAGE=$(abspath runs/place.png) QT_QPA_PLATFORM=offscreen; $(call run_stage,flow/report_place.tcl,3_4_report_place)
	export FLOW_UNIT_IMAGE=$(abspath runs/place_units.png) FLOW_UNIT_IMAGE_ODB=$(PLACE_ODB) QT_QPA_PLATFORM=offscreen; \
	  $(call run_stage,flow/unit_image.tcl,3_4_unit_image)

# floorplan and scan targets held against a placed database
floorplan-check: | $(PLACE_ODB)
	CHECK_ODB=$(PLACE_ODB) $(openroad) scripts/floorplan_check.tcl

# the check must reject a database whose first two west pins trade places
floorplan-check-swapped: $(GLOBAL_PLACE_ODB)
	CHECK_ODB=$(GLOBAL_PLACE_ODB) CHECK_BAD_ODB=$(pnr_dir)/swapped_pins.odb $(openroad) scripts/swap_west_pins.tcl
	! CHECK_ODB=$(pnr_dir)/swapped_pins.odb CHECK_STAGE=global $(openroad) scripts/floorplan_check.tcl

# and one whose scan chain is cut at one flop
floorplan-check-broken-chain: $(GLOBAL_PLACE_ODB)
	CHECK_ODB=$(GLOBAL_PLACE_ODB) CHECK_BAD_ODB=$(pnr_dir)/broken_chain.odb $(openroad) scripts/break_scan_chain.tcl
	! CHECK_ODB=$(pnr_dir)/broken_chain.odb CHECK_STAGE=global $(openroad) scripts/floorplan_check.tcl

# continuous integration: through global placement, constraints and floorplan rules checked
flow-ci: $(GLOBAL_PLACE_ODB)
	export FLOW_MODE=func; $(call run_stage,flow/ci_checks.tcl,ci_checks_func)
	export FLOW_MODE=shift; $(call run_stage,flow/ci_checks.tcl,ci_checks_shift)
	CHECK_ODB=$(GLOBAL_PLACE_ODB) $(openroad) scripts/floorplan_check.tcl
	$(MAKE) --no-print-directory floorplan-check-swapped floorplan-check-broken-chain

include flow/route.mk
include flow/views.mk
