# ----------------------------------------------------------------------------
# top.mk : lane views and the top's layout commands
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------
# Views of the routed lane with its extracted parasitics, from the lane's layout SDC
# (mbist_en free), so the top times its functional and BIST ports alike. The top is
# synthesized and laid out on the base lane's views, as released; hand-off and sign-off
# take the delivered lane's.
LANE_VIEW_SDC         = $(LANE_FLOW_SDC)
LANE_VIEW_CORNERS     = ss tt ff
LANE_BASE_VIEWS       = $(TOP_DIR)/lane_views
LANE_BASE_LIBS        = $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_BASE_VIEWS)/buc_lane_$(corner).lib)
LANE_BASE_LEF         = $(LANE_BASE_VIEWS)/buc_lane.lef
LANE_VIEWS           ?= $(TOP_DIR)/lane_eco_views
LANE_LIBS             = $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS)/buc_lane_$(corner).lib)
LANE_LEF              = $(LANE_VIEWS)/buc_lane.lef

# Every top stage, as each lane stage, depends on a stamp of its inputs' checksums and of
# the variables that reach its command, so that it runs again for new content and never
# for a new date alone. The lane's final database is taken as it stands and built only
# where it is missing, so that a top build never reruns lane stages while the lane is
# being worked on.
TOP_STAMP_DIR = $(TOP_DIR)/stamps
top_stamp     = $(TOP_STAMP_DIR)/$(1)
# A derivative lays its top out on the delivered lane, which is then the base one.
TOP_LANE_DIR   ?= $(LANE_BASE_DIR)
LANE_BASE_FINAL = $(TOP_LANE_DIR)/final.odb $(TOP_LANE_DIR)/final.spef
LANE_FINAL      = $(LANE_DIR)/final.odb $(LANE_DIR)/final.spef
lane_final_if_missing = $(if $(wildcard $(LANE_FINAL)),,$(LANE_DIR)/final.odb)
lane_base_final_if_missing = $(if $(wildcard $(LANE_BASE_FINAL)),,$(TOP_LANE_DIR)/final.odb)

# $(1) files checksummed beside the prerequisites, $(2) the command's variables
define update_top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^) $(1))$(if $(strip $(2)),; printf '%s\n' $(call stamp_quote,$(2))); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef
stamp_quote = '$(subst ','\'',$(strip $(1)))'

# The kit's files that the top's stages read, checksummed once a run
TOP_KIT_LIBS  = $(foreach tag,SS TT FF,$(foreach vt,LVT RVT SLVT,\
                $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst _SS_,_$(tag)_,$(subst %,$(vt),$(LIB_GROUPS))))))
TOP_KIT_FILES = $(TOP_KIT_LIBS) $(SRAM_LIB) $(GDS_LEFS) $(PLATFORM_DIR)/setRC.tcl \
                $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/rcx_patterns.rules

$(call top_stamp,kit): $(TOP_KIT_FILES) FORCE
	$(call update_top_stamp)

VIEW_SCRIPTS = flow/common.tcl flow/buc_lane/settings.tcl flow/buc_lane/views.tcl $(LANE_VIEW_SDC)

$(call top_stamp,lane_base_views): $(lane_base_final_if_missing) $(VIEW_SCRIPTS) FORCE
	$(call update_top_stamp,$(LANE_BASE_FINAL))

# A grade's top takes the views of the lane that it delivers throughout.
ifneq ($(LANE_VIEWS),$(LANE_BASE_VIEWS))
$(call top_stamp,lane_views): $(lane_final_if_missing) $(VIEW_SCRIPTS) FORCE
	$(call update_top_stamp,$(LANE_FINAL))
endif

# One session a corner, so that no view takes another corner's delays.
# $(1) lane folder, $(2) views folder
define lane_views
	@mkdir -p $(2)
	LEVEL=buc_lane LEVEL_DIR=$(1) SDC_FILES="$(LANE_VIEW_SDC)" VIEW_SOURCE=$(1)/final.odb \
	    VIEW_PARASITICS=$(1)/final.spef VIEW_CORNER=$* VIEWS_DIR=$(2) \
	    $(LAYOUT) -log $(2)/views_$*.log -exit flow/buc_lane/views.tcl
	$(call check_constraints,$(2)/views_$*.log)
endef

$(LANE_BASE_VIEWS)/buc_lane_%.lib: $(call top_stamp,lane_base_views)
	$(call lane_views,$(TOP_LANE_DIR),$(LANE_BASE_VIEWS))

ifneq ($(LANE_VIEWS),$(LANE_BASE_VIEWS))
$(LANE_VIEWS)/buc_lane_%.lib: $(call top_stamp,lane_views)
	$(call lane_views,$(LANE_DIR),$(LANE_VIEWS))
endif

# The slow corner's session also writes the abstract.
$(LANE_BASE_LEF): $(LANE_BASE_VIEWS)/buc_lane_ss.lib
	test -s $@

ifneq ($(LANE_VIEWS),$(LANE_BASE_VIEWS))
$(LANE_LEF): $(LANE_VIEWS)/buc_lane_ss.lib
	test -s $@
endif

# ----------------------------------------------------------------------------
# Top synthesis against the lane's slow view
# ----------------------------------------------------------------------------
LANE_VIEW_SS = $(LANE_BASE_VIEWS)/buc_lane_ss.lib
$(TOP_SYNTH_STAMP): $(LANE_VIEW_SS)

