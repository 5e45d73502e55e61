# ----------------------------------------------------------------------------
# Makefile : lane and top builds, checks and early sign-off
# ----------------------------------------------------------------------------
# The commands of synthesis, layout and equivalence stand in tools/flow.mk.

# A speed grade (GRADE=1100) is built by the same rules, from the changed sources, in
# folders and with constraints and settings of its own.
GRADE ?=
ifneq ($(GRADE),)
include grades/$(GRADE).mk
endif

# The six-lane derivative (DERIVATIVE=buc6) takes release 1.3's delivered lane and builds
# a top of its own, from a patched copy of the changed sources.
DERIVATIVE ?=
ifneq ($(DERIVATIVE),)
include derivatives/$(DERIVATIVE).mk
endif

include tools/flow.mk
include tools/eco.mk
include tools/checks.mk
include tools/sim.mk
include tools/handoff_sdc.mk
include tools/handoff_shift.mk
include tools/top.mk

# A derivative's rules name folders and files that tools/ defines, so they come last.
ifneq ($(DERIVATIVE),)
include derivatives/$(DERIVATIVE)_rules.mk
endif

.PHONY: all synth lane top-synth check-floorplan equivalence early early-lane early-top ci clean
.PHONY: lane-gds signoff-lane-timing signoff-lane lane-power-sources

all: lane top-synth

synth: $(LANE_NETLIST) $(TOP_NETLIST)

# Lane through global placement, with its drop at the feed points and a picture
lane: $(LANE_BASE_DIR)/4_place.odb $(LANE_BASE_DIR)/reports/ir_VDD.csv $(LANE_BASE_DIR)/4_place.png

# Lane through the clock tree, routing and fill, then the parity blanking change in
# metal, to the delivered lane's GDS and picture
lane-gds: $(LANE_DIR)/final.gds $(LANE_DIR)/final.png $(if $(GRADE),,$(LANE_DIR)/reports/eco_cone.txt)

top-synth: $(TOP_NETLIST)

check-floorplan: $(LANE_BASE_DIR)/reports/check_floorplan.txt
	cat $<

equivalence: $(LANE_BASE_DIR)/equivalence/report.json

# ----------------------------------------------------------------------------
# Early sign-off: constraints and taps of each level
# ----------------------------------------------------------------------------
early: early-lane early-top

early-lane: $(LANE_BASE_DIR)/4_place.odb eco-sources
	signoff run signoff/$(LANE_LEVEL).toml --early $(LANE_BASE_DIR)/4_place.def

# The top is judged placed, once its scan flops stand: before that scan_en reaches no
# ring_clk flop, and the bound on its copy from clk matches no path.
early-top: $(TOP_DIR)/4_place.odb eco-sources
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_DIR)/4_place.def

# ----------------------------------------------------------------------------
# Lane sign-off: timing alone while closing, then the whole run
# ----------------------------------------------------------------------------
signoff-lane-timing: lane-gds
	signoff run signoff/$(LANE_LEVEL).toml --only slack,electrical,clocks,sdc,constrained,exceptions \
	    --out $(BUILD)/signoff_$(LANE_LEVEL)_timing

signoff-lane: lane-gds
	signoff run signoff/$(LANE_LEVEL).toml

# The lane's drop is fed at the top's M7 crossings, which the drop stage writes out.
lane-power-sources: $(LANE_BASE_DIR)/reports/ir_VDD.csv
	cp $(LANE_BASE_DIR)/feed_points.toml signoff/buc_lane_feed.toml

# ----------------------------------------------------------------------------
# Decap estimates from the kit's transistor netlists
# ----------------------------------------------------------------------------
.PHONY: decap-table
decap-table:
	python3 scripts/decap_estimate.py --netlist $(PDK_ROOT)/asap7/netlist --models $(PDK_ROOT)/asap7/models \
	    --platform $(PLATFORM_DIR) --csv doc/decap_cells.csv --work $(BUILD)/decap_table

# ----------------------------------------------------------------------------
# Continuous integration: the lane through global placement and its checks
# ----------------------------------------------------------------------------
ci:
	sh scripts/ci.sh

clean:
	rm -rf $(LANE_BASE_DIR) $(LANE_DIR) $(TOP_DIR) $(BUILD)/eco $(BUILD)/flow/sources.f

