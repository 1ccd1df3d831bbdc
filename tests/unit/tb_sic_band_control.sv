// =============================================================================
// tb_sic_band_control.sv -- unit testbench of band settings and marks
// =============================================================================

`timescale 1ns/1ps

module tb_sic_band_control #(
  parameter UPDATE_LANES = 2
);

  localparam real PERIOD  = 13.333;
  localparam      SYMBOLS = 400;
  localparam      DRAIN   = 24;

  reg clk = 1'b0;
  reg rst_n = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  reg         band_write;
  reg  [4:0]  band_select;
  reg  [15:0] band_wdata;
  reg  [4:0]  band_read_select;
  wire [15:0] band_rdata;
  reg         clear_write;
  reg  [31:0] clear_wdata;
  wire [31:0] marks;
  reg         beat_valid;
  reg         beat_start;
  reg  [9:0]  beat_addr;
  reg         beat_matched;
  reg         beat_parity;
  wire        beat_enable;
  wire        beat_freeze;
  wire        beat_clear;
  wire [7:0]  beat_step;

  sic_band_control #(
    .UPDATE_LANES (UPDATE_LANES)
  ) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .band_write       (band_write),
    .band_select      (band_select),
    .band_wdata       (band_wdata),
    .band_read_select (band_read_select),
    .band_rdata       (band_rdata),
    .clear_write      (clear_write),
    .clear_wdata      (clear_wdata),
    .marks            (marks),
    .beat_valid       (beat_valid),
    .beat_start       (beat_start),
    .beat_addr        (beat_addr),
    .beat_matched     (beat_matched),
    .beat_parity      (beat_parity),
    .beat_enable      (beat_enable),
    .beat_freeze      (beat_freeze),
    .beat_clear       (beat_clear),
    .beat_step        (beat_step)
  );

  // ===========================================================================
  // Reference model
  // ===========================================================================

  reg [9:0]  shadow [0:31];
  reg [9:0]  active [0:31];
  reg [31:0] pending_mark;
  reg [31:0] active_mark;
  reg [31:0] parity_done [0:1];
  integer    drain_band;
  integer    drain_last;

  // The last 32 beats, newest at index 0
  reg [9:0]  history_addr [0:31];
  reg        history_good [0:31];
  reg        history_start [0:31];

  integer errors = 0;
  integer cycle = 0;
  integer beats_checked = 0;
  integer reads_checked = 0;
  integer drops = 0;
  integer half_drops = 0;
  integer merges = 0;
  integer second_passes = 0;
  integer drain_checks = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("[%0d] error: %s", cycle, message);
  endtask

  task automatic model_reset;
    for (int band = 0; band < 32; band = band + 1) begin
      shadow[band] = {8'h10, 1'b0, 1'b1};
      active[band] = {8'h10, 1'b0, 1'b1};
      history_addr[band]  = 10'd0;
      history_good[band]  = 1'b0;
      history_start[band] = 1'b0;
    end
    pending_mark   = 32'd0;
    active_mark    = 32'hFFFF_FFFF;
    parity_done[0] = 32'd0;
    parity_done[1] = 32'd0;
    drain_band     = 0;
    drain_last     = -1;
  endtask

  function automatic bit complete_pass;
    complete_pass = 1'b1;
    for (int age = 0; age < 32; age = age + 1) begin
      if (history_addr[age] != history_addr[0] - 10'(age) || !history_good[age])
        complete_pass = 1'b0;
      if (history_start[age] && age != 31)
        complete_pass = 1'b0;
    end
    if (history_addr[0][4:0] != 5'd31)
      complete_pass = 1'b0;
  endfunction

  // ===========================================================================
  // Checks at every rising edge
  // ===========================================================================

  always @(posedge clk) begin : check
    reg        start;
    reg [4:0]  band;
    reg [9:0]  settings;
    reg        clear;
    reg [31:0] expected_marks;
    reg [9:0]  read_settings;

    if (rst_n) begin
      cycle = cycle + 1;
      start = beat_valid && beat_start;
      band  = beat_addr[9:5];

      expected_marks = pending_mark | active_mark;
      if (drain_last >= cycle) begin
        expected_marks[drain_band] = 1'b1;
        drain_checks = drain_checks + 1;
      end
      if (marks !== expected_marks)
        fail($sformatf("marks %h, expected %h", marks, expected_marks));

      read_settings = shadow[band_read_select];
      reads_checked = reads_checked + 1;
      if (band_rdata !== {read_settings[9:2], 6'd0, read_settings[1:0]})
        fail($sformatf("band %0d reads %h", band_read_select, band_rdata));

      if (beat_valid) begin
        settings = start ? shadow[0] : active[band];
        clear    = start ? (active_mark[0] | pending_mark[0]) : active_mark[band];
        beats_checked = beats_checked + 1;
        if ({beat_step, beat_freeze, beat_enable} !== settings)
          fail($sformatf("beat %0d settings %h, expected %h", beat_addr, {beat_step, beat_freeze, beat_enable}, settings));
        if (beat_clear !== clear)
          fail($sformatf("beat %0d clear %b, expected %b", beat_addr, beat_clear, clear));

        for (int age = 31; age > 0; age = age - 1) begin
          history_addr[age]  = history_addr[age - 1];
          history_good[age]  = history_good[age - 1];
          history_start[age] = history_start[age - 1];
        end
        history_addr[0]  = beat_addr;
        history_good[0]  = beat_matched && settings[0];
        history_start[0] = start;
      end

      // State after this edge
      if (start) begin
        for (int n = 0; n < 32; n = n + 1)
          active[n] = shadow[n];
        if ((active_mark & pending_mark) != 32'd0)
          merges = merges + 1;
        parity_done[0] = parity_done[0] & ~pending_mark;
        parity_done[1] = parity_done[1] & ~pending_mark;
        active_mark  = active_mark | pending_mark;
        pending_mark = 32'd0;
      end

      if (beat_valid && !start && active_mark[band] && complete_pass()) begin
        if (UPDATE_LANES == 2 || parity_done[!beat_parity][band]) begin
          active_mark[band]             = 1'b0;
          parity_done[0][band]          = 1'b0;
          parity_done[1][band]          = 1'b0;
          drain_band                    = int'(band);
          drain_last                    = cycle + DRAIN;
          drops = drops + 1;
          if (pending_mark[band])
            second_passes = second_passes + 1;
        end else begin
          parity_done[beat_parity][band] = 1'b1;
          half_drops = half_drops + 1;
        end
      end

      if (clear_write)
        pending_mark = pending_mark | clear_wdata;
      if (band_write)
        shadow[band_select] = {band_wdata[15:8], band_wdata[1:0]};
    end
  end

  // ===========================================================================
  // Stimulus, driven at the falling edge
  // ===========================================================================

  reg symbol_parity = 1'b1;

  task automatic idle_inputs;
    beat_valid   = 1'b0;
    beat_start   = 1'b0;
    beat_matched = 1'b0;
    band_write   = 1'b0;
    clear_write  = 1'b0;
  endtask

  // Register traffic lands in random cycles, beside the beats
  task automatic register_traffic(input integer band_percent, input integer clear_percent);
    band_write  = 1'b0;
    clear_write = 1'b0;
    band_read_select = 5'($urandom);
    if (($urandom % 1000) < band_percent) begin
      band_write  = 1'b1;
      band_select = 5'($urandom);
      band_wdata  = 16'($urandom);
      if ($urandom % 4 != 0)
        band_wdata[0] = 1'b1;
    end
    if (($urandom % 1000) < clear_percent) begin
      clear_write = 1'b1;
      clear_wdata = $urandom & $urandom & $urandom;
    end
  endtask

  task automatic send_beat(input reg start, input reg [9:0] addr, input reg matched);
    if (start)
      symbol_parity = ~symbol_parity;
    beat_valid   = 1'b1;
    beat_start   = start;
    beat_addr    = addr;
    beat_matched = matched;
    beat_parity  = symbol_parity;
    @(negedge clk);
    beat_valid   = 1'b0;
    beat_start   = 1'b0;
  endtask

  // One symbol of the given length, with gaps, unmatched beats and skips
  task automatic send_symbol(input integer length, input integer unmatched_per_mille, input integer skip_per_mille,
                             input integer band_per_mille, input integer clear_per_mille);
    reg [9:0] addr;
    addr = 10'd0;
    for (int beat = 0; beat < length; beat = beat + 1) begin
      register_traffic(band_per_mille, clear_per_mille);
      if ($urandom % 16 == 0) begin
        @(negedge clk);
        register_traffic(band_per_mille, clear_per_mille);
      end
      send_beat(beat == 0, addr, ($urandom % 1000) >= unmatched_per_mille);
      if (beat != 0 && ($urandom % 1000) < skip_per_mille)
        addr = addr + 10'd2;
      else
        addr = addr + 10'd1;
      if (addr == 10'd0)
        break;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  integer length;

  initial begin
    idle_inputs();
    band_select      = 5'd0;
    band_wdata       = 16'd0;
    band_read_select = 5'd0;
    clear_wdata      = 32'd0;
    beat_addr        = 10'd0;
    beat_parity      = 1'b0;
    model_reset();

    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Clean symbols clear every band
    repeat (2) send_symbol(1024, 0, 0, 0, 0);
    repeat (40) @(negedge clk);
    if (marks !== 32'd0)
      fail($sformatf("marks %h after two clean symbols", marks));

    // A CLEAR write during a running clear pass adds a second pass
    clear_wdata = 32'h0000_0010;
    clear_write = 1'b1;
    @(negedge clk);
    idle_inputs();
    for (int beat = 0; beat < 1024; beat = beat + 1) begin
      if (beat == 140) begin
        clear_wdata = 32'h0000_0010;
        clear_write = 1'b1;
      end
      send_beat(beat == 0, 10'(beat), 1'b1);
      clear_write = 1'b0;
    end
    repeat (2 * UPDATE_LANES) send_symbol(1024, 0, 0, 0, 0);
    repeat (40) @(negedge clk);
    if (marks !== 32'd0)
      fail($sformatf("marks %h after the second clear pass", marks));

    // Random symbols, full and short, with register traffic
    for (int symbol = 0; symbol < SYMBOLS; symbol = symbol + 1) begin
      case ($urandom % 4)
        0:       length = 1024;
        1:       length = 1 + $urandom % 1024;
        2:       length = 1 + $urandom % 80;
        default: length = 1024;
      endcase
      send_symbol(length, ($urandom % 2) * 3, ($urandom % 4 == 0) ? 2 : 0, 6, 2);
      repeat ($urandom % 8) begin
        register_traffic(30, 10);
        @(negedge clk);
      end
      idle_inputs();
      if (symbol == SYMBOLS / 2) begin
        // Core reset in the middle of the run
        rst_n = 1'b0;
        model_reset();
        symbol_parity = 1'b1;
        repeat (12) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        if (marks !== 32'hFFFF_FFFF || band_rdata !== 16'h1001)
          fail("reset values wrong after a core reset");
      end
    end
    repeat (40) @(negedge clk);

    $display("lanes %0d: beats %0d, drops %0d, half drops %0d, merges %0d, second passes %0d, drain checks %0d",
             UPDATE_LANES, beats_checked, drops, half_drops, merges, second_passes, drain_checks);
    if (beats_checked < 100000 || drops < 200 || drain_checks < 2000 || merges < 3 || second_passes < 1)
      fail("too little covered");
    if (UPDATE_LANES == 1 && half_drops < 200)
      fail("too few single-parity passes");
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