# ----------------------------------------------------------------------------
# Top layout stages
# ----------------------------------------------------------------------------
TOP_STAGE = LEVEL=buc LEVEL_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC_FILES="$(TOP_FLOW_SDC)" \
            LANE_VIEWS=$(LANE_BASE_VIEWS) $(LAYOUT)
TOP_SETTINGS ?= flow/common.tcl flow/buc/settings.tcl

# What every stage reads beside its own scripts and the database before it: the lane's
# views and abstract, the settings, the constraints and the kit. The exported variables
# reach the command too.
TOP_STAGE_READS = $(LANE_BASE_LEF) $(LANE_BASE_LIBS) $(TOP_SETTINGS) $(TOP_FLOW_SDC) $(call top_stamp,kit)
TOP_STAGE_VARS  = $(TOP_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE)

$(call top_stamp,1_floorplan): $(TOP_NETLIST) $(TOP_STAGE_READS) flow/buc/floorplan.tcl FORCE
	$(call update_top_stamp,,$(TOP_STAGE_VARS))

$(TOP_DIR)/1_floorplan.odb: $(call top_stamp,1_floorplan)
	$(TOP_STAGE) -log $(TOP_DIR)/1_floorplan.log -exit flow/buc/floorplan.tcl
	$(call check_constraints,$(TOP_DIR)/1_floorplan.log)

$(call top_stamp,2_power_grid): $(TOP_DIR)/1_floorplan.odb $(TOP_STAGE_READS) flow/buc/power_grid.tcl FORCE
	$(call update_top_stamp,,$(TOP_STAGE_VARS))

$(TOP_DIR)/2_power_grid.odb: $(call top_stamp,2_power_grid)
	$(TOP_STAGE) -log $(TOP_DIR)/2_power_grid.log -exit flow/buc/power_grid.tcl
	$(call check_constraints,$(TOP_DIR)/2_power_grid.log)

$(TOP_DIR)/bump_sources.toml: $(TOP_DIR)/2_power_grid.odb
	test -s $@

$(call top_stamp,3_scan): $(TOP_DIR)/2_power_grid.odb $(TOP_STAGE_READS) flow/scan_swap.tcl FORCE
	$(call update_top_stamp,,$(TOP_STAGE_VARS))

$(TOP_DIR)/3_scan.odb: $(call top_stamp,3_scan)
	$(TOP_STAGE) -log $(TOP_DIR)/3_scan.log -exit flow/scan_swap.tcl
	$(call check_constraints,$(TOP_DIR)/3_scan.log)

$(call top_stamp,4_place): $(TOP_DIR)/3_scan.odb $(TOP_STAGE_READS) flow/buc/place.tcl flow/buc/scan_stitch.tcl flow/spares.tcl FORCE
	$(call update_top_stamp,,$(TOP_STAGE_VARS))

$(TOP_DIR)/4_place.odb: $(call top_stamp,4_place)
	$(TOP_STAGE) -log $(TOP_DIR)/4_place.log -exit flow/buc/place.tcl
	$(call check_constraints,$(TOP_DIR)/4_place.log)

# The drop reads the bump sources that the grid stage wrote.
$(call top_stamp,ir_drop): $(TOP_DIR)/4_place.odb $(TOP_DIR)/bump_sources.toml $(TOP_STAGE_READS) flow/buc/ir_drop.tcl FORCE
	$(call update_top_stamp,,$(TOP_STAGE_VARS))

$(TOP_DIR)/reports/ir_VDD.csv: $(call top_stamp,ir_drop)
	$(TOP_STAGE) -log $(TOP_DIR)/ir_drop.log -exit flow/buc/ir_drop.tcl
	$(call check_constraints,$(TOP_DIR)/ir_drop.log)

# The pictures read the DEF that each stage writes beside its database.
TOP_PICTURE_VARS = PLATFORM_DIR=$(PLATFORM_DIR)

$(call top_stamp,4_place_png): $(TOP_DIR)/4_place.odb $(LANE_BASE_LEF) flow/picture.tcl $(call top_stamp,kit) FORCE
	$(call update_top_stamp,$(TOP_DIR)/4_place.def,$(TOP_PICTURE_VARS) BLOCK_LEF=$(LANE_BASE_LEF))

$(TOP_DIR)/4_place.png: $(call top_stamp,4_place_png)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/4_place.def PICTURE_PNG=$@ BLOCK_LEF=$(LANE_BASE_LEF) \
	    openroad -no_splash -exit flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Bump sources into the top's sign-off settings
# ----------------------------------------------------------------------------
# The [power] table of signoff/buc.toml is replaced by the one that the grid stage wrote.
top-power-sources: $(TOP_DIR)/bump_sources.toml
	tclsh flow/buc/splice_power.tcl signoff/$(TOP_LEVEL).toml $<

# ----------------------------------------------------------------------------
# Floorplan check of the placed top
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN_VARS = LEVEL=buc LEVEL_DIR=$(TOP_DIR) PLACED_DB=$(TOP_DIR)/4_place.odb LANE_VIEWS=$(LANE_BASE_VIEWS) \
    SIGNOFF_CONFIG=signoff/$(TOP_LEVEL).toml $(LAYOUT)

$(call top_stamp,check_floorplan): $(TOP_DIR)/4_place.odb $(TOP_DIR)/bump_sources.toml signoff/$(TOP_LEVEL).toml \
                                   $(TOP_STAGE_READS) scripts/check_floorplan.tcl FORCE
	$(call update_top_stamp,,$(CHECK_FLOORPLAN_VARS) PLATFORM_DIR=$(PLATFORM_DIR) GRADE=$(GRADE))

