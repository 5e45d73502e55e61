# ----------------------------------------------------------------------------
# handoff_sdc.mk : stand-alone hand-off SDC files and their check
# ----------------------------------------------------------------------------
# Paths are built from BUILD alone, so that this file reads the same before or after
# top.mk. Each hand-off file and each check session is one OpenSTA session.
SDC_HANDOFF  ?= $(BUILD)/handoff
SDC_CHECKS   = $(SDC_HANDOFF)/checks
SDC_SESSIONS ?= $(BUILD)/checks/handoff_sdc
SDC_LEVELS   = buc buc_lane
SDC_MODES    = func shift bist
SDC_CORNERS  = ss ff
SDC_TIMER    = sta -no_splash -exit
SDC_PYTHON   = $(or $(PYTHON_EXE),python3)

# One file a corner (MODE_ss.sdc, MODE_ff.sdc), each with the reference pin that the
# project's constraints take at that corner. At the top no single clk pin comes within
# 0.5 ps of both corners' pins (1.4 ps at best), so empty gives one file a mode only
# for study.
HANDOFF_SDC_SPLIT ?= ss ff

# $(1) level, $(2) mode: the constraint files that sign-off reads in that mode, in order
sdc_mode_files = $(shell $(SDC_PYTHON) -c 'import sys, tomllib; \
    modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
    print(*[name for mode in modes if mode["name"] == sys.argv[2] for name in mode["sdc"]])' $(call level_config,$(1)) $(2))
$(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(eval SDC_FILES_$(level)_$(mode) := $(call sdc_mode_files,$(level),$(mode)))))

# The kit's sequential cells, with the when condition taken off the clock gates' clock
# arc: OpenSTA passes no clock through a gate whose SE is held at 1, which would leave
# the gated registers untimed in scan shift.
SDC_LIBERTY    = $(SDC_SESSIONS)/liberty
SDC_SEQUENTIAL = $(foreach vt,LVT RVT SLVT,$(foreach corner,$(SDC_CORNERS),\
                 $(SDC_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(call corner_tag,$(corner))_nldm_220123.lib))
corner_tag     = $(patsubst ss,SS,$(patsubst tt,TT,$(patsubst ff,FF,$(1))))

$(SDC_SEQUENTIAL): $(SDC_LIBERTY)/%: $(PLATFORM_DIR)/lib/NLDM/%
	@mkdir -p $(@D)
	sed '/timing_type : combinational/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	! cmp -s $< $@

# $(1) level: the files that its sessions read, and their settings
sdc_design_files = $(SDC_HANDOFF)/$(1).v $(SDC_HANDOFF)/$(1).spef $(SDC_SEQUENTIAL) \
                   $(if $(filter buc,$(1)),$(foreach corner,$(SDC_CORNERS),$(SDC_HANDOFF)/buc_lane_$(corner).lib))
sdc_design = HANDOFF_NETLIST=$(SDC_HANDOFF)/$(1).v HANDOFF_PARASITICS=$(SDC_HANDOFF)/$(1).spef SEQ_LIBERTY_DIR=$(SDC_LIBERTY) \
             $(if $(filter buc,$(1)),HANDOFF_BLOCK_VIEW=$(SDC_HANDOFF)/buc_lane_%s.lib)

# $(1) level, $(2) mode, $(3) corner: the hand-off file that serves that corner
sdc_file = $(SDC_HANDOFF)/sdc/$(1)/$(2)$(if $(HANDOFF_SDC_SPLIT),_$(3)).sdc

HANDOFF_STANDALONE_SDC = $(sort $(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),\
                         $(foreach corner,$(SDC_CORNERS),$(call sdc_file,$(level),$(mode),$(corner))))))
