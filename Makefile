FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
VARIANT ?= base
SIGNOFF_CONFIG ?= signoff/recon.toml
PYTHON ?= python3

export TMPDIR := /tmp

FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/asap7/recon/$(VARIANT)
REPORTS := $(FLOW_WORK)/reports/asap7/recon/$(VARIANT)
LOGS := $(FLOW_WORK)/logs/asap7/recon/$(VARIANT)

# The platform sets DONT_USE_CELLS with '=', so it must come from the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place cts route finish stage-cts stage-grt stage-drt stage-eco stage-finish stage-gds ci ci-flow early check-floorplan image clean-flow cases model-check
.PHONY: placed-cells gating-share clock-tree four-state power-ratio scan-sim stage-timing views signoff

# FLOW STAGES
synth:
	$(ORFS) synth
	$(PYTHON) scripts/cells_by_module.py $(REPORTS)/synth_stat.json | tee $(REPORTS)/cells_by_module.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# Stage by stage from the saved database of the stage before, without rebuilding what came before it.
stage-cts:
	$(ORFS) do-cts
stage-grt:
	$(ORFS) do-5_1_grt
stage-drt:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
stage-finish:
	$(ORFS) do-finish
stage-gds:
	$(ORFS) do-gds

# Timing ECO on the routed database of ECO_FROM with the sign-off command's parasitics, written as
# the routed database of VARIANT; stage-finish and stage-gds then run on VARIANT.
ECO_FROM ?= base
ECO_PARASITICS ?= build/signoff-full/parasitics
ECO_SETUP_MARGIN ?= 8
ECO_HOLD_MARGIN ?= 4

stage-eco:
	test "$(VARIANT)" != "$(ECO_FROM)"
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/5_route.odb
	cp $(FLOW_WORK)/results/asap7/recon/$(ECO_FROM)/5_route.odb $(RESULTS)/5_3_eco_start.odb
	cp $(FLOW_WORK)/results/asap7/recon/$(ECO_FROM)/5_route.sdc $(RESULTS)/5_3_eco_start.sdc
	cp $(FLOW_WORK)/results/asap7/recon/$(ECO_FROM)/1_2_yosys.v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_WORK)/results/asap7/recon/$(ECO_FROM)/clock_period.txt $(RESULTS)/clock_period.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF_SLOW=$(abspath $(ECO_PARASITICS))/SS.spef ECO_SPEF_FAST=$(abspath $(ECO_PARASITICS))/FF.spef \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	test -s $(RESULTS)/5_route.odb

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(FLOW_WORK)/objects/asap7/recon/$(VARIANT)

# CHECKS
# DB names the database that the own checks read, CLOCK_DB and CLOCK_SPEF those of the clock-tree check.
DB ?= $(RESULTS)/3_place.odb
CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=

check-floorplan:
	START_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=$(DB) CONFIG=flow/config.mk \
	  openroad -no_init -exit -threads $(NUM_CORES) -log $(REPORTS)/check_floorplan.log scripts/check_floorplan.tcl

image:
	IMAGE_DB=$(RESULTS)/3_place.odb IMAGE_SVG=$(REPORTS)/3_place.svg \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/place_image.tcl
	convert $(REPORTS)/3_place.svg $(REPORTS)/3_place.png

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff-early

# OWN MEASUREMENTS
placed-cells:
	PLACED_DB=$(DB) openroad -no_init -exit -threads 1 scripts/placed_cells.tcl

gating-share:
	DESIGN_DB=$(DB) openroad -no_init -exit -threads 1 scripts/gating_share.tcl

clock-tree:
	CTS_DB=$(CLOCK_DB) $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) SDC=constraints/recon_func.sdc openroad -no_init -exit -threads 1 scripts/clock_tree.tcl

four-state:
	scripts/four_state.sh

# Idle and 1080p60 against full load, from the bench on the routed netlist with its extracted wires.
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_SPEF ?= $(RESULTS)/6_final.spef

power-ratio:
	NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) POWER_BUILD=$(CURDIR)/build/own/power scripts/power_ratio.sh

scan-sim:
	scripts/scan_shift_sim.sh --db $(DB) --reports $(REPORTS)

# Setup and hold of a stage's database at TIMING_CORNER (SS, TT or FF), with the sign-off SDC.
STAGE_DB ?= $(RESULTS)/5_1_grt.odb
STAGE_SPEF ?=
TIMING_CORNER ?= SS

stage-timing:
	RECON_ROOT=$(CURDIR) STAGE_DB=$(STAGE_DB) STAGE_SPEF=$(STAGE_SPEF) CORNER=$(TIMING_CORNER) \
	  openroad -no_init -exit -threads 1 scripts/stage_timing.tcl

# HAND-OFF VIEWS
views:
	RESULTS=$(RESULTS) VIEWS=$(CURDIR)/build/views THREADS=3 scripts/views.sh

# FULL SIGN-OFF
# Every step runs even after one fails, and the summary at the end gives each exit status.
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv.
signoff:
	VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_RECORD=$(SIGNOFF_RECORD) scripts/signoff_full.sh

# REFERENCE MODEL
cases:
	$(PYTHON) model/cases.py --out tests/cases

model-check:
	$(PYTHON) model/check_model.py

# CONTINUOUS INTEGRATION
ci-flow: place check-floorplan early

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(PYTHON) model/cases.py --check tests/cases
	scripts/four_state.sh
	$(MAKE) ci-flow
