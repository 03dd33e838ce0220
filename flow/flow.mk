# Physical flow for plainsong_hdm

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW   := $(ROOT)/flow
BUILD  := $(ROOT)/build/flow
STAGE  := $(FLOW)/stage.sh
export FLOW_BUILD := $(BUILD)

# Pin every OpenROAD run to eight cores
CPUS     ?= 0-7
OPENROAD := taskset -c $(CPUS) openroad -threads 8 -no_init -no_splash -exit

# Synthesis in ORFS
# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_WORK := $(BUILD)/orfs
ORFS_MAKE  = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW)/config.mk \
             WORK_HOME=$(ORFS_WORK) DONT_USE_CELLS="$(DONT_USE)" \
             $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)") SDC_FILE=$(SDC_FILE)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/plainsong_hdm/base

export SDC_FILE ?= $(ROOT)/constraints/func.sdc
RTL := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))" 2>/dev/null)))

.PHONY: synth floorplan macros pins taps pdn scan_swap global_place scan_stitch \
        detail_place timing place cts_trial check image detail_place_ci check_ci check_ci_fault

# Storage clock gates first, then ORFS maps the gated design
GATED := $(BUILD)/synth/gated.v

synth: VERILOG_FILES = $(GATED)
synth:
	@mkdir -p $(BUILD)/synth $(BUILD)/reports
	@$(STAGE) clock_gating $(GATED) $(RTL) $(FLOW)/clock_gating.tcl $(FLOW)/clock_gating.sh -- \
	  bash $(FLOW)/clock_gating.sh $(GATED)
	@$(STAGE) synth $(BUILD)/synth/plainsong_hdm.v $(GATED) $(SDC_FILE) $(FLOW)/config.mk -- \
	  sh -c '$(ORFS_MAKE) clean_synth && $(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v && \
	         cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth/plainsong_hdm.v && \
	         cp $(ORFS_WORK)/reports/asap7/plainsong_hdm/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt'

# OpenROAD stages, each from the database of the one before
LOAD := $(FLOW)/load.tcl $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)

floorplan: synth
	@$(STAGE) floorplan $(BUILD)/floorplan.odb $(BUILD)/synth/plainsong_hdm.v $(FLOW)/floorplan.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/floorplan.tcl

macros: floorplan
	@$(STAGE) macros $(BUILD)/macros.odb $(BUILD)/floorplan.odb $(FLOW)/macros.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/macros.tcl

pins: macros
	@$(STAGE) pins $(BUILD)/pins.odb $(BUILD)/macros.odb $(FLOW)/pins.tcl $(FLOW)/pin_order.txt $(LOAD) -- $(OPENROAD) $(FLOW)/pins.tcl

taps: pins
	@$(STAGE) taps $(BUILD)/taps.odb $(BUILD)/pins.odb $(FLOW)/taps.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/taps.tcl

pdn: taps
	@$(STAGE) pdn $(BUILD)/pdn.odb $(BUILD)/taps.odb $(FLOW)/pdn.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/pdn.tcl

scan_swap: pdn
	@$(STAGE) scan_swap $(BUILD)/scan_swap.odb $(BUILD)/pdn.odb $(FLOW)/scan_swap.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/scan_swap.tcl

global_place: scan_swap
	@$(STAGE) global_place $(BUILD)/global_place.odb $(BUILD)/scan_swap.odb $(FLOW)/global_place.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/global_place.tcl

scan_stitch: global_place
	@$(STAGE) scan_stitch $(BUILD)/scan_stitch.odb $(BUILD)/global_place.odb $(FLOW)/scan_stitch.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/scan_stitch.tcl

detail_place: scan_stitch
	@$(STAGE) detail_place $(BUILD)/detail_place.odb $(BUILD)/scan_stitch.odb $(FLOW)/detail_place.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/detail_place.tcl

timing: detail_place
	@$(STAGE) timing $(BUILD)/reports/timing_place.rpt $(BUILD)/detail_place.odb $(FLOW)/timing.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/timing.tcl

place: timing

cts_trial: detail_place
	@$(STAGE) cts_trial $(BUILD)/cts_trial.odb $(BUILD)/detail_place.odb $(FLOW)/cts_trial.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/cts_trial.tcl

# CI placement without the slew and setup repairs
# The stage has its own database, script and command line, so its hash never
# matches the release stage and neither cache stands in for the other.
detail_place_ci: scan_stitch
	@$(STAGE) detail_place_ci $(BUILD)/detail_place_ci.odb $(BUILD)/scan_stitch.odb $(FLOW)/detail_place_ci.tcl \
	  $(FLOW)/detail_place.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/detail_place_ci.tcl

# Checks and pictures
check: detail_place
	$(OPENROAD) $(ROOT)/tests/check_floorplan.tcl

check_ci: detail_place_ci
	PLACED=detail_place_ci.odb $(OPENROAD) $(ROOT)/tests/check_floorplan.tcl

# Turn one snoop-filter macro to R0 in memory and require the check to fail
# on it, with its summary line. A run that stops early is no failure found.
FAULT_LOG := $(BUILD)/reports/check_fault.log

check_ci_fault: detail_place_ci
	@mkdir -p $(BUILD)/reports
	@PLACED=detail_place_ci.odb FAULT=rotate_macro $(OPENROAD) $(ROOT)/tests/check_floorplan.tcl > $(FAULT_LOG) 2>&1; \
	status=$$?; cat $(FAULT_LOG); \
	test $$status -ne 0 && grep -q '^FAIL u_sf_bank0\..* clock pin at its bottom' $(FAULT_LOG) && \
	  grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(FAULT_LOG)
	@echo "check_ci_fault: the check fails on the turned macro, as it must"

image: detail_place
	$(PYTHON_EXE) $(FLOW)/layout_image.py $(BUILD)/detail_place.def $(BUILD)/reports/placed.png
