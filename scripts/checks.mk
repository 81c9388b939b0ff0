# own checks beside the sign-off command, results in build/checks/

CHECKS_ODB ?= build/pnr/final.odb
CHECKS_PLACED_ODB ?= build/pnr/3_3_place.odb
CHECKS_REPORT_ONLY ?=

checks_flags := $(if $(filter 1,$(CHECKS_REPORT_ONLY)),--report-only)
checks_openroad := scripts/checks/openroad_check.sh $(checks_flags)

# a fault run must end in a verdict with the given exit code: 1 for a miss, 2 for a check that cannot run
expect_exit = status=0; $(2) || status=$$?; \
  if [ $$status -ne $(1) ]; then echo "FAIL   expected exit $(1), got $$status"; exit 1; fi

.PHONY: checks fourstate fourstate-elaborated layout-figures clock-tree regfile-ports
.PHONY: checks-bad fourstate-bad layout-figures-bad clock-tree-bad regfile-ports-bad

checks: fourstate fourstate-elaborated layout-figures clock-tree regfile-ports column-check

checks-bad: fourstate-bad layout-figures-bad clock-tree-bad regfile-ports-bad column-check-bad

# four-state simulation
fourstate:
	tclsh scripts/checks/fourstate.tcl $(checks_flags)

fourstate-elaborated:
	tclsh scripts/checks/fourstate.tcl --source elaborated $(checks_flags)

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

# parasitics that cannot be read
clock-tree-bad:
	mkdir -p build/checks/unreadable_views
	for corner in slow fast typical; do echo "not a SPEF file" > build/checks/unreadable_views/snowfinch_mce_$$corner.spef; done
	$(call expect_exit,2,CHECK_RESULT_NAME=clock_tree_bad CHECK_SPEF_DIR=build/checks/unreadable_views \
	  scripts/checks/openroad_check.sh scripts/checks/clock_tree.tcl $(CHECKS_PLACED_ODB))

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

.PHONY: column-check column-check-bad

column-check:
	$(call column_check,column_check,CHECK_REPORT_ONLY=$(if $(filter 1,$(CHECKS_REPORT_ONLY)),1,0))

# fft_valid moved 2.736 um north, between ifft_valid and fft_block_start
column-check-bad:
	mkdir -p build/checks
	awk '/^  PIN fft_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 2.736; $$5 += 2.736 } \
	  /^  END fft_valid$$/ { pin = 0 } { print }' $(VIEWS_DIR)/snowfinch_mce.lef > build/checks/moved_west_pin.lef
	! cmp -s $(VIEWS_DIR)/snowfinch_mce.lef build/checks/moved_west_pin.lef
	$(call expect_exit,1,$(call column_check,column_check_bad,CHECK_LEF=build/checks/moved_west_pin.lef))
	grep -q '^west_pin_order .* MISS$$' build/checks/column_check_bad.txt