SDC_CASES              = $(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_SDC_REPORTS    = $(foreach case,$(SDC_CASES),$(SDC_CHECKS)/sdc_$(case).txt) $(SDC_CHECKS)/sdc_summary.txt

# $(1) level, $(2) corner, $(3) SDC files, $(4) figures; the log goes beside them
sdc_session = CHECK_LEVEL=$(1) CHECK_CORNER=$(2) SDC_FILES="$(3)" CHECK_FIGURES=$(4) $(call sdc_design,$(1)) \
    $(SDC_TIMER) scripts/check_handoff_sdc.tcl > $(basename $(4)).log 2>&1 || { tail -3 $(basename $(4)).log; exit 1; }

# $(1) hand-off figures, $(2) project figures, $(3) case, $(4) report
sdc_compare = $(SDC_PYTHON) scripts/compare_handoff_sdc.py --handoff $(1) --project $(2) --case "$(3)" --report $(4)

# ----------------------------------------------------------------------------
# Hand-off SDC files
# ----------------------------------------------------------------------------
# $(1) level, $(2) mode, $(3) file, $(4) corners that the file serves
define sdc_file_rule
$(3): $(call sdc_design_files,$(1)) $(SDC_FILES_$(1)_$(2)) $(call level_config,$(1)) scripts/write_handoff_sdc.tcl
	@mkdir -p $$(@D) $(SDC_SESSIONS)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNERS="$(4)" SDC_FILES="$(SDC_FILES_$(1)_$(2))" HANDOFF_SDC=$$@ \
	    $(call sdc_design,$(1)) $(SDC_TIMER) scripts/write_handoff_sdc.tcl > $(SDC_SESSIONS)/write_$(1)_$$(basename $$(@F)).log 2>&1 \
	    || { tail -3 $(SDC_SESSIONS)/write_$(1)_$$(basename $$(@F)).log; exit 1; }
	@grep '^write_handoff_sdc' $(SDC_SESSIONS)/write_$(1)_$$(basename $$(@F)).log
endef

$(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(if $(HANDOFF_SDC_SPLIT),\
    $(foreach corner,$(SDC_CORNERS),$(eval $(call sdc_file_rule,$(level),$(mode),$(call sdc_file,$(level),$(mode),$(corner)),$(corner)))),\
    $(eval $(call sdc_file_rule,$(level),$(mode),$(call sdc_file,$(level),$(mode)),$(SDC_CORNERS))))))

# ----------------------------------------------------------------------------
# Check: each file against the project's constraints, slack by slack
# ----------------------------------------------------------------------------
# Both sessions of a case read the same hand-off netlist, parasitics and Liberty.
# $(1) level, $(2) mode, $(3) corner
define sdc_check_rules
$(SDC_SESSIONS)/$(1)_$(2)_$(3)_handoff.txt: $(call sdc_file,$(1),$(2),$(3)) $(call sdc_design_files,$(1)) scripts/check_handoff_sdc.tcl
	@mkdir -p $$(@D)
	$$(call sdc_session,$(1),$(3),$$<,$$@)

$(SDC_SESSIONS)/$(1)_$(2)_$(3)_project.txt: $(SDC_FILES_$(1)_$(2)) $(call level_config,$(1)) $(call sdc_design_files,$(1)) scripts/check_handoff_sdc.tcl
	@mkdir -p $$(@D)
	$$(call sdc_session,$(1),$(3),$(SDC_FILES_$(1)_$(2)),$$@)

# The report stands whatever its verdict, which the summary then judges.
$(SDC_CHECKS)/sdc_$(1)_$(2)_$(3).txt: $(SDC_SESSIONS)/$(1)_$(2)_$(3)_handoff.txt $(SDC_SESSIONS)/$(1)_$(2)_$(3)_project.txt \
                                       scripts/compare_handoff_sdc.py
	@rm -f $$@
	-$$(call sdc_compare,$$<,$$(word 2,$$^),$(1) $(2) $(3),$$@)
	grep -q -E '^(PASS|FAIL)  case' $$@
endef

$(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
    $(eval $(call sdc_check_rules,$(level),$(mode),$(corner))))))

