// Operand selection of one FMA of the lane, with the unit's three latches of the A row values.
// The select codes follow the source lists of the schedule compiler (A_SOURCES, B_SOURCES,
// C_SOURCES in model/lane_compiler.py). Only the codes that the compiler's programs give this unit
// get an input (A_USED, B_USED, C_USED), and any other code reads the port's default. Each byte of
// an operand has its own select input.

module bts_lane_operand #(
  parameter ROW = 0,
  parameter [31:0] A_USED = 32'hffffffff,
  parameter [31:0] B_USED = 32'hffffffff,
  parameter [31:0] C_USED = 32'hffffffff
) (
  input  wire         clk,
  input  wire [127:0] byp,
  input  wire [31:0]  rf_a,
  input  wire [31:0]  rf_c,
  input  wire [255:0] xp,
  input  wire [767:0] rq,
  input  wire [95:0]  yl,
  input  wire [95:0]  xn,
  input  wire [19:0]  a_sel,
  input  wire [19:0]  b_sel,
  input  wire [19:0]  c_sel,
  input  wire [1:0]   b_const,
  input  wire         negate,
  input  wire [2:0]   latch_load,
  output wire [31:0]  a,
  output wire [31:0]  b,
  output wire [31:0]  c
);

  localparam J0 = 0;
  localparam J1 = 1;
  localparam J2 = 2;
  localparam J3 = 3;
  localparam E0 = 4;
  localparam E1 = 5;

  // latch m holds record value 3*ROW+m, which lies in bank J(v/4) at position v%4
  localparam V0 = 3 * ROW;
  localparam V1 = 3 * ROW + 1;
  localparam V2 = 3 * ROW + 2;

  reg [31:0] latch0;
  reg [31:0] latch1;
  reg [31:0] latch2;

  always @(posedge clk) begin
    if (latch_load[0])
      latch0 <= rq[128 * (V0 / 4) + 32 * (V0 % 4) +: 32];
    if (latch_load[1])
      latch1 <= rq[128 * (V1 / 4) + 32 * (V1 % 4) +: 32];
    if (latch_load[2])
      latch2 <= rq[128 * (V2 / 4) + 32 * (V2 % 4) +: 32];
  end

  wire [95:0] latches = {latch2, latch1, latch0};

  // The select functions take every source as an argument, so that a simulator re-evaluates
  // them whenever a source changes.
  function [31:0] word;
    input [767:0] rq_v;
    input integer bank;
    input integer position;
    begin
      word = rq_v[128 * bank + 32 * position +: 32];
    end
  endfunction

  function [31:0] pick_a;
    input [4:0]   sel;
    input [127:0] byp_v;
    input [31:0]  rf_v;
    input [255:0] xp_v;
    input [95:0]  latch_v;
    input [95:0]  y_v;
    input [95:0]  x_v;
    begin
      case (sel)
        5'd0:    pick_a = A_USED[0] ? byp_v[31:0] : 32'd0;
        5'd1:    pick_a = A_USED[1] ? byp_v[63:32] : 32'd0;
        5'd2:    pick_a = A_USED[2] ? byp_v[95:64] : 32'd0;
        5'd3:    pick_a = A_USED[3] ? rf_v : 32'd0;
        5'd4:    pick_a = A_USED[4] ? xp_v[31:0] : 32'd0;
        5'd5:    pick_a = A_USED[5] ? xp_v[63:32] : 32'd0;
        5'd6:    pick_a = A_USED[6] ? xp_v[95:64] : 32'd0;
        5'd7:    pick_a = A_USED[7] ? xp_v[127:96] : 32'd0;
        5'd8:    pick_a = A_USED[8] ? xp_v[159:128] : 32'd0;
        5'd9:    pick_a = A_USED[9] ? xp_v[191:160] : 32'd0;
        5'd10:   pick_a = A_USED[10] ? xp_v[223:192] : 32'd0;
        5'd11:   pick_a = A_USED[11] ? xp_v[255:224] : 32'd0;
        5'd12:   pick_a = A_USED[12] ? latch_v[31:0] : 32'd0;
        5'd13:   pick_a = A_USED[13] ? latch_v[63:32] : 32'd0;
        5'd14:   pick_a = A_USED[14] ? latch_v[95:64] : 32'd0;
        5'd15:   pick_a = A_USED[15] ? y_v[31:0] : 32'd0;
        5'd16:   pick_a = A_USED[16] ? y_v[63:32] : 32'd0;
        5'd17:   pick_a = A_USED[17] ? y_v[95:64] : 32'd0;
        5'd18:   pick_a = A_USED[18] ? x_v[31:0] : 32'd0;
        5'd19:   pick_a = A_USED[19] ? x_v[63:32] : 32'd0;
        5'd20:   pick_a = A_USED[20] ? x_v[95:64] : 32'd0;
        default: pick_a = 32'd0;
      endcase
    end
  endfunction

  function [31:0] pick_b;
    input [4:0]   sel;
    input [127:0] byp_v;
    input [31:0]  rf_v;
    input [255:0] xp_v;
    input [95:0]  latch_v;
    input [767:0] rq_v;
    begin
      case (sel)
        5'd0:    pick_b = B_USED[0] ? byp_v[31:0] : 32'd0;
        5'd1:    pick_b = B_USED[1] ? byp_v[63:32] : 32'd0;
        5'd2:    pick_b = B_USED[2] ? byp_v[95:64] : 32'd0;
        5'd3:    pick_b = B_USED[3] ? byp_v[127:96] : 32'd0;
        5'd4:    pick_b = B_USED[4] ? xp_v[31:0] : 32'd0;
        5'd5:    pick_b = B_USED[5] ? xp_v[63:32] : 32'd0;
        5'd6:    pick_b = B_USED[6] ? xp_v[95:64] : 32'd0;
        5'd7:    pick_b = B_USED[7] ? xp_v[127:96] : 32'd0;
        5'd8:    pick_b = B_USED[8] ? xp_v[159:128] : 32'd0;
        5'd9:    pick_b = B_USED[9] ? xp_v[191:160] : 32'd0;
        5'd10:   pick_b = B_USED[10] ? xp_v[223:192] : 32'd0;
        5'd11:   pick_b = B_USED[11] ? xp_v[255:224] : 32'd0;
        5'd12:   pick_b = B_USED[12] ? word(rq_v, E0, 0) : 32'd0;
        5'd13:   pick_b = B_USED[13] ? word(rq_v, E0, 1) : 32'd0;
        5'd14:   pick_b = B_USED[14] ? word(rq_v, E0, 2) : 32'd0;
        5'd15:   pick_b = B_USED[15] ? word(rq_v, E0, 3) : 32'd0;
        5'd16:   pick_b = B_USED[16] ? word(rq_v, E1, 0) : 32'd0;
        5'd17:   pick_b = B_USED[17] ? word(rq_v, E1, 1) : 32'd0;
        5'd18:   pick_b = B_USED[18] ? word(rq_v, E1, 2) : 32'd0;
        5'd19:   pick_b = B_USED[19] ? word(rq_v, E1, 3) : 32'd0;
        5'd20:   pick_b = B_USED[20] ? word(rq_v, J0, 0) : 32'd0;
        5'd21:   pick_b = B_USED[21] ? word(rq_v, J0, 1) : 32'd0;
        5'd22:   pick_b = B_USED[22] ? word(rq_v, J0, 2) : 32'd0;
        5'd23:   pick_b = B_USED[23] ? word(rq_v, J0, 3) : 32'd0;
        5'd24:   pick_b = B_USED[24] ? word(rq_v, J1, 0) : 32'd0;
        5'd25:   pick_b = B_USED[25] ? word(rq_v, J1, 1) : 32'd0;
        5'd26:   pick_b = B_USED[26] ? word(rq_v, J1, 2) : 32'd0;
        5'd27:   pick_b = B_USED[27] ? word(rq_v, J1, 3) : 32'd0;
        5'd28:   pick_b = B_USED[28] ? word(rq_v, J2, 0) : 32'd0;
        5'd29:   pick_b = B_USED[29] ? word(rq_v, J3, 0) : 32'd0;
        default: pick_b = 32'd0;
      endcase
    end
  endfunction

  function [31:0] pick_c;
    input [4:0]   sel;
    input [127:0] byp_v;
    input [31:0]  rf_v;
    input [255:0] xp_v;
    input [95:0]  latch_v;
    input [767:0] rq_v;
    begin
      case (sel)
        5'd0:    pick_c = C_USED[0] ? byp_v[31:0] : 32'h80000000;
        5'd1:    pick_c = C_USED[1] ? byp_v[63:32] : 32'h80000000;
        5'd2:    pick_c = C_USED[2] ? byp_v[95:64] : 32'h80000000;
        5'd3:    pick_c = C_USED[3] ? rf_v : 32'h80000000;
        5'd4:    pick_c = C_USED[4] ? xp_v[31:0] : 32'h80000000;
        5'd5:    pick_c = C_USED[5] ? xp_v[63:32] : 32'h80000000;
        5'd6:    pick_c = C_USED[6] ? xp_v[95:64] : 32'h80000000;
        5'd7:    pick_c = C_USED[7] ? xp_v[127:96] : 32'h80000000;
        5'd8:    pick_c = C_USED[8] ? xp_v[159:128] : 32'h80000000;
        5'd9:    pick_c = C_USED[9] ? xp_v[191:160] : 32'h80000000;
        5'd10:   pick_c = C_USED[10] ? xp_v[223:192] : 32'h80000000;
        5'd11:   pick_c = C_USED[11] ? xp_v[255:224] : 32'h80000000;
        5'd12:   pick_c = C_USED[12] ? word(rq_v, J0, 0) : 32'h80000000;
        5'd13:   pick_c = C_USED[13] ? word(rq_v, J0, 1) : 32'h80000000;
        5'd14:   pick_c = C_USED[14] ? word(rq_v, J0, 2) : 32'h80000000;
        5'd15:   pick_c = C_USED[15] ? word(rq_v, J0, 3) : 32'h80000000;
        5'd16:   pick_c = C_USED[16] ? word(rq_v, J1, 0) : 32'h80000000;
        5'd17:   pick_c = C_USED[17] ? word(rq_v, J1, 1) : 32'h80000000;
        5'd18:   pick_c = C_USED[18] ? word(rq_v, J1, 2) : 32'h80000000;
        5'd19:   pick_c = C_USED[19] ? word(rq_v, J1, 3) : 32'h80000000;
        5'd20:   pick_c = C_USED[20] ? word(rq_v, J2, 0) : 32'h80000000;
        5'd21:   pick_c = C_USED[21] ? word(rq_v, J2, 1) : 32'h80000000;
        5'd22:   pick_c = C_USED[22] ? word(rq_v, J2, 2) : 32'h80000000;
        5'd23:   pick_c = C_USED[23] ? word(rq_v, J2, 3) : 32'h80000000;
        5'd24:   pick_c = C_USED[24] ? word(rq_v, J3, 0) : 32'h80000000;
        5'd25:   pick_c = C_USED[25] ? word(rq_v, J3, 1) : 32'h80000000;
        5'd26:   pick_c = C_USED[26] ? word(rq_v, J3, 2) : 32'h80000000;
        5'd27:   pick_c = C_USED[27] ? word(rq_v, J3, 3) : 32'h80000000;
        5'd28:   pick_c = C_USED[28] ? word(rq_v, E0, 1) : 32'h80000000;
        5'd29:   pick_c = C_USED[29] ? word(rq_v, E0, 2) : 32'h80000000;
        5'd30:   pick_c = C_USED[30] ? word(rq_v, E0, 3) : 32'h80000000;
        default: pick_c = 32'h80000000;
      endcase
    end
  endfunction

  // byte n of each operand takes select input n
  wire [31:0] a_0 = pick_a(a_sel[4:0], byp, rf_a, xp, latches, yl, xn);
  wire [31:0] a_1 = pick_a(a_sel[9:5], byp, rf_a, xp, latches, yl, xn);
  wire [31:0] a_2 = pick_a(a_sel[14:10], byp, rf_a, xp, latches, yl, xn);
  wire [31:0] a_3 = pick_a(a_sel[19:15], byp, rf_a, xp, latches, yl, xn);
  wire [31:0] b_0 = pick_b(b_sel[4:0], byp, 32'd0, xp, latches, rq);
  wire [31:0] b_1 = pick_b(b_sel[9:5], byp, 32'd0, xp, latches, rq);
  wire [31:0] b_2 = pick_b(b_sel[14:10], byp, 32'd0, xp, latches, rq);
  wire [31:0] b_3 = pick_b(b_sel[19:15], byp, 32'd0, xp, latches, rq);
  wire [31:0] c_0 = pick_c(c_sel[4:0], byp, rf_c, xp, latches, rq);
  wire [31:0] c_1 = pick_c(c_sel[9:5], byp, rf_c, xp, latches, rq);
  wire [31:0] c_2 = pick_c(c_sel[14:10], byp, rf_c, xp, latches, rq);
  wire [31:0] c_3 = pick_c(c_sel[19:15], byp, rf_c, xp, latches, rq);

  // product sign
  assign a = {a_3[31] ^ negate, a_3[30:24], a_2[23:16], a_1[15:8], a_0[7:0]};

  // cell 0 reads +0 or -1 in place of the previous row's value
  wire [31:0] b_mux = {b_3[31:24], b_2[23:16], b_1[15:8], b_0[7:0]};
  assign b = (b_const == 2'd1) ? 32'h00000000 : (b_const == 2'd2) ? 32'hBF800000 : b_mux;

  assign c = {c_3[31:24], c_2[23:16], c_1[15:8], c_0[7:0]};

endmodule