# ----------------------------------------------------------------------------
# Top through placement, with the lane's views, its drop at the bumps and its checks
# ----------------------------------------------------------------------------
.PHONY: lane-views top top-gds flat-timing flat-timing-fault check-floorplan-top top-power-sources handoff signoff

# The base lane's views, on which the top is synthesized and laid out
lane-views: $(LANE_BASE_LEF) $(LANE_BASE_LIBS)

top: $(TOP_DIR)/4_place.odb $(TOP_DIR)/reports/ir_VDD.csv $(TOP_DIR)/4_place.png

# Top through the clock trees, routing and fill to its GDS, with the delivered lane as a
# cell, and the delivered lane's views for its sign-off
top-gds: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png $(TOP_DIR)/reports/final_ir_VDD.csv $(LANE_LEF) $(LANE_LIBS)

check-floorplan-top: $(TOP_DIR)/reports/check_floorplan.txt
	cat $<

# ----------------------------------------------------------------------------
# Project checks: scan shift, reset, BIST, cell mix, spares and decap, and their fault runs
# ----------------------------------------------------------------------------
.PHONY: checks checks-lane check-faults check-scan-lane check-scan-top check-scan-faults \
        check-reset-rtl check-reset-gates check-reset-fault check-bist check-bist-fault check-credit-fault \
        check-cell-mix-lane check-cell-mix-top check-cell-mix-fault check-spares-lane check-spares-top \
        check-spares-fault check-decap-lane check-decap-top check-decap-fault check-blank-fault

checks: checks-lane check-scan-top check-cell-mix-top check-spares-top check-decap-top

checks-lane: check-scan-lane check-reset-rtl check-reset-gates check-bist check-cell-mix-lane check-spares-lane \
             check-decap-lane

check-faults: check-scan-faults check-reset-fault check-bist-fault check-credit-fault check-cell-mix-fault \
              check-spares-fault check-decap-fault check-handoff-faults flat-timing-fault check-base-faults check-blank-fault

# ----------------------------------------------------------------------------
# Sign-off of every level, from a clean checkout to GDS, and the project's checks
# ----------------------------------------------------------------------------
# Every step runs whatever an earlier one gave, and the summary lists each verdict. The base
# lane is still release 1.2's, but the top's BIST controller changed in release 1.6, so
# check-base-top holds only up to release 1.5.2 and is no step.
SIGNOFF_STEPS ?= check-base-lane check-base-faults signoff-lane-whole signoff-top-whole handoff check-handoff-faults bench bench-bist-stop-fault \
                checks-lane check-bist-fault check-blank-fault check-scan-top check-cell-mix-top check-spares-top check-decap-top \
                check-spares-fault check-decap-fault \
                flat-timing check-floorplan check-floorplan-top
SIGNOFF_LOG   ?= $(BUILD)/signoff_summary.txt

# RELEASE=1 runs each level's sign-off at the release bars, where nothing may be open.
RELEASE       ?= 0
SIGNOFF_FLAGS  = $(if $(filter 1,$(RELEASE)),--release)

# The hand-off's timing sessions are single-threaded, so that step runs several at once.
HANDOFF_JOBS  ?= 4

# A derivative's lane is release 1.3's, which that product's steps build and check, so its
# steps leave the lane's stamps alone while those run beside them.
signoff: $(if $(DERIVATIVE),,lane-gds) top-gds
	@rm -f $(SIGNOFF_LOG)
	@for step in $(SIGNOFF_STEPS); do \
	    jobs=1; [ $$step = handoff ] && jobs=$(HANDOFF_JOBS); \
	    if $(MAKE) --no-print-directory -j$$jobs $$step; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "$$verdict  $$step" >> $(SIGNOFF_LOG); \
	done
	@echo "sign-off $(if $(SIGNOFF_FLAGS),at the release bars ($(SIGNOFF_FLAGS)),without --release)" >> $(SIGNOFF_LOG)
	@echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')" >> $(SIGNOFF_LOG)
	@cat $(SIGNOFF_LOG)
	@! grep -q '^FAIL' $(SIGNOFF_LOG)