$(TOP_DIR)/reports/check_floorplan.txt: $(call top_stamp,check_floorplan)
	$(CHECK_FLOORPLAN_VARS) -exit scripts/check_floorplan.tcl > $@.tmp 2>&1 || { grep -v '^read' $@.tmp; exit 1; }
	grep -v '^read' $@.tmp > $@ && rm $@.tmp

# ----------------------------------------------------------------------------
# Top clock trees, routing and final database
# ----------------------------------------------------------------------------
$(call top_stamp,5_cts): $(TOP_DIR)/4_place.odb $(TOP_STAGE_READS) flow/buc/cts.tcl flow/buc/clock_arrivals.tcl FORCE
	$(call update_top_stamp,,$(TOP_STAGE_VARS))

$(TOP_DIR)/5_cts.odb: $(call top_stamp,5_cts)
	$(TOP_STAGE) -log $(TOP_DIR)/5_cts.log -exit flow/buc/cts.tcl
	$(call check_constraints,$(TOP_DIR)/5_cts.log)

# The shared stage scripts serve the top too, with its own settings.
$(call top_stamp,6_global_route): $(TOP_DIR)/5_cts.odb $(TOP_STAGE_READS) flow/global_route.tcl FORCE
	$(call update_top_stamp,,$(TOP_STAGE_VARS))

$(TOP_DIR)/6_global_route.odb: $(call top_stamp,6_global_route)
	$(TOP_STAGE) -log $(TOP_DIR)/6_global_route.log -exit flow/global_route.tcl
	$(call check_constraints,$(TOP_DIR)/6_global_route.log)

$(call top_stamp,7_route): $(TOP_DIR)/6_global_route.odb $(TOP_STAGE_READS) flow/route.tcl FORCE
	$(call update_top_stamp,,$(TOP_STAGE_VARS))

$(TOP_DIR)/7_route.odb: $(call top_stamp,7_route)
	$(TOP_STAGE) -log $(TOP_DIR)/7_route.log -exit flow/route.tcl
	$(call check_constraints,$(TOP_DIR)/7_route.log)

# A grade trims, on the extracted wires of the routed top, the hold buffers that slow its
# port paths (flow/timing_eco.tcl), and fills after that.
TOP_TIMING_ECO ?= 0
TOP_ROUTED      = $(if $(filter 1,$(TOP_TIMING_ECO)),7_eco,7_route)

$(call top_stamp,7_eco): $(TOP_DIR)/7_route.odb $(TOP_STAGE_READS) flow/timing_eco.tcl flow/hold_trim.tcl FORCE
	$(call update_top_stamp,,$(TOP_STAGE_VARS))

$(TOP_DIR)/7_eco.odb: $(call top_stamp,7_eco)
	$(TOP_STAGE) -log $(TOP_DIR)/7_eco.log -exit flow/timing_eco.tcl
	$(call check_constraints,$(TOP_DIR)/7_eco.log)

# Fill, then final.odb, final.def, final.v and final.spef, with the extracted reports
TOP_FINISH_FROM = $(if $(filter 1,$(TOP_TIMING_ECO)),FINISH_FROM=$(TOP_ROUTED))

$(call top_stamp,final): $(TOP_DIR)/$(TOP_ROUTED).odb $(TOP_STAGE_READS) flow/finish.tcl flow/buc/finish.tcl \
                         flow/buc/clock_arrivals.tcl FORCE
	$(call update_top_stamp,,$(TOP_FINISH_FROM) $(TOP_STAGE_VARS))

$(TOP_DIR)/final.odb: $(call top_stamp,final)
	$(TOP_FINISH_FROM) $(TOP_STAGE) -log $(TOP_DIR)/8_fill.log -exit flow/buc/finish.tcl
	$(call check_constraints,$(TOP_DIR)/8_fill.log)

# ----------------------------------------------------------------------------
# Top GDS, with the lane's GDS as a cell, and picture
# ----------------------------------------------------------------------------
LANE_GDS = $(LANE_DIR)/final.gds
lane_gds_if_missing = $(if $(wildcard $(LANE_GDS)),,$(LANE_GDS))

$(call top_stamp,gds): $(TOP_DIR)/final.odb $(lane_gds_if_missing) flow/merge_gds.py $(LANE_LEF) $(KLAYOUT_TECH) \
                       $(GDS_LEFS) $(CELL_GDS) FORCE
	$(call update_top_stamp,$(TOP_DIR)/final.def $(LANE_GDS))

$(TOP_DIR)/final.gds: $(call top_stamp,gds)
	klayout -zz -rd design=$(TOP_DIR)/final.def -rd gds=$@ -rd lyt=$(KLAYOUT_TECH) \
	    -rd lefs="$(GDS_LEFS) $(LANE_LEF)" -rd cells="$(CELL_GDS)" -rd block=buc_lane -rd block_gds=$(LANE_GDS) \
	    -rd empty='fakeram.*' -r flow/merge_gds.py > $(TOP_DIR)/gds.log 2>&1 || { cat $(TOP_DIR)/gds.log; exit 1; }
	cat $(TOP_DIR)/gds.log

