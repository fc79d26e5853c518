// Row slot sequencer and control word fetch of one lane.
// Near the end of each row slot (48 cycles forward, 8 back) the sequencer picks the next slot's
// row (the eligible pipe with the most rows left, ties to the lowest local index) and writes its
// row context. One cycle ahead of execution it reads the kernel word of the running template,
// and for every field finds the context of the row that the field's stage refers to, so the
// datapath gets physical register numbers, SRAM addresses and enables that need no decoding.

module bts_lane_sched #(
  parameter F0_REGS = 18,
  parameter F1_REGS = 8,
  parameter F2_REGS = 7,
  parameter RC_REGS = 4,
  parameter FWD_DONE = 131,
  parameter BACK_DONE = 47,
  parameter SCHUR0_DONE = 31,
  parameter SCHUR1_DONE = 37,
  parameter SCHUR2_DONE = 47,
  parameter OUTPUT_READ = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire [2:0]   cfg_pipes,
  input  wire [31:0]  cfg_cells,
  input  wire [27:0]  cfg_base,
  input  wire [11:0]  cfg_inlet,
  input  wire         fwd_start,
  output reg          fwd_done,
  input  wire         back_start,
  output reg          back_run_done,
  input  wire         back_room,
  output wire         back_issued,
  input  wire         schur_go,
  input  wire [1:0]   schur_kind,
  input  wire [1:0]   schur_pipe,
  output reg          schur_run_done,
  output reg          back_mode,
  // execute-stage control, one cycle after the fetch
  output reg  [119:0] fma_ctrl,
  output reg  [3:0]   rc_wb,
  output reg  [1:0]   rc_sel,
  output reg  [1:0]   rc_sel_c1,
  output reg  [1:0]   rc_sel_c2,
  output reg  [1:0]   rc_sel_c3,
  output reg  [39:0]  x_regs,
  output reg  [59:0]  bank_ctrl,
  output reg          e0_staging,
  output reg  [8:0]   latch_load,
  output reg  [83:0]  lane_ctrl,
  output reg          pivot_check,
  output reg  [18:0]  pivot_location,
  // back sweep: inlet and pipe selectors, x register loads, retired rows
  output wire [2:0]   yl_next,
  output reg  [1:0]   xn_pipe,
  output reg  [2:0]   xw_load,
  output reg  [5:0]   xw_pipe,
  output reg          retire,
  output reg  [6:0]   retire_cell,
  output wire         read_slot,
  // the dense solve drives the execute stage while it runs
  input  wire         dense_active,
  input  wire [119:0] dense_fma,
  input  wire [5:0]   dense_rc,
  input  wire         dense_pivot,
  input  wire [4:0]   dense_pivot_index,
  input  wire [39:0]  dense_x,
  input  wire [59:0]  dense_bank,
  input  wire [83:0]  dense_lane
);

  localparam FWD_II = 48;
  localparam BACK_II = 8;

  localparam MODE_OWN = 3'd0;
  localparam MODE_PREV = 3'd1;
  localparam MODE_NEXT = 3'd2;
  localparam MODE_BASE = 3'd3;
  localparam MODE_ABSOLUTE = 3'd4;

  integer k;

  // configuration of the sweep
  reg [2:0]  pipes_q;
  reg [7:0]  cells_q [0:3];
  reg [6:0]  base_q  [0:3];
  reg [2:0]  inlet_q [0:3];

  // issue state
  reg        start_q;
  reg        running_q;
  reg        draining_q;
  reg [9:0]  done_slot_q;
  reg [7:0]  left_q      [0:3];
  reg [6:0]  next_cell_q [0:3];
  reg [6:0]  end_cell_q  [0:3];
  reg [1:0]  since_q     [0:3];
  reg        picked_q    [0:3];
  reg        one_left_q  [0:3];

  // fetch counters: phase and slot of the cycle being fetched
  reg [5:0]  phase_q;
  reg [9:0]  slot_q;
  reg [4:0]  rot_f0_q;
  reg [4:0]  rot_f1_q;
  reg [4:0]  rot_f2_q;
  reg [4:0]  rot_rc_q;

  // row contexts, indexed by issue slot mod 8
  reg [7:0]  ctx_valid;
  reg [7:0]  ctx_first;
  reg [7:0]  ctx_last;
  reg [55:0] ctx_cell;
  reg [55:0] ctx_base;
  reg [15:0] ctx_pipe;
  reg [23:0] ctx_inlet;

  // The Schur program runs once, as a single slot as long as the program.
  reg        schur_mode;
  reg [1:0]  kind_q;
  reg [1:0]  schur_pipe_q;
  reg [6:0]  schur_cell_q;
  reg [6:0]  schur_base_q;
  wire [5:0] schur_done = (kind_q == 2'd0) ? SCHUR0_DONE : (kind_q == 2'd1) ? SCHUR1_DONE : SCHUR2_DONE;

  wire [5:0] last_phase = schur_mode ? 6'd63 : back_mode ? BACK_II - 1 : FWD_II - 1;
  wire [5:0] decide_phase = back_mode ? BACK_II - 2 : FWD_II - 2;
  wire [9:0] done_slots = schur_mode ? 10'd0 : back_mode ? BACK_DONE / BACK_II : FWD_DONE / FWD_II;
  wire [5:0] done_phase = schur_mode ? schur_done : back_mode ? BACK_DONE % BACK_II : FWD_DONE % FWD_II;

  // pick of the next row; while draining the picks are empty and clear the contexts ahead
  wire decide = !schur_mode && (start_q || (running_q && phase_q == decide_phase));

  // A back row is issued only when the output queue has room for its result. A held slot is
  // empty and leaves the eligibility counts as they are, so back-pressure never changes the order.
  wire hold = back_mode && !back_room;

  wire [9:0] target_slot = start_q ? 10'd0 : slot_q + 10'd1;

  // The pick of the next slot's row is made a cycle ahead of its decision and registered. The
  // state it reads only changes at decisions, which are at least eight cycles apart. The first
  // pick of a sweep comes from the configuration, which holds still during a step and is picked
  // over every cycle.
  reg       eligible [0:3];
  reg       pick_any;
  reg [1:0] pick;
  reg [7:0] pick_left;
  reg       all_done;
  reg       pick_any_q;
  reg [1:0] pick_q;
  reg       all_done_q;
  reg       pick_first_q;
  reg       pick_last_q;
  reg [6:0] pick_cell_q;
  reg [6:0] pick_base_q;
  reg [2:0] pick_inlet_q;
  reg       hold_q;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1)
      eligible[k] = (k < pipes_q) && (left_q[k] != 8'd0) && (!picked_q[k] || since_q[k] >= 2'd2);
    pick_any = 1'b0;
    pick = 2'd0;
    pick_left = 8'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (eligible[k] && !hold && (!pick_any || left_q[k] > pick_left)) begin
        pick_any = 1'b1;
        pick = k;
        pick_left = left_q[k];
      end
    end
    all_done = 1'b1;
    for (k = 0; k < 4; k = k + 1) begin
      if ((k < pipes_q) && (left_q[k] != 8'd0) && !(pick_any && pick == k && left_q[k] == 8'd1))
        all_done = 1'b0;
    end
  end

  always @(posedge clk) begin
    pick_any_q <= pick_any;
    pick_q <= pick;
    all_done_q <= all_done;
    hold_q <= hold;
    pick_last_q <= one_left_q[pick];
    pick_first_q <= !picked_q[pick];
    pick_base_q <= base_q[pick];
    pick_inlet_q <= inlet_q[pick];
    pick_cell_q <= next_cell_q[pick];
  end

  // first pick of a sweep, and the first and last cells of every pipe, from the configuration
  reg       first_any;
  reg [1:0] first;
  reg [7:0] first_left;
  reg       first_done;
  reg       first_any_q;
  reg [1:0] first_q;
  reg       first_done_q;
  reg       first_last_q;
  reg [6:0] cfg_last_q [0:3];
  reg [6:0] cfg_end_q  [0:3];
  reg [7:0] cfg_cells_q [0:3];
  reg [2:0] cfg_pipes_q;

  always @(*) begin
    first_any = 1'b0;
    first = 2'd0;
    first_left = 8'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if ((k < cfg_pipes_q) && cfg_cells_q[k] != 8'd0 && (!first_any || cfg_cells_q[k] > first_left)) begin
        first_any = 1'b1;
        first = k;
        first_left = cfg_cells_q[k];
      end
    end
    first_done = 1'b1;
    for (k = 0; k < 4; k = k + 1) begin
      if ((k < cfg_pipes_q) && cfg_cells_q[k] != 8'd0 && !(first_any && first == k && cfg_cells_q[k] == 8'd1))
        first_done = 1'b0;
    end
  end

  always @(posedge clk) begin
    first_any_q <= first_any;
    first_q <= first;
    first_done_q <= first_done;
    first_last_q <= first_left == 8'd1;
    cfg_pipes_q <= cfg_pipes;
    for (k = 0; k < 4; k = k + 1) begin
      cfg_cells_q[k] <= cfg_cells[8 * k +: 8];
      cfg_last_q[k] <= cfg_base[7 * k +: 7] + cfg_cells[8 * k +: 7] - 7'd1;
      cfg_end_q[k] <= cfg_base[7 * k +: 7] + cfg_cells[8 * k +: 7];
    end
  end

  wire       take_any = start_q ? first_any_q : pick_any_q;
  wire [1:0] take = start_q ? first_q : pick_q;
  wire       take_done = start_q ? first_done_q : all_done_q;
  wire       take_first = start_q || pick_first_q;
  wire       take_last = start_q ? first_last_q : pick_last_q;
  wire [6:0] take_cell = start_q ? next_cell_q[first_q] : pick_cell_q;
  wire [6:0] take_base = start_q ? base_q[first_q] : pick_base_q;
  wire [2:0] take_inlet = start_q ? inlet_q[first_q] : pick_inlet_q;
  wire       take_hold = !start_q && hold_q;

  wire [2:0] target_ctx = target_slot[2:0];

  assign back_issued = back_mode && decide && take_any;

  always @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      running_q <= 1'b0;
      draining_q <= 1'b0;
      fwd_done <= 1'b0;
      back_run_done <= 1'b0;
      schur_run_done <= 1'b0;
      back_mode <= 1'b0;
      schur_mode <= 1'b0;
      kind_q <= 2'd0;
      phase_q <= 6'd0;
      slot_q <= 10'd0;
      rot_f0_q <= 5'd0;
      rot_f1_q <= 5'd0;
      rot_f2_q <= 5'd0;
      rot_rc_q <= 5'd0;
      ctx_valid <= 8'd0;
    end else begin
      fwd_done <= 1'b0;
      back_run_done <= 1'b0;
      schur_run_done <= 1'b0;
      start_q <= 1'b0;

      // start: take the configuration, clear the state
      if (fwd_start || back_start || schur_go) begin
        start_q <= 1'b1;
        back_mode <= back_start;
        schur_mode <= schur_go;
        kind_q <= schur_kind;
        ctx_valid <= 8'd0;
      end

      // the Schur program's one row: the slot after the pipe's last cell, so that the previous
      // slot is that cell
      if (start_q && schur_mode)
        ctx_valid[0] <= 1'b1;

      // issue decision for the next slot
      if (decide) begin
        ctx_valid[target_ctx] <= take_any;
        if (take_done && !draining_q)
          draining_q <= 1'b1;
      end

      // fetch counters
      if (start_q) begin
        running_q <= 1'b1;
        draining_q <= first_done_q || schur_mode;
        phase_q <= 6'd0;
        slot_q <= 10'd0;
        rot_f0_q <= 5'd0;
        rot_f1_q <= 5'd0;
        rot_f2_q <= 5'd0;
        rot_rc_q <= 5'd0;
      end else if (running_q) begin
        if (draining_q && slot_q == done_slot_q && phase_q == done_phase) begin
          running_q <= 1'b0;
          draining_q <= 1'b0;
          fwd_done <= !back_mode && !schur_mode;
          back_run_done <= back_mode;
          schur_run_done <= schur_mode;
        end
        if (phase_q == last_phase) begin
          phase_q <= 6'd0;
          slot_q <= slot_q + 10'd1;
          rot_f0_q <= (rot_f0_q == F0_REGS - 1) ? 5'd0 : rot_f0_q + 5'd1;
          rot_f1_q <= (rot_f1_q == F1_REGS - 1) ? 5'd0 : rot_f1_q + 5'd1;
          rot_f2_q <= (rot_f2_q == F2_REGS - 1) ? 5'd0 : rot_f2_q + 5'd1;
          rot_rc_q <= (rot_rc_q == RC_REGS - 1) ? 5'd0 : rot_rc_q + 5'd1;
        end else begin
          phase_q <= phase_q + 6'd1;
        end
      end
    end
  end

  // Data of a sweep, taken at its start and at each decision; it needs no reset.
  always @(posedge clk) begin
    if (fwd_start || back_start || schur_go) begin
      schur_pipe_q <= schur_pipe;
      schur_base_q <= base_q[schur_pipe];
      schur_cell_q <= end_cell_q[schur_pipe];
      pipes_q <= cfg_pipes;
      for (k = 0; k < 4; k = k + 1) begin
        cells_q[k] <= cfg_cells[8 * k +: 8];
        base_q[k] <= cfg_base[7 * k +: 7];
        inlet_q[k] <= cfg_inlet[3 * k +: 3];
        left_q[k] <= cfg_cells[8 * k +: 8];
        one_left_q[k] <= cfg_cells[8 * k +: 8] == 8'd1;
        end_cell_q[k] <= cfg_end_q[k];
        next_cell_q[k] <= back_start ? cfg_last_q[k] : cfg_base[7 * k +: 7];
        since_q[k] <= 2'd0;
        picked_q[k] <= 1'b0;
      end
    end

    // the Schur program's one row: the slot after the pipe's last cell, so that the previous
    // slot is that cell
    if (start_q && schur_mode) begin
      ctx_first[0] <= 1'b0;
      ctx_last[0] <= 1'b0;
      ctx_cell[6:0] <= schur_cell_q;
      ctx_base[6:0] <= schur_base_q;
      ctx_pipe[1:0] <= schur_pipe_q;
      ctx_inlet[2:0] <= 3'd7;
      done_slot_q <= 10'd0;
    end

    if (decide) begin
      ctx_first[target_ctx] <= take_first;
      ctx_last[target_ctx] <= take_last;
      // The fields are written under a constant base. A variable base on the left becomes a
      // negative shift in the netlist that Yosys writes, and Verilator gets that shift wrong.
      for (k = 0; k < 8; k = k + 1) begin
        if (target_ctx == k) begin
          ctx_cell[7 * k +: 7] <= take_cell;
          ctx_base[7 * k +: 7] <= take_base;
          ctx_pipe[2 * k +: 2] <= take;
          ctx_inlet[3 * k +: 3] <= take_inlet;
        end
      end
      for (k = 0; k < 4; k = k + 1) begin
        if (take_any && take == k) begin
          left_q[k] <= left_q[k] - 8'd1;
          one_left_q[k] <= left_q[k] == 8'd2;
          next_cell_q[k] <= back_mode ? next_cell_q[k] - 7'd1 : next_cell_q[k] + 7'd1;
          since_q[k] <= 2'd0;
          picked_q[k] <= 1'b1;
        end else if (since_q[k] != 2'd3 && !take_hold) begin
          since_q[k] <= since_q[k] + 2'd1;
        end
      end
      if (take_done && !draining_q)
        done_slot_q <= target_slot + done_slots;
    end
  end

  // Kernel word of the next fetch cycle, read from the ROMs a cycle ahead and registered, so that
  // its decode into registers, addresses and enables starts at a register.
  reg  [5:0]   phase_next;
  reg  [5:0]   phase_next_c1;
  reg  [5:0]   phase_next_c2;
  wire [380:0] fwd_next;
  wire [380:0] back_next;
  wire [380:0] schur_next [0:2];
  reg  [380:0] word;

  // phase of the next fetch cycle, with a copy for each group of ROMs
  wire [5:0] phase_after = (phase_next == last_phase) ? 6'd0 : phase_next + 6'd1;

  always @(posedge clk) begin
    if (rst || fwd_start || back_start || schur_go) begin
      phase_next <= 6'd0;
      phase_next_c1 <= 6'd0;
      phase_next_c2 <= 6'd0;
    end else if (start_q || running_q) begin
      phase_next <= phase_after;
      phase_next_c1 <= phase_after;
      phase_next_c2 <= phase_after;
    end
  end

  bts_lane_rom_fwd u_rom_fwd (
    .addr       (phase_next),
    .f0         (fwd_next[39:0]),
    .f1         (fwd_next[79:40]),
    .f2         (fwd_next[119:80]),
    .rc         (fwd_next[132:120]),
    .x          (fwd_next[196:133]),
    .bank       (fwd_next[268:197]),
    .e0_staging (fwd_next[269]),
    .latch      (fwd_next[278:270]),
    .lane       (fwd_next[362:279]),
    .pipe       (fwd_next[380:363])
  );

  bts_lane_rom_back u_rom_back (
    .addr       (phase_next[2:0]),
    .f0         (back_next[39:0]),
    .f1         (back_next[79:40]),
    .f2         (back_next[119:80]),
    .rc         (back_next[132:120]),
    .x          (back_next[196:133]),
    .bank       (back_next[268:197]),
    .e0_staging (back_next[269]),
    .latch      (back_next[278:270]),
    .lane       (back_next[362:279]),
    .pipe       (back_next[380:363])
  );

  bts_lane_rom_schur0 u_rom_schur0 (
    .addr       (phase_next_c1),
    .f0         (schur_next[0][39:0]),
    .f1         (schur_next[0][79:40]),
    .f2         (schur_next[0][119:80]),
    .rc         (schur_next[0][132:120]),
    .x          (schur_next[0][196:133]),
    .bank       (schur_next[0][268:197]),
    .e0_staging (schur_next[0][269]),
    .latch      (schur_next[0][278:270]),
    .lane       (schur_next[0][362:279]),
    .pipe       (schur_next[0][380:363])
  );

  bts_lane_rom_schur1 u_rom_schur1 (
    .addr       (phase_next_c1),
    .f0         (schur_next[1][39:0]),
    .f1         (schur_next[1][79:40]),
    .f2         (schur_next[1][119:80]),
    .rc         (schur_next[1][132:120]),
    .x          (schur_next[1][196:133]),
    .bank       (schur_next[1][268:197]),
    .e0_staging (schur_next[1][269]),
    .latch      (schur_next[1][278:270]),
    .lane       (schur_next[1][362:279]),
    .pipe       (schur_next[1][380:363])
  );

  bts_lane_rom_schur2 u_rom_schur2 (
    .addr       (phase_next_c2),
    .f0         (schur_next[2][39:0]),
    .f1         (schur_next[2][79:40]),
    .f2         (schur_next[2][119:80]),
    .rc         (schur_next[2][132:120]),
    .x          (schur_next[2][196:133]),
    .bank       (schur_next[2][268:197]),
    .e0_staging (schur_next[2][269]),
    .latch      (schur_next[2][278:270]),
    .lane       (schur_next[2][362:279]),
    .pipe       (schur_next[2][380:363])
  );

  always @(posedge clk) begin
    word <= schur_mode ? schur_next[kind_q] : back_mode ? back_next : fwd_next;
  end

  wire [39:0] w_f0 = word[39:0];
  wire [39:0] w_f1 = word[79:40];
  wire [39:0] w_f2 = word[119:80];
  wire [12:0] w_rc = word[132:120];
  wire [63:0] w_x = word[196:133];
  wire [71:0] w_bank = word[268:197];
  wire        w_e0_staging = word[269];
  wire [8:0]  w_latch = word[278:270];
  wire [83:0] w_lane = word[362:279];
  wire [17:0] w_pipe = word[380:363];

  // The lane registers y of the inlet selector itself, so it gets the code in the fetch cycle.
  assign yl_next = running_q ? d_yl : 3'd7;

  // the output reader takes the elimination bank in its reserved kernel cycle
  assign read_slot = back_mode && running_q && phase_q[2:0] == OUTPUT_READ;

  // row of a field and its register rotation
  function [2:0] ctx_of;
    input [2:0] slot;
    input [2:0] stage;
    begin
      ctx_of = slot - stage;
    end
  endfunction

  // (reg + rotation - stage) modulo size, with the candidates side by side
  function [4:0] physical;
    input [4:0] reg_index;
    input [4:0] rotation;
    input [2:0] stage;
    input [4:0] size;
    reg [6:0] value;
    reg [6:0] less1;
    reg [6:0] less2;
    reg [6:0] less3;
    begin
      value = {2'd0, reg_index} + {2'd0, rotation} + {1'b0, size, 1'b0} - {4'd0, stage};
      less1 = value - {2'd0, size};
      less2 = value - {1'b0, size, 1'b0};
      less3 = value - ({1'b0, size, 1'b0} + {2'd0, size});
      if (value >= {1'b0, size, 1'b0} + {2'd0, size})
        physical = less3[4:0];
      else if (value >= {1'b0, size, 1'b0})
        physical = less2[4:0];
      else if (value >= {2'd0, size})
        physical = less1[4:0];
      else
        physical = value[4:0];
    end
  endfunction

  function [7:0] address;
    input [2:0]  ctx;
    input [2:0]  mode;
    input [3:0]  offset;
    input [55:0] cell_v;
    input [55:0] base_v;
    input [7:0]  last_v;
    reg [6:0] row_cell;
    begin
      case (mode)
        MODE_PREV: row_cell = cell_v[7 * ctx +: 7] - 7'd1;
        MODE_NEXT: row_cell = last_v[ctx] ? base_v[7 * ctx +: 7] : cell_v[7 * ctx +: 7] + 7'd1;
        MODE_BASE: row_cell = base_v[7 * ctx +: 7];
        default:   row_cell = cell_v[7 * ctx +: 7];
      endcase
      if (mode == MODE_ABSOLUTE)
        address = {4'd0, offset};
      else
        address = {row_cell, offset[0]};
    end
  endfunction

  // decode of one FMA field group: {wb_reg, wb_stage, wb, c_reg, c, b_first, b, negate, a_reg, a, stage}
  function [39:0] decode_fma;
    input [39:0] w;
    input [4:0]  rotation;
    input [4:0]  size;
    input [2:0]  slot;
    input [7:0]  valid_v;
    input [7:0]  first_v;
    reg [2:0] row;
    reg [2:0] wb_row;
    begin
      row = ctx_of(slot, w[2:0]);
      wb_row = ctx_of(slot, w[34:32]);
      decode_fma[4:0]   = w[7:3];
      decode_fma[9:5]   = physical(w[12:8], rotation, w[2:0], size);
      decode_fma[10]    = w[13];
      decode_fma[15:11] = w[18:14];
      decode_fma[17:16] = (valid_v[row] && first_v[row]) ? w[20:19] : 2'd0;
      decode_fma[22:18] = w[25:21];
      decode_fma[27:23] = physical(w[30:26], rotation, w[2:0], size);
      decode_fma[28]    = w[31] && valid_v[wb_row];
      decode_fma[33:29] = physical(w[39:35], rotation, w[34:32], size);
      decode_fma[39:34] = 6'd0;
    end
  endfunction

  wire [39:0] d_f0 = decode_fma(w_f0, rot_f0_q, F0_REGS[4:0], slot_q[2:0], ctx_valid, ctx_first);
  wire [39:0] d_f1 = decode_fma(w_f1, rot_f1_q, F1_REGS[4:0], slot_q[2:0], ctx_valid, ctx_first);
  wire [39:0] d_f2 = decode_fma(w_f2, rot_f2_q, F2_REGS[4:0], slot_q[2:0], ctx_valid, ctx_first);

  // export ports, in the order F0.0, F0.1, F1.0, F1.1, F2.0, F2.1, RC.0, RC.1
  wire [39:0] x_size = {{2{RC_REGS[4:0]}}, {2{F2_REGS[4:0]}}, {2{F1_REGS[4:0]}}, {2{F0_REGS[4:0]}}};
  wire [39:0] x_rot = {{2{rot_rc_q}}, {2{rot_f2_q}}, {2{rot_f1_q}}, {2{rot_f0_q}}};

  reg [39:0] d_x;
  reg [59:0] d_bank;
  reg [5:0]  d_rc;
  reg        d_pivot;
  reg [2:0]  bank_row;
  reg [2:0]  sel_row;
  reg [2:0]  d_yl;
  reg [1:0]  d_xn;
  reg [2:0]  d_xw;
  reg [5:0]  d_xw_pipe;
  reg        d_retire;
  reg [6:0]  d_retire_cell;

  always @(*) begin
    for (k = 0; k < 8; k = k + 1)
      d_x[5 * k +: 5] = physical(w_x[8 * k + 3 +: 5], x_rot[5 * k +: 5], w_x[8 * k +: 3], x_size[5 * k +: 5]);

    // banks: {addr, we, valid} of J0, J1, J2, J3, E0, E1
    for (k = 0; k < 6; k = k + 1) begin
      bank_row = ctx_of(slot_q[2:0], w_bank[12 * k + 2 +: 3]);
      d_bank[10 * k] = (w_bank[12 * k +: 2] != 2'd0) && ctx_valid[bank_row];
      d_bank[10 * k + 1] = w_bank[12 * k +: 2] == 2'd2;
      d_bank[10 * k + 2 +: 8] = address(bank_row, w_bank[12 * k + 5 +: 3], w_bank[12 * k + 8 +: 4],
                                        ctx_cell, ctx_base, ctx_last);
    end

    // reciprocal: {wb_reg, wb, a}
    d_rc[1:0] = w_rc[5:4];
    d_rc[2] = w_rc[6] && ctx_valid[ctx_of(slot_q[2:0], w_rc[9:7])];
    d_rc[5:3] = physical({2'd0, w_rc[12:10]}, rot_rc_q, w_rc[9:7], RC_REGS[4:0]);
    d_pivot = w_rc[0] && ctx_valid[ctx_of(slot_q[2:0], w_rc[3:1])];

    // selectors and x registers: {XW_2_stage, XW_2, .., XW_0_stage, XW_0, XN_stage, YL_stage}
    sel_row = ctx_of(slot_q[2:0], w_pipe[2:0]);
    d_yl = ctx_valid[sel_row] ? ctx_inlet[3 * sel_row +: 3] : 3'd7;
    sel_row = ctx_of(slot_q[2:0], w_pipe[5:3]);
    d_xn = ctx_pipe[2 * sel_row +: 2];
    for (k = 0; k < 3; k = k + 1) begin
      sel_row = ctx_of(slot_q[2:0], w_pipe[6 + 4 * k + 1 +: 3]);
      d_xw[k] = w_pipe[6 + 4 * k] && ctx_valid[sel_row];
      d_xw_pipe[2 * k +: 2] = ctx_pipe[2 * sel_row +: 2];
    end

    // a back row retires with its x write into the elimination bank
    bank_row = ctx_of(slot_q[2:0], w_bank[12 * 5 + 2 +: 3]);
    d_retire = back_mode && w_bank[12 * 5 +: 2] == 2'd2 && ctx_valid[bank_row];
    d_retire_cell = ctx_cell[7 * bank_row +: 7];
  end

  // Location of the pivot under check: {junction, local pipe, cell, base, pivot}. The row is
  // the one that d_pivot looks at, and the pivot number is the reciprocal's source, since the
  // forward template sends b'00, u11 and u22 from F0, F1 and F2. The row's cell and base are
  // sent apart, and the lane subtracts them a cycle later, so that only a multiplexer follows
  // the late stage field. The row compare (slot - stage == r) is written as stage == slot - r.
  reg [6:0] pivot_cell;
  reg [6:0] pivot_base;
  reg [1:0] pivot_pipe;
  integer   r;

  always @(*) begin
    pivot_cell = 7'd0;
    pivot_base = 7'd0;
    pivot_pipe = 2'd0;
    for (r = 0; r < 8; r = r + 1) begin
      if (w_rc[3:1] == slot_q[2:0] - r[2:0]) begin
        pivot_cell = ctx_cell[7 * r +: 7];
        pivot_base = ctx_base[7 * r +: 7];
        pivot_pipe = ctx_pipe[2 * r +: 2];
      end
    end
  end

  // Execute-stage registers. Select and register fields load every cycle; only the enables are
  // cleared while no program runs.
  reg [83:0] lane_enables;
  integer    n;

  always @(*) begin
    lane_enables = w_lane;
    for (n = 0; n < 28; n = n + 1)
      lane_enables[3 * n] = w_lane[3 * n] && running_q;
  end

  // the dense solve's controls take the execute registers while it runs
  always @(posedge clk) begin
    if (dense_active) begin
      fma_ctrl <= dense_fma;
      rc_wb <= dense_rc[5:2];
      rc_sel <= dense_rc[1:0];
      rc_sel_c1 <= dense_rc[1:0];
      rc_sel_c2 <= dense_rc[1:0];
      rc_sel_c3 <= dense_rc[1:0];
    end else begin
      fma_ctrl <= {d_f2[39:29], d_f2[28] && running_q, d_f2[27:0],
                   d_f1[39:29], d_f1[28] && running_q, d_f1[27:0],
                   d_f0[39:29], d_f0[28] && running_q, d_f0[27:0]};
      rc_wb <= {d_rc[5:3], d_rc[2] && running_q};
      rc_sel <= d_rc[1:0];
      rc_sel_c1 <= d_rc[1:0];
      rc_sel_c2 <= d_rc[1:0];
      rc_sel_c3 <= d_rc[1:0];
    end
    x_regs <= dense_active ? dense_x : d_x;
    for (n = 0; n < 6; n = n + 1)
      bank_ctrl[10 * n +: 10] <= dense_active ? dense_bank[10 * n +: 10]
                                                 : {d_bank[10 * n + 1 +: 9], d_bank[10 * n] && running_q};
    if (dense_active) begin
      e0_staging <= 1'b0;
      latch_load <= 9'd0;
      lane_ctrl <= dense_lane;
      pivot_check <= dense_pivot;
      pivot_location <= {1'b1, 2'd0, 2'd0, dense_pivot_index, 7'd0, 2'd0};
      xw_load <= 3'd0;
      retire <= 1'b0;
    end else begin
      e0_staging <= w_e0_staging;
      latch_load <= running_q ? w_latch : 9'd0;
      lane_ctrl <= lane_enables;
      pivot_check <= d_pivot && running_q;
      pivot_location <= {1'b0, pivot_pipe, pivot_cell, pivot_base, w_rc[5:4]};
      xw_load <= running_q ? d_xw : 3'd0;
      retire <= d_retire && running_q;
    end
    xn_pipe <= d_xn;
    xw_pipe <= d_xw_pipe;
    retire_cell <= d_retire_cell;
  end

endmodule
