# =============================================================================
# equivalence.mk -- eqcheck proof of a netlist against the RTL
# =============================================================================
#
# make equivalence                             the synthesized netlist
# make equivalence EQ_NETLIST=build/flow/X.v   a later netlist, after scan stitch

EQ_NETLIST ?= build/synth/oolong_sic.v
EQ_STAGES  ?= build/synth/stages
EQ_RTL     ?= $(sort $(wildcard rtl/*.v))
EQ_WORK    ?= equivalence
EQ_TOOL_FILES = tools/eqcheck.yaml tools/drop_port.tcl
EQ_LIBS    := $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
              $(LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: equivalence

# eqcheck refuses paths through a link and inputs in its own folder, so it runs
# in the real folder behind build/ with its inputs one level down. Scan outputs
# leave both designs, and only exit 0 passes.
equivalence: $(EQ_NETLIST) $(EQ_RTL) $(APPROVED_LIST) tools/eqcheck.yaml tools/drop_port.tcl
	@test -n "$(EQ_RTL)" || { echo "equivalence: no RTL files"; exit 1; }
	@test -d $(EQ_STAGES) || { echo "equivalence: no synthesis stages in $(EQ_STAGES)"; exit 1; }
	work=$$(cd build && pwd -P)/$(EQ_WORK) && \
	rm -rf $$work && mkdir -p $$work/in && \
	gatesyn ref --top oolong_sic $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    -o $$work/in/ref.v --findings $$work/in/ref.findings $(EQ_RTL) > $$work/ref.log 2>&1 && \
	tclsh tools/drop_port.tcl oolong_sic $(EQ_NETLIST) $$work/in/net.v scan_out && \
	cp -r $(EQ_STAGES) $$work/in/stages && \
	cp $(EQ_LIBS) $$work/in/ && \
	cp tools/eqcheck.yaml $$work/job.yaml && \
	cd $$work && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; tail -1 $$work/run.log 2>/dev/null; exit $$status

# =============================================================================
# Revision field case
# =============================================================================

# The final netlist with the tie cell of ID bit 8 swapped, as its metal
# change leaves it, must be proved equal to the RTL at version 0x05 and
# found unequal (exit 1) to the RTL as it stands, at 0x04. The clock
# tree's gate copies are merged back first, since eqcheck finds no partner
# for them.
REVISION_NETLIST ?= $(FLOW_DIR)/views/oolong_sic.v
REVISION_EDIT     = tests/cases/revision_0x05.sed
REVISION_PATCH    = tests/cases/revision_0x05.patch
REVISION_WORK    ?= revision_case
REVISION_THREADS ?= 3

.PHONY: revision_case

# revision_proof NAME, RTL FOLDER, EXPECTED EXIT: one eqcheck run of
# build/REVISION_WORK/netlist.v in its own folder
define revision_proof
	work=$$(cd build && pwd -P)/$(REVISION_WORK)/$(1) && \
	rm -rf $$work && mkdir -p $$work/in && \
	gatesyn ref --top oolong_sic $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    -o $$work/in/ref.v --findings $$work/in/ref.findings $$(ls $(2)/*.v | sort) > $$work/ref.log 2>&1 && \
	tclsh tools/drop_port.tcl oolong_sic build/$(REVISION_WORK)/netlist.v $$work/in/net.v scan_out && \
	cp -r $(EQ_STAGES) $$work/in/stages && cp $(EQ_LIBS) $$work/in/ && \
	sed 's/^threads: .*/threads: $(REVISION_THREADS)/' tools/eqcheck.yaml > $$work/job.yaml && \
	cd $$work && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h "Verdict" $$work/run.log | sed 's/^.*Verdict: /$(1): /' | cut -c1-160; \
	if [ $$status -ne $(3) ]; then echo "revision_case: $(1) ended with exit $$status, not $(3)"; exit 1; fi
endef

revision_case: $(REVISION_NETLIST) $(REVISION_EDIT) $(REVISION_PATCH) $(EQ_RTL) $(APPROVED_LIST) \
        tools/eqcheck.yaml tools/drop_port.tcl scripts/merge_gate_copies.py
	@test -d $(EQ_STAGES) || { echo "revision_case: no synthesis stages in $(EQ_STAGES)"; exit 1; }
	rm -rf build/$(REVISION_WORK) && mkdir -p build/$(REVISION_WORK)
	python3 scripts/merge_gate_copies.py $(REVISION_NETLIST) build/$(REVISION_WORK)/merged.v \
	    > build/$(REVISION_WORK)/merge.log
	@tail -n 1 build/$(REVISION_WORK)/merge.log
	sed -f $(REVISION_EDIT) build/$(REVISION_WORK)/merged.v > build/$(REVISION_WORK)/netlist.v
	@test $$(diff build/$(REVISION_WORK)/merged.v build/$(REVISION_WORK)/netlist.v | grep -c '^>') -eq 2 || \
	    { echo "revision_case: the edit did not swap the tie cell"; exit 1; }
	mkdir -p build/$(REVISION_WORK)/patched/rtl && cp $(EQ_RTL) build/$(REVISION_WORK)/patched/rtl/
	patch -p1 -F 0 -d build/$(REVISION_WORK)/patched < $(REVISION_PATCH) > build/$(REVISION_WORK)/patch.log 2>&1 || \
	    { cat build/$(REVISION_WORK)/patch.log; exit 1; }
	@! grep "offset\|fuzz" build/$(REVISION_WORK)/patch.log || \
	    { echo "revision_case: $(REVISION_PATCH) does not apply exactly"; exit 1; }
	@$(call revision_proof,matching,build/$(REVISION_WORK)/patched/rtl,0)
	@$(call revision_proof,unchanged,rtl,1)
	@echo "revision_case: the swapped netlist is proved equal to version 0x05 and unequal to 0x04"
