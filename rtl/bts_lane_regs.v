// Scratch register file of one lane unit: one write port, two direct and two export read ports.
// Each export port has one copy of its address for every byte of the word.

module bts_lane_regs #(
  parameter SIZE = 8,
  parameter ADDR_BITS = 3
) (
  input  wire        clk,
  input  wire        we,
  input  wire [ADDR_BITS-1:0] waddr,
  input  wire [31:0] wdata,
  input  wire [ADDR_BITS-1:0] raddr_a,
  input  wire [ADDR_BITS-1:0] raddr_c,
  input  wire [4*ADDR_BITS-1:0] raddr_x0,
  input  wire [4*ADDR_BITS-1:0] raddr_x1,
  output wire [31:0] rdata_a,
  output wire [31:0] rdata_c,
  output wire [31:0] rdata_x0,
  output wire [31:0] rdata_x1
);

  reg [31:0] regs [0:SIZE-1];

  always @(posedge clk) begin
    if (we)
      regs[waddr] <= wdata;
  end

  // The schedule never reads past SIZE, so the index is not checked.
  assign rdata_a = regs[raddr_a];
  assign rdata_c = regs[raddr_c];
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_byte
      wire [31:0] x0_word = regs[raddr_x0[ADDR_BITS * n +: ADDR_BITS]];
      wire [31:0] x1_word = regs[raddr_x1[ADDR_BITS * n +: ADDR_BITS]];
      assign rdata_x0[8 * n +: 8] = x0_word[8 * n +: 8];
      assign rdata_x1[8 * n +: 8] = x1_word[8 * n +: 8];
    end
  endgenerate

endmodule
