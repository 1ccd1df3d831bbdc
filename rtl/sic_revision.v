// =============================================================================
// sic_revision.v -- version field from tie cells
// =============================================================================

module sic_revision #(
  parameter [7:0] VERSION = 8'h01
) (
  output [7:0] version
);

  wire [7:0] high;
  wire [7:0] low;

  // One tie cell per bit. A metal change moves a bit between HI and LO.
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_bit
      sky130_fd_sc_hd__conb_1 u_cell (
        .HI (high[index]),
        .LO (low[index])
      );

      assign version[index] = VERSION[index] ? high[index] : low[index];
    end
  endgenerate

endmodule
