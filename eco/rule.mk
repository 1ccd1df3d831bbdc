# =============================================================================
# rule.mk -- checks of the reference start rule on the patched copy
# =============================================================================

.PHONY: eco_model_check eco_model_check_case

ECO_RULE_DIR = $(abspath $(ECO_DIR))/rule

# =============================================================================
# Model self-check
# =============================================================================

# The check's include names the package by its path from the top of the
# copy, so it is built there.
eco_model_check: $(ECO_DIR)/src.stamp
	@mkdir -p $(ECO_RULE_DIR)/model
	cd $(ECO_SRC) && $(VERILATE) --top-module sic_model_check --Mdir $(ECO_RULE_DIR)/model \
	    model/sic_model_pkg.sv model/sic_model_check.sv > $(ECO_RULE_DIR)/model/build.log 2>&1
	$(ECO_RULE_DIR)/model/Vsic_model_check | tee $(ECO_RULE_DIR)/model/run.log | tail -n 3
	@grep -q "^MODEL PASS" $(ECO_RULE_DIR)/model/run.log

# The self-check of the rule patch, run on release 1.4's model, must fail
# on the new checks and on no other.
MODEL_RULE_CASE = $(ECO_RULE_DIR)/model_case
MODEL_RULE_FAILS = unsynchronized main beat|flagged main beats|late reference start dropped|expired reference start

eco_model_check_case: eco/ref_wait_model.patch
	rm -rf $(MODEL_RULE_CASE)
	mkdir -p $(MODEL_RULE_CASE)/model
	cp model/sic_model_check.sv $(MODEL_RULE_CASE)/model/
	cp model/sic_model_pkg.sv $(MODEL_RULE_CASE)/model/
	patch -p1 -s -F 0 -d $(MODEL_RULE_CASE) < eco/ref_wait_model.patch
	cp model/sic_model_pkg.sv $(MODEL_RULE_CASE)/model/
	cd $(MODEL_RULE_CASE) && $(VERILATE) --top-module sic_model_check --Mdir obj \
	    model/sic_model_pkg.sv model/sic_model_check.sv > build.log 2>&1
	@if $(MODEL_RULE_CASE)/obj/Vsic_model_check > $(MODEL_RULE_CASE)/run.log 2>&1; then \
	    echo "the rule's self-check passed release 1.4's model"; exit 1; \
	fi
	@grep "^FAIL\|checks," $(MODEL_RULE_CASE)/run.log
	@grep -q "^FAIL: reference start behind 20 unsynchronized main beats, TIMEOUT 20" $(MODEL_RULE_CASE)/run.log
	@grep -q "^FAIL: reference start behind 20 flagged main beats, TIMEOUT 20" $(MODEL_RULE_CASE)/run.log
	@grep -q "^FAIL: late reference start dropped in its counting cycle 20, TIMEOUT 20" $(MODEL_RULE_CASE)/run.log
	@grep -q "^FAIL: reference start behind endless unsynchronized main beats leaves at edge 3, TIMEOUT 0" \
	    $(MODEL_RULE_CASE)/run.log
	@grep -q "^FAIL: reference start behind an unsynchronized main beat expires in a 300-cycle output stall" \
	    $(MODEL_RULE_CASE)/run.log
	@! grep "^FAIL" $(MODEL_RULE_CASE)/run.log | grep -v -E "$(MODEL_RULE_FAILS)"
