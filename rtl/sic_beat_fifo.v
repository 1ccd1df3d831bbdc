// =============================================================================
// sic_beat_fifo.v -- beat FIFO with a registered head
// =============================================================================

module sic_beat_fifo #(
  parameter WIDTH   = 78,
  parameter STORE   = 7,
  parameter POINTER = 3
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data,
  output             head_load,
  output [WIDTH-1:0] load_data,
  output             full
);

  localparam integer LAST_SLOT = STORE - 1;

  reg                head_valid_q;
  reg  [WIDTH-1:0]   head;
  reg  [POINTER-1:0] write_pointer;
  reg  [POINTER-1:0] read_pointer;
  reg  [POINTER:0]   stored;
  wire [WIDTH-1:0]   entry [0:(1 << POINTER) - 1];
  wire               head_clk;

  // The head takes a new beat when it is empty or leaving. A push goes
  // straight to the head when nothing is stored.
  wire store_empty = stored == {(POINTER + 1){1'b0}};
  wire head_free   = !head_valid_q || pop;
  wire next_ready  = !store_empty || push;
  wire store_pop   = head_free && !store_empty;
  wire head_enable = head_free && next_ready;
  wire store_push  = push && !(head_free && store_empty);

  // Pointers, fill count and head valid
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      write_pointer <= {POINTER{1'b0}};
      read_pointer  <= {POINTER{1'b0}};
      stored        <= {(POINTER + 1){1'b0}};
    end else begin
      if (head_free)
        head_valid_q <= next_ready;
      if (store_push)
        write_pointer <= (write_pointer == LAST_SLOT[POINTER-1:0]) ? {POINTER{1'b0}} : write_pointer + 1'b1;
      if (store_pop)
        read_pointer <= (read_pointer == LAST_SLOT[POINTER-1:0]) ? {POINTER{1'b0}} : read_pointer + 1'b1;
      if (store_push && !store_pop)
        stored <= stored + 1'b1;
      else if (store_pop && !store_push)
        stored <= stored - 1'b1;
    end
  end

  // Stored entries, each gated by its own write
  genvar slot;
  generate
    for (slot = 0; slot < STORE; slot = slot + 1) begin : g_entry
      localparam [POINTER-1:0] SLOT = slot;
      reg  [WIDTH-1:0] data;
      wire             entry_clk;

      sic_clock_gate u_gate (
        .clk       (clk),
        .enable    (store_push && write_pointer == SLOT),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        data <= push_data;

      assign entry[slot] = data;
    end

    // Pointer codes past the last slot never occur, and read as zero
    for (slot = STORE; slot < (1 << POINTER); slot = slot + 1) begin : g_unused
      assign entry[slot] = {WIDTH{1'b0}};
    end
  endgenerate

  // Head register
  sic_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always @(posedge head_clk)
    head <= load_data;

  assign load_data = store_empty ? push_data : entry[read_pointer];
  assign head_load = head_enable;

  assign head_valid = head_valid_q;
  assign head_data  = head;
  assign full       = stored == STORE;

  // Checks
  always @(posedge clk)
    if (rst_n)
      assert (!(store_push && stored == STORE));

endmodule
