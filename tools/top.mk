# ----------------------------------------------------------------------------
# top.mk : lane views and the top's layout commands
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------
# The placed lane stands in for now; the routed lane takes its place once it exists.
LANE_VIEW_SOURCE ?= $(LANE_DIR)/4_place.odb
LANE_VIEWS        = $(LANE_DIR)/views
LANE_VIEW_CORNERS = ss tt ff
LANE_LIBS         = $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS)/buc_lane_$(corner).lib)
LANE_LEF          = $(LANE_VIEWS)/buc_lane.lef

# One session a corner, so that no view takes another corner's delays.
$(LANE_VIEWS)/buc_lane_%.lib: $(LANE_VIEW_SOURCE) flow/buc_lane/views.tcl $(LANE_MODE_SDC)
	@mkdir -p $(@D)
	LEVEL=buc_lane LEVEL_DIR=$(LANE_DIR) SDC_FILES="$(LANE_MODE_SDC)" VIEW_SOURCE=$(LANE_VIEW_SOURCE) \
	    VIEW_CORNER=$* VIEWS_DIR=$(LANE_VIEWS) $(LAYOUT) -log $(LANE_VIEWS)/views_$*.log -exit flow/buc_lane/views.tcl
	$(call check_constraints,$(LANE_VIEWS)/views_$*.log)

# The slow corner's session also writes the abstract.
$(LANE_LEF): $(LANE_VIEWS)/buc_lane_ss.lib
	test -s $@

# ----------------------------------------------------------------------------
# Top synthesis against the lane's slow view
# ----------------------------------------------------------------------------
LANE_VIEW_SS = $(LANE_VIEWS)/buc_lane_ss.lib
$(TOP_NETLIST): $(LANE_VIEW_SS)

# ----------------------------------------------------------------------------
# Top layout stages
# ----------------------------------------------------------------------------
TOP_STAGE = LEVEL=buc LEVEL_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC_FILES="$(TOP_MODE_SDC)" \
            LANE_VIEWS=$(LANE_VIEWS) $(LAYOUT)
TOP_SETTINGS = flow/common.tcl flow/buc/settings.tcl

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(LANE_LEF) $(LANE_LIBS) $(TOP_SETTINGS) flow/buc/floorplan.tcl $(TOP_MODE_SDC)
	$(TOP_STAGE) -log $(TOP_DIR)/1_floorplan.log -exit flow/buc/floorplan.tcl
	$(call check_constraints,$(TOP_DIR)/1_floorplan.log)

$(TOP_DIR)/2_power_grid.odb: $(TOP_DIR)/1_floorplan.odb flow/buc/power_grid.tcl
	$(TOP_STAGE) -log $(TOP_DIR)/2_power_grid.log -exit flow/buc/power_grid.tcl
	$(call check_constraints,$(TOP_DIR)/2_power_grid.log)

$(TOP_DIR)/bump_sources.toml: $(TOP_DIR)/2_power_grid.odb
	test -s $@

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/2_power_grid.odb flow/scan_swap.tcl
	$(TOP_STAGE) -log $(TOP_DIR)/3_scan.log -exit flow/scan_swap.tcl
	$(call check_constraints,$(TOP_DIR)/3_scan.log)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_scan.odb flow/buc/place.tcl flow/buc/scan_stitch.tcl
	$(TOP_STAGE) -log $(TOP_DIR)/4_place.log -exit flow/buc/place.tcl
	$(call check_constraints,$(TOP_DIR)/4_place.log)

$(TOP_DIR)/reports/ir_VDD.csv: $(TOP_DIR)/4_place.odb $(TOP_DIR)/bump_sources.toml flow/buc/ir_drop.tcl
	$(TOP_STAGE) -log $(TOP_DIR)/ir_drop.log -exit flow/buc/ir_drop.tcl
	$(call check_constraints,$(TOP_DIR)/ir_drop.log)

$(TOP_DIR)/4_place.png: $(TOP_DIR)/4_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/4_place.def PICTURE_PNG=$@ BLOCK_LEF=$(LANE_LEF) \
	    openroad -no_splash -exit flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Bump sources into the top's sign-off settings
# ----------------------------------------------------------------------------
# The [power] table of signoff/buc.toml is replaced by the one that the grid stage wrote.
top-power-sources: $(TOP_DIR)/bump_sources.toml
	tclsh flow/buc/splice_power.tcl signoff/buc.toml $<

# ----------------------------------------------------------------------------
# Floorplan check of the placed top
# ----------------------------------------------------------------------------
$(TOP_DIR)/reports/check_floorplan.txt: $(TOP_DIR)/4_place.odb $(TOP_DIR)/bump_sources.toml scripts/check_floorplan.tcl
	LEVEL=buc LEVEL_DIR=$(TOP_DIR) PLACED_DB=$(TOP_DIR)/4_place.odb LANE_VIEWS=$(LANE_VIEWS) \
	    SIGNOFF_CONFIG=signoff/buc.toml $(LAYOUT) -exit scripts/check_floorplan.tcl > $@.tmp 2>&1 || { grep -v '^read' $@.tmp; exit 1; }
	grep -v '^read' $@.tmp > $@ && rm $@.tmp