$(call top_stamp,final_png): $(TOP_DIR)/final.odb $(LANE_LEF) flow/picture.tcl $(call top_stamp,kit) FORCE
	$(call update_top_stamp,$(TOP_DIR)/final.def,$(TOP_PICTURE_VARS) BLOCK_LEF=$(LANE_LEF))

$(TOP_DIR)/final.png: $(call top_stamp,final_png)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=$@ BLOCK_LEF=$(LANE_LEF) \
	    openroad -no_splash -exit flow/picture.tcl > $(TOP_DIR)/final_picture.log 2>&1

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
# The top's and the lane's final netlists, each lane copy with the lane's parasitics,
# one session for each mode and corner. The target fails on negative slack or on a net
# without parasitics.
FLAT_DIR      = $(TOP_DIR)/flat_timing
FLAT_MODES    = func shift bist
FLAT_CORNERS  = ss ff
TOP_CONSTRAINTS ?= constraints/$(TOP_LEVEL)
FLAT_INPUTS   = FLAT_CONSTRAINTS=$(TOP_CONSTRAINTS) TOP_NETLIST=$(TOP_DIR)/final.v TOP_PARASITICS=$(TOP_DIR)/final.spef \
                LANE_NETLIST=$(LANE_DIR)/final.v LANE_PARASITICS=$(LANE_DIR)/final.spef

# $(1) folder, $(2) inputs; one shell command, which fails if any run fails
flat_timing = mkdir -p $(1); status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
    $(2) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(1)/$${mode}_$$corner.txt \
        $(LAYOUT) -exit scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 || status=1; \
    cat $(1)/$${mode}_$$corner.txt 2>/dev/null || { echo "FAIL $$mode $$corner: no summary, see $(1)/$${mode}_$$corner.log"; status=1; }; \
    done; done; test $$status = 0

flat-timing: $(TOP_DIR)/final.odb
	@$(call flat_timing,$(FLAT_DIR),$(FLAT_INPUTS))

# Each bad input must fail the check, for the reason named beside it: the top's wire
# capacitance twenty times over (negative setup), and the lane's parasitics without
# their first 200 nets (nets left unannotated).
FLAT_FAULT_DIR = $(TOP_DIR)/flat_timing_fault
flat-timing-fault: FLAT_MODES = func
flat-timing-fault: FLAT_CORNERS = ss
flat-timing-fault: $(TOP_DIR)/final.odb
	@mkdir -p $(FLAT_FAULT_DIR)
	awk '/^\*CAP/ { cap = 1; print; next } /^\*(RES|END)/ { cap = 0 } cap && NF == 3 { $$3 = $$3 * 20 } { print }' \
	    $(TOP_DIR)/final.spef > $(FLAT_FAULT_DIR)/top_heavy.spef
	awk '/^\*D_NET/ { net++ } net > 0 && net <= 200 { next } { print }' $(LANE_DIR)/final.spef > $(FLAT_FAULT_DIR)/lane_short.spef
	@! { $(call flat_timing,$(FLAT_FAULT_DIR)/heavy,$(FLAT_INPUTS) TOP_PARASITICS=$(FLAT_FAULT_DIR)/top_heavy.spef); }
	grep -E '^FAIL .*setup +-' $(FLAT_FAULT_DIR)/heavy/func_ss.txt
	@! { $(call flat_timing,$(FLAT_FAULT_DIR)/short,$(FLAT_INPUTS) LANE_PARASITICS=$(FLAT_FAULT_DIR)/lane_short.spef); }
	grep -E '^FAIL .*unannotated [1-9]' $(FLAT_FAULT_DIR)/short/func_ss.txt
	@echo "flat timing fails on both bad inputs"

# ----------------------------------------------------------------------------
# Static drop of the routed top at the bumps
# ----------------------------------------------------------------------------
$(call top_stamp,final_ir_drop): $(TOP_DIR)/final.odb $(TOP_DIR)/bump_sources.toml $(TOP_STAGE_READS) flow/buc/ir_drop.tcl FORCE
	$(call update_top_stamp,$(TOP_DIR)/final.spef,IR_STAGE=final $(TOP_STAGE_VARS))

$(TOP_DIR)/reports/final_ir_VDD.csv: $(call top_stamp,final_ir_drop)
	IR_STAGE=final $(TOP_STAGE) -log $(TOP_DIR)/final_ir_drop.log -exit flow/buc/ir_drop.tcl
	$(call check_constraints,$(TOP_DIR)/final_ir_drop.log)

# ----------------------------------------------------------------------------
# Hand-off views of both levels: GDS, LEF, Liberty a corner, netlists, SPEF, SDC
# ----------------------------------------------------------------------------
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_CHECKS    = $(HANDOFF_DIR)/checks
HANDOFF_CORNERS   = ss tt ff
HANDOFF_LIBS      = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/buc_$(corner).lib)
HANDOFF_LANE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/buc_lane_$(corner).lib)
HANDOFF_SDC       = $(HANDOFF_STANDALONE_SDC)
HANDOFF_DATABASES = $(foreach level,buc buc_lane,$(HANDOFF_DIR)/$(level).odb $(HANDOFF_DIR)/$(level).def)
HANDOFF_VIEWS     = $(HANDOFF_DATABASES) \
                    $(addprefix $(HANDOFF_DIR)/,buc.gds buc.lef buc.v buc.spef buc_lane.gds buc_lane.lef buc_lane.v buc_lane.spef) \
                    $(HANDOFF_LIBS) $(HANDOFF_SHIFT_LIBS) $(HANDOFF_LANE_LIBS) $(HANDOFF_SDC)
