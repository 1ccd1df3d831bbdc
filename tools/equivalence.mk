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
