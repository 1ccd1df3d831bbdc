# =============================================================================
# bench.mk -- reference wait runs on release 1.4 and the patched copy
# =============================================================================

.PHONY: eco_fault_runs eco_bench

ECO_FAULT_DIR    ?= build/eco_faults
ECO_BENCH_PATCH   = eco/ref_wait_bench.patch
ECO_FAULT_INPUTS  = $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tb/*.svh tb/*.rst tb/models/*.v))

ECO_WAIT_RUNS     = ref_wait_unsynchronized ref_wait_sequence_errors ref_wait_flagged \
                    ref_wait_timeout_one
ECO_WAIT_TEXT     = s_axis_ref_tready low for [0-9]* counting cycles .* over the bound TIMEOUT + 1 =
ECO_VERSION_RUNS  = ref_wait_flagged
ECO_VERSION_TEXT  = ID reads 051c01[0-9a-f]*. version 02 expected

ECO_BENCH_RUNS    = workload backpressure cyclic_prefix sequence_errors short_symbols band_control \
                    readback extremes output_stall core_reset register_reset both_resets \
                    lost_reference_start reference_behind timeout_rule timeout_extremes \
                    start_after_unlock realign_lost_start output_stall_wait $(ECO_WAIT_RUNS)

# =============================================================================
# Copies of release 1.4
# =============================================================================

# patched_copy DIR, PATCHES: the frozen RTL, model and bench in DIR, with
# each patch applied without offset or fuzz
define patched_copy
rm -rf $(1) && mkdir -p $(1) && cp -r rtl model tb $(1)/ && \
for patch in $(2); do \
  echo "patch $$patch"; \
  patch -p1 -s -F 0 -d $(1) < $$patch > $(1).log 2>&1 || { cat $(1).log; exit 1; }; \
  if grep -q "offset\|fuzz" $(1).log; then cat $(1).log; echo "$$patch does not apply exactly"; exit 1; fi; \
done; \
if find $(1) -name '*.orig' -o -name '*.rej' | grep .; then exit 1; fi
endef

# Release 1.4's matcher rule and model with the new bench. The version patch
# is applied too, so that the runs reach the reference port.
$(ECO_FAULT_DIR)/rule.stamp: $(ECO_BENCH_PATCH) eco/revision_rtl.patch $(ECO_FAULT_INPUTS)
	@$(call patched_copy,$(ECO_FAULT_DIR)/rule,$(ECO_BENCH_PATCH) eco/revision_rtl.patch)
	touch $@

# Release 1.4 as it stands with the new bench, for the version read
$(ECO_FAULT_DIR)/version.stamp: $(ECO_BENCH_PATCH) $(ECO_FAULT_INPUTS)
	@$(call patched_copy,$(ECO_FAULT_DIR)/version,$(ECO_BENCH_PATCH))
	touch $@

# =============================================================================
# Fault runs and the whole bench
# =============================================================================

# Each reference wait run must fail on release 1.4's rule with the reference
# port bound's message, the version read must fail on release 1.4, and both
# must pass on the patched copy.
eco_fault_runs: $(ECO_FAULT_DIR)/rule.stamp $(ECO_FAULT_DIR)/version.stamp $(ECO_DIR)/src.stamp
	@status=0; \
	$(call copy_expect_failures,$(ECO_FAULT_DIR)/rule,$(ECO_FAULT_DIR)/rule_runs,$(ECO_WAIT_RUNS),$(ECO_WAIT_TEXT)) || status=1; \
	$(call copy_expect_failures,$(ECO_FAULT_DIR)/version,$(ECO_FAULT_DIR)/version_runs,$(ECO_VERSION_RUNS),$(ECO_VERSION_TEXT)) || status=1; \
	$(call copy_bench_runs,$(ECO_SRC),$(ECO_FAULT_DIR)/eco_runs,$(ECO_WAIT_RUNS)) || status=1; \
	exit $$status

# every run of the bench on the patched copy
eco_bench: $(ECO_DIR)/src.stamp
	@$(call copy_bench_runs,$(ECO_SRC),$(ECO_DIR)/bench,$(ECO_BENCH_RUNS))
