# ----------------------------------------------------------------------------
# checks.mk : scan, reset, BIST, credit and cell mix check commands
# ----------------------------------------------------------------------------

CHECKS_DIR   ?= $(BUILD)/checks
CHECK_THREADS = 4
CHECK_SEED   ?= 1
CHECK_LIMIT   = timeout 900

# Netlists under check: each level's final netlist once routed, else the placed one.
# Until the top's layout writes one, the BIST run takes the RTL top.
LANE_GATES ?= $(firstword $(wildcard $(LANE_DIR)/final.v) $(LANE_DIR)/4_place.v)
TOP_GATES  ?= $(firstword $(wildcard $(TOP_DIR)/final.v $(TOP_DIR)/4_place.v))

# Databases for the cell mix: the placed one, and the final one where it exists
LANE_DEF   ?= $(LANE_BASE_DIR)/4_place.def $(wildcard $(LANE_DIR)/final.def)
TOP_DEF    ?= $(TOP_DIR)/4_place.def $(wildcard $(TOP_DIR)/final.def)

CHECK_RTL_DIR    ?= $(ECO_SRC)/rtl
CHECK_SOURCES    ?= $(ECO_APPLIED)
CHECK_SRAM_MODEL ?= sim/fakeram_256x64.sv
CHECK_RTL         = $(addprefix $(CHECK_RTL_DIR)/,$(notdir $(RTL_FILES)))
CHECK_RTL_NO_LANE = $(filter-out %/buc_lane.sv,$(CHECK_RTL))

# ----------------------------------------------------------------------------
# Simulator and cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models alone. Each flavour's copy renames the cells, and the
# LVT clock gate comes from sim/, whose model the RTL uses too.
SIMULATE    = $(CHECK_LIMIT) poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --seed $(CHECK_SEED) +incdir+scripts \
              $(addprefix +define+,$(RTL_DEFINES))
CELL_DIR    = $(CHECKS_DIR)/cells
CELL_MODELS = $(CELL_DIR)/cells_L.v $(CELL_DIR)/cells_R.v $(CELL_DIR)/cells_SL.v
KIT_MODELS  = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIMULATE_GATES = $(SIMULATE) -nospecify $(CELL_MODELS) sim/ICGx1_ASAP7_75t_L.sv

$(CELL_DIR)/cells_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_MODELS) | sed '/^module ICGx1_ASAP7_75t_L /,/^endmodule/d' > $@

# A run passes only on exit status 0; its log is kept and its verdict lines shown.
# $(1) folder, $(2) simulator command
define simulate
	@mkdir -p $(1)
	$(2) > $(1)/run.log 2>&1 || { grep -E '^(PASS|FAIL|ERROR)|error' $(1)/run.log | head -40; echo "FAIL  see $(1)/run.log"; exit 1; }
	@grep -E '^(PASS|FAIL)|passed|known after' $(1)/run.log
endef

