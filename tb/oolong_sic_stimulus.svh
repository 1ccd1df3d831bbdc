// =============================================================================
// oolong_sic_stimulus.svh -- random numbers and bin data for the testbench
// =============================================================================

`ifndef OOLONG_SIC_STIMULUS_SVH
`define OOLONG_SIC_STIMULUS_SVH

typedef struct {
  sic_model_pkg::beat_t beat;
  int                   gap;
  int                   tag;
} stim_t;

class sic_stimulus;

  longint unsigned state;
  logic [31:0]     channel[2048];
  bit              extreme;
  int              gauss_sigma;
  int              uniform_amplitude;

  // beats waiting at the two sources
  stim_t main_queue[$];
  stim_t ref_queue[$];
  int    main_queued_total;
  int    ref_queued_total;
  int    symbol_main_start[int];
  int    symbol_ref_start[int];

  // gaps inside a symbol
  int    main_gap_percent;
  int    main_gap_max;
  int    ref_gap_percent;
  int    ref_gap_max;

  // The bench keeps its own generator, so a seed gives the same stimulus in
  // every simulator.
  function new(int seed);
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) << 17) ^ 64'(unsigned'(seed));
    void'(word());
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  function int unsigned word();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function int range(int low, int high);
    return low + int'(word() % 32'(high - low + 1));
  endfunction

  function bit percent(int value);
    return range(0, 99) < value;
  endfunction

  function int inner_gap(int chance, int maximum);
    if (maximum == 0 || !percent(chance)) return 0;
    return range(1, maximum);
  endfunction

  // ===========================================================================
  // Bins
  // ===========================================================================

  static function logic [31:0] complex_bin(int real_part, int imag_part);
    return {16'(imag_part), 16'(real_part)};
  endfunction

  static function int clamp16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // Sum of twelve uniform values, scaled to a variance of one
  function int gaussian(int sigma);
    longint sum;
    sum = 0;
    for (int term = 0; term < 12; term++) sum += longint'(word() & 32'hFFFF);
    return int'(((2 * sum - 786420) * longint'(sigma)) / 131072);
  endfunction

  function int extreme_value();
    case (range(0, 2))
      0:       return -32768;
      1:       return 32767;
      default: return 0;
    endcase
  endfunction

  function void make_channel(int amplitude);
    foreach (channel[bin]) channel[bin] = complex_bin(range(-amplitude, amplitude),
                                                      range(-amplitude, amplitude));
  endfunction

  // Main bin is the reference through the channel plus a small own signal,
  // so the weights have something to converge to.
  function void channel_bin(int bin, int ref_i, int ref_q, int gain, int noise,
                            output logic [31:0] main_bin, output logic [31:0] ref_bin);
    int h_i;
    int h_q;
    int main_i;
    int main_q;
    h_i    = int'($signed(channel[bin][15:0]));
    h_q    = int'($signed(channel[bin][31:16]));
    main_i = ((h_i * ref_i - h_q * ref_q) >>> 14) * gain + range(-noise, noise);
    main_q = ((h_i * ref_q + h_q * ref_i) >>> 14) * gain + range(-noise, noise);
    main_bin = complex_bin(clamp16(main_i), clamp16(main_q));
    ref_bin  = complex_bin(ref_i, ref_q);
  endfunction

  // Each band of eight takes one corner of the number range.
  function void extreme_bin(int bin, output logic [31:0] main_bin, output logic [31:0] ref_bin);
    case ((bin / 64) % 8)
      0: begin
        main_bin = complex_bin(extreme_value(), extreme_value());
        ref_bin  = 32'd0;
      end
      1: begin
        main_bin = complex_bin(-32768, -32768);
        ref_bin  = complex_bin(32767, 32767);
      end
      2: begin
        main_bin = complex_bin(32767, 32767);
        ref_bin  = complex_bin(-32768, -32768);
      end
      3: begin
        main_bin = complex_bin(range(-32768, 32767), range(-32768, 32767));
        ref_bin  = (bin % 2 == 0) ? complex_bin(-32768, 32767) : complex_bin(32767, -32768);
      end
      4: begin
        main_bin = complex_bin(range(-100, 100), range(-100, 100));
        ref_bin  = complex_bin(range(-1, 1), range(-1, 1));
      end
      5: channel_bin(bin, range(-32768, 32767), range(-32768, 32767), 4, 0, main_bin, ref_bin);
      6: begin
        main_bin = complex_bin(range(-2000, 2000), range(-2000, 2000));
        ref_bin  = complex_bin(range(-16, 16), range(-16, 16));
      end
      default: begin
        main_bin = complex_bin(range(-32768, 32767), extreme_value());
        ref_bin  = complex_bin(extreme_value(), range(-32768, 32767));
      end
    endcase
  endfunction

  // With gauss_sigma set, each reference component is Gaussian and the main
  // bins are uniform. With uniform_amplitude set, every component of both
  // bins is uniform.
  function void make_bin(int bin, output logic [31:0] main_bin, output logic [31:0] ref_bin);
    if (gauss_sigma != 0) begin
      main_bin = complex_bin(range(-16384, 16383), range(-16384, 16383));
      ref_bin  = complex_bin(clamp16(gaussian(gauss_sigma)), clamp16(gaussian(gauss_sigma)));
    end else if (uniform_amplitude != 0) begin
      main_bin = complex_bin(range(-uniform_amplitude, uniform_amplitude),
                             range(-uniform_amplitude, uniform_amplitude));
      ref_bin  = complex_bin(range(-uniform_amplitude, uniform_amplitude),
                             range(-uniform_amplitude, uniform_amplitude));
    end else if (extreme)
      extreme_bin(bin, main_bin, ref_bin);
    else
      channel_bin(bin, range(-6000, 6000), range(-6000, 6000), 1, 300, main_bin, ref_bin);
  endfunction

  // ===========================================================================
  // Symbols
  // ===========================================================================

  // Appends one symbol (or its tail from first_index) to either stream. The
  // first beat of each stream waits for its own gap.
  function void queue_symbol(int tag, int beats, int first_index = 0, int main_gap = 0,
                             int ref_gap = 0, bit to_main = 1'b1, bit to_ref = 1'b1);
    stim_t       main_item;
    stim_t       ref_item;
    logic [31:0] main_even;
    logic [31:0] main_odd;
    logic [31:0] ref_even;
    logic [31:0] ref_odd;
    int          index;
    if (to_main) symbol_main_start[tag] = main_queued_total;
    if (to_ref) symbol_ref_start[tag] = ref_queued_total;
    for (int beat = 0; beat < beats; beat++) begin
      index = first_index + 2 * beat;
      make_bin(index, main_even, ref_even);
      make_bin(index + 1, main_odd, ref_odd);

      main_item.beat.start = (index == 0);
      main_item.beat.index = 11'(index);
      main_item.beat.data  = {main_odd, main_even};
      main_item.gap        = (beat == 0) ? main_gap : inner_gap(main_gap_percent, main_gap_max);
      main_item.tag        = tag;
      ref_item.beat.start  = (index == 0);
      ref_item.beat.index  = 11'(index);
      ref_item.beat.data   = {ref_odd, ref_even};
      ref_item.gap         = (beat == 0) ? ref_gap : inner_gap(ref_gap_percent, ref_gap_max);
      ref_item.tag         = tag;

      if (to_main) begin
        main_queue.push_back(main_item);
        main_queued_total++;
      end
      if (to_ref) begin
        ref_queue.push_back(ref_item);
        ref_queued_total++;
      end
    end
  endfunction

endclass

`endif
