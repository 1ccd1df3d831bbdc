# =============================================================================
# Makefile -- oolong_sic build through detailed placement
# =============================================================================

THREADS ?= 8

.DELETE_ON_ERROR:
.PHONY: all place check_floorplan check_floorplan_case list_check_case picture clean_flow FORCE

all: place

# =============================================================================
# Synthesis
# =============================================================================

include tools/synth.mk

# =============================================================================
# Flow inputs
# =============================================================================

LIB_DIR      ?= build/lib
FLOW_DIR     ?= build/flow
FLOW_NETLIST ?= build/synth/oolong_sic.v
FLOW_SDC     ?= constraints/func.sdc

SRAM         = sky130_sram_2kbyte_1rw1r_32x512_8
TECH_LEF     = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF     = $(LIB_DIR)/sky130_fd_sc_hd.lef
SRAM_LEF     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
FLOW_LIBERTY = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(LIB_DIR)/$(SRAM)_TT_1p8V_25C.lib

include tools/pnr.mk
include tools/equivalence.mk

# The restricted views are written together with the approved list.
$(CELL_LEF) $(FLOW_LIBERTY): $(APPROVED_LIST) ;

LEF_FILES    = $(TECH_LEF) $(PNR_CELL_LEF) $(SRAM_LEF)

# Seed of global placement. On placement 1 of release 1.9's netlist the
# south-gap branch rib of column 4 came 0.88 ns after the next rib at ss
# before padding, which the clock stage cannot close (run 39), so the
# release takes placement 2.
PLACE_SEED   ?= 2

STAGE_ENV    = FLOW_DIR=$(FLOW_DIR) NETLIST=$(FLOW_NETLIST) SDC=$(FLOW_SDC) \
               LEF_FILES="$(LEF_FILES)" LIBERTY="$(FLOW_LIBERTY)" PLACE_SEED=$(PLACE_SEED)

$(FLOW_DIR):
	mkdir -p $@

# =============================================================================
# Stages
# =============================================================================

# Each checkpoint depends on a stamp that holds the hashes of the stage's
# inputs. The stamp is rewritten only when a hash changes, so a stage runs
# again when an input's content changes, never for its date alone. Every
# checkpoint's netlist then goes through the approved-list check.

# stage CHECKPOINT, SCRIPT, INPUTS
define stage
$(FLOW_DIR)/$(1).sum: $(3) FORCE | $(FLOW_DIR)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	$$(call run_stage,$(2),$(1))
	tclsh flow/list_check.tcl $(APPROVED_LIST) $(FLOW_DIR)/$(1).v

.PHONY: $(2)
$(2): $(FLOW_DIR)/$(1).odb
endef

FLOW_SDC_FILES = $(wildcard $(dir $(FLOW_SDC))*.sdc)
STAGE_INPUTS   = flow/settings.tcl flow/load_design.tcl tools/pnr.mk $(FLOW_SDC_FILES) $(FLOW_LIBERTY)

$(eval $(call stage,1_floorplan,floorplan,flow/floorplan.tcl flow/settings.tcl flow/pin_order.cfg \
    tools/pnr.mk $(FLOW_NETLIST) $(FLOW_SDC_FILES) $(FLOW_LIBERTY) $(TECH_LEF) $(PNR_CELL_LEF) $(SRAM_LEF)))