.PHONY: release release-layouts release-products signoff-lane-whole signoff-top-whole
# Three products from one build folder: release 1.3, the 1100 MHz grade and the six-lane
# derivative. Release 1.3's lane is laid out first, since the derivative's top takes it
# as released; the tops and the grade then go side by side, because the grade's sign-off
# and drop-in check read release 1.3's final DEFs. Each product's steps then run beside
# the others'. The derivative's top reads release 1.3's lane run, which goes first.
release:
	$(MAKE) eco-sources
	$(MAKE) DERIVATIVE=buc6 buc6-sources
	$(MAKE) -j3 release-layouts
	$(MAKE) -j3 release-products
	@rm -f $(RELEASE_DEFS_LOG)
	@for step in check-released-defs check-released-defs-fault; do \
	    if $(MAKE) --no-print-directory $$step >> $(BUILD)/release_defs.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "$$verdict  $$step" >> $(RELEASE_DEFS_LOG); \
	done
	@cat $(RELEASE_SUMMARIES)
	@! grep -q '^FAIL' $(RELEASE_SUMMARIES)

release-layouts: release-layouts-1.3 release-layouts-1100 release-layouts-buc6
release-lane-1.3:
	$(MAKE) lane-gds
release-layouts-1.3: release-lane-1.3
	$(MAKE) top-gds
release-layouts-1100:
	$(MAKE) GRADE=1100 lane-gds top-gds
release-layouts-buc6: release-lane-1.3
	$(MAKE) DERIVATIVE=buc6 top-gds

# $(1) make variables, $(2) steps, $(3) summary, $(4) log
# A part's failing step fails it only in its summary, so that every other part still runs;
# the release fails at its end if any summary holds a failing step.
release_steps = $(MAKE) signoff $(1) RELEASE=1 $(if $(2),SIGNOFF_STEPS="$(2)") SIGNOFF_LOG=$(3) > $(4) 2>&1; tail -30 $(4)
RELEASE_DEFS_LOG  = $(BUILD)/signoff_summary_defs.txt
RELEASE_SUMMARIES = $(addprefix $(BUILD)/,signoff_summary_first.txt signoff_summary.txt signoff_summary_1100.txt \
                    signoff_summary_buc6.txt signoff_summary_buc6_top.txt) $(RELEASE_DEFS_LOG)

# Release 1.3's steps go in two parts: the base checks and the whole runs of both levels
# first, the rest after. The derivative's whole run reads release 1.3's lane run, and it
# waits for release 1.3's whole runs, so that no more than two top-level runs share the
# machine's memory.
RELEASE_13_FIRST = check-base-lane check-base-faults signoff-lane-whole signoff-top-whole
RELEASE_13_REST  = $(filter-out $(RELEASE_13_FIRST),$(SIGNOFF_STEPS))

.PHONY: release-1.3-first release-1.3 release-1100 release-buc6-steps release-buc6
release-products: release-1.3 release-1100 release-buc6
release-1.3-first:
	$(call release_steps,,$(RELEASE_13_FIRST),$(BUILD)/signoff_summary_first.txt,$(BUILD)/release_1.3_first.log)
release-1.3: release-1.3-first
	$(call release_steps,,$(RELEASE_13_REST),$(BUILD)/signoff_summary.txt,$(BUILD)/release_1.3.log)
release-1100:
	$(call release_steps,GRADE=1100,,$(BUILD)/signoff_summary_1100.txt,$(BUILD)/release_1100.log)
release-buc6-steps:
	$(call release_steps,DERIVATIVE=buc6 SIGNOFF_PART=steps,,$(BUILD)/signoff_summary_buc6.txt,$(BUILD)/release_buc6.log)
release-buc6: release-buc6-steps release-1.3-first
	$(call release_steps,DERIVATIVE=buc6 SIGNOFF_PART=top,,$(BUILD)/signoff_summary_buc6_top.txt,$(BUILD)/release_buc6_top.log)

signoff-lane-whole:
	signoff run signoff/$(LANE_LEVEL).toml $(SIGNOFF_FLAGS)

signoff-top-whole:
	signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Drop-in of the grade: macros, die and bumps against release 1.3's layouts
# ----------------------------------------------------------------------------
# Ports, pins, their order and the outline are held by each grade level's [frozen]
# table; this check adds the SRAMs, the lanes and the bump array.
.PHONY: check-drop-in check-drop-in-fault
RELEASED_LANE_DEF = $(BUILD)/buc_lane_eco/final.def
RELEASED_TOP_DEF  = $(BUILD)/buc/final.def
DROP_IN_DIR       = $(CHECKS_DIR)/drop_in

