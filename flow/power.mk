# ============================================================================
# power.mk  Power estimate of a database on workload_a activity
# ============================================================================
# make power-report POWER_DB=build/eco1/flow/final.odb \
#     POWER_SPEF=build/eco1/flow/final_typ.spef POWER_LABEL=release_1v1
# Without POWER_SPEF the wires are estimated from placement, as on the clock
# tree database, the default. The database is taken as it stands, so a
# stale 6_cts.odb is not rebuilt here (make cts does that). Each step
# depends on a digest of its inputs.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
FLOW_DIR       ?= build/flow
POWER_DB       ?= $(FLOW_DIR)/6_cts.odb
POWER_SPEF     ?=
POWER_LABEL    ?= cts
POWER_THREADS  ?= 4
POWER_TEST     ?= workload_a
POWER_SEED     ?= 1

POWER_DIR      := build/power/$(POWER_LABEL)
POWER_DIGESTS  := $(POWER_DIR)/digests
POWER_BENCH     = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_WORKLOAD := +test=$(POWER_TEST) +seed=$(POWER_SEED)
POWER_VECTORS  := $(wildcard tests/cases/$(POWER_TEST)_*.hex)
POWER_STAMP    := python3 scripts/stamp.py
POWER_OPENROAD := openroad -no_init -threads $(POWER_THREADS) -exit
POWER_ENV      := POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(POWER_DIR)/activity.saif \
                  POWER_THREADS=$(POWER_THREADS) OMP_NUM_THREADS=$(POWER_THREADS)

.PHONY: power-report power-scope-test FORCE
FORCE:

power-report: $(POWER_DIR)/breakdown.txt

# ----------------------------------------------------------------------------
# Activity of the gate netlist under the bench
# ----------------------------------------------------------------------------
$(POWER_DIGESTS)/activity: FORCE
	$(POWER_STAMP) $@ --value WORKLOAD="$(POWER_WORKLOAD)" \
	    --tool "verilator --version" --tool "yosys -V" --tool "openroad -version" \
	    scripts/power_activity.py design.json $(POWER_BENCH) tb/models/sg13g2_cells.v $(POWER_VECTORS) $(POWER_DB)

$(POWER_DIR)/activity.saif: $(POWER_DIGESTS)/activity
	python3 scripts/power_activity.py $(POWER_DB) --label $(POWER_LABEL) \
	    --workload "$(POWER_WORKLOAD)" --jobs $(POWER_THREADS)

# ----------------------------------------------------------------------------
# Power of each instance at the typical corner
# ----------------------------------------------------------------------------
$(POWER_DIGESTS)/power: $(POWER_DIR)/activity.saif FORCE
	$(POWER_STAMP) $@ --tool "openroad -version" flow/power.tcl flow/config.tcl \
	    $(wildcard constraints/*.sdc) $(POWER_DB) $(POWER_SPEF) $(POWER_DIR)/activity.saif

$(POWER_DIR)/instances.tsv: $(POWER_DIGESTS)/power
	$(POWER_ENV) POWER_DIR=$(POWER_DIR) $(POWER_OPENROAD) flow/power.tcl > $(POWER_DIR)/power.log 2>&1 \
	    || { grep "^POWER\|^Error" $(POWER_DIR)/power.log; rm -f $@; exit 1; }
	grep "^power:\|^POWER" $(POWER_DIR)/power.log

# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------
$(POWER_DIR)/breakdown.txt: $(POWER_DIR)/instances.tsv scripts/power_breakdown.py scripts/power_activity.py
	python3 scripts/power_breakdown.py --label $(POWER_LABEL)

# ----------------------------------------------------------------------------
# Annotation check on a wrong scope
# ----------------------------------------------------------------------------
# The SAIF read one level too high annotates no cell pin, and power.tcl must
# fail on it.
POWER_WRONG_SCOPE := blc_power_top/blc_tb

power-scope-test: $(POWER_DIR)/activity.saif
	! $(POWER_ENV) POWER_DIR=$(POWER_DIR)/scope_test POWER_SCOPE=$(POWER_WRONG_SCOPE) \
	    $(POWER_OPENROAD) flow/power.tcl > $(POWER_DIR)/scope_test.log 2>&1 \
	    || { tail -3 $(POWER_DIR)/scope_test.log; echo "power-scope-test: scope $(POWER_WRONG_SCOPE) passed"; exit 1; }
	grep "^power:\|^POWER FAIL" $(POWER_DIR)/scope_test.log
