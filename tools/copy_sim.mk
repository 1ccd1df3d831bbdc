# =============================================================================
# copy_sim.mk -- testbench runs on a source copy in Poppy
# =============================================================================

COPY_SIM_SEED   ?= 1
COPY_SIM_PERIOD ?= 13.333

# copy_file_list SOURCE, DIR, DEFINES: the bench of one copy, with the cell
# models of the checkout and each NAME=VALUE of DEFINES defined
copy_file_list = mkdir -p $(2) && \
    printf '%s\n' $(addprefix +define+,$(3)) +incdir+$(1)/tb $(1)/model/sic_model_pkg.sv \
        $(sort $(wildcard $(1)/rtl/*.v)) \
        $(sort $(wildcard tb/models/*.v)) $(sort $(wildcard sim/models/*.v)) $(1)/tb/oolong_sic_tb.sv > $(2)/bench.f

copy_sim = poppy sim -f $(1)/bench.f --top oolong_sic_tb --timescale 1ns/1ps --seed $(COPY_SIM_SEED) \
    --build-threads 3 --threads 1 --cache $(1)/cache +period_ns=$(COPY_SIM_PERIOD)

# copy_bench_runs SOURCE, DIR, RUNS, DEFINES: each run passes when it exits
# cleanly with BENCH PASS last
define copy_bench_runs
$(call copy_file_list,$(1),$(2),$(4)); \
failed=0; \
for run in $(3); do \
  started=$$(date +%s); \
  $(call copy_sim,$(2)) +test=$$run > $(2)/$$run.log 2>&1; \
  status=$$?; \
  seconds=$$(( $$(date +%s) - started )); \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/$$run.log)" = "BENCH PASS" ]; then \
    echo "pass  $$run  ($$seconds s)"; \
  else \
    echo "FAIL  $$run  ($(2)/$$run.log)"; \
    grep -m 3 -E 'BENCH FAIL|Error|Fatal' $(2)/$$run.log | sed 's/^/      /'; \
    failed=$$((failed + 1)); \
  fi; \
done; \
echo "$$failed of $(words $(3)) runs failed on $(1)"; \
[ $$failed -eq 0 ]
endef

# copy_expect_failures SOURCE, DIR, RUNS, TEXT, DEFINES: each run must fail,
# and its first failure must hold TEXT
define copy_expect_failures
$(call copy_file_list,$(1),$(2),$(5)); \
missed=0; \
for run in $(3); do \
  if $(call copy_sim,$(2)) +test=$$run > $(2)/$$run.log 2>&1 && \
     [ "$$(tail -n 1 $(2)/$$run.log)" = "BENCH PASS" ]; then \
    echo "PASSED  $$run on $(1), where it must fail"; missed=$$((missed + 1)); \
  elif grep -m 1 "BENCH FAIL" $(2)/$$run.log | grep -q "$(4)"; then \
    echo "failed  $$run as it must:"; grep -m 1 "BENCH FAIL" $(2)/$$run.log | sed 's/^/      /'; \
  else \
    echo "FAIL  $$run on $(1) without the bound's message ($(2)/$$run.log)"; \
    grep -m 3 -E 'BENCH FAIL|Error|Fatal' $(2)/$$run.log | sed 's/^/      /'; \
    missed=$$((missed + 1)); \
  fi; \
done; \
[ $$missed -eq 0 ]
endef

# copy_expect_errors SOURCE, DIR, RUNS, TEXT, DEFINES: each run must fail,
# and a line of its log must hold TEXT
define copy_expect_errors
$(call copy_file_list,$(1),$(2),$(5)); \
missed=0; \
for run in $(3); do \
  if $(call copy_sim,$(2)) +test=$$run > $(2)/$$run.log 2>&1 && \
     [ "$$(tail -n 1 $(2)/$$run.log)" = "BENCH PASS" ]; then \
    echo "PASSED  $$run on $(1), where it must fail"; missed=$$((missed + 1)); \
  elif grep -q "$(4)" $(2)/$$run.log; then \
    echo "failed  $$run as it must:"; grep -m 1 "$(4)" $(2)/$$run.log | sed 's/^/      /'; \
  else \
    echo "FAIL  $$run on $(1) without the expected message ($(2)/$$run.log)"; \
    grep -m 3 -E 'BENCH FAIL|ERROR|Error|Fatal' $(2)/$$run.log | sed 's/^/      /'; \
    missed=$$((missed + 1)); \
  fi; \
done; \
[ $$missed -eq 0 ]
endef
