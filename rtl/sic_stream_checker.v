// =============================================================================
// sic_stream_checker.v -- symbol and index sequence checker
// =============================================================================

module sic_stream_checker (
  input         clk,
  input         rst_n,
  input         beat_take,
  input  [11:0] beat_user,
  output [1:0]  beat_class
);

  // Beat classes
  localparam [1:0] CLASS_UNSYNC = 2'd0;
  localparam [1:0] CLASS_START  = 2'd1;
  localparam [1:0] CLASS_NEXT   = 2'd2;
  localparam [1:0] CLASS_ERROR  = 2'd3;

  // Checker states
  localparam [1:0] STATE_UNKNOWN = 2'd0;
  localparam [1:0] STATE_IN      = 2'd1;
  localparam [1:0] STATE_END     = 2'd2;

  reg  [1:0] state;
  reg  [9:0] next_index;
  reg  [1:0] judged;

  wire start       = beat_user[11];
  wire index_zero  = beat_user[10:0] == 11'd0;
  wire in_sequence = beat_user[10:0] == {next_index, 1'b0};

  // Judgement of the presented beat
  always @* begin
    if (start)
      judged = index_zero ? CLASS_START : CLASS_ERROR;
    else if (state == STATE_IN)
      judged = in_sequence ? CLASS_NEXT : CLASS_ERROR;
    else if (state == STATE_END)
      judged = CLASS_ERROR;
    else
      judged = CLASS_UNSYNC;
  end

  // State update in arrival order
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_UNKNOWN;
      next_index <= 10'd0;
    end else if (beat_take) begin
      case (judged)
        CLASS_START: begin
          state      <= STATE_IN;
          next_index <= 10'd1;
        end
        CLASS_NEXT: begin
          state      <= (next_index == 10'd1023) ? STATE_END : STATE_IN;
          next_index <= next_index + 10'd1;
        end
        CLASS_ERROR:
          state <= STATE_UNKNOWN;
        default:
          state <= state;
      endcase
    end
  end

  assign beat_class = judged;

endmodule
