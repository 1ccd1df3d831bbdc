// =============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v -- quiet behavioural model of the SRAM
// =============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout             vccd1,
  inout             vssd1,
`endif
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  // ===========================================================================
  // Storage, unknown at power-up
  // ===========================================================================

  reg [31:0] memory [0:511];

  // ===========================================================================
  // Port 0, read-write
  // ===========================================================================

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  time       edge0;

  always @(posedge clk0) begin
    edge0    <= $time;
    select0  <= ~csb0;
    write0   <= ~web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
    dout0    <= #1 {32{1'bx}};
  end

  // An access stays open until the port's next rising edge. A write into the
  // row of a port-1 read left open at an earlier edge leaves its word unknown.
  always @(negedge clk0) begin
    if (select0 && write0 && select1 && edge1 != edge0 && address1[8:2] == address0[8:2]) begin
      $error("%m: port 0 writes word %0d into row %0d, where port 1's read of an earlier edge is still open",
             address0, address0[8:2]);
      memory[address0] <= {32{1'bx}};
    end else if (select0 && write0) begin
      if (mask0[0])
        memory[address0][7:0] <= data0[7:0];
      if (mask0[1])
        memory[address0][15:8] <= data0[15:8];
      if (mask0[2])
        memory[address0][23:16] <= data0[23:16];
      if (mask0[3])
        memory[address0][31:24] <= data0[31:24];
    end
    if (select0 && !write0)
      dout0 <= #3 memory[address0];
  end

  // ===========================================================================
  // Port 1, read only
  // ===========================================================================

  reg       select1;
  reg [8:0] address1;
  time      edge1;

  always @(posedge clk1) begin
    edge1    <= $time;
    select1  <= ~csb1;
    address1 <= addr1;
    dout1    <= #1 {32{1'bx}};
  end

  // A read of the word that port 0 writes at the same edge returns unknown
  // data, because the macro does not define which of the two comes first.
  always @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && address0 == address1 && edge0 != edge1)
        $error("%m: port 1 reads word %0d, which port 0's write of an earlier edge still holds open", address1);
      if (select0 && write0 && address0 == address1)
        dout1 <= #3 {32{1'bx}};
      else
        dout1 <= #3 memory[address1];
    end
  end

endmodule
