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
# Stand-in for the locked bench
# ----------------------------------------------------------------------------
# The locked bench does not build at six lanes (derivatives/bench_six_lanes.diff says
# why), so sign-off's bench checks of buc6 stay open. A second copy takes the smallest
# change that runs it there, for the project's own runs and for sign-off's bench checks
# with -D source=buc6_standin. Sign-off's own run keeps the locked bench.
STANDIN_SRC     = $(BUILD)/buc6_standin
STANDIN_DIFF    = derivatives/bench_six_lanes.diff
STANDIN_APPLIED = $(STANDIN_SRC)/applied.txt
STANDIN_BENCH   = $(BUILD)/bench_buc6_standin

.PHONY: buc6-standin bench-standin
buc6-standin: $(STANDIN_APPLIED)

$(STANDIN_APPLIED): $(BUC6_APPLIED) $(STANDIN_DIFF)
	rm -rf $(STANDIN_SRC) && mkdir -p $(STANDIN_SRC)
	cp -r $(addprefix $(BUC6_SRC)/,rtl model tb sim designs) $(STANDIN_SRC)/
	patch -s -p1 -d $(STANDIN_SRC) < $(STANDIN_DIFF)
	sed -i 's#"$(BUC6_SRC)/#"$(STANDIN_SRC)/#' $(STANDIN_SRC)/designs/buc6.json
	cd $(STANDIN_SRC) && find . -type f ! -name applied.txt | LC_ALL=C sort | xargs sha256sum > applied.txt.new && mv applied.txt.new applied.txt

# Sign-off's checks that run the bench, on the stand-in. The only failing items may be
# the locked bench's pending rows, under which nothing fails here.
STANDIN_CHECKS = design,bench,gatesim,coverage,mutants,power,ir,placement,goals

.PHONY: signoff-standin
signoff-standin: $(STANDIN_APPLIED)
	-signoff run signoff/$(TOP_LEVEL).toml -D source=buc6_standin --only $(STANDIN_CHECKS) \
	    --out $(BUILD)/signoff/buc6_standin > $(BUILD)/signoff_buc6_standin.log 2>&1
	@grep -E '^(PASS|FAIL|OPEN|ERROR) |^figures' $(BUILD)/signoff_buc6_standin.log
	@grep -qE '^(PASS|FAIL) +(bench|gatesim|coverage|mutants|power|ir|goals) ' $(BUILD)/signoff_buc6_standin.log
	@! grep -E '^ +(fail|error) ' $(BUILD)/signoff_buc6_standin.log | grep -v 'pending/[^:]*: nothing fails under the pending row'

# Every run of the design file in both simulators, with the latency of 20 cycles and one
# pulse a lane each cycle from the workload
bench-standin: $(STANDIN_APPLIED)
	$(MAKE) --no-print-directory bench BENCH_SRC=$(STANDIN_SRC) BENCH_DIR=$(STANDIN_BENCH)
	@for simulator in verilator poppy; do \
	    log=$(STANDIN_BENCH)/$$simulator/workload.log; \
	    grep -q '^FIGURE latency_cycles 20$$' $$log && grep -q '^FIGURE pulses_per_lane_cycle 1\.0*$$' $$log \
	        || { echo "FAIL  $$log: latency or throughput off"; grep '^FIGURE \(latency\|pulses\)' $$log; exit 1; }; \
	    echo "PASS  $$simulator workload: $$(grep -h '^FIGURE \(latency_cycles\|pulses_per_lane_cycle\)' $$log | tr '\n' ' ')"; \
	done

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

