# ============================================================================
# Makefile  BLC block: model, bench, flow and sign-off
# ============================================================================
.DEFAULT_GOAL := help

THREADS ?= 8
SIGNOFF := signoff run signoff/blc.toml -j $(THREADS)

include flow/flow.mk

.PHONY: help ci model-test function gate early checks signoff release

help:
	@echo "make ci          the checks that CI runs on every landing"
	@echo "make place       the flow from synthesis to placement"
	@echo "make signoff     every stage to GDS and the views, the whole sign-off and the own checks"
	@echo "make release     the same build and checks, with the sign-off at the release bars"
	@echo "make checks      the clock-switch, four-state and scan shift checks"

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
model-test:
	python3 -m unittest -v model.test_blc_model

# ----------------------------------------------------------------------------
# Bench, coverage and mutants on the RTL
# ----------------------------------------------------------------------------
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ----------------------------------------------------------------------------
# Placed database: flow gate, early sign-off and floorplan targets
# ----------------------------------------------------------------------------
gate: $(FLOW_DIR)/5_place.odb
	for mode in $(MODES); do \
	    $(FLOW_ENV) MODE=$$mode STAGE=5_place $(OPENROAD) flow/gate.tcl \
	        > $(LOGS)/gate_$$mode.log 2>&1 || { grep GATE $(LOGS)/gate_$$mode.log; exit 1; }; \
	    grep "GATE $$mode" $(LOGS)/gate_$$mode.log; \
	done

early: $(FLOW_DIR)/5_place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/5_place.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
ci: model-test function gate early check_floorplan checks

# ----------------------------------------------------------------------------
# Project's own simulation checks
# ----------------------------------------------------------------------------
# The scan shift simulation takes the latest database that the flow has
# built, the placed one in CI.
SCAN_DATABASE ?= $(FLOW_DIR)/5_place.odb

checks: $(SCAN_DATABASE)
	python3 tests/run_checks.py --scan-netlist $(SCAN_DATABASE)

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Every stage to GDS and the hand-off views, the whole signoff run, the
# project's own checks on the final database, and the SDC views against the
# run's slacks. It takes about an hour and runs outside CI. The run's
# figures go to runs/signoff.csv. A SIGNOFF OPEN or FAIL still runs the own
# checks, and make then fails.
BUILT := final views congestion crossings size

signoff: $(BUILT)
	$(SIGNOFF) --record --out build/signoff/blc > $(LOGS)/signoff.log 2>&1; \
	    status=$$?; tail -60 $(LOGS)/signoff.log; \
	    $(MAKE) clocks CLOCK_STAGE=final; clocks=$$?; \
	    $(MAKE) checks SCAN_DATABASE=$(FLOW_DIR)/final.odb; checks=$$?; \
	    $(MAKE) views_against_signoff SIGNOFF_REPORT=build/signoff/blc/report.json; views=$$?; \
	    grep -q "^SIGNOFF PASS" $(LOGS)/signoff.log && [ $$status -eq 0 ] && [ $$clocks -eq 0 ] && [ $$checks -eq 0 ] \
	        && [ $$views -eq 0 ]

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# The same build, judged at the release bars. A release run writes no record;
# it compares its figures with runs/signoff.csv, which the record run of the
# same sources wrote, so it runs in a clean clone after that file is
# committed.
release: $(BUILT)
	$(SIGNOFF) --release --out build/signoff/release > $(LOGS)/release.log 2>&1; \
	    status=$$?; tail -60 $(LOGS)/release.log; \
	    $(MAKE) clocks CLOCK_STAGE=final; clocks=$$?; \
	    $(MAKE) checks SCAN_DATABASE=$(FLOW_DIR)/final.odb; checks=$$?; \
	    $(MAKE) views_against_signoff SIGNOFF_REPORT=build/signoff/release/report.json; views=$$?; \
	    grep -q "^SIGNOFF PASS" $(LOGS)/release.log && [ $$status -eq 0 ] && [ $$clocks -eq 0 ] && [ $$checks -eq 0 ] \
	        && [ $$views -eq 0 ]
