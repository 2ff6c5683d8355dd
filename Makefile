SHELL := /bin/bash
CONFIG := signoff/canberra_fs.toml
PLACED := build/flow/results/asap7/canberra_fs/base/3_place.odb

.PHONY: all test bench early check-floorplan model signoff signoff-layout views check-views clean own-checks check-reset-x check-pulses check-scan check-clock-tree layout-image check-fill-rate

all: views

include flow/flow.mk

# checks run on every landing
test: bench place early check-floorplan

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

early: place
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff/ci_early

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

model:
	$(MAKE) -C model

clean:
	rm -rf build/flow build/signoff

# hand-off views from the routed database after its ECO round, one openroad
# session for each corner and then one for each mode's constraints
FLOW_RESULTS_DIR := build/flow/results/asap7/canberra_fs/eco
views: gds
	VIEW_CORNER=slow VIEW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/write_views.tcl
	VIEW_CORNER=typical VIEW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/write_views.tcl
	VIEW_CORNER=fast VIEW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/write_views.tcl
	VIEW_MODE=func VIEW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/write_views.tcl
	VIEW_MODE=shift VIEW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/write_views.tcl
	VIEW_MODE=capture VIEW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/write_views.tcl

# runs/layout.png, the picture of the routed GDS that the README shows
layout-image: gds
	LAYOUT_GDS=$(FLOW_RESULTS_DIR)/6_final.gds LAYOUT_PNG=runs/layout.png klayout -b -r flow/layout_gds_image.py

# the views read back against the RTL, the pin plan, the signed-off netlist
# and flat timing of the routed database at each corner
check-views:
	VIEW_CORNER=slow VIEW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/check_views.tcl
	VIEW_CORNER=typical VIEW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/check_views.tcl
	VIEW_CORNER=fast VIEW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/check_views.tcl
	$${PYTHON_EXE:-python3} scripts/check_views.py --netlist $(FLOW_RESULTS_DIR)/6_final.v

# the project's own checks
FINAL_NETLIST := build/views/canberra_fs.v
check-reset-x:
	scripts/check_reset_x.sh

# With PULSE_SDF_CASE set to an SDF case from tests/cases, only the timed
# check runs, on the SDF of the last timed run edited by that case.
check-pulses:
ifeq ($(PULSE_SDF_CASE),)
	scripts/check_pulses.sh $(FLOW_RESULTS_DIR)/6_final.v
	scripts/check_pulses.sh --timed $(FLOW_RESULTS_DIR)
else
	PULSE_SDF_FROM=build/checks/pulses_timed PULSE_SDF_CASE=$(PULSE_SDF_CASE) \
	  scripts/check_pulses.sh --timed $(FLOW_RESULTS_DIR)
endif

check-scan:
	scripts/check_scan.sh $(FLOW_RESULTS_DIR)/6_final.v

# a fill beat in every cycle in the fill-rate windows, each run alone on
# three seeds (bench runs random_order, waiters_random_order, grouped_order,
# waiters_grouped_order, all_waiters_random_order and plain_after_waiters,
# which are not among the sign-off bench's twelve runs)
check-fill-rate:
	scripts/check_fill_rate.sh

check-clock-tree:
	CLOCK_TREE_ODB=$(FLOW_RESULTS_DIR)/6_final.odb CLOCK_TREE_SPEF=$(FLOW_RESULTS_DIR)/6_final.spef \
	  openroad -exit -no_init scripts/check_clock_tree.tcl
	CLOCK_TREE_ODB=$(FLOW_RESULTS_DIR)/6_final.odb CLOCK_TREE_SPEF=$(FLOW_RESULTS_DIR)/6_final.spef \
	  CLOCK_TREE_CORNER=typical openroad -exit -no_init scripts/check_clock_tree.tcl
	CLOCK_TREE_ODB=$(FLOW_RESULTS_DIR)/6_final.odb CLOCK_TREE_SPEF=$(FLOW_RESULTS_DIR)/6_final.spef \
	  CLOCK_TREE_CORNER=fast openroad -exit -no_init scripts/check_clock_tree.tcl

own-checks: check-reset-x check-pulses check-scan check-clock-tree check-floorplan check-views check-fill-rate

# whole sign-off from a clean checkout: the layout, then the command beside
# the views and the own checks (the command reads the layout, not the views).
# The command's output goes to build/signoff/canberra_fs.log and is printed
# when it ends; any failure of the command or of an own check fails the target.
#
# The route check step runs beside the finish steps, the command and the own
# checks (flow/signoff.sh, which says when a second pass runs).
SIGNOFF_CORES ?= 10
signoff:
	flow/signoff.sh $(ECO_RESULTS)

# sign-off of the finished layout, beside the views and the own checks
signoff-layout:
	mkdir -p build/signoff
	signoff run $(CONFIG) --record -j $(SIGNOFF_CORES) --out build/signoff/canberra_fs \
	  >build/signoff/canberra_fs.log 2>&1 & run=$$!; status=0; \
	{ $(MAKE) views && $(MAKE) check-views; } & views=$$!; \
	$(MAKE) -k check-reset-x check-pulses check-scan check-clock-tree check-floorplan check-fill-rate || status=1; \
	wait $$views || status=1; \
	wait $$run || status=1; \
	cat build/signoff/canberra_fs.log; exit $$status
