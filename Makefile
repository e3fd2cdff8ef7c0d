# ============================================================================
# Makefile  BLC block: model, bench, flow and sign-off
# ============================================================================
.DEFAULT_GOAL := help

THREADS ?= 8
SIGNOFF := signoff run signoff/blc.toml -j $(THREADS)

include flow/flow.mk
include flow/power.mk

.PHONY: help ci model-test status-test sram-test reset-test egress-test ring-reset-test function gate early checks signoff release

help:
	@echo "make ci          the checks that CI runs on every landing"
	@echo "make place       the flow from synthesis to placement"
	@echo "make signoff     every stage to GDS and the views, the whole sign-off and the own checks"
	@echo "make release     the same build and checks, with the sign-off at the release bars"
	@echo "make checks      the clock-switch, four-state and scan shift checks"
	@echo "make sram-test   the unit test of the SRAM wrappers, with its three planted faults"
	@echo "make reset-test  the unit test of the reset synchronizer, with its two planted faults"
	@echo "make egress-test the unit test of the egress reader epochs, with its eight planted faults"
	@echo "make ring-reset-test  the check of rst_n in the ring_clk domain, with its two planted faults"

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
model-test:
	python3 -m unittest -v model.test_blc_model

# ----------------------------------------------------------------------------
# Unit test of the sticky STATUS bits
# ----------------------------------------------------------------------------
# The broken copy, in which a clear wins over an event, must fail.
status-test:
	mkdir -p build
	python3 tests/status/run.py
	! python3 tests/status/run.py --broken > build/status_broken.log 2>&1 || \
	    { cat build/status_broken.log; echo "status-test: the broken copy passed"; exit 1; }
	tail -1 build/status_broken.log

# ----------------------------------------------------------------------------
# Unit test of the SRAM wrappers
# ----------------------------------------------------------------------------
# Each planted fault must fail a check (status 1): a read gate held open, a
# macro enabled in every cycle, and a read gate that opens after writes.
SRAM_FAULTS := read-gate-open enable-high gate-after-write

sram-test:
	mkdir -p build
	python3 tests/sram/run.py
	for fault in $(SRAM_FAULTS); do \
	    python3 tests/sram/run.py --fault $$fault > build/sram_$$fault.log 2>&1; \
	    status=$$?; \
	    [ $$status -eq 1 ] || \
	        { cat build/sram_$$fault.log; echo "sram-test: fault $$fault was not found by a check"; exit 1; }; \
	    tail -1 build/sram_$$fault.log; \
	done

# ----------------------------------------------------------------------------
# Unit test of the reset synchronizer
# ----------------------------------------------------------------------------
# Each planted fault must fail a check (status 1): the bypass select held at
# 0, so that test mode takes the domain reset from the synchronizer, and held
# at 1, so that operation takes it from the port.
RESET_FAULTS := select-low no-bypass

reset-test:
	mkdir -p build
	python3 tests/reset_sync/run.py
	for fault in $(RESET_FAULTS); do \
	    python3 tests/reset_sync/run.py --fault $$fault > build/reset_sync_$$fault.log 2>&1; \
	    status=$$?; \
	    [ $$status -eq 1 ] || \
	        { cat build/reset_sync_$$fault.log; echo "reset-test: fault $$fault was not found by a check"; exit 1; }; \
	    tail -1 build/reset_sync_$$fault.log; \
	done

# ----------------------------------------------------------------------------
# Unit test of the egress reader epochs
# ----------------------------------------------------------------------------
# Each planted fault must fail a check (status 1). The first three are epoch
# faults that the top-level bench cannot reach, since there the epoch
# synchronizer always resolves in time: bit 0 of the following epoch held at
# 0, an entry of the following epoch taken as ended, and the copy of a lost
# epoch never dropped. The other five show that each remaining check fails.
EGRESS_FAULTS := following-bit-low following-epoch-ended stale-epoch-kept \
                 ended-epoch-kept stale-epoch-ignored restart-not-requested \
                 start-without-marker answer-from-q

egress-test:
	mkdir -p build
	python3 tests/egress/run.py
	for fault in $(EGRESS_FAULTS); do \
	    python3 tests/egress/run.py --fault $$fault > build/egress_$$fault.log 2>&1; \
	    status=$$?; \
	    [ $$status -eq 1 ] || \
	        { cat build/egress_$$fault.log; echo "egress-test: fault $$fault was not found by a check"; exit 1; }; \
	    tail -1 build/egress_$$fault.log; \
	done

# ----------------------------------------------------------------------------
# Core reset in the ring_clk domain
# ----------------------------------------------------------------------------
# A ring_clk register that rst_n does not clear may see rst_n, and registers
# that it clears, only through a synchronizer. Each planted fault must fail
# the check (status 1): the settings queue's write pointer cleared by rst_n,
# and rst_n on the test enable of a settings row's clock gate.
RING_RESET_FAULTS := core-cleared-pointer reset-as-enable

ring-reset-test:
	mkdir -p build
	python3 tests/ring_reset/run.py
	for fault in $(RING_RESET_FAULTS); do \
	    python3 tests/ring_reset/run.py --fault $$fault > build/ring_reset_$$fault.log 2>&1; \
	    status=$$?; \
	    [ $$status -eq 1 ] || \
	        { cat build/ring_reset_$$fault.log; echo "ring-reset-test: fault $$fault was not found by the check"; exit 1; }; \
	    tail -1 build/ring_reset_$$fault.log; \
	done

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
ci: model-test status-test sram-test reset-test egress-test ring-reset-test function gate early check_floorplan checks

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
# Every stage to GDS and the views; then the whole signoff run, the clock
# measurement, the own checks and the SDC views against the run's slacks. It
# takes about two hours and runs outside CI. The run's figures go to
# runs/signoff.csv. A SIGNOFF OPEN or FAIL still runs the rest, and make then
# fails.
BUILT := final views congestion clock-picture crossings size capture-trees read-registers

define judge_release
$(SIGNOFF) $(1) --out build/signoff/$(2) > $(LOGS)/$(2).log 2>&1; \
    status=$$?; tail -40 $(LOGS)/$(2).log; \
    $(MAKE) clocks CLOCK_STAGE=final; clocks=$$?; \
    $(MAKE) checks SCAN_DATABASE=$(FLOW_DIR)/final.odb; checks=$$?; \
    $(MAKE) views_against_signoff SIGNOFF_REPORT=build/signoff/$(2)/report.json; views=$$?; \
    grep -q "^SIGNOFF PASS" $(LOGS)/$(2).log && [ $$status -eq 0 ] && [ $$clocks -eq 0 ] && [ $$checks -eq 0 ] \
        && [ $$views -eq 0 ]
endef

signoff: $(BUILT)
	$(call judge_release,--record,blc)

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# The same build, judged at the release bars. A release run writes no record;
# it compares its figures with runs/signoff.csv, which the record run of the
# same sources wrote, so it runs in a clean clone after that file is
# committed.
release: $(BUILT)
	$(call judge_release,--release,release)
