# =============================================================================
# bench.mk -- testbench runs and model check of the ECO
# =============================================================================

.PHONY: eco_bench eco_fault_runs eco_model_check

ECO_BENCH_DIR   ?= $(ECO_DIR)/bench
ECO_FAULT_SRC    = $(ECO_DIR)/fault_src
ECO_BENCH_PATCH  = eco/matcher_bench.patch
ECO_FAULT_RUNS   = lost_reference_start reference_behind
ECO_BENCH_RUNS   = workload backpressure cyclic_prefix sequence_errors short_symbols \
                   band_control readback extremes output_stall core_reset register_reset \
                   both_resets
ECO_BOUND_TEXT   = over the bound TIMEOUT + 1 =

# =============================================================================
# Copy with the bench patch alone
# =============================================================================

# The frozen RTL and model with the new runs, on which the fault runs must
# fail
$(ECO_DIR)/fault_src.stamp: $(ECO_BENCH_PATCH) $(ECO_COPIED) eco/bench.mk
	rm -rf $(ECO_FAULT_SRC)
	mkdir -p $(ECO_FAULT_SRC)
	cp -r rtl model tb $(ECO_FAULT_SRC)/
	patch -p1 -s -F 0 -d $(ECO_FAULT_SRC) < $(ECO_BENCH_PATCH) > $(ECO_DIR)/fault_patch.log 2>&1 || \
	    { cat $(ECO_DIR)/fault_patch.log; exit 1; }
	@if grep -q "offset\|fuzz" $(ECO_DIR)/fault_patch.log; then \
	    cat $(ECO_DIR)/fault_patch.log; echo "$(ECO_BENCH_PATCH) does not apply exactly"; exit 1; fi
	@find $(ECO_FAULT_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

# =============================================================================
# Runs
# =============================================================================

# Every run on the patched copy. cyclic_prefix, sequence_errors and
# output_stall carry the new runs as parts.
eco_bench: $(ECO_DIR)/src.stamp
	@$(call eco_bench_runs,$(ECO_SRC),$(ECO_BENCH_DIR)/patched,$(ECO_BENCH_RUNS))

# Each fault run must fail on the frozen design with the bound's message,
# and pass on the patched copy.
eco_fault_runs: $(ECO_DIR)/fault_src.stamp $(ECO_DIR)/src.stamp
	@$(call eco_expect_failures,$(ECO_FAULT_SRC),$(ECO_BENCH_DIR)/fault,$(ECO_FAULT_RUNS),$(ECO_BOUND_TEXT))
	@$(call eco_bench_runs,$(ECO_SRC),$(ECO_BENCH_DIR)/patched,$(ECO_FAULT_RUNS))

# The check's include finds the package from the copy's root.
eco_model_check: $(ECO_DIR)/src.stamp
	@mkdir -p $(ECO_BENCH_DIR)/model
	cd $(ECO_SRC) && $(VERILATE) --top-module sic_model_check --Mdir $(abspath $(ECO_BENCH_DIR))/model/obj \
	    model/sic_model_pkg.sv model/sic_model_check.sv > $(abspath $(ECO_BENCH_DIR))/model/build.log 2>&1
	$(ECO_BENCH_DIR)/model/obj/Vsic_model_check | tee $(ECO_BENCH_DIR)/model/run.log | tail -n 3
	@grep -q "^MODEL PASS" $(ECO_BENCH_DIR)/model/run.log
