// =============================================================================
// tb_sic_state_banks.sv -- unit testbench of the SRAM banks
// =============================================================================

`timescale 1ns/1ps

module tb_sic_state_banks;

  localparam real PERIOD = 13.333;
  localparam      RANDOM_CYCLES = 40000;

  reg clk = 1'b0;
  reg rst_n = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  reg         weight_read;
  reg  [9:0]  weight_read_addr;
  reg         norm_read;
  reg  [9:0]  norm_read_addr;
  reg         write_even;
  reg  [9:0]  write_even_addr;
  reg         write_even_weight;
  reg  [31:0] write_even_weight_data;
  reg  [31:0] write_even_norm_data;
  reg         write_odd;
  reg  [9:0]  write_odd_addr;
  reg         write_odd_weight;
  reg  [31:0] write_odd_weight_data;
  reg  [31:0] write_odd_norm_data;
  reg         readback_start;
  reg  [10:0] readback_bin;
  reg         readback_select;
  wire [31:0] weight_even;
  wire [31:0] weight_odd;
  wire [31:0] norm_even;
  wire [31:0] norm_odd;
  wire        readback_done;
  wire [31:0] readback_data;

  sic_state_banks u_dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .weight_read            (weight_read),
    .weight_read_addr       (weight_read_addr),
    .weight_even            (weight_even),
    .weight_odd             (weight_odd),
    .norm_read              (norm_read),
    .norm_read_addr         (norm_read_addr),
    .norm_even              (norm_even),
    .norm_odd               (norm_odd),
    .write_even             (write_even),
    .write_even_addr        (write_even_addr),
    .write_even_weight      (write_even_weight),
    .write_even_weight_data (write_even_weight_data),
    .write_even_norm_data   (write_even_norm_data),
    .write_odd              (write_odd),
    .write_odd_addr         (write_odd_addr),
    .write_odd_weight       (write_odd_weight),
    .write_odd_weight_data  (write_odd_weight_data),
    .write_odd_norm_data    (write_odd_norm_data),
    .readback_start         (readback_start),
    .readback_bin           (readback_bin),
    .readback_select        (readback_select),
    .readback_done          (readback_done),
    .readback_data          (readback_data)
  );

  // ===========================================================================
  // Reference memory
  // ===========================================================================

  // Word w of kind k (0 weight, 1 normalizer) and parity p is entry
  // {k, p, w}, with the beat address as w. It holds every write requested two
  // or more cycles ago, which is what a port 1 read issued now returns.
  reg [31:0] landed [0:4095];
  reg        known  [0:4095];

  integer errors = 0;
  integer cycle  = 0;
  integer checks = 0;

  function automatic integer entry(input integer kind, input integer parity, input logic [9:0] addr);
    entry = kind * 2048 + parity * 1024 + int'(addr);
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("[%0d] error: %s", cycle, message);
  endtask

  // ===========================================================================
  // Reference bookkeeping
  // ===========================================================================

  // Writes requested in the cycle before, one per parity
  reg        last_write [0:1];
  reg [9:0]  last_addr [0:1];
  reg        last_weight [0:1];
  reg [31:0] last_weight_data [0:1];
  reg [31:0] last_norm_data [0:1];

  // Expected read data, two cycles deep
  reg        expect_weight [0:1];
  reg        expect_norm [0:1];
  reg [31:0] expect_weight_even [0:1];
  reg [31:0] expect_weight_odd [0:1];
  reg [31:0] expect_norm_even [0:1];
  reg [31:0] expect_norm_odd [0:1];
  reg        expect_known [0:1];

  integer    readback_entry = -1;
  integer    readback_age = 0;
  integer    readback_max_age = 0;
  integer    readback_count = 0;
  integer    readback_cancelled = 0;
  reg [31:0] readback_candidates [$];

  function automatic bit entry_known(input integer kind, input reg [9:0] addr);
    entry_known = known[entry(kind, 0, addr)] && known[entry(kind, 1, addr)];
  endfunction

  // A readback may return any value that its word held between the request
  // and done, so every write to the word in that time is a candidate.
  task automatic add_candidate(input integer parity, input reg write, input reg [9:0] addr,
                               input reg weight, input reg [31:0] weight_data, input reg [31:0] norm_data);
    if (readback_entry >= 0 && write && parity == (readback_entry / 1024) % 2 && addr == 10'(readback_entry % 1024)) begin
      if (readback_entry / 2048 == 1)
        readback_candidates.push_back(norm_data);
      else if (weight)
        readback_candidates.push_back(weight_data);
    end
  endtask

  // ===========================================================================
  // Checks at every rising edge
  // ===========================================================================

  integer parity;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle = cycle + 1;

      // Reads issued two cycles ago
      if (expect_weight[1] && expect_known[1]) begin
        checks = checks + 1;
        if (weight_even !== expect_weight_even[1])
          fail($sformatf("weight_even %h, expected %h", weight_even, expect_weight_even[1]));
        if (weight_odd !== expect_weight_odd[1])
          fail($sformatf("weight_odd %h, expected %h", weight_odd, expect_weight_odd[1]));
      end
      if (expect_norm[1] && expect_known[1]) begin
        checks = checks + 1;
        if (norm_even !== expect_norm_even[1])
          fail($sformatf("norm_even %h, expected %h", norm_even, expect_norm_even[1]));
        if (norm_odd !== expect_norm_odd[1])
          fail($sformatf("norm_odd %h, expected %h", norm_odd, expect_norm_odd[1]));
      end

      // Readback completion. A done in the cycle of a new request belongs to
      // the request it replaces and is ignored, as the register bridge does.
      if (readback_done && readback_start) begin
        readback_age = readback_age + 1;
      end else if (readback_done) begin
        if (readback_entry < 0) begin
          fail("readback done without a request");
        end else begin
          if (!(readback_data inside {readback_candidates}))
            fail($sformatf("readback of entry %0d gave %h, not a value it held", readback_entry, readback_data));
          readback_count = readback_count + 1;
          if (readback_age > readback_max_age)
            readback_max_age = readback_age;
          readback_entry = -1;
        end
      end else if (readback_entry >= 0) begin
        readback_age = readback_age + 1;
        if (readback_age > 3000) begin
          fail("readback never completed");
          readback_entry = -1;
        end
      end

      // Reads issued in this cycle see the writes of two or more cycles ago
      expect_weight[1]      = expect_weight[0];
      expect_norm[1]        = expect_norm[0];
      expect_weight_even[1] = expect_weight_even[0];
      expect_weight_odd[1]  = expect_weight_odd[0];
      expect_norm_even[1]   = expect_norm_even[0];
      expect_norm_odd[1]    = expect_norm_odd[0];
      expect_known[1]       = expect_known[0];
      expect_weight[0]      = weight_read;
      expect_norm[0]        = norm_read;
      expect_weight_even[0] = landed[entry(0, 0, weight_read_addr)];
      expect_weight_odd[0]  = landed[entry(0, 1, weight_read_addr)];
      expect_norm_even[0]   = landed[entry(1, 0, norm_read_addr)];
      expect_norm_odd[0]    = landed[entry(1, 1, norm_read_addr)];
      expect_known[0]       = (!weight_read || entry_known(0, weight_read_addr)) && (!norm_read || entry_known(1, norm_read_addr));

      // Writes of the cycle before land
      for (parity = 0; parity < 2; parity = parity + 1) begin
        if (last_write[parity]) begin
          if (last_weight[parity]) begin
            landed[entry(0, parity, last_addr[parity])] = last_weight_data[parity];
            known[entry(0, parity, last_addr[parity])]  = 1'b1;
          end
          landed[entry(1, parity, last_addr[parity])] = last_norm_data[parity];
          known[entry(1, parity, last_addr[parity])]  = 1'b1;
        end
      end

      add_candidate(0, write_even, write_even_addr, write_even_weight, write_even_weight_data, write_even_norm_data);
      add_candidate(1, write_odd, write_odd_addr, write_odd_weight, write_odd_weight_data, write_odd_norm_data);

      last_write[0]       = write_even;
      last_addr[0]        = write_even_addr;
      last_weight[0]      = write_even_weight;
      last_weight_data[0] = write_even_weight_data;
      last_norm_data[0]   = write_even_norm_data;
      last_write[1]       = write_odd;
      last_addr[1]        = write_odd_addr;
      last_weight[1]      = write_odd_weight;
      last_weight_data[1] = write_odd_weight_data;
      last_norm_data[1]   = write_odd_norm_data;
    end
  end

  // ===========================================================================
  // Stimulus, driven at the falling edge
  // ===========================================================================

  task automatic idle_inputs;
    weight_read    = 1'b0;
    norm_read      = 1'b0;
    write_even     = 1'b0;
    write_odd      = 1'b0;
    readback_start = 1'b0;
  endtask

  task automatic start_readback(input integer select, input integer bin);
    readback_start  = 1'b1;
    readback_select = select[0];
    readback_bin    = bin[10:0];
    readback_entry  = entry(select, bin % 2, 10'(bin / 2));
    readback_age    = 0;
    readback_candidates.delete();
    readback_candidates.push_back(landed[readback_entry]);
    add_candidate(0, last_write[0], last_addr[0], last_weight[0], last_weight_data[0], last_norm_data[0]);
    add_candidate(1, last_write[1], last_addr[1], last_weight[1], last_weight_data[1], last_norm_data[1]);
  endtask

  task automatic write_word(input integer parity, input logic [9:0] addr, input reg weight,
                            input reg [31:0] weight_data, input reg [31:0] norm_data);
    if (parity == 0) begin
      write_even             = 1'b1;
      write_even_addr        = addr;
      write_even_weight      = weight;
      write_even_weight_data = weight_data;
      write_even_norm_data   = norm_data;
    end else begin
      write_odd              = 1'b1;
      write_odd_addr         = addr;
      write_odd_weight       = weight;
      write_odd_weight_data  = weight_data;
      write_odd_norm_data    = norm_data;
    end
  endtask

  // A read never takes a word written in the cycle before, which the design
  // asserts against.
  function automatic bit read_collides(input integer kind, input reg [9:0] addr);
    read_collides = 1'b0;
    for (int side = 0; side < 2; side = side + 1)
      if (write_requested[side] && write_requested_addr[side] == addr && (kind == 1 || write_requested_weight[side]))
        read_collides = 1'b1;
  endfunction

  reg       write_requested [0:1];
  reg [9:0] write_requested_addr [0:1];
  reg       write_requested_weight [0:1];

  task automatic random_cycle(input integer read_percent, input integer write_percent,
                              input integer readback_every, input integer busy_parity, input integer busy_half);
    reg [9:0] addr;
    write_requested[0]        = write_even;
    write_requested_addr[0]   = write_even_addr;
    write_requested_weight[0] = write_even_weight;
    write_requested[1]        = write_odd;
    write_requested_addr[1]   = write_odd_addr;
    write_requested_weight[1] = write_odd_weight;

    idle_inputs();
    for (int side = 0; side < 2; side = side + 1) begin
      addr = 10'($urandom);
      if (busy_half >= 0) begin
        addr[9] = busy_half[0];
        if (side == busy_parity)
          write_word(side, addr, 1'b1, $urandom, $urandom);
      end else if (($urandom % 100) < write_percent) begin
        write_word(side, addr, $urandom % 4 != 0, $urandom, $urandom);
      end
    end

    addr = 10'($urandom);
    while (read_collides(0, addr))
      addr = 10'($urandom);
    weight_read      = ($urandom % 100) < read_percent;
    weight_read_addr = addr;
    addr = 10'($urandom);
    while (read_collides(1, addr))
      addr = 10'($urandom);
    norm_read      = ($urandom % 100) < read_percent;
    norm_read_addr = addr;

    if (readback_every > 0 && ($urandom % readback_every) == 0 && (readback_entry < 0 || $urandom % 3 == 0)) begin
      if (readback_entry >= 0)
        readback_cancelled = readback_cancelled + 1;
      start_readback($urandom % 2, $urandom % 2048);
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  integer k;
  integer wait_cycles;
  integer idle_bins [0:3] = '{2, 515, 1100, 2047};

  initial begin
    idle_inputs();
    readback_select  = 1'b0;
    readback_bin     = 11'd0;
    weight_read_addr = 10'd0;
    norm_read_addr   = 10'd0;
    for (k = 0; k < 4096; k = k + 1)
      known[k] = 1'b0;
    for (k = 0; k < 2; k = k + 1) begin
      last_write[k]    = 1'b0;
      expect_weight[k] = 1'b0;
      expect_norm[k]   = 1'b0;
    end

    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Fill every word of both kinds
    for (k = 0; k < 1024; k = k + 1) begin
      idle_inputs();
      write_word(0, k[9:0], 1'b1, $urandom, $urandom);
      write_word(1, k[9:0], 1'b1, $urandom, $urandom);
      @(negedge clk);
    end
    idle_inputs();
    repeat (3) @(negedge clk);

    // Write in cycle n: a read in cycle n sees the old word, one in n + 2 the new
    write_word(0, 700, 1'b1, 32'h1234_5678, 32'h9ABC_DEF0);
    weight_read      = 1'b1;
    weight_read_addr = 10'd700;
    @(negedge clk);
    idle_inputs();
    @(negedge clk);
    weight_read      = 1'b1;
    weight_read_addr = 10'd700;
    norm_read        = 1'b1;
    norm_read_addr   = 10'd700;
    @(negedge clk);
    idle_inputs();
    @(negedge clk);
    if (weight_even !== 32'h1234_5678 || norm_even !== 32'h9ABC_DEF0)
      fail($sformatf("read two cycles after its write gave %h %h", weight_even, norm_even));

    // Weight flag clear: only the normalizer word is written
    write_word(1, 5, 1'b0, 32'hFFFF_FFFF, 32'h0BAD_CAFE);
    @(negedge clk);
    idle_inputs();
    @(negedge clk);
    weight_read      = 1'b1;
    weight_read_addr = 10'd5;
    norm_read        = 1'b1;
    norm_read_addr   = 10'd5;
    @(negedge clk);
    idle_inputs();
    @(negedge clk);
    if (weight_odd === 32'hFFFF_FFFF || norm_odd !== 32'h0BAD_CAFE)
      fail($sformatf("normalizer-only write gave %h %h", weight_odd, norm_odd));
    repeat (3) @(negedge clk);

    // Readback of an idle macro is done in the fifth cycle after its request
    for (k = 0; k < 8; k = k + 1) begin
      start_readback(k / 4, idle_bins[k % 4]);
      @(negedge clk);
      idle_inputs();
      repeat (3) @(negedge clk);
      if (readback_done)
        fail("idle readback done early");
      @(negedge clk);
      if (!readback_done)
        fail("idle readback not done in its fifth cycle");
      @(negedge clk);
      if (readback_done || readback_entry >= 0)
        fail("idle readback done twice or never");
    end

    // Readback waits while its macro is written in every cycle
    start_readback(0, 1025);
    repeat (60) begin
      @(negedge clk);
      random_cycle(0, 0, 0, 1, 1);
    end
    if (readback_entry < 0)
      fail("readback went through a written macro");
    @(negedge clk);
    idle_inputs();
    wait_cycles = 0;
    while (readback_entry >= 0 && wait_cycles < 10) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (readback_entry >= 0 || wait_cycles > 5)
      fail($sformatf("blocked readback took %0d cycles after the writes stopped", wait_cycles));

    // Random traffic with readback and cancelled readbacks
    repeat (RANDOM_CYCLES) begin
      random_cycle(70, 60, 40, -1, -1);
      @(negedge clk);
    end
    idle_inputs();
    repeat (20) @(negedge clk);

    // Optional: a read one cycle after a write of the same word must trip
    // the design's assertion and stop the run.
    if ($test$plusargs("collide")) begin
      write_word(0, 9, 1'b1, 32'd0, 32'd0);
      @(negedge clk);
      idle_inputs();
      weight_read      = 1'b1;
      weight_read_addr = 10'd9;
      @(negedge clk);
      idle_inputs();
      repeat (3) @(negedge clk);
      fail("collision not caught by the design");
    end

    $display("reads checked %0d, readbacks %0d (cancelled %0d, longest %0d cycles)",
             checks, readback_count, readback_cancelled, readback_max_age);
    if (checks < 20000 || readback_count < 500)
      fail("too little traffic checked");
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
