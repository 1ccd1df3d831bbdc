// =============================================================================
// check_reset_known_tb.sv -- control outputs known after reset
// =============================================================================

`timescale 1ns / 1ps

module check_reset_known_tb;

  localparam real CLK_PERIOD_NS     = 13.333;
  localparam real REG_PERIOD_NS     = 40.0;
  localparam real REG_PHASE_NS      = 7.3;
  localparam real RESET_NS          = 160.0;
  localparam int  CYCLES_AFTER      = 200;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;
  logic checking  = 1'b0;
  int   unknowns  = 0;
  int   samples   = 0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  wire        s_axis_main_tready;
  wire        s_axis_ref_tready;
  wire [63:0] m_axis_out_tdata;
  wire [11:0] m_axis_out_tuser;
  wire        m_axis_out_tvalid;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0]  scan_out;

  // Data inputs are left unknown and every handshake input is idle, so a
  // control output can only become known through its own reset.
  oolong_sic dut (
    .clk                (clk),
    .reg_clk            (reg_clk),
    .rst_n              (rst_n),
    .reg_rst_n          (reg_rst_n),
    .s_axis_main_tdata  ({64{1'bx}}),
    .s_axis_main_tuser  ({12{1'bx}}),
    .s_axis_main_tvalid (1'b0),
    .s_axis_main_tready (s_axis_main_tready),
    .s_axis_ref_tdata   ({64{1'bx}}),
    .s_axis_ref_tuser   ({12{1'bx}}),
    .s_axis_ref_tvalid  (1'b0),
    .s_axis_ref_tready  (s_axis_ref_tready),
    .m_axis_out_tdata   (m_axis_out_tdata),
    .m_axis_out_tuser   (m_axis_out_tuser),
    .m_axis_out_tvalid  (m_axis_out_tvalid),
    .m_axis_out_tready  (1'b1),
    .reg_req            (1'b0),
    .reg_write          (1'bx),
    .reg_addr           ({8{1'bx}}),
    .reg_wdata          ({32{1'bx}}),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ({8{1'bx}}),
    .scan_out           (scan_out)
  );

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Both resets are held for the minimum length, and the outputs are watched
  // from the end of that time on.
  initial begin
    #(RESET_NS);
    checking = 1'b1;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (CYCLES_AFTER) @(posedge clk);
    if (unknowns != 0 || samples == 0) begin
      $error("check_reset_known: %0d unknown control outputs in %0d samples", unknowns, samples);
    end else begin
      $display("check_reset_known: tvalid, tready and reg_ack known in all %0d samples", samples);
    end
    $finish;
  end

  // ===========================================================================
  // Samples
  // ===========================================================================

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({s_axis_main_tready, s_axis_ref_tready, m_axis_out_tvalid})) begin
        unknowns++;
        if (unknowns <= 10)
          $display("%t: main tready %b, ref tready %b, out tvalid %b", $time,
                   s_axis_main_tready, s_axis_ref_tready, m_axis_out_tvalid);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(reg_ack)) begin
        unknowns++;
        if (unknowns <= 10)
          $display("%t: reg_ack %b", $time, reg_ack);
      end
    end
  end

endmodule
