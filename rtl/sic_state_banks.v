// =============================================================================
// sic_state_banks.v -- weight and normalizer SRAM banks
// =============================================================================

module sic_state_banks (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         weight_read,
  input  [9:0]  weight_read_addr,
  output [31:0] weight_even,
  output [31:0] weight_odd,
  input         norm_read,
  input  [9:0]  norm_read_addr,
  output [31:0] norm_even,
  output [31:0] norm_odd,
  input         write_even,
  input  [9:0]  write_even_addr,
  input         write_even_weight,
  input  [31:0] write_even_weight_data,
  input  [31:0] write_even_norm_data,
  input         write_odd,
  input  [9:0]  write_odd_addr,
  input         write_odd_weight,
  input  [31:0] write_odd_weight_data,
  input  [31:0] write_odd_norm_data,
  input         readback_start,
  input  [10:0] readback_bin,
  input         readback_select,
  output        readback_done,
  output [31:0] readback_data
);

  // Macro m is numbered {kind, parity, half}, with kind 0 for weights and 1
  // for normalizer words

  wire [7:0]   port1_enable;
  wire [71:0]  port1_addr;
  wire [255:0] port1_rdata;
  wire [7:0]   port0_enable;
  wire [7:0]   port0_write;
  wire [71:0]  port0_addr;
  wire [255:0] port0_wdata;
  wire [255:0] port0_rdata;
  wire [7:0]   write_request;
  wire [7:0]   readback_target;
  wire [7:0]   readback_issue;
  wire [7:0]   collision;

  // ===========================================================================
  // Readback request
  // ===========================================================================

  reg        readback_pending;
  reg [10:0] readback_bin_held;
  reg        readback_select_held;
  wire       readback_request_clk;

  sic_clock_gate u_readback_request_gate (
    .clk       (clk),
    .enable    (readback_start),
    .scan_en   (scan_en),
    .gated_clk (readback_request_clk)
  );

  always @(posedge readback_request_clk) begin
    readback_bin_held    <= readback_bin;
    readback_select_held <= readback_select;
  end

  wire [2:0] readback_macro = {readback_select_held, readback_bin_held[0], readback_bin_held[10]};
  wire       readback_issued = |readback_issue;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      readback_pending <= 1'b0;
    else if (readback_start)
      readback_pending <= 1'b1;
    else if (readback_issued)
      readback_pending <= 1'b0;
  end

  // ===========================================================================
  // Port 0 write registers, one set per macro
  // ===========================================================================

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : port0
      localparam KIND   = m / 4;
      localparam PARITY = (m / 2) % 2;
      localparam HALF   = m % 2;

      wire        request     = (PARITY == 1) ? write_odd : write_even;
      wire [9:0]  addr        = (PARITY == 1) ? write_odd_addr : write_even_addr;
      wire        weight      = (PARITY == 1) ? write_odd_weight : write_even_weight;
      wire [31:0] weight_data = (PARITY == 1) ? write_odd_weight_data : write_even_weight_data;
      wire [31:0] norm_data   = (PARITY == 1) ? write_odd_norm_data : write_even_norm_data;
      wire [31:0] data        = (KIND == 1) ? norm_data : weight_data;
      wire        read        = (KIND == 1) ? norm_read : weight_read;
      wire [9:0]  read_addr   = (KIND == 1) ? norm_read_addr : weight_read_addr;
      wire        load        = write_request[m] | readback_issue[m];
      wire        gated_clk;

      assign write_request[m]   = request & (addr[9] == (HALF == 1)) & ((KIND == 1) | weight);
      assign readback_target[m] = readback_pending & (readback_macro == m);
      assign readback_issue[m]  = readback_target[m] & ~write_request[m];

      reg        enable_q;
      reg        write_q;
      reg [8:0]  addr_q;
      reg [31:0] data_q;

      sic_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          enable_q <= 1'b0;
        else
          enable_q <= load;
      end

      always @(posedge gated_clk) begin
        write_q <= write_request[m];
        addr_q  <= write_request[m] ? addr[8:0] : readback_bin_held[9:1];
        data_q  <= data;
      end

      assign port0_enable[m]         = enable_q;
      assign port0_write[m]          = write_q;
      assign port0_addr[9*m +: 9]    = addr_q;
      assign port0_wdata[32*m +: 32] = data_q;

      // Port 1 address straight from the inputs
      assign port1_enable[m]      = read & (read_addr[9] == (HALF == 1));
      assign port1_addr[9*m +: 9] = read_addr[8:0];

      // Same-word read and write at one edge leave the read data undefined
      assign collision[m] = port1_enable[m] & enable_q & write_q & (port1_addr[9*m +: 9] == addr_q);

      always @(posedge clk) begin
        if (rst_n)
          assert (!collision[m]);
      end
    end
  endgenerate

  // ===========================================================================
  // Macros
  // ===========================================================================

  sic_sram_512x32 u_weight_even_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p0_enable (port0_enable[0]),
    .p0_write  (port0_write[0]),
    .p0_addr   (port0_addr[8:0]),
    .p0_wdata  (port0_wdata[31:0]),
    .p0_rdata  (port0_rdata[31:0]),
    .p1_enable (port1_enable[0]),
    .p1_addr   (port1_addr[8:0]),
    .p1_rdata  (port1_rdata[31:0])
  );

  sic_sram_512x32 u_weight_even_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p0_enable (port0_enable[1]),
    .p0_write  (port0_write[1]),
    .p0_addr   (port0_addr[17:9]),
    .p0_wdata  (port0_wdata[63:32]),
    .p0_rdata  (port0_rdata[63:32]),
    .p1_enable (port1_enable[1]),
    .p1_addr   (port1_addr[17:9]),
    .p1_rdata  (port1_rdata[63:32])
  );

  sic_sram_512x32 u_weight_odd_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p0_enable (port0_enable[2]),
    .p0_write  (port0_write[2]),
    .p0_addr   (port0_addr[26:18]),
    .p0_wdata  (port0_wdata[95:64]),
    .p0_rdata  (port0_rdata[95:64]),
    .p1_enable (port1_enable[2]),
    .p1_addr   (port1_addr[26:18]),
    .p1_rdata  (port1_rdata[95:64])
  );

  sic_sram_512x32 u_weight_odd_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p0_enable (port0_enable[3]),
    .p0_write  (port0_write[3]),
    .p0_addr   (port0_addr[35:27]),
    .p0_wdata  (port0_wdata[127:96]),
    .p0_rdata  (port0_rdata[127:96]),
    .p1_enable (port1_enable[3]),
    .p1_addr   (port1_addr[35:27]),
    .p1_rdata  (port1_rdata[127:96])
  );

  sic_sram_512x32 u_norm_even_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p0_enable (port0_enable[4]),
    .p0_write  (port0_write[4]),
    .p0_addr   (port0_addr[44:36]),
    .p0_wdata  (port0_wdata[159:128]),
    .p0_rdata  (port0_rdata[159:128]),
    .p1_enable (port1_enable[4]),
    .p1_addr   (port1_addr[44:36]),
    .p1_rdata  (port1_rdata[159:128])
  );

  sic_sram_512x32 u_norm_even_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p0_enable (port0_enable[5]),
    .p0_write  (port0_write[5]),
    .p0_addr   (port0_addr[53:45]),
    .p0_wdata  (port0_wdata[191:160]),
    .p0_rdata  (port0_rdata[191:160]),
    .p1_enable (port1_enable[5]),
    .p1_addr   (port1_addr[53:45]),
    .p1_rdata  (port1_rdata[191:160])
  );

  sic_sram_512x32 u_norm_odd_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p0_enable (port0_enable[6]),
    .p0_write  (port0_write[6]),
    .p0_addr   (port0_addr[62:54]),
    .p0_wdata  (port0_wdata[223:192]),
    .p0_rdata  (port0_rdata[223:192]),
    .p1_enable (port1_enable[6]),
    .p1_addr   (port1_addr[62:54]),
    .p1_rdata  (port1_rdata[223:192])
  );

  sic_sram_512x32 u_norm_odd_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p0_enable (port0_enable[7]),
    .p0_write  (port0_write[7]),
    .p0_addr   (port0_addr[71:63]),
    .p0_wdata  (port0_wdata[255:224]),
    .p0_rdata  (port0_rdata[255:224]),
    .p1_enable (port1_enable[7]),
    .p1_addr   (port1_addr[71:63]),
    .p1_rdata  (port1_rdata[255:224])
  );

  // ===========================================================================
  // Port 1 read registers
  // ===========================================================================

  // One read register per macro, placed beside its dout1 pins: the read data
  // leaves the macro after the falling edge, so the half select is applied
  // after the register.

  reg  [7:0]   port1_read_q;
  reg          weight_half_q;
  reg          norm_half_q;
  reg  [255:0] port1_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port1_read_q <= 8'd0;
    else
      port1_read_q <= port1_enable;
  end

  always @(posedge clk) begin
    if (port1_read_q[0] | port1_read_q[1])
      weight_half_q <= port1_read_q[1];
    if (port1_read_q[4] | port1_read_q[5])
      norm_half_q <= port1_read_q[5];
  end

  generate
    for (m = 0; m < 8; m = m + 1) begin : port1
      wire gated_clk;

      sic_clock_gate u_gate (
        .clk       (clk),
        .enable    (port1_read_q[m]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk)
        port1_data_q[32*m +: 32] <= port1_rdata[32*m +: 32];
    end
  endgenerate

  assign weight_even = weight_half_q ? port1_data_q[63:32]   : port1_data_q[31:0];
  assign weight_odd  = weight_half_q ? port1_data_q[127:96]  : port1_data_q[95:64];
  assign norm_even   = norm_half_q   ? port1_data_q[191:160] : port1_data_q[159:128];
  assign norm_odd    = norm_half_q   ? port1_data_q[255:224] : port1_data_q[223:192];

  // ===========================================================================
  // Readback data
  // ===========================================================================

  // A new request drops the one in flight, so a late word never sets done.
  // The word is taken first into a register shared by the two macros of one
  // kind and parity, which stand side by side, and selected a cycle later.
  reg        readback_addressed;
  reg        readback_reading;
  reg        readback_selecting;
  reg        readback_done_q;
  reg [127:0] readback_pair_q;
  reg [31:0] readback_data_q;
  wire       readback_pair_clk;
  wire       readback_data_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_addressed <= 1'b0;
      readback_reading   <= 1'b0;
      readback_selecting <= 1'b0;
      readback_done_q    <= 1'b0;
    end else begin
      readback_addressed <= readback_issued & ~readback_start;
      readback_reading   <= readback_addressed & ~readback_start;
      readback_selecting <= readback_reading & ~readback_start;
      readback_done_q    <= readback_selecting & ~readback_start;
    end
  end

  sic_clock_gate u_readback_pair_gate (
    .clk       (clk),
    .enable    (readback_reading),
    .scan_en   (scan_en),
    .gated_clk (readback_pair_clk)
  );

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : readback_pair
      always @(posedge readback_pair_clk)
        readback_pair_q[32*pair +: 32] <= readback_macro[0] ? port0_rdata[64*pair+32 +: 32] : port0_rdata[64*pair +: 32];
    end
  endgenerate

  sic_clock_gate u_readback_data_gate (
    .clk       (clk),
    .enable    (readback_selecting),
    .scan_en   (scan_en),
    .gated_clk (readback_data_clk)
  );

  always @(posedge readback_data_clk)
    readback_data_q <= readback_pair_q[32*readback_macro[2:1] +: 32];

  assign readback_done = readback_done_q;
  assign readback_data = readback_data_q;

endmodule