HANDOFF_REPORTS   = $(addprefix $(HANDOFF_CHECKS)/,database_buc.txt database_buc_lane.txt) \
                    $(addprefix $(HANDOFF_CHECKS)/,abstract_buc.txt abstract_buc_lane.txt netlist_buc.txt netlist_buc_lane.txt) \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/liberty_$(corner).txt) \
                    $(HANDOFF_SHIFT_REPORTS) $(HANDOFF_SDC_REPORTS)
HANDOFF_PYTHON    = $(or $(PYTHON_EXE),python3)

# One session a corner, as for the lane's views, with the lane's view of that corner
HANDOFF_VIEW_VARS = LEVEL=buc LEVEL_DIR=$(TOP_DIR) SDC_FILES="$(TOP_MODE_SDC)" LANE_VIEWS=$(LANE_VIEWS) \
                    VIEWS_DIR=$(HANDOFF_DIR) $(LAYOUT)

$(call top_stamp,handoff_views): $(TOP_DIR)/final.odb $(LANE_LEF) $(LANE_LIBS) $(TOP_SETTINGS) $(TOP_MODE_SDC) \
                                 flow/buc/views.tcl $(call top_stamp,kit) FORCE
	$(call update_top_stamp,$(TOP_DIR)/final.spef,$(HANDOFF_VIEW_VARS) PLATFORM_DIR=$(PLATFORM_DIR) GRADE=$(GRADE))

$(HANDOFF_LIBS): $(HANDOFF_DIR)/buc_%.lib: $(call top_stamp,handoff_views)
	@mkdir -p $(@D)
	LEVEL=buc LEVEL_DIR=$(TOP_DIR) SDC_FILES="$(TOP_MODE_SDC)" LANE_VIEWS=$(LANE_VIEWS) VIEW_CORNER=$* \
	    VIEWS_DIR=$(HANDOFF_DIR) $(LAYOUT) -log $(HANDOFF_DIR)/views_$*.log -exit flow/buc/views.tcl
	$(call check_constraints,$(HANDOFF_DIR)/views_$*.log)

$(HANDOFF_DIR)/buc.lef: $(HANDOFF_DIR)/buc_ss.lib
	test -s $@

# The top's files come with its final database and GDS.
$(addprefix $(HANDOFF_DIR)/buc.,odb def v spef): $(HANDOFF_DIR)/buc.%: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final.$* $@

$(HANDOFF_DIR)/buc.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The lane's files are taken as they stand, as for its views, and copied again when
# their checksums change.
$(call top_stamp,handoff_lane): $(lane_final_if_missing) $(lane_gds_if_missing) FORCE
	$(call update_top_stamp,$(LANE_FINAL) $(LANE_DIR)/final.def $(LANE_DIR)/final.v $(LANE_GDS))

$(addprefix $(HANDOFF_DIR)/buc_lane.,odb def gds v spef): $(HANDOFF_DIR)/buc_lane.%: $(call top_stamp,handoff_lane)
	@mkdir -p $(@D)
	cp $(LANE_DIR)/final.$* $@