$(eval $(call stage,2_scan_swap,scan_swap,flow/scan_swap.tcl $(STAGE_INPUTS) $(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_tapcell,tapcell,flow/tapcell.tcl $(STAGE_INPUTS) $(FLOW_DIR)/2_scan_swap.odb))
$(eval $(call stage,4_power_grid,power_grid,flow/power_grid.tcl $(STAGE_INPUTS) $(FLOW_DIR)/3_tapcell.odb))
$(eval $(call stage,5_global_place,global_place,flow/global_place.tcl $(STAGE_INPUTS) $(FLOW_DIR)/4_power_grid.odb))
$(eval $(call stage,6_scan_stitch,scan_stitch,flow/scan_stitch.tcl $(STAGE_INPUTS) $(FLOW_DIR)/5_global_place.odb))
$(eval $(call stage,7_detail_place,detail_place,flow/detail_place.tcl flow/spare_cells.tcl flow/spare_reach.tcl $(STAGE_INPUTS) \
    $(FLOW_DIR)/6_scan_stitch.odb))

place: detail_place

# =============================================================================
# Model and unit benches
# =============================================================================

UNIT_DIR     ?= build/unit
VERILATE      = verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal
CELL_MODELS   = tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/models/sky130_fd_sc_hd__mux2_1.v \
                tb/models/sky130_fd_sc_hd__and2_1.v tb/models/$(SRAM).v \
                sim/models/sky130_fd_sc_hd__conb_1.v

UNIT_SOURCES_cancel_lane  = model/sic_model_pkg.sv rtl/sic_clock_gate.v rtl/sic_cancel_lane.v
UNIT_SOURCES_update_lane  = model/sic_model_pkg.sv rtl/sic_clock_gate.v rtl/sic_update_lane.v
UNIT_SOURCES_state_banks  = rtl/sic_clock_gate.v rtl/sic_sram_512x32.v rtl/sic_state_banks.v
UNIT_SOURCES_band_control = rtl/sic_clock_gate.v rtl/sic_band_control.v
UNIT_SOURCES_reg_bridge   = rtl/sic_clock_gate.v rtl/sic_sync.v rtl/sic_reset_sync.v rtl/sic_reset_and.v \
                            rtl/sic_revision.v rtl/sic_reg_bridge.v

UNIT_RUNS = cancel_lane update_lane state_banks band_control-1 band_control-2 reg_bridge-1 reg_bridge-2

.PHONY: model_check model_check_case model_check_rule_case model_check_stall_case model_check_hold_case \
        unit_benches

model_check:
	@mkdir -p $(UNIT_DIR)/model
	$(VERILATE) --top-module sic_model_check --Mdir $(UNIT_DIR)/model \
	    model/sic_model_pkg.sv model/sic_model_check.sv > $(UNIT_DIR)/model/build.log 2>&1
	$(UNIT_DIR)/model/Vsic_model_check | tee $(UNIT_DIR)/model/run.log | tail -n 3
	@grep -q "^MODEL PASS" $(UNIT_DIR)/model/run.log

# A model whose timeout expires one cycle early must fail the check at the
# wait of TIMEOUT - 1. The copy stands in a folder of its own, where the
# check's include finds it.
MODEL_CASE_DIR = $(UNIT_DIR)/model_case

model_check_case: tests/cases/model_timer_early.sed
	@mkdir -p $(MODEL_CASE_DIR)/model
	sed -f $< model/sic_model_pkg.sv > $(MODEL_CASE_DIR)/model/sic_model_pkg.sv
	@! cmp -s model/sic_model_pkg.sv $(MODEL_CASE_DIR)/model/sic_model_pkg.sv || { echo "the edit changed nothing"; exit 1; }
	cp model/sic_model_check.sv $(MODEL_CASE_DIR)/sic_model_check.sv
	cd $(MODEL_CASE_DIR) && $(VERILATE) --top-module sic_model_check --Mdir obj \
	    model/sic_model_pkg.sv sic_model_check.sv > build.log 2>&1
	@if $(MODEL_CASE_DIR)/obj/Vsic_model_check > $(MODEL_CASE_DIR)/run.log 2>&1; then \
	    echo "model check passed a timeout one cycle early"; exit 1; \
	fi
	@grep "^FAIL" $(MODEL_CASE_DIR)/run.log
	@grep -q "^FAIL: locked main beat waiting 255 cycles with TIMEOUT 256" $(MODEL_CASE_DIR)/run.log

# model_copy DIR, EDIT: the model and its self-check in DIR/model, the
# package changed by the committed sed script EDIT, and built there, where
# the check's include finds the package
define model_copy
rm -rf $(1) && mkdir -p $(1)/model && \
cp model/sic_model_check.sv model/sic_model_pkg.sv $(1)/model/ && \
sed -i -f $(2) $(1)/model/sic_model_pkg.sv && \
if cmp -s model/sic_model_pkg.sv $(1)/model/sic_model_pkg.sv; then echo "$(2) did not apply"; exit 1; fi && \
{ ( cd $(1) && $(VERILATE) --top-module sic_model_check --Mdir obj \
    model/sic_model_pkg.sv model/sic_model_check.sv > build.log 2>&1 ) || { tail -n 20 $(1)/build.log; exit 1; }; }
endef

# model_fails DIR, NAME: the copy's self-check must fail
define model_fails
if $(1)/obj/Vsic_model_check > $(1)/run.log 2>&1; then echo "the self-check passed $(2)"; exit 1; fi && \
echo "$(2):" && grep "^FAIL\|checks," $(1)/run.log
endef

# With release 1.4's count, a reference start counts only the cycles with no
# main beat at the matcher. The self-check must fail on the checks of main
# beats out of sequence and on no other.
MODEL_RULE_CASE  = $(UNIT_DIR)/model_rule_case
MODEL_RULE_FAILS = unsynchronized main beat|flagged main beats|late reference start dropped|main lag of 512|expire twice

model_check_rule_case: tests/cases/model_ref_count_release_1_4.sed
	@$(call model_copy,$(MODEL_RULE_CASE),$<)
	@$(call model_fails,$(MODEL_RULE_CASE),release 1.4's count)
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

# A model whose reference start also counts in output stalls must fail the
# stall checks and no other.
MODEL_STALL_CASE  = $(UNIT_DIR)/model_stall_case
MODEL_STALL_FAILS = 300-cycle output stall|after the stall as 7 unsynchronized main beats pass

model_check_stall_case: tests/cases/model_ref_count_in_stall.sed
	@$(call model_copy,$(MODEL_STALL_CASE),$<)
	@$(call model_fails,$(MODEL_STALL_CASE),a count in output stalls)
	@for limit in 256 9 8; do \
	    grep -q "^FAIL: reference start behind an unsynchronized main beat counts none of a 300-cycle output stall, TIMEOUT $$limit$$" \
	        $(MODEL_STALL_CASE)/run.log || { echo "no stall failure at TIMEOUT $$limit"; exit 1; }; \
	done
	@! grep "^FAIL" $(MODEL_STALL_CASE)/run.log | grep -v -E "$(MODEL_STALL_FAILS)"

# Models with the short-symbol hold changed must fail the held-cycle checks:
# main beats out of sequence that clear the long-symbol flag, a hold after
# an updating match that ends an edge early, and one that is busy from
# reset. The first two may fail no other check. The third also fails the
# timeout edge checks that start from reset, which are not listed.
MODEL_HOLD_CASE = $(UNIT_DIR)/model_hold_case
MODEL_HOLD_SEDS = model_hold_cleared_by_error model_hold_span_short model_hold_busy_from_reset

# model_hold_run CASE, FAIL that must appear (a dot for each comma), FAILs
# allowed
define model_hold_run
$(call model_copy,$(MODEL_HOLD_CASE)/$(1),tests/cases/$(1).sed) && \
$(call model_fails,$(MODEL_HOLD_CASE)/$(1),$(1)) && \
{ grep -q "^FAIL: $(2)$$" $(MODEL_HOLD_CASE)/$(1)/run.log || { echo "$(1) did not fail on: $(2)"; exit 1; }; } && \
! grep "^FAIL" $(MODEL_HOLD_CASE)/$(1)/run.log | grep -v -E "$(3)"
endef

model_check_hold_case: $(MODEL_HOLD_SEDS:%=tests/cases/%.sed)
	@$(call model_hold_run,model_hold_cleared_by_error,reference start meets the main start behind 20 flagged main beats after a long symbol. TIMEOUT 20,flagged main beats after a long symbol|lost main start flag after a long symbol)
	@$(call model_hold_run,model_hold_span_short,reference start expires in the short-symbol hold after a match. TIMEOUT 12,short-symbol hold after a match)
	@$(call model_hold_run,model_hold_busy_from_reset,main lag of 0 after reset locks at the first symbol. TIMEOUT 0,.)

unit_benches: $(addprefix unit-,$(UNIT_RUNS))

# unit-NAME or unit-NAME-LANES; the lane count is a parameter of the unit bench.
# The unit benches change inputs at the falling edge, and Verilator's gate
# optimization then lets a clock gate's latch read an enable before it has
# settled, so they are built without it.
unit-%: FORCE
	@mkdir -p $(UNIT_DIR)/$*
	$(eval unit_name := $(firstword $(subst -, ,$*)))
	$(eval unit_lanes := $(word 2,$(subst -, ,$*)))
	$(VERILATE) -fno-gate --top-module tb_sic_$(unit_name) $(if $(unit_lanes),-GUPDATE_LANES=$(unit_lanes)) \
	    --Mdir $(UNIT_DIR)/$* $(CELL_MODELS) $(UNIT_SOURCES_$(unit_name)) tests/unit/tb_sic_$(unit_name).sv \
	    > $(UNIT_DIR)/$*/build.log 2>&1
	$(UNIT_DIR)/$*/Vtb_sic_$(unit_name) > $(UNIT_DIR)/$*/run.log 2>&1; tail -n 4 $(UNIT_DIR)/$*/run.log
	@grep -q "^UNIT PASS" $(UNIT_DIR)/$*/run.log

# =============================================================================
# Testbench
# =============================================================================

include tools/copy_sim.mk

# Every run of the testbench in the simulator: the twelve that sign-off
# takes, and the runs that the bench also makes inside five of them there
.PHONY: bench bench_two_lanes

BENCH_DIR      ?= build/bench
ALL_BENCH_RUNS  = workload backpressure cyclic_prefix sequence_errors short_symbols band_control \
                  readback extremes output_stall core_reset register_reset both_resets \
                  lost_reference_start reference_behind timeout_rule timeout_extremes \
                  start_after_unlock realign_lost_start output_stall_wait $(REF_WAIT_RUNS) \
                  $(READBACK_RUNS) $(SMOOTHING_RUNS) $(SMOOTH_WRITE_RUNS)

bench:
	@$(call copy_bench_runs,.,$(BENCH_DIR),$(ALL_BENCH_RUNS))

# The block at two update lanes. A netlist has no lane parameter, so the
# testbench sets it only where TB_UPDATE_LANES is defined.
TWO_LANES     = TB_UPDATE_LANES=2
TWO_LANE_RUNS = $(READBACK_RUNS) $(SMOOTHING_RUNS) $(SMOOTH_WRITE_RUNS) readback workload

bench_two_lanes:
	@$(call copy_bench_runs,.,$(BENCH_DIR)/two_lanes,$(TWO_LANE_RUNS),$(TWO_LANES))

# =============================================================================
# Fault runs
# =============================================================================

# Each fault run must fail on a copy of the RTL, model and testbench that
# restores an earlier rule, with its bound's message, and pass on the
# design. Two runs hold the main port's wait to TIMEOUT + 1 cycles and must
# fail on release 1.1's timeout rule, restored by the committed patches.
# Four runs hold the reference port's wait to TIMEOUT + 1 counting cycles
# and must fail on release 1.4's count of a reference start, restored by the
# committed sed scripts. Every run reads the ID version, and one of them must
# fail on release 1.6's value. Two runs must fail on release 1.6's faults:
# at two lanes, where the cycle after an RB_ADDR write keeps its credit,
# readback_full_rate finds DONE unset at the first read after the write, and
# without the power dither smoothing_drift finds the stored power drifting
# down at SMOOTH 15. With release 1.7's shift by the live SMOOTH, at one lane
# and at two, smooth_in_flight finds an output beat that neither the old nor
# the new SMOOTH of a CONTROL write explains. With each SRAM port clocked
# only in the cycle of its select, as commit 626635a had it, a read meets a
# write that is still open in the macro, and with the clocks stopped during
# reset a write open at a core reset is met after it. The SRAM model reports
# either, in workload and cyclic_prefix and in core_reset and both_resets.
.PHONY: fault_runs

FAULT_DIR        ?= build/faults
FAULT_INPUTS      = $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tb/*.svh tb/models/*.v))

FAULT_RUNS        = lost_reference_start reference_behind
FAULT_BOUND_TEXT  = over the bound TIMEOUT + 1 =
FAULT_PATCHES     = tests/cases/timeout_rule_release_1_1_rtl.patch \
                    tests/cases/timeout_rule_release_1_1_model.patch

REF_WAIT_RUNS     = ref_wait_unsynchronized ref_wait_sequence_errors ref_wait_flagged ref_wait_timeout_one
REF_WAIT_TEXT     = s_axis_ref_tready low for [0-9]* counting cycles .* over the bound TIMEOUT + 1 =
REF_WAIT_EDITS    = rtl/sic_port_align.v:tests/cases/matcher_ref_count_release_1_4.sed \
                    model/sic_model_pkg.sv:tests/cases/model_ref_count_release_1_4.sed

READBACK_RUNS     = readback_full_rate
READBACK_TEXT     = DONE not set at the first RB_ADDR read after the write
READBACK_EDITS    = rtl/sic_port_align.v:tests/cases/matcher_readback_slot_release_1_6.sed \
                    model/sic_model_pkg.sv:tests/cases/model_readback_slot_release_1_6.sed

SMOOTHING_RUNS    = smoothing_drift
SMOOTHING_TEXT    = smoothed power drifted to 0\.[0-9]* of its SMOOTH 4 value
SMOOTHING_EDITS   = rtl/sic_update_lane.v:tests/cases/update_power_dither_release_1_6.sed \
                    model/sic_model_pkg.sv:tests/cases/model_power_dither_release_1_6.sed

SMOOTH_WRITE_RUNS  = smooth_in_flight
SMOOTH_WRITE_TEXT  = fits none of the [0-9]* copies left of CONTROL write
SMOOTH_WRITE_EDITS = rtl/sic_update_lane.v:tests/cases/update_smooth_twice_release_1_7.sed

SRAM_GATE_RUNS    = workload cyclic_prefix
SRAM_GATE_TEXT    = port 1 reads word [0-9]*, which port 0's write of an earlier edge still holds open
SRAM_GATE_EDITS   = rtl/sic_sram_512x32.v:tests/cases/sram_gate_without_closing_edge.sed
SRAM_RESET_RUNS   = core_reset both_resets
SRAM_RESET_EDITS  = rtl/sic_sram_512x32.v:tests/cases/sram_gate_without_reset_edge.sed

VERSION_RUNS      = ref_wait_flagged
VERSION_TEXT      = ID reads 051c03[0-9a-f]*. version 04 expected
VERSION_EDITS     = rtl/sic_reg_bridge.v:tests/cases/id_version_0x03.sed

# fault_copy DIR, PATCHES, EDITS: the design's RTL, model and testbench in
# DIR, each patch applied without offset or fuzz and each FILE:SED edit
# changing its file
define fault_copy
rm -rf $(1) && mkdir -p $(1) && cp -r rtl model tb $(1)/ && \
for patch in $(2); do \
  patch -p1 -s -F 0 -d $(1) < $$patch > $(1).log 2>&1 || { cat $(1).log; exit 1; }; \
  if grep -q "offset\|fuzz" $(1).log; then cat $(1).log; echo "$$patch does not apply exactly"; exit 1; fi; \
done && \
for edit in $(3); do \
  file=$${edit%%:*}; script=$${edit#*:}; \
  sed -i -f $$script $(1)/$$file; \
  if cmp -s $$file $(1)/$$file; then echo "$$script did not change $$file"; exit 1; fi; \
done && \
if find $(1) -name '*.orig' -o -name '*.rej' | grep .; then exit 1; fi
endef

edit_scripts = $(foreach edit,$(1),$(word 2,$(subst :, ,$(edit))))

$(FAULT_DIR)/release_1_1.stamp: $(FAULT_PATCHES) $(FAULT_INPUTS)
	@$(call fault_copy,$(FAULT_DIR)/release_1_1,$(FAULT_PATCHES),)
	touch $@

$(FAULT_DIR)/release_1_4.stamp: $(call edit_scripts,$(REF_WAIT_EDITS)) $(FAULT_INPUTS)
	@$(call fault_copy,$(FAULT_DIR)/release_1_4,,$(REF_WAIT_EDITS))
	touch $@

$(FAULT_DIR)/version.stamp: $(call edit_scripts,$(VERSION_EDITS)) $(FAULT_INPUTS)
	@$(call fault_copy,$(FAULT_DIR)/version,,$(VERSION_EDITS))
	touch $@

$(FAULT_DIR)/readback_slot.stamp: $(call edit_scripts,$(READBACK_EDITS)) $(FAULT_INPUTS)
	@$(call fault_copy,$(FAULT_DIR)/readback_slot,,$(READBACK_EDITS))
	touch $@

$(FAULT_DIR)/power_dither.stamp: $(call edit_scripts,$(SMOOTHING_EDITS)) $(FAULT_INPUTS)
	@$(call fault_copy,$(FAULT_DIR)/power_dither,,$(SMOOTHING_EDITS))
	touch $@

$(FAULT_DIR)/smooth_twice.stamp: $(call edit_scripts,$(SMOOTH_WRITE_EDITS)) $(FAULT_INPUTS)
	@$(call fault_copy,$(FAULT_DIR)/smooth_twice,,$(SMOOTH_WRITE_EDITS))
	touch $@

$(FAULT_DIR)/sram_gate.stamp: $(call edit_scripts,$(SRAM_GATE_EDITS)) $(FAULT_INPUTS)
	@$(call fault_copy,$(FAULT_DIR)/sram_gate,,$(SRAM_GATE_EDITS))
	touch $@

$(FAULT_DIR)/sram_reset.stamp: $(call edit_scripts,$(SRAM_RESET_EDITS)) $(FAULT_INPUTS)
	@$(call fault_copy,$(FAULT_DIR)/sram_reset,,$(SRAM_RESET_EDITS))
	touch $@

fault_runs: $(FAULT_DIR)/release_1_1.stamp $(FAULT_DIR)/release_1_4.stamp $(FAULT_DIR)/version.stamp \
            $(FAULT_DIR)/readback_slot.stamp $(FAULT_DIR)/power_dither.stamp $(FAULT_DIR)/smooth_twice.stamp \
            $(FAULT_DIR)/sram_gate.stamp $(FAULT_DIR)/sram_reset.stamp
	@status=0; \
	$(call copy_expect_failures,$(FAULT_DIR)/release_1_1,$(FAULT_DIR)/release_1_1_runs,$(FAULT_RUNS),$(FAULT_BOUND_TEXT)) || status=1; \
	$(call copy_expect_failures,$(FAULT_DIR)/release_1_4,$(FAULT_DIR)/release_1_4_runs,$(REF_WAIT_RUNS),$(REF_WAIT_TEXT)) || status=1; \
	$(call copy_expect_failures,$(FAULT_DIR)/version,$(FAULT_DIR)/version_runs,$(VERSION_RUNS),$(VERSION_TEXT)) || status=1; \
	$(call copy_expect_failures,$(FAULT_DIR)/readback_slot,$(FAULT_DIR)/readback_slot_runs,$(READBACK_RUNS),$(READBACK_TEXT),$(TWO_LANES)) || status=1; \
	$(call copy_expect_failures,$(FAULT_DIR)/power_dither,$(FAULT_DIR)/power_dither_runs,$(SMOOTHING_RUNS),$(SMOOTHING_TEXT)) || status=1; \
	$(call copy_expect_failures,$(FAULT_DIR)/smooth_twice,$(FAULT_DIR)/smooth_twice_runs,$(SMOOTH_WRITE_RUNS),$(SMOOTH_WRITE_TEXT)) || status=1; \
	$(call copy_expect_failures,$(FAULT_DIR)/smooth_twice,$(FAULT_DIR)/smooth_twice_two_lanes,$(SMOOTH_WRITE_RUNS),$(SMOOTH_WRITE_TEXT),$(TWO_LANES)) || status=1; \
	$(call copy_expect_errors,$(FAULT_DIR)/sram_gate,$(FAULT_DIR)/sram_gate_runs,$(SRAM_GATE_RUNS),$(SRAM_GATE_TEXT)) || status=1; \
	$(call copy_expect_errors,$(FAULT_DIR)/sram_reset,$(FAULT_DIR)/sram_reset_runs,$(SRAM_RESET_RUNS),$(SRAM_GATE_TEXT)) || status=1; \
	$(call copy_bench_runs,.,$(FAULT_DIR)/design,$(FAULT_RUNS) $(REF_WAIT_RUNS) $(SMOOTHING_RUNS) $(SMOOTH_WRITE_RUNS) \
	    $(SRAM_GATE_RUNS) $(SRAM_RESET_RUNS)) || status=1; \
	$(call copy_bench_runs,.,$(FAULT_DIR)/design_two_lanes,$(READBACK_RUNS) $(SMOOTH_WRITE_RUNS),$(TWO_LANES)) || status=1; \
	exit $$status

# =============================================================================
# Checks and picture
# =============================================================================

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl \
                  --pin-order flow/pin_order.cfg --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)

check_floorplan: $(FLOW_DIR)/7_detail_place.odb
	$(CHECK_FLOORPLAN) --def $(FLOW_DIR)/7_detail_place.def

# The committed cases differ only in one macro's orientation: the first must
# pass the macro checks and the second must fail them on that macro.
# The bank cases differ in a read register moved 180 um from its pin and a
# port-0 register moved beside the wrong macro, and the routed bank case in
# 36 buffers before one port-0 pin. The readback cases differ in a
# pair register moved into the centre band and a select moved one row past
# its strip into the keep-out.
check_floorplan_case: $(CELL_LEF) | $(FLOW_DIR)
	$(CHECK_FLOORPLAN) --only macros --def tests/cases/floorplan_macros.def
	@if $(CHECK_FLOORPLAN) --only macros --def tests/cases/floorplan_flipped_macro.def \
	        > $(FLOW_DIR)/check_floorplan_case.log; then \
	    echo "check_floorplan passed a flipped macro"; exit 1; \
	fi
	@cat $(FLOW_DIR)/check_floorplan_case.log
	@grep -q "u_norm_even_hi.u_macro is turned R0" $(FLOW_DIR)/check_floorplan_case.log
	$(CHECK_FLOORPLAN) --only banks --def tests/cases/floorplan_bank_registers.def
	@if $(CHECK_FLOORPLAN) --only banks --def tests/cases/floorplan_far_bank_registers.def \
	        > $(FLOW_DIR)/check_floorplan_case.log; then \
	    echo "check_floorplan passed misplaced bank registers"; exit 1; \
	fi
	@cat $(FLOW_DIR)/check_floorplan_case.log
	@grep -q "port1_data_q.*stands 181.0 um from u_weight_even_lo/dout1\[0\]" $(FLOW_DIR)/check_floorplan_case.log
	@grep -q "port0.*of u_norm_odd_hi/din0\[0\] .* is not in the south band" $(FLOW_DIR)/check_floorplan_case.log
	$(CHECK_FLOORPLAN) --routed --only banks --def tests/cases/floorplan_bank_registers.def
	awk -f tests/cases/floorplan_long_bank_chain.awk tests/cases/floorplan_bank_registers.def \
	    > $(FLOW_DIR)/floorplan_long_bank_chain.def
	@if $(CHECK_FLOORPLAN) --routed --only banks --def $(FLOW_DIR)/floorplan_long_bank_chain.def \
	        > $(FLOW_DIR)/check_floorplan_case.log; then \
	    echo "check_floorplan passed a routed bank chain over its bound"; exit 1; \
	fi
	@cat $(FLOW_DIR)/check_floorplan_case.log
	@grep -q "u_norm_odd_hi.u_macro/din0\[0\] has no port-0 register (more than 35 buffers)" \
	    $(FLOW_DIR)/check_floorplan_case.log
	$(CHECK_FLOORPLAN) --only readback --def tests/cases/floorplan_readback_registers.def
	@if $(CHECK_FLOORPLAN) --only readback --def tests/cases/floorplan_stray_readback_registers.def \
	        > $(FLOW_DIR)/check_floorplan_case.log; then \
	    echo "check_floorplan passed stray readback registers"; exit 1; \
	fi
	@cat $(FLOW_DIR)/check_floorplan_case.log
	@grep -q "^FAIL readback .*register u_banks.readback_pair_q.* lies 442.6 um outside the strip of u_weight_even_lo" \
	    $(FLOW_DIR)/check_floorplan_case.log
	@grep -q "^FAIL readback .*select _30147_ .* lies 3.0 um outside the strip of u_norm_odd_lo" \
	    $(FLOW_DIR)/check_floorplan_case.log

# The list check must pass the clean netlist and fail both banned cases.
list_check_case: $(APPROVED_LIST) | $(FLOW_DIR)
	tclsh flow/list_check.tcl $(APPROVED_LIST) tests/cases/clean_cell.v
	@for case in tests/cases/banned_cell.v tests/cases/banned_cell.def; do \
	    if tclsh flow/list_check.tcl $(APPROVED_LIST) $$case > $(FLOW_DIR)/list_check_case.log 2>&1; then \
	        echo "list check passed $$case"; exit 1; \
	    fi; \
	    cat $(FLOW_DIR)/list_check_case.log; \
	done

PICTURE ?= $(FLOW_DIR)/reports/layout.png

picture: $(PICTURE)

$(PICTURE): $(FLOW_DIR)/7_detail_place.odb flow/layout_picture.tcl
	$(call run_picture,layout_picture)

# The final layout's clock tree and spare clusters, for the documents
CLOCK_PICTURE ?= $(FLOW_DIR)/reports/clock_spares.png

.PHONY: clock_picture

clock_picture: $(CLOCK_PICTURE)

$(CLOCK_PICTURE): $(FLOW_DIR)/11_final.odb flow/clock_picture.tcl
	@mkdir -p $(FLOW_DIR)/logs
	$(STAGE_ENV) PICTURE_DEF=$(FLOW_DIR)/11_final.def PICTURE=$(FLOW_DIR)/reports/clock_spares_full.png \
	    $(VIEWER) flow/clock_picture.tcl > $(FLOW_DIR)/logs/clock_picture.log 2>&1 || \
	    (tail -n 20 $(FLOW_DIR)/logs/clock_picture.log; exit 1)
	@grep "^clock picture" $(FLOW_DIR)/logs/clock_picture.log
	$(SHRINK) $(FLOW_DIR)/reports/clock_spares_full.png -resize 1000x -colors 64 $@

FORCE:

clean_flow:
	rm -rf $(FLOW_DIR)

# =============================================================================
# Clock trees to GDS, hand-off views and own checks
# =============================================================================

include flow/backend.mk
include tools/backend.mk

# =============================================================================
# Formal proofs
# =============================================================================

include formal/formal.mk

# =============================================================================
# ECO
# =============================================================================

include eco/eco.mk
include eco/patch.mk
