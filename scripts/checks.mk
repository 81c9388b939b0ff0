# own checks beside the sign-off command, results in build/checks/

CHECKS_ODB ?= build/pnr/final.odb
CHECKS_PLACED_ODB ?= build/pnr/3_3_place.odb

checks_openroad := scripts/checks/openroad_check.sh

# a fault run must end in a verdict with the given exit code: 1 for a miss, 2 for a check that cannot run
expect_exit = status=0; $(2) || status=$$?; \
  if [ $$status -ne $(1) ]; then echo "FAIL   expected exit $(1), got $$status"; exit 1; fi

.PHONY: checks fourstate fourstate-elaborated layout-figures clock-tree regfile-ports
.PHONY: checks-bad fourstate-bad layout-figures-bad clock-tree-bad regfile-ports-bad own-checks-bad

checks: fourstate fourstate-elaborated layout-figures clock-tree regfile-ports column-check
own_check_results := fourstate fourstate_elaborated layout_figures clock_tree regfile_ports column_check column_route

checks-bad: fourstate-bad layout-figures-bad clock-tree-bad regfile-ports-bad column-check-bad

# four-state simulation
fourstate:
	tclsh scripts/checks/fourstate.tcl

fourstate-elaborated:
	tclsh scripts/checks/fourstate.tcl --source elaborated

fourstate-bad:
	$(call expect_exit,1,tclsh scripts/checks/fourstate.tcl --source elaborated --fault no_core_reset)
	$(call expect_exit,1,tclsh scripts/checks/fourstate.tcl --source elaborated --fault x_valid)

# layout figures and clock arrivals
layout-figures:
	$(checks_openroad) scripts/checks/layout_figures.tcl $(CHECKS_ODB)

clock-tree:
	$(checks_openroad) scripts/checks/clock_tree.tcl $(CHECKS_ODB)

# the first two west pins trade places
layout-figures-bad:
	mkdir -p build/checks
	CHECK_ODB=$(CHECKS_PLACED_ODB) CHECK_BAD_ODB=build/checks/swapped_west_pins.odb \
	  openroad -no_init -exit -threads 4 scripts/swap_west_pins.tcl > build/checks/swapped_west_pins.log 2>&1
	$(call expect_exit,1,CHECK_RESULT_NAME=layout_figures_bad scripts/checks/openroad_check.sh \
	  scripts/checks/layout_figures.tcl build/checks/swapped_west_pins.odb)
	grep -q '^west_pin_order .* MISS$$' build/checks/layout_figures_bad.txt

# the first two west pins trade places on the finished layout: that one miss fails the whole own-check run of
# make signoff, and no other check misses
own-checks-bad:
	mkdir -p build/checks
	CHECK_ODB=$(CHECKS_ODB) CHECK_BAD_ODB=build/checks/final_swapped_west_pins.odb \
	  openroad -no_init -exit -threads 4 scripts/swap_west_pins.tcl > build/checks/final_swapped_west_pins.log 2>&1
	$(call expect_exit,2,$(MAKE) --no-print-directory own-checks CHECKS_ODB=build/checks/final_swapped_west_pins.odb \
	  > build/checks/own_checks_bad.log 2>&1)
	grep -q '^west_pin_order .* MISS$$' build/checks/layout_figures.txt
	[ $$(cat $(addprefix build/checks/,$(addsuffix .txt,$(own_check_results))) | grep -c ' MISS$$') -eq 1 ]

# parasitics that cannot be read, then a tree whose most loaded clock buffer is the weakest one
CHECKS_CTS_ODB ?= build/pnr/4_1_cts.odb
clock-tree-bad:
	mkdir -p build/checks/unreadable_views
	for corner in slow fast typical; do echo "not a SPEF file" > build/checks/unreadable_views/snowfinch_mce_$$corner.spef; done
	$(call expect_exit,2,CHECK_RESULT_NAME=clock_tree_bad CHECK_SPEF_DIR=build/checks/unreadable_views \
	  scripts/checks/openroad_check.sh scripts/checks/clock_tree.tcl $(CHECKS_PLACED_ODB))
	mkdir -p build/checks/no_views
	CHECK_ODB=$(CHECKS_CTS_ODB) CHECK_BAD_ODB=build/checks/weak_clock_buffer.odb \
	  openroad -no_init -exit -threads 4 scripts/weaken_clock_buffer.tcl > build/checks/weak_clock_buffer.log 2>&1
	$(call expect_exit,1,CHECK_RESULT_NAME=clock_tree_weak_buffer CHECK_SPEF_DIR=build/checks/no_views \
	  scripts/checks/openroad_check.sh scripts/checks/clock_tree.tcl build/checks/weak_clock_buffer.odb)
	grep -q '^clock_slew_tree_pins_over_typical .* MISS$$' build/checks/clock_tree_weak_buffer.txt

# worst slack through each register file port, by mode and corner
regfile-ports:
	$(checks_openroad) scripts/checks/regfile_ports.tcl $(CHECKS_ODB)

