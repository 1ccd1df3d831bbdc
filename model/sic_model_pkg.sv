// =============================================================================
// sic_model_pkg.sv -- bit-exact reference model of Oolong-SIC
// =============================================================================

`ifndef SIC_MODEL_PKG_SV
`define SIC_MODEL_PKG_SV

package sic_model_pkg;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef struct packed {
    logic        start;
    logic [10:0] index;
    logic [63:0] data;
  } beat_t;

  typedef struct {
    beat_t  beat;
    bit     matched;
    int     main_seq;
    int     ref_seq;
    longint leave_edge;
  } expect_t;

  // pass kinds, numbered as update_bin takes them
  localparam int PASS_ADAPTED  = 0;
  localparam int PASS_FROZEN   = 1;
  localparam int PASS_CLEAR    = 2;
  localparam int PASS_DISABLED = 3;

  // ===========================================================================
  // Arithmetic helpers
  // ===========================================================================

  function automatic longint signed16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic logic [15:0] sat16(input longint value);
    longint clamped;
    clamped = saturate(value, 16);
    return clamped[15:0];
  endfunction

  // ===========================================================================
  // Floating codes
  // ===========================================================================

  function automatic logic [15:0] power_code(input logic [31:0] n);
    int          top;
    logic [31:0] aligned;
    if (n == 0) return 16'h0000;
    if (n[31]) return 16'hFFFF;
    top = 30;
    while (!n[top]) top--;
    if (top >= 11) aligned = n >> (top - 11);
    else aligned = n << (11 - top);
    return {5'(top + 1), aligned[10:0]};
  endfunction

  function automatic logic [31:0] power_int(input logic [15:0] code);
    longint unsigned scaled;
    if (code[15:11] == 0) return 32'd0;
    scaled = (64'd2048 + 64'(code[10:0])) << (code[15:11] - 1);
    scaled = scaled >> 11;
    return scaled[31:0];
  endfunction

  // Dither below 2^s times the step of a stored power code with exponent E
  // (6.4)
  function automatic logic [33:0] dither_bits(input logic [38:0] state, input logic [3:0] smooth,
                                              input logic [4:0] exponent);
    int width;
    width = int'(smooth) + ((exponent > 5'd12) ? int'(exponent) - 12 : 0);
    return state[33:0] & 34'((64'd1 << width) - 1);
  endfunction

  function automatic logic [38:0] dither_step(input logic [38:0] state);
    return {state[37:0], state[38] ^ state[34]};
  endfunction

  // ===========================================================================
  // Cancellation
  // ===========================================================================

  function automatic logic [31:0] cancel_bin(input logic [31:0] x, input logic [31:0] r,
                                             input logic [31:0] w);
    longint acc_i;
    longint acc_q;
    acc_i = (signed16(x[15:0]) <<< 14)
          - signed16(w[15:0]) * signed16(r[15:0])
          + signed16(w[31:16]) * signed16(r[31:16])
          + 8192;
    acc_q = (signed16(x[31:16]) <<< 14)
          - signed16(w[15:0]) * signed16(r[31:16])
          - signed16(w[31:16]) * signed16(r[15:0])
          + 8192;
    return {sat16(acc_q >>> 14), sat16(acc_i >>> 14)};
  endfunction

  // ===========================================================================
  // Reciprocal
  // ===========================================================================

  // Seed for mantissa segment k, rounded to nearest. The midpoint is even,
  // so half of it is exact.
  function automatic longint reciprocal_seed(input logic [5:0] segment);
    longint midpoint;
    midpoint = 2048 + 32 * longint'(segment) + 16;
    return ((longint'(1) <<< 24) + midpoint / 2) / midpoint;
  endfunction

  // One Newton step from the seed, giving about 2^26 / x in [2^14, 2^15 - 1]
  function automatic logic [15:0] newton_reciprocal(input logic [11:0] x);
    longint seed;
    longint deficit;
    longint estimate;
    seed     = reciprocal_seed(x[10:5]);
    deficit  = (longint'(1) <<< 25) - longint'(x) * seed;
    estimate = (seed * deficit) >>> 22;
    if (estimate < 16384) estimate = 16384;
    if (estimate > 32767) estimate = 32767;
    return estimate[15:0];
  endfunction

  function automatic logic [15:0] reciprocal_code(input logic [15:0] pn,
                                                  input logic [15:0] floor_reg);
    logic [15:0] bounded;
    logic [15:0] estimate;
    logic [15:0] mantissa;
    bounded = pn;
    if (floor_reg > bounded) bounded = floor_reg;
    if (16'h4000 > bounded) bounded = 16'h4000;
    estimate = newton_reciprocal({1'b1, bounded[10:0]});
    mantissa = (estimate >> 3) - 16'd2048;
    return {bounded[15:11], mantissa[10:0]};
  endfunction

  // ===========================================================================
  // Update
  // ===========================================================================

  function automatic longint round10(input logic [15:0] value);
    return saturate((signed16(value) + 32) >>> 6, 10);
  endfunction

  function automatic logic [31:0] weight_step(input logic [31:0] e, input logic [31:0] r,
                                              input logic [31:0] w, input logic [15:0] recip,
                                              input logic [7:0] mu);
    longint e_i, e_q, r_i, r_q;
    longint g_i, g_q;
    longint scale;
    longint delta_i, delta_q;
    int     shift;
    e_i = round10(e[15:0]);
    e_q = round10(e[31:16]);
    r_i = round10(r[15:0]);
    r_q = round10(r[31:16]);

    // e times conj(r)
    g_i = e_i * r_i + e_q * r_q;
    g_q = e_q * r_i - e_i * r_q;

    scale   = longint'(mu) * (2048 + longint'(recip[10:0]));
    delta_i = g_i * scale;
    delta_q = g_q * scale;
    shift   = (recip[15:11] > 7) ? int'(recip[15:11]) - 7 : 0;
    if (shift > 0) begin
      delta_i = (delta_i + (longint'(1) <<< (shift - 1))) >>> shift;
      delta_q = (delta_q + (longint'(1) <<< (shift - 1))) >>> shift;
    end

    return {sat16(signed16(w[31:16]) + delta_q), sat16(signed16(w[15:0]) + delta_i)};
  endfunction

  // The stored normalizer word is not read in a clear pass, so it may be
  // unknown there.
  function automatic void update_bin(input int kind,
      input logic [31:0] e, input logic [31:0] r, input logic [31:0] w, input logic [31:0] norm,
      input logic [7:0] mu, input logic [3:0] smooth, input logic [15:0] floor_reg,
      input logic [33:0] dither, output logic [31:0] w_new, output logic [31:0] norm_new);
    longint      power;
    longint      previous;
    longint      smoothed;
    logic [15:0] pn;

    // power and normalizer
    power = signed16(r[15:0]) * signed16(r[15:0]) + signed16(r[31:16]) * signed16(r[31:16]);
    if (kind == PASS_CLEAR) begin
      smoothed = power;
    end else begin
      previous = longint'(power_int(norm[15:0]));
      smoothed = previous + ((power - previous + longint'(dither)) >>> smooth);
    end
    pn       = power_code(smoothed[31:0]);
    norm_new = {reciprocal_code(pn, floor_reg), pn};

    // weight
    case (kind)
      PASS_CLEAR:   w_new = 32'd0;
      PASS_ADAPTED: w_new = weight_step(e, r, w, norm[31:16], mu);
      default:      w_new = w;
    endcase
  endfunction


  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_TIMEOUT     = 8'h02;
  localparam logic [7:0] ADDR_FLOOR       = 8'h03;
  localparam logic [7:0] ADDR_STATUS      = 8'h04;
  localparam logic [7:0] ADDR_MAIN_ERRORS = 8'h05;
  localparam logic [7:0] ADDR_REF_ERRORS  = 8'h06;
  localparam logic [7:0] ADDR_TIMEOUTS    = 8'h07;
  localparam logic [7:0] ADDR_REF_DROPS   = 8'h08;
  localparam logic [7:0] ADDR_CLEAR       = 8'h09;
  localparam logic [7:0] ADDR_RB_ADDR     = 8'h0A;
  localparam logic [7:0] ADDR_RB_DATA     = 8'h0B;
  localparam logic [7:0] ADDR_SYMBOLS     = 8'h0C;
  localparam logic [7:0] ADDR_BAND        = 8'h20;

  // status bits, in the order of their counters
  localparam int EVENT_MAIN_ERROR = 0;
  localparam int EVENT_REF_ERROR  = 1;
  localparam int EVENT_TIMEOUT    = 2;
  localparam int EVENT_REF_DROP   = 3;

  // ===========================================================================
  // Beats held by the model
  // ===========================================================================

  localparam int STREAM_MAIN = 0;
  localparam int STREAM_REF  = 1;

  // Matcher timing: edge and skid registers, FIFO with its head, output
  // credits, and the edges after an updating match that the short-symbol
  // hold still sees the pipelines busy
  localparam int EDGE_DEPTH     = 2;
  localparam int FIFO_DEPTH     = 8;
  localparam int OUTPUT_CREDITS = 5;
  localparam int OUTPUT_DELAY   = 4;
  localparam int UPDATE_SPAN    = 12;
  localparam int LOW_HALF       = 1024;

  typedef enum int {CHECK_UNKNOWN, CHECK_IN, CHECK_END} check_state_t;

  typedef enum int {JUDGED_START, JUDGED_IN, JUDGED_ERROR, JUDGED_UNSYNC} judgement_t;

  typedef struct {
    beat_t      beat;
    judgement_t judgement;
    int         symbol;
    int         seq;
  } queued_t;

  typedef struct {
    int          main_seq;
    logic [7:0]  addr;
    logic [31:0] data;
  } timed_write_t;

  // ===========================================================================
  // Block model
  // ===========================================================================

  class sic_model;

    int      update_lanes;
    expect_t out[$];
    int      counts[4];
    bit      locked;

    // global registers
    logic [3:0]  smooth;
    logic [15:0] timeout;
    logic [15:0] floor_code;
    logic [3:0]  status_seen;
    logic [15:0] symbols;
    logic [10:0] readback_bin;
    bit          readback_select;
    bit          readback_done;
    logic [31:0] readback_data;
    bit          readback_slot_due;
    bit          readback_slot;

    // band settings and clear marks
    bit          shadow_enable[32];
    bit          shadow_freeze[32];
    logic [7:0]  shadow_step[32];
    bit          active_enable[32];
    bit          active_freeze[32];
    logic [7:0]  active_step[32];
    logic [31:0] pending_mark;
    logic [31:0] active_mark;
    int          clear_progress[32];
    bit [1:0]    clear_parity_done[32];
    bit          symbol_parity;

    // power dither of each update lane, and the last one applied to each bin
    logic [38:0] dither_state[2];
    logic [33:0] dither_used[2048];

    // state banks
    logic [31:0] weight_word[2048];
    bit          weight_written[2048];
    logic [31:0] norm_word[2048];
    bit          norm_written[2048];

    // stream checkers
    check_state_t check_state[2];
    logic [10:0]  check_next[2];
    int           check_symbol[2];

    // matcher, one call of clock() for every rising edge of clk
    longint       edge_count;
    queued_t      main_edge[$];
    queued_t      ref_edge[$];
    queued_t      main_queue[$];
    queued_t      ref_queue[$];
    int           symbol_offset;
    int           main_pushed;
    int           ref_pushed;
    int           main_gone;
    bit           symbol_long;
    longint       last_update_edge;
    int           credits_used;
    bit           out_transfer_seen;
    int           wait_count;
    int           wait_limit;
    timed_write_t timed_writes[$];

    function new(int update_lanes);
      if (update_lanes != 1 && update_lanes != 2)
        $fatal(1, "sic_model: UPDATE_LANES must be 1 or 2, not %0d", update_lanes);
      this.update_lanes = update_lanes;
      edge_count        = 0;
      core_reset();
    endfunction

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------

    function void core_reset();
      smooth          = 4'd4;
      timeout         = 16'd256;
      floor_code      = 16'h5000;
      status_seen     = '0;
      symbols         = '0;
      readback_bin    = '0;
      readback_select = 0;
      readback_done   = 0;
      readback_data   = '0;
      readback_slot_due = 0;
      readback_slot     = 0;
      foreach (dither_state[lane]) dither_state[lane] = '1;
      foreach (counts[i]) counts[i] = 0;

      for (int band = 0; band < 32; band++) begin
        shadow_enable[band]     = 1;
        shadow_freeze[band]     = 0;
        shadow_step[band]       = 8'h10;
        active_enable[band]     = 1;
        active_freeze[band]     = 0;
        active_step[band]       = 8'h10;
        clear_progress[band]    = 0;
        clear_parity_done[band] = '0;
      end
      pending_mark  = '0;
      active_mark   = '1;
      symbol_parity = 1;

      // Words from before a core reset count as unknown, so that any output
      // that would depend on them is reported.
      for (int bin = 0; bin < 2048; bin++) begin
        weight_word[bin]    = 'x;
        weight_written[bin] = 0;
        norm_word[bin]      = 'x;
        norm_written[bin]   = 0;
      end

      foreach (check_state[stream]) begin
        check_state[stream]  = CHECK_UNKNOWN;
        check_next[stream]   = '0;
        check_symbol[stream] = 0;
      end

      locked            = 0;
      symbol_offset     = 0;
      main_pushed       = 0;
      ref_pushed        = 0;
      main_gone         = 0;
      symbol_long       = 0;
      last_update_edge  = edge_count - longint'(UPDATE_SPAN) - 1;
      credits_used      = 0;
      out_transfer_seen = 0;
      wait_count        = 0;
      wait_limit        = 1;
      main_edge.delete();
      ref_edge.delete();
      main_queue.delete();
      ref_queue.delete();
      timed_writes.delete();
      out.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    function void reg_write(logic [7:0] addr, logic [31:0] data);
      int band;
      if (addr >= ADDR_BAND && addr < ADDR_BAND + 8'd32) begin
        band                = int'(addr) - int'(ADDR_BAND);
        shadow_enable[band] = data[0];
        shadow_freeze[band] = data[1];
        shadow_step[band]   = data[15:8];
        return;
      end

      case (addr)
        ADDR_CONTROL: smooth     = data[3:0];
        ADDR_TIMEOUT: timeout    = data[15:0];
        ADDR_FLOOR:   floor_code = data[15:0];
        ADDR_STATUS: begin
          for (int event_bit = 0; event_bit < 4; event_bit++) begin
            if (data[event_bit]) begin
              status_seen[event_bit] = 0;
              counts[event_bit]      = 0;
            end
          end
        end
        ADDR_CLEAR: pending_mark = pending_mark | data;
        // readback completes at the write, against the words as they are then
        ADDR_RB_ADDR: begin
          readback_bin    = data[10:0];
          readback_select = data[16];
          readback_data   = readback_word(int'(data[10:0]), data[16]);
          readback_done   = 1;
        end
        default: ;
      endcase
    endfunction

    // The block's cycle after a readback request has no output credit. The
    // bench calls this before the clock() of that cycle.
    function void readback_slot_next();
      readback_slot_due = 1;
    endfunction

    function void reg_write_at(int main_seq, logic [7:0] addr, logic [31:0] data);
      timed_write_t request;
      if (main_seq < next_main_seq())
        $error("sic_model: register write timed at main beat %0d, which was already handled",
               main_seq);
      request.main_seq = main_seq;
      request.addr     = addr;
      request.data     = data;
      timed_writes.push_back(request);
    endfunction

    function logic [31:0] reg_read(logic [7:0] addr);
      int band;
      if (addr >= ADDR_BAND && addr < ADDR_BAND + 8'd32) begin
        band = int'(addr) - int'(ADDR_BAND);
        return {16'd0, shadow_step[band], 6'd0, shadow_freeze[band], shadow_enable[band]};
      end

      case (addr)
        ADDR_ID:          return {16'h051C, 8'h04, 8'(update_lanes)};
        ADDR_CONTROL:     return {28'd0, smooth};
        ADDR_TIMEOUT:     return {16'd0, timeout};
        ADDR_FLOOR:       return {16'd0, floor_code};
        ADDR_STATUS:      return {23'd0, locked, 4'd0, status_seen};
        ADDR_MAIN_ERRORS: return 32'(counts[EVENT_MAIN_ERROR]);
        ADDR_REF_ERRORS:  return 32'(counts[EVENT_REF_ERROR]);
        ADDR_TIMEOUTS:    return 32'(counts[EVENT_TIMEOUT]);
        ADDR_REF_DROPS:   return 32'(counts[EVENT_REF_DROP]);
        ADDR_CLEAR:       return pending_mark | active_mark;
        ADDR_RB_ADDR:     return {readback_done, 14'd0, readback_select, 5'd0, readback_bin};
        ADDR_RB_DATA:     return readback_data;
        ADDR_SYMBOLS:     return {16'd0, symbols};
        default:          return 32'd0;
      endcase
    endfunction

    function void apply_timed_writes(int main_seq);
      timed_write_t later[$];
      foreach (timed_writes[i]) begin
        if (timed_writes[i].main_seq <= main_seq)
          reg_write(timed_writes[i].addr, timed_writes[i].data);
        else
          later.push_back(timed_writes[i]);
      end
      timed_writes = later;
    endfunction

    function void count_event(int event_bit);
      status_seen[event_bit] = 1;
      if (counts[event_bit] < 16'hFFFF) counts[event_bit]++;
    endfunction

    // -------------------------------------------------------------------------
    // State banks
    // -------------------------------------------------------------------------

    function bit word_known(int bin, bit select);
      return select ? norm_written[bin] : weight_written[bin];
    endfunction

    function logic [31:0] stored_word(int bin, bit select);
      if (!word_known(bin, select)) return 'x;
      return select ? norm_word[bin] : weight_word[bin];
    endfunction

    // Readback value as of now, masked for a marked band
    function logic [31:0] readback_word(int bin, bit select);
      int band;
      band = bin / 64;
      if (pending_mark[band] || active_mark[band]) return 32'd0;
      if (!word_known(bin, select)) begin
        $error("sic_model: readback of bin %0d (%s) in unmarked band %0d, never written",
               bin, select ? "normalizer" : "weight", band);
        return 'x;
      end
      return stored_word(bin, select);
    endfunction

    // -------------------------------------------------------------------------
    // Band control
    // -------------------------------------------------------------------------

    function int pass_kind(int band);
      if (!active_enable[band]) return PASS_DISABLED;
      if (active_mark[band]) return PASS_CLEAR;
      if (active_freeze[band]) return PASS_FROZEN;
      return PASS_ADAPTED;
    endfunction

    // Main start of symbol leaving the matcher, before the beat is handled
    function void start_symbol();
      for (int band = 0; band < 32; band++) begin
        active_enable[band] = shadow_enable[band];
        active_freeze[band] = shadow_freeze[band];
        active_step[band]   = shadow_step[band];
        // a pending mark restarts the clear, so one lane clears both parities again
        if (pending_mark[band]) begin
          active_mark[band]       = 1;
          clear_parity_done[band] = '0;
        end
        clear_progress[band] = 0;
      end
      pending_mark  = '0;
      symbol_parity = !symbol_parity;
      symbols       = symbols + 16'd1;
    endfunction

    // Count the band's beats matched in order as clear passes this symbol
    function void track_clear(logic [10:0] index, bit matched, int kind);
      int band;
      int offset;
      band   = int'(index[10:6]);
      offset = int'(index[5:1]);
      if (!matched || kind != PASS_CLEAR || clear_progress[band] != offset) begin
        clear_progress[band] = -1;
        return;
      end

      clear_progress[band]++;
      if (clear_progress[band] < 32) return;
      if (update_lanes == 2) begin
        active_mark[band] = 0;
        return;
      end
      clear_parity_done[band][symbol_parity] = 1;
      if (clear_parity_done[band] == 2'b11) begin
        active_mark[band]       = 0;
        clear_parity_done[band] = '0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Datapath
    // -------------------------------------------------------------------------

    function logic [31:0] process_bin(int bin, logic [31:0] x, logic [31:0] r, int kind);
      int          band;
      bit          taken;
      logic [31:0] weight;
      logic [31:0] y;
      logic [31:0] w_new;
      logic [31:0] norm_new;
      logic [33:0] dither;
      int          lane;
      band   = bin / 64;
      taken  = update_lanes == 2 || (bin % 2) == int'(symbol_parity);
      weight = 32'd0;

      if (kind == PASS_ADAPTED || kind == PASS_FROZEN) begin
        if (!weight_written[bin])
          $error("sic_model: output of bin %0d uses a weight that was never written", bin);
        weight = weight_word[bin];
      end
      y = cancel_bin(x, r, weight);
      if (!taken || kind == PASS_DISABLED) return y;

      if (kind != PASS_CLEAR && !norm_written[bin])
        $error("sic_model: update of bin %0d uses a normalizer word that was never written", bin);
      lane   = (update_lanes == 2) ? bin % 2 : 0;
      dither = (kind == PASS_CLEAR) ? 34'd0 : dither_bits(dither_state[lane], smooth, norm_word[bin][15:11]);
      dither_state[lane] = dither_step(dither_state[lane]);
      dither_used[bin]   = dither;
      update_bin(kind, y, r, weight, norm_word[bin], active_step[band], smooth, floor_code,
                 dither, w_new, norm_new);
      if (kind != PASS_FROZEN) begin
        weight_word[bin]    = w_new;
        weight_written[bin] = 1;
      end
      norm_word[bin]    = norm_new;
      norm_written[bin] = 1;
      return y;
    endfunction

    // -------------------------------------------------------------------------
    // Stream checkers
    // -------------------------------------------------------------------------

    // Errors are counted as the beat enters the FIFO and acted on when it
    // reaches the matcher
    function judgement_t sequence_error(int stream);
      check_state[stream] = CHECK_UNKNOWN;
      count_event(stream == STREAM_MAIN ? EVENT_MAIN_ERROR : EVENT_REF_ERROR);
      return JUDGED_ERROR;
    endfunction

    function judgement_t judge(int stream, beat_t beat);
      if (beat.start) begin
        // a start flag on a nonzero index is an error and never starts a symbol
        if (beat.index != 0) return sequence_error(stream);
        check_state[stream] = CHECK_IN;
        check_next[stream]  = 11'd2;
        check_symbol[stream]++;
        return JUDGED_START;
      end

      case (check_state[stream])
        CHECK_IN: begin
          if (beat.index != check_next[stream]) return sequence_error(stream);
          if (beat.index == 11'd2046) check_state[stream] = CHECK_END;
          else check_next[stream] = check_next[stream] + 11'd2;
          return JUDGED_IN;
        end
        CHECK_END: return sequence_error(stream);
        default:   return JUDGED_UNSYNC;
      endcase
    endfunction

    // A beat gets its sequence number at the port and its judgement when it
    // leaves the edge register for the FIFO, in arrival order.
    function queued_t arrive(int stream, beat_t beat);
      queued_t entry;
      entry.beat      = beat;
      entry.judgement = JUDGED_UNSYNC;
      entry.symbol    = 0;
      if (stream == STREAM_MAIN) begin
        entry.seq = main_pushed;
        main_pushed++;
      end else begin
        entry.seq = ref_pushed;
        ref_pushed++;
      end
      return entry;
    endfunction

    function queued_t take(int stream, queued_t entry);
      entry.judgement = judge(stream, entry.beat);
      entry.symbol    = check_symbol[stream];
      return entry;
    endfunction

    // -------------------------------------------------------------------------
    // Matcher actions
    // -------------------------------------------------------------------------

    function int next_main_seq();
      return main_gone;
    endfunction

    function void begin_main(queued_t entry);
      apply_timed_writes(entry.seq);
      if (entry.judgement == JUDGED_START) start_symbol();
      main_gone++;
    endfunction

    function void pass_main();
      queued_t main_entry;
      expect_t result;
      main_entry = main_queue.pop_front();
      begin_main(main_entry);
      result.beat       = main_entry.beat;
      result.matched    = 0;
      result.main_seq   = main_entry.seq;
      result.ref_seq    = -1;
      result.leave_edge = edge_count;
      out.push_back(result);
      track_clear(main_entry.beat.index, 0, PASS_DISABLED);
    endfunction

    function void match_heads();
      queued_t     main_entry;
      queued_t     ref_entry;
      expect_t     result;
      int          bin;
      int          kind;
      main_entry = main_queue.pop_front();
      ref_entry  = ref_queue.pop_front();
      begin_main(main_entry);

      bin  = int'(main_entry.beat.index);
      kind = pass_kind(bin / 64);
      if (kind != PASS_DISABLED) last_update_edge = edge_count;
      result.beat              = main_entry.beat;
      result.beat.data[31:0]   = process_bin(bin, main_entry.beat.data[31:0],
                                             ref_entry.beat.data[31:0], kind);
      result.beat.data[63:32]  = process_bin(bin + 1, main_entry.beat.data[63:32],
                                             ref_entry.beat.data[63:32], kind);
      result.matched    = 1;
      result.main_seq   = main_entry.seq;
      result.ref_seq    = ref_entry.seq;
      result.leave_edge = edge_count;
      out.push_back(result);
      track_clear(main_entry.beat.index, 1, kind);
    endfunction

    // -------------------------------------------------------------------------
    // Matcher
    // -------------------------------------------------------------------------

    function bit in_sequence(queued_t entry);
      return entry.judgement == JUDGED_START || entry.judgement == JUDGED_IN;
    endfunction

    function longint position(queued_t entry, int offset);
      return (longint'(entry.symbol) + longint'(offset)) * 2048 + longint'(entry.beat.index);
    endfunction

    // Output credit, with an output transfer seen one edge late
    function bit credit();
      return (credits_used != OUTPUT_CREDITS || out_transfer_seen) && !readback_slot;
    endfunction

    // The counting cycle that reaches TIMEOUT (0 acts as 1) is an expiry
    function bit wait_due();
      return wait_count + 1 >= wait_limit;
    endfunction

    // The beat whose count runs: main beats by sequence number, reference
    // beats by sequence number and above every main number; -1 for none
    function longint waiting_beat();
      bit main_ok;
      bit ref_ok;
      main_ok = main_queue.size() != 0;
      ref_ok  = ref_queue.size() != 0;
      if (main_ok && (locked || main_queue[0].judgement == JUDGED_START))
        return longint'(main_queue[0].seq);
      if (!locked && ref_ok && ref_queue[0].judgement == JUDGED_START)
        return (longint'(1) << 40) + longint'(ref_queue[0].seq);
      return -1;
    endfunction

    // One edge while locked: at most one main and one reference beat leave.
    // Returns whether the waiting main beat counted. With a main beat at the
    // matcher nothing acts without output credit, so a reference beat behind
    // or out of sequence is kept until credit returns.
    function bit act_locked();
      bit     main_ok;
      bit     ref_ok;
      bit     main_good;
      bit     ref_good;
      bit     both_good;
      bit     equal;
      bit     behind;
      bit     acting;
      bit     counting;
      bit     expire;
      bit     match;
      bit     drop;
      bit     pass;
      bit     ref_bad;
      bit     main_bad;
      longint main_position;
      longint ref_position;
      main_ok   = main_queue.size() != 0;
      ref_ok    = ref_queue.size() != 0;
      main_good = main_ok && in_sequence(main_queue[0]);
      ref_good  = ref_ok && in_sequence(ref_queue[0]);
      main_bad  = main_ok && !main_good;
      ref_bad   = ref_ok && !ref_good;
      both_good = main_good && ref_good;
      equal     = 0;
      behind    = 0;
      if (both_good) begin
        main_position = position(main_queue[0], 0);
        ref_position  = position(ref_queue[0], symbol_offset);
        equal         = ref_position == main_position;
        behind        = ref_position < main_position;
      end

      acting   = !main_ok || credit();
      counting = main_good && credit() && (!ref_ok || ref_bad || behind);
      expire   = counting && wait_due();
      match    = both_good && equal && credit();
      drop     = both_good && behind && credit();
      pass     = (main_bad || (both_good && !equal && !behind)) && credit();

      if (match) begin
        match_heads();
      end else begin
        if ((ref_bad && acting) || drop) void'(ref_queue.pop_front());
        if (drop) count_event(EVENT_REF_DROP);
        if (pass || expire) pass_main();
      end
      if (expire) count_event(EVENT_TIMEOUT);
      // an out-of-sequence reference beat counts as an error, never as a drop
      if ((ref_bad && acting) || (main_bad && credit()) || expire) locked = 0;
      return counting;
    endfunction

    // One edge while searching. A main start waits ahead of a reference
    // start. A reference start counts the cycles with no main beat at the
    // matcher and those in which a main beat out of sequence passes, so an
    // output stall holds its count. A main start without credit keeps every
    // reference beat.
    function bit act_searching();
      bit main_ok;
      bit ref_ok;
      bit main_start;
      bit main_good;
      bit ref_start;
      bit count_main;
      bit count_ref;
      bit match;
      bit pass;
      bit late_ref;
      bit drop;
      bit main_expire;
      bit ref_expire;
      main_ok     = main_queue.size() != 0;
      ref_ok      = ref_queue.size() != 0;
      main_start  = main_ok && main_queue[0].judgement == JUDGED_START;
      main_good   = main_ok && in_sequence(main_queue[0]);
      ref_start   = ref_ok && ref_queue[0].judgement == JUDGED_START;
      count_main  = main_start && !ref_start && credit();
      count_ref   = ref_start && (!main_ok || (!main_good && credit()));
      match       = main_start && ref_start && credit();
      pass        = main_ok && !main_start && credit();
      late_ref    = ref_start && pass && !main_queue[0].beat.start &&
                    main_queue[0].beat.index < 11'(LOW_HALF);
      main_expire = count_main && wait_due();
      ref_expire  = count_ref && wait_due();
      drop        = (ref_ok && !ref_start && (!main_start || credit())) || late_ref || ref_expire;

      if (match) begin
        symbol_offset = main_queue[0].symbol - ref_queue[0].symbol;
        locked        = 1;
        match_heads();
      end else begin
        if (drop) void'(ref_queue.pop_front());
        if (pass || main_expire) pass_main();
      end
      if (main_expire || ref_expire) count_event(EVENT_TIMEOUT);
      return count_main || count_ref;
    endfunction

    // -------------------------------------------------------------------------
    // Clock
    // -------------------------------------------------------------------------

    // The start of a symbol of fewer than 64 beats waits in the edge register
    // until the FIFO is empty and no updating match is in the pipelines.
    function bit start_held();
      beat_t beat;
      beat = main_edge[0].beat;
      if (!beat.start || beat.index != 0 || symbol_long) return 0;
      return main_queue.size() != 0 || edge_count - last_update_edge <= longint'(UPDATE_SPAN);
    endfunction

    function bit main_ready();
      return main_edge.size() < EDGE_DEPTH;
    endfunction

    function bit ref_ready();
      return ref_edge.size() < EDGE_DEPTH;
    endfunction

    // One rising edge of clk, with the transfers at the three ports in it.
    // Every decision is taken from the state before the edge.
    function void clock(bit main_valid, beat_t main_beat, bit ref_valid, beat_t ref_beat,
                        bit out_transfer);
      bit      main_take;
      bit      ref_take;
      bit      counting;
      longint  waiting;
      int      gone;
      queued_t entry;
      edge_count++;
      readback_slot     = readback_slot_due;
      readback_slot_due = 0;
      main_take = main_edge.size() != 0 && main_queue.size() < FIFO_DEPTH && !start_held();
      ref_take  = ref_edge.size() != 0 && ref_queue.size() < FIFO_DEPTH;

      gone     = main_gone;
      waiting  = waiting_beat();
      counting = locked ? act_locked() : act_searching();

      credits_used      = credits_used + (main_gone - gone) - int'(out_transfer_seen);
      out_transfer_seen = out_transfer;

      if (main_take) begin
        entry = take(STREAM_MAIN, main_edge.pop_front());
        if (entry.judgement == JUDGED_START) symbol_long = 0;
        else if (entry.judgement == JUDGED_IN && entry.beat.index >= 11'd126) symbol_long = 1;
        main_queue.push_back(entry);
      end
      if (ref_take) ref_queue.push_back(take(STREAM_REF, ref_edge.pop_front()));

      // The count belongs to the waiting beat, and restarts whenever the
      // next cycle has another one or none.
      if (waiting < 0 || waiting_beat() != waiting) begin
        wait_count = 0;
        wait_limit = (timeout == 16'd0) ? 1 : int'(timeout);
      end else if (counting) begin
        wait_count++;
      end

      if (main_valid) begin
        if (!main_ready()) $error("sic_model: main beat transferred with the skid register full");
        main_edge.push_back(arrive(STREAM_MAIN, main_beat));
      end
      if (ref_valid) begin
        if (!ref_ready()) $error("sic_model: reference beat transferred with the skid register full");
        ref_edge.push_back(arrive(STREAM_REF, ref_beat));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Beats in flight
    // -------------------------------------------------------------------------

    function int main_in_flight();
      return main_edge.size() + main_queue.size();
    endfunction

    function int ref_in_flight();
      return ref_edge.size() + ref_queue.size();
    endfunction

    // While searching every reference beat leaves by itself, a start at the
    // latest when its wait expires.
    function bit reference_waiting();
      return !locked && ref_in_flight() != 0;
    endfunction

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------

    function void report();
      $display("sic_model: %0d main and %0d reference beats, %0d out, locked %0d, symbols %0d",
               main_pushed, ref_pushed, out.size(), locked, symbols);
      $display("sic_model: main errors %0d, reference errors %0d, timeouts %0d, drops %0d",
               counts[EVENT_MAIN_ERROR], counts[EVENT_REF_ERROR], counts[EVENT_TIMEOUT],
               counts[EVENT_REF_DROP]);
      $display("sic_model: bands marked %08h", pending_mark | active_mark);
    endfunction

  endclass

endpackage

`endif
