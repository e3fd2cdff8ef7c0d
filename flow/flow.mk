# ============================================================================
# flow.mk  Make rules of the BLC physical flow, synthesis to placement
# ============================================================================
# Each stage depends on a digest of its inputs, which scripts/stamp.py
# rewrites only when their content changes, so a fresh checkout or a touched
# file with the same content reruns nothing.

ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := place
endif

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
FLOW_DIR   ?= build/flow
THREADS    ?= 8
TAPS       ?= 2
RTL_FILES  ?= $(shell python3 scripts/design_files.py)
MODES      := func_a func_b shift

DIGESTS    := $(FLOW_DIR)/digests
LOGS       := $(FLOW_DIR)/logs
REPORTS    := $(FLOW_DIR)/reports
STAMP      := python3 scripts/stamp.py
YOSYS      := yosys
OPENROAD   := openroad -no_init -threads $(THREADS) -exit
FLOW_ENV   := FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) OMP_NUM_THREADS=$(THREADS)
CONFIG     := flow/config.tcl
SDC_FILES  := $(wildcard constraints/*.sdc)
TOOLS      := --tool "$(YOSYS) -V" --tool "openroad -version"

.PHONY: synth floorplan pdn place_global place check_floorplan FORCE
FORCE:

$(DIGESTS) $(LOGS) $(REPORTS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------
synth: $(FLOW_DIR)/1_synth.v

$(DIGESTS)/1_synth: FORCE | $(DIGESTS)
	$(STAMP) $@ $(TOOLS) --value TAPS=$(TAPS) flow/synth.tcl $(CONFIG) $(RTL_FILES)

$(FLOW_DIR)/1_synth.v: $(DIGESTS)/1_synth | $(LOGS) $(REPORTS)
	$(FLOW_ENV) TAPS=$(TAPS) RTL_FILES="$(RTL_FILES)" \
	    $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1
	grep -A3 "Number of cells\|cells$$" $(REPORTS)/synth_logic.txt | head -1

# ----------------------------------------------------------------------------
# 2 Floorplan, macros, pins and scan flops
# ----------------------------------------------------------------------------
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(DIGESTS)/2_floorplan: $(FLOW_DIR)/1_synth.v FORCE
	$(STAMP) $@ flow/floorplan.tcl flow/pins.tcl $(CONFIG) $<

$(FLOW_DIR)/2_floorplan.odb: $(DIGESTS)/2_floorplan
	$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1

# ----------------------------------------------------------------------------
# 3 Power grid
# ----------------------------------------------------------------------------
pdn: $(FLOW_DIR)/3_pdn.odb

$(DIGESTS)/3_pdn: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(STAMP) $@ flow/pdn.tcl $(CONFIG) $<

$(FLOW_DIR)/3_pdn.odb: $(DIGESTS)/3_pdn
	$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1

# ----------------------------------------------------------------------------
# 4 Global placement and scan chains
# ----------------------------------------------------------------------------
place_global: $(FLOW_DIR)/4_place_global.odb

$(DIGESTS)/4_place_global: $(FLOW_DIR)/3_pdn.odb FORCE
	$(STAMP) $@ flow/place_global.tcl flow/pins.tcl $(CONFIG) $<

$(FLOW_DIR)/4_place_global.odb: $(DIGESTS)/4_place_global
	$(FLOW_ENV) $(OPENROAD) flow/place_global.tcl > $(LOGS)/4_place_global.log 2>&1

# ----------------------------------------------------------------------------
# 5 Repair, detailed placement and timing of every mode
# ----------------------------------------------------------------------------
place: $(FLOW_DIR)/5_place.odb

$(DIGESTS)/5_place: $(FLOW_DIR)/4_place_global.odb FORCE
	$(STAMP) $@ flow/place.tcl flow/timing.tcl flow/image.tcl $(CONFIG) $(SDC_FILES) $<

$(FLOW_DIR)/5_place.odb: $(DIGESTS)/5_place
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl > $(LOGS)/5_place.log 2>&1
	for mode in $(MODES); do \
	    $(FLOW_ENV) MODE=$$mode STAGE=5_place $(OPENROAD) flow/timing.tcl \
	        > $(LOGS)/5_place_$$mode.log 2>&1 || exit 1; \
	    echo "$$mode: $$(tr -s ' ' < $(REPORTS)/5_place_$${mode}_summary.txt | paste -sd ' ')"; \
	done
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(LOGS)/5_place_image.log 2>&1

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
check_floorplan: $(FLOW_DIR)/5_place.odb
	python3 scripts/check_floorplan.py --build $(FLOW_DIR)