# $(1) released DEF, $(2) grade DEF, $(3) masters, $(4) report, $(5) further options
check_drop_in = python3 scripts/check_drop_in.py --released $(1) --grade $(2) --masters $(3) --report $(4) $(5)

check-drop-in: $(LANE_DIR)/final.odb $(TOP_DIR)/final.odb
	@mkdir -p $(DROP_IN_DIR)
	$(call check_drop_in,$(RELEASED_LANE_DEF),$(LANE_DIR)/final.def,fakeram_256x64,$(DROP_IN_DIR)/lane.txt)
	$(call check_drop_in,$(RELEASED_TOP_DEF),$(TOP_DIR)/final.def,buc_lane,$(DROP_IN_DIR)/top.txt,\
	    --released-config signoff/buc.toml --grade-config signoff/$(TOP_LEVEL).toml)

# A copy of the lane's DEF with its first SRAM one site to the east must fail.
check-drop-in-fault: $(LANE_DIR)/final.odb
	@mkdir -p $(DROP_IN_DIR)
	awk '!moved && / fakeram_256x64 .*\( [0-9]+ / { match($$0, /\( [0-9]+ /); \
	    x = substr($$0, RSTART + 2, RLENGTH - 3) + 54; $$0 = substr($$0, 1, RSTART - 1) "( " x " " substr($$0, RSTART + RLENGTH); moved = 1 } { print }' \
	    $(LANE_DIR)/final.def > $(DROP_IN_DIR)/moved_sram.def
	@if $(call check_drop_in,$(RELEASED_LANE_DEF),$(DROP_IN_DIR)/moved_sram.def,fakeram_256x64,$(DROP_IN_DIR)/fault.txt) \
	        > $(DROP_IN_DIR)/fault.log 2>&1; then \
	    echo "FAIL  the drop-in check passed a lane with a moved SRAM"; exit 1; \
	fi
	@grep '^FAIL  macros' $(DROP_IN_DIR)/fault.log
	@echo "the drop-in check fails on a moved SRAM"

# ----------------------------------------------------------------------------
# Released layouts: every final DEF of the build against its released checksum
# ----------------------------------------------------------------------------
.PHONY: check-released-defs check-released-defs-fault
RELEASED_DEFS     = release.sha256
RELEASED_DEFS_DIR = $(BUILD)/checks/released_defs

# $(1) checksum file: each line names a DEF under the build folder
check_released_defs = status=0; count=0; \
	while read -r sum file; do \
	    case "$$sum" in ''|'\#'*) continue ;; esac; count=$$((count + 1)); \
	    actual=$$(sha256sum < $(BUILD)/$$file 2>/dev/null | cut -d' ' -f1); \
	    if [ -n "$$actual" ] && [ "$$actual" = "$$sum" ]; then echo "PASS  $(BUILD)/$$file $$sum"; \
	    else echo "FAIL  $(BUILD)/$$file is $${actual:-missing}, released $$sum"; status=1; fi; \
	done < $(1); \
	[ $$count -gt 0 ] || { echo "FAIL  $(1) names no DEF"; status=1; }; exit $$status

check-released-defs:
	@$(call check_released_defs,$(RELEASED_DEFS))

# A list with one checksum changed in its last digit, and an empty list, must each fail.
check-released-defs-fault:
	@rm -rf $(RELEASED_DEFS_DIR) && mkdir -p $(RELEASED_DEFS_DIR)
	awk '!/^#/ && NF == 2 && !done { last = substr($$1, 64, 1); $$1 = substr($$1, 1, 63) (last == "0" ? "1" : "0"); done = 1 } { print }' \
	    $(RELEASED_DEFS) > $(RELEASED_DEFS_DIR)/changed.sha256
	grep '^#' $(RELEASED_DEFS) > $(RELEASED_DEFS_DIR)/empty.sha256
	@for list in changed empty; do \
	    if $(MAKE) --no-print-directory check-released-defs RELEASED_DEFS=$(RELEASED_DEFS_DIR)/$$list.sha256 \
	            > $(RELEASED_DEFS_DIR)/$$list.log 2>&1; then \
	        echo "FAIL  the released-DEF check passed the $$list list"; exit 1; fi; \
	    grep -m1 '^FAIL' $(RELEASED_DEFS_DIR)/$$list.log; \
	done
	@echo "the released-DEF check fails on a changed checksum and on an empty list"