# parasitics that are missing, then parasitics that cannot be read
regfile-ports-bad:
	rm -rf build/checks/regfile_ports_views
	mkdir -p build/checks/regfile_ports_views
	$(call expect_exit,2,CHECK_RESULT_NAME=regfile_ports_bad CHECK_ESTIMATE_PARASITICS=0 \
	  CHECK_SPEF_DIR=build/checks/regfile_ports_views \
	  scripts/checks/openroad_check.sh scripts/checks/regfile_ports.tcl $(CHECKS_PLACED_ODB))
	grep -q '^regfile_ports_slow - - FAIL$$' build/checks/regfile_ports_bad.txt
	for corner in slow fast typical; do echo "not a SPEF file" > build/checks/regfile_ports_views/snowfinch_mce_$$corner.spef; done
	$(call expect_exit,2,CHECK_RESULT_NAME=regfile_ports_bad CHECK_ESTIMATE_PARASITICS=0 \
	  CHECK_SPEF_DIR=build/checks/regfile_ports_views \
	  scripts/checks/openroad_check.sh scripts/checks/regfile_ports.tcl $(CHECKS_PLACED_ODB))
	grep -q '^regfile_ports_func_slow - - FAIL$$' build/checks/regfile_ports_bad.txt

# 64 slices in one column, from the hand-off views
# The column's pitch is the slice and a routing channel, twelve periods of the chip's M8 grid.
# Release 1.0 abutted the slices at their height, and that column must fail.
COLUMN_PITCH := 259.2
COLUMN_PITCH_ABUTTED := 246.24

# The column check runs at one thread and keeps the verdict rules of openroad_check.sh: a run that
# leaves no result file, or a FAIL line in it, exits 2.
column_check = ( mkdir -p build/checks; rm -f build/checks/$(1).txt; status=0; \
  CHECK_RESULT_NAME=$(1) CHECK_VIEWS_DIR=$(VIEWS_DIR) $(2) timeout 1800 \
  openroad -no_init -exit -threads 1 scripts/checks/column_check.tcl > build/checks/$(1).log 2>&1 || status=$$?; \
  grep -E '^(PASS|MISS|REPORT|FAIL|result) ' build/checks/$(1).log; \
  if [ ! -f build/checks/$(1).txt ] || grep -q ' FAIL$$' build/checks/$(1).txt || [ $$status -gt 1 ]; then \
    echo "FAIL   $(1): openroad ended with $$status, see build/checks/$(1).log"; exit 2; \
  fi; \
  exit $$status )

# the chip's nets of every north and south pin, routed in the channels
column_route = CHECK_VIEWS_DIR=$(VIEWS_DIR) scripts/checks/column_route.sh $(1) $(2)

.PHONY: column-check column-check-bad column-check-abutted column-route-open

column-check:
	status=0; \
	$(call column_check,column_check,COLUMN_PITCH=$(COLUMN_PITCH)) \
	  || status=$$?; \
	$(call column_route,column_route,$(COLUMN_PITCH)) || status=$$(( $$? > status ? $$? : status )); \
	exit $$status

# fft_valid moved 2.736 um north, between ifft_valid and fft_block_start
column-check-bad: column-check-abutted column-route-open
	mkdir -p build/checks
	awk '/^  PIN fft_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 2.736; $$5 += 2.736 } \
	  /^  END fft_valid$$/ { pin = 0 } { print }' $(VIEWS_DIR)/snowfinch_mce.lef > build/checks/moved_west_pin.lef
	! cmp -s $(VIEWS_DIR)/snowfinch_mce.lef build/checks/moved_west_pin.lef
	$(call expect_exit,1,$(call column_check,column_check_bad,COLUMN_PITCH=$(COLUMN_PITCH) CHECK_LEF=build/checks/moved_west_pin.lef))
	grep -q '^west_pin_order .* MISS$$' build/checks/column_check_bad.txt

# release 1.0's abutted column: off the chip's grid, and its seam pins cannot be routed
column-check-abutted:
	$(call expect_exit,1,$(call column_check,column_check_abutted,COLUMN_PITCH=$(COLUMN_PITCH_ABUTTED)))
	grep -q '^pitch_off_m8_period .* MISS$$' build/checks/column_check_abutted.txt
	$(call expect_exit,1,$(call column_route,column_route_abutted,$(COLUMN_PITCH_ABUTTED)))
	grep -q '^global_route_overflow .* MISS$$' build/checks/column_route_abutted.txt
	grep -q '^edge_pins_reached 0 5760 MISS$$' build/checks/column_route_abutted.txt

# one routed net of the column loses its wires, and the judge must find it open
column-route-open:
	rm -rf build/checks/column_route_open
	mkdir -p build/checks/column_route_open/window_00_07
	cp build/checks/column_route/window_00_07/summary.txt build/checks/column_route_open/window_00_07/
	COLUMN_ROUTE_ODB=build/checks/column_route/window_00_07/column_route.odb \
	  COLUMN_ROUTE_OPEN_ODB=build/checks/column_route_open/window_00_07/column_route.odb \
	  openroad -no_init -exit -threads 1 scripts/checks/column_route_open.tcl > build/checks/column_route_open.log 2>&1
	status=0; COLUMN_ROUTE_DIR=build/checks/column_route_open COLUMN_ROUTE_RESULT=build/checks/column_route_open.txt \
	  openroad -python -no_init -exit scripts/checks/column_route.py > build/checks/column_route_open.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|MISS|REPORT|FAIL) ' build/checks/column_route_open.log; \
	  if [ $$status -ne 1 ]; then echo "FAIL   expected exit 1, got $$status"; exit 1; fi
	grep -q '^open_nets 1 0 MISS$$' build/checks/column_route_open.txt
