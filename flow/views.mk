# Hand-off views and reports

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FINAL_DB   ?= build/route/final_metal.odb
FINAL_GDS  ?= build/route/final.gds
VIEWS_DIR  ?= build/views
REPORTS_DIR ?= build/reports
CORNERS    := SS TT FF
VIEW_TOOL  := openroad -threads 2 -no_init -no_splash -exit

VIEW_FILES := $(VIEWS_DIR)/plainsong_hdm.gds $(VIEWS_DIR)/plainsong_hdm.lef $(VIEWS_DIR)/plainsong_hdm.v \
              $(foreach corner,$(CORNERS),$(VIEWS_DIR)/plainsong_hdm_$(corner).spef $(VIEWS_DIR)/plainsong_hdm_$(corner).lib) \
              $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc $(VIEWS_DIR)/common.tcl

.PHONY: views clock_report vt_share scan_shift scan_shift_broken power_sources

views: $(VIEW_FILES)
	@echo "views: written to $(VIEWS_DIR)"

# Copy the routed GDS
$(VIEWS_DIR)/plainsong_hdm.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Write the abstract and the netlist
$(VIEWS_DIR)/plainsong_hdm.lef: $(FINAL_DB) $(VIEWS_ROOT)/scripts/write_views.tcl
	cd $(VIEWS_ROOT) && VIEW=lef DB=$(FINAL_DB) OUT=$@ $(VIEW_TOOL) scripts/write_views.tcl

$(VIEWS_DIR)/plainsong_hdm.v: $(FINAL_DB) $(VIEWS_ROOT)/scripts/write_views.tcl
	cd $(VIEWS_ROOT) && VIEW=netlist DB=$(FINAL_DB) OUT=$@ $(VIEW_TOOL) scripts/write_views.tcl

# Extract parasitics, one session a corner
$(VIEWS_DIR)/plainsong_hdm_%.spef: $(FINAL_DB) $(VIEWS_ROOT)/scripts/write_views.tcl
	cd $(VIEWS_ROOT) && VIEW=spef CORNER=$* DB=$(FINAL_DB) OUT=$@ $(VIEW_TOOL) scripts/write_views.tcl

# Write the timing models, one session a corner with only its Liberty
$(VIEWS_DIR)/plainsong_hdm_%.lib: $(VIEWS_DIR)/plainsong_hdm_%.spef $(FINAL_DB) \
    $(VIEWS_ROOT)/constraints/func.sdc $(VIEWS_ROOT)/constraints/common.tcl \
    $(VIEWS_ROOT)/scripts/write_views.tcl $(VIEWS_ROOT)/scripts/corner_liberty.tcl
	cd $(VIEWS_ROOT) && VIEW=liberty CORNER=$* DB=$(FINAL_DB) SDC=constraints/func.sdc SPEF=$< OUT=$@ \
	  $(VIEW_TOOL) scripts/write_views.tcl

# Copy the committed constraints of both modes
$(VIEWS_DIR)/%.sdc: $(VIEWS_ROOT)/constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/common.tcl: $(VIEWS_ROOT)/constraints/common.tcl
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Report insertion delay and gated share at each corner
# Every corner runs even after a miss, and the target fails at the end.
clock_report: $(foreach corner,$(CORNERS),$(VIEWS_DIR)/plainsong_hdm_$(corner).spef)
	@mkdir -p $(REPORTS_DIR)
	@cd $(VIEWS_ROOT) && status=0; \
	for corner in $(CORNERS); do \
	  CORNER=$$corner DB=$(FINAL_DB) SPEF=$(VIEWS_DIR)/plainsong_hdm_$$corner.spef REPORTS=$(REPORTS_DIR) \
	    $(VIEW_TOOL) scripts/clock_report.tcl > $(REPORTS_DIR)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)|ERROR' $(REPORTS_DIR)/clock_report_$$corner.log; \
	done; exit $$status

# Check the SLVT share
vt_share:
	cd $(VIEWS_ROOT) && DB=$(FINAL_DB) $(VIEW_TOOL) scripts/vt_share.tcl

# Shift every scan chain, then show that a broken chain fails
# The broken run must end with exit code 1, a failed chain, and not 2, a run
# that could not start.
scan_shift:
	cd $(VIEWS_ROOT) && DB=$(FINAL_DB) tests/scan/run.sh

scan_shift_broken:
	cd $(VIEWS_ROOT) && { DB=$(FINAL_DB) tests/scan/run.sh --break 3; test $$? -eq 1; }

# Write the IR feed points
power_sources:
	cd $(VIEWS_ROOT) && python3 scripts/power_sources.py --db $(FINAL_DB)
