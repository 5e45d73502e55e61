# ----------------------------------------------------------------------------
# flow.mk : synthesis, layout and equivalence commands
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
BUILD        ?= build
export PLATFORM_DIR THREADS

.DELETE_ON_ERROR:

SYNTHESIS = gatesyn
LAYOUT    = laypnr -threads $(THREADS) -no_splash
EQUIV     = eqcheck

SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LIB_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
             SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
CELL_LIBS_SS = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS))))
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_MODEL ?= $(firstword $(wildcard rtl/fakeram_256x64.sv sim/fakeram_256x64.sv))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Synthesis reads every RTL file and takes the level's top from them.
RTL_FILES    = $(sort $(wildcard rtl/*.sv))
SOURCES_FILE ?= $(BUILD)/flow/sources.f
# Synthesis takes the released RTL, or a grade's changed sources.
SYNTH_RTL    ?= $(RTL_FILES)
# Macros of the top's design file, such as a derivative's lane count
RTL_DEFINES  ?=
# The lane's own synthesis input: the top's, except in a derivative, whose lane is
# release 1.3's and keeps the released RTL under its own rules.
LANE_SYNTH_RTL    ?= $(SYNTH_RTL)
LANE_SOURCES_FILE ?= $(SOURCES_FILE)

# Sign-off configuration of each level, signoff/NAME.toml
LANE_LEVEL ?= buc_lane
TOP_LEVEL  ?= buc
# $(1) buc or buc_lane: that level's configuration
level_config = signoff/$(if $(filter buc,$(1)),$(TOP_LEVEL),$(LANE_LEVEL)).toml

# The list is rewritten only when it changes.
$(SOURCES_FILE): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SYNTH_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ifneq ($(LANE_SOURCES_FILE),$(SOURCES_FILE))
$(LANE_SOURCES_FILE): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(LANE_SYNTH_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

# The lane as released at 1.2, rebuilt, and the lane as delivered: the same routed
# lane with the parity blanking change made in metal (eco.mk)
LANE_BASE_DIR ?= $(BUILD)/buc_lane
LANE_DIR      ?= $(BUILD)/buc_lane_eco
LANE_MODE_SDC ?= constraints/buc_lane/func.sdc constraints/buc_lane/budgets.sdc
# Layout times the functional and BIST modes together.
LANE_FLOW_SDC ?= constraints/buc_lane/flow.sdc constraints/buc_lane/budgets.sdc
LANE_SETTINGS ?= flow/common.tcl flow/buc_lane/settings.tcl

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# Each lane stage depends on a stamp that holds the checksums of its inputs. The stamp
# is rewritten only when a checksum changes, so a stage runs again for new content and
# never for a new date alone, and each stage restarts from the database before it.
.PHONY: FORCE
FORCE:

STAMP_DIR = $(LANE_BASE_DIR)/stamps
stamp     = $(STAMP_DIR)/$(1)

define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# ----------------------------------------------------------------------------
# Lane synthesis
# ----------------------------------------------------------------------------
LANE_NETLIST = $(LANE_BASE_DIR)/synth/buc_lane.v

$(call stamp,synth): $(LANE_SOURCES_FILE) $(LANE_SYNTH_RTL) $(LANE_MODE_SDC) tools/synth.tcl FORCE
	$(update_stamp)

$(LANE_NETLIST): $(call stamp,synth)
	@mkdir -p $(LANE_BASE_DIR)/synth
	$(SYNTHESIS) --run-record $(LANE_BASE_DIR)/synth/run.json tools/synth.tcl \
	    top buc_lane out $(LANE_BASE_DIR)/synth sources $(LANE_SOURCES_FILE) \
	    sdc "$(LANE_MODE_SDC)" blackbox fakeram_256x64 \
	    macro_libs $(SRAM_LIB) macro_lefs $(SRAM_LEF) threads $(THREADS) \
	    2> $(LANE_BASE_DIR)/synth/synth.log
	$(call check_synthesis_constraints,$(LANE_BASE_DIR)/synth/synth.log)

# ----------------------------------------------------------------------------
# Lane layout stages
# ----------------------------------------------------------------------------
# A constraint that matches nothing is only a warning in the layout tool, so each stage's
# log is searched for one and the stage fails.
UNMATCHED = '\[WARNING STA-0(36[3-6]|471|472)\]'
check_constraints = ! grep -E $(UNMATCHED) $(1)
# The same in synthesis, where an SDC line that cannot run is a warning too
check_synthesis_constraints = ! grep -E '\[SDC-00[0-9]\]' $(1)

LANE_STAGE = LEVEL=buc_lane LEVEL_DIR=$(LANE_BASE_DIR) NETLIST=$(LANE_NETLIST) SDC_FILES="$(LANE_FLOW_SDC)" $(LAYOUT)

$(call stamp,1_floorplan): $(LANE_NETLIST) $(LANE_SETTINGS) flow/buc_lane/floorplan.tcl $(LANE_FLOW_SDC) FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/1_floorplan.odb: $(call stamp,1_floorplan)
	$(LANE_STAGE) -log $(LANE_BASE_DIR)/1_floorplan.log -exit flow/buc_lane/floorplan.tcl
	$(call check_constraints,$(LANE_BASE_DIR)/1_floorplan.log)

$(call stamp,2_power_grid): $(LANE_BASE_DIR)/1_floorplan.odb $(LANE_SETTINGS) flow/buc_lane/power_grid.tcl $(LANE_FLOW_SDC) FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/2_power_grid.odb: $(call stamp,2_power_grid)
	$(LANE_STAGE) -log $(LANE_BASE_DIR)/2_power_grid.log -exit flow/buc_lane/power_grid.tcl
	$(call check_constraints,$(LANE_BASE_DIR)/2_power_grid.log)

$(call stamp,3_scan): $(LANE_BASE_DIR)/2_power_grid.odb $(LANE_SETTINGS) flow/scan_swap.tcl $(LANE_FLOW_SDC) FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/3_scan.odb: $(call stamp,3_scan)
	$(LANE_STAGE) -log $(LANE_BASE_DIR)/3_scan.log -exit flow/scan_swap.tcl
	$(call check_constraints,$(LANE_BASE_DIR)/3_scan.log)

$(call stamp,4_place): $(LANE_BASE_DIR)/3_scan.odb $(LANE_SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(LANE_FLOW_SDC) FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/4_place.odb: $(call stamp,4_place)
	$(LANE_STAGE) -log $(LANE_BASE_DIR)/4_place.log -exit flow/place.tcl
	$(call check_constraints,$(LANE_BASE_DIR)/4_place.log)

$(call stamp,ir_drop): $(LANE_BASE_DIR)/4_place.odb $(LANE_SETTINGS) flow/buc_lane/ir_drop.tcl $(LANE_FLOW_SDC) FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/reports/ir_VDD.csv: $(call stamp,ir_drop)
	$(LANE_STAGE) -log $(LANE_BASE_DIR)/ir_drop.log -exit flow/buc_lane/ir_drop.tcl
	$(call check_constraints,$(LANE_BASE_DIR)/ir_drop.log)

$(call stamp,4_place_png): $(LANE_BASE_DIR)/4_place.odb flow/picture.tcl FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/4_place.png: $(call stamp,4_place_png)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE_BASE_DIR)/4_place.def PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(LANE_BASE_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Lane clock tree, routing and final database
# ----------------------------------------------------------------------------
$(call stamp,5_cts): $(LANE_BASE_DIR)/4_place.odb $(LANE_SETTINGS) flow/cts.tcl $(LANE_FLOW_SDC) FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/5_cts.odb: $(call stamp,5_cts)
	$(LANE_STAGE) -log $(LANE_BASE_DIR)/5_cts.log -exit flow/cts.tcl
	$(call check_constraints,$(LANE_BASE_DIR)/5_cts.log)

$(call stamp,6_global_route): $(LANE_BASE_DIR)/5_cts.odb $(LANE_SETTINGS) flow/global_route.tcl $(LANE_FLOW_SDC) FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/6_global_route.odb: $(call stamp,6_global_route)
	$(LANE_STAGE) -log $(LANE_BASE_DIR)/6_global_route.log -exit flow/global_route.tcl
	$(call check_constraints,$(LANE_BASE_DIR)/6_global_route.log)

$(call stamp,7_route): $(LANE_BASE_DIR)/6_global_route.odb $(LANE_SETTINGS) flow/route.tcl $(LANE_FLOW_SDC) FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/7_route.odb: $(call stamp,7_route)
	$(LANE_STAGE) -log $(LANE_BASE_DIR)/7_route.log -exit flow/route.tcl
	$(call check_constraints,$(LANE_BASE_DIR)/7_route.log)

# Fill, then final.odb, final.def and final.v, and the extracted timing reports
$(call stamp,final): $(LANE_BASE_DIR)/7_route.odb $(LANE_SETTINGS) flow/finish.tcl $(LANE_FLOW_SDC) FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/final.odb: $(call stamp,final)
	$(LANE_STAGE) -log $(LANE_BASE_DIR)/8_fill.log -exit flow/finish.tcl
	$(call check_constraints,$(LANE_BASE_DIR)/8_fill.log)

# ----------------------------------------------------------------------------
# Lane GDS and picture
# ----------------------------------------------------------------------------
# KLayout streams the final DEF through the platform's layer map and puts the kit's
# cell layouts in. The SRAMs have no layout and stay black boxes.
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEF)
CELL_GDS     = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(call stamp,gds): $(LANE_BASE_DIR)/final.odb flow/merge_gds.py $(KLAYOUT_TECH) $(GDS_LEFS) $(CELL_GDS) FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/final.gds: $(call stamp,gds)
	klayout -zz -rd design=$(LANE_BASE_DIR)/final.def -rd gds=$@ -rd lyt=$(KLAYOUT_TECH) \
	    -rd lefs="$(GDS_LEFS)" -rd cells="$(CELL_GDS)" -rd empty='fakeram.*' \
	    -r flow/merge_gds.py > $(LANE_BASE_DIR)/gds.log 2>&1 || { cat $(LANE_BASE_DIR)/gds.log; exit 1; }

$(call stamp,final_png): $(LANE_BASE_DIR)/final.odb flow/picture.tcl FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/final.png: $(call stamp,final_png)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE_BASE_DIR)/final.def PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(LANE_BASE_DIR)/final_picture.log 2>&1

# ----------------------------------------------------------------------------
# Lane equivalence, placed netlist against the RTL
# ----------------------------------------------------------------------------
LANE_EQUIV_DIR = $(abspath $(shell readlink -f $(BUILD)))/$(notdir $(LANE_BASE_DIR))/equivalence

$(call stamp,equivalence): $(LANE_BASE_DIR)/4_place.odb $(LANE_SOURCES_FILE) $(LANE_SYNTH_RTL) $(SRAM_MODEL) tools/equivalence.tcl FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/equivalence/report.json: $(call stamp,equivalence)
	rm -rf $(LANE_EQUIV_DIR) && mkdir -p $(LANE_EQUIV_DIR)/in
	$(SYNTHESIS) ref --top buc_lane $(addprefix --lib ,$(CELL_LIBS_SS)) --blackbox fakeram_256x64 \
	    --remove-port scan_out -o $(LANE_EQUIV_DIR)/in/ref.v $(sort $(LANE_SYNTH_RTL) $(SRAM_MODEL)) 2> $(LANE_EQUIV_DIR)/ref.log
	tclsh tools/equivalence.tcl buc_lane $(LANE_BASE_DIR)/4_place.v $(LANE_BASE_DIR)/synth/stages \
	    $(LANE_EQUIV_DIR) "$(CELL_LIBS_SS)"
	cd $(LANE_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1

# ----------------------------------------------------------------------------
# Top synthesis, the lane as a black box until its views exist
# ----------------------------------------------------------------------------
TOP_DIR      ?= $(BUILD)/buc
TOP_MODE_SDC ?= constraints/buc/func.sdc constraints/buc/budgets.sdc
# Layout times the functional mode with scan_en free.
TOP_FLOW_SDC ?= constraints/buc/flow.sdc constraints/buc/budgets.sdc
TOP_NETLIST  = $(TOP_DIR)/synth/buc.v
LANE_VIEW_SS = $(wildcard $(LANE_BASE_DIR)/views/buc_lane_ss.lib)

# A derivative keeps its stamp beside its top, with its design file among the inputs.
TOP_SYNTH_STAMP ?= $(call stamp,top_synth)
TOP_SYNTH_EXTRA ?=

$(TOP_SYNTH_STAMP): $(SOURCES_FILE) $(SYNTH_RTL) $(TOP_MODE_SDC) tools/synth.tcl $(TOP_SYNTH_EXTRA) FORCE
	$(update_stamp)

$(TOP_NETLIST): $(TOP_SYNTH_STAMP)
	@mkdir -p $(TOP_DIR)/synth
	$(SYNTHESIS) --run-record $(TOP_DIR)/synth/run.json tools/synth.tcl \
	    top buc out $(TOP_DIR)/synth sources $(SOURCES_FILE) \
	    sdc "$(TOP_MODE_SDC)" blackbox "fakeram_256x64 buc_lane" \
	    macro_libs "$(SRAM_LIB) $(LANE_VIEW_SS)" macro_lefs $(SRAM_LEF) threads $(THREADS) \
	    $(if $(RTL_DEFINES),defines "$(RTL_DEFINES)") 2> $(TOP_DIR)/synth/synth.log
	$(call check_synthesis_constraints,$(TOP_DIR)/synth/synth.log)

# ----------------------------------------------------------------------------
# Floorplan check of the placed lane
# ----------------------------------------------------------------------------
$(call stamp,check_floorplan): $(LANE_BASE_DIR)/4_place.odb $(LANE_SETTINGS) scripts/check_floorplan.tcl FORCE
	$(update_stamp)

$(LANE_BASE_DIR)/reports/check_floorplan.txt: $(call stamp,check_floorplan)
	LEVEL=buc_lane LEVEL_DIR=$(LANE_BASE_DIR) PLACED_DB=$(LANE_BASE_DIR)/4_place.odb \
	    $(LAYOUT) -exit scripts/check_floorplan.tcl > $@.tmp 2>&1 || { grep -v '^read' $@.tmp; exit 1; }
	grep -v '^read' $@.tmp > $@ && rm $@.tmp