define require
	@test -n "$(1)" -a -f "$(1)" || { echo "FAIL  $(2) netlist missing: '$(1)'"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# $(1) folder, $(2) top module, $(3) netlists, $(4) clock ports, $(5) ports held high
define scan_shift
	@mkdir -p $(1)
	@echo "scan shift of $(2): $(3)"
	tclsh scripts/scan_chains.tcl -top $(2) -bench $(1)/scan_shift_tb.sv -clocks "$(4)" -high "$(5)" $(3) > $(1)/chains.log \
	    || { cat $(1)/chains.log; exit 1; }
	@cat $(1)/chains.log
	$(call simulate,$(1),$(SIMULATE_GATES) $(CHECK_SRAM_MODEL) $(3) $(1)/scan_shift_tb.sv --top scan_shift_tb)
endef

SCAN_LANE_DIR ?= $(CHECKS_DIR)/scan_lane
SCAN_TOP_DIR  ?= $(CHECKS_DIR)/scan_top

check-scan-lane: $(CELL_MODELS)
	$(call require,$(LANE_GATES),lane)
	$(call scan_shift,$(SCAN_LANE_DIR),buc_lane,$(LANE_GATES),clk,rst_n test_mode scan_en)

check-scan-top: $(CELL_MODELS)
	$(call require,$(TOP_GATES),top layout)
	$(call require,$(LANE_GATES),lane)
	$(call scan_shift,$(SCAN_TOP_DIR),buc,$(TOP_GATES) $(LANE_GATES),clk ring_clk,rst_n ring_rst_n test_mode scan_en)

# Each fault must fail the lane check, and for the reason named beside it.
SCAN_FAULTS = cut:'ends without reaching' swap:'on no chain' enable:'bits wrong'

check-scan-faults: $(CELL_MODELS)
	$(call require,$(LANE_GATES),lane)
	@for fault in $(SCAN_FAULTS); do \
	    kind=$${fault%%:*}; reason=$${fault#*:}; folder=$(CHECKS_DIR)/scan_fault_$$kind; \
	    mkdir -p $$folder && tclsh scripts/scan_fault.tcl $$kind $(LANE_GATES) $$folder/netlist.v || exit 1; \
	    if $(MAKE) --no-print-directory check-scan-lane LANE_GATES=$$folder/netlist.v SCAN_LANE_DIR=$$folder > $$folder/check.log 2>&1; then \
	        echo "FAIL  scan fault '$$kind' passed the check"; exit 1; \
	    fi; \
	    grep -q "$$reason" $$folder/check.log || { echo "FAIL  scan fault '$$kind' failed for another reason, see $$folder/check.log"; exit 1; }; \
	    echo "caught scan fault '$$kind':"; grep -E '^FAIL' $$folder/check.log | grep -v 'see ' | head -3; \
	done

# ----------------------------------------------------------------------------
# Control outputs known after reset, from an unknown start
# ----------------------------------------------------------------------------
RESET_DIR ?= $(CHECKS_DIR)/reset

check-reset-rtl: $(CHECK_SOURCES)
	$(call simulate,$(RESET_DIR)/rtl_top,$(SIMULATE) $(CHECK_RTL) sim/*.sv scripts/reset_known_top_tb.sv --top reset_known_top_tb)
	$(call simulate,$(RESET_DIR)/rtl_lane,$(SIMULATE) $(CHECK_RTL) sim/*.sv scripts/reset_known_lane_tb.sv --top reset_known_lane_tb)

check-reset-gates: $(CELL_MODELS)
	$(call require,$(LANE_GATES),lane)
	@echo "reset of the lane netlist $(LANE_GATES)"
	$(call simulate,$(RESET_DIR)/gates_lane,$(SIMULATE_GATES) $(CHECK_SRAM_MODEL) $(LANE_GATES) scripts/reset_known_lane_tb.sv --top reset_known_lane_tb)
	$(call require,$(or $(TOP_GATES),$(TOP_NETLIST)),top)
	@echo "reset of the top netlist $(or $(TOP_GATES),$(TOP_NETLIST)) with $(LANE_GATES)"
	$(call simulate,$(RESET_DIR)/gates_top,$(SIMULATE_GATES) $(CHECK_SRAM_MODEL) $(LANE_GATES) $(or $(TOP_GATES),$(TOP_NETLIST)) \
	    scripts/reset_known_top_tb.sv --top reset_known_top_tb)

# The patched copy drops the reset of the BIST collars' sticky fail bit.
RESET_FAULT_DIR = $(CHECKS_DIR)/reset_fault

check-reset-fault: $(ECO_APPLIED)
	rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)
	cp -r $(ECO_SRC)/rtl $(RESET_FAULT_DIR)/rtl
	patch -s -p1 -d $(RESET_FAULT_DIR) < tests/cases/collar_fail_without_reset.patch
	@if $(MAKE) --no-print-directory check-reset-rtl CHECK_RTL_DIR=$(RESET_FAULT_DIR)/rtl RESET_DIR=$(RESET_FAULT_DIR) \
	        > $(RESET_FAULT_DIR)/check.log 2>&1; then \
	    echo "FAIL  the RTL without the collar reset passed the check"; exit 1; \
	fi
	@grep -q '^FAIL  mbist_fail unknown' $(RESET_FAULT_DIR)/check.log \
	    || { echo "FAIL  the patched RTL failed for another reason, see $(RESET_FAULT_DIR)/check.log"; exit 1; }
	@echo "caught the removed reset:"; grep '^FAIL  mbist_fail' $(RESET_FAULT_DIR)/check.log

# ----------------------------------------------------------------------------
# Memory BIST on the netlists of the whole block
# ----------------------------------------------------------------------------
BIST_DIR    ?= $(CHECKS_DIR)/bist
BIST_TOP     = $(or $(TOP_GATES),$(CHECK_RTL_NO_LANE))
BIST_ARGS   ?=
BIST_DEFECT ?= 6.3
DEFECT_LANE  = $(word 1,$(subst ., ,$(BIST_DEFECT)))
DEFECT_BANK  = $(word 2,$(subst ., ,$(BIST_DEFECT)))

check-bist: $(CELL_MODELS)
	$(call require,$(LANE_GATES),lane)
	@echo "BIST on $(if $(TOP_GATES),the top netlist $(TOP_GATES),the RTL top) with $(LANE_GATES) and $(CHECK_SRAM_MODEL) $(BIST_ARGS)"
	$(call simulate,$(BIST_DIR),$(SIMULATE_GATES) $(CHECK_SRAM_MODEL) $(LANE_GATES) $(BIST_TOP) scripts/bist_run_tb.sv --top bist_run_tb $(BIST_ARGS))

# The SRAM model sticks one bit in bank B of lane L for +sram_defect=L.B. The run
# must fail on mbist_fail, and the MBIST register must hold bit 4L+B alone.
check-bist-fault: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/bist_fault
	@if $(MAKE) --no-print-directory check-bist BIST_DIR=$(CHECKS_DIR)/bist_fault BIST_ARGS=+sram_defect=$(BIST_DEFECT) \
	        > $(CHECKS_DIR)/bist_fault/check.log 2>&1; then \
	    echo "FAIL  BIST passed with a stuck bit in lane $(DEFECT_LANE) bank $(DEFECT_BANK)"; exit 1; \
	fi
	@expected=$$(printf '%08x' $$((1 << (4 * $(DEFECT_LANE) + $(DEFECT_BANK))))); \
	grep -q '^FAIL .*mbist_fail high' $(CHECKS_DIR)/bist_fault/check.log && \
	grep -q "^FAIL .*MBIST register $$expected," $(CHECKS_DIR)/bist_fault/check.log && \
	grep -q '^PASS  mbist_done rose' $(CHECKS_DIR)/bist_fault/check.log \
	    || { echo "FAIL  the stuck-bit run did not fail in lane $(DEFECT_LANE) bank $(DEFECT_BANK) alone (MBIST $$expected), see $(CHECKS_DIR)/bist_fault/check.log"; exit 1; }
	@echo "caught the stuck bit in lane $(DEFECT_LANE) bank $(DEFECT_BANK):"
	@grep -E '^(PASS  mbist_done|FAIL .*mbist_fail|FAIL .*MBIST)' $(CHECKS_DIR)/bist_fault/check.log

# ----------------------------------------------------------------------------
# Knot buffer credit rule on a loader with one credit too many
# ----------------------------------------------------------------------------
# The load_stream run fills a lane's buffer while the lane reads in every cycle,
# so the fifth credit must trip the bound checker.
CREDIT_FAULT_DIR = $(CHECKS_DIR)/credit_fault
CREDIT_BENCH     = $(addprefix $(ECO_SRC)/,model/buc_model_pkg.sv tb/buc_bench_pkg.sv tb/buc_knot_credit_check.sv tb/buc_tb.sv)

check-credit-fault: $(ECO_APPLIED)
	rm -rf $(CREDIT_FAULT_DIR) && mkdir -p $(CREDIT_FAULT_DIR)
	cp -r $(ECO_SRC)/rtl $(CREDIT_FAULT_DIR)/rtl
	patch -s -p1 -d $(CREDIT_FAULT_DIR) < tests/cases/loader_five_credits.patch
	$(SIMULATE) $(CREDIT_FAULT_DIR)/rtl/*.sv sim/*.sv $(CREDIT_BENCH) --top buc_tb \
	    +test=load_stream +seed=$(CHECK_SEED) +period_ns=1 > $(CREDIT_FAULT_DIR)/run.log 2>&1 || true
	@if grep -q '^BENCH PASS' $(CREDIT_FAULT_DIR)/run.log; then \
	    echo "FAIL  the bench passed with five credits per lane"; exit 1; \
	fi
	@grep -q 'knot buffer overflow' $(CREDIT_FAULT_DIR)/run.log \
	    || { echo "FAIL  the five-credit run failed for another reason, see $(CREDIT_FAULT_DIR)/run.log"; exit 1; }
	@echo "caught the fifth credit:"; grep -m 3 'knot buffer overflow' $(CREDIT_FAULT_DIR)/run.log

# ----------------------------------------------------------------------------
# Parity blanking cases on the released RTL
# ----------------------------------------------------------------------------
# The released lane processes a pulse on a bad knot with the fields as read, so the
# bench's blanking cases must fail on it.
BLANK_FAULT_DIR = $(CHECKS_DIR)/blank_fault

check-blank-fault: $(ECO_APPLIED)
	rm -rf $(BLANK_FAULT_DIR) && mkdir -p $(BLANK_FAULT_DIR)
	$(SIMULATE) $(RTL_FILES) sim/*.sv $(CREDIT_BENCH) --top buc_tb \
	    +test=parity_blank +seed=$(CHECK_SEED) +period_ns=1 > $(BLANK_FAULT_DIR)/run.log 2>&1 || true
	@if grep -q '^BENCH PASS' $(BLANK_FAULT_DIR)/run.log; then \
	    echo "FAIL  the blanking cases passed on the released RTL"; exit 1; \
	fi
	@grep -q 'fails parity and is not blanked' $(BLANK_FAULT_DIR)/run.log \
	    || { echo "FAIL  the blanking cases failed for another reason, see $(BLANK_FAULT_DIR)/run.log"; exit 1; }
	@echo "caught the released RTL:"; grep -m 3 'fails parity and is not blanked' $(BLANK_FAULT_DIR)/run.log

# ----------------------------------------------------------------------------
# SLVT share and utilization
# ----------------------------------------------------------------------------
CELL_MIX = $(CHECK_LIMIT) laypnr -threads $(CHECK_THREADS) -no_splash -exit scripts/check_cell_mix.tcl
CELL_MIX_DIR ?= $(CHECKS_DIR)/cell_mix

# $(1) level, $(2) databases, $(3) utilization target or empty
define cell_mix
	@mkdir -p $(CELL_MIX_DIR)
	@for database in $(2); do \
	    test -f $$database || { echo "FAIL  $(1) database missing: $$database"; exit 1; }; \
	    log=$(CELL_MIX_DIR)/$(1)_$$(basename $$database .def).log; \
	    echo "cell mix of $$database"; \
	    LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) LANE_VIEWS=$(LANE_VIEWS) CHECK_DB=$$database UTILIZATION=$(3) $(CELL_MIX) > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(PASS|FAIL|INFO)' $$log; \
	    test $$status -eq 0 || { grep -iE 'error' $$log | head -5; exit 1; }; \
	done
endef

check-cell-mix-lane:
	$(call cell_mix,buc_lane,$(LANE_DEF),52)

check-cell-mix-top:
	$(call cell_mix,buc,$(TOP_DEF),)

# The copy turns every RVT cell into SLVT and doubles each row, halving the utilization.
check-cell-mix-fault:
	@mkdir -p $(CHECKS_DIR)/cell_mix_fault
	awk '/^ROW / { for (i = 1; i <= NF; i++) if ($$i == "DO") $$(i + 1) = 2 * $$(i + 1) } { gsub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } { print }' \
	    $(firstword $(LANE_DEF)) > $(CHECKS_DIR)/cell_mix_fault/fault.def
	@if $(MAKE) --no-print-directory check-cell-mix-lane LANE_DEF=$(CHECKS_DIR)/cell_mix_fault/fault.def CELL_MIX_DIR=$(CHECKS_DIR)/cell_mix_fault \
	        > $(CHECKS_DIR)/cell_mix_fault/check.log 2>&1; then \
	    echo "FAIL  the faulty DEF passed the check"; exit 1; \
	fi
	@grep -q '^FAIL  slvt_share' $(CHECKS_DIR)/cell_mix_fault/check.log && grep -q '^FAIL  utilization' $(CHECKS_DIR)/cell_mix_fault/check.log \
	    || { echo "FAIL  the faulty DEF failed for another reason, see $(CHECKS_DIR)/cell_mix_fault/check.log"; exit 1; }
	@echo "caught the faulty DEF:"; grep '^FAIL' $(CHECKS_DIR)/cell_mix_fault/check.log

# ----------------------------------------------------------------------------
# Spare clusters of each level's final database
# ----------------------------------------------------------------------------
SPARES_DIR  = $(CHECKS_DIR)/spares
CHECK_SPARE = $(CHECK_LIMIT) laypnr -threads $(CHECK_THREADS) -no_splash -exit scripts/check_spares.tcl

# $(1) level, $(2) database, $(3) report, $(4) patch table of the spares that a change
# took, if any
define check_spares
	@mkdir -p $(SPARES_DIR)
	@test -f $(2) || { echo "FAIL  $(1) database missing: $(2)"; exit 1; }
	@echo "spare clusters of $(2)$(if $(4), with the spares that $(4) uses)"
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) LANE_VIEWS=$(LANE_VIEWS) SPARES_DB=$(2) SPARES_PATCH=$(4) $(CHECK_SPARE) > $(3).log 2>&1; \
	    status=$$?; \
	    grep -vE '^(read |\[INFO|#|generated-by)' $(3).log > $(3); cat $(3); \
	    test $$status -eq 0 && grep -q '^PASS' $(3)
endef

SPARES_LANE_DB ?= $(LANE_DIR)/final.odb

# Spares that a metal-only change took, by its patch table
SPARES_PATCH_TABLE ?= $(ECO_TABLE)

check-spares-lane:
	$(call check_spares,buc_lane,$(SPARES_LANE_DB),$(SPARES_DIR)/buc_lane.txt,$(SPARES_PATCH_TABLE))

check-spares-top:
	$(call check_spares,buc,$(TOP_DIR)/final.odb,$(SPARES_DIR)/buc.txt)

# The lane's database without one cluster must fail on the reach.
SPARES_FAULT_DIR   = $(CHECKS_DIR)/spares_fault
SPARES_FAULT_DROP ?= 3

check-spares-fault:
	@mkdir -p $(SPARES_FAULT_DIR)
	SPARES_DB=$(LANE_DIR)/final.odb SPARES_DROP=$(SPARES_FAULT_DROP) SPARES_FAULT_DB=$(SPARES_FAULT_DIR)/final.odb \
	    $(CHECK_LIMIT) laypnr -threads $(CHECK_THREADS) -no_splash -exit scripts/drop_spare_cluster.tcl > $(SPARES_FAULT_DIR)/drop.log 2>&1 \
	    || { cat $(SPARES_FAULT_DIR)/drop.log; exit 1; }
	@if $(MAKE) --no-print-directory check-spares-lane SPARES_DIR=$(SPARES_FAULT_DIR) \
	        SPARES_LANE_DB=$(SPARES_FAULT_DIR)/final.odb > $(SPARES_FAULT_DIR)/check.log 2>&1; then \
	    echo "FAIL  the database without cluster $(SPARES_FAULT_DROP) passed the check"; exit 1; \
	fi
	@grep -q '^FAIL  .* from the nearest cluster' $(SPARES_FAULT_DIR)/check.log \
	    || { echo "FAIL  the database without cluster $(SPARES_FAULT_DROP) failed for another reason, see $(SPARES_FAULT_DIR)/check.log"; exit 1; }
	@echo "caught the missing cluster $(SPARES_FAULT_DROP):"; grep '^FAIL' $(SPARES_FAULT_DIR)/check.log | head -3

# ----------------------------------------------------------------------------
# Decap cells of each level's final database
# ----------------------------------------------------------------------------
DECAP_DIR   = $(CHECKS_DIR)/decap
DECAP_TABLE = doc/decap_cells.csv
CHECK_DECAP = $(CHECK_LIMIT) laypnr -threads $(CHECK_THREADS) -no_splash -exit scripts/check_decap.tcl

# $(1) database, $(2) report
define check_decap
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "FAIL  database missing: $(1)"; exit 1; }
	@echo "decap cells of $(1)"
	@DECAP_DB=$(1) DECAP_TABLE=$(DECAP_TABLE) $(CHECK_DECAP) > $(2).log 2>&1; \
	    status=$$?; \
	    grep -vE '^(read |\[INFO|#|generated-by)' $(2).log > $(2); cat $(2); \
	    test $$status -eq 0 && grep -q '^PASS' $(2)
endef

DECAP_LANE_DB ?= $(LANE_DIR)/final.odb

check-decap-lane:
	$(call check_decap,$(DECAP_LANE_DB),$(DECAP_DIR)/buc_lane.txt)

check-decap-top:
	$(call check_decap,$(TOP_DIR)/final.odb,$(DECAP_DIR)/buc.txt)

# The lane's database from before the decap stage must fail.
DECAP_FAULT_DIR = $(CHECKS_DIR)/decap_fault

check-decap-fault:
	@if $(MAKE) --no-print-directory check-decap-lane DECAP_LANE_DB=$(LANE_BASE_DIR)/6_global_route.odb DECAP_DIR=$(DECAP_FAULT_DIR) \
	        > $(DECAP_FAULT_DIR).log 2>&1; then \
	    echo "FAIL  the lane database from before the decap stage passed the check"; exit 1; \
	fi
	@grep -q '^FAIL  no decap cell' $(DECAP_FAULT_DIR).log && grep -q '^FAIL  .* runs of filler or empty row space' $(DECAP_FAULT_DIR).log \
	    || { echo "FAIL  the database from before the decap stage failed for another reason, see $(DECAP_FAULT_DIR).log"; exit 1; }
	@echo "caught the database without decap cells:"; grep '^FAIL' $(DECAP_FAULT_DIR).log

# ----------------------------------------------------------------------------
# Release 1.2's layouts, rebuilt from the released sources
# ----------------------------------------------------------------------------
BASE_SUMS       = eco/release_1_2.sha256
BASE_FAULTS_DIR = $(CHECKS_DIR)/base_def_fault

# $(1) level, $(2) DEF
define check_base_def
	@test -f $(2) || { echo "FAIL  $(1) DEF missing: $(2)"; exit 1; }
	@expected=$$(awk '$$2 == "$(1)" { print $$1 }' $(BASE_SUMS)); actual=$$(sha256sum < $(2) | cut -d' ' -f1); \
	if [ -n "$$expected" ] && [ "$$actual" = "$$expected" ]; then echo "PASS  $(1) DEF $(2) is release 1.2's, $$actual"; \
	else echo "FAIL  $(1) DEF $(2) is $$actual, release 1.2's is $${expected:-missing}"; exit 1; fi
endef

BASE_LANE_DEF ?= $(LANE_BASE_DIR)/final.def
BASE_TOP_DEF  ?= $(TOP_DIR)/final.def

.PHONY: check-base-lane check-base-top check-base-faults
check-base-lane: $(LANE_BASE_DIR)/final.odb
	$(call check_base_def,buc_lane,$(BASE_LANE_DEF))

check-base-top: $(TOP_DIR)/final.odb
	$(call check_base_def,buc,$(BASE_TOP_DEF))

# Each must fail: the lane check on the delivered lane's DEF, and the top check on a
# copy of the top's DEF with its first component one site to the east.
check-base-faults: $(LANE_DIR)/final.odb $(TOP_DIR)/final.odb
	@mkdir -p $(BASE_FAULTS_DIR)
	@if $(MAKE) --no-print-directory check-base-lane BASE_LANE_DEF=$(LANE_DIR)/final.def > $(BASE_FAULTS_DIR)/lane.log 2>&1; then \
	    echo "FAIL  the base lane check passed the changed lane's DEF"; exit 1; \
	fi
	awk '/^COMPONENTS / { inside = 1 } inside && !moved && match($$0, /\( [0-9]+ /) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 3) + 54; $$0 = substr($$0, 1, RSTART - 1) "( " x " " substr($$0, RSTART + RLENGTH); moved = 1 } { print }' \
	    $(TOP_DIR)/final.def > $(BASE_FAULTS_DIR)/buc.def
	@if $(MAKE) --no-print-directory check-base-top BASE_TOP_DEF=$(BASE_FAULTS_DIR)/buc.def > $(BASE_FAULTS_DIR)/top.log 2>&1; then \
	    echo "FAIL  the base top check passed a moved component"; exit 1; \
	fi
	@grep -h '^FAIL' $(BASE_FAULTS_DIR)/lane.log $(BASE_FAULTS_DIR)/top.log
	@echo "base checks fail on both bad inputs"
