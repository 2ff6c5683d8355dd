SHELL := /bin/bash
CONFIG := signoff/canberra_fs.toml
PLACED := build/flow/results/asap7/canberra_fs/base/3_place.odb

.PHONY: all test bench early check-floorplan model signoff views clean own-checks check-reset-x check-pulses check-scan check-clock-tree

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

# hand-off views from the routed database after its ECO round
FLOW_RESULTS_DIR := build/flow/results/asap7/canberra_fs/eco
views: gds
	VIEW_CORNER=slow FLOW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/write_views.tcl
	VIEW_CORNER=fast FLOW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/write_views.tcl

# the project's own checks
FINAL_NETLIST := build/views/canberra_fs.v
check-reset-x:
	scripts/check_reset_x.sh

check-pulses:
	scripts/check_pulses.sh $(FLOW_RESULTS_DIR)/6_final.v

check-scan:
	scripts/check_scan.sh $(FLOW_RESULTS_DIR)/6_final.v

check-clock-tree:
	CLOCK_TREE_ODB=$(FLOW_RESULTS_DIR)/6_final.odb CLOCK_TREE_SPEF=$(FLOW_RESULTS_DIR)/6_final.spef \
	  openroad -exit -no_init scripts/check_clock_tree.tcl
	CLOCK_TREE_ODB=$(FLOW_RESULTS_DIR)/6_final.odb CLOCK_TREE_SPEF=$(FLOW_RESULTS_DIR)/6_final.spef \
	  CLOCK_TREE_CORNER=typical openroad -exit -no_init scripts/check_clock_tree.tcl
	CLOCK_TREE_ODB=$(FLOW_RESULTS_DIR)/6_final.odb CLOCK_TREE_SPEF=$(FLOW_RESULTS_DIR)/6_final.spef \
	  CLOCK_TREE_CORNER=fast openroad -exit -no_init scripts/check_clock_tree.tcl

own-checks: check-reset-x check-pulses check-scan check-clock-tree check-floorplan

# whole sign-off from a clean checkout: layout, views, the command and the own checks
signoff: views
	signoff run $(CONFIG) --record --out build/signoff/canberra_fs; status=$$?; \
	$(MAKE) own-checks || status=1; exit $$status
