# =============================================================================
# rule.mk -- checks of the reference start rule on the patched copy
# =============================================================================

.PHONY: eco_model_check eco_model_check_case eco_model_check_stall_case eco_model_check_hold_case \
        eco_prove_ref_wait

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
MODEL_RULE_FAILS = unsynchronized main beat|flagged main beats|late reference start dropped|main lag of 512|expire twice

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
	@grep -q "^FAIL: reference start expires after the stall as 7 unsynchronized main beats pass, TIMEOUT 8" \
	    $(MODEL_RULE_CASE)/run.log
	@grep -q "^FAIL: main lag of 512 unsynchronized beats after reset locks at main symbol 3, TIMEOUT 256" \
	    $(MODEL_RULE_CASE)/run.log
	@grep -q "^FAIL: main index error at beat 5 and a lag of 255 beats expire twice and lock one symbol later, TIMEOUT 256" \
	    $(MODEL_RULE_CASE)/run.log
	@grep -q "^FAIL: lost main start flag after a long symbol and a lag of 256 beats expire twice and lock one symbol later, TIMEOUT 256" \
	    $(MODEL_RULE_CASE)/run.log
	@grep -q "^FAIL: reference start expires behind 21 flagged main beats after a long symbol, TIMEOUT 20" \
	    $(MODEL_RULE_CASE)/run.log
	@grep -q "^FAIL: reference start expires behind 20 flagged main beats after a short symbol, TIMEOUT 20" \
	    $(MODEL_RULE_CASE)/run.log
	@! grep "^FAIL" $(MODEL_RULE_CASE)/run.log | grep -v -E "$(MODEL_RULE_FAILS)"

# The patched model with the count's credit term removed, so that a
# reference start counts in output stalls too, must fail the stall checks
# and no other.
MODEL_STALL_CASE = $(ECO_RULE_DIR)/model_stall_case
MODEL_STALL_FAILS = 300-cycle output stall|after the stall as 7 unsynchronized main beats pass

eco_model_check_stall_case: $(ECO_DIR)/src.stamp tests/cases/model_ref_count_in_stall.sed
	rm -rf $(MODEL_STALL_CASE)
	mkdir -p $(MODEL_STALL_CASE)/model
	cp $(ECO_SRC)/model/sic_model_check.sv $(ECO_SRC)/model/sic_model_pkg.sv $(MODEL_STALL_CASE)/model/
	sed -i -f tests/cases/model_ref_count_in_stall.sed $(MODEL_STALL_CASE)/model/sic_model_pkg.sv
	@grep -q "count_ref   = ref_start && !main_good;" $(MODEL_STALL_CASE)/model/sic_model_pkg.sv || \
	    { echo "model_ref_count_in_stall.sed did not apply"; exit 1; }
	cd $(MODEL_STALL_CASE) && $(VERILATE) --top-module sic_model_check --Mdir obj \
	    model/sic_model_pkg.sv model/sic_model_check.sv > build.log 2>&1
	@if $(MODEL_STALL_CASE)/obj/Vsic_model_check > $(MODEL_STALL_CASE)/run.log 2>&1; then \
	    echo "the stall checks passed a model that counts in output stalls"; exit 1; \
	fi
	@grep "^FAIL\|checks," $(MODEL_STALL_CASE)/run.log
	@for limit in 256 9 8; do \
	    grep -q "^FAIL: reference start behind an unsynchronized main beat counts none of a 300-cycle output stall, TIMEOUT $$limit$$" \
	        $(MODEL_STALL_CASE)/run.log || { echo "no stall failure at TIMEOUT $$limit"; exit 1; }; \
	done
	@! grep "^FAIL" $(MODEL_STALL_CASE)/run.log | grep -v -E "$(MODEL_STALL_FAILS)"

# The patched model with the short-symbol hold changed must fail the
# held-cycle checks: main beats out of sequence that clear the long-symbol
# flag, a hold after an updating match that ends an edge early, and one
# that is busy from reset. The first two may fail no other check. The third
# also fails the timeout edge checks that start from reset, which are not
# listed.
MODEL_HOLD_CASE = $(ECO_RULE_DIR)/model_hold_case
MODEL_HOLD_SEDS = model_hold_cleared_by_error model_hold_span_short model_hold_busy_from_reset

