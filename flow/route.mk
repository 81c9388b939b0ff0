# clock trees, routing and the finished layout, after placement

CTS_ODB := $(pnr_dir)/4_1_cts.odb
GRT_ODB := $(pnr_dir)/5_1_grt.odb
ROUTE_ODB := $(pnr_dir)/5_2_route.odb
ECO_ODB := $(pnr_dir)/5_3_eco.odb
FINAL_ODB := $(pnr_dir)/final.odb
FINAL_GDS := $(pnr_dir)/final.gds

.PHONY: cts grt route eco final gds

cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
final: $(FINAL_ODB) $(pnr_dir)/reports/route_paths.txt
gds: $(FINAL_GDS)

$(CTS_ODB): $(PLACE_ODB) $(call content,cts,flow/corners.tcl flow/cts.tcl flow/clock_balance.tcl flow/clock_gate_clones.tcl constraints/func.sdc)
	$(call run_stage,flow/cts.tcl,4_1_cts)

$(GRT_ODB): $(CTS_ODB) $(call content,global_route,flow/corners.tcl flow/global_route.tcl flow/clock_balance.tcl flow/clock_gate_clones.tcl)
	$(call run_stage,flow/global_route.tcl,5_1_global_route)

$(ROUTE_ODB): $(GRT_ODB) $(call content,detail_route,flow/detail_route.tcl)
	$(call run_stage,flow/detail_route.tcl,5_2_detail_route)

# the last timing misses, mended on the routed database
# in three sessions: the repair, which writes the database with the nets to route unwired; the routing of
# those nets on the whole block; the checks and timing report of the routed layout, which pass it on
$(ECO_ODB): $(ROUTE_ODB) $(call content,eco,flow/corners.tcl flow/eco.tcl flow/eco_checks.tcl flow/eco_markers.tcl flow/eco_check.tcl flow/eco_route.tcl flow/eco_report.tcl flow/eco_corner.drc constraints/func.sdc)
	$(call run_stage,flow/eco.tcl,5_3_eco)
	$(call run_stage,flow/eco_route.tcl,5_3_eco_route)
	$(call run_stage,flow/eco_report.tcl,5_3_eco_report)

# the database, DEF, netlist and GDS come from one session, on the routed database or, with FLOW_ECO=1,
# on the ECO stage's
FLOW_ECO ?= 1
FINISH_INPUT := $(if $(filter 1,$(FLOW_ECO)),$(ECO_ODB),$(ROUTE_ODB))
$(FINAL_ODB) $(FINAL_GDS) &: $(FINISH_INPUT) $(call content,finish,flow/corners.tcl flow/finish.tcl) \
  $(call setting,finish_input,$(FINISH_INPUT))
	export FLOW_FINISH_INPUT=$(FINISH_INPUT); $(call run_stage,flow/finish.tcl,6_finish)

$(pnr_dir)/reports/route_paths.txt: $(FINAL_ODB) $(call content,report_route,flow/report_route.tcl)
	export FLOW_IMAGE=$(abspath runs/route.png) FLOW_CONGESTION_IMAGE=$(abspath runs/route_congestion.png) \
	  QT_QPA_PLATFORM=offscreen; $(call run_stage,flow/report_route.tcl,6_report_route)

# clock tree, hold buffers and instance kinds of one database (flow/report_clock.tcl), for the run records
REPORT_ODB ?= $(FINAL_ODB)
REPORT_PARASITICS ?= $(pnr_dir)/views
REPORT_TAG ?= final
.PHONY: clock-report
clock-report:
	mkdir -p $(FLOW_BUILD)/reports
	REPORT_ODB=$(REPORT_ODB) REPORT_PARASITICS=$(REPORT_PARASITICS) REPORT_OUT=$(FLOW_BUILD)/reports/clock_$(REPORT_TAG).txt \
	  $(openroad) flow/report_clock.tcl > $(FLOW_BUILD)/reports/clock_$(REPORT_TAG).log 2>&1

# global-routing guides of the clock nets by layer, register and tree nets apart (scripts/reports/clock_guides.tcl)
.PHONY: clock-guides
clock-guides: $(GRT_ODB)
	mkdir -p $(FLOW_BUILD)/reports
	GUIDES_ODB=$(GRT_ODB) $(openroad) scripts/reports/clock_guides.tcl > $(FLOW_BUILD)/reports/clock_guides.log 2>&1
	grep -A12 '^clock guides by layer' $(FLOW_BUILD)/reports/clock_guides.log

# routed wire by layer, signal and clock nets apart (scripts/reports/wire_by_layer.py), for the run records
.PHONY: wire-report
wire-report: $(FINAL_ODB)
	mkdir -p $(FLOW_BUILD)/reports
	$${PYTHON_EXE:-python3} scripts/reports/wire_by_layer.py $(pnr_dir)/final.def > $(FLOW_BUILD)/reports/wire_$(REPORT_TAG).txt
	cat $(FLOW_BUILD)/reports/wire_$(REPORT_TAG).txt
