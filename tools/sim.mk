# =============================================================================
# sim.mk -- testbench runs in Poppy
# =============================================================================

SIM_TOOL     = poppy
SIM_DIR     ?= build/bench/sim
SIM_SEED    ?= 1
SIM_PERIOD  ?= 13.333

# A random start of the block, for example SIM_START="--two-state=random:3"
SIM_START   ?=

BENCH_TOP    = oolong_sic_tb
BENCH_RUNS   = workload backpressure cyclic_prefix sequence_errors short_symbols \
               band_control readback extremes output_stall core_reset register_reset \
               both_resets
BENCH_FILES  = model/sic_model_pkg.sv $(sort $(wildcard rtl/*.v)) \
               $(sort $(wildcard tb/models/*.v)) $(sort $(wildcard sim/models/*.v)) tb/oolong_sic_tb.sv
BENCH_DEPS   = $(BENCH_FILES) tb/oolong_sic_runs.svh tb/oolong_sic_stimulus.svh

SIM_TWO_STATE = $(if $(SIM_START),$(SIM_START) --two-state-module oolong_sic)
SIM = $(SIM_TOOL) sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) --timescale 1ns/1ps \
      --seed $(SIM_SEED) --build-threads 3 --threads 1 --cache $(SIM_DIR)/cache \
      $(SIM_TWO_STATE)

.PHONY: sim-bench sim-run

$(SIM_DIR)/bench.f: $(BENCH_DEPS)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' +incdir+tb $(BENCH_FILES) > $@

# bench_run NAME: one run, passed when it exits cleanly with BENCH PASS last
define bench_run
$(SIM) +test=$(1) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$(1).log 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/$(1).log)" = "BENCH PASS" ]; then \
  echo "pass  $(1)"; \
else \
  echo "FAIL  $(1)  ($(SIM_DIR)/$(1).log)"; \
  grep -m 3 -E 'BENCH FAIL|Error|Fatal' $(SIM_DIR)/$(1).log | sed 's/^/      /'; \
  false; \
fi
endef

# every run, each in its own log
sim-bench: $(SIM_DIR)/bench.f
	@failed=0; \
	$(foreach run,$(BENCH_RUNS),( $(call bench_run,$(run)) ) || failed=$$((failed + 1));) \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

# one run: make sim-run RUN=workload
sim-run: $(SIM_DIR)/bench.f
	@$(call bench_run,$(RUN))
