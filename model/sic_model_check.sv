// =============================================================================
// sic_model_check.sv -- directed self-check of the reference model
// =============================================================================

// A file list in name order puts this file ahead of the package, so the
// package is included here, by its path from the repository root.
`include "model/sic_model_pkg.sv"

// =============================================================================
// Port driver
// =============================================================================

// Each beat waits at its source for its gap in edges after the beat before
// it, and transfers when the model's port is ready. The output is always
// ready, so each beat transfers there OUTPUT_DELAY edges after it leaves the
// matcher.
class port_driver;

  sic_model_pkg::sic_model model;
  sic_model_pkg::beat_t    main_beats[$];
  sic_model_pkg::beat_t    ref_beats[$];
  int                      main_gaps[$];
  int                      ref_gaps[$];
  int                      main_gap_left;
  int                      ref_gap_left;
  bit                      main_loaded;
  bit                      ref_loaded;
  longint                  out_due[$];
  longint                  stall_first;
  longint                  stall_last;

  function new(sic_model_pkg::sic_model model);
    this.model = model;
  endfunction

  function void queue_main(sic_model_pkg::beat_t beat, int gap = 0);
    main_beats.push_back(beat);
    main_gaps.push_back(gap);
  endfunction

  function void queue_ref(sic_model_pkg::beat_t beat, int gap = 0);
    ref_beats.push_back(beat);
    ref_gaps.push_back(gap);
  endfunction

  function bit offered(ref int gaps[$], ref bit loaded, ref int gap_left);
    if (gaps.size() == 0) return 0;
    if (!loaded) begin
      gap_left = gaps[0];
      loaded   = 1;
    end
    if (gap_left == 0) return 1;
    gap_left--;
    return 0;
  endfunction

  function void step();
    bit                   main_valid;
    bit                   ref_valid;
    bit                   out_transfer;
    int                   gone;
    sic_model_pkg::beat_t main_beat;
    sic_model_pkg::beat_t ref_beat;
    main_valid   = offered(main_gaps, main_loaded, main_gap_left) && model.main_ready();
    ref_valid    = offered(ref_gaps, ref_loaded, ref_gap_left) && model.ref_ready();
    out_transfer = out_due.size() != 0 && out_due[0] <= model.edge_count + 1 &&
                   (model.edge_count + 1 < stall_first || model.edge_count + 1 > stall_last);
    main_beat    = main_valid ? main_beats[0] : '0;
    ref_beat     = ref_valid ? ref_beats[0] : '0;
    gone         = model.main_gone;

    model.clock(main_valid, main_beat, ref_valid, ref_beat, out_transfer);

    if (out_transfer) void'(out_due.pop_front());
    if (main_valid) begin
      void'(main_beats.pop_front());
      void'(main_gaps.pop_front());
      main_loaded = 0;
    end
    if (ref_valid) begin
      void'(ref_beats.pop_front());
      void'(ref_gaps.pop_front());
      ref_loaded = 0;
    end
    for (int beat = gone; beat < model.main_gone; beat++)
      out_due.push_back(model.edge_count + longint'(sic_model_pkg::OUTPUT_DELAY));
  endfunction

  // No output transfer at the edges from first to last
  function void stall(longint first, longint last);
    stall_first = first;
    stall_last  = last;
  endfunction

  function void steps(int count);
    repeat (count) step();
  endfunction

  // Until every main beat has left and no reference beat waits to time out.
  // Reference beats held while locked with no main beat stay where they are.
  function bit run(int limit = 400000);
    for (int edge_number = 0; edge_number < limit; edge_number++) begin
      if (main_beats.size() == 0 && ref_beats.size() == 0 && model.main_in_flight() == 0 &&
          !model.reference_waiting() && out_due.size() == 0)
        return 1;
      step();
    end
    $display("port_driver: traffic still in flight after %0d edges", limit);
    return 0;
  endfunction

endclass

module sic_model_check;

  import sic_model_pkg::*;

  int          checks;
  int          failures;
  logic [31:0] random_state;

  // main and reference bins of every symbol, and the weight that relates them
  logic [31:0] main_bin[2048];
  logic [31:0] ref_bin[2048];
  logic [31:0] true_weight[2048];

  // ===========================================================================
  // Helpers
  // ===========================================================================

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] complex_bin(int i, int q);
    return {16'(q), 16'(i)};
  endfunction

  function automatic int real_part(logic [31:0] bin);
    return int'($signed(bin[15:0]));
  endfunction

  function automatic int imag_part(logic [31:0] bin);
    return int'($signed(bin[31:16]));
  endfunction

  function automatic bit in_dead_zone(logic [31:0] bin);
    return real_part(bin) >= -32 && real_part(bin) <= 31
        && imag_part(bin) >= -32 && imag_part(bin) <= 31;
  endfunction

  function automatic longint power_of(logic [31:0] bin);
    return longint'(real_part(bin)) * real_part(bin) + longint'(imag_part(bin)) * imag_part(bin);
  endfunction

  // Residual of a converged weight. The error is left inside the 10-bit
  // dead zone, so |w - w_true| |r| / 2^14 stays below about 49.
  function automatic bit weight_near(logic [31:0] weight, logic [31:0] wanted, logic [31:0] r);
    longint distance;
    distance = power_of(complex_bin(real_part(weight) - real_part(wanted),
                                    imag_part(weight) - imag_part(wanted)));
    return distance * power_of(r) <= longint'(49 * 16384) * longint'(49 * 16384);
  endfunction

  function automatic beat_t make_beat(bit start, int index, logic [63:0] data);
    beat_t beat;
    beat.start = start;
    beat.index = 11'(index);
    beat.data  = data;
    return beat;
  endfunction

  function automatic beat_t main_beat(int index);
    return make_beat(index == 0, index, {main_bin[index + 1], main_bin[index]});
  endfunction

  function automatic beat_t ref_beat(int index);
    return make_beat(index == 0, index, {ref_bin[index + 1], ref_bin[index]});
  endfunction

  // Reference bins of at least 400 in magnitude, weights within +-1.0, so
  // the main bins never saturate.
  function automatic void plant_scene();
    int ref_i;
    int ref_q;
    int weight_i;
    int weight_q;
    for (int bin = 0; bin < 2048; bin++) begin
      do begin
        ref_i = random_range(-14000, 14000);
        ref_q = random_range(-14000, 14000);
      end while (longint'(ref_i) * ref_i + longint'(ref_q) * ref_q < 160000);
      weight_i         = random_range(-16000, 16000);
      weight_q         = random_range(-16000, 16000);
      ref_bin[bin]     = complex_bin(ref_i, ref_q);
      true_weight[bin] = complex_bin(weight_i, weight_q);
      main_bin[bin]    = cancel_bin(32'd0, ref_bin[bin], complex_bin(-weight_i, -weight_q));
    end
  endfunction

  function automatic void push_beats(sic_model model, int first, int count);
    port_driver driver;
    driver = new(model);
    for (int beat = first; beat < first + count; beat++) begin
      driver.queue_main(main_beat(2 * beat));
      driver.queue_ref(ref_beat(2 * beat));
    end
    check(driver.run(), $sformatf("beats %0d to %0d leave the matcher", first, first + count - 1));
  endfunction

  function automatic void push_symbol(sic_model model, int beats);
    push_beats(model, 0, beats);
  endfunction

  function automatic logic [31:0] output_bin(expect_t result, int bin);
    return bin[0] ? result.beat.data[63:32] : result.beat.data[31:0];
  endfunction

  function automatic logic [31:0] fresh_norm(logic [31:0] r);
    logic [15:0] code;
    code = power_code(32'(power_of(r)));
    return {reciprocal_code(code, 16'h5000), code};
  endfunction

  // ===========================================================================
  // Arithmetic
  // ===========================================================================

  function automatic void check_arithmetic();
    logic [31:0] x;
    logic [31:0] r;
    logic [31:0] w;
    logic [31:0] norm;
    logic [31:0] error;
    logic [31:0] n;
    logic [15:0] code;
    logic [15:0] estimate;
    logic [15:0] recip;
    int          divisor;
    int          quotient;
    int          exponents[5] = '{8, 9, 15, 22, 31};
    bit          all_good;

    // zero weight
    all_good = 1;
    for (int trial = 0; trial < 4000; trial++) begin
      x = (trial < 4) ? {trial[1] ? 16'h8000 : 16'h7FFF, trial[0] ? 16'h8000 : 16'h7FFF}
                      : next_random();
      r = next_random();
      if (cancel_bin(x, r, 32'd0) !== x) all_good = 0;
    end
    check(all_good, "w = 0 must give y = x");

    // output saturation
    r = complex_bin(-32768, 32767);
    check(cancel_bin(complex_bin(32767, -32768), r, complex_bin(16384, 0))
          === complex_bin(32767, -32768), "full-scale output must saturate");
    check(cancel_bin(32'd0, complex_bin(-32768, -32768), complex_bin(-32768, 32767))
          === complex_bin(-32768, -2), "extreme weight and reference saturate");
    check(cancel_bin(complex_bin(100, -100), complex_bin(16384, 0), complex_bin(8192, 0))
          === complex_bin(-8092, -100), "half weight on a real reference");

    // power codes
    check(power_code(32'd0) == 16'h0000 && power_code(32'd1) == 16'h0800, "power code of 0 and 1");
    check(power_code(32'h8000_0000) == 16'hFFFF && power_code(32'hFFFF_FFFF) == 16'hFFFF,
          "power code saturates from 2^31");
    check(power_code(32'(power_of(complex_bin(-32768, -32768)))) == 16'hFFFF,
          "full-scale reference power saturates the code");
    all_good = 1;
    for (int trial = 0; trial < 4000; trial++) begin
      n = next_random() >> (next_random() % 32);
      if (n[31] || n == 0) continue;
      if (power_int(power_code(n)) > n || (longint'(n) - longint'(power_int(power_code(n)))) * 2048 >= longint'(n))
        all_good = 0;
    end
    check(all_good, "decoded power code truncates within one part in 2048");

    // Newton estimate and reciprocal mantissa for every mantissa value
    all_good = 1;
    for (int mantissa = 0; mantissa < 2048; mantissa++) begin
      divisor  = 2048 + mantissa;
      estimate = newton_reciprocal(12'(divisor));
      quotient = (1 << 26) / divisor;
      if (quotient > 32767) quotient = 32767;
      if (int'(estimate) > quotient || int'(estimate) < quotient - 2) all_good = 0;
      foreach (exponents[i]) begin
        code  = {5'(exponents[i]), 11'(mantissa)};
        recip = reciprocal_code(code, 16'd0);
        if (recip[15:11] != code[15:11]) all_good = 0;
        if (2048 + int'(recip[10:0]) > (1 << 23) / divisor
            || 2048 + int'(recip[10:0]) < (1 << 23) / divisor - 1) all_good = 0;
      end
    end
    check(all_good, "reciprocal mantissa within one unit of 2^23/x, estimate within 2 of 2^26/x");

    // floor
    check(reciprocal_code(16'h0000, 16'h5000) == reciprocal_code(16'h5000, 16'h0000),
          "power below FLOOR uses FLOOR");
    check(reciprocal_code(16'h2000, 16'h1000) == reciprocal_code(16'h4000, 16'h0000),
          "FLOOR below 0x4000 acts as 0x4000");
    check(reciprocal_code(16'h6123, 16'h5000) == reciprocal_code(16'h6123, 16'h0000),
          "power above FLOOR is not bounded");

    // pass kinds
    r    = complex_bin(3000, -1200);
    w    = complex_bin(5000, 700);
    norm = fresh_norm(r);
    update_bin(PASS_CLEAR, complex_bin(55, 66), r, w, 32'hxxxx_xxxx, 8'h10, 4'd4, 16'h5000, 34'd0, x, n);
    check(x == 32'd0 && n == norm, "clear pass writes zero weight and the fresh normalizer");
    update_bin(PASS_FROZEN, complex_bin(900, 900), r, w, norm, 8'h10, 4'd4, 16'h5000, 34'd0, x, n);
    check(x == w && n == norm, "frozen pass keeps the weight, steady power keeps the normalizer");
    update_bin(PASS_ADAPTED, complex_bin(0, 0), r, w, norm, 8'hFF, 4'd4, 16'h5000, 34'd0, x, n);
    check(x == w, "zero error leaves the weight");

    // smoothing, both signs
    norm = {16'h4800, power_code(32'd65536)};
    update_bin(PASS_FROZEN, 32'd0, complex_bin(1000, 0), w, norm, 8'h10, 4'd4, 16'h5000, 34'd0, x, n);
    check(n[15:0] == power_code(32'd123940), "smoothed power rises by 1/16 of the difference");
    update_bin(PASS_FROZEN, 32'd0, complex_bin(0, 100), w, norm, 8'h10, 4'd4, 16'h5000, 34'd0, x, n);
    check(n[15:0] == power_code(32'd62065), "smoothed power falls by 1/16 of the difference");
    update_bin(PASS_FROZEN, 32'd0, complex_bin(0, 100), w, norm, 8'h10, 4'd0, 16'h5000, 34'd0, x, n);
    check(n[15:0] == power_code(32'd10000), "SMOOTH 0 takes the new power");

    // weight step by hand: e10 = 3, r10 = 1, mu = 1, R = 1.0005 * 2^-9
    update_bin(PASS_ADAPTED, complex_bin(192, 0), complex_bin(64, 0), 32'd0, 32'h4801_0000,
               8'h01, 4'd4, 16'h5000, 34'd0, x, n);
    check(x == complex_bin(1537, 0), "step 6147 / 4 rounds to 1537");
    update_bin(PASS_ADAPTED, complex_bin(0, 192), complex_bin(64, 0), 32'd0, 32'h4801_0000,
               8'h01, 4'd4, 16'h5000, 34'd0, x, n);
    check(x == complex_bin(0, 1537), "imaginary error steps the imaginary weight");
    update_bin(PASS_ADAPTED, complex_bin(192, 0), complex_bin(0, 64), complex_bin(100, 100),
               32'h4801_0000, 8'h01, 4'd4, 16'h5000, 34'd0, x, n);
    check(x == complex_bin(100, -1437), "step uses the conjugate reference");
    update_bin(PASS_ADAPTED, complex_bin(192, 0), complex_bin(64, 0), 32'd0, 32'h3800_0000,
               8'h01, 4'd4, 16'h5000, 34'd0, x, n);
    check(x == complex_bin(6144, 0), "reciprocal exponent up to 7 leaves the step unshifted");
    update_bin(PASS_ADAPTED, complex_bin(31, -32), complex_bin(30000, 0), 32'd0, 32'h4801_0000,
               8'hFF, 4'd4, 16'h5000, 34'd0, x, n);
    check(x == 32'd0, "error inside the 10-bit dead zone gives no step");
    update_bin(PASS_ADAPTED, complex_bin(-32768, -32768), complex_bin(-32768, -32768),
               complex_bin(-30000, 30000), {16'h0000, 16'h0000}, 8'hFF, 4'd0, 16'h0000, 34'd0, x, n);
    check(x == complex_bin(32767, 30000), "weight step saturates the weight");

    // convergence of one bin
    w     = complex_bin(9830, -4915);
    x     = cancel_bin(32'd0, r, complex_bin(-9830, 4915));
    update_bin(PASS_CLEAR, x, r, 32'd0, 32'd0, 8'hC0, 4'd4, 16'h5000, 34'd0, w, norm);
    for (int symbol = 0; symbol < 10; symbol++) begin
      error = cancel_bin(x, r, w);
      update_bin(PASS_ADAPTED, error, r, w, norm, 8'hC0, 4'd4, 16'h5000, 34'd0, w, norm);
    end
    check(in_dead_zone(cancel_bin(x, r, w)), "error of a constant reference falls to the dead zone");
    check(weight_near(w, complex_bin(9830, -4915), r), "weight of a constant reference converges");
  endfunction

  // ===========================================================================
  // Registers
  // ===========================================================================

  function automatic void check_registers(int lanes);
    sic_model   model;
    port_driver driver;
    bit         all_good;
    model = new(lanes);

    check(model.reg_read(8'h00) == {16'h051C, 8'h04, 8'(lanes)}, "ID");
    check(model.reg_read(8'h01) == 32'd4 && model.reg_read(8'h02) == 32'd256
          && model.reg_read(8'h03) == 32'h5000, "CONTROL, TIMEOUT and FLOOR reset values");
    check(model.reg_read(8'h04) == 32'd0 && model.reg_read(8'h0C) == 32'd0, "STATUS and SYMBOLS reset");
    check(model.reg_read(8'h09) == 32'hFFFF_FFFF, "every band marked after reset");
    check(model.reg_read(8'h0A) == 32'd0 && model.reg_read(8'h0B) == 32'd0, "readback reset values");
    all_good = 1;
    for (int band = 0; band < 32; band++)
      if (model.reg_read(8'h20 + 8'(band)) != 32'h0000_1001) all_good = 0;
    check(all_good, "BAND reset values");
    check(model.reg_read(8'h0D) == 0 && model.reg_read(8'h1F) == 0 && model.reg_read(8'h40) == 0
          && model.reg_read(8'hFF) == 0, "unmapped addresses read zero");

    model.reg_write(8'h01, 32'hFFFF_FFF7);
    model.reg_write(8'h02, 32'hABCD_0000);
    model.reg_write(8'h03, 32'h1234_3000);
    model.reg_write(8'h00, 32'h0);
    model.reg_write(8'h0C, 32'h55);
    model.reg_write(8'h25, 32'hFFFF_FFFF);
    check(model.reg_read(8'h01) == 32'd7 && model.reg_read(8'h02) == 32'd0
          && model.reg_read(8'h03) == 32'h3000, "RW fields keep their own bits");
    check(model.reg_read(8'h00) == {16'h051C, 8'h04, 8'(lanes)} && model.reg_read(8'h0C) == 0,
          "RO registers ignore writes");
    check(model.reg_read(8'h25) == 32'h0000_FF03, "BAND keeps ENABLE, FREEZE and STEP");
    check(model.reg_read(8'h09) == 32'hFFFF_FFFF, "CLEAR write adds to the marks");

    // sticky status and saturating counter
    driver = new(model);
    for (int beat = 0; beat < 65540; beat++)
      driver.queue_main(make_beat(1, 4, 64'd0));
    void'(driver.run());
    check(model.reg_read(8'h05) == 32'hFFFF && model.reg_read(8'h04) == 32'h1,
          "main error counter saturates and sets STATUS bit 0");
    check(model.out.size() == 65540 && !model.out[65539].matched, "error beats pass unchanged");
    model.reg_write(8'h04, 32'h0000_000E);
    check(model.reg_read(8'h05) == 32'hFFFF, "STATUS bits 1 to 3 leave the main error counter");
    model.reg_write(8'h04, 32'h0000_0001);
    check(model.reg_read(8'h05) == 0 && model.reg_read(8'h04) == 0, "STATUS bit 0 clears its counter");
  endfunction

  // ===========================================================================
  // Clear after reset
  // ===========================================================================

  function automatic void check_clear_after_reset(int lanes);
    sic_model model;
    bit       all_good;
    bit       even_known;
    bit       odd_known;
    model = new(lanes);
    plant_scene();

    push_symbol(model, 1024);
    all_good = model.out.size() == 1024;
    foreach (model.out[beat])
      if (!model.out[beat].matched || model.out[beat].beat != main_beat(2 * beat)) all_good = 0;
    check(all_good, "clear pass after reset passes every main beat unchanged");

    even_known = 1;
    odd_known  = 0;
    for (int bin = 0; bin < 2048; bin += 2) begin
      if (!model.word_known(bin, 0) || model.stored_word(bin, 0) != 0
          || model.stored_word(bin, 1) != fresh_norm(ref_bin[bin])) even_known = 0;
      if (model.word_known(bin + 1, 0) || model.word_known(bin + 1, 1)) odd_known = 1;
    end
    check(even_known, "clear pass writes zero weights and restarts the normalizer");
    if (lanes == 2) begin
      check(model.reg_read(8'h09) == 0, "two lanes: marks drop after one clear pass");
      check(model.word_known(1, 0) && model.stored_word(2047, 1) == fresh_norm(ref_bin[2047]),
            "two lanes: odd bins cleared in the same symbol");
      return;
    end

    check(!odd_known && model.reg_read(8'h09) == 32'hFFFF_FFFF,
          "one lane: odd bins wait for the odd symbol, marks stay");
    model.out.delete();
    push_symbol(model, 1024);
    all_good = 1;
    for (int bin = 1; bin < 2048; bin += 2)
      if (model.stored_word(bin, 0) != 0 || model.stored_word(bin, 1) != fresh_norm(ref_bin[bin]))
        all_good = 0;
    check(all_good && model.reg_read(8'h09) == 0, "one lane: marks drop after the odd symbol");
    check(model.out[5].beat == main_beat(10), "one lane: even bins still pass in the odd symbol");
  endfunction

  // ===========================================================================
  // Convergence, freeze, clear request, readback
  // ===========================================================================

  function automatic void check_convergence(int lanes);
    sic_model    model;
    int          tracked[4] = '{0, 777, 1234, 2047};
    logic [31:0] track_weight[4];
    logic [31:0] track_norm[4];
    logic [31:0] weight;
    logic [31:0] y;
    logic [31:0] frozen[64];
    int          symbols;
    int          band_base;
    bit          marked;
    bit          exact;
    bit          converged;
    bit          all_good;
    model = new(lanes);
    plant_scene();
    for (int band = 0; band < 32; band++) model.reg_write(8'h20 + 8'(band), 32'h0000_C001);

    // every symbol against a bin-by-bin recomputation
    symbols = lanes == 2 ? 13 : 26;
    exact   = 1;
    foreach (tracked[i]) track_weight[i] = 32'd0;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      model.out.delete();
      push_symbol(model, 1024);
      marked = lanes == 2 ? symbol == 0 : symbol < 2;
      foreach (tracked[i]) begin
        weight = marked ? 32'd0 : track_weight[i];
        y      = cancel_bin(main_bin[tracked[i]], ref_bin[tracked[i]], weight);
        if (output_bin(model.out[tracked[i] / 2], tracked[i]) != y) exact = 0;
        if (lanes == 2 || tracked[i] % 2 == symbol % 2)
          update_bin(marked ? PASS_CLEAR : PASS_ADAPTED, y, ref_bin[tracked[i]], weight,
                     track_norm[i], 8'hC0, 4'd4, 16'h5000, model.dither_used[tracked[i]],
                     track_weight[i], track_norm[i]);
      end
    end
    check(exact, "model output matches the bin-by-bin recomputation");
    check(model.reg_read(8'h0C) == 32'(symbols), "SYMBOLS counts main starts");

    converged = 1;
    for (int bin = 0; bin < 2048; bin++) begin
      if (!in_dead_zone(output_bin(model.out[bin / 2], bin))) converged = 0;
      if (!weight_near(model.stored_word(bin, 0), true_weight[bin], ref_bin[bin])) converged = 0;
    end
    check(converged, "every bin converges to its weight for a constant reference");
    check(model.counts[0] == 0 && model.counts[1] == 0 && model.counts[2] == 0
          && model.counts[3] == 0 && model.locked, "steady streams stay locked with no events");

    // freeze band 7, clear band 3
    for (int bin = 0; bin < 64; bin++) frozen[bin] = model.stored_word(7 * 64 + bin, 0);
    model.reg_write(8'h27, 32'h0000_C003);
    model.reg_write(8'h09, 32'h0000_0008);
    check(model.reg_read(8'h09) == 32'h0000_0008, "CLEAR reads the pending mark");
    model.reg_write(8'h0A, 32'h0000_00C5);
    check(model.reg_read(8'h0A) == 32'h8000_00C5 && model.reg_read(8'h0B) == 0,
          "readback of a marked band is zero");
    model.reg_write(8'h0A, 32'h0001_0105);
    check(model.reg_read(8'h0B) == model.stored_word(261, 1) && model.reg_read(8'h0A) == 32'h8001_0105,
          "readback of a normalizer word");

    model.out.delete();
    push_symbol(model, 1024);
    band_base = 3 * 64;
    all_good  = 1;
    for (int bin = band_base; bin < band_base + 64; bin++)
      if (output_bin(model.out[bin / 2], bin) != main_bin[bin]) all_good = 0;
    check(all_good, "clear pass cancels with zero weight");
    all_good = 1;
    for (int bin = 0; bin < 64; bin++) begin
      y = cancel_bin(main_bin[7 * 64 + bin], ref_bin[7 * 64 + bin], frozen[bin]);
      if (model.stored_word(7 * 64 + bin, 0) != frozen[bin]) all_good = 0;
      if (output_bin(model.out[(7 * 64 + bin) / 2], 7 * 64 + bin) != y) all_good = 0;
    end
    check(all_good, "frozen band cancels with its stored weights and keeps them");
    if (lanes == 1) begin
      check(model.reg_read(8'h09) == 32'h0000_0008, "one lane: band 3 stays marked after one symbol");
      push_symbol(model, 1024);
    end
    all_good = model.reg_read(8'h09) == 0;
    for (int bin = band_base; bin < band_base + 64; bin++)
      if (model.stored_word(bin, 0) != 0 || model.stored_word(bin, 1) != fresh_norm(ref_bin[bin]))
        all_good = 0;
    check(all_good, "clear request zeroes the band and restarts its normalizers");
    model.reg_write(8'h0A, 32'h0000_0105);
    check(model.reg_read(8'h0B) == model.stored_word(261, 0), "readback of a weight");
  endfunction

  // ===========================================================================
  // Band settings at the start of symbol
  // ===========================================================================

  function automatic void check_band_shadow();
    sic_model    model;
    logic [31:0] adapted_weight[64];
    logic [31:0] frozen_weight[64];
    logic [31:0] prior_norm[64];
    logic [31:0] frozen_norm[64];
    logic [31:0] frozen_out[64];
    logic [31:0] unused_weight;
    logic [31:0] y;
    bit          all_good;
    model = new(2);
    plant_scene();
    push_symbol(model, 1024);

    // BAND 2 is written while the first beats of symbol 1 pass
    model.reg_write_at(1024 + 10, 8'h22, 32'h0000_1000);
    model.reg_write_at(1024 + 10, 8'h29, 32'h0000_1003);
    push_beats(model, 0, 12);
    check(model.reg_read(8'h22) == 32'h0000_1000, "BAND write reads back from the shadow copy");
    push_beats(model, 12, 1024 - 12);
    all_good = 1;
    for (int bin = 128; bin < 192; bin++) begin
      adapted_weight[bin - 128] = model.stored_word(bin, 0);
      if (!model.word_known(bin, 0) || adapted_weight[bin - 128] == 32'd0) all_good = 0;
    end
    check(all_good, "BAND write waits for the next start of symbol");

    // band 9 frozen, with its reference raised to see the normalizer move
    for (int bin = 9 * 64; bin < 10 * 64; bin++) begin
      ref_bin[bin] = complex_bin(real_part(ref_bin[bin]) * 2, imag_part(ref_bin[bin]) * 2);
      frozen_weight[bin - 9 * 64] = model.stored_word(bin, 0);
      prior_norm[bin - 9 * 64]    = model.stored_word(bin, 1);
      frozen_out[bin - 9 * 64] = cancel_bin(main_bin[bin], ref_bin[bin], frozen_weight[bin - 9 * 64]);
    end

    model.out.delete();
    push_symbol(model, 1024);
    for (int bin = 9 * 64; bin < 10 * 64; bin++)
      update_bin(PASS_FROZEN, frozen_out[bin - 9 * 64], ref_bin[bin], frozen_weight[bin - 9 * 64],
                 prior_norm[bin - 9 * 64], 8'h10, 4'd4, 16'h5000, model.dither_used[bin], unused_weight,
                 frozen_norm[bin - 9 * 64]);
    all_good = 1;
    for (int bin = 128; bin < 192; bin++) begin
      if (model.stored_word(bin, 0) != adapted_weight[bin - 128]) all_good = 0;
      if (output_bin(model.out[bin / 2], bin) != main_bin[bin] || !model.out[bin / 2].matched)
        all_good = 0;
    end
    check(all_good, "disabled band passes its bins unchanged and writes nothing");
    all_good = 1;
    for (int bin = 9 * 64; bin < 10 * 64; bin++) begin
      if (output_bin(model.out[bin / 2], bin) != frozen_out[bin - 9 * 64]) all_good = 0;
      if (model.stored_word(bin, 0) != frozen_weight[bin - 9 * 64]) all_good = 0;
      if (model.stored_word(bin, 1) != frozen_norm[bin - 9 * 64]) all_good = 0;
      if (frozen_norm[bin - 9 * 64] == prior_norm[bin - 9 * 64]) all_good = 0;
    end
    check(all_good, "frozen band writes its normalizer only");
  endfunction

  // ===========================================================================
  // Timeout during a clear pass
  // ===========================================================================

  function automatic void check_timeout_keeps_mark();
    sic_model   model;
    port_driver driver;
    int         stop;
    bit         all_good;
    model  = new(2);
    driver = new(model);
    plant_scene();

    // The reference goes silent at beat 10 of band 5 for longer than TIMEOUT.
    stop = 5 * 32 + 10;
    for (int beat = 0; beat < 1024; beat++) begin
      driver.queue_main(main_beat(2 * beat));
      driver.queue_ref(ref_beat(2 * beat), (beat == stop) ? 300 : 0);
    end
    void'(driver.run());

    all_good = model.out.size() == 1024 && !model.locked;
    foreach (model.out[beat])
      if (model.out[beat].matched != (beat < stop)) all_good = 0;
    check(all_good, "timeout passes the rest of the symbol unmatched and searches");
    check(model.out[stop].leave_edge - model.out[stop - 1].leave_edge == 256,
          "waiting main beat leaves at the end of its 256th counting cycle");
    check(model.reg_read(8'h07) == 1 && model.reg_read(8'h04) == 32'h4, "timeout counted");
    check(model.reg_read(8'h09) == 32'hFFFF_FFE0, "band cut short by the timeout keeps its mark");
    check(model.word_known(5 * 64, 0) && !model.word_known(5 * 64 + 20, 0),
          "band 5 cleared up to the timeout only");

    model.out.delete();
    push_symbol(model, 1024);
    check(model.locked && model.reg_read(8'h09) == 0, "next symbol locks and completes the clear");
  endfunction

  // ===========================================================================
  // Lead and lag at the start
  // ===========================================================================

  // Both streams start at bin 1000 of an unseen symbol, then carry two full
  // symbols, one stream sent 30 edges after the other.
  function automatic void check_lag(bit reference_late);
    sic_model   model;
    port_driver driver;
    beat_t      stream[$];
    int         first;
    bit         all_good;
    model  = new(2);
    driver = new(model);
    plant_scene();
    for (int index = 1000; index < 2048; index += 2) stream.push_back(main_beat(index));
    first = stream.size();
    for (int index = 0; index < 4096; index += 2) stream.push_back(main_beat(index % 2048));

    foreach (stream[beat]) begin
      driver.queue_main(stream[beat], (beat == 0 && !reference_late) ? 30 : 0);
      driver.queue_ref(ref_beat(int'(stream[beat].index)), (beat == 0 && reference_late) ? 30 : 0);
    end
    void'(driver.run());

    all_good = model.out.size() == stream.size();
    foreach (model.out[beat]) begin
      if (model.out[beat].matched != (beat >= first)) all_good = 0;
      if (beat >= first && model.out[beat].ref_seq != beat) all_good = 0;
    end
    check(all_good, reference_late ? "reference 30 beats late locks at the next start"
                                   : "main 30 beats late locks at the next start");
    check(model.locked && model.counts[0] == 0 && model.counts[1] == 0 && model.counts[2] == 0
          && model.counts[3] == 0, "lead or lag of 30 beats counts no event");
  endfunction

  // A core reset between the two start beats leaves the reference start
  // behind the main symbol.
  function automatic void check_late_reference_start();
    sic_model   model;
    port_driver driver;
    bit         all_good;
    model  = new(2);
    driver = new(model);
    plant_scene();
    for (int index = 2; index < 2048; index += 2) begin
      driver.queue_main(main_beat(index));
      driver.queue_ref(ref_beat(index - 2));
    end
    driver.queue_ref(ref_beat(2046));
    driver.steps(3);
    check(model.out.size() == 1 && model.ref_queue.size() == 1 && model.ref_queue[0].beat.index == 2
          && model.counts[2] == 0, "reference start dropped at once when the main symbol has begun");
    void'(driver.run());
    check(!model.locked, "no lock before the next start");
    model.out.delete();
    push_symbol(model, 1024);
    all_good = model.locked && model.out.size() == 1024;
    foreach (model.out[beat]) if (!model.out[beat].matched) all_good = 0;
    check(all_good, "next start locks");
    check(model.counts[0] == 0 && model.counts[1] == 0 && model.counts[2] == 0, "no event counted");
  endfunction

  function automatic void check_waiting_starts();
    sic_model   model;
    port_driver driver;
    model  = new(2);
    driver = new(model);
    plant_scene();
    driver.queue_ref(ref_beat(0));
    void'(driver.run());
    check(model.counts[2] == 1 && model.ref_in_flight() == 0 && model.edge_count == 2 + 256,
          "reference start with no main start times out after 256 cycles");
    driver.queue_main(main_beat(2044));
    driver.queue_main(main_beat(0));
    void'(driver.run());
    check(model.counts[2] == 2 && model.out.size() == 2 && !model.out[1].matched,
          "main start with no reference start times out");
    // The start enters the FIFO only once the beat ahead of it has left.
    check(model.out[1].leave_edge - model.out[0].leave_edge == 1 + 256,
          "main start leaves at the end of its 256th counting cycle");
    check(model.reg_read(8'h0C) == 1, "main start that timed out still starts a symbol");
  endfunction

  // ===========================================================================
  // Waits at TIMEOUT
  // ===========================================================================

  // A wait of TIMEOUT - 1 cycles ends in time, and one of TIMEOUT cycles or
  // more is an expiry, for each waiting case: a main beat while locked, a
  // main start and a reference start while searching.
  function automatic void check_timeout_edges();
    sic_model   model;
    port_driver driver;
    int         limits[2] = '{256, 37};
    int         wait_cycles;
    bit         late;
    bit         all_good;
    foreach (limits[i]) begin
      for (int offset = -1; offset <= 1; offset++) begin
        wait_cycles = limits[i] + offset;
        late        = offset >= 0;

        // locked, reference beat 40 late by the wait
        model  = new(2);
        driver = new(model);
        model.reg_write(8'h02, 32'(limits[i]));
        for (int beat = 0; beat < 100; beat++) begin
          driver.queue_main(main_beat(2 * beat));
          driver.queue_ref(ref_beat(2 * beat), (beat == 40) ? wait_cycles : 0);
        end
        void'(driver.run());
        all_good = model.out.size() == 100;
        foreach (model.out[beat]) if (model.out[beat].matched != (beat < 40 || !late)) all_good = 0;
        check(all_good && model.counts[2] == int'(late),
              $sformatf("locked main beat waiting %0d cycles with TIMEOUT %0d", wait_cycles, limits[i]));

        // searching, main start waiting
        model  = new(2);
        driver = new(model);
        model.reg_write(8'h02, 32'(limits[i]));
        for (int beat = 0; beat < 100; beat++) begin
          driver.queue_main(main_beat(2 * beat));
          driver.queue_ref(ref_beat(2 * beat), (beat == 0) ? wait_cycles : 0);
        end
        void'(driver.run());
        all_good = model.out.size() == 100;
        foreach (model.out[beat]) if (model.out[beat].matched == late) all_good = 0;
        check(all_good && model.counts[2] == int'(late),
              $sformatf("main start waiting %0d cycles with TIMEOUT %0d", wait_cycles, limits[i]));

        // Searching, reference start waiting with no main beat at the
        // matcher. After an expiry the main start drops the rest of the
        // reference symbol and expires too.
        model  = new(2);
        driver = new(model);
        model.reg_write(8'h02, 32'(limits[i]));
        for (int beat = 0; beat < 100; beat++) begin
          driver.queue_main(main_beat(2 * beat), (beat == 0) ? wait_cycles : 0);
          driver.queue_ref(ref_beat(2 * beat));
        end
        void'(driver.run());
        all_good = model.out.size() == 100;
        foreach (model.out[beat]) if (model.out[beat].matched == late) all_good = 0;
        check(all_good && model.counts[2] == (late ? 2 : 0),
              $sformatf("reference start waiting %0d cycles with TIMEOUT %0d", wait_cycles,
                        limits[i]));
      end
    end
  endfunction

  // ===========================================================================
  // Reference start near main index 1,024
  // ===========================================================================

  // The reference start reaches the matcher with main beat 1024 + 2 * offset.
  // Below 1,024 it is dropped at once, from 1,024 on it waits for the main
  // start. Its wait expires in the cycle of a low main beat at the latest.
  function automatic void check_window();
    sic_model   model;
    port_driver driver;
    int         first;
    bit         all_good;
    int         idle_cycles[2] = '{0, 60};
    for (int offset = -3; offset <= 3; offset++) begin
      model  = new(2);
      driver = new(model);
      plant_scene();
      model.reg_write(8'h02, 32'd600);
      first = 1024 + 2 * offset - 40;
      for (int index = first; index < 2048; index += 2) driver.queue_main(main_beat(index));
      for (int beat = 0; beat < 100; beat++) begin
        driver.queue_main(main_beat(2 * beat));
        driver.queue_ref(ref_beat(2 * beat), (beat == 0) ? 20 : 0);
      end
      void'(driver.run());
      all_good = 1;
      foreach (model.out[beat])
        if (model.out[beat].matched != (offset >= 0 && model.out[beat].main_seq >= 512 - offset + 20))
          all_good = 0;
      check(all_good && model.counts[2] == (offset < 0 ? 1 : 0),
            $sformatf("reference start meeting main index %0d", 1024 + 2 * offset));
    end

    // Main beats above 1,024 from reset are unsynchronized, so the reference
    // start counts them as they pass and expires at the 20th, idle cycles or
    // not.
    foreach (idle_cycles[i]) begin
      model  = new(2);
      driver = new(model);
      model.reg_write(8'h02, 32'd20);
      for (int beat = 0; beat < 40; beat++) driver.queue_main(main_beat(1024 + 2 * beat));
      driver.queue_main(main_beat(2), idle_cycles[i]);
      driver.queue_ref(ref_beat(0), 2);
      void'(driver.run());
      check(model.counts[2] == 1 && model.ref_in_flight() == 0 && model.out.size() == 41,
            $sformatf("reference start behind 40 unsynchronized main beats and %0d idle cycles, TIMEOUT 20",
                      idle_cycles[i]));
    end
  endfunction

  // ===========================================================================
  // Short symbol and sequence errors
  // ===========================================================================

  function automatic void check_short_symbol(int lanes);
    sic_model model;
    bit       all_good;
    model = new(lanes);
    plant_scene();

    push_symbol(model, 10);
    check(model.reg_read(8'h09) == 32'hFFFF_FFFF, "short symbol leaves band 0 marked");
    push_symbol(model, 1024);
    push_symbol(model, 1024);
    all_good = model.out.size() == 2058;
    foreach (model.out[beat]) if (!model.out[beat].matched) all_good = 0;
    check(all_good, "every beat around a short symbol is matched");
    check(model.locked && model.counts[0] == 0 && model.counts[1] == 0 && model.counts[3] == 0,
          "short symbol is no error");
    check(model.reg_read(8'h0C) == 3, "short symbol counts as a symbol");
    check(model.reg_read(8'h09) == 0, "full symbols after the short one complete the clear");
  endfunction

  function automatic void check_sequence_errors();
    sic_model   model;
    port_driver driver;
    bit         all_good;
    model  = new(2);
    driver = new(model);
    plant_scene();
    push_symbol(model, 1024);

    // reference skips an index
    model.out.delete();
    for (int beat = 0; beat < 1024; beat++) begin
      driver.queue_main(main_beat(2 * beat));
      if (beat != 300) driver.queue_ref(ref_beat(2 * beat));
    end
    void'(driver.run());
    all_good = !model.locked;
    foreach (model.out[beat]) if (model.out[beat].matched != (beat < 300)) all_good = 0;
    check(all_good, "reference sequence error unlocks, later main beats pass");
    check(model.reg_read(8'h06) == 1 && model.reg_read(8'h08) == 0, "reference error counted, no drop");

    // main symbol cut short, reference behind, with a TIMEOUT above the 1,004
    // drops
    model.reg_write(8'h02, 32'd1100);
    push_symbol(model, 1024);
    push_beats(model, 0, 20);
    model.out.delete();
    for (int beat = 20; beat < 1024; beat++) driver.queue_ref(ref_beat(2 * beat));
    for (int beat = 0; beat < 1024; beat++) begin
      driver.queue_main(main_beat(2 * beat));
      driver.queue_ref(ref_beat(2 * beat));
    end
    void'(driver.run());
    all_good = model.locked && model.out.size() == 1024;
    foreach (model.out[beat]) if (!model.out[beat].matched) all_good = 0;
    check(all_good, "main short symbol stays locked");
    check(model.reg_read(8'h08) == 1004 && model.reg_read(8'h04) == 32'h0000_010A,
          "reference beats behind the main stream dropped and counted");
    model.reg_write(8'h02, 32'd256);

    // main start flag on a nonzero index
    driver.queue_main(make_beat(1, 8, 64'd0));
    void'(driver.run());
    check(!model.locked && model.reg_read(8'h05) == 1, "main sequence error unlocks");
  endfunction

  // ===========================================================================
  // Reference drops under a waiting main beat
  // ===========================================================================

  // Searching from reset, the main start and the first of `drops` reference
  // beats without a start flag reach the matcher together, and the reference
  // start follows the last of them. TIMEOUT can be written after write_at
  // edges. Returns whether the symbol behind was matched.
  function automatic bit start_after_drops(sic_model model, int drops, int write_at,
                                           int write_value);
    port_driver driver;
    bit         all_matched;
    driver = new(model);
    for (int beat = 0; beat < drops; beat++)
      driver.queue_ref(ref_beat(2048 - 2 * (drops - beat)));
    for (int beat = 0; beat < 100; beat++) begin
      driver.queue_main(main_beat(2 * beat));
      driver.queue_ref(ref_beat(2 * beat));
    end
    if (write_at >= 0) begin
      driver.steps(write_at);
      model.reg_write(8'h02, 32'(write_value));
    end
    void'(driver.run());
    all_matched = model.out.size() == 100;
    foreach (model.out[beat]) if (!model.out[beat].matched) all_matched = 0;
    return all_matched;
  endfunction

  function automatic void check_drops_count();
    sic_model   model;
    port_driver driver;
    int         unlock_waits[2] = '{250, 254};
    int         unlock_limits[2] = '{300, 256};
    int         limits[2] = '{256, 37};
    bit         late;
    bit         all_good;
    int         edge_number;
    foreach (limits[i]) begin
      for (int drops = limits[i] - 1; drops <= limits[i] + 1; drops++) begin
        late  = drops >= limits[i];
        model = new(2);
        plant_scene();
        model.reg_write(8'h02, 32'(limits[i]));
        check(start_after_drops(model, drops, -1, 0) != late && model.counts[2] == int'(late),
              $sformatf("main start with %0d reference drops, TIMEOUT %0d", drops, limits[i]));
      end
    end

    // Locked, the main start after a symbol cut to 64 beats waits while 960
    // reference beats are dropped as behind. It expires in its 256th
    // counting cycle, and the beat behind at the matcher in that cycle is
    // dropped too.
    model  = new(2);
    driver = new(model);
    plant_scene();
    push_symbol(model, 1024);
    push_beats(model, 0, 64);
    model.out.delete();
    for (int beat = 64; beat < 1024; beat++) driver.queue_ref(ref_beat(2 * beat));
    for (int beat = 0; beat < 1024; beat++) begin
      driver.queue_main(main_beat(2 * beat));
      driver.queue_ref(ref_beat(2 * beat));
    end
    edge_number = int'(model.edge_count);
    void'(driver.run());
    check(!model.out[0].matched && model.out[0].leave_edge - edge_number == 2 + 256,
          "main start behind 960 reference beats leaves at the end of its 256th counting cycle");
    check(model.reg_read(8'h08) == 256 && model.counts[2] >= 1,
          "256 reference beats dropped while locked, and a timeout counted");

    // Locked into searching: 40 beats behind, one out of sequence, then
    // beats without a start flag, with TIMEOUT 100
    for (int total = 99; total <= 100; total++) begin
      model  = new(2);
      driver = new(model);
      plant_scene();
      model.reg_write(8'h02, 32'd100);
      push_beats(model, 0, 64);
      model.out.delete();
      for (int beat = 0; beat < total; beat++)
        driver.queue_ref(make_beat(0, 128 + 2 * beat + ((beat >= 40) ? 2 : 0), 64'd0));
      for (int beat = 0; beat < 100; beat++) begin
        driver.queue_main(main_beat(2 * beat));
        driver.queue_ref(ref_beat(2 * beat));
      end
      void'(driver.run());
      all_good = model.out.size() == 100;
      foreach (model.out[beat]) if (model.out[beat].matched != (total < 100)) all_good = 0;
      check(all_good && model.counts[2] == int'(total >= 100) && model.counts[3] == 40,
            $sformatf("main start waiting %0d cycles from locked into searching, TIMEOUT 100", total));
    end

    // A locked main beat at index 1,900 waits, then a reference beat out of
    // sequence unlocks and a reference start follows. The main beat passes
    // and stops waiting, and the start gets a count of its own. It counts
    // the 30 idle cycles before the next main start, which the main beat's
    // count would have expired.
    foreach (unlock_waits[i]) begin
      model  = new(2);
      driver = new(model);
      plant_scene();
      model.reg_write(8'h02, 32'(unlock_limits[i]));
      for (int beat = 0; beat < 1024; beat++) driver.queue_main(main_beat(2 * beat));
      for (int beat = 0; beat < 950; beat++) driver.queue_ref(ref_beat(2 * beat));
      driver.queue_ref(make_beat(0, 1902, 64'd0), unlock_waits[i]);
      for (int beat = 0; beat < 100; beat++) begin
        driver.queue_main(main_beat(2 * beat), (beat == 0) ? 30 : 0);
        driver.queue_ref(ref_beat(2 * beat));
      end
      void'(driver.run());
      all_good = model.out.size() == 1124 && model.counts[2] == 0 && model.locked;
      for (int beat = 1024; beat < 1124; beat++) if (!model.out[beat].matched) all_good = 0;
      check(all_good, $sformatf({"reference start after a locked wait of %0d cycles that ends in ",
                                 "a reference error, TIMEOUT %0d"}, unlock_waits[i],
                                unlock_limits[i]));
    end

    // TIMEOUT written in mid-wait acts from the next restart.
    model = new(2);
    plant_scene();
    model.reg_write(8'h02, 32'd600);
    check(start_after_drops(model, 400, 50, 100) && model.reg_read(8'h02) == 100,
          "TIMEOUT 600 written to 100 in the wait keeps 600 for it");
    model.out.delete();
    driver = new(model);
    driver.queue_main(make_beat(1, 8, 64'd0));
    void'(driver.run());
    model.out.delete();
    check(!start_after_drops(model, 150, -1, 0) && model.counts[2] == 1,
          "the next wait takes TIMEOUT 100");
    model = new(2);
    plant_scene();
    model.reg_write(8'h02, 32'd100);
    check(!start_after_drops(model, 150, 50, 600) && model.counts[2] == 1,
          "TIMEOUT 100 written to 600 in the wait keeps 100 for it");
  endfunction

  // ===========================================================================
  // Output stalls, realignment and flagged beats
  // ===========================================================================

  // Locked, a main symbol of 5 beats and 300 reference beats more. With a
  // stall from its first beat, those 5 beats take every credit, and the
  // next main start meets the beats behind without credit. Returns whether
  // it did.
  function automatic bit behind_with_stall(sic_model model, int stall);
    port_driver driver;
    int         steps;
    push_symbol(model, 1024);
    model.out.delete();
    driver = new(model);
    for (int beat = 0; beat < 5; beat++) begin
      driver.queue_main(main_beat(2 * beat));
      driver.queue_ref(ref_beat(2 * beat));
    end
    for (int beat = 5; beat < 305; beat++) driver.queue_ref(ref_beat(2 * beat));
    for (int beat = 0; beat < 100; beat++) begin
      driver.queue_main(main_beat(2 * beat));
      driver.queue_ref(ref_beat(2 * beat));
    end
    if (stall == 0) return driver.run();
    driver.stall(model.edge_count + 1, model.edge_count + stall);
    for (steps = 0; steps < stall; steps++) begin
      if (model.main_queue.size() != 0 && model.main_queue[0].judgement == JUDGED_START &&
          !model.credit())
        break;
      driver.step();
    end
    return driver.run() && steps < stall;
  endfunction

  // Searching, five main beats without a start take the credits, and the
  // main start behind them meets 130 reference beats without a start.
  function automatic void drops_with_stall(sic_model model, int stall);
    port_driver driver;
    model.reg_write(8'h02, 32'd100);
    driver = new(model);
    for (int beat = 0; beat < 5; beat++) driver.queue_main(main_beat(1040 + 2 * beat));
    for (int beat = 0; beat < 130; beat++)
      driver.queue_ref(ref_beat(1040 + 2 * beat), (beat == 0) ? 5 : 0);
    for (int beat = 0; beat < 100; beat++) begin
      driver.queue_main(main_beat(2 * beat));
      driver.queue_ref(ref_beat(2 * beat));
    end
    if (stall > 0) driver.stall(1, stall);
    void'(driver.run());
  endfunction

  function automatic bit same_outcome(sic_model first, sic_model second);
    if (first.out.size() != second.out.size()) return 0;
    foreach (first.out[beat])
      if (first.out[beat].matched != second.out[beat].matched ||
          first.out[beat].beat.data != second.out[beat].beat.data)
        return 0;
    return first.counts == second.counts;
  endfunction

  function automatic void check_version_two();
    sic_model   model;
    sic_model   stalled;
    port_driver driver;
    bit         all_good;
    int         realign_limits[2] = '{256, 480};
    int         stall_limits[3]   = '{256, 9, 8};
    bit         late;
    string      outcome;

    // Reference beats behind a main start without credit are kept, so the
    // drops that expire it do not depend on back-pressure.
    model   = new(2);
    stalled = new(2);
    plant_scene();
    check(behind_with_stall(model, 0) && behind_with_stall(stalled, 100),
          "main start behind 300 reference beats meets the matcher in an output stall");
    check(!model.out[5].matched && model.counts[2] == 1 && model.counts[3] == 256,
          "main start behind 300 reference beats expires at the 256th drop");
    check(same_outcome(model, stalled) && stalled.reg_read(8'h08) == 256,
          "a 100-cycle output stall keeps the behind beats and the outcome");
    model   = new(2);
    stalled = new(2);
    plant_scene();
    drops_with_stall(model, 0);
    drops_with_stall(stalled, 150);
    check(!model.out[5].matched && model.counts[2] == 1,
          "main start meeting 130 reference beats without a start expires, TIMEOUT 100");
    check(same_outcome(model, stalled),
          "a 150-cycle output stall keeps the reference beats and the outcome");

    // A reference start waits behind an unsynchronized main beat held by a
    // 300-cycle output stall and counts none of those cycles. After the
    // stall the 7 unsynchronized beats left pass and count, and so does the
    // cycle in which the main start is held behind them (short-symbol hold).
    // The reference start meets the main start from TIMEOUT 9 on. At
    // TIMEOUT 8 it expires in the held cycle, and the main start then
    // expires against the reference beats behind it.
    foreach (stall_limits[i]) begin
      late   = stall_limits[i] < 9;
      model  = new(2);
      driver = new(model);
      plant_scene();
      model.reg_write(8'h02, 32'(stall_limits[i]));
      for (int beat = 0; beat < 12; beat++) driver.queue_main(main_beat(2024 + 2 * beat));
      for (int beat = 0; beat < 100; beat++) begin
        driver.queue_main(main_beat(2 * beat));
        driver.queue_ref(ref_beat(2 * beat), (beat == 0) ? 8 : 0);
      end
      driver.stall(1, 300);
      driver.steps(280);
      check(model.counts[2] == 0 && model.wait_count == 0 && model.out.size() == 5 && !model.credit() &&
            model.ref_queue.size() != 0 && model.ref_queue[0].judgement == JUDGED_START,
            $sformatf("reference start behind an unsynchronized main beat counts none of a 300-cycle output stall, TIMEOUT %0d",
                      stall_limits[i]));
      void'(driver.run());
      all_good = model.out.size() == 112 && model.counts[2] == (late ? 2 : 0) && model.locked != late;
      foreach (model.out[beat]) if (model.out[beat].matched != (!late && beat >= 12)) all_good = 0;
      outcome = late ? "expires" : "meets the main start";
      check(all_good, $sformatf("reference start %s after the stall as 7 unsynchronized main beats pass, TIMEOUT %0d",
                                outcome, stall_limits[i]));
    end

    // After a reset the first reference start flag is lost. The main start
    // expires, and its stream lags by TIMEOUT beats, which is less than half
    // a symbol, so the next symbol locks.
    foreach (realign_limits[i]) begin
      model  = new(2);
      driver = new(model);
      plant_scene();
      model.reg_write(8'h02, 32'(realign_limits[i]));
      for (int symbol = 0; symbol < 3; symbol++)
        for (int beat = 0; beat < 1024; beat++) begin
          driver.queue_main(main_beat(2 * beat));
          driver.queue_ref((symbol == 0 && beat == 0) ? make_beat(0, 0, 64'd0) : ref_beat(2 * beat));
        end
      void'(driver.run());
      all_good = model.out.size() == 3072 && model.counts[2] == 1 && model.locked;
      foreach (model.out[beat]) if (model.out[beat].matched != (beat >= 1024)) all_good = 0;
      check(all_good, $sformatf("lost reference start flag relocks at the next symbol, TIMEOUT %0d",
                                realign_limits[i]));
    end

    // A flag on a nonzero index is an error, not a start, so a main start
    // waiting while such reference beats are dropped expires.
    model  = new(2);
    driver = new(model);
    plant_scene();
    for (int beat = 0; beat < 300; beat++)
      driver.queue_ref(make_beat(1, 2 + 2 * beat, {ref_bin[3 + 2 * beat], ref_bin[2 + 2 * beat]}));
    for (int beat = 0; beat < 100; beat++) begin
      driver.queue_main(main_beat(2 * beat));
      driver.queue_ref(ref_beat(2 * beat));
    end
    void'(driver.run());
    all_good = model.out.size() == 100 && model.counts[2] == 1 && model.reg_read(8'h06) == 300;
    foreach (model.out[beat]) if (model.out[beat].matched) all_good = 0;
    check(all_good, "main start waiting while 300 flagged reference beats are dropped expires");
  endfunction

  // ===========================================================================
  // Reference start against main beats out of sequence
  // ===========================================================================

  // From reset the reference start and the first of `beats` main beats out
  // of sequence reach the matcher together: unsynchronized beats from index
  // 1,024 on, or flagged beats of a nonzero index from 2 on. A main start
  // and a symbol of 100 beats on both streams follow, or with `low_beat` set
  // an unsynchronized main beat of index 2 and no reference beat more.
  function automatic void start_behind_disorder(sic_model model, int beats, bit flagged,
                                                bit low_beat);
    port_driver driver;
    driver = new(model);
    for (int beat = 0; beat < beats; beat++)
      driver.queue_main(flagged ? make_beat(1, 2 + 2 * (beat % 1000), 64'd0)
                                : main_beat(1024 + 2 * (beat % 512)));
    if (low_beat) begin
      driver.queue_main(main_beat(2));
      driver.queue_ref(ref_beat(0));
    end else begin
      for (int beat = 0; beat < 100; beat++) begin
        driver.queue_main(main_beat(2 * beat));
        driver.queue_ref(ref_beat(2 * beat));
      end
    end
    void'(driver.run());
  endfunction

  function automatic bit all_matched(sic_model model, int first, bit matched);
    if (model.out.size() != first + 100) return 0;
    foreach (model.out[beat])
      if (model.out[beat].matched != (matched && beat >= first)) return 0;
    return 1;
  endfunction

  // Searching, the main start of `main_limit` expires with the reference
  // silent and the rest of its symbol passes in sequence. The reference
  // start reaches the matcher with main index 1,366, `idle` cycles go by
  // before the next main start, and a stall may hold a main beat of the
  // first symbol at the matcher.
  function automatic void start_behind_sequence(sic_model model, int idle, longint stall_first,
                                                longint stall_last);
    port_driver driver;
    driver = new(model);
    for (int beat = 0; beat < 1024; beat++) driver.queue_main(main_beat(2 * beat));
    for (int beat = 0; beat < 100; beat++) begin
      driver.queue_main(main_beat(2 * beat), (beat == 0) ? idle : 0);
      driver.queue_ref(ref_beat(2 * beat), (beat == 0) ? 700 : 0);
    end
    if (stall_last > 0) driver.stall(stall_first, stall_last);
    void'(driver.run());
  endfunction

  function automatic void check_out_of_sequence_main();
    sic_model   model;
    port_driver driver;
    int         limits[3]     = '{20, 1, 0};
    int         lag_limits[2] = '{256, 514};
    int         first;
    int         limit;
    bit         late;
    string      kind;
    bit         all_good;

    // Unsynchronized and flagged main beats count for a waiting reference
    // start as they pass. The main start after them is held one cycle in the
    // edge register (short-symbol hold), which counts too, so with
    // TIMEOUT - 2 of them it matches the reference start. With TIMEOUT of them the
    // reference start expires with the last, and the main start then
    // expires against the reference beats behind it.
    foreach (limits[i]) begin
      limit = (limits[i] == 0) ? 1 : limits[i];
      for (int flagged = 0; flagged <= 1; flagged++) begin
        for (int beats = (limit < 2) ? 0 : limit - 2; beats <= limit; beats += (limit < 2) ? 1 : 2) begin
          late  = beats == limit;
          kind  = flagged ? "flagged" : "unsynchronized";
          model = new(2);
          plant_scene();
          model.reg_write(8'h02, 32'(limits[i]));
          start_behind_disorder(model, beats, flagged, 0);
          check(all_matched(model, beats, !late) && model.locked != late &&
                model.counts[2] == (late ? 2 : 0),
                $sformatf("reference start behind %0d %s main beats, TIMEOUT %0d", beats, kind,
                          limits[i]));
        end
      end
    end

    // Main beats out of sequence that never stop: the reference start
    // leaves at the edge that ends its TIMEOUT-th counting cycle.
    foreach (limits[i]) begin
      limit  = (limits[i] == 0) ? 1 : limits[i];
      model  = new(2);
      driver = new(model);
      plant_scene();
      model.reg_write(8'h02, 32'(limits[i]));
      for (int beat = 0; beat < 2000; beat++) driver.queue_main(main_beat(1024 + 2 * (beat % 512)));
      driver.queue_ref(ref_beat(0));
      driver.steps(1 + limit);
      all_good = model.ref_in_flight() == 1 && model.counts[2] == 0;
      driver.step();
      check(all_good && model.ref_in_flight() == 0 && model.counts[2] == 1,
            $sformatf("reference start behind endless unsynchronized main beats leaves at edge %0d, TIMEOUT %0d",
                      2 + limit, limits[i]));
      void'(driver.run());
    end

    // The low main beat that drops a late reference start passes in the
    // start's TIMEOUT - 1-th or TIMEOUT-th counting cycle. In the second
    // case the start also expires there, and a timeout is counted.
    foreach (limits[i]) begin
      limit = (limits[i] == 0) ? 1 : limits[i];
      for (int beats = (limit < 2) ? 0 : limit - 2; beats < limit; beats++) begin
        model = new(2);
        plant_scene();
        model.reg_write(8'h02, 32'(limits[i]));
        start_behind_disorder(model, beats, 0, 1);
        check(model.out.size() == beats + 1 && model.ref_in_flight() == 0 &&
              model.counts[2] == int'(beats == limit - 1),
              $sformatf("late reference start dropped in its counting cycle %0d, TIMEOUT %0d", beats + 1,
                        limits[i]));
      end
    end

    // Main beats in sequence of index 1,024 and above pass without
    // counting, and a reference start that meets them waits for the main
    // start. Idle main cycles count.
    model = new(2);
    plant_scene();
    model.reg_write(8'h02, 32'd20);
    start_behind_sequence(model, 0, 0, 0);
    check(all_matched(model, 1024, 1) && model.locked && model.counts[2] == 1,
          "reference start behind 340 main beats in sequence, TIMEOUT 20");
    model = new(2);
    plant_scene();
    model.reg_write(8'h02, 32'd20);
    start_behind_sequence(model, 60, 0, 0);
    check(all_matched(model, 1024, 0) && !model.locked && model.counts[2] == 3,
          "reference start behind main beats in sequence and 60 idle cycles, TIMEOUT 20");

    // An output stall that holds a main beat in sequence at the matcher
    // stops the count of the reference start.
    model = new(2);
    plant_scene();
    model.reg_write(8'h02, 32'd20);
    start_behind_sequence(model, 0, 750, 1050);
    check(all_matched(model, 1024, 1) && model.locked && model.counts[2] == 1,
          "reference start behind a main beat in sequence in a 300-cycle output stall, TIMEOUT 20");

    // After a core reset the main stream lags by 512 unsynchronized beats.
    // At TIMEOUT 256 both starts expire, the main stream is then more than
    // half a symbol behind, and each later main start expires and adds to
    // the lag until main symbol 3 meets reference symbol 4. TIMEOUT 514
    // keeps the lock at the first symbol.
    foreach (lag_limits[i]) begin
      late   = lag_limits[i] < 514;
      first  = late ? 512 + 3 * 1024 : 512;
      model  = new(2);
      driver = new(model);
      plant_scene();
      model.reg_write(8'h02, 32'(lag_limits[i]));
      for (int beat = 0; beat < 512; beat++) driver.queue_main(main_beat(1024 + 2 * beat));
      for (int symbol = 0; symbol < 8; symbol++)
        for (int beat = 0; beat < 1024; beat++) begin
          driver.queue_main(main_beat(2 * beat));
          driver.queue_ref(ref_beat(2 * beat));
        end
      void'(driver.run());
      all_good = model.out.size() == 512 + 8 * 1024 && model.counts[2] == (late ? 5 : 0);
      foreach (model.out[beat])
        if (model.out[beat].matched != (beat >= first && beat < 512 + (late ? 7 : 8) * 1024)) all_good = 0;
      check(all_good, $sformatf("main lag of 512 unsynchronized beats after reset locks at main symbol %0d, TIMEOUT %0d",
                                late ? 3 : 0, lag_limits[i]));
    end
  endfunction

  // ===========================================================================
  // Unsynchronized main beats before a main start
  // ===========================================================================

  // Five symbols on each stream from reset. Without `lost_flag` the fifth
  // main beat of symbol 0 has a wrong index, with it main symbol 1 loses its
  // start flag. The reference symbol before the next start is `lag` + 1
  // beats short, so the main stream is `lag` beats behind when that start
  // reaches the matcher.
  function automatic void lag_after_error(sic_model model, bit lost_flag, int lag);
    port_driver driver;
    int         short_symbol;
    driver       = new(model);
    short_symbol = lost_flag ? 1 : 0;
    for (int symbol = 0; symbol < 5; symbol++) begin
      for (int beat = 0; beat < 1024; beat++) begin
        if (!lost_flag && symbol == 0 && beat == 4) driver.queue_main(main_beat(10));
        else if (lost_flag && symbol == 1 && beat == 0) driver.queue_main(make_beat(0, 0, 64'd0));
        else driver.queue_main(main_beat(2 * beat));
      end
      for (int beat = 0; beat < ((symbol == short_symbol) ? 1023 - lag : 1024); beat++)
        driver.queue_ref(ref_beat(2 * beat));
    end
    void'(driver.run());
  endfunction

  function automatic bit symbols_matched(sic_model model, int wanted[5]);
    int matched[5] = '{0, 0, 0, 0, 0};
    if (model.out.size() != 5 * 1024) return 0;
    foreach (model.out[beat]) if (model.out[beat].matched) matched[beat / 1024]++;
    return matched == wanted;
  endfunction

  // Symbol 0, then `flagged` flagged main beats of a nonzero index, then two
  // symbols, with no gap on either stream. The reference start of symbol 1
  // waits from the first of those beats, which unlocks the matcher.
  function automatic void start_behind_flagged(sic_model model, int first_beats, int flagged);
    port_driver driver;
    driver = new(model);
    for (int beat = 0; beat < first_beats; beat++) begin
      driver.queue_main(main_beat(2 * beat));
      driver.queue_ref(ref_beat(2 * beat));
    end
    for (int beat = 0; beat < flagged; beat++) driver.queue_main(make_beat(1, 2 + 2 * beat, 64'd0));
    for (int symbol = 0; symbol < 2; symbol++)
      for (int beat = 0; beat < 1024; beat++) begin
        driver.queue_main(main_beat(2 * beat));
        driver.queue_ref(ref_beat(2 * beat));
      end
    void'(driver.run());
  endfunction

  function automatic void check_unsynchronized_lag();
    sic_model model;
    int       error_lags[3]  = '{254, 255, 511};
    int       flag_lags[3]   = '{255, 256, 512};
    int       hold_limits[2] = '{12, 13};
    int       flagged;
    int       first;
    bit       late;
    string    outcome;
    string    length;
    bit       all_good;

    // An index error leaves the rest of the symbol unsynchronized, and the
    // next main start is held one cycle behind the last of those beats,
    // because the symbol did not reach index 126. The reference start
    // counts lag + 1 cycles.
    foreach (error_lags[i]) begin
      late    = error_lags[i] >= 255;
      outcome = late ? "expire twice and lock one symbol later" : "lock at the next symbol";
      model   = new(2);
      plant_scene();
      model.reg_write(8'h02, 32'd256);
      lag_after_error(model, 0, error_lags[i]);
      check(symbols_matched(model, late ? '{4, 0, 1024, 1024, 1024} : '{4, 1024, 1024, 1024, 1024}) &&
            model.counts[2] == (late ? 2 : 0) && model.locked,
            $sformatf("main index error at beat 5 and a lag of %0d beats %s, TIMEOUT 256",
                      error_lags[i], outcome));
    end

    // A lost start flag after a long symbol leaves that symbol
    // unsynchronized. Its own reference start is dropped at once by the main
    // beat of index 0. The next main start is not held, so the next
    // reference start counts the lag alone.
    foreach (flag_lags[i]) begin
      late    = flag_lags[i] >= 256;
      outcome = late ? "expire twice and lock one symbol later" : "lock at the next symbol";
      model   = new(2);
      plant_scene();
      model.reg_write(8'h02, 32'd256);
      lag_after_error(model, 1, flag_lags[i]);
      check(symbols_matched(model, late ? '{1024, 0, 0, 1024, 1024} : '{1024, 0, 1024, 1024, 1024}) &&
            model.counts[2] == (late ? 2 : 0) && model.locked,
            $sformatf("lost main start flag after a long symbol and a lag of %0d beats %s, TIMEOUT 256",
                      flag_lags[i], outcome));
    end

    // Without a beat ahead the first main start is not held and meets the
    // reference start, even at TIMEOUT 0 and 1.
    for (int limit = 0; limit <= 1; limit++) begin
      model = new(2);
      plant_scene();
      model.reg_write(8'h02, 32'(limit));
      start_behind_flagged(model, 0, 0);
      all_good = model.out.size() == 2048 && model.counts[2] == 0 && model.locked;
      foreach (model.out[beat]) if (!model.out[beat].matched) all_good = 0;
      check(all_good, $sformatf("main lag of 0 after reset locks at the first symbol, TIMEOUT %0d", limit));
    end

    // Flagged beats behind a long symbol: the first unlocks the matcher, the
    // rest count, and the main start after them is not held. Behind a short
    // symbol the start is held one cycle, which counts too.
    for (int long_symbol = 0; long_symbol <= 1; long_symbol++) begin
      first = long_symbol ? 1024 : 5;
      for (int extra = 0; extra <= 1; extra++) begin
        flagged = (long_symbol ? 20 : 19) + extra;
        late    = extra != 0;
        outcome = late ? "expires behind" : "meets the main start behind";
        model   = new(2);
        plant_scene();
        model.reg_write(8'h02, 32'd20);
        start_behind_flagged(model, first, flagged);
        all_good = model.out.size() == first + flagged + 2048 && model.counts[2] == (late ? 2 : 0) &&
                   model.locked;
        foreach (model.out[beat])
          if (model.out[beat].matched != (beat < first || beat >= first + flagged + (late ? 1024 : 0)))
            all_good = 0;
        length  = long_symbol ? "long" : "short";
        check(all_good, $sformatf("reference start %s %0d flagged main beats after a %s symbol, TIMEOUT 20",
                                  outcome, flagged, length));
      end
    end

    // After the matched last beat of a short symbol the next main start is
    // held until 12 edges after that match. One flagged beat between them
    // unlocks the matcher, and the reference start counts 12 cycles, beat
    // and held cycles together, in both releases.
    foreach (hold_limits[i]) begin
      late    = hold_limits[i] <= 12;
      outcome = late ? "expires in" : "outlasts";
      model   = new(2);
      plant_scene();
      model.reg_write(8'h02, 32'(hold_limits[i]));
      start_behind_flagged(model, 5, 1);
      all_good = model.out.size() == 5 + 1 + 2048 && model.counts[2] == (late ? 2 : 0) && model.locked;
      foreach (model.out[beat])
        if (model.out[beat].matched != (beat < 5 || beat >= 6 + (late ? 1024 : 0))) all_good = 0;
      check(all_good, $sformatf("reference start %s the short-symbol hold after a match, TIMEOUT %0d",
                                outcome, hold_limits[i]));
    end
  endfunction

  // ===========================================================================
  // Main
  // ===========================================================================
  // Smoothed power at large SMOOTH
  // ===========================================================================

  // Reference component of the given sigma, as the sum of twelve uniform
  // values
  function automatic int gaussian_component(real sigma);
    real sum;
    sum = 0.0;
    for (int term = 0; term < 12; term++) sum += real'(next_random() & 32'hFFFF) / 65536.0 - 0.5;
    return int'(sum * sigma);
  endfunction

  // Mean stored power of 32 bins over mean p after 400 updates at SMOOTH 4,
  // and its change over 2,000 more at SMOOTH 15, with the lane's dither or
  // without it
  function automatic void smoothed_ratio(input bit dithered, input real sigma, output real ratio,
                                         output real drift);
    logic [31:0] norm[32];
    logic [31:0] weight;
    logic [31:0] r;
    logic [38:0] state;
    logic [33:0] dither;
    real         power_sum;
    real         stored_sum;
    real         first_stored;
    int          samples;
    state     = '1;
    power_sum = 0.0;
    samples   = 0;
    for (int round = 0; round < 2401; round++) begin
      for (int bin = 0; bin < 32; bin++) begin
        r      = complex_bin(gaussian_component(sigma), gaussian_component(sigma));
        dither = (dithered && round != 0) ?
                 dither_bits(state, round <= 400 ? 4'd4 : 4'd15, norm[bin][15:11]) : 34'd0;
        state  = dither_step(state);
        update_bin(round == 0 ? PASS_CLEAR : PASS_FROZEN, 32'd0, r, 32'd0, norm[bin], 8'h08,
                   round <= 400 ? 4'd4 : 4'd15, 16'h0000, dither, weight, norm[bin]);
        power_sum += real'(real_part(r) * real_part(r) + imag_part(r) * imag_part(r));
        samples++;
      end
      if (round == 400) begin
        first_stored = 0.0;
        foreach (norm[bin]) first_stored += real'(power_int(norm[bin][15:0]));
      end
    end
    stored_sum = 0.0;
    foreach (norm[bin]) stored_sum += real'(power_int(norm[bin][15:0]));
    ratio = (stored_sum / 32.0) / (power_sum / real'(samples));
    drift = stored_sum / first_stored;
  endfunction

  function automatic void check_smoothing();
    real ratio;
    real drift;
    real sigmas[3] = '{3000.0, 100.0, 30.0};
    check(dither_bits('1, 4'd0, 5'd12) == 34'd0, "no dither at SMOOTH 0 below a step of 2");
    check(dither_bits('1, 4'd0, 5'd13) == 34'd1, "one dither bit at SMOOTH 0 and exponent 13");
    check(dither_bits('1, 4'd4, 5'd5) == 34'hF, "four dither bits at SMOOTH 4 below exponent 13");
    check(dither_bits('1, 4'd15, 5'd31) == 34'h3_FFFF_FFFF, "34 dither bits at SMOOTH 15 and exponent 31");
    foreach (sigmas[k]) begin
      smoothed_ratio(1, sigmas[k], ratio, drift);
      $display("SMOOTH 15 with dither, sigma %0.0f: stored power %.3f of the mean, %.3f of its SMOOTH 4 value",
               sigmas[k], ratio, drift);
      check(ratio > 0.9 && ratio < 1.1,
            $sformatf("dithered power stays within 10%% of the mean at SMOOTH 15, sigma %0.0f", sigmas[k]));
      check(drift > 0.97 && drift < 1.03,
            $sformatf("dithered power moves less than 3%% over 2,000 updates at SMOOTH 15, sigma %0.0f",
                      sigmas[k]));
    end
    smoothed_ratio(0, 3000.0, ratio, drift);
    $display("SMOOTH 15 truncated, sigma 3000: stored power %.3f of the mean, %.3f of its SMOOTH 4 value",
             ratio, drift);
    check(drift < 0.8, "truncated power falls by over 20% in 2,000 updates at SMOOTH 15");
  endfunction

  // ===========================================================================

  initial begin
    checks       = 0;
    failures     = 0;
    random_state = 32'h2545_F491;

    check_arithmetic();
    check_smoothing();
    check_registers(1);
    check_registers(2);
    check_clear_after_reset(1);
    check_clear_after_reset(2);
    check_convergence(1);
    check_convergence(2);
    check_band_shadow();
    check_timeout_keeps_mark();
    check_lag(1);
    check_lag(0);
    check_late_reference_start();
    check_waiting_starts();
    check_timeout_edges();
    check_window();
    check_short_symbol(1);
    check_short_symbol(2);
    check_sequence_errors();
    check_drops_count();
    check_version_two();
    check_out_of_sequence_main();
    check_unsynchronized_lag();

    $display("%0d checks, %0d failed", checks, failures);
    if (failures != 0) begin
      $display("MODEL FAIL");
      $fatal(1, "reference model self-check failed");
    end
    $display("MODEL PASS");
    $finish;
  end

endmodule