# model_hold_run CASE, FAIL that must appear (a dot for each comma), FAILs
# allowed
define model_hold_run
rm -rf $(MODEL_HOLD_CASE)/$(1) && mkdir -p $(MODEL_HOLD_CASE)/$(1)/model && \
cp $(ECO_SRC)/model/sic_model_check.sv $(ECO_SRC)/model/sic_model_pkg.sv $(MODEL_HOLD_CASE)/$(1)/model/ && \
sed -i -f tests/cases/$(1).sed $(MODEL_HOLD_CASE)/$(1)/model/sic_model_pkg.sv && \
if cmp -s $(ECO_SRC)/model/sic_model_pkg.sv $(MODEL_HOLD_CASE)/$(1)/model/sic_model_pkg.sv; then \
    echo "$(1).sed did not apply"; exit 1; fi && \
cd $(MODEL_HOLD_CASE)/$(1) && $(VERILATE) --top-module sic_model_check --Mdir obj \
    model/sic_model_pkg.sv model/sic_model_check.sv > build.log 2>&1 && \
if obj/Vsic_model_check > run.log 2>&1; then echo "the hold checks passed $(1)"; exit 1; fi && \
echo "$(1):" && grep "^FAIL\|checks," run.log && \
{ grep -q "^FAIL: $(2)$$" run.log || { echo "$(1) did not fail on: $(2)"; exit 1; }; } && \
! grep "^FAIL" run.log | grep -v -E "$(3)"
endef

eco_model_check_hold_case: $(ECO_DIR)/src.stamp $(MODEL_HOLD_SEDS:%=tests/cases/%.sed)
	@$(call model_hold_run,model_hold_cleared_by_error,reference start meets the main start behind 20 flagged main beats after a long symbol. TIMEOUT 20,flagged main beats after a long symbol|lost main start flag after a long symbol)
	@$(call model_hold_run,model_hold_span_short,reference start expires in the short-symbol hold after a match. TIMEOUT 12,short-symbol hold after a match)
	@$(call model_hold_run,model_hold_busy_from_reset,main lag of 0 after reset locks at the first symbol. TIMEOUT 0,.)

# =============================================================================
# Reference start wait proof
# =============================================================================

# The main beat proof and the covers, the reference start proof by
# induction and bounded without the lemmas, then three cases that must
# fail: the copy with main passes restarting the wait, release 1.4's count,
# which lets a start outstay TIMEOUT cycles behind main beats out of
# sequence, and a count without the credit term, which goes on in output
# stalls.
ECO_WAIT_PROOF = cd $(ECO_SRC)/formal && sby -f --prefix $(ECO_RULE_DIR)/wait wait_proof.sby

eco_expect_fail = grep -q "^FAIL" $(ECO_RULE_DIR)/wait_$(1)/status && \
    grep -q "failed assertion wait_proof.$(2) at" $(ECO_RULE_DIR)/wait_$(1)/logfile.txt || \
    { echo "wait_$(1) did not fail on $(2)"; exit 1; }

eco_prove_ref_wait: $(ECO_DIR)/src.stamp
	@mkdir -p $(ECO_RULE_DIR) $(ECO_SRC)/tests/cases
	cp tests/cases/matcher_ref_restart_on_pass.sed tests/cases/matcher_ref_count_in_stall.sed $(ECO_SRC)/tests/cases/
	$(ECO_WAIT_PROOF) --sequential prove reach ref_wait ref_wait_bmc > $(ECO_RULE_DIR)/ref_wait.log 2>&1 || \
	    { tail -n 40 $(ECO_RULE_DIR)/ref_wait.log; exit 1; }
	@grep -E "summary: +(successful|Elapsed clock)|DONE" $(ECO_RULE_DIR)/ref_wait.log
	@for task in prove reach ref_wait ref_wait_bmc; do \
	    grep -q "^PASS" $(ECO_RULE_DIR)/wait_$$task/status || { echo "wait_$$task did not pass"; exit 1; }; \
	done
	@grep "reached cover" $(ECO_RULE_DIR)/wait_reach/PASS
	@for cover in expire_late_drop expire_after_stall held_in_sequence; do \
	    grep -q "reached cover statement wait_proof.cover_ref_$$cover " $(ECO_RULE_DIR)/wait_reach/PASS || exit 1; \
	done
	@if $(ECO_WAIT_PROOF) --sequential ref_case release_1_4_ref stall_count_ref > $(ECO_RULE_DIR)/ref_cases.log 2>&1; then \
	    echo "a failing case of the reference start wait passed"; exit 1; \
	fi
	@grep -E "summary: +(failed|Elapsed clock)|DONE" $(ECO_RULE_DIR)/ref_cases.log
	@$(call eco_expect_fail,ref_case,ref_wait_bounded)
	@$(call eco_expect_fail,release_1_4_ref,ref_cycle_bound)
	@$(call eco_expect_fail,stall_count_ref,ref_stall_holds)