$(HANDOFF_DIR)/buc_lane.lef $(HANDOFF_LANE_LIBS): $(HANDOFF_DIR)/%: $(LANE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Hand-off checks
# ----------------------------------------------------------------------------
# $(1) LEF, $(2) GDS, $(3) report
check_abstract = $(HANDOFF_PYTHON) scripts/check_abstract.py --lef $(1) --gds $(2) --lyt $(KLAYOUT_TECH) --report $(3)

# $(1) sign-off configuration, $(2) netlist, $(3) GDS, $(4) report
check_netlist = $(HANDOFF_PYTHON) scripts/check_signoff_netlist.py --config $(1) --netlist $(2) --gds $(3) \
                --build $(BUILD) --report $(4)

# $(1) flat or view, $(2) corner, $(3) Liberty, $(4) port figures; the log goes beside them
port_timing = PORT_DESIGN=$(1) PORT_CORNER=$(2) PORT_VIEW=$(3) PORT_FIGURES=$(4) SDC_FILES="$(TOP_MODE_SDC)" \
    TOP_NETLIST=$(HANDOFF_DIR)/buc.v TOP_PARASITICS=$(HANDOFF_DIR)/buc.spef \
    LANE_NETLIST=$(HANDOFF_DIR)/buc_lane.v LANE_PARASITICS=$(HANDOFF_DIR)/buc_lane.spef \
    $(LAYOUT) -exit scripts/port_timing.tcl > $(basename $(4)).log 2>&1 || { tail -3 $(basename $(4)).log; exit 1; }

# $(1) view figures, $(2) flat figures, $(3) report
check_liberty = $(HANDOFF_PYTHON) scripts/check_liberty_flat.py --view $(1) --flat $(2) --report $(3)

# $(1) level, $(2) database, $(3) the level's final database, $(4) abstracts of the blocks
# that it places, $(5) report; the read-back files go beside the report.
check_database = DATABASE=$(2) SUMMARY=$(basename $(5))_summary.txt ROUNDTRIP_DEF=$(basename $(5))_roundtrip.def \
    $(LAYOUT) -exit scripts/read_database.tcl > $(basename $(5)).log 2>&1 || { tail -3 $(basename $(5)).log; exit 1; }; \
    $(HANDOFF_PYTHON) scripts/check_database.py --config $(call level_config,$(1)) --design $(1) --database $(2) \
    --def $(HANDOFF_DIR)/$(1).def --built $(3) --summary $(basename $(5))_summary.txt \
    --roundtrip $(basename $(5))_roundtrip.def $(addprefix --block-lef ,$(4)) --report $(5)

# Each database against the files that its level's sign-off read, read back alone
DATABASE_CHECK_INPUTS = scripts/read_database.tcl scripts/check_database.py
$(HANDOFF_CHECKS)/database_buc.txt: $(addprefix $(HANDOFF_DIR)/,buc.odb buc.def buc_lane.lef) signoff/$(TOP_LEVEL).toml $(DATABASE_CHECK_INPUTS)
	@mkdir -p $(@D)
	$(call check_database,buc,$<,$(TOP_DIR)/final.odb,$(HANDOFF_DIR)/buc_lane.lef,$@)

$(HANDOFF_CHECKS)/database_buc_lane.txt: $(addprefix $(HANDOFF_DIR)/,buc_lane.odb buc_lane.def) signoff/$(LANE_LEVEL).toml $(DATABASE_CHECK_INPUTS)
	@mkdir -p $(@D)
	$(call check_database,buc_lane,$<,$(LANE_DIR)/final.odb,$(SRAM_LEF),$@)

# The LEF against the GDS of each level
$(HANDOFF_CHECKS)/abstract_%.txt: $(HANDOFF_DIR)/%.lef $(HANDOFF_DIR)/%.gds scripts/check_abstract.py
	@mkdir -p $(@D)
	$(call check_abstract,$<,$(word 2,$^),$@)

# The netlist and GDS against the files that each level's sign-off names
$(HANDOFF_CHECKS)/netlist_buc.txt: signoff/$(TOP_LEVEL).toml
$(HANDOFF_CHECKS)/netlist_buc_lane.txt: signoff/$(LANE_LEVEL).toml
$(HANDOFF_CHECKS)/netlist_%.txt: $(HANDOFF_DIR)/%.v $(HANDOFF_DIR)/%.gds scripts/check_signoff_netlist.py
	@mkdir -p $(@D)
	$(call check_netlist,$(call level_config,$*),$<,$(word 2,$^),$@)

# The top's view placed as a cell against the flat top and lanes, port by port
$(HANDOFF_CHECKS)/liberty_%.txt: $(HANDOFF_DIR)/buc_%.lib $(addprefix $(HANDOFF_DIR)/,buc.v buc.spef buc_lane.v buc_lane.spef) \
                                 scripts/port_timing.tcl scripts/check_liberty_flat.py $(TOP_MODE_SDC)
	@mkdir -p $(@D)
	$(call port_timing,view,$*,$<,$(@D)/ports_view_$*.txt)
	$(call port_timing,flat,$*,$<,$(@D)/ports_flat_$*.txt)
	$(call check_liberty,$(@D)/ports_view_$*.txt,$(@D)/ports_flat_$*.txt,$@)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/sdc/*
	@grep -h '^PASS' $(HANDOFF_REPORTS)

# Each bad input must fail its check, for the reason named beside it: the lane's database
# from before detailed routing (not the database that sign-off's DEF came from; the one
# before fill now differs in its checksum alone, since the rows are filled ahead of the
# router), the lane's first LEF pin moved 0.144 um (no pin shape under it), the top netlist with one buffer
# resized (not the signed-off netlist), and the slow view with every table 10 ps later
# (port figures off).
HANDOFF_FAULTS = $(CHECKS_DIR)/handoff_faults
.PHONY: check-handoff-faults
check-handoff-faults: check-handoff-sdc-fault check-handoff-shift-fault $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)/liberty_ss.txt
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	cp $(LANE_BASE_DIR)/6_global_route.odb $(HANDOFF_FAULTS)/buc_lane.odb
	@! { $(call check_database,buc_lane,$(HANDOFF_FAULTS)/buc_lane.odb,$(LANE_DIR)/final.odb,$(SRAM_LEF),$(HANDOFF_FAULTS)/database.txt); } \
	    > $(HANDOFF_FAULTS)/database.out 2>&1
	grep -E '^FAIL  database checksum' $(HANDOFF_FAULTS)/database.txt
	grep -E '^FAIL  database as DEF' $(HANDOFF_FAULTS)/database.txt
	awk '!moved && /^ +RECT/ { $$2 += 0.144; $$4 += 0.144; moved = 1 } { print }' $(HANDOFF_DIR)/buc_lane.lef > $(HANDOFF_FAULTS)/buc_lane.lef
	@! $(call check_abstract,$(HANDOFF_FAULTS)/buc_lane.lef,$(HANDOFF_DIR)/buc_lane.gds,$(HANDOFF_FAULTS)/abstract.txt) \
	    > $(HANDOFF_FAULTS)/abstract.log 2>&1
	grep -E '^FAIL  pin .*: no pin shape' $(HANDOFF_FAULTS)/abstract.txt
	sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx3_ASAP7_75t_R /' $(HANDOFF_DIR)/buc.v > $(HANDOFF_FAULTS)/buc.v
	@! $(call check_netlist,signoff/$(TOP_LEVEL).toml,$(HANDOFF_FAULTS)/buc.v,$(HANDOFF_DIR)/buc.gds,$(HANDOFF_FAULTS)/netlist.txt) \
	    > $(HANDOFF_FAULTS)/netlist.log 2>&1
	grep -E '^FAIL  (netlist|cells)' $(HANDOFF_FAULTS)/netlist.txt
	perl -pe 's/(-?[0-9]+(\.[0-9]+)?)/$$1 + 10/ge if /^ *(values\(|")/' $(HANDOFF_DIR)/buc_ss.lib > $(HANDOFF_FAULTS)/buc_ss.lib
	$(call port_timing,view,ss,$(HANDOFF_FAULTS)/buc_ss.lib,$(HANDOFF_FAULTS)/ports_view_ss.txt)
	@! $(call check_liberty,$(HANDOFF_FAULTS)/ports_view_ss.txt,$(HANDOFF_CHECKS)/ports_flat_ss.txt,$(HANDOFF_FAULTS)/liberty.txt) \
	    > $(HANDOFF_FAULTS)/liberty.log 2>&1
	grep -E '^FAIL  (setup|hold|late|early)' $(HANDOFF_FAULTS)/liberty.txt
	@echo "hand-off checks fail on all four bad inputs"

# ----------------------------------------------------------------------------
# Grid note: drop per lane copy, summed over the levels
# ----------------------------------------------------------------------------
# The top's own cells take the power of the top's sign-off run, and the lane's drop
# that of the lane's run, both on the workload.
GRID_NOTE_DIR      ?= $(TOP_DIR)/grid_note
GRID_TOP_SIGNOFF   ?= $(BUILD)/signoff/$(TOP_LEVEL)
GRID_LANE_SIGNOFF  ?= $(BUILD)/signoff/$(LANE_LEVEL)
GRID_TOP_DIR       ?= $(TOP_DIR)

.PHONY: grid-note
# Each copy's activity comes from the workload on the RTL, dumped from the start of its
# steady window (the bench's FIGURE steady_start_ns). The lattice load before the window
# is shorter with fewer lanes, so each top has its own start, and the run fails where the
# dump misses the window by a period or more.
GRID_ACTIVITY_FROM_NS ?= 18131

$(GRID_NOTE_DIR)/lane_activity.csv: $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL) scripts/lane_activity.sv scripts/lane_activity.py
	@mkdir -p $(@D)
	printf '%s\n' $(addprefix +define+,$(BENCH_DEFINES)) $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL) scripts/lane_activity.sv > $(@D)/activity_files.f
	$(POPPY) sim --threads 4 -f $(@D)/activity_files.f --top $(BENCH_TOP) --seed 1 +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) \
	    +activity=$(@D)/workload.vcd +activity_from_ns=$(GRID_ACTIVITY_FROM_NS) > $(@D)/activity.log 2>&1
	grep -q '^BENCH PASS' $(@D)/activity.log
	awk -v from=$(GRID_ACTIVITY_FROM_NS) '$$2 == "steady_start_ns" { found = 1; late = $$3 - from } \
	    END { exit !(found && late >= 0 && late < $(BENCH_PERIOD)) }' $(@D)/activity.log || { echo "grid note: the dump starts at $(GRID_ACTIVITY_FROM_NS) ns, not at the steady window"; exit 1; }
	python3 scripts/lane_activity.py $(@D)/workload.vcd > $@
	rm $(@D)/workload.vcd

grid-note: $(GRID_TOP_DIR)/final.odb $(GRID_NOTE_DIR)/lane_activity.csv
	@mkdir -p $(GRID_NOTE_DIR)
	python3 scripts/grid_note.py power --lane-signoff $(GRID_LANE_SIGNOFF) --activity $(GRID_NOTE_DIR)/lane_activity.csv \
	    > $(GRID_NOTE_DIR)/lane_power.csv
	LEVEL=buc LEVEL_DIR=$(GRID_TOP_DIR) SDC_FILES="$(TOP_MODE_SDC)" LANE_VIEWS=$(GRID_TOP_DIR)/$(notdir $(LANE_VIEWS)) \
	    GRID_NOTE_DIR=$(GRID_NOTE_DIR) TOP_INSTANCE_POWER=$(GRID_TOP_SIGNOFF)/power/instances.tsv \
	    LANE_COPY_POWER=$(GRID_NOTE_DIR)/lane_power.csv BUMP_POINTS_DIR=$(GRID_TOP_DIR)/reports \
	    laypnr -threads 4 -no_splash -log $(GRID_NOTE_DIR)/top.log -exit flow/buc/grid_note.tcl
	python3 scripts/grid_note.py tracks $(LANE_DIR)/final.def > $(GRID_NOTE_DIR)/lane_tracks.csv
	python3 scripts/grid_note.py tracks $(GRID_TOP_DIR)/final.def > $(GRID_NOTE_DIR)/top_tracks.csv
	python3 scripts/grid_note.py table --lane-signoff $(GRID_LANE_SIGNOFF) --lane-power $(GRID_NOTE_DIR)/lane_power.csv \
	    --top-drop $(GRID_NOTE_DIR)/top_drop.csv --csv $(GRID_NOTE_DIR)/grid_note.csv --text $(GRID_NOTE_DIR)/grid_note.txt
	python3 scripts/grid_note.py regions --def $(GRID_TOP_DIR)/final.def --vdd $(GRID_NOTE_DIR)/top_VDD.csv \
	    --vss $(GRID_NOTE_DIR)/top_VSS.csv --csv $(GRID_NOTE_DIR)/grid_note_regions.csv --text $(GRID_NOTE_DIR)/grid_note_regions.txt

# ----------------------------------------------------------------------------
# Worst slack of each pipeline register group at placement, release 1.3 against the grade
# ----------------------------------------------------------------------------
# Each placed level is timed at its own period, and the grade's placements at 1.0 ns
# too, on ideal clocks and estimated wires. Run from release 1.3's variables, with the
# grade's placements built.
STAGE_TABLE_DIR = $(BUILD)/stage_table
GRADE_LANE_DIR  = $(BUILD)/buc_lane_1100
GRADE_TOP_DIR   = $(BUILD)/buc_1100

# $(1) level, $(2) placed database, $(3) constraint folder, $(4) report, $(5) grade or empty,
# $(6) the level's lane views
stage_slack = GRADE=$(5) LEVEL=$(1) LEVEL_DIR=$(dir $(2)) STAGE_DB=$(2) STAGE_REPORT=$(4) LANE_VIEWS=$(6) \
    SDC_FILES="constraints/$(3)/flow.sdc constraints/$(3)/budgets.sdc" \
    laypnr -threads $(THREADS) -no_splash -exit scripts/stage_slack.tcl > $(basename $(4)).log 2>&1 || { tail -3 $(basename $(4)).log; exit 1; }

# $(1) level, $(2) placed DEF, $(3) grade or empty, $(4) report, $(5) utilization target,
# $(6) the level's lane views
stage_mix = GRADE=$(3) LEVEL=$(1) LEVEL_DIR=$(dir $(2)) CHECK_DB=$(2) UTILIZATION=$(5) LANE_VIEWS=$(6) \
    laypnr -threads $(THREADS) -no_splash -exit scripts/check_cell_mix.tcl > $(4) 2>&1 || { grep -E '^(PASS|FAIL)' $(4); exit 1; }

.PHONY: stage-table
stage-table:
	@mkdir -p $(STAGE_TABLE_DIR)
	$(call stage_slack,buc_lane,$(LANE_BASE_DIR)/4_place.odb,buc_lane,$(STAGE_TABLE_DIR)/lane_13.tsv,,)
	$(call stage_slack,buc_lane,$(GRADE_LANE_DIR)/4_place.odb,buc_lane,$(STAGE_TABLE_DIR)/lane_1100_at_1000.tsv,1100,)
	$(call stage_slack,buc_lane,$(GRADE_LANE_DIR)/4_place.odb,buc_lane_1100,$(STAGE_TABLE_DIR)/lane_1100.tsv,1100,)
	$(call stage_slack,buc,$(TOP_DIR)/4_place.odb,buc,$(STAGE_TABLE_DIR)/top_13.tsv,,$(LANE_BASE_VIEWS))
	$(call stage_slack,buc,$(GRADE_TOP_DIR)/4_place.odb,buc,$(STAGE_TABLE_DIR)/top_1100_at_1000.tsv,1100,$(GRADE_TOP_DIR)/lane_views)
	$(call stage_slack,buc,$(GRADE_TOP_DIR)/4_place.odb,buc_1100,$(STAGE_TABLE_DIR)/top_1100.tsv,1100,$(GRADE_TOP_DIR)/lane_views)
	$(call stage_mix,buc_lane,$(LANE_BASE_DIR)/4_place.def,,$(STAGE_TABLE_DIR)/mix_lane_13.txt,52)
	$(call stage_mix,buc_lane,$(GRADE_LANE_DIR)/4_place.def,1100,$(STAGE_TABLE_DIR)/mix_lane_1100.txt,52)
	$(call stage_mix,buc,$(TOP_DIR)/4_place.def,,$(STAGE_TABLE_DIR)/mix_top_13.txt,,$(LANE_BASE_VIEWS))
	$(call stage_mix,buc,$(GRADE_TOP_DIR)/4_place.def,1100,$(STAGE_TABLE_DIR)/mix_top_1100.txt,,$(GRADE_TOP_DIR)/lane_views)
	python3 scripts/stage_table.py "1.3 at 1.000 ns=$(STAGE_TABLE_DIR)/lane_13.tsv" \
	    "1100 at 1.000 ns=$(STAGE_TABLE_DIR)/lane_1100_at_1000.tsv" "1100 at 0.909 ns=$(STAGE_TABLE_DIR)/lane_1100.tsv" \
	    --mix "1.3 at 1.000 ns=$(STAGE_TABLE_DIR)/mix_lane_13.txt" --mix "1100 at 1.000 ns=$(STAGE_TABLE_DIR)/mix_lane_1100.txt" \
	    --mix "1100 at 0.909 ns=$(STAGE_TABLE_DIR)/mix_lane_1100.txt" --output $(STAGE_TABLE_DIR)/lane.rst
	python3 scripts/stage_table.py "1.3 at 1.000 ns=$(STAGE_TABLE_DIR)/top_13.tsv" \
	    "1100 at 1.000 ns=$(STAGE_TABLE_DIR)/top_1100_at_1000.tsv" "1100 at 0.909 ns=$(STAGE_TABLE_DIR)/top_1100.tsv" \
	    --mix "1.3 at 1.000 ns=$(STAGE_TABLE_DIR)/mix_top_13.txt" --mix "1100 at 1.000 ns=$(STAGE_TABLE_DIR)/mix_top_1100.txt" \
	    --mix "1100 at 0.909 ns=$(STAGE_TABLE_DIR)/mix_top_1100.txt" --output $(STAGE_TABLE_DIR)/top.rst
