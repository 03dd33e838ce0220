# Plainsong-HDM build

SHELL := /bin/bash
CONFIG := signoff/plainsong_hdm.toml
FLOW_MAKE := $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: all ci model bench function unit four_state synth place early check image \
        place_ci check_ci check_ci_fault cts global_route route final gds views signoff clean

all: place

# Model checking of the ordering rules (outside CI)
model:
	bash model/run.sh

# Testbench, design and lock, through signoff
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

unit:
	bash tests/unit/run.sh

four_state:
	bash tests/four_state/run.sh

# Flow stages
include flow/views.mk

synth floorplan macros pins taps pdn scan_swap global_place scan_stitch detail_place timing place cts_trial image:
	$(FLOW_MAKE) $@

check:
	$(FLOW_MAKE) check

# CI placement without the slew and setup repairs, and its checks
place_ci:
	$(FLOW_MAKE) detail_place_ci

check_ci check_ci_fault:
	$(FLOW_MAKE) $@

# Clock tree, repair, routing, ECO and GDS, from the placed database
cts global_route route final gds:
	$(MAKE) --no-print-directory -f flow/route.mk $@

early: place
	signoff run $(CONFIG) --early build/flow/detail_place.odb --out build/signoff/early

# Whole sign-off from a clean checkout
# Every step runs even after a miss, and the target fails at the end.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory place gds views || status=1; \
	signoff run $(CONFIG) --record --out build/signoff/full || status=1; \
	for target in four_state scan_shift scan_shift_broken clock_report vt_share; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# Continuous integration: function, flow through placement, early sign-off, floorplan check
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/flow build/signoff
