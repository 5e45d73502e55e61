# ----------------------------------------------------------------------------
# 1100.mk : folders, sources and constraints of the 1100 MHz grade
# ----------------------------------------------------------------------------
export GRADE

# ----------------------------------------------------------------------------
# Levels and folders
# ----------------------------------------------------------------------------
LANE_LEVEL    = buc_lane_1100
TOP_LEVEL     = buc_1100
# No metal-only stage: the delivered lane is the one laid out.
LANE_BASE_DIR = $(BUILD)/buc_lane_1100
LANE_DIR      = $(LANE_BASE_DIR)
TOP_DIR       = $(BUILD)/buc_1100
LANE_VIEWS    = $(TOP_DIR)/lane_views
CHECKS_DIR    = $(BUILD)/checks_1100
HANDOFF_DIR   = $(BUILD)/handoff_1100
SDC_HANDOFF   = $(HANDOFF_DIR)
SHIFT_HANDOFF = $(HANDOFF_DIR)
SDC_SESSIONS  = $(CHECKS_DIR)/handoff_sdc
SDC_FAULTS    = $(CHECKS_DIR)/handoff_sdc_faults
BENCH_DIR     = $(BUILD)/bench_1100
SIGNOFF_LOG   = $(BUILD)/signoff_summary_1100.txt

# ----------------------------------------------------------------------------
# Sources, constraints and settings
# ----------------------------------------------------------------------------
# Release 1.3's changed sources, parity blanking included, which eco.mk writes; named
# here, since flow.mk's rules are read before eco.mk
SYNTH_RTL      = $(addprefix $(BUILD)/eco/src/,$(sort $(wildcard rtl/*.sv)))
SOURCES_FILE   = $(BUILD)/flow/sources_1100.f
LANE_MODE_SDC  = constraints/buc_lane_1100/func.sdc constraints/buc_lane_1100/budgets.sdc
LANE_FLOW_SDC  = constraints/buc_lane_1100/flow.sdc constraints/buc_lane_1100/budgets.sdc
LANE_SHIFT_SDC = constraints/buc_lane_1100/shift.sdc constraints/buc_lane_1100/budgets.sdc
TOP_MODE_SDC   = constraints/buc_1100/func.sdc constraints/buc_1100/budgets.sdc
TOP_FLOW_SDC   = constraints/buc_1100/flow.sdc constraints/buc_1100/budgets.sdc
TOP_SHIFT_SDC  = constraints/buc_1100/shift.sdc constraints/buc_1100/budgets.sdc
LANE_SETTINGS  = flow/common.tcl flow/buc_lane/settings.tcl flow/buc_lane/grade_1100.tcl
TOP_SETTINGS   = flow/common.tcl flow/buc/settings.tcl flow/buc/grade_1100.tcl
TOP_TIMING_ECO = 1

# ----------------------------------------------------------------------------
# Bench and checks
# ----------------------------------------------------------------------------
BENCH_PERIOD       = 0.909
# Every spare is free.
SPARES_PATCH_TABLE =
# The workload's steady window at 0.909 ns starts here (the bench's FIGURE steady_start_ns).
GRID_ACTIVITY_FROM_NS = 16841

# ----------------------------------------------------------------------------
# Sign-off steps
# ----------------------------------------------------------------------------
# Release 1.3's base checks and its parity cases on the released RTL belong to that
# product; the grade adds the drop-in check against release 1.3's layouts.
SIGNOFF_STEPS = signoff-lane-whole signoff-top-whole handoff check-handoff-faults bench bench-bist-stop-fault checks-lane \
                check-bist-fault check-scan-top check-cell-mix-top check-spares-top check-decap-top check-spares-fault \
                check-decap-fault \
                flat-timing check-floorplan check-floorplan-top check-drop-in check-drop-in-fault
