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
  localparam logic [7:0] ID_VERSION      = 8'h04;

  localparam int  SYMBOL_BEATS    = 1024;
  localparam int  BAND_BEATS      = 32;
  localparam int  DEFAULT_TIMEOUT = 256;
  localparam real REG_PERIOD_NS   = 40.0;
  localparam real REG_PHASE_NS    = 3.1;
  localparam real RESET_MIN_NS    = 160.0;
  localparam real WATCHDOG_NS     = 4.0e6;
  localparam int  STALL_LIMIT     = 6000;
  localparam int  READY_PIPELINE  = 1;
  localparam int  REG_LIMIT       = 400;
  localparam real REG_SETTLE_NS   = 480.0;
  localparam int  SLOT_GUARD      = 16;
  localparam int  UPDATE_PIPELINE = 11;
  localparam int  DONE_CYCLES     = 16;
  localparam real SLOW_PERIOD_NS  = 40.0;
  localparam real SLOW_OFFSET_NS  = 10.0;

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

  realtime reset_change_time;

  always @(rst_n or reg_rst_n) reset_change_time = $realtime;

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

  // A netlist has no parameter, so the lane count is set only where
  // TB_UPDATE_LANES is defined.
`ifdef TB_UPDATE_LANES
  oolong_sic #(
    .UPDATE_LANES (`TB_UPDATE_LANES)
  ) dut (
`else
  oolong_sic dut (
`endif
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
  real      watchdog_ns = WATCHDOG_NS;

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
  int     main_index[$];
  bit     main_is_start[$];
  longint leave_cycle[$];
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

  // main port hold against TIMEOUT
  int     bound_timeout = DEFAULT_TIMEOUT;
  bit     main_recent_start[2];
  bit     out_ready_before;
  int     ready_held;
  int     ready_held_credit;
  int     ready_held_max;
  bit     ready_bound_failed;

  // reference port hold while a reference start waits
  bit     ref_bound_on;
  int     ref_held;
  int     ref_held_counted;
  int     ref_held_max;
  bit     ref_bound_failed;

  // own stream checker of the main input, per core reset
  typedef enum int {MAIN_UNKNOWN, MAIN_IN, MAIN_END} main_check_t;
  main_check_t main_check = MAIN_UNKNOWN;
  int          main_check_next;
  bit          main_in_sequence[$];
  int          sequence_flight;

  // register master
  bit          reg_abort;
  realtime     reg_last_ack_time = -1.0;
  int          reg_request_outputs;
  int          reg_request_resets;
  logic [31:0] reg_request_snapshot;
  int          reg_request_count;
  longint      reg_request_cycle;
  bit          timeout_in_wait;
  bit          reg_ack_previous;
  bit          readback_stale;

  // clk cycle in which a register transfer is performed
  typedef struct {
    bit      known;
    realtime raise_time;
    int      reg_edges;
    realtime reg_time;
    int      clk_edges;
    longint  cycle;
  } crossing_t;

  crossing_t   read_crossing;

  // cycle after an RB_ADDR write, which has no output credit
  bit          slot_active;
  crossing_t   slot_crossing;
  bit          slot_flight;
  bit          slot_flagged;
  longint      slot_guard_cycle = -1;
  bit          slot_now;
  longint      slot_write_cycle;

  // memories written by the beat that left the matcher in each cycle
  localparam int WRITE_HISTORY = 256;
  bit [7:0]    update_writes[WRITE_HISTORY];

  // readback history under traffic
  bit          readback_tracking;
  int          readback_bin;
  bit          readback_select;
  logic [31:0] readback_values[$];
  int          readback_handled[$];

  // copies of the model for CONTROL writes under traffic
  localparam int COPY_BEATS = 32;
  localparam int COPY_LEAD  = 8;

  sic_model    copy_model[$];
  int          copy_write[$];
  int          copy_cut[$];
  bit          control_open;
  bit          control_raised;
  bit          control_applied;
  crossing_t   control_crossing;
  logic [3:0]  control_value;

  // per CONTROL write, and the write that owns each beat index
  logic [3:0]  write_old[$];
  logic [3:0]  write_new[$];
  longint      write_cycle[$];
  int          write_first_cut[$];
  int          write_last_cut[$];
  int          write_copies[$];
  int          write_judged[$];
  bit          write_failed[$];
  int          window_owner[int];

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

  // Sequence rules of the main input, kept apart from the model: 1 for a
  // start of symbol or a beat in sequence
  function automatic bit judge_main(beat_t beat);
    if (beat.start) begin
      if (beat.index != 0) begin
        main_check = MAIN_UNKNOWN;
        return 1'b0;
      end
      main_check      = MAIN_IN;
      main_check_next = 2;
      return 1'b1;
    end
    if (main_check != MAIN_IN || int'(beat.index) != main_check_next) begin
      main_check = MAIN_UNKNOWN;
      return 1'b0;
    end
    if (beat.index == 11'd2046) main_check = MAIN_END;
    else main_check_next += 2;
    return 1'b1;
  endfunction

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
    main_arrival         = item.beat;
    main_recent_start[1] = main_recent_start[0];
    main_recent_start[0] = item.beat.start && item.beat.index == 0;

    main_in_sequence.push_back(judge_main(item.beat));
    if (main_in_sequence[main_in_sequence.size() - 1]) sequence_flight++;
    main_in_cycle.push_back(cycle);
    main_tag.push_back(item.tag);
    main_index.push_back(int'(item.beat.index));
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
    if (outputs_seen < main_in_sequence.size() && main_in_sequence[outputs_seen])
      sequence_flight--;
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
      if (copy_model.size() != 0 || window_owner.size() != 0) judge_copies(seen, want);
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

  // While TREADY is low the edge and skid registers hold the last two main
  // beats transferred. Unless one of them is a start that the short-symbol
  // hold can keep there, the FIFO is full and its head waits at the matcher,
  // so the hold ends one edge after that beat leaves. Output credit is
  // certain in a cycle whose output ready was high in it and in the cycle
  // before, unless the cycle follows an RB_ADDR write, and only those cycles
  // are counted.
  task automatic check_ready_bound();
    bit held;
    bit credit;
    credit           = out_tready && out_ready_before && !slot_now;
    out_ready_before = out_tready;
    if (outputs_seen == main_pushed) bound_timeout = timeout_cycles;
    held = rst_n === 1'b1 && posedges_since_release > 4 && main_tvalid && main_tready !== 1'b1 &&
           !main_recent_start[0] && !main_recent_start[1];
    if (!held) begin
      ready_held         = 0;
      ready_held_credit  = 0;
      ready_bound_failed = 1'b0;
      return;
    end

    ready_held++;
    if (credit) ready_held_credit++;
    if (ready_held_credit > ready_held_max) ready_held_max = ready_held_credit;
    if (ready_held_credit > bound_timeout + READY_PIPELINE && !ready_bound_failed) begin
      ready_bound_failed = 1'b1;
      fail({$sformatf("s_axis_main_tready low for %0d cycles with a main beat offered and output ",
                      ready_held_credit),
            $sformatf("credit, over the bound TIMEOUT + %0d = %0d", READY_PIPELINE,
                      bound_timeout + READY_PIPELINE)});
    end
  endtask

  // While TREADY is low the reference FIFO is full, and the runs that set
  // ref_bound_on keep a waiting start at its head. The start counts the
  // cycles with no main beat at the matcher and those in which a main beat
  // out of sequence passes, and TREADY is high one edge after the FIFO takes
  // the next beat. The bench cannot see the matcher or the credits, so a
  // cycle is counted only while no main beat in sequence is between the
  // port and the output, and only with certain credit (as for the main
  // port) unless no main beat is there at all. It runs before
  // check_ready_bound, which moves out_ready_before on.
  task automatic check_ref_bound();
    bit held;
    bit credit;
    credit = out_tready && out_ready_before && !slot_now;
    held   = ref_bound_on && rst_n === 1'b1 && posedges_since_release > 4 && ref_tvalid &&
             ref_tready !== 1'b1;
    if (!held) begin
      ref_held         = 0;
      ref_held_counted = 0;
      ref_bound_failed = 1'b0;
      return;
    end

    ref_held++;
    if (sequence_flight == 0 && (credit || outputs_seen == main_pushed)) ref_held_counted++;
    if (ref_held_counted > ref_held_max) ref_held_max = ref_held_counted;
    if (ref_held_counted > bound_timeout + READY_PIPELINE && !ref_bound_failed) begin
      ref_bound_failed = 1'b1;
      fail({$sformatf("s_axis_ref_tready low for %0d counting cycles with a reference beat ",
                      ref_held_counted),
            $sformatf("offered, over the bound TIMEOUT + %0d = %0d", READY_PIPELINE,
                      bound_timeout + READY_PIPELINE)});
    end
  endtask

  function automatic int progress_limit();
    return STALL_LIMIT + ((timeout_cycles > bound_timeout) ? timeout_cycles : bound_timeout);
  endfunction

  task automatic check_progress();
    if (main_hold > progress_limit() || ref_hold > progress_limit()) begin
      fail($sformatf("stream input held off for %0d cycles (main) and %0d (reference)",
                     main_hold, ref_hold));
      $fatal(1, "oolong_sic_tb: input stalled");
    end
    if (outputs_seen < main_pushed && cycle - last_activity_cycle > progress_limit()) begin
      fail($sformatf("%0d main beats in flight and no transfer for %0d cycles",
                     main_pushed - outputs_seen, progress_limit()));
      $fatal(1, "oolong_sic_tb: no progress");
    end
  endtask

  // ===========================================================================
  // Register crossings
  // ===========================================================================

  // A transfer raised after the cycle of the previous reg_ack, outside
  // resets, is performed in the clk cycle that ends at the fourth clk edge
  // after the second reg_clk edge with reg_req high. A clk edge at the time
  // of that reg_clk edge is not after it. The cycle of a kept request or of
  // one that meets a reset is not known.
  function automatic crossing_t crossing_begin(bit kept);
    crossing_t crossing;
    crossing.known      = !kept && rst_n === 1'b1 && reg_rst_n === 1'b1 &&
                          $realtime - reset_change_time >= REG_SETTLE_NS;
    crossing.raise_time = $realtime;
    crossing.reg_edges  = 0;
    crossing.reg_time   = -1.0;
    crossing.clk_edges  = 0;
    crossing.cycle      = -1;
    return crossing;
  endfunction

  // reg_req as sampled at a rising edge of reg_clk
  function automatic crossing_t crossing_reg_edge(crossing_t crossing);
    if (!crossing.known || crossing.reg_time >= 0.0 || reg_req !== 1'b1) return crossing;
    crossing.reg_edges++;
    if (crossing.reg_edges == 2) crossing.reg_time = $realtime;
    return crossing;
  endfunction

  // At a rising edge of clk, with cycle already counting the edge
  function automatic crossing_t crossing_clk_edge(crossing_t crossing);
    if (crossing.known && reset_change_time > crossing.raise_time) crossing.known = 1'b0;
    if (!crossing.known || crossing.reg_time < 0.0 || $realtime <= crossing.reg_time)
      return crossing;
    crossing.clk_edges++;
    if (crossing.clk_edges == 4) crossing.cycle = cycle;
    return crossing;
  endfunction

  // ===========================================================================
  // Readback slot
  // ===========================================================================

  // The model's cycle without credit ends at the fifth clk edge of the
  // crossing of an RB_ADDR write. The model is only right for a write whose
  // cycle is known, or if no main beat is in flight from the request until
  // SLOT_GUARD cycles after the transfer ends.
  function automatic void slot_begin(bit kept);
    if (slot_active) bench_error("RB_ADDR written before the slot of the write before it");
    slot_active   = 1'b1;
    slot_crossing = crossing_begin(kept);
    slot_flight   = 1'b0;
    slot_flagged  = 1'b0;
  endfunction

  function automatic void slot_reg_edge();
    if (slot_active) slot_crossing = crossing_reg_edge(slot_crossing);
  endfunction

  // An unknown slot stays open until SLOT_GUARD cycles after its transfer
  function automatic void slot_transfer_end();
    if (slot_active && !slot_crossing.known) begin
      slot_active      = 1'b0;
      slot_guard_cycle = cycle + SLOT_GUARD;
    end
  endfunction

  // At a rising edge of clk, before the model's clock of the cycle ending there
  function automatic void slot_clk_edge();
    slot_now = 1'b0;
    if (model == null || (!slot_active && cycle > slot_guard_cycle)) return;
    if (model.main_in_flight() != 0) slot_flight = 1'b1;

    if (slot_active) begin
      slot_crossing = crossing_clk_edge(slot_crossing);
      if (slot_crossing.clk_edges == 5) begin
        model.readback_slot_next();
        foreach (copy_model[i]) copy_model[i].readback_slot_next();
        slot_active      = 1'b0;
        slot_now         = 1'b1;
        slot_write_cycle = slot_crossing.cycle;
      end
    end

    if (!slot_crossing.known && slot_flight && !slot_flagged) begin
      slot_flagged = 1'b1;
      bench_error({"RB_ADDR write with a kept request or across a reset, whose cycle without ",
                   "credit is not known, while a main beat was in flight"});
    end
  endfunction

  // ===========================================================================
  // Update writes
  // ===========================================================================

  // One bit for each memory: word kind, bin parity and bin half
  function automatic int memory_bit(int bin, bit select);
    return 4 * int'(select) + 2 * (bin % 2) + bin / 1024;
  endfunction

  // Called after the model's clock. A beat that left the matcher in this
  // cycle is the model's last expected one. Its pass kind is read after the
  // beat, so a clear pass whose mark just dropped in a frozen band counts
  // as frozen, which only understates the writes.
  function automatic void note_update_writes(int expected_before);
    expect_t  left;
    bit [7:0] written;
    int       kind;
    int       bin;
    written = '0;
    if (model.out.size() > expected_before) begin
      left = model.out[model.out.size() - 1];
      kind = model.pass_kind(int'(left.beat.index) / 64);
      for (int lane = 0; lane < 2; lane++) begin
        bin = int'(left.beat.index) + lane;
        if (!left.matched || kind == PASS_DISABLED) continue;
        if (model.update_lanes == 1 && bin % 2 != int'(model.symbol_parity)) continue;
        written[memory_bit(bin, 1'b1)] = 1'b1;
        if (kind != PASS_FROZEN) written[memory_bit(bin, 1'b0)] = 1'b1;
      end
    end
    update_writes[cycle % WRITE_HISTORY] = written;
  endfunction

  // Whether the memory was written in every cycle from first to last
  function automatic bit memory_written(int bin, bit select, longint first, longint last);
    if (cycle - first >= WRITE_HISTORY) return 1'b0;
    for (longint written_cycle = first; written_cycle <= last; written_cycle++)
      if (!update_writes[written_cycle % WRITE_HISTORY][memory_bit(bin, select)]) return 1'b0;
    return 1'b1;
  endfunction

  // ===========================================================================
  // CONTROL written under traffic
  // ===========================================================================

  // A beat in flight when CONTROL is written may take the old or the new
  // SMOOTH, for its dither and its shift alike. Each write therefore gets one
  // copy of the model for each beat in flight and one more, each taking the
  // write from a different beat on. The copies differ only in the bins of
  // those beats (the write's window), and a copy is dropped at the first
  // output beat of its window that it does not give. The model takes the
  // write before the first beat transferred after it and judges every bin
  // outside the windows.

  function automatic void note_leaves(int expected_before);
    for (int i = expected_before; i < model.out.size(); i++) leave_cycle.push_back(cycle);
  endfunction

  // Called COPY_LEAD cycles or more before the write's request rises, so the
  // first beat in flight when the write is performed has not yet left the
  // matcher. The check at that cycle says whether the copies cover them all.
  function automatic void copies_begin(logic [3:0] value);
    sic_model copy;
    int       first;
    if (control_open) bench_error("CONTROL write begun before the last one was acknowledged");
    first = model.next_main_seq();
    for (int cut = first; cut < first + COPY_BEATS; cut++) begin
      copy = new model;
      copy.reg_write_at(cut, REG_CONTROL, 32'(value));
      copy_model.push_back(copy);
      copy_write.push_back(write_old.size());
      copy_cut.push_back(cut);
    end
    write_old.push_back(model.smooth);
    write_new.push_back(value);
    write_cycle.push_back(-1);
    write_first_cut.push_back(first);
    write_last_cut.push_back(first + COPY_BEATS - 1);
    write_copies.push_back(0);
    write_judged.push_back(0);
    write_failed.push_back(1'b0);
    control_open    = 1'b1;
    control_raised  = 1'b0;
    control_applied = 1'b0;
    control_value   = value;
  endfunction

  // At a rising edge of clk, before the beats transferred at it are taken.
  // When the write is performed in the cycle ending here, a beat transferred
  // from this edge on takes the new value, and one that left the matcher
  // UPDATE_PIPELINE edges before it or earlier has written its words with
  // the old one. Every beat between may take either.
  function automatic void control_clk_edge();
    int       write;
    int       first;
    int       last;
    sic_model kept_model[$];
    int       kept_write[$];
    int       kept_cut[$];
    if (!control_raised || control_applied) return;
    control_crossing = crossing_clk_edge(control_crossing);
    if (!control_crossing.known || control_crossing.cycle < 0) return;

    write = write_old.size() - 1;
    if (leave_cycle.size() != model.next_main_seq())
      bench_error($sformatf("%0d leave cycles noted for %0d beats that left the matcher",
                            leave_cycle.size(), model.next_main_seq()));
    first = model.next_main_seq();
    while (first > 0 && leave_cycle[first - 1] > cycle - UPDATE_PIPELINE) first--;
    last = main_pushed;
    if (first < write_first_cut[write] || last > write_last_cut[write])
      bench_error({$sformatf("CONTROL write %0d can take effect from main beat %0d to %0d, ", write,
                             first, last),
                   $sformatf("and the copies cover %0d to %0d", write_first_cut[write],
                             write_last_cut[write])});

    // the write's own copies in the window, the write in every other model
    foreach (copy_model[i]) begin
      if (copy_write[i] == write && (copy_cut[i] < first || copy_cut[i] > last)) continue;
      if (copy_write[i] != write) copy_model[i].reg_write_at(last, REG_CONTROL, 32'(control_value));
      kept_model.push_back(copy_model[i]);
      kept_write.push_back(copy_write[i]);
      kept_cut.push_back(copy_cut[i]);
    end
    copy_model = kept_model;
    copy_write = kept_write;
    copy_cut   = kept_cut;
    model.reg_write_at(last, REG_CONTROL, 32'(control_value));

    for (int seq = first; seq < last; seq++) begin
      if (window_owner.exists(main_index[seq]))
        bench_error($sformatf("CONTROL writes %0d and %0d both have beat index %0d in flight",
                              window_owner[main_index[seq]], write, main_index[seq]));
      window_owner[main_index[seq]] = write;
    end
    write_cycle[write]     = cycle;
    write_first_cut[write] = first;
    write_last_cut[write]  = last;
    write_copies[write]    = last - first + 1;
    control_applied        = 1'b1;
  endfunction

  // A write whose cycle is not known is applied to every model at once, so
  // that the run goes on after the bench error.
  function automatic void control_acknowledged(logic [31:0] data);
    if (data[3:0] !== control_value)
      bench_error($sformatf("CONTROL write of %0d acknowledged, %0d planned", data[3:0],
                            control_value));
    if (!control_applied) begin
      bench_error("CONTROL write under traffic with a kept request or across a reset");
      model.reg_write(REG_CONTROL, data);
      foreach (copy_model[i]) copy_model[i].reg_write(REG_CONTROL, data);
    end
    control_open    = 1'b0;
    control_raised  = 1'b0;
    control_applied = 1'b0;
  endfunction

  // The copies of the write whose window holds the beat's index judge its
  // data, and every other copy must give what the model gives.
  function automatic void judge_copies(seen_t seen, inout expect_t want);
    expect_t  copy_want;
    int       owner;
    int       left;
    int       dropped;
    string    gave;
    sic_model kept_model[$];
    int       kept_write[$];
    int       kept_cut[$];
    owner   = window_owner.exists(int'(want.beat.index)) ? window_owner[int'(want.beat.index)] : -1;
    left    = 0;
    dropped = 0;
    gave    = "";
    foreach (copy_model[i]) begin
      if (copy_model[i].out.size() == 0) begin
        bench_error($sformatf("copy %0d of CONTROL write %0d has no beat to give", copy_cut[i],
                              copy_write[i]));
        continue;
      end
      copy_want = copy_model[i].out.pop_front();
      if (copy_write[i] != owner) begin
        if (copy_want.beat.data !== want.beat.data)
          bench_error({$sformatf("copy %0d of CONTROL write %0d gives %016h for output beat %0d ",
                                 copy_cut[i], copy_write[i], copy_want.beat.data, want.main_seq),
                       $sformatf("(index %0d) outside its window, the model %016h",
                                 want.beat.index, want.beat.data)});
      end else if (copy_want.beat.data !== seen.tdata) begin
        if (dropped < 4) gave = {gave, $sformatf(" %016h", copy_want.beat.data)};
        dropped++;
        continue;
      end else begin
        left++;
      end
      kept_model.push_back(copy_model[i]);
      kept_write.push_back(copy_write[i]);
      kept_cut.push_back(copy_cut[i]);
    end
    copy_model = kept_model;
    copy_write = kept_write;
    copy_cut   = kept_cut;
    if (owner < 0) return;

    write_judged[owner]++;
    if (left == 0 && !write_failed[owner]) begin
      write_failed[owner] = 1'b1;
      fail({$sformatf("output beat %0d (symbol %0d, index %0d) ", want.main_seq,
                      main_tag[want.main_seq], want.beat.index),
            $sformatf("fits none of the %0d copies left of ", dropped),
            $sformatf("CONTROL write %0d (SMOOTH %0d to %0d in cycle %0d): seen %016h, ", owner,
                      write_old[owner], write_new[owner], write_cycle[owner], seen.tdata),
            $sformatf("copies gave%s%s", gave, (dropped > 4) ? " and more" : "")});
    end
    want.beat.data = seen.tdata;
  endfunction

  function automatic bit copies_disagree(int write, int bin, bit select);
    bit          found;
    logic [31:0] word;
    found = 1'b0;
    foreach (copy_model[i]) begin
      if (copy_write[i] != write) continue;
      if (found && copy_model[i].stored_word(bin, select) !== word) return 1'b1;
      word  = copy_model[i].stored_word(bin, select);
      found = 1'b1;
    end
    return 1'b0;
  endfunction

  // Reads a word back with no traffic and keeps the copies of the write
  // that stored it
  task automatic copies_read_back(input int write, input int bin, input bit select);
    logic [31:0] value;
    int          polls;
    longint      waited;
    int          left;
    int          dropped;
    sic_model    kept_model[$];
    int          kept_write[$];
    int          kept_cut[$];
    csr_write(REG_RB_ADDR, readback_request(bin, select));
    readback_poll(bin, select, 200, 1'b0, 1'b0, polls, waited);
    csr_read(REG_RB_DATA, value);
    readbacks++;

    left    = 0;
    dropped = 0;
    foreach (copy_model[i]) begin
      if (copy_write[i] == write) begin
        if (copy_model[i].stored_word(bin, select) !== value) begin
          dropped++;
          continue;
        end
        left++;
      end
      kept_model.push_back(copy_model[i]);
      kept_write.push_back(copy_write[i]);
      kept_cut.push_back(copy_cut[i]);
    end
    copy_model = kept_model;
    copy_write = kept_write;
    copy_cut   = kept_cut;
    note($sformatf("CONTROL write %0d: %0s word of bin %0d reads %08h, %0d copies kept, %0d gone",
                   write, word_name(select), bin, value, left, dropped));
    if (left == 0 && !write_failed[write]) begin
      write_failed[write] = 1'b1;
      fail({$sformatf("readback of bin %0d %0s (%08h) fits none of the %0d copies left of ", bin,
                      word_name(select), value, dropped),
            $sformatf("CONTROL write %0d (SMOOTH %0d to %0d in cycle %0d)", write, write_old[write],
                      write_new[write], write_cycle[write])});
    end
  endtask

  // Every write must keep a copy and have output beats of its window judged.
  // Where the copies kept differ in a stored word of the window, the word is
  // read back to choose between them. The first copy kept then gives the
  // model the words of its window's bins.
  task automatic copies_end();
    sic_model source;
    string    cuts;
    int       kept;
    int       made;
    int       judged;
    int       kept_total;
    int       words_read;
    if (!bench_quiet()) bench_error("copies of the model ended while traffic moves");
    words_read = 0;
    foreach (window_owner[index])
      for (int bin = index; bin < index + 2; bin++)
        for (int select = 0; select < 2; select++)
          if (copies_disagree(window_owner[index], bin, 1'(select))) begin
            copies_read_back(window_owner[index], bin, 1'(select));
            words_read++;
          end

    made       = 0;
    judged     = 0;
    kept_total = 0;
    for (int write = 0; write < write_old.size(); write++) begin
      cuts = "";
      kept = 0;
      foreach (copy_model[i]) begin
        if (copy_write[i] != write) continue;
        kept++;
        cuts = {cuts, $sformatf(" %0d", leave_cycle[copy_cut[i]] - write_cycle[write])};
      end
      note({$sformatf("CONTROL write %0d, SMOOTH %0d to %0d in cycle %0d: %0d beats in flight, ",
                      write, write_old[write], write_new[write], write_cycle[write],
                      write_copies[write] - 1),
            $sformatf("%0d copies, %0d kept, %0d output beats judged, ", write_copies[write], kept,
                      write_judged[write]),
            $sformatf("new value from the beat that left the matcher at offset%s", cuts)});
      if (write_cycle[write] < 0)
        bench_error($sformatf("CONTROL write %0d was never applied to the copies", write));
      if (write_judged[write] == 0)
        bench_error($sformatf("no output beat of the window of CONTROL write %0d judged", write));
      if (kept == 0 && !write_failed[write])
        bench_error($sformatf("CONTROL write %0d has no copy left and no failure", write));
      made       += write_copies[write];
      judged     += write_judged[write];
      kept_total += kept;
    end
    note({$sformatf("%0d CONTROL writes under traffic, %0d copies of the model, %0d kept, ",
                    write_old.size(), made, kept_total),
          $sformatf("%0d output beats judged by them, %0d words read back to choose between them",
                    judged, words_read)});

    foreach (window_owner[index]) begin
      source = null;
      foreach (copy_model[i])
        if (source == null && copy_write[i] == window_owner[index]) source = copy_model[i];
      if (source == null) continue;
      for (int bin = index; bin < index + 2; bin++) begin
        model.weight_word[bin]    = source.weight_word[bin];
        model.weight_written[bin] = source.weight_written[bin];
        model.norm_word[bin]      = source.norm_word[bin];
        model.norm_written[bin]   = source.norm_written[bin];
        model.dither_used[bin]    = source.dither_used[bin];
      end
    end
    // RB_DATA of the last readback, from the words as merged
    if (words_read != 0) model.reg_write(REG_RB_ADDR, model.reg_read(REG_RB_ADDR));
    copies_clear();
  endtask

  function automatic void copies_clear();
    copy_model.delete();
    copy_write.delete();
    copy_cut.delete();
    write_old.delete();
    write_new.delete();
    write_cycle.delete();
    write_first_cut.delete();
    write_last_cut.delete();
    write_copies.delete();
    write_judged.delete();
    write_failed.delete();
    window_owner.delete();
    control_open    = 1'b0;
    control_raised  = 1'b0;
    control_applied = 1'b0;
  endfunction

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
  int expected_before;

  always @(posedge clk) begin
    cycle     = cycle + 1;
    main_fire = checks_on && main_tvalid && main_tready === 1'b1;
    ref_fire  = checks_on && ref_tvalid && ref_tready === 1'b1;
    out_fire  = checks_on && out_tvalid === 1'b1 && out_tready;

    if (checks_on) check_ports();
    if (model != null && rst_n === 1'b1 && posedges_since_release > 4) check_ready();
    if (checks_on) slot_clk_edge();
    if (checks_on) check_ref_bound();
    if (checks_on) check_ready_bound();
    if (checks_on) read_crossing = crossing_clk_edge(read_crossing);
    if (checks_on) control_clk_edge();
    if (main_fire) accept_main();
    if (ref_fire) accept_ref();
    if (model != null) begin
      expected_before = model.out.size();
      model.clock(main_fire, main_arrival, ref_fire, ref_arrival, out_fire);
      foreach (copy_model[i])
        copy_model[i].clock(main_fire, main_arrival, ref_fire, ref_arrival, out_fire);
      note_update_writes(expected_before);
      note_leaves(expected_before);
    end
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
    slot_reg_edge();
    read_crossing = crossing_reg_edge(read_crossing);
    if (control_raised) control_crossing = crossing_reg_edge(control_crossing);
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
    bit kept;
    wait (master_busy);
    master_acked = 1'b0;
    master_rdata = '0;
    waited       = 0;
    kept         = request_kept;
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
    if (master_write && master_addr == REG_RB_ADDR) slot_begin(kept);
    if (!master_write) read_crossing = crossing_begin(kept);
    if (master_write && master_addr == REG_CONTROL && control_open) begin
      control_crossing = crossing_begin(kept);
      control_raised   = 1'b1;
    end
    if (model != null) begin
      reg_request_snapshot = model.reg_read(master_addr);
      reg_request_count    = model.wait_count;
      reg_request_cycle    = cycle;
    end

    forever begin
      @(posedge reg_clk);
      if (reg_abort) begin
        slot_transfer_end();
        break;
      end
      if (reg_ack === 1'b1) begin
        master_acked      = 1'b1;
        master_rdata      = reg_rdata;
        reg_last_ack_time = $realtime;
        if (back_to_back) request_kept = 1'b1;
        else reg_req <= 1'b0;
        if (master_model && master_write) model_write(master_addr, master_wdata);
        slot_transfer_end();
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
    if (control_open && addr == REG_CONTROL) begin
      control_acknowledged(data);
      return;
    end
    if (copy_model.size() != 0 && !traffic_drained())
      bench_error($sformatf("register 0x%02h written under traffic with copies of the model kept",
                            addr));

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
    end else if (addr == REG_TIMEOUT && timeout_in_wait) begin
      // The write lands between the request and the acknowledge. A count
      // that has grown, from more than the cycles between the two, cannot
      // have restarted, so the write lands inside one wait.
      if (model.wait_count <= reg_request_count || reg_request_count <= cycle - reg_request_cycle)
        bench_error("TIMEOUT write did not land inside one wait");
      model.reg_write(addr, data);
    end else if (acts_at_once(addr)) begin
      bench_error($sformatf("register 0x%02h written while beats are in flight", addr));
    end else begin
      model.reg_write(addr, data);
    end

    if (addr == REG_RB_ADDR) readback_stale = !traffic_drained();
    if (addr == REG_TIMEOUT) begin
      timeout_cycles = (data[15:0] == 16'd0) ? 1 : int'(data[15:0]);
      if (timeout_cycles > bound_timeout) bound_timeout = timeout_cycles;
    end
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

  function automatic string word_name(bit select);
    return select ? "normalizer" : "weight";
  endfunction

  // With the readback's memory written in every cycle up to the write's,
  // the readback waits for the gap that the cycle without credit leaves
  // UPDATE_PIPELINE cycles later, and DONE is set 4 cycles after that. A
  // read performed up to DONE_CYCLES - 1 cycles after the write must then
  // show DONE low, and a later one must show it set.
  function automatic void expect_done_timing(int bin, bit select, int polls,
                                             logic [31:0] status);
    longint after;
    if (!read_crossing.known || read_crossing.cycle < 0) begin
      bench_error("RB_ADDR read whose cycle is not known");
      return;
    end
    after = read_crossing.cycle - slot_write_cycle;
    note($sformatf("readback of bin %0d %0s: DONE %b in a read performed %0d cycles after it",
                   bin, word_name(select), status[31], after));
    if (polls == 1 && after >= DONE_CYCLES)
      bench_error($sformatf("first RB_ADDR read performed %0d cycles after the write, too late",
                            after));
    if (after < DONE_CYCLES && status !== readback_request(bin, select))
      fail({$sformatf("readback of bin %0d %0s: RB_ADDR reads %08h in a read performed %0d cycles ",
                      bin, word_name(select), status, after),
            $sformatf("after the write, before the readback can have completed (%08h expected)",
                      readback_request(bin, select))});
    if (after >= DONE_CYCLES && status[31] !== 1'b1)
      fail($sformatf("readback of bin %0d %0s: DONE low in a read performed %0d cycles after it",
                     bin, word_name(select), after));
  endfunction

  // With prompt set, DONE must be set at the first read. With timed set,
  // every read is held to the cycle in which it is performed.
  task automatic readback_poll(input int bin, input bit select, input int limit_cycles,
                               input bit prompt, input bit timed, output int polls,
                               output longint waited);
    logic [31:0] status;
    longint      begin_cycle;
    begin_cycle = cycle;
    polls       = 0;
    do begin
      csr_read(REG_RB_ADDR, status);
      polls++;
      if (timed) expect_done_timing(bin, select, polls, status);
      if (prompt && polls == 1 && status[31] !== 1'b1)
        fail({$sformatf("readback of bin %0d %0s: DONE not set at the first RB_ADDR read after ",
                        bin, word_name(select)),
              $sformatf("the write's acknowledge (reads %08h, %0d cycles after the write was ",
                        status, cycle - slot_write_cycle),
              "performed)"});
    end while (status[31] !== 1'b1 && cycle - begin_cycle < limit_cycles);
    waited = cycle - begin_cycle;
    if (status[31] !== 1'b1)
      fail($sformatf("readback of bin %0d not done after %0d cycles", bin, waited));
    else if (status !== (32'h8000_0000 | readback_request(bin, select)))
      fail($sformatf("RB_ADDR reads %08h after readback of bin %0d select %0d",
                     status, bin, select));
  endtask

  // With no traffic the readback must be done by the first poll.
  task automatic readback_word(input int bin, input bit select, output logic [31:0] value);
    logic [31:0] want;
    int          polls;
    longint      waited;
    if (!bench_quiet()) bench_error("idle readback while traffic moves");
    csr_write(REG_RB_ADDR, readback_request(bin, select));
    readback_poll(bin, select, 200, 1'b0, 1'b0, polls, waited);
    if (polls > 1)
      fail($sformatf("idle readback of bin %0d took %0d polls (%0d cycles)", bin, polls, waited));
    csr_read(REG_RB_DATA, value);
    want = model.reg_read(REG_RB_DATA);
    readbacks++;
    if (value !== want)
      fail($sformatf("readback of bin %0d %0s: expected %08h, seen %08h", bin,
                     word_name(select), want, value));
  endtask

  task automatic readback_check(input int bin, input bit select);
    logic [31:0] value;
    readback_word(bin, select, value);
  endtask

  // Under traffic the word may be read before or after the bin's update, so
  // every value the model held between the request and DONE is accepted.
  task automatic readback_busy(input int bin, input bit select, input bit prompt = 1'b0,
                              input bit timed = 1'b0);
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

    if ((prompt || timed) && back_to_back)
      bench_error("prompt or timed readback with the request kept");
    csr_write(REG_RB_ADDR, readback_request(bin, select));
    if ((prompt || timed) && (!slot_crossing.known || slot_active))
      bench_error("prompt or timed readback after a write whose cycle is not known");
    if (timed && !memory_written(bin, select, slot_write_cycle - UPDATE_PIPELINE + 1,
                                 slot_write_cycle)) begin
      bench_error({$sformatf("readback of bin %0d %0s: its memory was not written in each of ", bin,
                             word_name(select)),
                   $sformatf("the %0d cycles up to the write", UPDATE_PIPELINE)});
      timed = 1'b0;
    end
    readback_poll(bin, select, SYMBOL_BEATS + 64, prompt, timed, polls, waited);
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
                     bin, word_name(select), value, candidates));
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
    main_index.delete();
    main_is_start.delete();
    leave_cycle.delete();
    if (copy_model.size() != 0 || control_open)
      bench_error("core reset while copies of the model for a CONTROL write are kept");
    copies_clear();
    main_in_sequence.delete();
    out_cycle.delete();
    main_pushed       = 0;
    ref_pushed        = 0;
    outputs_seen      = 0;
    expect_popped     = 0;
    out_last_cycle    = -1;
    timeout_cycles    = DEFAULT_TIMEOUT;
    bound_timeout     = DEFAULT_TIMEOUT;
    main_recent_start = '{1'b0, 1'b0};
    main_check        = MAIN_UNKNOWN;
    sequence_flight   = 0;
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
    if (id[31:16] !== 16'h051C || id[15:8] !== ID_VERSION ||
        (id[7:0] !== 8'd1 && id[7:0] !== 8'd2))
      fail($sformatf("ID reads %08h, version %02h expected", id, ID_VERSION));
    model            = new((id[7:0] === 8'd1) ? 1 : 2);
    model_base_cycle = cycle;
    note($sformatf("ID %08h, UPDATE_LANES %0d, clk period %0.3f ns", id, model.update_lanes,
                   period_ns));
  endtask

  // The clock process takes period_ns at each toggle for the half period
  // after it. The low phase after the next falling edge is set so that
  // the rising edges of the new period start SLOW_OFFSET_NS after a rising
  // edge of reg_clk, which a period of REG_PERIOD_NS then keeps.
  task automatic set_clk_period(input real period);
    realtime reg_rise;
    realtime falling;
    realtime rising;
    @(posedge reg_clk);
    reg_rise = $realtime;
    @(posedge clk);
    falling = $realtime + period_ns / 2.0;
    rising  = reg_rise + SLOW_OFFSET_NS;
    while (rising < falling + SLOW_OFFSET_NS) rising += REG_PERIOD_NS;
    period_ns = 2.0 * (rising - falling);
    @(negedge clk);
    period_ns = period;
    @(posedge clk);
    if ($realtime < rising - 0.01 || $realtime > rising + 0.01)
      bench_error($sformatf("clk rose at %0.3f ns, not at %0.3f ns", $realtime, rising));
    note($sformatf("clk period %0.3f ns from %0.3f ns", period_ns, $realtime));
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
      if (cycle - begin_cycle > 4 * progress_limit()) begin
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
    $display("CHECKED %s: longest main hold with output credit %0d cycles, bound TIMEOUT + %0d",
             test_name, ready_held_max, READY_PIPELINE);
    $display("CHECKED %s: longest reference hold in a wait %0d cycles, bound TIMEOUT + %0d",
             test_name, ref_held_max, READY_PIPELINE);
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
      "cyclic_prefix":   run_cyclic_prefix_parts();
      "sequence_errors": run_sequence_errors_parts();
      "short_symbols":   run_short_symbols();
      "band_control":    run_band_control();
      "readback":        run_readback_parts();
      "extremes":        run_extremes_parts();
      "output_stall":    run_output_stall_parts();
      "core_reset":      run_core_reset();
      "register_reset":  run_register_reset();
      "both_resets":     run_both_resets();
      "lost_reference_start", "reference_behind", "timeout_rule", "timeout_extremes",
      "start_after_unlock", "realign_lost_start", "output_stall_wait",
      "ref_wait_unsynchronized", "ref_wait_sequence_errors", "ref_wait_flagged",
      "ref_wait_timeout_one", "readback_full_rate", "smoothing_drift", "smooth_in_flight":
                         run_part(test_name);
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
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    $fatal(1, "oolong_sic_tb: watchdog");
  end

endmodule
