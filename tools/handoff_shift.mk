# ----------------------------------------------------------------------------
# handoff_shift.mk : block Liberty views in scan shift and their check
# ----------------------------------------------------------------------------
# Paths are built from flow.mk's folders alone, so that this file reads the same before
# or after top.mk, whose commands the recipes use.
SHIFT_HANDOFF   ?= $(BUILD)/handoff
SHIFT_CHECKS     = $(SHIFT_HANDOFF)/checks
SHIFT_CORNERS    = ss ff
LANE_SHIFT_SDC  ?= constraints/buc_lane/shift.sdc constraints/buc_lane/budgets.sdc
TOP_SHIFT_SDC   ?= constraints/buc/shift.sdc constraints/buc/budgets.sdc
LANE_SHIFT_VIEWS = $(TOP_DIR)/lane_views/shift

# ----------------------------------------------------------------------------
# Final databases of both levels
# ----------------------------------------------------------------------------
# Both levels are taken as they stand and built only where missing, so that no shift
# view or check reruns a layout stage. A change in their checksums reruns all below.
SHIFT_FINAL        = $(foreach level,$(LANE_DIR) $(TOP_DIR),$(addprefix $(level)/final.,odb spef v))
SHIFT_FINAL_STAMP  = $(TOP_DIR)/stamps/shift_final
shift_final_if_missing = $(foreach level,$(LANE_DIR) $(TOP_DIR),$(if $(wildcard $(level)/final.odb),,$(level)/final.odb))

$(SHIFT_FINAL_STAMP): $(shift_final_if_missing) FORCE
	$(call update_top_stamp,$(SHIFT_FINAL))

# ----------------------------------------------------------------------------
# Lane views in scan shift
# ----------------------------------------------------------------------------
# The lane's own view script with its shift constraints, so that scan_en and the lane's
# scan flops reach the block's view. The slow session writes the abstract again, which
# is the functional one and is dropped.
LANE_SHIFT_LIBS = $(foreach corner,$(SHIFT_CORNERS),$(LANE_SHIFT_VIEWS)/buc_lane_$(corner).lib)

# The views follow their inputs' checksums, as the functional ones do, with the kit's
# files that top.mk checksums.
SHIFT_KIT_STAMP = $(TOP_DIR)/stamps/kit
LANE_SHIFT_STAMP = $(TOP_DIR)/stamps/lane_shift_views
LANE_SHIFT_VARS  = LEVEL=buc_lane LEVEL_DIR=$(LANE_DIR) SDC_FILES="$(LANE_SHIFT_SDC)" VIEWS_DIR=$(LANE_SHIFT_VIEWS) \
                   $(LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) GRADE=$(GRADE)

$(LANE_SHIFT_STAMP): $(SHIFT_FINAL_STAMP) $(LANE_SETTINGS) flow/buc_lane/views.tcl $(LANE_SHIFT_SDC) $(SHIFT_KIT_STAMP) FORCE
	$(call update_top_stamp,,$(LANE_SHIFT_VARS))

$(LANE_SHIFT_LIBS): $(LANE_SHIFT_VIEWS)/buc_lane_%.lib: $(LANE_SHIFT_STAMP)
	@mkdir -p $(@D)
	LEVEL=buc_lane LEVEL_DIR=$(LANE_DIR) SDC_FILES="$(LANE_SHIFT_SDC)" VIEW_SOURCE=$(LANE_DIR)/final.odb \
	    VIEW_PARASITICS=$(LANE_DIR)/final.spef VIEW_CORNER=$* VIEWS_DIR=$(LANE_SHIFT_VIEWS) \
	    $(LAYOUT) -log $(LANE_SHIFT_VIEWS)/views_$*.log -exit flow/buc_lane/views.tcl
	$(call check_constraints,$(LANE_SHIFT_VIEWS)/views_$*.log)
	rm -f $(LANE_SHIFT_VIEWS)/buc_lane.lef

# ----------------------------------------------------------------------------
# Block views in scan shift
# ----------------------------------------------------------------------------
HANDOFF_SHIFT_LIBS = $(foreach corner,$(SHIFT_CORNERS),$(SHIFT_HANDOFF)/buc_shift_$(corner).lib)

# One session a corner, with the lane's shift view of that corner
SHIFT_VIEWS_STAMP = $(TOP_DIR)/stamps/shift_views
SHIFT_VIEWS_VARS  = LEVEL=buc LEVEL_DIR=$(TOP_DIR) SDC_FILES="$(TOP_SHIFT_SDC)" LANE_VIEWS=$(LANE_SHIFT_VIEWS) \
                    VIEW_NAME=buc_shift VIEWS_DIR=$(SHIFT_HANDOFF) $(LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) GRADE=$(GRADE)

