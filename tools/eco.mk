# ----------------------------------------------------------------------------
# eco.mk : parity blanking change, in metal on the routed lane
# ----------------------------------------------------------------------------
# The released sources stay as they are. The change to RTL, model and bench is a patch
# applied to a copy, and the layout change is a stage on the rebuilt base lane.

ECO_SRC        = $(BUILD)/eco/src
ECO_DIFF       = eco/parity_blank.diff
ECO_TABLE      = eco/parity_blank_spares.tsv
ECO_DESIGNS    = design.json designs/buc_lane.json
ECO_TREE_FILES = $(RTL_FILES) $(sort $(wildcard model/*.sv tb/*.sv sim/*.sv)) $(ECO_DESIGNS)
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_APPLIED    = $(ECO_SRC)/applied.txt
eco_stamp      = $(LANE_DIR)/stamps/$(1)

# ----------------------------------------------------------------------------
# Changed sources
# ----------------------------------------------------------------------------
# The design files of the copy name the copy's sources. applied.txt holds the
# checksums of the patched files, so later stages follow their content.
.PHONY: eco-sources
eco-sources: $(ECO_APPLIED)

# The 1100 MHz grade's design files are the changed ones at its period.
$(ECO_APPLIED): $(ECO_TREE_FILES) $(ECO_DIFF) scripts/grade_designs.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_TREE_FILES) $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_DIFF)
	sed -i -E 's#"(rtl|model|tb|sim)/#"$(ECO_SRC)/\1/#' $(addprefix $(ECO_SRC)/,$(ECO_DESIGNS))
	python3 scripts/grade_designs.py --tree $(ECO_SRC) --grade 1100 --period-ns 0.909
	cd $(ECO_SRC) && find . -type f ! -name applied.txt | LC_ALL=C sort | xargs sha256sum > applied.txt.new && mv applied.txt.new applied.txt

$(addprefix $(ECO_SRC)/,$(ECO_TREE_FILES)): $(ECO_APPLIED)

# A speed grade synthesizes the changed sources afresh and takes no metal-only stage.
ifeq ($(GRADE),)

# ----------------------------------------------------------------------------
# Synthesis of the changed RTL, and the changed cone against the base netlist
# ----------------------------------------------------------------------------
ECO_NETLIST = $(LANE_DIR)/synth/buc_lane.v

$(call eco_stamp,synth): $(ECO_APPLIED) $(LANE_MODE_SDC) tools/synth.tcl FORCE
	$(update_stamp)

$(ECO_NETLIST): $(call eco_stamp,synth)
	@mkdir -p $(LANE_DIR)/synth
	printf '%s\n' $(ECO_RTL_FILES) > $(LANE_DIR)/synth/sources.f
	$(SYNTHESIS) --run-record $(LANE_DIR)/synth/run.json tools/synth.tcl \
	    top buc_lane out $(LANE_DIR)/synth sources $(LANE_DIR)/synth/sources.f \
	    sdc "$(LANE_MODE_SDC)" blackbox fakeram_256x64 \
	    macro_libs $(SRAM_LIB) macro_lefs $(SRAM_LEF) threads $(THREADS) \
	    2> $(LANE_DIR)/synth/synth.log
	$(call check_synthesis_constraints,$(LANE_DIR)/synth/synth.log)

$(LANE_DIR)/reports/eco_cone.txt: $(LANE_NETLIST) $(ECO_NETLIST) scripts/eco_cone.py
	@mkdir -p $(@D)
	python3 scripts/eco_cone.py --base $(LANE_NETLIST) --new $(ECO_NETLIST) --liberty-dir $(PLATFORM_DIR)/lib/NLDM --report $@

# ----------------------------------------------------------------------------
# Metal-only stage on the routed base lane
# ----------------------------------------------------------------------------
# It starts from the base lane's final database, whose DEF the base check holds to
# release 1.2's, and writes the delivered lane's final database, DEF, netlist and SPEF.
$(call eco_stamp,eco): $(LANE_BASE_DIR)/final.odb $(LANE_SETTINGS) flow/buc_lane/eco.tcl $(ECO_TABLE) $(LANE_FLOW_SDC) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE %.odb,$^) $(LANE_BASE_DIR)/final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi

$(LANE_DIR)/final.odb: $(call eco_stamp,eco)
	LEVEL=buc_lane LEVEL_DIR=$(LANE_DIR) SDC_FILES="$(LANE_FLOW_SDC)" ECO_BASE=$(LANE_BASE_DIR)/final.odb ECO_PATCH=$(ECO_TABLE) \
	    $(LAYOUT) -log $(LANE_DIR)/eco.log -exit flow/buc_lane/eco.tcl
	$(call check_constraints,$(LANE_DIR)/eco.log)

$(addprefix $(LANE_DIR)/final.,def v spef): $(LANE_DIR)/final.odb
	test -s $@

$(call eco_stamp,gds): $(LANE_DIR)/final.odb flow/merge_gds.py $(KLAYOUT_TECH) $(GDS_LEFS) $(CELL_GDS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE %.odb,$^) $(LANE_DIR)/final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi

$(LANE_DIR)/final.gds: $(call eco_stamp,gds)
	klayout -zz -rd design=$(LANE_DIR)/final.def -rd gds=$@ -rd lyt=$(KLAYOUT_TECH) \
	    -rd lefs="$(GDS_LEFS)" -rd cells="$(CELL_GDS)" -rd empty='fakeram.*' \
	    -r flow/merge_gds.py > $(LANE_DIR)/gds.log 2>&1 || { cat $(LANE_DIR)/gds.log; exit 1; }

# Picture with the spare clusters and the patched cells marked
$(LANE_DIR)/final.png: $(LANE_DIR)/final.odb flow/buc_lane/eco_picture.tcl $(ECO_TABLE)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE_DIR)/final.def PICTURE_PNG=$@ ECO_PATCH=$(ECO_TABLE) \
	    openroad -no_splash -exit flow/buc_lane/eco_picture.tcl > $(LANE_DIR)/final_picture.log 2>&1

endif