# $(1) lane DEF, $(2) views folder
define check_lane_reuse
	@expected=$$(awk '$$2 == "buc_lane" { print $$1 }' $(RELEASED_LANE_SUM)); actual=$$(sha256sum < $(1) | cut -d' ' -f1); \
	if [ -n "$$expected" ] && [ "$$actual" = "$$expected" ]; then echo "PASS  lane DEF $(1) is release 1.3's, $$actual"; \
	else echo "FAIL  lane DEF $(1) is $$actual, release 1.3's is $${expected:-missing}"; exit 1; fi
	@status=0; for view in $(REUSE_VIEWS); do \
	    if cmp -s $(2)/$$view $(RELEASED_LANE_VIEWS)/$$view; then echo "PASS  $(2)/$$view equals release 1.3's"; \
	    else echo "FAIL  $(2)/$$view differs from $(RELEASED_LANE_VIEWS)/$$view or is missing"; status=1; fi; \
	done; exit $$status
endef

.PHONY: check-lane-reuse check-lane-reuse-fault
check-lane-reuse: $(LANE_LEF) $(LANE_LIBS)
	$(call check_lane_reuse,$(LANE_DIR)/final.def,$(LANE_VIEWS))

# A lane DEF with one component moved a site, and a slow view with one figure changed,
# must each fail.
check-lane-reuse-fault: $(LANE_LEF) $(LANE_LIBS)
	@rm -rf $(REUSE_DIR) && mkdir -p $(REUSE_DIR)/views
	awk '/^COMPONENTS / { inside = 1 } inside && !moved && match($$0, /\( [0-9]+ /) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 3) + 54; $$0 = substr($$0, 1, RSTART - 1) "( " x " " substr($$0, RSTART + RLENGTH); moved = 1 } { print }' \
	    $(LANE_DIR)/final.def > $(REUSE_DIR)/final.def
	cp $(addprefix $(LANE_VIEWS)/,$(REUSE_VIEWS)) $(REUSE_DIR)/views/
	sed -i '0,/values("/s/values("\([0-9.]*\)/values("1\1/' $(REUSE_DIR)/views/buc_lane_ss.lib
	@if $(MAKE) --no-print-directory check-lane-reuse LANE_DIR=$(REUSE_DIR) > $(REUSE_DIR)/def.log 2>&1; then \
	    echo "FAIL  the reuse check passed a moved lane component"; exit 1; fi
	@if $(MAKE) --no-print-directory check-lane-reuse LANE_VIEWS=$(REUSE_DIR)/views > $(REUSE_DIR)/views.log 2>&1; then \
	    echo "FAIL  the reuse check passed a changed slow view"; exit 1; fi
	@grep -h '^FAIL  lane DEF' $(REUSE_DIR)/def.log && grep -h '^FAIL .*buc_lane_ss.lib' $(REUSE_DIR)/views.log
	@echo "the reuse check fails on both bad inputs"

# ----------------------------------------------------------------------------
# Sign-off steps
# ----------------------------------------------------------------------------
# Release 1.3's lane-level steps and their fault runs belong to that product. The
# derivative's top reads release 1.3's lane run, so its whole run comes last, and a
# release runs it apart (SIGNOFF_PART=top) once that run is done.
BUC6_STEPS    = check-lane-reuse check-lane-reuse-fault handoff check-handoff-faults bench bench-standin signoff-standin bench-directed \
                bench-directed-fault check-reset-rtl check-reset-gates check-bist check-bist-fault check-scan-top \
                check-cell-mix-top check-spares-top check-decap-top flat-timing check-floorplan-top
SIGNOFF_PART ?= all
SIGNOFF_STEPS = $(if $(filter steps,$(SIGNOFF_PART)),$(BUC6_STEPS),$(if $(filter top,$(SIGNOFF_PART)),,$(BUC6_STEPS)) signoff-top-whole)

# ----------------------------------------------------------------------------
# Grid note
# ----------------------------------------------------------------------------
# The workload's power comes from the stand-in bench, in sign-off's run with
# -D source=buc6_standin, and the activity from the same bench, whose steady window
# starts earlier than at eight lanes, since the lattice load is shorter.
GRID_TOP_SIGNOFF      = $(BUILD)/signoff/buc6_standin
GRID_ACTIVITY_FROM_NS = 13711

.PHONY: grid-note-standin
grid-note-standin: $(STANDIN_APPLIED)
	$(MAKE) --no-print-directory grid-note BENCH_SRC=$(STANDIN_SRC)
