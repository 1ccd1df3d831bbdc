// =============================================================================
// tb_sic_reg_bridge.sv -- unit testbench of the register bridge
// =============================================================================

`timescale 1ns/1ps

module tb_sic_reg_bridge #(
  parameter UPDATE_LANES = 2
);

  localparam real CLK_PERIOD   = 13.333;
  localparam real RESET_LENGTH = 160.0;
  localparam      ACK_LIMIT    = 80;
  localparam      ID_VERSION   = 8'h04;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n_raw = 1'b1;
  reg reg_rst_n = 1'b1;

  // The core clock can be held low to stall the core half
  reg clk_run = 1'b1;

  always #(CLK_PERIOD / 2.0) clk = (clk_run || clk) ? ~clk : clk;

  // The low phase is stretched by up to 3 ns so that the two clocks take
  // every phase against each other.
  always begin
    #20.0 reg_clk = 1'b1;
    #20.0 reg_clk = 1'b0;
    repeat ($urandom % 30)
      #0.1;
  end

  wire rst_n;

  sic_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_raw),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // ===========================================================================
  // Design under test
  // ===========================================================================

  reg         reg_req = 1'b0;
  reg         reg_write = 1'b0;
  reg  [7:0]  reg_addr = 8'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0]  smooth;
  wire [15:0] timeout;
  wire [15:0] floor_code;
  reg         event_main_error = 1'b0;
  reg         event_ref_error = 1'b0;
  reg         event_timeout = 1'b0;
  reg         event_ref_drop = 1'b0;
  reg         locked = 1'b0;
  reg         symbol_start = 1'b0;
  wire        band_write;
  wire [4:0]  band_select;
  wire [15:0] band_wdata;
  wire [4:0]  band_read_select;
  wire [15:0] band_rdata;
  wire        clear_write;
  wire [31:0] clear_wdata;
  reg  [31:0] marks = 32'd0;
  wire        readback_start;
  wire [10:0] readback_bin;
  wire        readback_select;
  wire        readback_done;
  wire [31:0] readback_data;

  sic_reg_bridge #(
    .UPDATE_LANES (UPDATE_LANES)
  ) u_dut (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n_raw        (rst_n_raw),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .smooth           (smooth),
    .timeout          (timeout),
    .floor_code       (floor_code),
    .event_main_error (event_main_error),
    .event_ref_error  (event_ref_error),
    .event_timeout    (event_timeout),
    .event_ref_drop   (event_ref_drop),
    .locked           (locked),
    .symbol_start     (symbol_start),
    .band_write       (band_write),
    .band_select      (band_select),
    .band_wdata       (band_wdata),
    .band_read_select (band_read_select),
    .band_rdata       (band_rdata),
    .clear_write      (clear_write),
    .clear_wdata      (clear_wdata),
    .marks            (marks),
    .readback_start   (readback_start),
    .readback_bin     (readback_bin),
    .readback_select  (readback_select),
    .readback_done    (readback_done),
    .readback_data    (readback_data)
  );

  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 30)
      $display("[%0t] error: %s", $time, message);
  endtask

  // ===========================================================================
  // Core-side stand-ins
  // ===========================================================================

  // Band registers as the band control keeps them
  reg [15:0] band_value [0:31];

  assign band_rdata = band_value[band_read_select];

  // Writes performed per tag (the data written), before and after a release
  integer performed [int];
  integer performed_late [int];
  realtime release_time = 0.0;
  integer clear_pulses = 0;
  reg [31:0] last_clear = 32'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int band = 0; band < 32; band = band + 1)
        band_value[band] <= 16'h1001;
    end else if (band_write) begin
      band_value[band_select] <= band_wdata;
    end
  end

  function automatic integer count_of(input integer tag);
    count_of = performed.exists(tag) ? performed[tag] : 0;
  endfunction

  function automatic integer late_count_of(input integer tag);
    late_count_of = performed_late.exists(tag) ? performed_late[tag] : 0;
  endfunction

  integer tag;

  always @(posedge clk) begin
    if (rst_n && band_write) begin
      tag = int'(band_wdata);
      performed[tag] = count_of(tag) + 1;
      if ($realtime > release_time)
        performed_late[tag] = late_count_of(tag) + 1;
    end
    if (rst_n && clear_write) begin
      clear_pulses = clear_pulses + 1;
      last_clear   = clear_wdata;
    end
  end

  // Readback port: done a set number of cycles after the start, and a new
  // start drops the one in flight, as the state banks do
  integer    readback_delay = 6;
  integer    readback_countdown = 0;
  reg [10:0] readback_bin_seen;
  reg        readback_select_seen;
  reg [31:0] readback_expected = 32'd0;
  integer    readback_starts = 0;

  function automatic [31:0] stored_word(input reg [10:0] bin, input reg select);
    stored_word = {5'd0, bin, 15'h1A5A, select} ^ 32'h5A00_0000;
  endfunction

  reg        readback_done_q = 1'b0;
  reg [31:0] readback_data_q = 32'd0;
  reg        stale_done = 1'b0;

  // In stale mode an older request finishes in the very cycle of a new start
  assign readback_done = readback_done_q | (stale_done & readback_start);
  assign readback_data = readback_done_q ? readback_data_q : 32'hDEAD_BEEF;

  always @(posedge clk) begin
    readback_done_q <= 1'b0;
    if (rst_n && readback_start && stale_done) begin
      readback_starts = readback_starts + 1;
    end else if (rst_n && readback_start) begin
      readback_countdown   = readback_delay;
      readback_bin_seen    = readback_bin;
      readback_select_seen = readback_select;
      readback_starts      = readback_starts + 1;
    end else if (readback_countdown > 0) begin
      readback_countdown = readback_countdown - 1;
      if (readback_countdown == 0) begin
        readback_done_q <= 1'b1;
        readback_data_q <= stored_word(readback_bin_seen, readback_select_seen);
      end
    end
  end

  // The value RB_DATA must take, judged with the marks at the done pulse
  always @(posedge clk) begin
    if (rst_n && readback_done_q)
      readback_expected = marks[readback_bin_seen[10:6]] ? 32'd0 : readback_data;
  end

  // ===========================================================================
  // Register port master
  // ===========================================================================

  reg        outstanding = 1'b0;
  integer    acks = 0;
  reg [31:0] ack_data;

  // Port rules checked at every register clock edge once the first reset
  // is over. The master drops its request right after the cycle with reg_ack.
  reg port_checks = 1'b0;

  always @(posedge reg_clk) begin
    if (port_checks && reg_ack) begin
      acks = acks + 1;
      if (!outstanding)
        fail("acknowledge without a request");
      ack_data    = reg_rdata;
      outstanding <= 1'b0;
      reg_req     <= 1'b0;
    end
    if (port_checks && !reg_ack && reg_rdata !== 32'd0)
      fail($sformatf("reg_rdata %h outside an acknowledge", reg_rdata));
    if (port_checks && reg_ack && (!reg_rst_n || !rst_n_raw))
      fail("acknowledge during a reset");
  end

  // Presents a request just after a rising edge
  task automatic present(input reg write, input reg [7:0] addr, input reg [31:0] data);
    reg_req     = 1'b1;
    reg_write   = write;
    reg_addr    = addr;
    reg_wdata   = data;
    outstanding = 1'b1;
  endtask

  task automatic wait_ack(output reg acked);
    integer cycles;
    cycles = 0;
    while (outstanding && cycles < ACK_LIMIT) begin
      @(posedge reg_clk);
      #1;
      cycles = cycles + 1;
    end
    acked = !outstanding;
  endtask

  task automatic access(input reg write, input reg [7:0] addr, input reg [31:0] data, output reg [31:0] rdata);
    reg acked;
    @(posedge reg_clk);
    #1;
    present(write, addr, data);
    wait_ack(acked);
    if (!acked)
      fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", addr));
    rdata = ack_data;
  endtask

  task automatic write_register(input reg [7:0] addr, input reg [31:0] data);
    reg [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic check_register(input reg [7:0] addr, input reg [31:0] expected);
    reg [31:0] value;
    access(1'b0, addr, 32'd0, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
  endtask

  task automatic pulse(ref reg line, input integer count);
    repeat (count) begin
      @(negedge clk);
      line = 1'b1;
      @(negedge clk);
      line = 1'b0;
    end
  endtask

  // ===========================================================================
  // Reset trials
  // ===========================================================================

  // State of the bridge when a reset arrives, for the coverage summary
  integer hit_ready = 0;
  integer hit_send = 0;
  integer hit_wait = 0;
  integer hit_ack = 0;
  integer hit_capture = 0;
  integer hit_perform = 0;
  integer hit_crossed = 0;
  integer hit_uncrossed = 0;
  integer trials = 0;
  integer next_tag = 256;

  task automatic note_state;
    if (u_dut.port_ready)
      hit_ready = hit_ready + 1;
    if (u_dut.port_send)
      hit_send = hit_send + 1;
    if (u_dut.port_wait)
      hit_wait = hit_wait + 1;
    if (u_dut.reg_ack_q)
      hit_ack = hit_ack + 1;
    if (u_dut.capture)
      hit_capture = hit_capture + 1;
    if (u_dut.perform)
      hit_perform = hit_perform + 1;
  endtask

  // kind 0: reg_rst_n alone, 1: rst_n alone, 2: both. The reset comes
  // offset x 0.1 ns after the request, plus 0.05 ns so that it never lands
  // on a register clock edge, whose edges lie on a 0.1 ns grid. The request is a write of a new tag
  // to a band register, or a read of one.
  task automatic reset_trial(input integer kind, input integer offset, input reg write);
    integer    tag;
    integer    band;
    reg        toggle_before;
    reg        crossed;
    reg        acked_before;
    reg        acked;
    reg [15:0] band_before;
    reg [31:0] value;

    tag  = next_tag;
    next_tag = next_tag + 1;
    band = tag % 32;
    trials = trials + 1;

    repeat (3) @(posedge reg_clk);
    band_before   = band_value[band];
    toggle_before = u_dut.request_toggle;
    release_time  = 1.0e30;
    acks = 0;
    #1;
    present(write, 8'h20 + 8'(band), 32'(tag));

    // Let the transfer run for the offset, taking its acknowledge if it comes
    repeat (offset)
      #0.1;
    #0.05;
    acked_before = (acks > 0);
    crossed = (u_dut.request_toggle != toggle_before);
    note_state();
    if (crossed)
      hit_crossed = hit_crossed + 1;
    else
      hit_uncrossed = hit_uncrossed + 1;

    // The master is reset with the register port and drops its request
    if (kind != 1) begin
      reg_rst_n   = 1'b0;
      reg_req     = 1'b0;
      outstanding = 1'b0;
    end
    if (kind != 0)
      rst_n_raw = 1'b0;
    #(RESET_LENGTH * 1ns);
    reg_rst_n    = 1'b1;
    rst_n_raw    = 1'b1;
    release_time = $realtime;

    // A core reset alone leaves the request held, and it completes now
    if (kind == 1 && !acked_before) begin
      wait_ack(acked);
      if (!acked)
        fail($sformatf("held request %0d not acknowledged after the core reset", tag));
      if (!write && acked && ack_data !== {16'd0, band_value[band]})
        fail($sformatf("held read gave %h", ack_data));
    end

    // Access in the first register cycle after the reset ends
    @(posedge reg_clk);
    #1;
    present(1'b1, 8'h20 + 8'(band ^ 1), 32'(tag + 32'h4000));
    wait_ack(acked);
    if (!acked)
      fail($sformatf("first access after a reset (kind %0d) not acknowledged", kind));
    access(1'b0, 8'h20 + 8'(band), 32'd0, value);
    repeat (4) @(posedge reg_clk);

    if (write) begin
      if (acked_before) begin
        if (count_of(tag) != 1)
          fail($sformatf("tag %0d acknowledged before the reset, performed %0d times", tag, count_of(tag)));
      end else if (kind == 0) begin
        if (count_of(tag) != (crossed ? 1 : 0))
          fail($sformatf("tag %0d, crossed %0d, performed %0d times under reg_rst_n", tag, crossed, count_of(tag)));
      end else if (kind == 1) begin
        if (late_count_of(tag) != 1)
          fail($sformatf("tag %0d performed %0d times after the core reset", tag, late_count_of(tag)));
      end else begin
        if (late_count_of(tag) != 0)
          fail($sformatf("tag %0d performed after both resets", tag));
      end
      if (count_of(tag) > 2 || (kind == 0 && count_of(tag) > 1))
        fail($sformatf("tag %0d repeated", tag));
    end
    if (count_of(tag + 32'h4000) != 1)
      fail($sformatf("first access after the reset performed %0d times", count_of(tag + 32'h4000)));
    if (value !== {16'd0, band_value[band]})
      fail($sformatf("band %0d reads %h after the reset, holds %h", band, value, band_value[band]));
    if (kind == 0 && write && !acked_before && !crossed && band_value[band] !== band_before)
      fail("write that had not crossed changed its register");
    if (band_value[band ^ 1] !== 16'(tag + 32'h4000))
      fail("band register not written after the core reset");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  integer    count;
  integer    late_events;
  reg        clear_seen;
  reg [31:0] value;

  initial begin
    #1;
    rst_n_raw = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_LENGTH * 1ns);
    rst_n_raw   = 1'b1;
    reg_rst_n   = 1'b1;
    port_checks = 1'b1;

    // Reset values
    check_register(8'h00, {16'h051C, ID_VERSION, 8'(UPDATE_LANES)});
    check_register(8'h01, 32'd4);
    check_register(8'h02, 32'd256);
    check_register(8'h03, 32'h5000);
    check_register(8'h04, 32'd0);
    check_register(8'h05, 32'd0);
    check_register(8'h0A, 32'd0);
    check_register(8'h0B, 32'd0);
    check_register(8'h0C, 32'd0);
    check_register(8'h20, 32'h1001);
    check_register(8'h3F, 32'h1001);
    if (smooth !== 4'd4 || timeout !== 16'd256 || floor_code !== 16'h5000)
      fail("configuration outputs wrong after reset");

    // Configuration, each write in effect at its acknowledge
    write_register(8'h01, 32'hFFFF_FFF7);
    if (smooth !== 4'd7)
      fail("CONTROL not in effect at its acknowledge");
    write_register(8'h02, 32'h0001_2345);
    write_register(8'h02, 32'h0000_0000);
    if (timeout !== 16'd1)
      fail("TIMEOUT of 0 does not act as 1");
    write_register(8'h03, 32'hFFFF_4321);
    if (floor_code !== 16'h4321)
      fail("FLOOR not in effect at its acknowledge");
    check_register(8'h01, 32'd7);
    check_register(8'h02, 32'd0);
    write_register(8'h02, 32'd300);
    check_register(8'h02, 32'd300);
    check_register(8'h03, 32'h4321);

    // Read-only and unmapped addresses
    write_register(8'h00, 32'hFFFF_FFFF);
    write_register(8'h05, 32'hFFFF_FFFF);
    write_register(8'h0B, 32'hFFFF_FFFF);
    write_register(8'h0C, 32'hFFFF_FFFF);
    write_register(8'h0D, 32'hFFFF_FFFF);
    write_register(8'h40, 32'hFFFF_FFFF);
    write_register(8'hFF, 32'hFFFF_FFFF);
    check_register(8'h00, {16'h051C, ID_VERSION, 8'(UPDATE_LANES)});
    check_register(8'h0B, 32'd0);
    check_register(8'h0C, 32'd0);
    check_register(8'h0D, 32'd0);
    check_register(8'h1F, 32'd0);
    check_register(8'h40, 32'd0);
    check_register(8'h80, 32'd0);
    check_register(8'hFF, 32'd0);
    if (count_of(32'hFFFF) != 0 || clear_pulses != 0)
      fail("unmapped write reached the band control");

    // Band registers and CLEAR
    write_register(8'h27, 32'hFFFF_ABCD);
    check_register(8'h27, 32'h0000_ABCD);
    write_register(8'h09, 32'h8000_00A5);
    if (clear_pulses != 1 || last_clear !== 32'h8000_00A5)
      fail("CLEAR write not passed on once");
    marks = 32'h1234_8765;
    check_register(8'h09, 32'h1234_8765);
    marks = 32'd0;

    // Status bits and counters
    locked = 1'b1;
    pulse(event_main_error, 5);
    pulse(event_ref_error, 3);
    pulse(event_timeout, 2);
    pulse(event_ref_drop, 7);
    check_register(8'h04, 32'h0000_010F);
    check_register(8'h05, 32'd5);
    check_register(8'h06, 32'd3);
    check_register(8'h07, 32'd2);
    check_register(8'h08, 32'd7);
    write_register(8'h04, 32'h0000_0102);
    check_register(8'h04, 32'h0000_010D);
    check_register(8'h06, 32'd0);
    check_register(8'h05, 32'd5);
    locked = 1'b0;
    check_register(8'h04, 32'h0000_000D);

    // Saturation at 0xFFFF
    for (count = 0; count < 65540; count = count + 1) begin
      @(negedge clk);
      event_ref_drop = 1'b1;
    end
    @(negedge clk);
    event_ref_drop = 1'b0;
    check_register(8'h08, 32'h0000_FFFF);

    // A clear wins over an event in its own cycle, later events count again
    late_events = 0;
    clear_seen  = 1'b0;
    fork
      write_register(8'h04, 32'h0000_0004);
      begin
        while (outstanding || !clear_seen) begin
          @(negedge clk);
          event_timeout = 1'b1;
          @(posedge clk);
          if (clear_seen)
            late_events = late_events + 1;
          if (u_dut.write_status && u_dut.core_wdata[2])
            clear_seen = 1'b1;
        end
        @(negedge clk);
        event_timeout = 1'b0;
      end
    join
    check_register(8'h07, 32'(late_events));
    check_register(8'h04, 32'h0000_000D);
    if (late_events < 1)
      fail("no event after the clear");

    // SYMBOLS wraps
    for (count = 0; count < 65539; count = count + 1) begin
      @(negedge clk);
      symbol_start = 1'b1;
    end
    @(negedge clk);
    symbol_start = 1'b0;
    check_register(8'h0C, 32'd3);

    // Readback: DONE cleared by the RB_ADDR write, set with RB_DATA
    readback_delay = 200;
    write_register(8'h0A, 32'h8001_0475);
    if (readback_starts != 1 || readback_bin_seen !== 11'h475 || readback_select_seen !== 1'b1)
      fail("readback request not passed on");
    check_register(8'h0A, 32'h0001_0475);
    repeat (80) @(posedge reg_clk);
    check_register(8'h0A, 32'h8001_0475);
    check_register(8'h0B, readback_expected);
    if (readback_expected === 32'd0)
      fail("readback data of an unmarked band read as zero");

    // A marked band reads back as zero
    readback_delay = 5;
    marks = 32'h0000_0001 << 5'(11'h475 >> 6);
    write_register(8'h0A, 32'h0000_0475);
    repeat (4) @(posedge reg_clk);
    check_register(8'h0A, 32'h8000_0475);
    check_register(8'h0B, 32'd0);
    marks = 32'd0;

    // A second request drops the first
    readback_delay = 40;
    write_register(8'h0A, 32'h0000_0010);
    write_register(8'h0A, 32'h0001_07FF);
    repeat (30) @(posedge reg_clk);
    check_register(8'h0A, 32'h8001_07FF);
    check_register(8'h0B, stored_word(11'h7FF, 1'b1));

    // A done in the cycle of a new request belongs to the old one
    stale_done = 1'b1;
    write_register(8'h0A, 32'h0000_0123);
    repeat (30) @(posedge reg_clk);
    check_register(8'h0A, 32'h0000_0123);
    check_register(8'h0B, stored_word(11'h7FF, 1'b1));
    stale_done = 1'b0;

    // A request that crossed just before reg_rst_n, with the core clock
    // stalled: the next request must wait for its acknowledge to return.
    // Each turn makes five transfers, so the two turns see the toggles at
    // opposite values.
    for (int turn = 0; turn < 2; turn = turn + 1) begin : stalled
      reg acked;
      @(posedge reg_clk);
      #1;
      present(1'b1, 8'h2A, 32'(12'h770 + turn));
      while (u_dut.request_toggle == u_dut.ack_toggle_sync)
        #0.1;
      clk_run = 1'b0;
      reg_rst_n   = 1'b0;
      reg_req     = 1'b0;
      outstanding = 1'b0;
      #(RESET_LENGTH * 1ns);
      reg_rst_n = 1'b1;
      @(posedge reg_clk);
      #1;
      present(1'b1, 8'h2B, 32'(12'h780 + turn));
      repeat (12) @(posedge reg_clk);
      if (!outstanding || count_of(32'h770 + turn) != 0)
        fail("request went ahead while the core clock was stalled");
      clk_run = 1'b1;
      wait_ack(acked);
      if (!acked)
        fail("request after the stalled core not acknowledged");
      repeat (10) @(posedge reg_clk);
      if (count_of(32'h770 + turn) != 1 || count_of(32'h780 + turn) != 1)
        fail($sformatf("stalled-core writes performed %0d and %0d times", count_of(32'h770 + turn), count_of(32'h780 + turn)));
      check_register(8'h2A, 32'(12'h770 + turn));
      check_register(8'h2B, 32'(12'h780 + turn));
      check_register(8'h00, {16'h051C, ID_VERSION, 8'(UPDATE_LANES)});
    end

    // reg_rst_n alone keeps the configuration
    write_register(8'h01, 32'd9);
    @(posedge reg_clk);
    #3 reg_rst_n = 1'b0;
    #(RESET_LENGTH * 1ns);
    reg_rst_n = 1'b1;
    check_register(8'h01, 32'd9);

    // Each reset alone and both together, in every cycle of a transfer
    for (int kind = 0; kind < 3; kind = kind + 1) begin
      for (int offset = 5; offset < 4200; offset = offset + 29) begin
        reset_trial(kind, offset, 1'b1);
        reset_trial(kind, offset + 13, 1'b0);
      end
    end

    // The core reset returns the registers to their reset values
    check_register(8'h01, 32'd4);
    check_register(8'h04, 32'd0);
    check_register(8'h08, 32'd0);

    $display("trials %0d: ready %0d, send %0d, wait %0d, ack %0d, capture %0d, perform %0d, crossed %0d, not crossed %0d",
             trials, hit_ready, hit_send, hit_wait, hit_ack, hit_capture, hit_perform, hit_crossed, hit_uncrossed);
    if (hit_send < 10 || hit_wait < 100 || hit_ack < 10 || hit_capture < 10 || hit_perform < 10 || hit_crossed < 100 || hit_uncrossed < 100)
      fail("reset trials missed a state of the transfer");
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
