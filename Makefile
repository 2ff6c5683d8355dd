SHELL := /bin/bash
CONFIG := signoff/canberra_fs.toml
PLACED := build/flow/results/asap7/canberra_fs/base/3_place.odb

.PHONY: all test bench early check-floorplan model signoff views clean

all: views

include flow/flow.mk

# checks run on every landing
test: bench place early check-floorplan

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/ci_function

early: place
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff/ci_early

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

model:
	$(MAKE) -C model

clean:
	rm -rf build/flow build/signoff

# hand-off views from the routed database
FLOW_RESULTS_DIR := build/flow/results/asap7/canberra_fs/base
views: gds
	VIEW_CORNER=slow FLOW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/write_views.tcl
	VIEW_CORNER=fast FLOW_RESULTS=$(FLOW_RESULTS_DIR) openroad -exit -no_init scripts/write_views.tcl
