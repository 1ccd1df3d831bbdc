// =============================================================================
// oolong_sic_tb.sv -- self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

`include "oolong_sic_stimulus.svh"

module oolong_sic_tb;

  import sic_model_pkg::*;

  // ===========================================================================
  // Register map and sizes
  // ===========================================================================

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_TIMEOUT     = 8'h02;
  localparam logic [7:0] REG_FLOOR       = 8'h03;
  localparam logic [7:0] REG_STATUS      = 8'h04;
  localparam logic [7:0] REG_MAIN_ERRORS = 8'h05;
  localparam logic [7:0] REG_REF_ERRORS  = 8'h06;
  localparam logic [7:0] REG_TIMEOUTS    = 8'h07;
  localparam logic [7:0] REG_REF_DROPS   = 8'h08;
  localparam logic [7:0] REG_CLEAR       = 8'h09;
  localparam logic [7:0] REG_RB_ADDR     = 8'h0A;
  localparam logic [7:0] REG_RB_DATA     = 8'h0B;
  localparam logic [7:0] REG_SYMBOLS     = 8'h0C;
  localparam logic [7:0] REG_BAND        = 8'h20;

  localparam int  SYMBOL_BEATS    = 1024;
  localparam int  BAND_BEATS      = 32;
  localparam int  DEFAULT_TIMEOUT = 256;
  localparam real REG_PERIOD_NS   = 40.0;
  localparam real REG_PHASE_NS    = 3.1;
  localparam real RESET_MIN_NS    = 160.0;
  localparam real WATCHDOG_NS     = 4.0e6;
  localparam int  STALL_LIMIT     = 6000;
  localparam int  REG_LIMIT       = 400;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real     period_ns = 13.333;
  bit      clocks_on;
  logic    clk       = 1'b0;
  logic    reg_clk   = 1'b0;
  logic    rst_n     = 1'b0;
  logic    reg_rst_n = 1'b0;
  realtime clk_edge_time;
  realtime reg_edge_time;

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(clk) clk_edge_time = $realtime;
  always @(reg_clk) reg_edge_time = $realtime;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic [63:0] main_tdata  = '0;
  logic [11:0] main_tuser  = '0;
  logic        main_tvalid = 1'b0;
  wire         main_tready;
  logic [63:0] ref_tdata   = '0;
  logic [11:0] ref_tuser   = '0;
  logic        ref_tvalid  = 1'b0;
  wire         ref_tready;
  wire  [63:0] out_tdata;
  wire  [11:0] out_tuser;
  wire         out_tvalid;
  logic        out_tready  = 1'b1;
  logic        reg_req     = 1'b0;
  logic        reg_write   = 1'b0;
  logic [7:0]  reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  oolong_sic dut (
    .clk                (clk),
    .reg_clk            (reg_clk),
    .rst_n              (rst_n),
    .reg_rst_n          (reg_rst_n),
    .s_axis_main_tdata  (main_tdata),
    .s_axis_main_tuser  (main_tuser),
    .s_axis_main_tvalid (main_tvalid),
    .s_axis_main_tready (main_tready),
    .s_axis_ref_tdata   (ref_tdata),
    .s_axis_ref_tuser   (ref_tuser),
    .s_axis_ref_tvalid  (ref_tvalid),
    .s_axis_ref_tready  (ref_tready),
    .m_axis_out_tdata   (out_tdata),
    .m_axis_out_tuser   (out_tuser),
    .m_axis_out_tvalid  (out_tvalid),
    .m_axis_out_tready  (out_tready),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  typedef struct {
    logic [11:0] tuser;
    logic [63:0] tdata;
    longint      cycle;
    longint      ready_idle;
  } seen_t;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_PATTERN} ready_mode_t;

  sic_model model;
  string    test_name = "workload";
  int       seed;
  int       errors;
  bit       checks_on;
  longint   cycle = 0;

  // stimulus and transfers
  seen_t  seen_queue[$];
  int     main_gap_left;
  int     ref_gap_left;
  bit     main_loaded;
  bit     ref_loaded;
  int     main_sent_total;
  int     ref_sent_total;

  // per core reset: main_seq and ref_seq numbering of the model
  int     main_pushed;
  int     ref_pushed;
  int     outputs_seen;
  int     expect_popped;
  longint main_in_cycle[$];
  longint ref_in_cycle[$];
  int     main_tag[$];
  bit     main_is_start[$];
  longint out_cycle[$];
  int     core_resets;

  // whole run
  int     beats_checked;
  int     beats_matched;
  int     latency_max = -1;
  int     tag_total[int];
  int     tag_matched[int];
  int     register_reads;
  int     readbacks;
  int     beats_lost;
  int     saturated_bins;
  longint last_activity_cycle;

  // matcher timing against the model
  int     timeout_cycles = DEFAULT_TIMEOUT;
  longint model_base_cycle;
  longint out_ready_idle = -1;
  longint out_last_cycle = -1;
  beat_t  main_arrival;
  beat_t  ref_arrival;

  // output ready shaping
  ready_mode_t ready_mode = READY_ALWAYS;
  int          ready_percent = 100;
  string       ready_pattern = "1";
  int          ready_index;
  int          stall_left;

  // port observations
  bit     reset_since_hold = 1'b1;
  bit     held_valid;
  logic [63:0] held_data;
  logic [11:0] held_user;
  int     posedges_since_release;
  int     main_hold;
  int     ref_hold;
  int     main_hold_max;
  int     ref_hold_max;
  int     out_stall_cycles;
  int     out_stall_max;
  int     out_stall_run;

  // register master
  bit          reg_abort;
  realtime     reg_last_ack_time = -1.0;
  int          reg_request_outputs;
  int          reg_request_resets;
  logic [31:0] reg_request_snapshot;
  bit          reg_ack_previous;
  bit          readback_stale;

  // readback history under traffic
  bit          readback_tracking;
  int          readback_bin;
  bit          readback_select;
  logic [31:0] readback_values[$];
  int          readback_handled[$];

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (at %0.3f ns, cycle %0d)", test_name, message, $realtime, cycle);
    if (errors >= 10) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $fatal(1, "oolong_sic_tb: too many errors");
    end
  endfunction

  // A bench error means the stimulus broke its own rules, so the result of
  // the run cannot be trusted either way.
  function automatic void bench_error(string message);
    fail({"bench: ", message});
  endfunction

  function automatic void note(string message);
    $display("NOTE %s: %s", test_name, message);
  endfunction

  // ===========================================================================
  // Random numbers and stimulus data
  // ===========================================================================

  sic_stimulus stimulus;

  function automatic int random_range(int low, int high);
    return stimulus.range(low, high);
  endfunction

  function automatic bit random_percent(int percent);
    return stimulus.percent(percent);
  endfunction

  // Edits of queued beats, addressed by symbol tag and beat number
  function automatic int main_position(int tag, int beat);
    int position;
    position = stimulus.symbol_main_start[tag] + beat - main_sent_total;
    if (position <= 0 || position >= stimulus.main_queue.size())
      bench_error($sformatf("main beat %0d of symbol %0d is not editable", beat, tag));
    return position;
  endfunction

  function automatic int ref_position(int tag, int beat);
    int position;
    position = stimulus.symbol_ref_start[tag] + beat - ref_sent_total;
    if (position <= 0 || position >= stimulus.ref_queue.size())
      bench_error($sformatf("reference beat %0d of symbol %0d is not editable", beat, tag));
    return position;
  endfunction

  function automatic void edit_main(int tag, int beat, bit start, int index);
    int position;
    position = main_position(tag, beat);
    stimulus.main_queue[position].beat.start = start;
    stimulus.main_queue[position].beat.index = 11'(index);
  endfunction

  function automatic void edit_ref(int tag, int beat, bit start, int index);
    int position;
    position = ref_position(tag, beat);
    stimulus.ref_queue[position].beat.start = start;
    stimulus.ref_queue[position].beat.index = 11'(index);
  endfunction

  function automatic void set_ref_gap(int tag, int beat, int gap);
    stimulus.ref_queue[ref_position(tag, beat)].gap = gap;
  endfunction

  // ===========================================================================
  // Model bookkeeping
  // ===========================================================================

  function automatic int model_handled();
    return expect_popped + model.out.size();
  endfunction

  // ===========================================================================
  // Transfers
  // ===========================================================================

  function automatic void accept_main();
    stim_t item;
    item = stimulus.main_queue.pop_front();
    main_loaded = 1'b0;
    if ({item.beat.start, item.beat.index} !== main_tuser || item.beat.data !== main_tdata)
      bench_error("main source drove a beat other than its queue head");
    if (model == null) begin
      bench_error("main beat transferred before the model was built");
      return;
    end
    main_arrival = item.beat;

    main_in_cycle.push_back(cycle);
    main_tag.push_back(item.tag);
    main_is_start.push_back(item.beat.start && item.beat.index == 0);
    main_pushed++;
    main_sent_total++;
    last_activity_cycle = cycle;
  endfunction

  function automatic void accept_ref();
    stim_t item;
    item = stimulus.ref_queue.pop_front();
    ref_loaded = 1'b0;
    if ({item.beat.start, item.beat.index} !== ref_tuser || item.beat.data !== ref_tdata)
      bench_error("reference source drove a beat other than its queue head");
    if (model == null) begin
      bench_error("reference beat transferred before the model was built");
      return;
    end
    ref_arrival = item.beat;

    ref_in_cycle.push_back(cycle);
    ref_pushed++;
    ref_sent_total++;
    last_activity_cycle = cycle;
  endfunction

  function automatic void accept_output();
    seen_t item;
    item.tuser = out_tuser;
    item.tdata = out_tdata;
    item.cycle      = cycle;
    item.ready_idle = out_ready_idle;
    seen_queue.push_back(item);
    out_cycle.push_back(cycle);
    outputs_seen++;
    last_activity_cycle = cycle;
    if (outputs_seen > main_pushed)
      fail($sformatf("output beat %0d (tuser %03h) with only %0d main beats in since reset",
                     outputs_seen - 1, out_tuser, main_pushed));
  endfunction

  // ===========================================================================
  // Output comparison
  // ===========================================================================

  function automatic string beat_text(logic [11:0] tuser, logic [63:0] tdata);
    return $sformatf("tuser %03h tdata %016h", tuser, tdata);
  endfunction

  function automatic void check_beat(seen_t seen, expect_t want);
    int     number;
    int     tag;
    longint later_in;
    int     latency;
    longint earliest;
    number = expect_popped;
    tag    = (want.main_seq >= 0 && want.main_seq < main_tag.size()) ? main_tag[want.main_seq] : -1;
    if (want.main_seq != number)
      fail($sformatf("model gave main beat %0d as output beat %0d", want.main_seq, number));

    if (seen.tuser !== {want.beat.start, want.beat.index} || seen.tdata !== want.beat.data)
      fail($sformatf("output beat %0d (symbol %0d, index %0d, %0s): expected %s, seen %s",
                     number, tag, want.beat.index, want.matched ? "matched" : "unmatched",
                     beat_text({want.beat.start, want.beat.index}, want.beat.data),
                     beat_text(seen.tuser, seen.tdata)));

    // The beat transfers at the first edge with TREADY high once it has had
    // OUTPUT_DELAY edges from the matcher and the beat before it has gone.
    earliest = model_base_cycle + want.leave_edge + OUTPUT_DELAY;
    if (out_last_cycle + 1 > earliest) earliest = out_last_cycle + 1;
    if (seen.cycle < earliest || seen.ready_idle >= earliest)
      fail($sformatf("output beat %0d transferred at cycle %0d, the model gives cycle %0d%s", number,
                     seen.cycle, earliest,
                     (seen.ready_idle >= earliest) ? $sformatf(" or the next ready one, %0d",
                                                                seen.ready_idle) : ""));
    out_last_cycle = seen.cycle;

    beats_checked++;
    for (int part = 0; part < 4; part++)
      if (want.beat.data[16 * part +: 16] == 16'h7FFF ||
          want.beat.data[16 * part +: 16] == 16'h8000)
        saturated_bins++;
    if (tag_total.exists(tag)) tag_total[tag]++;
    else tag_total[tag] = 1;
    if (!tag_matched.exists(tag)) tag_matched[tag] = 0;
    if (!want.matched) return;

    beats_matched++;
    tag_matched[tag]++;
    if (want.ref_seq < 0 || want.ref_seq >= ref_in_cycle.size()) begin
      fail($sformatf("model matched output beat %0d to reference beat %0d, never sent",
                     number, want.ref_seq));
      return;
    end
    later_in = main_in_cycle[want.main_seq];
    if (ref_in_cycle[want.ref_seq] > later_in) later_in = ref_in_cycle[want.ref_seq];
    latency = int'(seen.cycle - later_in);
    if (latency > latency_max) latency_max = latency;
  endfunction

  function automatic void compare_outputs();
    seen_t   seen;
    expect_t want;
    while (seen_queue.size() != 0 && model.out.size() != 0) begin
      seen = seen_queue.pop_front();
      want = model.out.pop_front();
      check_beat(seen, want);
      expect_popped++;
    end
  endfunction

  // ===========================================================================
  // Readback history
  // ===========================================================================

  function automatic logic [31:0] readback_expected(int bin, bit select);
    logic [31:0] marks;
    marks = model.reg_read(REG_CLEAR);
    if (marks[bin / 64]) return 32'd0;
    return model.stored_word(bin, select);
  endfunction

  function automatic void track_readback();
    logic [31:0] value;
    value = readback_expected(readback_bin, readback_select);
    if (value !== readback_values[readback_values.size() - 1]) begin
      readback_values.push_back(value);
      readback_handled.push_back(model_handled());
    end
  endfunction

  // ===========================================================================
  // Port checks
  // ===========================================================================

  task automatic check_ports();
    if (rst_n === 1'b0) begin
      posedges_since_release = 0;
      if (out_tvalid !== 1'b0) fail("m_axis_out_tvalid not low during core reset");
      if (main_tready !== 1'b0 || ref_tready !== 1'b0)
        fail("stream tready not low during core reset");
      return;
    end

    posedges_since_release++;
    if (posedges_since_release == 5 && (main_tready !== 1'b1 || ref_tready !== 1'b1))
      fail($sformatf("tready (main %b, reference %b) not high four cycles after core reset",
                     main_tready, ref_tready));
    if ($isunknown({out_tvalid, main_tready, ref_tready}))
      fail("unknown value on a stream handshake output");
    if (out_tvalid === 1'b1 && $isunknown({out_tuser, out_tdata}))
      fail($sformatf("unknown output beat while valid: %s", beat_text(out_tuser, out_tdata)));

    if (held_valid && !reset_since_hold) begin
      if (out_tvalid !== 1'b1)
        fail("m_axis_out_tvalid dropped before its beat transferred");
      else if (out_tdata !== held_data || out_tuser !== held_user)
        fail($sformatf("output beat changed before it transferred: held %s, now %s",
                       beat_text(held_user, held_data), beat_text(out_tuser, out_tdata)));
    end
  endtask

  // The edge and skid registers of each input are the model's, so TREADY
  // must follow them in every cycle.
  task automatic check_ready();
    if (main_tready !== model.main_ready() || ref_tready !== model.ref_ready())
      fail($sformatf("tready main %b reference %b, the model gives %b and %b", main_tready,
                     ref_tready, model.main_ready(), model.ref_ready()));
  endtask

  task automatic observe_ports();
    held_valid       = out_tvalid === 1'b1 && out_tready !== 1'b1;
    held_data        = out_tdata;
    held_user        = out_tuser;
    reset_since_hold = 1'b0;

    if (main_tvalid && main_tready !== 1'b1) main_hold++;
    else main_hold = 0;
    if (ref_tvalid && ref_tready !== 1'b1) ref_hold++;
    else ref_hold = 0;
    if (main_hold > main_hold_max) main_hold_max = main_hold;
    if (ref_hold > ref_hold_max) ref_hold_max = ref_hold;

    if (out_tvalid === 1'b1 && !out_tready) begin
      out_stall_cycles++;
      out_stall_run++;
      if (out_stall_run > out_stall_max) out_stall_max = out_stall_run;
    end else begin
      out_stall_run = 0;
    end
  endtask

  task automatic check_progress();
    if (main_hold > STALL_LIMIT || ref_hold > STALL_LIMIT) begin
      fail($sformatf("stream input held off for %0d cycles (main) and %0d (reference)",
                     main_hold, ref_hold));
      $fatal(1, "oolong_sic_tb: input stalled");
    end
    if (outputs_seen < main_pushed && cycle - last_activity_cycle > STALL_LIMIT) begin
      fail($sformatf("%0d main beats in flight and no transfer for %0d cycles",
                     main_pushed - outputs_seen, STALL_LIMIT));
      $fatal(1, "oolong_sic_tb: no progress");
    end
  endtask

  // ===========================================================================
  // Sources and sink
  // ===========================================================================

  task automatic drive_sources();
    if (!main_loaded && stimulus.main_queue.size() != 0) begin
      main_gap_left = stimulus.main_queue[0].gap;
      main_loaded   = 1'b1;
    end
    if (main_loaded && main_gap_left == 0) begin
      main_tvalid <= 1'b1;
      main_tdata  <= stimulus.main_queue[0].beat.data;
      main_tuser  <= {stimulus.main_queue[0].beat.start, stimulus.main_queue[0].beat.index};
    end else begin
      main_tvalid <= 1'b0;
      if (main_loaded) main_gap_left--;
    end

    if (!ref_loaded && stimulus.ref_queue.size() != 0) begin
      ref_gap_left = stimulus.ref_queue[0].gap;
      ref_loaded   = 1'b1;
    end
    if (ref_loaded && ref_gap_left == 0) begin
      ref_tvalid <= 1'b1;
      ref_tdata  <= stimulus.ref_queue[0].beat.data;
      ref_tuser  <= {stimulus.ref_queue[0].beat.start, stimulus.ref_queue[0].beat.index};
    end else begin
      ref_tvalid <= 1'b0;
      if (ref_loaded) ref_gap_left--;
    end
  endtask

  function automatic bit next_ready();
    bit ready;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    case (ready_mode)
      READY_RANDOM: ready = random_percent(ready_percent);
      READY_PATTERN: begin
        ready = ready_pattern[ready_index % ready_pattern.len()] == "1";
        ready_index++;
      end
      default: ready = 1'b1;
    endcase
    return ready;
  endfunction

  // ===========================================================================
  // Cycle process
  // ===========================================================================

  // Every per-cycle action runs here in a fixed order, so the model sees the
  // same sequence in every simulator. Scenario code acts at falling edges.
  bit main_fire;
  bit ref_fire;
  bit out_fire;

  always @(posedge clk) begin
    cycle     = cycle + 1;
    main_fire = checks_on && main_tvalid && main_tready === 1'b1;
    ref_fire  = checks_on && ref_tvalid && ref_tready === 1'b1;
    out_fire  = checks_on && out_tvalid === 1'b1 && out_tready;

    if (checks_on) check_ports();
    if (model != null && rst_n === 1'b1 && posedges_since_release > 4) check_ready();
    if (main_fire) accept_main();
    if (ref_fire) accept_ref();
    if (model != null) model.clock(main_fire, main_arrival, ref_fire, ref_arrival, out_fire);
    if (checks_on && out_tready && !out_fire) out_ready_idle = cycle;
    if (out_fire) accept_output();
    if (model != null) begin
      compare_outputs();
      if (readback_tracking) track_readback();
    end

    drive_sources();
    out_tready <= next_ready();
    observe_ports();
    if (checks_on) check_progress();
  end

  // ===========================================================================
  // Register port
  // ===========================================================================

  always @(posedge reg_clk) begin
    if (checks_on) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack === 1'b1 && reg_req !== 1'b1) fail("reg_ack with no request held");
      if (reg_ack === 1'b1 && reg_ack_previous) fail("reg_ack high for more than one cycle");
      if (reg_ack === 1'b1 && (rst_n !== 1'b1 || reg_rst_n !== 1'b1))
        fail("reg_ack during a reset");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %08h outside the reg_ack cycle", reg_rdata));
    end
    reg_ack_previous = reg_ack === 1'b1;
  end

  // One level-handshake transfer, served by its own process so that callers
  // stay small. A register reset aborts it, because the master belongs to
  // the register domain. A core reset does not.
  bit          master_busy;
  bit          master_write;
  logic [7:0]  master_addr;
  logic [31:0] master_wdata;
  logic [31:0] master_rdata;
  bit          master_acked;
  bit          master_model;

  // While set, the request stays high at reg_ack and the next transfer must
  // be started in that same step. It is cleared before the last transfer of
  // a chain. Dropping and raising reg_req in one step would race.
  bit          back_to_back;
  bit          request_kept;

  task automatic reg_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit acked);
    master_write = write;
    master_addr  = addr;
    master_wdata = wdata;
    master_model = 1'b0;
    master_busy  = 1'b1;
    wait (!master_busy);
    rdata = master_rdata;
    acked = master_acked;
  endtask

  // Kept in an always block, because some simulators run nonblocking
  // assignments in an initial block as blocking ones.
  always begin : register_master
    int waited;
    wait (master_busy);
    master_acked = 1'b0;
    master_rdata = '0;
    waited       = 0;
    if (!request_kept) @(posedge reg_clk);
    else if ($realtime != reg_last_ack_time) bench_error("kept request not followed at once");
    request_kept = 1'b0;
    while (reg_rst_n !== 1'b1) @(posedge reg_clk);

    reg_abort           = 1'b0;
    reg_req            <= 1'b1;
    reg_write          <= master_write;
    reg_addr           <= master_addr;
    reg_wdata          <= master_write ? master_wdata : 32'd0;
    reg_request_outputs = outputs_seen;
    reg_request_resets  = core_resets;
    if (model != null) reg_request_snapshot = model.reg_read(master_addr);

    forever begin
      @(posedge reg_clk);
      if (reg_abort) break;
      if (reg_ack === 1'b1) begin
        master_acked      = 1'b1;
        master_rdata      = reg_rdata;
        reg_last_ack_time = $realtime;
        if (back_to_back) request_kept = 1'b1;
        else reg_req <= 1'b0;
        if (master_model && master_write) model_write(master_addr, master_wdata);
        break;
      end
      waited++;
      if (waited > REG_LIMIT) begin
        fail($sformatf("register %s of 0x%02h not acknowledged in %0d cycles",
                       master_write ? "write" : "read", master_addr, REG_LIMIT));
        $fatal(1, "oolong_sic_tb: register port hung");
      end
    end
    master_busy = 1'b0;
  end

  // ===========================================================================
  // Traffic state
  // ===========================================================================

  function automatic bit sources_idle();
    return stimulus.main_queue.size() == 0 && stimulus.ref_queue.size() == 0 &&
           !main_tvalid && !ref_tvalid;
  endfunction

  // No main beat in flight and every output judged
  function automatic bit traffic_drained();
    return sources_idle() && outputs_seen == main_pushed && expect_popped == main_pushed &&
           seen_queue.size() == 0 && model.out.size() == 0;
  endfunction

  // Drained, with the update writes of the last beats landed
  function automatic bit bench_idle();
    return traffic_drained() && cycle - last_activity_cycle >= 32;
  endfunction

  // Idle, and no reference beat left to leave later
  function automatic bit bench_quiet();
    return bench_idle() && !model.reference_waiting();
  endfunction

  // ===========================================================================
  // Register access with the model
  // ===========================================================================

  function automatic bit is_band(logic [7:0] addr);
    return addr >= REG_BAND && addr < REG_BAND + 8'd32;
  endfunction

  function automatic bit acts_at_once(logic [7:0] addr);
    return addr == REG_CONTROL || addr == REG_TIMEOUT || addr == REG_FLOOR || addr == REG_STATUS;
  endfunction

  // Settings that wait for a start of symbol are placed before the next main
  // beat, provided no start of symbol can have passed while the write was in
  // flight.
  function automatic void model_write(logic [7:0] addr, logic [31:0] data);
    int first;
    if (traffic_drained()) begin
      if (acts_at_once(addr) && !bench_idle())
        bench_error($sformatf("register 0x%02h written before the last updates landed", addr));
      model.reg_write(addr, data);
    end else if (addr == REG_CLEAR || is_band(addr)) begin
      first = (reg_request_resets == core_resets) ? reg_request_outputs : 0;
      for (int seq = first; seq < main_pushed; seq++)
        if (main_is_start[seq])
          bench_error($sformatf("write of 0x%02h may have met the start of symbol at main beat %0d",
                                addr, seq));
      model.reg_write_at(main_pushed, addr, data);
    end else if (acts_at_once(addr)) begin
      bench_error($sformatf("register 0x%02h written while beats are in flight", addr));
    end else begin
      model.reg_write(addr, data);
    end

    if (addr == REG_RB_ADDR) readback_stale = !traffic_drained();
    if (addr == REG_TIMEOUT) timeout_cycles = (data[15:0] == 16'd0) ? 1 : int'(data[15:0]);
  endfunction

  task automatic csr_read(input logic [7:0] addr, output logic [31:0] data);
    bit acked;
    reg_transfer(1'b0, addr, 32'd0, data, acked);
    if (!acked) fail($sformatf("read of 0x%02h aborted", addr));
    register_reads++;
  endtask

  // A write that is acknowledged is applied to the model at once
  task automatic csr_write_try(input logic [7:0] addr, input logic [31:0] data,
                               output bit acked);
    master_write = 1'b1;
    master_addr  = addr;
    master_wdata = data;
    master_model = 1'b1;
    master_busy  = 1'b1;
    wait (!master_busy);
    acked = master_acked;
  endtask

  task automatic csr_write(input logic [7:0] addr, input logic [31:0] data);
    bit acked;
    csr_write_try(addr, data, acked);
    if (!acked) fail($sformatf("write of 0x%02h aborted", addr));
  endtask

  // Read and compare with the model as of the acknowledge. Counters, marks
  // and status move with traffic, so those need a quiet bench.
  task automatic csr_expect(input logic [7:0] addr, input string where);
    logic [31:0] seen;
    logic [31:0] want;
    csr_read(addr, seen);
    want = model.reg_read(addr);
    if (addr == REG_RB_DATA && readback_stale) return;
    if (seen !== want)
      fail($sformatf("%s: register 0x%02h reads %08h, model %08h", where, addr, seen, want));
  endtask

  // Read and compare with the model as of the request, for a register that
  // cannot change while the transfer crosses
  task automatic csr_expect_now(input logic [7:0] addr, input string where);
    logic [31:0] seen;
    csr_read(addr, seen);
    if (seen !== reg_request_snapshot)
      fail($sformatf("%s: register 0x%02h reads %08h, model %08h", where, addr, seen,
                     reg_request_snapshot));
  endtask

  task automatic compare_registers(input string where);
    logic [7:0] addresses[$];
    if (!bench_quiet()) bench_error({"registers compared while traffic moves: ", where});
    addresses = '{8'h0D, 8'h1F, 8'h40, 8'h7F, 8'hFF};
    for (int addr = 0; addr <= 12; addr++) addresses.push_back(8'(addr));
    for (int band = 0; band < 32; band++) addresses.push_back(REG_BAND + 8'(band));
    foreach (addresses[i]) csr_expect(addresses[i], where);
  endtask

  // ===========================================================================
  // Readback
  // ===========================================================================

  function automatic logic [31:0] readback_request(int bin, bit select);
    return (32'(select) << 16) | 32'(bin);
  endfunction

  task automatic readback_poll(input int bin, input bit select, input int limit_cycles,
                               output int polls, output longint waited);
    logic [31:0] status;
    longint      begin_cycle;
    begin_cycle = cycle;
    polls       = 0;
    do begin
      csr_read(REG_RB_ADDR, status);
      polls++;
    end while (status[31] !== 1'b1 && cycle - begin_cycle < limit_cycles);
    waited = cycle - begin_cycle;
    if (status[31] !== 1'b1)
      fail($sformatf("readback of bin %0d not done after %0d cycles", bin, waited));
    else if (status !== (32'h8000_0000 | readback_request(bin, select)))
      fail($sformatf("RB_ADDR reads %08h after readback of bin %0d select %0d",
                     status, bin, select));
  endtask

  // With no traffic the readback must be done by the first poll.
  task automatic readback_check(input int bin, input bit select);
    logic [31:0] value;
    logic [31:0] want;
    int          polls;
    longint      waited;
    if (!bench_quiet()) bench_error("idle readback while traffic moves");
    csr_write(REG_RB_ADDR, readback_request(bin, select));
    readback_poll(bin, select, 200, polls, waited);
    if (polls > 1)
      fail($sformatf("idle readback of bin %0d took %0d polls (%0d cycles)", bin, polls, waited));
    csr_read(REG_RB_DATA, value);
    want = model.reg_read(REG_RB_DATA);
    readbacks++;
    if (value !== want)
      fail($sformatf("readback of bin %0d %0s: expected %08h, seen %08h", bin,
                     select ? "normalizer" : "weight", want, value));
  endtask

  // Under traffic the word may be read before or after the bin's update, so
  // every value the model held between the request and DONE is accepted.
  task automatic readback_busy(input int bin, input bit select);
    logic [31:0] value;
    int          low;
    int          high;
    int          polls;
    longint      waited;
    bit          found;
    string       candidates;
    readback_bin      = bin;
    readback_select   = select;
    readback_values   = '{readback_expected(bin, select)};
    readback_handled  = '{model_handled()};
    readback_tracking = 1'b1;
    low = outputs_seen - 16;

    csr_write(REG_RB_ADDR, readback_request(bin, select));
    readback_poll(bin, select, SYMBOL_BEATS + 64, polls, waited);
    high = main_pushed;
    readback_tracking = 1'b0;
    csr_read(REG_RB_DATA, value);
    readbacks++;

    found      = 1'b0;
    candidates = "";
    foreach (readback_values[i]) begin
      if (readback_handled[i] > high) continue;
      if (i + 1 < readback_values.size() && readback_handled[i + 1] <= low) continue;
      candidates = {candidates, $sformatf(" %08h", readback_values[i])};
      if (value === readback_values[i]) found = 1'b1;
    end
    if (!found)
      fail($sformatf("readback of bin %0d %0s under traffic: seen %08h, expected one of%s",
                     bin, select ? "normalizer" : "weight", value, candidates));
  endtask

  task automatic readback_sample(input int extra[$]);
    int sample_bins[$];
    sample_bins = '{0, 1, 63, 64, 127, 1022, 1023, 1024, 1025, 2046, 2047};
    foreach (extra[i]) sample_bins.push_back(extra[i]);
    repeat (4) sample_bins.push_back(random_range(0, 2047));
    foreach (sample_bins[i]) begin
      readback_check(sample_bins[i], 1'b0);
      readback_check(sample_bins[i], 1'b1);
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Keeps asynchronous reset edges at least 1 ns away from every clock edge
  task automatic avoid_edges();
    realtime now;
    repeat (16) begin
      now = $realtime;
      if (now - clk_edge_time < 1.0 || clk_edge_time + period_ns / 2.0 - now < 1.0 ||
          now - reg_edge_time < 1.0 || reg_edge_time + REG_PERIOD_NS / 2.0 - now < 1.0)
        #1.3;
      else
        break;
    end
  endtask

  // Beats in flight are lost in a core reset, and every output already seen
  // must have been judged.
  function automatic void note_core_reset();
    compare_outputs();
    if (seen_queue.size() != 0)
      fail($sformatf("%0d output beats not judged before the core reset", seen_queue.size()));
    beats_lost += main_pushed - expect_popped;

    model.core_reset();
    core_resets++;
    seen_queue.delete();
    main_in_cycle.delete();
    ref_in_cycle.delete();
    main_tag.delete();
    main_is_start.delete();
    out_cycle.delete();
    main_pushed       = 0;
    ref_pushed        = 0;
    outputs_seen      = 0;
    expect_popped     = 0;
    out_last_cycle    = -1;
    timeout_cycles    = DEFAULT_TIMEOUT;
    readback_stale    = 1'b0;
    reset_since_hold  = 1'b1;
  endfunction

  task automatic assert_core_reset();
    avoid_edges();
    if (model != null) note_core_reset();
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    avoid_edges();
    rst_n = 1'b1;
  endtask

  task automatic assert_reg_reset();
    avoid_edges();
    reg_rst_n    = 1'b0;
    reg_abort    = 1'b1;
    reg_req      = 1'b0;
    request_kept = 1'b0;
  endtask

  task automatic release_reg_reset();
    avoid_edges();
    reg_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  task automatic reg_reset_pulse(input real length_ns);
    assert_reg_reset();
    #(length_ns);
    release_reg_reset();
  endtask

  // Both resets, the second asserted stagger_ns after the first and each
  // held for length_ns
  task automatic both_resets_pulse(input bit core_first, input real stagger_ns,
                                   input real length_ns);
    if (core_first) assert_core_reset();
    else assert_reg_reset();
    #(stagger_ns);
    if (core_first) assert_reg_reset();
    else assert_core_reset();
    #(length_ns - stagger_ns);
    if (core_first) release_core_reset();
    else release_reg_reset();
    #(stagger_ns);
    if (core_first) release_reg_reset();
    else release_core_reset();
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================

  task automatic power_up(input real reset_ns);
    logic [31:0] id;

    // A falling edge on both resets, so that every asynchronous reset acts
    // from a random start state even where its clock is gated
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #1;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(reset_ns);
    avoid_edges();
    reg_rst_n = 1'b1;
    rst_n     = 1'b1;
    checks_on = 1'b1;
    csr_read(REG_ID, id);
    if (id[31:16] !== 16'h051C || id[15:8] !== 8'h01 || (id[7:0] !== 8'd1 && id[7:0] !== 8'd2))
      fail($sformatf("ID reads %08h", id));
    model            = new((id[7:0] === 8'd1) ? 1 : 2);
    model_base_cycle = cycle;
    note($sformatf("ID %08h, UPDATE_LANES %0d, clk period %0.3f ns", id, model.update_lanes,
                   period_ns));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (!sources_idle()) @(negedge clk);
  endtask

  task automatic wait_main_beat(input int tag, input int beat);
    while (main_sent_total <= stimulus.symbol_main_start[tag] + beat) @(negedge clk);
  endtask

  task automatic wait_idle();
    longint begin_cycle;
    begin_cycle = cycle;
    wait_sent();
    while (!bench_quiet()) begin
      @(negedge clk);
      if (cycle - begin_cycle > 4 * STALL_LIMIT) begin
        fail("traffic did not drain");
        $fatal(1, "oolong_sic_tb: traffic did not drain");
      end
    end
  endtask

  // End of traffic: waiting beats must time out in the block as in the model.
  task automatic finish_traffic();
    wait_sent();
    ready_mode = READY_ALWAYS;
    stall_left = 0;
    while (cycle - last_activity_cycle < timeout_cycles + 100) @(negedge clk);
    compare_outputs();
    if (seen_queue.size() != 0)
      fail($sformatf("%0d output beats beyond those expected, first %s", seen_queue.size(),
                     beat_text(seen_queue[0].tuser, seen_queue[0].tdata)));
    if (model.out.size() != 0)
      fail($sformatf("%0d expected beats never left the block, first %s", model.out.size(),
                     beat_text({model.out[0].beat.start, model.out[0].beat.index},
                               model.out[0].beat.data)));
    if (model.main_in_flight() != 0)
      fail($sformatf("%0d main beats still held in the model", model.main_in_flight()));
    model.out.delete();
    seen_queue.delete();
    expect_popped = main_pushed;
    wait_cycles(32);
  endtask

  function automatic void expect_matched(int first_tag, int last_tag, string why);
    for (int tag = first_tag; tag <= last_tag; tag++) begin
      if (!tag_total.exists(tag) || tag_total[tag] == 0)
        fail($sformatf("no output beat of symbol %0d (%s)", tag, why));
      else if (tag_matched[tag] != tag_total[tag])
        fail($sformatf("symbol %0d: %0d of %0d beats matched (%s)", tag, tag_matched[tag],
                       tag_total[tag], why));
    end
  endfunction

  task automatic expect_counters_zero(input string where);
    logic [31:0] value;
    for (logic [7:0] addr = REG_MAIN_ERRORS; addr <= REG_REF_DROPS; addr++) begin
      csr_read(addr, value);
      if (value !== 32'd0) fail($sformatf("%s: counter 0x%02h reads %0d", where, addr, value));
    end
  endtask

  int end_bins[$];

  task automatic end_checks();
    compare_registers("end of run");
    readback_sample(end_bins);
    $display("CHECKED %s: %0d output beats compared bit for bit (%0d matched, %0d lost in resets)",
             test_name, beats_checked, beats_matched, beats_lost);
    $display("CHECKED %s: largest latency %0d cycles, %0d register reads, %0d readbacks",
             test_name, latency_max, register_reads, readbacks);
    $display("CHECKED %s: counters main errors %0d, reference errors %0d, timeouts %0d, drops %0d",
             test_name, model.counts[0], model.counts[1], model.counts[2], model.counts[3]);
    $display("CHECKED %s: longest holds main %0d, reference %0d, output %0d cycles",
             test_name, main_hold_max, ref_hold_max, out_stall_max);
  endtask

  `include "oolong_sic_runs.svh"

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  function automatic int name_seed(string name);
    int value;
    value = 17;
    for (int i = 0; i < name.len(); i++) value = value * 31 + int'(name[i]);
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = name_seed(test_name);
    void'($value$plusargs("period_ns=%f", period_ns));
    stimulus = new(seed);
    clocks_on = 1'b1;

    case (test_name)
      "workload":        run_workload();
      "backpressure":    run_backpressure();
      "cyclic_prefix":   run_cyclic_prefix();
      "sequence_errors": run_sequence_errors();
      "short_symbols":   run_short_symbols();
      "band_control":    run_band_control();
      "readback":        run_readback();
      "extremes":        run_extremes();
      "output_stall":    run_output_stall();
      "core_reset":      run_core_reset();
      "register_reset":  run_register_reset();
      "both_resets":     run_both_resets();
      default:           fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (model != null) end_checks();

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "oolong_sic_tb: run failed");
    end
  end

  initial begin
    wait (clocks_on);
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run not finished after %0.0f ns", WATCHDOG_NS));
    $fatal(1, "oolong_sic_tb: watchdog");
  end

endmodule
