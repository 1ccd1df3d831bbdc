# =============================================================================
# floorplan_long_bank_chain.awk -- 36 buffers before one port-0 pin
# =============================================================================

# The port-0 register of u_norm_odd_hi reaches din0[0] through 36
# buffers, one more than the bound of a routed layout. Everything else is
# copied unchanged.

BEGIN {
    buffers = 36
    register = "u_banks.port0\\[7\\].data_q\\[0\\]"
}

/^COMPONENTS [0-9]+ ;/ {
    print "COMPONENTS " ($2 + buffers) " ;"
    next
}

/^END COMPONENTS/ {
    for (i = 1; i <= buffers; i++) {
        print "    - chain" i " sky130_fd_sc_hd__buf_2 + PLACED ( 2457880 40800 ) N ;"
    }
    print
    next
}

/^NETS [0-9]+ ;/ {
    print "NETS " ($2 + buffers) " ;"
    next
}

index($0, "- " register " (") {
    sub(/\( u_banks\.u_norm_odd_hi\.u_macro din0\[0\] \)/, "( chain1 A )")
    print
    for (i = 1; i < buffers; i++) {
        print "    - chain_net" i " ( chain" i " X ) ( chain" (i + 1) " A ) + USE SIGNAL ;"
    }
    print "    - chain_net" buffers " ( chain" buffers " X ) ( u_banks.u_norm_odd_hi.u_macro din0[0] ) + USE SIGNAL ;"
    next
}

{
    print
}
