# ============================================================================
# eco1.mk  Release 1.1: patched sources and the functional ECO
# ============================================================================
# Release 1.0's sources are copied under build/eco1 and patched there with
# eco/patches in name order. Everything that judges release 1.1 reads the
# patched copy and its generated design description.
ECO_DIR      := build/eco1
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_PATCHES  := $(sort $(wildcard eco/patches/*.patch))
ECO_TREES    := rtl model tb tests
ECO_SOURCES  := $(shell find $(ECO_TREES) -type f -not -name '*.pyc' | sort)
SIGNOFF_ECO  := signoff run signoff/blc_eco1.toml -j $(THREADS)

.PHONY: eco1-source eco1-function eco1-synth

# ----------------------------------------------------------------------------
# Patched copy and its design description
# ----------------------------------------------------------------------------
eco1-source: $(ECO_DIR)/design.json

$(DIGESTS)/eco1_source: FORCE | $(DIGESTS)
	$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCES) design.json scripts/eco_design.py

$(ECO_DIR)/design.json: $(DIGESTS)/eco1_source
	rm -rf $(addprefix $(ECO_DIR)/,$(ECO_TREES))
	mkdir -p $(ECO_DIR)
	cp -r $(ECO_TREES) $(ECO_DIR)/
	find $(ECO_DIR) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_DIR) --no-backup-if-mismatch < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py $(ECO_DIR) > $@.new && mv $@.new $@

# ----------------------------------------------------------------------------
# Lock, bench, coverage and mutants of the patched copy
# ----------------------------------------------------------------------------
eco1-function: $(ECO_DIR)/design.json
	$(SIGNOFF_ECO) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The 1.0 synthesis script on the patched RTL gives the netlist that
# equivalence compares the ECO'd layout with. Register names match 1.0's.
ECO_DIGESTS  := $(ECO_FLOW_DIR)/digests
ECO_LOGS     := $(ECO_FLOW_DIR)/logs
ECO_REPORTS  := $(ECO_FLOW_DIR)/reports
ECO_ENV      := FLOW_DIR=$(ECO_FLOW_DIR) THREADS=$(THREADS) OMP_NUM_THREADS=$(THREADS)
ECO_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['files']))")

$(ECO_DIGESTS) $(ECO_LOGS) $(ECO_REPORTS):
	mkdir -p $@

eco1-synth: $(ECO_FLOW_DIR)/1_synth.v

$(ECO_DIGESTS)/1_synth: $(ECO_DIR)/design.json FORCE | $(ECO_DIGESTS)
	$(STAMP) $@ $(TOOLS) --value TAPS=$(TAPS) flow/synth.tcl $(CONFIG) $(ECO_RTL)

$(ECO_FLOW_DIR)/1_synth.v: $(ECO_DIGESTS)/1_synth | $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) TAPS=$(TAPS) RTL_FILES="$(ECO_RTL)" \
	    $(YOSYS) -c flow/synth.tcl > $(ECO_LOGS)/1_synth.log 2>&1
	grep -A3 "Number of cells\|cells$$" $(ECO_REPORTS)/synth_logic.txt | head -1

# ----------------------------------------------------------------------------
# ECO stages on release 1.0's routed database
# ----------------------------------------------------------------------------
ECO_START        := $(FLOW_DIR)/final.odb
ECO_REPAIR_ORDER := func_a shift
ECO_COMMON       := flow/eco1_common.tcl $(CONFIG)
ECO_RUN          := openroad -no_init -threads $(THREADS) -exit

.PHONY: eco1 eco1-logic eco1-insert eco1-repair eco1-route eco1-fix eco1-final

eco1-logic: $(ECO_FLOW_DIR)/eco1_logic.v

$(ECO_DIGESTS)/eco1_logic: FORCE | $(ECO_DIGESTS)
	$(STAMP) $@ $(TOOLS) eco/blc_eco1_logic.sv flow/eco1_logic.tcl $(CONFIG)

$(ECO_FLOW_DIR)/eco1_logic.v: $(ECO_DIGESTS)/eco1_logic | $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) $(YOSYS) -c flow/eco1_logic.tcl > $(ECO_LOGS)/eco1_logic.log 2>&1
	grep "cells$$" $(ECO_REPORTS)/eco1_logic_stat.txt | head -1

# Insert, place, clock and scan: eco1_1_insert, eco1_2_place, eco1_3_scan
eco1-insert: $(ECO_FLOW_DIR)/eco1_3_scan.odb

$(ECO_DIGESTS)/eco1_insert: $(ECO_START) $(ECO_FLOW_DIR)/eco1_logic.v FORCE
	$(STAMP) $@ flow/eco1_insert.tcl $(ECO_COMMON) $(filter-out FORCE,$^)

$(ECO_FLOW_DIR)/eco1_3_scan.odb: $(ECO_DIGESTS)/eco1_insert
	$(ECO_ENV) INPUT=$(ECO_START) $(ECO_RUN) flow/eco1_insert.tcl > $(ECO_LOGS)/eco1_insert.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/eco1_insert.log; exit 1; }
	grep "^eco1:" $(ECO_LOGS)/eco1_insert.log | grep -v "placed"

# Repair of the new and changed paths, one mode a session
eco1-repair: $(ECO_FLOW_DIR)/eco1_4_repair.odb

$(ECO_DIGESTS)/eco1_repair: $(ECO_FLOW_DIR)/eco1_3_scan.odb FORCE
	$(STAMP) $@ --value ORDER="$(ECO_REPAIR_ORDER)" flow/eco1_repair.tcl $(ECO_COMMON) $(SDC_FILES) $<

$(ECO_FLOW_DIR)/eco1_4_repair.odb: $(ECO_DIGESTS)/eco1_repair
	input=eco1_3_scan; \
	for mode in $(ECO_REPAIR_ORDER); do \
	    output=eco1_4_repair_$$mode; \
	    $(ECO_ENV) MODE=$$mode INPUT=$$input OUTPUT=$$output $(ECO_RUN) flow/eco1_repair.tcl \
	        > $(ECO_LOGS)/$$output.log 2>&1 || { tail -5 $(ECO_LOGS)/$$output.log; exit 1; }; \
	    echo "eco1 repair $$mode: $$(grep '^eco1: repair added' $(ECO_LOGS)/$$output.log)"; \
	    input=$$output; \
	done; \
	cp $(ECO_FLOW_DIR)/$$input.odb $@

# Incremental route and antennas
eco1-route: $(ECO_FLOW_DIR)/eco1_5_route.odb

$(ECO_DIGESTS)/eco1_route: $(ECO_FLOW_DIR)/eco1_4_repair.odb FORCE
	$(STAMP) $@ flow/eco1_route.tcl flow/nets.tcl $(ECO_COMMON) $<

$(ECO_FLOW_DIR)/eco1_5_route.odb: $(ECO_DIGESTS)/eco1_route
	$(ECO_ENV) INPUT=eco1_4_repair OUTPUT=eco1_5_route $(ECO_RUN) flow/eco1_route.tcl \
	    > $(ECO_LOGS)/eco1_route.log 2>&1 || { tail -5 $(ECO_LOGS)/eco1_route.log; exit 1; }
	grep "^eco1:\|^antenna round\|^route:" $(ECO_LOGS)/eco1_route.log

# Fixes of violations that the router took as clean
eco1-fix: $(ECO_FLOW_DIR)/eco1_6_fix.odb

$(ECO_DIGESTS)/eco1_fix: $(ECO_FLOW_DIR)/eco1_5_route.odb FORCE
	$(STAMP) $@ flow/eco1_fix.tcl flow/nets.tcl $(ECO_COMMON) $<

$(ECO_FLOW_DIR)/eco1_6_fix.odb: $(ECO_DIGESTS)/eco1_fix
	$(ECO_ENV) INPUT=eco1_5_route OUTPUT=eco1_6_fix $(ECO_RUN) flow/eco1_fix.tcl \
	    > $(ECO_LOGS)/eco1_fix.log 2>&1 || { tail -5 $(ECO_LOGS)/eco1_fix.log; exit 1; }
	grep "^eco1 fix:\|^route:" $(ECO_LOGS)/eco1_fix.log

# Final database, netlist, abstract, parasitics, GDS and picture
eco1-final: $(ECO_FLOW_DIR)/final.gds

$(ECO_DIGESTS)/eco1_final: $(ECO_FLOW_DIR)/eco1_6_fix.odb FORCE
	$(STAMP) $@ flow/final.tcl flow/eco1_image.tcl scripts/eco_picture.py scripts/gds.py $(CONFIG) $<

# The floorplan report goes with it: the floorplan is release 1.0's, and
# the clock script reads its utilization.
$(ECO_FLOW_DIR)/final.odb: $(ECO_DIGESTS)/eco1_final
	cp $(ECO_FLOW_DIR)/eco1_6_fix.odb $(ECO_FLOW_DIR)/7_eco.odb
	cp $(REPORTS)/2_floorplan.txt $(ECO_REPORTS)/2_floorplan.txt
	$(ECO_ENV) $(ECO_RUN) flow/final.tcl > $(ECO_LOGS)/8_final.log 2>&1

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb
	$(KLAYOUT) -r scripts/gds.py -rd top=blc -rd def=$(ECO_FLOW_DIR)/final.def -rd gds=$@ \
	    -rd layer_map=$(LAYER_MAP) -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    > $(ECO_LOGS)/8_gds.log 2>&1 || { tail -5 $(ECO_LOGS)/8_gds.log; exit 1; }
	tail -1 $(ECO_LOGS)/8_gds.log
	$(ECO_ENV) $(ECO_RUN) flow/eco1_image.tcl > $(ECO_LOGS)/8_image.log 2>&1
	python3 scripts/eco_picture.py $(ECO_REPORTS)/final_eco1_instances.txt $(ECO_REPORTS)/final_eco1.png

eco1: $(ECO_FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Views, crossings, clocks and own checks of the ECO'd layout
# ----------------------------------------------------------------------------
# The 1.0 rules of flow/flow.mk build them for another folder; -o and an
# empty FINAL_TARGET keep make from rebuilding the ECO'd final database by
# the 1.0 stages.
ECO_MAKE := $(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(ECO_FLOW_DIR) FINAL_TARGET= THREADS=$(THREADS) \
            -o $(ECO_FLOW_DIR)/final.odb

.PHONY: eco1-views eco1-crossings eco1-clocks eco1-checks eco1-views-against-signoff

eco1-views: $(ECO_FLOW_DIR)/final.gds
	$(ECO_MAKE) views

eco1-crossings: eco1-views
	$(ECO_MAKE) crossings

eco1-clocks: $(ECO_FLOW_DIR)/final.gds
	$(ECO_MAKE) clocks CLOCK_STAGE=final

eco1-checks: $(ECO_DIR)/design.json $(ECO_FLOW_DIR)/final.gds
	python3 $(ECO_DIR)/tests/run_checks.py --scan-netlist $(ECO_FLOW_DIR)/final.odb \
	    --lengths $(ECO_REPORTS)/eco1_scan_chains.txt

eco1-views-against-signoff:
	$(ECO_MAKE) views_against_signoff SIGNOFF_REPORT=$(SIGNOFF_REPORT)

ECO_BUILT := eco1-synth eco1 eco1-views eco1-crossings

# ----------------------------------------------------------------------------
# CI of the patched copy
# ----------------------------------------------------------------------------
# The bench, coverage and mutants by signoff, the unit test of the status
# logic, and the clock-switch and four-state runs on the patched RTL.
.PHONY: eco1-ci eco1-unit eco1-rtl-checks

eco1-unit: $(ECO_DIR)/design.json
	python3 $(ECO_DIR)/tests/eco1_status/run.py

eco1-rtl-checks: $(ECO_DIR)/design.json
	python3 $(ECO_DIR)/tests/run_checks.py

eco1-ci: eco1-function eco1-unit eco1-rtl-checks

# ----------------------------------------------------------------------------
# Path excerpts of the ECO'd layout
# ----------------------------------------------------------------------------
# Worst paths through the ECO cells on the parasitics of a signoff run
# (SIGNOFF_OUT, its --out folder), func_a at slow and shift at both corners.
SIGNOFF_OUT ?= build/signoff/blc-eco1

.PHONY: eco1-paths

eco1-paths: $(ECO_FLOW_DIR)/final.odb
	for view in func_a:slow shift:slow shift:fast; do \
	    mode=$${view%:*}; corner=$${view#*:}; \
	    $(ECO_ENV) MODE=$$mode CORNER=$$corner SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	        $(ECO_RUN) flow/eco1_paths.tcl > $(ECO_REPORTS)/eco1_paths_$${mode}_$$corner.txt 2>&1 || exit 1; \
	done
	grep -h "^===\|slack (" $(ECO_REPORTS)/eco1_paths_*.txt