$(SHIFT_VIEWS_STAMP): $(SHIFT_FINAL_STAMP) $(LANE_SHIFT_LIBS) flow/common.tcl flow/buc/settings.tcl $(if $(GRADE),flow/buc/grade_$(GRADE).tcl) \
                      flow/buc/views.tcl $(TOP_SHIFT_SDC) $(SHIFT_KIT_STAMP) FORCE
	$(call update_top_stamp,,$(SHIFT_VIEWS_VARS))

$(HANDOFF_SHIFT_LIBS): $(SHIFT_HANDOFF)/buc_shift_%.lib: $(SHIFT_VIEWS_STAMP)
	@mkdir -p $(@D)
	LEVEL=buc LEVEL_DIR=$(TOP_DIR) SDC_FILES="$(TOP_SHIFT_SDC)" LANE_VIEWS=$(LANE_SHIFT_VIEWS) VIEW_CORNER=$* \
	    VIEW_NAME=buc_shift VIEWS_DIR=$(SHIFT_HANDOFF) $(LAYOUT) -log $(SHIFT_HANDOFF)/shift_views_$*.log -exit flow/buc/views.tcl
	$(call check_constraints,$(SHIFT_HANDOFF)/shift_views_$*.log)

# ----------------------------------------------------------------------------
# Check against flat timing in scan shift
# ----------------------------------------------------------------------------
# As the functional check, with the shift constraints, on the final netlists and
# parasitics that the views were written from
HANDOFF_SHIFT_REPORTS = $(foreach corner,$(SHIFT_CORNERS),$(SHIFT_CHECKS)/liberty_shift_$(corner).txt)

# $(1) flat or view, $(2) corner, $(3) Liberty, $(4) port figures; the log goes beside them
shift_port_timing = PORT_DESIGN=$(1) PORT_CORNER=$(2) PORT_VIEW=$(3) PORT_FIGURES=$(4) SDC_FILES="$(TOP_SHIFT_SDC)" \
    TOP_NETLIST=$(TOP_DIR)/final.v TOP_PARASITICS=$(TOP_DIR)/final.spef \
    LANE_NETLIST=$(LANE_DIR)/final.v LANE_PARASITICS=$(LANE_DIR)/final.spef \
    $(LAYOUT) -exit scripts/port_timing.tcl > $(basename $(4)).log 2>&1 || { tail -3 $(basename $(4)).log; exit 1; }

$(HANDOFF_SHIFT_REPORTS): $(SHIFT_CHECKS)/liberty_shift_%.txt: $(SHIFT_HANDOFF)/buc_shift_%.lib $(SHIFT_FINAL_STAMP) \
                                                               scripts/port_timing.tcl scripts/check_liberty_flat.py $(TOP_SHIFT_SDC)
	@mkdir -p $(@D)
	$(call shift_port_timing,view,$*,$<,$(@D)/ports_view_shift_$*.txt)
	$(call shift_port_timing,flat,$*,$<,$(@D)/ports_flat_shift_$*.txt)
	$(call check_liberty,$(@D)/ports_view_shift_$*.txt,$(@D)/ports_flat_shift_$*.txt,$@)

.PHONY: handoff-shift check-handoff-shift-fault
handoff-shift: $(HANDOFF_SHIFT_LIBS) $(HANDOFF_SHIFT_REPORTS)
	@grep -h -E '^(PASS|FAIL)' $(HANDOFF_SHIFT_REPORTS)

# The slow shift view with every table 10 ps later must fail the check on its port
# figures.
HANDOFF_SHIFT_FAULT = $(CHECKS_DIR)/handoff_shift_fault
check-handoff-shift-fault: $(SHIFT_CHECKS)/liberty_shift_ss.txt
	@rm -rf $(HANDOFF_SHIFT_FAULT) && mkdir -p $(HANDOFF_SHIFT_FAULT)
	perl -pe 's/(-?[0-9]+(\.[0-9]+)?)/$$1 + 10/ge if /^ *(values\(|")/' $(SHIFT_HANDOFF)/buc_shift_ss.lib \
	    > $(HANDOFF_SHIFT_FAULT)/buc_shift_ss.lib
	$(call shift_port_timing,view,ss,$(HANDOFF_SHIFT_FAULT)/buc_shift_ss.lib,$(HANDOFF_SHIFT_FAULT)/ports_view_shift_ss.txt)
	@! $(call check_liberty,$(HANDOFF_SHIFT_FAULT)/ports_view_shift_ss.txt,$(SHIFT_CHECKS)/ports_flat_shift_ss.txt,$(HANDOFF_SHIFT_FAULT)/liberty.txt) \
	    > $(HANDOFF_SHIFT_FAULT)/liberty.log 2>&1
	grep -E '^FAIL  (setup|hold|late|early)' $(HANDOFF_SHIFT_FAULT)/liberty.txt
	@echo "the shift view check fails on a view 10 ps late"
