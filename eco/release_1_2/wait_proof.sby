# =============================================================================
# wait_proof.sby -- bounded waits at the matcher
# =============================================================================

[tasks]
prove         patched
reach         patched
ref_wait      patched reference
ref_wait_bmc  patched reference
ref_case      patched reference
stall_case    patched stall
frozen_wait   frozen frozen_bound
frozen_locked frozen frozen_bound
frozen_stall  frozen stall
frozen_ref    frozen reference

[options]
prove:         mode prove
prove:         depth 1
reach:         mode cover
reach:         depth 24
ref_wait:      mode prove
ref_wait:      depth 1
ref_wait_bmc:  mode bmc
ref_wait_bmc:  depth 12
ref_case:      mode bmc
ref_case:      depth 16
stall_case:    mode bmc
stall_case:    depth 16
frozen:        mode bmc
frozen:        depth 24

[engines]
smtbmc z3

[script]
ref_case: !sed -i -f matcher_ref_restart_on_pass.sed sic_port_align.v
stall_case: !sed -i -f matcher_drop_without_credit.sed sic_port_align.v
read_verilog -lib clock_gate_cell.v
read_slang --top wait_proof --ignore-timing sic_clock_gate.v sic_edge_skid.v sic_beat_fifo.v sic_stream_checker.v sic_port_align.v wait_proof.sv
hierarchy -top wait_proof
proc
flatten

# The unit's own immediate assertions are left to the testbench. The wait of
# a reference start has tasks of its own, where the bounded ones run without
# the lemmas. Each failing case is judged on one assertion alone.
chformal -remove t:$check a:src=sic_* %i
~reference: chformal -remove c:*ref_lemma_wait_left c:*ref_wait_bounded c:*ref_expire_in_time
ref_wait_bmc: chformal -remove c:*lemma_*
ref_case: chformal -remove c:*lemma_* c:*expire_in_time
stall: chformal -assert -remove t:$check c:*stall_no_action %d
frozen_ref: chformal -assert -remove t:$check c:*ref_expire_in_time %d
frozen_bound: chformal -remove c:*lemma_* c:*expire_in_time
frozen_wait: chformal -remove c:*wait_bounded_locked c:*stall_no_action
frozen_locked: chformal -remove c:*wait_bounded c:*stall_no_action
opt_clean
write_json gated.json

# Gated flops become enabled flops, because a formal step is one clock cycle
!python3 clock_gate_enables.py gated.json enabled.json wait_proof
design -reset
read_json enabled.json
prep -top wait_proof
splitcells
opt_clean

[files]
patched: $ECO_SRC/rtl/sic_clock_gate.v
patched: $ECO_SRC/rtl/sic_edge_skid.v
patched: $ECO_SRC/rtl/sic_beat_fifo.v
patched: $ECO_SRC/rtl/sic_stream_checker.v
patched: $ECO_SRC/rtl/sic_port_align.v
patched: $ECO_SRC/formal/clock_gate_cell.v
patched: $ECO_SRC/formal/clock_gate_enables.py
frozen: ../rtl/sic_clock_gate.v
frozen: ../rtl/sic_edge_skid.v
frozen: ../rtl/sic_beat_fifo.v
frozen: ../rtl/sic_stream_checker.v
frozen: ../rtl/sic_port_align.v
frozen: ../formal/clock_gate_cell.v
frozen: ../formal/clock_gate_enables.py
ref_case: ../tests/cases/matcher_ref_restart_on_pass.sed
stall_case: ../tests/cases/matcher_drop_without_credit.sed
wait_proof.sv
