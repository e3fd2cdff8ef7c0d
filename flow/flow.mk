# ============================================================================
# flow.mk  Make rules of the BLC physical flow, synthesis to GDS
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
MODES      := func_a func_b shift capture

DIGESTS    := $(FLOW_DIR)/digests
LOGS       := $(FLOW_DIR)/logs
REPORTS    := $(FLOW_DIR)/reports
STAMP      := python3 scripts/stamp.py
YOSYS      := yosys
OPENROAD   := openroad -no_init -threads $(THREADS) -exit
FLOW_ENV   := FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) OMP_NUM_THREADS=$(THREADS)
CONFIG     := flow/config.tcl
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KLAYOUT    := klayout -zz
SDC_FILES  := $(wildcard constraints/*.sdc)
TOOLS      := --tool "$(YOSYS) -V" --tool "openroad -version"

.PHONY: synth floorplan pdn place_global place check_floorplan FORCE
.PHONY: cts global_route route eco final views views_against_signoff congestion clock-picture clocks crossings size
.PHONY: capture-trees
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

# ----------------------------------------------------------------------------
# 6 Clock trees, then setup and hold repair of every mode
# ----------------------------------------------------------------------------
# Each mode is repaired on the database of the one before; func_a, the
# tightest, goes last. Capture follows shift, since both clock every
# register from ref_a through the test clock muxes.
REPAIR_ORDER := shift capture func_b func_a

cts: $(FLOW_DIR)/6_cts.odb

$(DIGESTS)/6_1_tree: $(FLOW_DIR)/5_place.odb FORCE
	$(STAMP) $@ flow/cts.tcl $(CONFIG) $(SDC_FILES) $<

$(FLOW_DIR)/6_1_tree.odb: $(DIGESTS)/6_1_tree
	$(FLOW_ENV) $(OPENROAD) flow/cts.tcl > $(LOGS)/6_1_tree.log 2>&1

$(DIGESTS)/6_cts: $(FLOW_DIR)/6_1_tree.odb FORCE
	$(STAMP) $@ flow/repair.tcl flow/report_timing.tcl flow/measure_clocks.tcl \
	    scripts/measure_clocks.py $(CONFIG) $(SDC_FILES) $<

$(FLOW_DIR)/6_cts.odb: $(DIGESTS)/6_cts
	input=6_1_tree; \
	for mode in $(REPAIR_ORDER); do \
	    $(FLOW_ENV) MODE=$$mode INPUT=$$input OUTPUT=6_2_$$mode $(OPENROAD) flow/repair.tcl \
	        > $(LOGS)/6_2_$$mode.log 2>&1 || exit 1; \
	    echo "repair $$mode: $$(grep '^before\|^after' $(LOGS)/6_2_$$mode.log | paste -sd ' ')"; \
	    input=6_2_$$mode; \
	done; \
	cp $(FLOW_DIR)/$$input.odb $@
	$(MAKE) -f flow/flow.mk --no-print-directory STAGE=6_cts PARASITICS=placement timing

# ----------------------------------------------------------------------------
# 7 Global route, antennas, fill and detailed route
# ----------------------------------------------------------------------------
global_route: $(FLOW_DIR)/7_1_global_route.odb
route: $(FLOW_DIR)/7_route.odb

$(DIGESTS)/7_1_global_route: $(FLOW_DIR)/6_cts.odb FORCE
	$(STAMP) $@ flow/global_route.tcl $(CONFIG) $(SDC_FILES) $<

# Detailed routing starts only from a global route without overflow.
$(FLOW_DIR)/7_1_global_route.odb: $(DIGESTS)/7_1_global_route
	$(FLOW_ENV) $(OPENROAD) flow/global_route.tcl > $(LOGS)/7_1_global_route.log 2>&1
	grep "^global route:\|^after repair" $(LOGS)/7_1_global_route.log
	awk '/Final congestion report/ { found = 1 } found && /^Total +[0-9]/ { total = $$0 } \
	    END { print total; count = split(total, field); \
	          if (total == "" || field[count] != 0) { print "global route: overflow"; exit 1 } }' \
	    $(LOGS)/7_1_global_route.log

$(DIGESTS)/7_route: $(FLOW_DIR)/7_1_global_route.odb FORCE
	$(STAMP) $@ flow/detail_route.tcl flow/nets.tcl flow/report_timing.tcl flow/parasitics.tcl \
	    $(CONFIG) $<

$(FLOW_DIR)/7_route.odb: $(DIGESTS)/7_route
	$(FLOW_ENV) $(OPENROAD) flow/detail_route.tcl > $(LOGS)/7_route.log 2>&1
	grep "DRT-0199\|Total wire length\|Total number of vias" $(LOGS)/7_route.log | tail -3
	$(MAKE) -f flow/flow.mk --no-print-directory STAGE=7_route PARASITICS=extracted timing

# ----------------------------------------------------------------------------
# 7.2 Repair on extracted wires, one session for each mode
# ----------------------------------------------------------------------------
# func_b is left out: its core_clk hold paths are func_a's, and its hold
# repair, blind to func_a setup, put 0.87 ns of delay on a func_a path.
# func_a gets a second round, since nets changed in the first are timed on
# wire-load models until they are routed.
ECO_ORDER := shift capture func_a func_a

eco: $(FLOW_DIR)/7_eco.odb

$(DIGESTS)/7_eco: $(FLOW_DIR)/7_route.odb FORCE
	$(STAMP) $@ --value ECO_ORDER="$(ECO_ORDER)" flow/eco.tcl flow/nets.tcl flow/extract.tcl flow/parasitics.tcl \
	    flow/report_timing.tcl $(CONFIG) $(SDC_FILES) $<

$(FLOW_DIR)/7_eco.odb: $(DIGESTS)/7_eco
	input=7_route; round=1; \
	for mode in $(ECO_ORDER); do \
	    output=7_eco_$${round}_$$mode; \
	    rm -f $(FLOW_DIR)/$$output.odb; \
	    $(FLOW_ENV) INPUT=$$input $(OPENROAD) flow/extract.tcl \
	        > $(LOGS)/$${output}_extract.log 2>&1 || exit 1; \
	    $(FLOW_ENV) MODE=$$mode INPUT=$$input OUTPUT=$$output $(OPENROAD) flow/eco.tcl \
	        > $(LOGS)/$$output.log 2>&1 || exit 1; \
	    [ -f $(FLOW_DIR)/$$output.odb ] || { echo "eco: round $$round wrote no $$output.odb"; exit 1; }; \
	    echo "eco $$round $$mode: $$(grep '^routed\|^after\|^eco:\|^antenna round' $(LOGS)/$$output.log | paste -sd ' ')"; \
	    input=$$output; round=$$((round + 1)); \
	done; \
	cp $(FLOW_DIR)/$$input.odb $@
	$(MAKE) -f flow/flow.mk --no-print-directory STAGE=7_eco PARASITICS=extracted timing

# ----------------------------------------------------------------------------
# 7.3 Useful skew on the ECO's database
# ----------------------------------------------------------------------------
# In run s24 the last ECO round left func_a at +0.214 ns once its nets were
# routed, 31 ps under the setup goal, on one multiplier endpoint, and a
# further repair round (run s25) lost its gain on routing. The registers
# that end such paths take a later clock through leaf buffers instead.
close: $(FLOW_DIR)/7_close.odb

$(DIGESTS)/7_close: $(FLOW_DIR)/7_eco.odb FORCE
	$(STAMP) $@ flow/close.tcl flow/nets.tcl flow/extract.tcl flow/parasitics.tcl \
	    flow/report_timing.tcl $(CONFIG) $(SDC_FILES) $<

$(FLOW_DIR)/7_close.odb: $(DIGESTS)/7_close
	rm -f $(FLOW_DIR)/7_close_skew.odb
	$(FLOW_ENV) INPUT=7_eco $(OPENROAD) flow/extract.tcl > $(LOGS)/7_close_extract.log 2>&1
	$(FLOW_ENV) INPUT=7_eco OUTPUT=7_close_skew $(OPENROAD) flow/close.tcl > $(LOGS)/7_close.log 2>&1
	[ -f $(FLOW_DIR)/7_close_skew.odb ] || { tail -5 $(LOGS)/7_close.log; exit 1; }
	grep "^routed\|^close:\|^antenna round" $(LOGS)/7_close.log
	cp $(FLOW_DIR)/7_close_skew.odb $@
	$(MAKE) -f flow/flow.mk --no-print-directory STAGE=7_close PARASITICS=extracted timing

# ----------------------------------------------------------------------------
# 8 Final database, netlist, GDS and views
# ----------------------------------------------------------------------------
GDS_LEFS  := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
             $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
             $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
             $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
             $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

final: $(FLOW_DIR)/final.gds

$(DIGESTS)/8_final: $(FLOW_DIR)/7_close.odb FORCE
	$(STAMP) $@ flow/final.tcl flow/image_route.tcl scripts/gds.py $(CONFIG) $<

$(FLOW_DIR)/final.odb: $(DIGESTS)/8_final
	$(FLOW_ENV) $(OPENROAD) flow/final.tcl > $(LOGS)/8_final.log 2>&1

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	$(KLAYOUT) -r scripts/gds.py -rd top=blc -rd def=$(FLOW_DIR)/final.def -rd gds=$@ \
	    -rd layer_map=$(LAYER_MAP) -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    > $(LOGS)/8_gds.log 2>&1 || { tail -5 $(LOGS)/8_gds.log; exit 1; }
	tail -1 $(LOGS)/8_gds.log
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image_route.tcl > $(LOGS)/8_image.log 2>&1

# Congestion map of a fresh global route on the final database
congestion: $(REPORTS)/final_congestion.png

$(REPORTS)/final_congestion.png: $(FLOW_DIR)/final.odb flow/image_congestion.tcl
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image_congestion.tcl > $(LOGS)/8_congestion.log 2>&1
	grep "^congestion:" $(LOGS)/8_congestion.log

# Clock cells by size, with a line from each to the centre of its sinks
clock-picture: $(REPORTS)/final_clock.png

$(REPORTS)/final_clock.png: $(FLOW_DIR)/final.odb flow/clock_cells.tcl scripts/clock_picture.py
	$(FLOW_ENV) STAGE=final $(OPENROAD) flow/clock_cells.tcl > $(LOGS)/8_clock_cells.log 2>&1
	python3 scripts/clock_picture.py $(REPORTS)/final_clock_cells.tsv $@

# ----------------------------------------------------------------------------
# 8.1 Hand-off views
# ----------------------------------------------------------------------------
# Corner parasitics, a timing model of each mode and corner, a stand-alone
# SDC of each mode, and their checks: each model is read back in a session
# of its own and set against flat timing, each SDC view must give the
# committed constraints' worst slacks at every corner, and the abstract is
# held to the DEF and the pin plan. Each view depends on a digest of its
# inputs, as the stages do.
MODEL_CORNERS := slow fast
SPEF_CORNERS  := slow typ fast
VIEW_SCRIPTS  := flow/view_libraries.tcl flow/view_check.tcl $(CONFIG)
VIEW_SPEFS    := $(foreach corner,$(SPEF_CORNERS),$(FLOW_DIR)/final_$(corner).spef)
VIEW_SDCS     := $(foreach mode,$(MODES),$(FLOW_DIR)/final_$(mode).sdc)
VIEW_LIBS     := $(foreach mode,$(MODES),$(foreach corner,$(MODEL_CORNERS),$(FLOW_DIR)/final_$(mode)_$(corner).lib))
MODEL_TABLES  := $(foreach mode,$(MODES),$(foreach corner,$(MODEL_CORNERS),\
                     $(foreach table,flat flat_underated arcs,$(REPORTS)/final_$(mode)_$(corner)_$(table).tsv)))
SDC_CHECKS    := $(foreach label,committed generated,$(foreach mode,$(MODES),\
                     $(foreach corner,$(SPEF_CORNERS),$(REPORTS)/8_view_$(label)_$(mode)_$(corner).tsv)))

# The make target that writes the database. The views of a database that
# another flow wrote, such as the ECO's, are made with FINAL_TARGET empty:
# make then takes final.odb, final.v, final.def and final.lef in FLOW_DIR
# as they are and looks for no stage behind them.
FINAL_TARGET  ?= $(FLOW_DIR)/final.odb

views: $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) \
       $(REPORTS)/8_view_models.txt $(REPORTS)/8_view_sdc.txt $(REPORTS)/8_view_abstract.txt

# One extraction at nominal gives all three corners.
$(DIGESTS)/8_view_parasitics: $(FINAL_TARGET) FORCE
	$(STAMP) $@ flow/view_parasitics.tcl flow/parasitics.tcl $(CONFIG) $(FLOW_DIR)/final.odb

$(VIEW_SPEFS) &: $(DIGESTS)/8_view_parasitics | $(LOGS)
	$(FLOW_ENV) $(OPENROAD) flow/view_parasitics.tcl > $(LOGS)/8_view_parasitics.log 2>&1 \
	    || { rm -f $(VIEW_SPEFS); exit 1; }

# Timing model of one mode and corner, read back in a session of its own
define timing_model_rule
$(DIGESTS)/8_view_model_$(1)_$(2): $(FINAL_TARGET) $(FLOW_DIR)/final_$(2).spef FORCE
	$(STAMP) $$@ flow/timing_model.tcl $(VIEW_SCRIPTS) $(SDC_FILES) $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_$(2).spef

$(FLOW_DIR)/final_$(1)_$(2).lib: $(DIGESTS)/8_view_model_$(1)_$(2) | $(LOGS) $(REPORTS)
	$(FLOW_ENV) MODE=$(1) CORNER=$(2) $(OPENROAD) flow/timing_model.tcl \
	    > $(LOGS)/8_view_model_$(1)_$(2).log 2>&1 || { rm -f $$@; exit 1; }
	$(FLOW_ENV) CHECK=model MODE=$(1) CORNER=$(2) $(OPENROAD) flow/view_check.tcl \
	    > $(LOGS)/8_view_read_$(1)_$(2).log 2>&1 || { rm -f $$@; exit 1; }
	tail -1 $(LOGS)/8_view_read_$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call timing_model_rule,$(mode),$(corner)))))

# Stand-alone SDC of one mode. Its reference registers are timed one corner
# a session, the slow corner first, since it chooses them.
define sdc_view_rule
$(DIGESTS)/8_view_sdc_$(1): $(FINAL_TARGET) $(VIEW_SPEFS) FORCE
	$(STAMP) $$@ flow/sdc_view.tcl $(VIEW_SCRIPTS) $(SDC_FILES) $(FLOW_DIR)/final.odb $(VIEW_SPEFS)

$(FLOW_DIR)/final_$(1).sdc: $(DIGESTS)/8_view_sdc_$(1) | $(LOGS) $(REPORTS)
	for corner in $(SPEF_CORNERS); do \
	    $(FLOW_ENV) MODE=$(1) CORNER=$$$$corner $(OPENROAD) flow/sdc_view.tcl \
	        > $(LOGS)/8_view_sdc_$(1)_$$$$corner.log 2>&1 || { rm -f $$@; exit 1; }; \
	done
	$(FLOW_ENV) MODE=$(1) $(OPENROAD) flow/sdc_view.tcl > $(LOGS)/8_view_sdc_$(1).log 2>&1 || { rm -f $$@; exit 1; }
	grep "^reference\|^sdc view" $(LOGS)/8_view_sdc_$(1).log
endef
$(foreach mode,$(MODES),$(eval $(call sdc_view_rule,$(mode))))

# Worst slacks of final.v under the committed SDC and under the view
define sdc_check_rule
$(DIGESTS)/8_view_$(1)_$(2)_$(3): $(FINAL_TARGET) $(FLOW_DIR)/final_$(3).spef $(4) FORCE
	$(STAMP) $$@ $(VIEW_SCRIPTS) $(FLOW_DIR)/final.v $(FLOW_DIR)/final_$(3).spef $(4)

$(REPORTS)/8_view_$(1)_$(2)_$(3).tsv: $(DIGESTS)/8_view_$(1)_$(2)_$(3) | $(LOGS) $(REPORTS)
	$(FLOW_ENV) CHECK=sdc LABEL=$(1) SDC=$(5) MODE=$(2) CORNER=$(3) $(OPENROAD) flow/view_check.tcl \
	    > $(LOGS)/8_view_$(1)_$(2)_$(3).log 2>&1 || { rm -f $$@; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(SPEF_CORNERS),\
    $(eval $(call sdc_check_rule,committed,$(mode),$(corner),$(SDC_FILES),constraints/blc_$(mode).sdc))\
    $(eval $(call sdc_check_rule,generated,$(mode),$(corner),$(FLOW_DIR)/final_$(mode).sdc,$(FLOW_DIR)/final_$(mode).sdc))))

# Reports are kept only when their check passes, so that make repeats a
# failed check.
$(DIGESTS)/8_view_models: $(VIEW_LIBS) FORCE
	$(STAMP) $@ scripts/compare_views.py $(VIEW_LIBS) $(MODEL_TABLES)

$(REPORTS)/8_view_models.txt: $(DIGESTS)/8_view_models
	python3 scripts/compare_views.py models --build $(FLOW_DIR) --out $@.new && mv $@.new $@

$(DIGESTS)/8_view_sdc: $(SDC_CHECKS) FORCE
	$(STAMP) $@ scripts/compare_views.py $(SDC_CHECKS)

$(REPORTS)/8_view_sdc.txt: $(DIGESTS)/8_view_sdc
	python3 scripts/compare_views.py sdc --build $(FLOW_DIR) --out $@.new && mv $@.new $@

$(DIGESTS)/8_view_abstract: $(FINAL_TARGET) FORCE
	$(STAMP) $@ scripts/check_abstract.py $(CONFIG) $(FLOW_DIR)/final.lef $(FLOW_DIR)/final.def

$(REPORTS)/8_view_abstract.txt: $(DIGESTS)/8_view_abstract | $(REPORTS)
	python3 scripts/check_abstract.py --build $(FLOW_DIR) > $@.new; status=$$?; cat $@.new; \
	    [ $$status -eq 0 ] && mv $@.new $@

# The SDC views against the figures of a signoff run (SIGNOFF_REPORT=.../report.json)
views_against_signoff: $(SDC_CHECKS)
	python3 scripts/compare_views.py sdc --build $(FLOW_DIR) --report $(SIGNOFF_REPORT)

# ----------------------------------------------------------------------------
# Timing of every mode at both corners, and the clock budgets
# ----------------------------------------------------------------------------
timing:
	for mode in $(MODES); do \
	    $(FLOW_ENV) MODE=$$mode STAGE=$(STAGE) PARASITICS=$(PARASITICS) $(OPENROAD) \
	        flow/report_timing.tcl > $(LOGS)/$(STAGE)_timing_$$mode.log 2>&1 || exit 1; \
	    echo "$$mode: $$(tr -s ' ' < $(REPORTS)/$(STAGE)_$${mode}_summary.txt | paste -sd ' ')"; \
	done

# Worst routed delay of each crossing in the functional modes
crossings: $(REPORTS)/final_crossings.txt

$(REPORTS)/final_crossings.txt: $(FLOW_DIR)/final_slow.spef flow/report_crossings.tcl $(SDC_FILES)
	for mode in func_a func_b; do \
	    $(FLOW_ENV) MODE=$$mode $(OPENROAD) flow/report_crossings.tcl > $(LOGS)/8_crossings_$$mode.log 2>&1 \
	        || { tail -3 $(LOGS)/8_crossings_$$mode.log; exit 1; }; \
	done
	sed -n '/^crossing /,$$p' $(LOGS)/8_crossings_func_a.log > $@
	sed -n '/^crossing /,$$p' $(LOGS)/8_crossings_func_b.log | tail -n +2 >> $@
	cat $@

# Clock trees of capture and the worst register path between each pair
CAPTURE_TREES := $(REPORTS)/final_capture_trees_slow.txt $(REPORTS)/final_capture_trees_fast.txt \
                 $(REPORTS)/final_capture_trees.png

capture-trees: $(CAPTURE_TREES)

$(DIGESTS)/8_capture_trees: $(FINAL_TARGET) $(VIEW_SPEFS) FORCE
	$(STAMP) $@ flow/capture_trees.tcl scripts/capture_picture.py scripts/clock_picture.py $(CONFIG) $(SDC_FILES) \
	    $(FLOW_DIR)/final.odb $(VIEW_SPEFS)

$(CAPTURE_TREES) &: $(DIGESTS)/8_capture_trees | $(LOGS) $(REPORTS)
	for corner in slow fast; do \
	    $(FLOW_ENV) STAGE=final CORNER=$$corner $(OPENROAD) flow/capture_trees.tcl > $(LOGS)/8_capture_trees_$$corner.log 2>&1 \
	        || { tail -3 $(LOGS)/8_capture_trees_$$corner.log; rm -f $(CAPTURE_TREES); exit 1; }; \
	    grep "^TREE\|^SPEED" $(REPORTS)/final_capture_trees_$$corner.txt; \
	done
	python3 scripts/capture_picture.py $(REPORTS)/final_capture_sinks_slow.tsv $(REPORTS)/final_capture_trees.png

# The same report on an earlier database, on placement estimates, such as
# 6_2_shift before capture's hold repair: make capture-trees-stage STAGE=6_2_shift
capture-trees-stage: $(FLOW_DIR)/$(STAGE).odb | $(LOGS) $(REPORTS)
	for corner in slow fast; do \
	    $(FLOW_ENV) STAGE=$(STAGE) CORNER=$$corner $(OPENROAD) flow/capture_trees.tcl \
	        > $(LOGS)/$(STAGE)_capture_trees_$$corner.log 2>&1 \
	        || { tail -3 $(LOGS)/$(STAGE)_capture_trees_$$corner.log; exit 1; }; \
	    grep "^TREE\|^CLASS" $(REPORTS)/$(STAGE)_capture_trees_$$corner.txt; \
	done

# SRAM read registers against their macro pins
read-registers: $(REPORTS)/final_read_registers.txt

$(DIGESTS)/8_read_registers: $(FINAL_TARGET) FORCE
	$(STAMP) $@ flow/read_registers.tcl $(CONFIG) $(FLOW_DIR)/final.odb

$(REPORTS)/final_read_registers.txt: $(DIGESTS)/8_read_registers | $(LOGS) $(REPORTS)
	$(FLOW_ENV) STAGE=final $(OPENROAD) flow/read_registers.tcl > $(LOGS)/8_read_registers.log 2>&1 \
	    || { tail -3 $(LOGS)/8_read_registers.log; rm -f $@; exit 1; }
	grep "^MACRO\|^TOTAL\|^ERROR" $@
	if grep -q "^ERROR" $@; then rm -f $@; exit 1; fi

# Logic cells of each unit, from a hierarchical synthesis of the same RTL
size: $(REPORTS)/synth_units.txt

$(REPORTS)/synth_units.txt: $(FLOW_DIR)/1_synth.v flow/synth_units.tcl
	$(FLOW_ENV) TAPS=$(TAPS) RTL_FILES="$(RTL_FILES)" \
	    $(YOSYS) -c flow/synth_units.tcl > $(LOGS)/1_synth_units.log 2>&1
	grep -A2 "=== design hierarchy ===" $@ | tail -1

# On the final database the clocks are timed on its extracted wires at the
# slow corner (final_slow.spef of the views), before routing on placement
# estimates.
CLOCK_STAGE      ?= 6_cts
CLOCK_PARASITICS ?= $(if $(filter final,$(CLOCK_STAGE)),extracted,placement)

clocks: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	python3 scripts/measure_clocks.py --build $(FLOW_DIR) --stage $(CLOCK_STAGE) \
	    --parasitics $(CLOCK_PARASITICS) --threads $(THREADS)