# Any FAIL line fails the summary, which is then printed and not kept.
$(SDC_CHECKS)/sdc_summary.txt: $(foreach case,$(SDC_CASES),$(SDC_CHECKS)/sdc_$(case).txt)
	grep -h -E '^(PASS|FAIL)  case' $^ > $@
	@cat $@
	@! grep -q '^FAIL' $@

.PHONY: handoff-sdc check-handoff-sdc-fault
handoff-sdc: $(HANDOFF_STANDALONE_SDC) $(HANDOFF_SDC_REPORTS)

# ----------------------------------------------------------------------------
# Check on bad inputs
# ----------------------------------------------------------------------------
# Each bad copy must fail the check, for the reason named beside it: the top's pulse
# ports without their first input delay in func (their setup paths timed in the
# project's run only), and the lane's drive ports without their output delays in func
# (unconstrained endpoints).
SDC_FAULTS ?= $(BUILD)/checks/handoff_sdc_faults

# $(1) hand-off file, $(2) command, $(3) port name in it, $(4) how many to leave out (0 for
# all), $(5) the copy; a command goes on over each line that ends in a backslash.
sdc_without = awk -v command=$(2) -v port=$(3) -v limit=$(4) \
    'function flush() { if (index(text, command " ") == 1 && index(text, port) && (limit == 0 || left < limit)) left++; \
                        else printf "%s", lines; lines = text = "" } \
     { lines = lines $$0 "\n"; text = text $$0 } !/\\$$/ { flush() } END { flush() }' $(1) > $(5)

check-handoff-sdc-fault: $(call sdc_file,buc,func,ss) $(SDC_SESSIONS)/buc_func_ss_project.txt \
                         $(call sdc_file,buc_lane,func,ss) $(SDC_SESSIONS)/buc_lane_func_ss_project.txt
	@rm -rf $(SDC_FAULTS) && mkdir -p $(SDC_FAULTS)
	$(call sdc_without,$(call sdc_file,buc,func,ss),set_input_delay,pulse_x,1,$(SDC_FAULTS)/buc_func.sdc)
	! diff $(call sdc_file,buc,func,ss) $(SDC_FAULTS)/buc_func.sdc > $(SDC_FAULTS)/buc_func.diff
	$(call sdc_session,buc,ss,$(SDC_FAULTS)/buc_func.sdc,$(SDC_FAULTS)/buc_func_ss_handoff.txt)
	@! $(call sdc_compare,$(SDC_FAULTS)/buc_func_ss_handoff.txt,$(SDC_SESSIONS)/buc_func_ss_project.txt,buc func ss,$(SDC_FAULTS)/buc_func_ss.txt) \
	    > $(SDC_FAULTS)/buc_func_ss.log 2>&1
	grep -E '^FAIL  input setup .*first pulse_.* timed in one run only' $(SDC_FAULTS)/buc_func_ss.txt
	$(call sdc_without,$(call sdc_file,buc_lane,func,ss),set_output_delay,drive_valid,0,$(SDC_FAULTS)/buc_lane_func.sdc)
	! diff $(call sdc_file,buc_lane,func,ss) $(SDC_FAULTS)/buc_lane_func.sdc > $(SDC_FAULTS)/buc_lane_func.diff
	$(call sdc_session,buc_lane,ss,$(SDC_FAULTS)/buc_lane_func.sdc,$(SDC_FAULTS)/buc_lane_func_ss_handoff.txt)
	@! $(call sdc_compare,$(SDC_FAULTS)/buc_lane_func_ss_handoff.txt,$(SDC_SESSIONS)/buc_lane_func_ss_project.txt,buc_lane func ss,$(SDC_FAULTS)/buc_lane_func_ss.txt) \
	    > $(SDC_FAULTS)/buc_lane_func_ss.log 2>&1
	grep -E '^FAIL  unconstrained +[1-9][0-9]* endpoints in the hand-off run' $(SDC_FAULTS)/buc_lane_func_ss.txt
	@echo "the hand-off SDC check fails on both bad inputs"
