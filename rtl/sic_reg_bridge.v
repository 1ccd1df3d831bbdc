// =============================================================================
// sic_reg_bridge.v -- register port, clock crossing and registers
// =============================================================================

module sic_reg_bridge #(
  parameter UPDATE_LANES = 2
) (
  input         reg_clk,
  input         reg_rst_n,
  input         reg_req,
  input         reg_write,
  input  [7:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  input         clk,
  input         rst_n_raw,
  input         rst_n,
  input         scan_en,
  input         test_mode,
  output [3:0]  smooth,
  output [15:0] timeout,
  output [15:0] floor_code,
  input         event_main_error,
  input         event_ref_error,
  input         event_timeout,
  input         event_ref_drop,
  input         locked,
  input         symbol_start,
  output        band_write,
  output [4:0]  band_select,
  output [15:0] band_wdata,
  output [4:0]  band_read_select,
  input  [15:0] band_rdata,
  output        clear_write,
  output [31:0] clear_wdata,
  input  [31:0] marks,
  output        readback_start,
  output [10:0] readback_bin,
  output        readback_select,
  input         readback_done,
  input  [31:0] readback_data
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam [7:0] ADDR_ID          = 8'h00;
  localparam [7:0] ADDR_CONTROL     = 8'h01;
  localparam [7:0] ADDR_TIMEOUT     = 8'h02;
  localparam [7:0] ADDR_FLOOR       = 8'h03;
  localparam [7:0] ADDR_STATUS      = 8'h04;
  localparam [7:0] ADDR_MAIN_ERRORS = 8'h05;
  localparam [7:0] ADDR_REF_ERRORS  = 8'h06;
  localparam [7:0] ADDR_TIMEOUTS    = 8'h07;
  localparam [7:0] ADDR_REF_DROPS   = 8'h08;
  localparam [7:0] ADDR_CLEAR       = 8'h09;
  localparam [7:0] ADDR_RB_ADDR     = 8'h0A;
  localparam [7:0] ADDR_RB_DATA     = 8'h0B;
  localparam [7:0] ADDR_SYMBOLS     = 8'h0C;
  localparam [2:0] PAGE_BAND        = 3'b001;

  localparam [15:0] ID_CODE         = 16'h051C;
  localparam [7:0]  ID_LANES        = UPDATE_LANES;

  localparam [3:0]  SMOOTH_RESET    = 4'd4;
  localparam [15:0] TIMEOUT_RESET   = 16'd256;
  localparam [15:0] FLOOR_RESET     = 16'h5000;

  // ===========================================================================
  // Register half: resets
  // ===========================================================================

  wire reg_core_rst_n;
  wire reg_state_rst_n;
  wire reg_port_rst_in_n;

  // Asserts with the core reset pin, so the toggles restart equal
  sic_reset_sync u_core_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (reg_core_rst_n)
  );

  // The port follows both resets and leaves reset after the toggles do
  sic_reset_and u_port_reset_and (
    .rst_n_a   (reg_rst_n),
    .rst_n_b   (reg_core_rst_n),
    .rst_n_out (reg_port_rst_in_n)
  );

  sic_reset_sync u_port_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_port_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (reg_state_rst_n)
  );

  // ===========================================================================
  // Register half: handshake
  // ===========================================================================

  reg  request_toggle;
  wire ack_toggle;
  wire ack_toggle_sync;

  sic_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_core_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_toggle_sync)
  );

  wire toggles_equal = (request_toggle == ack_toggle_sync);

  // One-hot states that a reset can only clear. The holding registers load
  // one cycle before the toggle changes, so a reset arriving in either cycle
  // never sends a request with part of its data.
  reg port_ready;
  reg port_send;
  reg port_wait;
  reg reg_ack_q;

  wire accept    = port_ready & reg_req & toggles_equal;
  wire ack_now   = port_wait & toggles_equal;
  wire port_idle = ~port_ready & ~port_send & ~port_wait & ~reg_ack_q;

  always @(posedge reg_clk or negedge reg_state_rst_n) begin
    if (!reg_state_rst_n) begin
      port_ready <= 1'b0;
      port_send  <= 1'b0;
      port_wait  <= 1'b0;
      reg_ack_q  <= 1'b0;
    end else begin
      port_ready <= (port_ready & ~accept) | reg_ack_q | port_idle;
      port_send  <= accept;
      port_wait  <= port_send | (port_wait & ~toggles_equal);
      reg_ack_q  <= ack_now;
    end
  end

  always @(posedge reg_clk or negedge reg_core_rst_n) begin
    if (!reg_core_rst_n)
      request_toggle <= 1'b0;
    else if (port_send)
      request_toggle <= ~request_toggle;
  end

  // ===========================================================================
  // Register half: holding and read data registers
  // ===========================================================================

  reg         hold_write;
  reg  [7:0]  hold_addr;
  reg  [31:0] hold_wdata;
  reg  [31:0] reg_rdata_q;
  wire        hold_clk;
  wire        reg_rdata_clk;
  wire [31:0] read_hold_data;

  sic_clock_gate u_hold_gate (
    .clk       (reg_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr  <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // Gates in front of reset flops also open during reset. A two-state
  // simulator sees no reset edge when the synchronized reset starts low, and
  // the clock edge then does the reset.
  sic_clock_gate u_reg_rdata_gate (
    .clk       (reg_clk),
    .enable    (ack_now | reg_ack_q | ~reg_state_rst_n),
    .scan_en   (scan_en),
    .gated_clk (reg_rdata_clk)
  );

  always @(posedge reg_rdata_clk or negedge reg_state_rst_n) begin
    if (!reg_state_rst_n)
      reg_rdata_q <= 32'd0;
    else if (ack_now && !hold_write)
      reg_rdata_q <= read_hold_data;
    else
      reg_rdata_q <= 32'd0;
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  // ===========================================================================
  // Core half: request capture
  // ===========================================================================

  wire request_sync;
  reg  request_taken;
  reg  ack_toggle_q;

  sic_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  wire capture = request_sync ^ request_taken;
  wire perform = request_taken ^ ack_toggle_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      ack_toggle_q  <= 1'b0;
    end else begin
      request_taken <= request_sync;
      ack_toggle_q  <= request_taken;
    end
  end

  assign ack_toggle = ack_toggle_q;

  reg        core_write;
  reg [7:0]  core_addr;
  reg [31:0] core_wdata;
  wire       core_request_clk;

  sic_clock_gate u_core_request_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (core_request_clk)
  );

  always @(posedge core_request_clk) begin
    core_write <= hold_write;
    core_addr  <= hold_addr;
    core_wdata <= hold_wdata;
  end

  // ===========================================================================
  // Core half: decode
  // ===========================================================================

  wire access_write  = perform & core_write;
  wire write_control = access_write & (core_addr == ADDR_CONTROL);
  wire write_timeout = access_write & (core_addr == ADDR_TIMEOUT);
  wire write_floor   = access_write & (core_addr == ADDR_FLOOR);
  wire write_status  = access_write & (core_addr == ADDR_STATUS);
  wire write_rb_addr = access_write & (core_addr == ADDR_RB_ADDR);

  assign band_write       = access_write & (core_addr[7:5] == PAGE_BAND);
  assign band_select      = core_addr[4:0];
  assign band_wdata       = core_wdata[15:0];
  assign band_read_select = core_addr[4:0];
  assign clear_write      = access_write & (core_addr == ADDR_CLEAR);
  assign clear_wdata      = core_wdata;

  // ===========================================================================
  // Core half: configuration
  // ===========================================================================

  reg [3:0]  smooth_q;
  reg [15:0] timeout_q;
  reg [15:0] floor_q;
  reg [10:0] readback_bin_q;
  reg        readback_select_q;
  wire       config_clk;

  sic_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (access_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_q          <= SMOOTH_RESET;
      timeout_q         <= TIMEOUT_RESET;
      floor_q           <= FLOOR_RESET;
      readback_bin_q    <= 11'd0;
      readback_select_q <= 1'b0;
    end else begin
      if (write_control)
        smooth_q <= core_wdata[3:0];
      if (write_timeout)
        timeout_q <= core_wdata[15:0];
      if (write_floor)
        floor_q <= core_wdata[15:0];
      if (write_rb_addr) begin
        readback_bin_q    <= core_wdata[10:0];
        readback_select_q <= core_wdata[16];
      end
    end
  end

  assign smooth     = smooth_q;
  assign timeout    = (timeout_q == 16'd0) ? 16'd1 : timeout_q;
  assign floor_code = floor_q;

  // ===========================================================================
  // Core half: status and counters
  // ===========================================================================

  wire [3:0]  event_pulse  = {event_ref_drop, event_timeout, event_ref_error, event_main_error};
  wire [3:0]  status_clear = write_status ? core_wdata[3:0] : 4'd0;
  wire [3:0]  status_seen;
  wire [63:0] event_count;
  wire        status_clk;

  sic_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (write_status | (|event_pulse) | symbol_start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : status_bit
      reg        seen;
      reg [15:0] count;

      // A clear wins over an event in the same cycle
      always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
          seen  <= 1'b0;
          count <= 16'd0;
        end else if (status_clear[i]) begin
          seen  <= 1'b0;
          count <= 16'd0;
        end else if (event_pulse[i]) begin
          seen <= 1'b1;
          if (count != 16'hFFFF)
            count <= count + 16'd1;
        end
      end

      assign status_seen[i]          = seen;
      assign event_count[16*i +: 16] = count;
    end
  endgenerate

  reg [15:0] symbols_q;

  always @(posedge status_clk or negedge rst_n) begin
    if (!rst_n)
      symbols_q <= 16'd0;
    else if (symbol_start)
      symbols_q <= symbols_q + 16'd1;
  end

  // ===========================================================================
  // Core half: readback
  // ===========================================================================

  // A marked band reads as zero, whatever its SRAM words hold
  reg         readback_ready;
  reg  [31:0] readback_data_q;
  wire        readback_marked = marks[readback_bin_q[10:6]];
  wire        readback_landed = readback_done & ~write_rb_addr;
  wire        readback_data_clk;

  assign readback_start  = write_rb_addr;
  assign readback_bin    = core_wdata[10:0];
  assign readback_select = core_wdata[16];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      readback_ready <= 1'b0;
    else if (write_rb_addr)
      readback_ready <= 1'b0;
    else if (readback_done)
      readback_ready <= 1'b1;
  end

  sic_clock_gate u_readback_data_gate (
    .clk       (clk),
    .enable    (readback_landed | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (readback_data_clk)
  );

  always @(posedge readback_data_clk or negedge rst_n) begin
    if (!rst_n)
      readback_data_q <= 32'd0;
    else
      readback_data_q <= readback_marked ? 32'd0 : readback_data;
  end

  // ===========================================================================
  // Core half: read data
  // ===========================================================================

  reg  [31:0] read_data;
  reg  [31:0] read_hold;
  wire        read_hold_clk;
  wire [7:0]  id_version;

  sic_revision #(
    .VERSION (8'h04)
  ) u_revision (
    .version (id_version)
  );

  always @(*) begin
    case (core_addr)
      ADDR_ID:          read_data = {ID_CODE, id_version, ID_LANES};
      ADDR_CONTROL:     read_data = {28'd0, smooth_q};
      ADDR_TIMEOUT:     read_data = {16'd0, timeout_q};
      ADDR_FLOOR:       read_data = {16'd0, floor_q};
      ADDR_STATUS:      read_data = {23'd0, locked, 4'd0, status_seen};
      ADDR_MAIN_ERRORS: read_data = {16'd0, event_count[15:0]};
      ADDR_REF_ERRORS:  read_data = {16'd0, event_count[31:16]};
      ADDR_TIMEOUTS:    read_data = {16'd0, event_count[47:32]};
      ADDR_REF_DROPS:   read_data = {16'd0, event_count[63:48]};
      ADDR_CLEAR:       read_data = marks;
      ADDR_RB_ADDR:     read_data = {readback_ready, 14'd0, readback_select_q, 5'd0, readback_bin_q};
      ADDR_RB_DATA:     read_data = readback_data_q;
      ADDR_SYMBOLS:     read_data = {16'd0, symbols_q};
      default:          read_data = (core_addr[7:5] == PAGE_BAND) ? {16'd0, band_rdata} : 32'd0;
    endcase
  end

  sic_clock_gate u_read_hold_gate (
    .clk       (clk),
    .enable    (perform & ~core_write),
    .scan_en   (scan_en),
    .gated_clk (read_hold_clk)
  );

  // Sampled in reg_clk only after the acknowledge toggle has crossed
  always @(posedge read_hold_clk)
    read_hold <= read_data;

  assign read_hold_data = read_hold;

endmodule
