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

# Seed of global placement
PLACE_SEED   ?= 1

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

.PHONY: model_check model_check_case unit_benches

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

unit_benches: $(addprefix unit-,$(UNIT_RUNS))

# =============================================================================
# Fault runs
# =============================================================================

# Two bench runs hold the main port's wait to TIMEOUT + 1 cycles. Both must
# fail on release 1.1's timeout rule, restored in a copy of the RTL and model
# by the committed patches, with the bound's message, and pass on the design.
.PHONY: fault_runs

FAULT_DIR        ?= build/faults
FAULT_SRC         = $(FAULT_DIR)/src
FAULT_RUNS        = lost_reference_start reference_behind
FAULT_BOUND_TEXT  = over the bound TIMEOUT + 1 =
FAULT_PATCHES     = tests/cases/timeout_rule_release_1_1_rtl.patch \
                    tests/cases/timeout_rule_release_1_1_model.patch

$(FAULT_DIR)/src.stamp: $(FAULT_PATCHES) $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tb/*.svh tb/models/*.v))
	rm -rf $(FAULT_SRC)
	mkdir -p $(FAULT_SRC)
	cp -r rtl model tb $(FAULT_SRC)/
	@for patch in $(FAULT_PATCHES); do \
	    patch -p1 -s -F 0 -d $(FAULT_SRC) < $$patch > $(FAULT_DIR)/patch.log 2>&1 || \
	        { cat $(FAULT_DIR)/patch.log; exit 1; }; \
	    if grep -q "offset\|fuzz" $(FAULT_DIR)/patch.log; then \
	        cat $(FAULT_DIR)/patch.log; echo "$$patch does not apply exactly"; exit 1; fi; \
	done
	@find $(FAULT_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

fault_runs: $(FAULT_DIR)/src.stamp
	@$(call copy_expect_failures,$(FAULT_SRC),$(FAULT_DIR)/earlier,$(FAULT_RUNS),$(FAULT_BOUND_TEXT))
	@$(call copy_bench_runs,.,$(FAULT_DIR)/design,$(FAULT_RUNS))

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
include eco/rule.mk
include tools/copy_sim.mk
include eco/bench.mk
