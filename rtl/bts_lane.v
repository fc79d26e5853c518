// One sweep lane: three FMAs and a reciprocal under the kernel words of the lane sequencer.
// The sequencer issues one row a slot (48 cycles forward, 8 back) and drives every operand
// select, register file port, SRAM access and staging lane from the decoded control word.
// Forward rows hand C', g and E to the pipe's next row through the banks; back rows hand x
// through the pipe's x registers, which start as y of the pipe's outlet.

module bts_lane #(
  parameter LANE_INDEX = 0,
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire [2:0]   cfg_pipes,
  input  wire [31:0]  cfg_cells,
  input  wire [27:0]  cfg_base,
  input  wire [11:0]  cfg_inlet,
  input  wire [11:0]  cfg_outlet,
  input  wire         ld_valid,
  input  wire [7:0]   ld_addr,
  input  wire         ld_upper,
  input  wire [255:0] ld_data,
  input  wire         jw_valid,
  input  wire [1:0]   jw_bank,
  input  wire [7:0]   jw_addr,
  input  wire [127:0] jw_data,
  input  wire         fwd_start,
  input  wire         flags_clear,
  output wire         fwd_done,
  input  wire         schur_start,
  input  wire [1:0]   schur_pipe,
  input  wire [1:0]   schur_inlet_kind,
  input  wire         schur_in_valid,
  output wire         schur_in_ready,
  input  wire [63:0]  schur_in_data,
  output wire         schur_out_valid,
  input  wire         schur_out_ready,
  output wire [63:0]  schur_out_data,
  input  wire         dense_start,
  output wire         dense_done,
  output wire         y_out_valid,
  output wire [4:0]   y_out_index,
  output wire [31:0]  y_out_data,
  input  wire [575:0] y_in,
  input  wire         back_start,
  output wire         back_done,
  output wire         out_valid,
  input  wire         out_ready,
  output wire [95:0]  out_data,
  output reg          flag_pivot,
  output reg  [12:0]  pivot_first,
  output reg          flag_nonfinite
);

  // register file sizes of the row templates (reported by model/lane_compiler.py)
  localparam F0_REGS = 18;
  localparam F1_REGS = 8;
  localparam F2_REGS = 7;
  localparam RC_REGS = 4;
  localparam FWD_DONE = 131;
  localparam BACK_DONE = 47;
  localparam SCHUR0_DONE = 31;
  localparam SCHUR1_DONE = 37;
  localparam SCHUR2_DONE = 47;
  localparam OUTPUT_READ = 0;

  // operand codes in use, by unit and port (model/lane_compiler.py --parameters)
  localparam F0_A_USED = 32'h001ff5cf;
  localparam F0_B_USED = 32'h3ffff5ff;
  localparam F0_C_USED = 32'h9fffb3c9;
  localparam F1_A_USED = 32'h001ff33f;
  localparam F1_B_USED = 32'h1ffff57d;
  localparam F1_C_USED = 32'hafffb13a;
  localparam F2_A_USED = 32'h001ff4ff;
  localparam F2_B_USED = 32'h1ffff5df;
  localparam F2_C_USED = 32'hcfff707e;

  // The lane takes the synchronized reset a cycle late, from its own register, so that the reset
  // spreads over the lane from a flop next to it.
  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  // sequencer
  wire [119:0] fma_ctrl;
  wire [3:0]   rc_wb;
  wire [1:0]   rc_sel;
  wire [1:0]   rc_sel_c1;
  wire [1:0]   rc_sel_c2;
  wire [1:0]   rc_sel_c3;
  wire [39:0]  x_regs;
  wire [59:0]  bank_ctrl;
  wire         e0_staging;
  wire [8:0]   latch_load;
  wire [83:0]  lane_ctrl;
  wire         pivot_check;
  wire [18:0]  pivot_location;
  wire         back_run_done;
  wire         back_room;
  wire         back_issued;
  wire [2:0]   yl_next;
  wire [1:0]   xn_pipe;
  wire [2:0]   xw_load;
  wire [5:0]   xw_pipe;
  wire         retire;
  wire [6:0]   retire_cell;
  wire         read_slot;
  wire         schur_go;
  wire [1:0]   schur_kind;
  wire [1:0]   schur_local;
  wire         schur_run_done;
  wire         dense_active;
  wire [119:0] dense_fma;
  wire [5:0]   dense_rc;
  wire         dense_pivot;
  wire [4:0]   dense_pivot_index;
  wire [39:0]  dense_x;
  wire [59:0]  dense_bank;
  wire [83:0]  dense_lane;

  bts_lane_sched #(
    .F0_REGS     (F0_REGS),
    .F1_REGS     (F1_REGS),
    .F2_REGS     (F2_REGS),
    .RC_REGS     (RC_REGS),
    .FWD_DONE    (FWD_DONE),
    .BACK_DONE   (BACK_DONE),
    .SCHUR0_DONE (SCHUR0_DONE),
    .SCHUR1_DONE (SCHUR1_DONE),
    .SCHUR2_DONE (SCHUR2_DONE),
    .OUTPUT_READ (OUTPUT_READ)
  ) u_sched (
    .clk           (clk),
    .rst           (rst_q),
    .cfg_pipes     (cfg_pipes),
    .cfg_cells     (cfg_cells),
    .cfg_base      (cfg_base),
    .cfg_inlet     (cfg_inlet),
    .fwd_start     (fwd_start),
    .fwd_done      (fwd_done),
    .back_start    (back_start),
    .back_run_done (back_run_done),
    .back_room     (back_room),
    .back_issued   (back_issued),
    .schur_go       (schur_go),
    .schur_kind     (schur_kind),
    .schur_pipe     (schur_local),
    .schur_run_done (schur_run_done),
    .back_mode     (),
    .fma_ctrl      (fma_ctrl),
    .rc_wb         (rc_wb),
    .rc_sel        (rc_sel),
    .rc_sel_c1     (rc_sel_c1),
    .rc_sel_c2     (rc_sel_c2),
    .rc_sel_c3     (rc_sel_c3),
    .x_regs        (x_regs),
    .bank_ctrl     (bank_ctrl),
    .e0_staging    (e0_staging),
    .latch_load    (latch_load),
    .lane_ctrl     (lane_ctrl),
    .pivot_check   (pivot_check),
    .pivot_location (pivot_location),
    .yl_next       (yl_next),
    .xn_pipe       (xn_pipe),
    .xw_load       (xw_load),
    .xw_pipe       (xw_pipe),
    .retire        (retire),
    .retire_cell   (retire_cell),
    .read_slot     (read_slot),
    .dense_active  (dense_active),
    .dense_fma     (dense_fma),
    .dense_rc      (dense_rc),
    .dense_pivot   (dense_pivot),
    .dense_pivot_index (dense_pivot_index),
    .dense_x       (dense_x),
    .dense_bank    (dense_bank),
    .dense_lane    (dense_lane)
  );

  // unit results: F0, F1, F2, RC
  wire [31:0]  result [0:3];
  wire [127:0] byp = {result[3], result[2], result[1], result[0]};

  // register files
  wire [31:0] rf_a [0:3];
  wire [31:0] rf_c [0:3];
  wire [31:0] xp   [0:7];

  // FMA control group: {wb_reg, wb, c_reg, c, b_const, b, negate, a_reg, a}
  wire [39:0] f_ctrl [0:2];
  assign f_ctrl[0] = fma_ctrl[39:0];
  assign f_ctrl[1] = fma_ctrl[79:40];
  assign f_ctrl[2] = fma_ctrl[119:80];

  bts_lane_regs #(.SIZE(F0_REGS), .ADDR_BITS(5)) u_regs_f0 (
    .clk (clk), .we (f_ctrl[0][28]), .waddr (f_ctrl[0][33:29]), .wdata (result[0]),
    .raddr_a (f_ctrl[0][9:5]), .raddr_c (f_ctrl[0][27:23]), .raddr_x0 ({4{x_regs[4:0]}}),
    .raddr_x1 ({4{x_regs[9:5]}}),
    .rdata_a (rf_a[0]), .rdata_c (rf_c[0]), .rdata_x0 (xp[0]), .rdata_x1 (xp[1])
  );

  bts_lane_regs #(.SIZE(F1_REGS), .ADDR_BITS(3)) u_regs_f1 (
    .clk (clk), .we (f_ctrl[1][28]), .waddr (f_ctrl[1][31:29]), .wdata (result[1]),
    .raddr_a (f_ctrl[1][7:5]), .raddr_c (f_ctrl[1][25:23]), .raddr_x0 ({4{x_regs[12:10]}}),
    .raddr_x1 ({4{x_regs[17:15]}}),
    .rdata_a (rf_a[1]), .rdata_c (rf_c[1]), .rdata_x0 (xp[2]), .rdata_x1 (xp[3])
  );

  bts_lane_regs #(.SIZE(F2_REGS), .ADDR_BITS(3)) u_regs_f2 (
    .clk (clk), .we (f_ctrl[2][28]), .waddr (f_ctrl[2][31:29]), .wdata (result[2]),
    .raddr_a (f_ctrl[2][7:5]), .raddr_c (f_ctrl[2][25:23]), .raddr_x0 ({4{x_regs[22:20]}}),
    .raddr_x1 ({4{x_regs[27:25]}}),
    .rdata_a (rf_a[2]), .rdata_c (rf_c[2]), .rdata_x0 (xp[4]), .rdata_x1 (xp[5])
  );

  bts_lane_regs #(.SIZE(RC_REGS), .ADDR_BITS(2)) u_regs_rc (
    .clk (clk), .we (rc_wb[0]), .waddr (rc_wb[2:1]), .wdata (result[3]),
    .raddr_a (2'd0), .raddr_c (2'd0), .raddr_x0 ({4{x_regs[31:30]}}),
    .raddr_x1 ({4{x_regs[36:35]}}),
    .rdata_a (rf_a[3]), .rdata_c (rf_c[3]), .rdata_x0 (xp[6]), .rdata_x1 (xp[7])
  );

  wire [255:0] xp_bus = {xp[7], xp[6], xp[5], xp[4], xp[3], xp[2], xp[1], xp[0]};

  // Junction values: y of the row that the inlet selector names (its code comes in the fetch
  // cycle, so the values are registered), and at the back start y of each pipe's outlet. The
  // preload's fifth cycle only writes the last x register, and the first back row already needs
  // the selector then (its chain 2 reads y of the inlet one cycle ahead of the others).
  reg         preload_q;
  reg  [2:0]  preload_count_q;
  reg  [1:0]  preload_pipe_q;
  wire        preload_code = preload_q && !preload_count_q[2];
  wire [2:0]  y_code = preload_code ? cfg_outlet[3 * preload_count_q[1:0] +: 3] : yl_next;
  reg  [95:0] y_sel;

  always @(posedge clk) begin
    y_sel <= (y_code < 3'd6) ? y_in[96 * y_code +: 96] : 96'd0;
  end

  // x registers of the four pipes and the staging lanes load the FMA results a cycle later
  reg  [95:0] xreg [0:3];
  reg  [95:0] res_q;
  wire [95:0] xn = xreg[xn_pipe];

  integer k;

  always @(posedge clk) begin
    res_q <= {result[2], result[1], result[0]};
    if (rst_q) begin
      preload_q <= 1'b0;
      preload_count_q <= 3'd0;
      preload_pipe_q <= 2'd0;
    end else if (back_start) begin
      preload_q <= 1'b1;
      preload_count_q <= 3'd0;
    end else if (preload_q) begin
      preload_count_q <= preload_count_q + 3'd1;
      preload_pipe_q <= preload_count_q[1:0];
      if (preload_count_q == 3'd4)
        preload_q <= 1'b0;
    end
  end

  // x registers: y of the outlets at the back start, then the rows' x
  always @(posedge clk) begin
    if (preload_q && preload_count_q != 3'd0)
      xreg[preload_pipe_q] <= y_sel;
    for (k = 0; k < 3; k = k + 1) begin
      if (xw_load[k])
        xreg[xw_pipe[2 * k +: 2]][32 * k +: 32] <= res_q[32 * k +: 32];
    end
  end

  // banks
  wire [767:0] rq;
  wire         back_read;
  wire [7:0]   back_read_addr;
  wire         schur_read;
  wire [2:0]   schur_read_bank;
  wire [7:0]   schur_read_addr;
  wire         stream_load;
  wire [1:0]   stream_bank;
  wire         stream_half;
  wire [63:0]  stream_data;
  wire         stream_write;
  wire [7:0]   stream_addr;

  bts_lane_mem u_mem (
    .clk        (clk),
    .rst        (rst_q),
    .test_enable (test_enable),
    .clear      (fwd_start | back_start),
    .bank_ctrl  (bank_ctrl),
    .e0_staging (e0_staging),
    .lane_ctrl  (lane_ctrl),
    .results    (res_q),
    .ld_valid   (ld_valid),
    .ld_addr    (ld_addr),
    .ld_upper   (ld_upper),
    .ld_data    (ld_data),
    .jw_valid   (jw_valid),
    .jw_bank    (jw_bank),
    .jw_addr    (jw_addr),
    .jw_data      (jw_data),
    .stream_load  (stream_load),
    .stream_bank  (stream_bank),
    .stream_half  (stream_half),
    .stream_data  (stream_data),
    .stream_write (stream_write),
    .stream_addr  (stream_addr),
    .read_req     (back_read | schur_read),
    .read_bank    (schur_read ? schur_read_bank : 3'd5),
    .read_addr    (schur_read ? schur_read_addr : back_read_addr),
    .rq           (rq)
  );

  // Schur exchange
  bts_lane_schur u_schur (
    .clk              (clk),
    .rst              (rst_q),
    .schur_start      (schur_start),
    .schur_pipe       (schur_pipe),
    .schur_inlet_kind (schur_inlet_kind),
    .schur_in_valid   (schur_in_valid),
    .schur_in_ready   (schur_in_ready),
    .schur_in_data    (schur_in_data),
    .schur_out_valid  (schur_out_valid),
    .schur_out_ready  (schur_out_ready),
    .schur_out_data   (schur_out_data),
    .go               (schur_go),
    .kind             (schur_kind),
    .pipe             (schur_local),
    .run_done         (schur_run_done),
    .stream_load      (stream_load),
    .stream_bank      (stream_bank),
    .stream_half      (stream_half),
    .stream_data      (stream_data),
    .stream_write     (stream_write),
    .stream_addr      (stream_addr),
    .read_req         (schur_read),
    .read_bank        (schur_read_bank),
    .read_addr        (schur_read_addr),
    .rq               (rq)
  );

  // output of retired back rows
  wire out_nonfinite;

  bts_lane_out u_out (
    .clk           (clk),
    .rst           (rst_q),
    .back_start    (back_start),
    .back_run_done (back_run_done),
    .issued        (back_issued),
    .retire        (retire),
    .retire_cell   (retire_cell),
    .read_slot     (read_slot),
    .rq_e1         (rq[767:640]),
    .read_req      (back_read),
    .read_addr     (back_read_addr),
    .room          (back_room),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .back_done     (back_done),
    .nonfinite     (out_nonfinite)
  );

  // FMAs with their operand selects
  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : g_fma
      wire [31:0] a;
      wire [31:0] b;
      wire [31:0] c;

      localparam [31:0] A_USED = (g == 0) ? F0_A_USED : (g == 1) ? F1_A_USED : F2_A_USED;
      localparam [31:0] B_USED = (g == 0) ? F0_B_USED : (g == 1) ? F1_B_USED : F2_B_USED;
      localparam [31:0] C_USED = (g == 0) ? F0_C_USED : (g == 1) ? F1_C_USED : F2_C_USED;

      bts_lane_operand #(
        .ROW    (g),
        .A_USED (A_USED),
        .B_USED (B_USED),
        .C_USED (C_USED)
      ) u_operand (
        .clk        (clk),
        .byp        (byp),
        .rf_a       (rf_a[g]),
        .rf_c       (rf_c[g]),
        .xp         (xp_bus),
        .rq         (rq),
        .yl         (y_sel),
        .xn         (xn),
        .a_sel      ({4{f_ctrl[g][4:0]}}),
        .b_sel      ({4{f_ctrl[g][15:11]}}),
        .c_sel      ({4{f_ctrl[g][22:18]}}),
        .b_const    (f_ctrl[g][17:16]),
        .negate     (f_ctrl[g][10]),
        .latch_load    (latch_load[3 * g +: 3]),
        .a          (a),
        .b          (b),
        .c          (c)
      );

      bts_fma u_fma (
        .clk    (clk),
        .a      (a),
        .b      (b),
        .c      (c),
        .result (result[g])
      );
    end
  endgenerate

  // reciprocal, with one copy of its operand select a byte
  wire [31:0] rcp_0 = byp[32 * rc_sel +: 32];
  wire [31:0] rcp_1 = byp[32 * rc_sel_c1 +: 32];
  wire [31:0] rcp_2 = byp[32 * rc_sel_c2 +: 32];
  wire [31:0] rcp_3 = byp[32 * rc_sel_c3 +: 32];
  wire [31:0] rcp_in = {rcp_3[31:24], rcp_2[23:16], rcp_1[15:8], rcp_0[7:0]};

  bts_rcp u_rcp (
    .clk    (clk),
    .a      (rcp_in),
    .result (result[3])
  );

  // dense solve of the junction system
  wire        y_valid;
  wire [31:0] y_value;

  bts_lane_dense u_dense (
    .clk        (clk),
    .rst        (rst_q),
    .start      (dense_start),
    .results    ({result[2], result[1], result[0]}),
    .active     (dense_active),
    .fma_next   (dense_fma),
    .rc_next    (dense_rc),
    .pivot_next (dense_pivot),
    .pivot_index_next (dense_pivot_index),
    .x_next     (dense_x),
    .bank_next  (dense_bank),
    .lane_next  (dense_lane),
    .y_valid    (y_valid),
    .y_index    (y_out_index),
    .y_data     (y_value),
    .done       (dense_done)
  );

  assign y_out_valid = y_valid;
  assign y_out_data = y_value;

  // status flags, sticky from the forward start of every step, which a lane without pipes
  // takes too
  wire bad_pivot = (rcp_in[30:23] == 8'd0) || (rcp_in[30:23] == 8'hff);
  wire bad_y = y_valid && y_value[30:23] == 8'hff;

  always @(posedge clk) begin
    if (rst_q || flags_clear) begin
      flag_pivot <= 1'b0;
      flag_nonfinite <= 1'b0;
    end else begin
      if (pivot_check && bad_pivot)
        flag_pivot <= 1'b1;
      if ((out_valid && out_nonfinite) || bad_y)
        flag_nonfinite <= 1'b1;
    end
  end

  // First bad pivot of the step: {location, valid}, the smallest location wins.
  // A bad pivot is held for one cycle before the compare, so that the compare
  // and the load enable start from registers and not from the late reciprocal
  // operand, and the cell index is formed there from the row's cell and base.
  // The hold register is cleared with the flags, so that a clear in either
  // cycle drops the pivot as it drops flag_pivot.
  reg        pivot_hit;
  reg [11:0] pivot_hit_location;

  always @(posedge clk) begin
    if (rst_q || flags_clear)
      pivot_hit <= 1'b0;
    else
      pivot_hit <= pivot_check && bad_pivot;
    pivot_hit_location <= {pivot_location[18:16], pivot_location[15:9] - pivot_location[8:2], pivot_location[1:0]};
  end

  wire pivot_earlier = !pivot_first[0] || (pivot_hit_location < pivot_first[12:1]);

  always @(posedge clk) begin
    if (rst_q || flags_clear)
      pivot_first <= 13'd0;
    else if (pivot_hit && pivot_earlier)
      pivot_first <= {pivot_hit_location, 1'b1};
  end

endmodule
