# ----------------------------------------------------------------------------
# buc6_rules.mk : rules of the six-lane derivative
# ----------------------------------------------------------------------------
# Read after tools/, so that BUILD, ECO_APPLIED, LANE_LEF and LANE_LIBS are set when
# make expands these targets and prerequisites. The settings stand in buc6.mk.

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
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
# Release 1.3's lane, reused as released
# ----------------------------------------------------------------------------
# scripts/check_lane_reuse.sh compares a lane DEF with the released checksum and a views
# folder with release 1.3's top's views. The check reads the built views; the fault run
# hands the script its bad copies directly, so that no lane rule runs for them.
check_lane_reuse = sh scripts/check_lane_reuse.sh $(RELEASED_LANE_SUM) $(1) $(2) $(RELEASED_LANE_VIEWS) $(REUSE_VIEWS)

.PHONY: check-lane-reuse check-lane-reuse-fault
check-lane-reuse: $(LANE_LEF) $(LANE_LIBS)
	@$(call check_lane_reuse,$(LANE_DIR)/final.def,$(LANE_VIEWS))

# A lane DEF with one component moved a site, and a slow view with one figure changed,
# must each fail.
check-lane-reuse-fault: $(LANE_LEF) $(LANE_LIBS)
	@rm -rf $(REUSE_DIR) && mkdir -p $(REUSE_DIR)/views
	awk '/^COMPONENTS / { inside = 1 } inside && !moved && match($$0, /\( [0-9]+ /) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 3) + 54; $$0 = substr($$0, 1, RSTART - 1) "( " x " " substr($$0, RSTART + RLENGTH); moved = 1 } { print }' \
	    $(LANE_DIR)/final.def > $(REUSE_DIR)/final.def
	cp $(addprefix $(LANE_VIEWS)/,$(REUSE_VIEWS)) $(REUSE_DIR)/views/
	sed -i '0,/values("/s/values("\([0-9.]*\)/values("1\1/' $(REUSE_DIR)/views/buc_lane_ss.lib
	@if $(call check_lane_reuse,$(REUSE_DIR)/final.def,$(LANE_VIEWS)) > $(REUSE_DIR)/def.log 2>&1; then \
	    echo "FAIL  the reuse check passed a moved lane component"; exit 1; fi
	@if $(call check_lane_reuse,$(LANE_DIR)/final.def,$(REUSE_DIR)/views) > $(REUSE_DIR)/views.log 2>&1; then \
	    echo "FAIL  the reuse check passed a changed slow view"; exit 1; fi
	@grep -h '^FAIL  lane DEF' $(REUSE_DIR)/def.log && grep -h '^FAIL .*buc_lane_ss.lib' $(REUSE_DIR)/views.log
	@echo "the reuse check fails on both bad inputs"
