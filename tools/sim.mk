# ----------------------------------------------------------------------------
# sim.mk : simulator commands for the top-level testbench
# ----------------------------------------------------------------------------

# ============================================================================
# Sources and runs
# ============================================================================

BENCH_DIR     ?= build/bench
BENCH_TOP     := buc_tb
# The bound checker is left out of the sign-off's bench, which may not look inside the design.
# The bench runs the changed sources, the copy that the parity blanking patch makes.
# A derivative runs the same bench on its own copy, with its design file's macros.
BENCH_SRC     ?= $(ECO_SRC)
BENCH_DESIGN  ?= design.json
BENCH_DEFINES ?= $(RTL_DEFINES)
BENCH_SOURCES := $(addprefix $(BENCH_SRC)/,model/buc_model_pkg.sv tb/buc_bench_pkg.sv tb/buc_knot_credit_check.sv tb/buc_tb.sv)
BENCH_MODELS  ?= $(sort $(wildcard sim/*.sv))
BENCH_RTL     ?= $(addprefix $(BENCH_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))'))
BENCH_TESTS   := workload ring ring_frames core_reset ring_reset reset_sweep mbist overrun clamp load_stream parity_blank parity_random \
                 loader_errors mbist_defect
BENCH_SEED    ?= 1
BENCH_PERIOD  ?= 1
BENCH_DEFECT  ?= 4.1,7.0
BENCH_ARGS     = +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) $(if $(filter mbist_defect,$*),+sram_defect=$(BENCH_DEFECT))

.PHONY: bench bench-verilator bench-poppy bench-random

bench: bench-verilator bench-poppy bench-bist-stop

# A run passes when it printed BENCH PASS and neither a failed check nor an error
bench_verdict = status=0; for log in $(1); do \
	  if grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log || ! grep -q '^BENCH PASS' $$log; then \
	    echo "FAIL $$log"; status=1; else echo "pass $$log"; fi; \
	done; exit $$status

# ============================================================================
# Verilator: the build that sign-off uses
# ============================================================================

VERILATOR       ?= verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -j 8 $(addprefix +define+,$(BENCH_DEFINES))
BENCH_BINARY    := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL) \
	  > $(BENCH_DIR)/verilator.log 2>&1

$(BENCH_DIR)/verilator/%.log: $(BENCH_BINARY)
	-$(BENCH_BINARY) +test=$* $(BENCH_ARGS) > $@ 2>&1

bench-verilator: $(BENCH_TESTS:%=$(BENCH_DIR)/verilator/%.log)
	@$(call bench_verdict,$^)

# ============================================================================
# Poppy: four-state runs, and runs from a random start of the design
# ============================================================================

POPPY      ?= poppy
POPPY_LIST := $(BENCH_DIR)/poppy/files.f

$(POPPY_LIST): $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL)
	@mkdir -p $(@D)
	printf '%s\n' $(addprefix +define+,$(BENCH_DEFINES)) $^ > $@

$(BENCH_DIR)/poppy/%.log: $(POPPY_LIST)
	-$(POPPY) sim -f $(POPPY_LIST) --top $(BENCH_TOP) --seed $(BENCH_SEED) +test=$* $(BENCH_ARGS) > $@ 2>&1

$(BENCH_DIR)/poppy/%.random.log: $(POPPY_LIST)
	-$(POPPY) sim -f $(POPPY_LIST) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	  --two-state=random:$(BENCH_SEED) --two-state-module buc +test=$* $(BENCH_ARGS) > $@ 2>&1

bench-poppy: $(BENCH_TESTS:%=$(BENCH_DIR)/poppy/%.log)
	@$(call bench_verdict,$^)

bench-random: $(BENCH_TESTS:%=$(BENCH_DIR)/poppy/%.random.log)
	@$(call bench_verdict,$^)

# ============================================================================
# BIST stopped in its drain, on every product
# ============================================================================
# The test holds mbist_en high for 1 to 12 edges under full pulse traffic and
# checks every drive code. Both simulators run it on the product's own copy of
# the changed sources, at the product's period and lane count.

BIST_STOP_TOP      := buc_bist_stop_tb
BIST_STOP_TEST     := tests/buc_bist_stop_tb.sv
BIST_STOP_DIR      ?= $(BENCH_DIR)/bist_stop
BIST_STOP_APPLIED   = $(BENCH_SRC)/applied.txt
BIST_STOP_RTL_DIR  ?= $(BENCH_SRC)/rtl
BIST_STOP_RTL       = $(addprefix $(BIST_STOP_RTL_DIR)/,$(notdir $(RTL_FILES)))
BIST_STOP_SOURCES   = $(BENCH_SRC)/model/buc_model_pkg.sv $(BIST_STOP_TEST) $(addprefix $(BENCH_SRC)/,$(BENCH_MODELS)) \
                      $(BIST_STOP_RTL)
BIST_STOP_ARGS      = +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)
BIST_STOP_BINARY    = $(BIST_STOP_DIR)/verilator/V$(BIST_STOP_TOP)
BIST_STOP_LOGS      = $(BIST_STOP_DIR)/verilator.log $(BIST_STOP_DIR)/poppy.log

# The patched copy hands the banks to the collars at once when a drain is stopped.
BIST_STOP_FAULT_DIR    = $(CHECKS_DIR)/bist_drain_fault
BIST_STOP_FAULT_PATCH  = tests/cases/bist_drain_handover.patch
BIST_STOP_FAULT_REASON = wrong drive code
BIST_STOP_FAULT_LOGS   = $(BIST_STOP_FAULT_DIR)/verilator.log $(BIST_STOP_FAULT_DIR)/poppy.log

.PHONY: bench-bist-stop bench-bist-stop-fault

$(BIST_STOP_BINARY): $(BIST_STOP_APPLIED) $(BIST_STOP_TEST) $(BIST_STOP_RTL)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --top-module $(BIST_STOP_TOP) -j 4 $(addprefix +define+,$(BENCH_DEFINES)) \
	  -Mdir $(@D) $(BIST_STOP_SOURCES) > $(BIST_STOP_DIR)/verilator_build.log 2>&1

$(BIST_STOP_DIR)/verilator.log: $(BIST_STOP_BINARY)
	-$(BIST_STOP_BINARY) $(BIST_STOP_ARGS) > $@ 2>&1

$(BIST_STOP_DIR)/poppy.log: $(BIST_STOP_APPLIED) $(BIST_STOP_TEST) $(BIST_STOP_RTL)
	@mkdir -p $(@D)
	-$(POPPY) sim --threads 4 $(addprefix +define+,$(BENCH_DEFINES)) $(BIST_STOP_SOURCES) --top $(BIST_STOP_TOP) \
	  --seed $(BENCH_SEED) $(BIST_STOP_ARGS) > $@ 2>&1

bench-bist-stop: $(BIST_STOP_LOGS)
	@$(call bench_verdict,$^)

bench-bist-stop-fault: $(BIST_STOP_APPLIED)
	rm -rf $(BIST_STOP_FAULT_DIR) && mkdir -p $(BIST_STOP_FAULT_DIR)
	cp -r $(BENCH_SRC)/rtl $(BIST_STOP_FAULT_DIR)/rtl
	patch -s -p1 -d $(BIST_STOP_FAULT_DIR) < $(BIST_STOP_FAULT_PATCH)
	@if $(MAKE) --no-print-directory bench-bist-stop BIST_STOP_RTL_DIR=$(BIST_STOP_FAULT_DIR)/rtl \
	        BIST_STOP_DIR=$(BIST_STOP_FAULT_DIR) > $(BIST_STOP_FAULT_DIR)/check.log 2>&1; then \
	    echo "FAIL  the BIST stop test passed with the banks handed over in a stopped drain"; exit 1; \
	fi
	@for log in $(BIST_STOP_FAULT_LOGS); do \
	    if grep -q '^BENCH PASS' $$log || ! grep -q '$(BIST_STOP_FAULT_REASON)' $$log; then \
	        echo "FAIL  the drain handover failed for another reason, see $$log"; exit 1; \
	    fi; \
	done
	@echo "caught the drain handover:"; grep -h -m 2 '$(BIST_STOP_FAULT_REASON)' $(BIST_STOP_FAULT_LOGS)
	@grep -h '^note: stop after' $(BIST_STOP_FAULT_DIR)/verilator.log | grep -v ', 0 checks failed'

# ============================================================================
# Directed test of the six-lane derivative
# ============================================================================
# The test covers what the locked bench does not reach at six lanes: the
# identity, the bits of lanes 6 and 7 and headers naming them. Both
# simulators run it on the derivative's copy of the changed sources.

DIRECTED_TOP      := buc6_directed_tb
DIRECTED_TEST     := tests/buc6_directed_tb.sv
DIRECTED_DIR      ?= $(BENCH_DIR)/directed
DIRECTED_RTL_DIR  ?= $(BUC6_SRC)/rtl
DIRECTED_RTL       = $(addprefix $(DIRECTED_RTL_DIR)/,$(notdir $(RTL_FILES)))
DIRECTED_SOURCES   = $(BUC6_SRC)/model/buc_model_pkg.sv $(DIRECTED_TEST) $(addprefix $(BUC6_SRC)/,$(BENCH_MODELS)) \
                     $(DIRECTED_RTL)
DIRECTED_ARGS     := +sram_defect=0.0,4.1,5.3 +period_ns=1
DIRECTED_BINARY    = $(DIRECTED_DIR)/verilator/V$(DIRECTED_TOP)
DIRECTED_LOGS      = $(DIRECTED_DIR)/verilator.log $(DIRECTED_DIR)/poppy.log

# The patched copy takes an eight-bit CLEAR lane mask, so bit 6 clears the loader error.
DIRECTED_FAULT_DIR    = $(CHECKS_DIR)/lane_mask_fault
DIRECTED_FAULT_PATCH  = tests/cases/buc6_lane_mask.patch
DIRECTED_FAULT_REASON = loader error after a CLEAR of lanes 6 and 7
DIRECTED_FAULT_LOGS   = $(DIRECTED_FAULT_DIR)/verilator.log $(DIRECTED_FAULT_DIR)/poppy.log

.PHONY: bench-directed bench-directed-fault

ifeq ($(DERIVATIVE),buc6)

$(DIRECTED_BINARY): $(BUC6_APPLIED) $(DIRECTED_TEST) $(DIRECTED_RTL)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --top-module $(DIRECTED_TOP) -j 8 $(addprefix +define+,$(BENCH_DEFINES)) \
	  -Mdir $(@D) $(DIRECTED_SOURCES) > $(DIRECTED_DIR)/verilator_build.log 2>&1

$(DIRECTED_DIR)/verilator.log: $(DIRECTED_BINARY)
	-$(DIRECTED_BINARY) $(DIRECTED_ARGS) > $@ 2>&1

$(DIRECTED_DIR)/poppy.log: $(BUC6_APPLIED) $(DIRECTED_TEST) $(DIRECTED_RTL)
	@mkdir -p $(@D)
	-$(POPPY) sim --threads 4 $(addprefix +define+,$(BENCH_DEFINES)) $(DIRECTED_SOURCES) --top $(DIRECTED_TOP) \
	  --seed $(BENCH_SEED) $(DIRECTED_ARGS) > $@ 2>&1

bench-directed: $(DIRECTED_LOGS)
	@$(call bench_verdict,$^)

bench-directed-fault: $(BUC6_APPLIED)
	rm -rf $(DIRECTED_FAULT_DIR) && mkdir -p $(DIRECTED_FAULT_DIR)
	cp -r $(BUC6_SRC)/rtl $(DIRECTED_FAULT_DIR)/rtl
	patch -s -p1 -d $(DIRECTED_FAULT_DIR) < $(DIRECTED_FAULT_PATCH)
	@if $(MAKE) --no-print-directory bench-directed DIRECTED_RTL_DIR=$(DIRECTED_FAULT_DIR)/rtl \
	        DIRECTED_DIR=$(DIRECTED_FAULT_DIR) > $(DIRECTED_FAULT_DIR)/check.log 2>&1; then \
	    echo "FAIL  the directed test passed with an eight-bit CLEAR lane mask"; exit 1; \
	fi
	@for log in $(DIRECTED_FAULT_LOGS); do \
	    if grep -q '^BENCH PASS' $$log || ! grep -q '$(DIRECTED_FAULT_REASON)' $$log; then \
	        echo "FAIL  the eight-bit lane mask failed for another reason, see $$log"; exit 1; \
	    fi; \
	done
	@echo "caught the eight-bit CLEAR lane mask:"; grep -h '$(DIRECTED_FAULT_REASON)' $(DIRECTED_FAULT_LOGS)

else

bench-directed bench-directed-fault:
	@echo "FAIL  $@ runs on the six-lane derivative alone: make DERIVATIVE=buc6 $@"; exit 1

endif
