# ----------------------------------------------------------------------------
# buc6.mk : folders, sources and steps of the six-lane derivative
# ----------------------------------------------------------------------------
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
TOP_SYNTH_STAMP = $(TOP_DIR)/stamps/top_synth
TOP_SYNTH_EXTRA = $(BUC6_DESIGN)
TOP_CONSTRAINTS = constraints/buc

.PHONY: buc6-sources
buc6-sources: $(BUC6_APPLIED)

$(BUC6_APPLIED): $(ECO_APPLIED) $(BUC6_DIFF)
	rm -rf $(BUC6_SRC) && mkdir -p $(BUC6_SRC)
	cp -r $(addprefix $(ECO_SRC)/,rtl model tb sim) $(BUC6_SRC)/
	patch -s -p1 -d $(BUC6_SRC) < $(BUC6_DIFF)
	sed -i -E 's#"(rtl|model|tb|sim)/#"$(BUC6_SRC)/\1/#' $(BUC6_DESIGN)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    sys.exit(0 if design["defines"] == design["bench"]["defines"] == sys.argv[2:] else "buc6: design file macros differ from $(RTL_DEFINES)")' \
	    $(BUC6_DESIGN) $(RTL_DEFINES)
	cd $(BUC6_SRC) && find . -type f ! -name applied.txt | LC_ALL=C sort | xargs sha256sum > applied.txt.new && mv applied.txt.new applied.txt

$(SYNTH_RTL) $(BUC6_DESIGN): $(BUC6_APPLIED)

# ----------------------------------------------------------------------------
# Bench and checks
# ----------------------------------------------------------------------------
BENCH_SRC     = $(BUC6_SRC)
# One stuck bit in each row, as the design file's defect run has them
BENCH_DEFECT  = 2.1,3.0
BIST_DEFECT   = 4.2
CHECK_RTL_DIR = $(BUC6_SRC)/rtl
CHECK_SOURCES = $(BUC6_APPLIED)
