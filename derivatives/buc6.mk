# ----------------------------------------------------------------------------
# buc6.mk : folders, sources and steps of the six-lane derivative
# ----------------------------------------------------------------------------
# The Makefile reads this file before tools/, whose defaults these settings replace, and
# buc6_rules.mk after tools/, since a rule's targets and prerequisites are expanded as
# make reads it and name folders and files that tools/ defines.
export DERIVATIVE

# ----------------------------------------------------------------------------
# Levels and folders
# ----------------------------------------------------------------------------
# The lane is release 1.3's delivered lane, built by release 1.3's rules in its own
# folders, and the top is laid out on its views.
TOP_LEVEL     = buc6
TOP_DIR       = $(BUILD)/buc6
TOP_LANE_DIR  = $(LANE_DIR)
LANE_VIEWS    = $(TOP_DIR)/lane_views
CHECKS_DIR    = $(BUILD)/checks_buc6
HANDOFF_DIR   = $(BUILD)/handoff_buc6
SDC_HANDOFF   = $(HANDOFF_DIR)
SHIFT_HANDOFF = $(HANDOFF_DIR)
SDC_SESSIONS  = $(CHECKS_DIR)/handoff_sdc
SDC_FAULTS    = $(CHECKS_DIR)/handoff_sdc_faults
BENCH_DIR     = $(BUILD)/bench_buc6
SIGNOFF_LOG   = $(BUILD)/signoff_summary_buc6.txt

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.3's changed sources with the derivative's patch: the lane count from the
# design file's macro, and the column mapping. The lane's sources stay as they are.
BUC6_SRC     = $(BUILD)/buc6_src
BUC6_DIFF    = derivatives/buc6.diff
BUC6_DESIGN  = $(BUC6_SRC)/designs/buc6.json
BUC6_APPLIED = $(BUC6_SRC)/applied.txt
RTL_DEFINES  = BUC_LANES=6

SYNTH_RTL       = $(addprefix $(BUC6_SRC)/,$(sort $(wildcard rtl/*.sv)))
SOURCES_FILE    = $(BUILD)/flow/sources_buc6.f
# The lane's rules stay release 1.3's, on the released RTL, so that a derivative build
# that must make the lane makes release 1.3's and finds its stamps as that product left them.
LANE_SYNTH_RTL    = $(RTL_FILES)
LANE_SOURCES_FILE = $(BUILD)/flow/sources.f
TOP_SYNTH_STAMP = $(TOP_DIR)/stamps/top_synth
TOP_SYNTH_EXTRA = $(BUC6_DESIGN)
TOP_CONSTRAINTS = constraints/buc

# ----------------------------------------------------------------------------
# Bench and checks
# ----------------------------------------------------------------------------
BENCH_SRC     = $(BUC6_SRC)
# One stuck bit in each row, as the design file's defect run has them
BENCH_DEFECT  = 2.1,3.0
BIST_DEFECT   = 4.2
CHECK_RTL_DIR = $(BUC6_SRC)/rtl
CHECK_SOURCES = $(BUC6_APPLIED)

# ----------------------------------------------------------------------------
# Release 1.3's lane, reused as released
# ----------------------------------------------------------------------------
# The lane's DEF must be release 1.3's, and the views on which the top is laid out and
# signed off must equal those of release 1.3's top, byte for byte.
RELEASED_LANE_SUM   = derivatives/release_1_3_lane.sha256
RELEASED_LANE_VIEWS = $(BUILD)/buc/lane_eco_views
REUSE_VIEWS         = buc_lane.lef buc_lane_ss.lib buc_lane_tt.lib buc_lane_ff.lib
REUSE_DIR           = $(CHECKS_DIR)/lane_reuse

# ----------------------------------------------------------------------------
# Sign-off steps
# ----------------------------------------------------------------------------
# Release 1.3's lane-level steps and their fault runs belong to that product. The
# derivative's top reads release 1.3's lane run, so its whole run comes last, and a
# release runs it apart (SIGNOFF_PART=top) once that run is done.
BUC6_STEPS    = check-lane-reuse check-lane-reuse-fault handoff check-handoff-faults bench bench-bist-stop-fault bench-directed \
                bench-directed-fault check-reset-rtl check-reset-gates check-bist check-bist-fault check-scan-top \
                check-cell-mix-top check-spares-top check-decap-top flat-timing check-floorplan-top
SIGNOFF_PART ?= all
SIGNOFF_STEPS = $(if $(filter steps,$(SIGNOFF_PART)),$(BUC6_STEPS),$(if $(filter top,$(SIGNOFF_PART)),,$(BUC6_STEPS)) signoff-top-whole)

# ----------------------------------------------------------------------------
# Grid note
# ----------------------------------------------------------------------------
# The workload's power comes from the derivative's sign-off run, and the activity from
# the same bench, whose steady window starts earlier than at eight lanes, since the
# lattice load is shorter.
GRID_ACTIVITY_FROM_NS = 13711
