# =============================================================================
# synth.mk -- restricted library, gatesyn synthesis and list check
# =============================================================================

PDK_ROOT         ?= /opt/pdk
FLOW_HOME        ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

LIB_DIR          ?= build/lib
SYNTH_DIR        ?= build/synth
SYNTH_RTL        ?= $(sort $(wildcard rtl/*.v))
SYNTH_SDC        ?= constraints/func.sdc constraints/common.sdc
SYNTH_PARAMETERS ?=

KIT_CELLS        := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM         := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_VIEWS        := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                    $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                    $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                    $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef \
                    $(KIT_SRAM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

APPROVED_LIST    := $(LIB_DIR)/approved_cells.txt

.PHONY: library synth

# =============================================================================
# Restricted library
# =============================================================================

library: $(APPROVED_LIST)

# The list is written last, so it stands for every view of the folder.
$(APPROVED_LIST): flow/approved_library.tcl $(KIT_VIEWS)
	tclsh flow/approved_library.tcl $(LIB_DIR)

# =============================================================================
# Synthesis
# =============================================================================

synth: $(SYNTH_DIR)/oolong_sic.v

# A netlist that fails the list check is kept aside as oolong_sic.v.rejected.
$(SYNTH_DIR)/oolong_sic.v: $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl flow/list_check.tcl $(APPROVED_LIST)
	@test -n "$(SYNTH_RTL)" || { echo "synth: no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $@ $@.rejected
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_PARAMETERS) $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	tclsh flow/list_check.tcl $(APPROVED_LIST) $@ || { mv $@ $@.rejected; exit 1; }
