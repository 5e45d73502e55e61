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

bench: bench-verilator bench-poppy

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
