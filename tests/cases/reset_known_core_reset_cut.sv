// =============================================================================
// reset_known_core_reset_cut.sv -- core reset never reaches the core
// =============================================================================

module reset_fault;

  initial force check_reset_known_tb.dut.core_rst_n = 1'b1;

endmodule
