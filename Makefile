SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff

include flow/flow.mk

.PHONY: ci model-test cases function early signoff signoff-strip signoff-run signoff-run-strip \
  clock-report clock-report-strip check-floorplan-final check-floorplan-final-strip \
  placed-netlist scan-sim scan-sim-placed scan-sim-strip xsim xsim-placed xsim-final xsim-final-strip layout-image layout-image-strip handoff handoff-strip check-handoff

# LANDING CHECKS
ci:
	scripts/ci.sh

model-test:
	$(PYTHON) model/test_model.py

function: sram-views
	$(SIGNOFF) run signoff/nprach.toml --only lock,design,bench,coverage,mutants

early:
	$(SIGNOFF) run signoff/nprach.toml --early $(BASE_RESULTS)/3_5_place_dp.odb

# REFERENCE MODEL
cases:
	$(PYTHON) model/make_cases.py

# SIGN-OFF
# make signoff builds the base outline from the sources to GDS, runs every
# sign-off check in both modes and corners, then the project's own checks.
signoff:
	scripts/signoff.sh base

signoff-strip:
	scripts/signoff.sh strip

signoff-run:
	$(SIGNOFF) run signoff/nprach.toml --out build/signoff/nprach --record

signoff-run-strip:
	$(SIGNOFF) run signoff/nprach_strip.toml --out build/signoff/nprach_strip --record

clock-report:
	scripts/clock_report.sh $(BASE_RESULTS) build/signoff/nprach

clock-report-strip:
	scripts/clock_report.sh $(STRIP_RESULTS) build/signoff/nprach_strip

check-floorplan-final:
	openroad -python -exit -no_splash scripts/check_floorplan.py \
	  --config flow/nprach.mk --odb $(BASE_RESULTS)/6_final.odb \
	  --outline $(FLOW_BUILD)/reports/sky130hd/nprach/base/outline.json

check-floorplan-final-strip:
	openroad -python -exit -no_splash scripts/check_floorplan.py \
	  --config flow/nprach_strip.mk --odb $(STRIP_RESULTS)/6_final.odb \
	  --outline $(FLOW_BUILD)/reports/sky130hd/nprach/strip/outline.json \
	  --reference $(BASE_RESULTS)/6_final.odb

scan-sim:
	scripts/scan_sim.sh $(BASE_RESULTS)/6_final.v

# The placed netlist, written without taps, for the scan-shift simulation in CI
PLACED_NETLIST = $(FLOW_BUILD)/placed/nprach_placed.v
$(PLACED_NETLIST): $(BASE_RESULTS)/3_5_place_dp.odb
	mkdir -p $(dir $(PLACED_NETLIST))
	echo 'read_db $(BASE_RESULTS)/3_5_place_dp.odb; write_verilog -remove_cells sky130_fd_sc_hd__tapvpwrvgnd_1 $(PLACED_NETLIST)' \
	  | openroad -exit -no_splash

placed-netlist: $(PLACED_NETLIST)

scan-sim-placed: $(PLACED_NETLIST)
	scripts/scan_sim.sh $(PLACED_NETLIST)

scan-sim-strip:
	scripts/scan_sim.sh $(STRIP_RESULTS)/6_final.v

# The four-state reset simulation: on the RTL, on the placed netlist (CI) and on the final netlists
xsim:
	scripts/xsim.sh

xsim-placed: $(PLACED_NETLIST)
	scripts/xsim.sh --netlist $(PLACED_NETLIST)

xsim-final:
	scripts/xsim.sh --netlist $(BASE_RESULTS)/6_final.v

xsim-final-strip:
	scripts/xsim.sh --netlist $(STRIP_RESULTS)/6_final.v

# Picture of the final layout, for the run records
LAYOUT_IMAGE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/layout_image.tcl
layout-image:
	ODB=$(BASE_RESULTS)/6_final.odb IMAGE=$(BASE_RESULTS)/final.png $(LAYOUT_IMAGE)

layout-image-strip:
	ODB=$(STRIP_RESULTS)/6_final.odb IMAGE=$(STRIP_RESULTS)/final.png $(LAYOUT_IMAGE)

# Hand-off views: GDS, LEF, timing views, netlist, SPEF, SDC and pins, from sign-off's parasitics
handoff:
	scripts/handoff.sh $(BASE_RESULTS) build/signoff/nprach build/handoff/base
	$(MAKE) --no-print-directory check-handoff

handoff-strip:
	scripts/handoff.sh $(STRIP_RESULTS) build/signoff/nprach_strip build/handoff/strip
	$(MAKE) --no-print-directory check-handoff HANDOFF_VIEWS=build/handoff/strip \
	  HANDOFF_ODB=$(STRIP_RESULTS)/6_final.odb HANDOFF_CONFIG=signoff/nprach_strip.toml

# Read-back of the hand-off views against the final database
HANDOFF_VIEWS ?= build/handoff/base
HANDOFF_ODB ?= $(BASE_RESULTS)/6_final.odb
HANDOFF_CONFIG ?= signoff/nprach.toml
HANDOFF_LOG ?= $(HANDOFF_VIEWS)/check_handoff.log
check-handoff:
	scripts/check_handoff.sh $(HANDOFF_VIEWS) $(HANDOFF_ODB) $(HANDOFF_CONFIG) | tee $(HANDOFF_LOG)
