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
SOURCES_FILE = $(BUILD)/flow/sources.f

$(SOURCES_FILE): $(RTL_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $@

LANE_DIR      = $(BUILD)/buc_lane
LANE_MODE_SDC = constraints/buc_lane/func.sdc constraints/buc_lane/budgets.sdc

# ----------------------------------------------------------------------------
# Lane synthesis
# ----------------------------------------------------------------------------
LANE_NETLIST = $(LANE_DIR)/synth/buc_lane.v

$(LANE_NETLIST): $(SOURCES_FILE) $(LANE_MODE_SDC) tools/synth.tcl
	@mkdir -p $(LANE_DIR)/synth
	$(SYNTHESIS) --run-record $(LANE_DIR)/synth/run.json tools/synth.tcl \
	    top buc_lane out $(LANE_DIR)/synth sources $(SOURCES_FILE) \
	    sdc "$(LANE_MODE_SDC)" blackbox fakeram_256x64 \
	    macro_libs $(SRAM_LIB) macro_lefs $(SRAM_LEF) threads $(THREADS) \
	    2> $(LANE_DIR)/synth/synth.log
	$(call check_synthesis_constraints,$(LANE_DIR)/synth/synth.log)

# ----------------------------------------------------------------------------
# Lane layout stages
# ----------------------------------------------------------------------------
# A constraint that matches nothing is only a warning in the layout tool, so each stage's
# log is searched for one and the stage fails.
UNMATCHED = '\[WARNING STA-0(36[3-6]|471|472)\]'
check_constraints = ! grep -E $(UNMATCHED) $(1)
# The same in synthesis, where an SDC line that cannot run is a warning too
check_synthesis_constraints = ! grep -E '\[SDC-00[0-9]\]' $(1)

LANE_STAGE = LEVEL=buc_lane LEVEL_DIR=$(LANE_DIR) NETLIST=$(LANE_NETLIST) SDC_FILES="$(LANE_MODE_SDC)" $(LAYOUT)

$(LANE_DIR)/1_floorplan.odb: $(LANE_NETLIST) flow/common.tcl flow/buc_lane/settings.tcl flow/buc_lane/floorplan.tcl $(LANE_MODE_SDC)
	$(LANE_STAGE) -log $(LANE_DIR)/1_floorplan.log -exit flow/buc_lane/floorplan.tcl
	$(call check_constraints,$(LANE_DIR)/1_floorplan.log)

$(LANE_DIR)/2_power_grid.odb: $(LANE_DIR)/1_floorplan.odb flow/buc_lane/power_grid.tcl
	$(LANE_STAGE) -log $(LANE_DIR)/2_power_grid.log -exit flow/buc_lane/power_grid.tcl
	$(call check_constraints,$(LANE_DIR)/2_power_grid.log)

$(LANE_DIR)/3_scan.odb: $(LANE_DIR)/2_power_grid.odb flow/scan_swap.tcl
	$(LANE_STAGE) -log $(LANE_DIR)/3_scan.log -exit flow/scan_swap.tcl
	$(call check_constraints,$(LANE_DIR)/3_scan.log)

$(LANE_DIR)/4_place.odb: $(LANE_DIR)/3_scan.odb flow/place.tcl flow/scan_stitch.tcl
	$(LANE_STAGE) -log $(LANE_DIR)/4_place.log -exit flow/place.tcl
	$(call check_constraints,$(LANE_DIR)/4_place.log)

$(LANE_DIR)/reports/ir_VDD.csv: $(LANE_DIR)/4_place.odb flow/buc_lane/ir_drop.tcl
	$(LANE_STAGE) -log $(LANE_DIR)/ir_drop.log -exit flow/buc_lane/ir_drop.tcl
	$(call check_constraints,$(LANE_DIR)/ir_drop.log)

$(LANE_DIR)/4_place.png: $(LANE_DIR)/4_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE_DIR)/4_place.def PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(LANE_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Lane equivalence, placed netlist against the RTL
# ----------------------------------------------------------------------------
LANE_EQUIV_DIR = $(abspath $(shell readlink -f $(BUILD)))/buc_lane/equivalence

$(LANE_DIR)/equivalence/report.json: $(LANE_DIR)/4_place.odb $(SOURCES_FILE) tools/equivalence.tcl
	rm -rf $(LANE_EQUIV_DIR) && mkdir -p $(LANE_EQUIV_DIR)/in
	$(SYNTHESIS) ref --top buc_lane $(addprefix --lib ,$(CELL_LIBS_SS)) --blackbox fakeram_256x64 \
	    --remove-port scan_out -o $(LANE_EQUIV_DIR)/in/ref.v $(sort $(RTL_FILES) $(SRAM_MODEL)) 2> $(LANE_EQUIV_DIR)/ref.log
	tclsh tools/equivalence.tcl buc_lane $(LANE_DIR)/4_place.v $(LANE_DIR)/synth/stages \
	    $(LANE_EQUIV_DIR) "$(CELL_LIBS_SS)"
	cd $(LANE_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1

# ----------------------------------------------------------------------------
# Top synthesis, the lane as a black box until its views exist
# ----------------------------------------------------------------------------
TOP_DIR      = $(BUILD)/buc
TOP_MODE_SDC = constraints/buc/func.sdc constraints/buc/budgets.sdc
TOP_NETLIST  = $(TOP_DIR)/synth/buc.v
LANE_VIEW_SS = $(wildcard $(LANE_DIR)/views/buc_lane_ss.lib)

$(TOP_NETLIST): $(SOURCES_FILE) $(TOP_MODE_SDC) tools/synth.tcl
	@mkdir -p $(TOP_DIR)/synth
	$(SYNTHESIS) --run-record $(TOP_DIR)/synth/run.json tools/synth.tcl \
	    top buc out $(TOP_DIR)/synth sources $(SOURCES_FILE) \
	    sdc "$(TOP_MODE_SDC)" blackbox "fakeram_256x64 buc_lane" \
	    macro_libs "$(SRAM_LIB) $(LANE_VIEW_SS)" macro_lefs $(SRAM_LEF) threads $(THREADS) \
	    2> $(TOP_DIR)/synth/synth.log
	$(call check_synthesis_constraints,$(TOP_DIR)/synth/synth.log)

# ----------------------------------------------------------------------------
# Floorplan check of the placed lane
# ----------------------------------------------------------------------------
$(LANE_DIR)/reports/check_floorplan.txt: $(LANE_DIR)/4_place.odb scripts/check_floorplan.tcl
	LEVEL=buc_lane LEVEL_DIR=$(LANE_DIR) PLACED_DB=$(LANE_DIR)/4_place.odb \
	    $(LAYOUT) -exit scripts/check_floorplan.tcl > $@.tmp 2>&1 || { grep -v '^read' $@.tmp; exit 1; }
	grep -v '^read' $@.tmp > $@ && rm $@.tmp
