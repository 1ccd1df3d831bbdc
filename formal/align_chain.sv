// =============================================================================
// align_chain.sv -- beat order held in one stream FIFO
// =============================================================================

module align_chain (
  input             clk,
  input             rst_n,
  input             pop,
  input             head_valid,
  input      [1:0]  head_class,
  input      [9:0]  head_index,
  input      [13:0] entry0,
  input      [13:0] entry1,
  input      [13:0] entry2,
  input      [13:0] entry3,
  input      [13:0] entry4,
  input      [13:0] entry5,
  input      [13:0] entry6,
  input      [2:0]  read_pointer,
  input      [2:0]  write_pointer,
  input      [3:0]  stored,
  input      [1:0]  check_state,
  input      [9:0]  check_next,
  output reg        last_valid,
  output reg [1:0]  last_class,
  output reg [9:0]  last_index
);

  localparam [1:0] CLASS_UNSYNC = 2'd0;
  localparam [1:0] CLASS_START  = 2'd1;
  localparam [1:0] CLASS_NEXT   = 2'd2;

  localparam [1:0] STATE_UNKNOWN = 2'd0;
  localparam [1:0] STATE_IN      = 2'd1;
  localparam [1:0] STATE_END     = 2'd2;

  localparam [9:0] LAST_INDEX = 10'd1023;

  // Last beat taken from the head
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_valid <= 1'b0;
    else if (pop && head_valid)
      last_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (pop && head_valid) begin
      last_class <= head_class;
      last_index <= head_index;
    end
  end

  function automatic in_order(input [1:0] beat_class);
    in_order = beat_class == CLASS_START || beat_class == CLASS_NEXT;
  endfunction

  // Class and index of a beat against the beat before it
  function automatic follows(input [1:0] before_class, input [9:0] before_index,
                             input [1:0] after_class, input [9:0] after_index);
    case (after_class)
      CLASS_NEXT:   follows = in_order(before_class) && before_index != LAST_INDEX &&
                              after_index == before_index + 10'd1;
      CLASS_UNSYNC: follows = !in_order(before_class);
      CLASS_START:  follows = after_index == 10'd0;
      default:      follows = 1'b1;
    endcase
  endfunction

  // Checker state against the newest beat
  function automatic closes(input [1:0] beat_class, input [9:0] beat_index);
    case (check_state)
      STATE_UNKNOWN: closes = !in_order(beat_class);
      STATE_IN:      closes = in_order(beat_class) && beat_index != LAST_INDEX &&
                              check_next == beat_index + 10'd1;
      STATE_END:     closes = in_order(beat_class) && beat_index == LAST_INDEX;
      default:       closes = 1'b0;
    endcase
  endfunction

  wire [13:0] entry [0:6];

  assign entry[0] = entry0;
  assign entry[1] = entry1;
  assign entry[2] = entry2;
  assign entry[3] = entry3;
  assign entry[4] = entry4;
  assign entry[5] = entry5;
  assign entry[6] = entry6;

  // Stored entries, slot by slot
  wire [2:0] newest_slot = write_pointer == 3'd0 ? 3'd6 : write_pointer - 3'd1;
  wire [6:0] pair_ok;
  wire [6:0] oldest_ok;
  wire [6:0] newest_ok;

  genvar slot;
  generate
    for (slot = 0; slot < 7; slot = slot + 1) begin : g_slot
      localparam [2:0] SLOT  = slot;
      localparam [2:0] AFTER = (slot + 1) % 7;

      wire [2:0] age = SLOT >= read_pointer ? SLOT - read_pointer : SLOT + 3'd7 - read_pointer;

      assign pair_ok[slot]   = {1'b0, age} + 4'd1 >= stored ||
                               follows(entry[slot][13:12], entry[slot][10:1], entry[AFTER][13:12], entry[AFTER][10:1]);
      assign oldest_ok[slot] = read_pointer != SLOT || stored == 4'd0 ||
                               follows(head_class, head_index, entry[slot][13:12], entry[slot][10:1]);
      assign newest_ok[slot] = newest_slot != SLOT || stored == 4'd0 ||
                               closes(entry[slot][13:12], entry[slot][10:1]);
    end
  endgenerate

  // Head against the last beat taken
  wire head_ok  = !head_valid ||
                  (last_valid ? follows(last_class, last_index, head_class, head_index)
                              : head_class != CLASS_NEXT && (head_class != CLASS_START || head_index == 10'd0));

  wire empty_ok = stored != 4'd0 ||
                  (head_valid ? closes(head_class, head_index) :
                   last_valid ? closes(last_class, last_index) :
                                check_state == STATE_UNKNOWN);

  wire [3:0] write_sum = {1'b0, read_pointer} + stored;

  always @* begin
    if (rst_n) begin
      lemma_shape: assert (stored <= 4'd7 && read_pointer <= 3'd6 && (head_valid || stored == 4'd0) &&
                           {1'b0, write_pointer} == (write_sum >= 4'd7 ? write_sum - 4'd7 : write_sum));
      lemma_order: assert (&pair_ok && &oldest_ok && head_ok);
      lemma_checker: assert (&newest_ok && empty_ok);
    end
  end

endmodule
