# Clock tree, routing, GDS and ECO for plainsong_hdm

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW   := $(ROOT)/flow
BUILD  := $(ROOT)/build/route
STAGE  := $(FLOW)/stage.sh
export FLOW_BUILD := $(BUILD)

# Threads
# Detailed routing repeats exactly only at one thread count, so the count is
# fixed here and is part of every stage's hash.
THREADS  ?= 8
CPUS     ?= 0-7
export ROUTE_THREADS := $(THREADS)
OPENROAD := taskset -c $(CPUS) openroad -threads $(THREADS) -no_init -no_splash -exit

# Detailed routing
# On twelve threads it peaked at 47.5 GB, all the memory of a 48 GB machine,
# and on eight at 45.4 GB in 92 minutes (run 10), so eight is the default.
ROUTE_CPUS    ?= 0-7
ROUTE_THREADS_DRT ?= 8
DRT_OPENROAD := env ROUTE_THREADS=$(ROUTE_THREADS_DRT) taskset -c $(ROUTE_CPUS) openroad -threads $(ROUTE_THREADS_DRT) -no_init -no_splash -exit

# Cell ECO
# Its own thread count, so that it can run beside other work without
# changing the hashes of the stages before it.
ECO_CPUS    ?= 0-7
ECO_THREADS ?= 8
ECO_OPENROAD := env ROUTE_THREADS=$(ECO_THREADS) taskset -c $(ECO_CPUS) openroad -threads $(ECO_THREADS) -no_init -no_splash -exit

# Inputs
export SDC_FILE ?= $(ROOT)/constraints/func.sdc
export SHIFT_SDC_FILE ?= $(ROOT)/constraints/shift.sdc
PLACED ?= $(ROOT)/build/flow/detail_place.odb
export PLACED_DB := $(abspath $(PLACED))
LOAD := $(FLOW)/load.tcl $(FLOW)/clock_regions.tcl $(FLOW)/route_reports.tcl \
        $(SDC_FILE) $(SHIFT_SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)

# Cell ECO lists
# Each mode and corner timed alone, as sign-off does, on the final database
# and its extraction.
ECO_LIST_INPUTS := $(BUILD)/final.odb $(BUILD)/final.spef $(FLOW)/eco_list.tcl $(FLOW)/eco_list.sh \
                   $(ROOT)/scripts/corner_liberty.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)

# Hold pass lists, from the cell ECO's routed database and its extraction
ECO_HOLD_LIST_INPUTS := $(BUILD)/eco_route.odb $(BUILD)/eco_route.spef $(FLOW)/eco_list.tcl $(FLOW)/eco_list.sh \
                   $(ROOT)/scripts/corner_liberty.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)

.PHONY: cts global_route route final gds

# Clock tree, then repair with both corners in each mode
cts:
	@mkdir -p $(BUILD)/reports
	@$(STAGE) cts $(BUILD)/cts.odb $(PLACED) $(FLOW)/cts.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/cts.tcl
	@$(STAGE) repair $(BUILD)/repair.odb $(BUILD)/cts.odb $(FLOW)/repair.tcl $(LOAD) -- $(OPENROAD) $(FLOW)/repair.tcl
	@$(STAGE) repair_shift $(BUILD)/repair_shift.odb $(BUILD)/repair.odb $(FLOW)/repair_shift.tcl $(LOAD) -- \
	  $(OPENROAD) $(FLOW)/repair_shift.tcl

global_route: cts
	@$(STAGE) global_route $(BUILD)/global_route.odb $(BUILD)/repair_shift.odb $(FLOW)/global_route.tcl $(FLOW)/trunk_layers.tcl $(LOAD) -- \
	  $(OPENROAD) $(FLOW)/global_route.tcl

route: global_route
	@$(STAGE) detail_route $(BUILD)/detail_route.odb $(BUILD)/global_route.odb $(FLOW)/detail_route.tcl $(LOAD) -- \
	  $(DRT_OPENROAD) $(FLOW)/detail_route.tcl

final: route
	@$(STAGE) finish $(BUILD)/routed.odb $(BUILD)/detail_route.odb $(FLOW)/finish.tcl $(LOAD) -- \
	  $(OPENROAD) $(FLOW)/finish.tcl
	@$(STAGE) eco $(BUILD)/final.odb $(BUILD)/routed.odb $(FLOW)/eco.tcl $(LOAD) -- \
	  $(OPENROAD) $(FLOW)/eco.tcl
	@$(STAGE) eco_list $(BUILD)/eco_list.tsv $(ECO_LIST_INPUTS) -- \
	  $(FLOW)/eco_list.sh $(BUILD)/eco_list.tsv $(BUILD)/final.odb $(BUILD)/final.spef $(SDC_FILE) $(SHIFT_SDC_FILE) $(ECO_CPUS)
	@$(STAGE) eco_route $(BUILD)/eco_route.odb $(BUILD)/final.odb $(BUILD)/eco_list.tsv $(FLOW)/eco_route.tcl \
	  $(FLOW)/eco_route.sh $(LOAD) -- \
	  env ECO_LIST=$(BUILD)/eco_list.tsv $(FLOW)/eco_route.sh $(ECO_OPENROAD) $(FLOW)/eco_route.tcl
	@$(STAGE) eco_report $(BUILD)/eco_route.spef $(BUILD)/eco_route.odb $(FLOW)/eco_report.tcl $(LOAD) -- \
	  $(ECO_OPENROAD) $(FLOW)/eco_report.tcl
	@$(STAGE) eco_hold_list $(BUILD)/eco_hold/eco_list.tsv $(ECO_HOLD_LIST_INPUTS) -- \
	  $(FLOW)/eco_list.sh $(BUILD)/eco_hold/eco_list.tsv $(BUILD)/eco_route.odb $(BUILD)/eco_route.spef \
	  $(SDC_FILE) $(SHIFT_SDC_FILE) $(ECO_CPUS)
	@$(STAGE) eco_hold $(BUILD)/eco_hold.odb $(BUILD)/eco_route.odb $(BUILD)/eco_route.spef $(BUILD)/eco_hold/eco_list.tsv \
	  $(FLOW)/eco_hold.tcl $(FLOW)/eco_route.sh $(LOAD) -- \
	  env ECO_LIST=$(BUILD)/eco_hold/eco_list.tsv $(FLOW)/eco_route.sh $(ECO_OPENROAD) $(FLOW)/eco_hold.tcl
	@$(STAGE) metal_eco $(BUILD)/final_metal.odb $(BUILD)/eco_hold.odb $(FLOW)/metal_eco.tcl -- \
	  $(OPENROAD) $(FLOW)/metal_eco.tcl

gds: final
	@$(STAGE) gds $(BUILD)/final.gds $(BUILD)/final_metal.def $(FLOW)/stream_gds.py -- \
	  $(PYTHON_EXE) $(FLOW)/stream_gds.py $(BUILD)/final_metal.def $(BUILD)/final.gds
