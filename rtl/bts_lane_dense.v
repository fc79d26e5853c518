// Dense solve of the junction system S y = s on lane 0: LU without pivoting, s as column 18,
// then back substitution by column. Step k of the LU runs one slot a row (rows k+1..17, the next
// pivot row first), one triple of columns a cycle on the three FMAs, with l on A from F0, the
// pivot row on B and the running value on C. FMA 0 multiplies the next l in the cycles a slot
// leaves it free. The sequencer decides each cycle what the FMAs issue three cycles later; its
// decisions run down a delay line to the write-back, staging and write stages.

module bts_lane_dense (
  input  wire         clk,
  input  wire         rst,
  input  wire         start,
  input  wire [95:0]  results,
  output wire         active,
  output reg  [119:0] fma_next,
  output reg  [5:0]   rc_next,
  output reg          pivot_next,
  output reg  [4:0]   pivot_index_next,
  output reg  [39:0]  x_next,
  output reg  [59:0]  bank_next,
  output reg  [83:0]  lane_next,
  output reg          y_valid,
  output reg  [4:0]   y_index,
  output reg  [31:0]  y_data,
  output reg          done
);

  localparam PRE = 3'd1;
  localparam LU = 3'd2;
  localparam BACK = 3'd3;

  localparam PROLOGUE_MULS = 10;
  localparam Y_REG = 6;

  // banks in the control fields and staging registers in the lane loads
  localparam J0 = 3'd0;
  localparam J1 = 3'd1;
  localparam J2 = 3'd2;
  localparam J3 = 3'd3;
  localparam E1 = 3'd5;
  localparam STAGE_E1 = 3'd6;

  // operand select codes (A_SOURCES, B_SOURCES_ALL, C_SOURCES of the schedule compiler)
  localparam A_OWN = 5'd3;
  localparam A_F0_X0 = 5'd4;
  localparam A_RC_X0 = 5'd10;
  localparam A_ZERO = 5'd15;
  localparam B_F1_X0 = 5'd6;
  localparam B_F2_X0 = 5'd8;
  localparam B_RC_X0 = 5'd10;
  localparam B_E1 = 5'd16;
  localparam B_J0 = 5'd20;
  localparam B_J3_0 = 5'd29;
  localparam C_OWN = 5'd3;
  localparam C_J0 = 5'd12;
  localparam C_ZERO = 5'd31;

  // Step shapes and placements

  // first triple, idle cycle ahead of it, slot length
  function [2:0] first_triple;
    input [4:0] k;
    reg   [4:0] quotient;
    begin
      quotient = k / 5'd3;
      first_triple = quotient[2:0];
    end
  endfunction

  function idle_cycle;
    input [4:0] k;
    begin
      idle_cycle = (k % 3) == 0;
    end
  endfunction

  function [2:0] slot_length;
    input [4:0] k;
    reg [3:0] length;
    begin
      length = {3'd0, idle_cycle(k)} + 4'd6 - {1'b0, first_triple(k)};
      slot_length = (length < 4'd4) ? 3'd4 : length[2:0];
    end
  endfunction

  // FMA of triple position p; steps k = 0 (mod 3) swap positions 0 and 1
  function [1:0] position_unit;
    input [4:0] k;
    input [1:0] p;
    begin
      if ((k % 3) == 0 && p < 2'd2)
        position_unit = 2'd1 - p;
      else
        position_unit = p;
    end
  endfunction

  function [1:0] column_unit;
    input [4:0] k;
    begin
      column_unit = ((k % 3) == 2) ? 2'd2 : 2'd1;
    end
  endfunction

  // bank of word w of a row as step k reads it (k = 0: the junction copy's layout)
  function [2:0] work_bank;
    input [4:0] k;
    input [2:0] w;
    begin
      if (k == 5'd0) begin
        case (w)
          3'd1:    work_bank = J0;
          3'd2:    work_bank = J1;
          3'd3:    work_bank = J2;
          default: work_bank = J3;
        endcase
      end else if (k <= 5'd5) begin
        case (w)
          3'd1:    work_bank = J2;
          3'd2:    work_bank = J1;
          3'd4:    work_bank = J1;
          default: work_bank = J3;
        endcase
      end else begin
        case (w)
          3'd2:    work_bank = J2;
          3'd3:    work_bank = J1;
          default: work_bank = J3;
        endcase
      end
    end
  endfunction

  function [7:0] work_address;
    input [4:0] k;
    input [4:0] row;
    input [2:0] w;
    reg [7:0] slot;
    begin
      slot = 8'd13 + {row, 2'b00} + {3'd0, row} + {5'd0, w};
      if (k == 5'd0 || row == 5'd0)
        work_address = {2'b00, row, (w != 3'd0)};
      else
        work_address = {slot[6:0], 1'b1};
    end
  endfunction

  // pivot row k, triple g: E1 for even k, J0 for odd k
  function [2:0] pivot_bank;
    input [4:0] k;
    begin
      pivot_bank = k[0] ? J0 : E1;
    end
  endfunction

  function [7:0] pivot_address;
    input [4:0] k;
    input [2:0] g;
    reg [6:0] slot;
    begin
      slot = 7'd64 + {k[4:1], 1'b0} + {1'b0, k[4:1], 2'b00} + {4'd0, g};
      pivot_address = {slot, 1'b1};
    end
  endfunction

  // words of triple g that step k reads first there, and that it writes there
  function [4:0] word_reads;
    input [4:0] k;
    input [2:0] g;
    reg [4:0] first;
    integer w;
    begin
      for (w = 0; w < 5; w = w + 1) begin
        first[w] = ((((4 * w > k + 1) ? 4 * w : k + 1) - 1) / 3) == g;
      end
      word_reads = first & word_live(k);
    end
  endfunction

  function [4:0] word_writes;
    input [4:0] k;
    input [2:0] g;
    begin
      word_writes = {g == 3'd5, g == 3'd4, g == 3'd3, g == 3'd2, g == 3'd0} & word_live(k);
    end
  endfunction

  // words with a column past k: w0 (columns 1..3), w1 (..7), w2 (..11), w3 (..15), w4
  function [4:0] word_live;
    input [4:0] k;
    begin
      word_live = {1'b1, k < 5'd15, k < 5'd11, k < 5'd7, k < 5'd3};
    end
  endfunction

  function [2:0] live_mask;
    input [4:0] k;
    input [2:0] g;
    begin
      if (g == first_triple(k))
        live_mask = (k % 3 == 1) ? 3'b110 : (k % 3 == 2) ? 3'b100 : 3'b111;
      else
        live_mask = 3'b111;
    end
  endfunction

  // Bank and address fields of one bank port: {addr, we, valid}. Here and in the control below,
  // fields are written under a constant base. A variable base on the left becomes a negative
  // shift in the netlist that Yosys writes, and Verilator gets that shift wrong.
  function [59:0] bank_field;
    input [2:0] bank;
    input [7:0] address;
    input       write;
    integer n;
    begin
      bank_field = 60'd0;
      for (n = 0; n < 6; n = n + 1) begin
        if (bank == n)
          bank_field[10 * n +: 10] = {address, write, 1'b1};
      end
    end
  endfunction

  // Fetch stage: decisions for the execute cycle three cycles ahead

  reg [2:0] phase_q;
  reg [2:0] pre_q;

  // the slot of the last fetch cycle, the next slot to start, the next multiply
  reg       slot_q;
  reg [4:0] slot_k_q;
  reg [4:0] slot_row_q;
  reg [2:0] slot_c_q;
  reg [4:0] next_k_q;
  reg [4:0] next_row_q;
  reg [7:0] slots_q;
  reg [3:0] since_q;
  reg [4:0] mul_k_q;
  reg [4:0] mul_row_q;
  reg [7:0] muls_q;
  reg [5:0] mul_recent_q;

  // reciprocals readable from the file, and the next one on its way
  reg [4:0] r_count_q;
  reg [4:0] r_timer_q;

  // multiplies decided at least 6 and 7 cycles ago, and the FMA of the next one's column value
  reg [7:0] muls_6_q;
  reg [7:0] muls_7_q;
  reg [1:0] mul_unit_q;

  // column values waiting in F1 and F2 for their multiply, and how many of them are readable
  reg [2:0] head_q [1:2];
  reg [2:0] tail_q [1:2];
  reg [3:0] ready_q [1:2];
  reg [5:0] push_recent_q [1:2];
  reg [2:0] slot_last_q;

  reg [7:0] back_q;

  wire [3:0] next_gap;
  wire [4:0] next_delay_unused;

  bts_lane_dense_rom u_rom_next (
    .step  (next_k_q),
    .gap   (next_gap),
    .delay (next_delay_unused)
  );

  // A slot may start when its l is in F0 by its first triple: its multiply, number `slots_q`,
  // was decided at least 7 cycles ago (6 when the slot begins with its idle cycle).
  wire       continuing = slot_q && slot_c_q != slot_last_q;
  wire [7:0] muls_old = idle_cycle(next_k_q) ? muls_6_q : muls_7_q;
  wire       step_first = next_row_q == next_k_q + 5'd1;

  wire go_slot = !continuing && phase_q == LU && slots_q != 8'd153 && muls_old > slots_q
                 && !(next_k_q == 5'd0 && muls_q < PROLOGUE_MULS)
                 && !(next_k_q != 5'd0 && step_first && since_q < next_gap);

  wire       run_slot = continuing || go_slot;
  wire [4:0] run_k = continuing ? slot_k_q : next_k_q;
  wire [4:0] run_row = continuing ? slot_row_q : next_row_q;
  wire [2:0] run_c = continuing ? slot_c_q + 3'd1 : 3'd0;
  wire [2:0] run_first = first_triple(run_k);
  wire [2:0] run_idle = {2'd0, idle_cycle(run_k)};
  wire       run_triple = run_slot && run_c >= run_idle && run_c < run_idle + 3'd6 - run_first;
  wire [2:0] run_g = run_first + run_c - run_idle;
  wire       run_lookahead = run_row == run_k + 5'd1;
  wire       run_column = run_triple && run_g == run_first;
  wire       push = run_column && !run_lookahead && run_k != 5'd16;
  wire [1:0] push_unit = column_unit(run_k);

  // FMA 0 multiplies the next l when the slot leaves it free and r and the column value are there.
  // The FIFO index is spelled out so that it stays in 1..2 for every value of mul_unit_q (0 after
  // reset), because readers differ on an index outside the array.
  wire [1:0] mul_fifo = (mul_unit_q == 2'd2) ? 2'd2 : 2'd1;
  wire       fma0_free = !run_slot || run_c == 3'd0 || run_c >= run_idle + 3'd6 - run_first;
  wire       go_mul = phase_q == LU && fma0_free && muls_q != 8'd153 && r_count_q > mul_k_q
                      && (mul_k_q == 5'd0 || ready_q[mul_fifo] != 4'd0);

  integer f;

  always @(posedge clk) begin
    if (rst || start) begin
      phase_q <= rst ? 3'd0 : PRE;
      pre_q <= 3'd0;
      slot_q <= 1'b0;
      slot_k_q <= 5'd0;
      slot_row_q <= 5'd0;
      slot_c_q <= 3'd0;
      next_k_q <= 5'd0;
      next_row_q <= 5'd1;
      slots_q <= 8'd0;
      since_q <= 4'd0;
      mul_k_q <= 5'd0;
      mul_row_q <= 5'd1;
      muls_q <= 8'd0;
      mul_recent_q <= 6'd0;
      muls_6_q <= 8'd0;
      muls_7_q <= 8'd0;
      mul_unit_q <= 2'd0;
      slot_last_q <= 3'd0;
      r_count_q <= 5'd0;
      r_timer_q <= rst ? 5'd0 : 5'd17;
      back_q <= 8'd0;
      for (f = 1; f < 3; f = f + 1) begin
        head_q[f] <= 3'd0;
        tail_q[f] <= 3'd0;
        ready_q[f] <= 4'd0;
        push_recent_q[f] <= 6'd0;
      end
    end else begin
      // pre-pass, then the LU from the eighth fetch cycle
      if (phase_q == PRE) begin
        pre_q <= pre_q + 3'd1;
        if (pre_q == 3'd6)
          phase_q <= LU;
      end

      // slots
      slot_q <= run_slot;
      slot_k_q <= run_k;
      slot_row_q <= run_row;
      slot_c_q <= run_c;
      if (go_slot)
        slot_last_q <= slot_length(next_k_q) - 3'd1;
      if (go_slot) begin
        slots_q <= slots_q + 8'd1;
        since_q <= 4'd1;
        if (next_row_q == 5'd17) begin
          next_k_q <= next_k_q + 5'd1;
          next_row_q <= next_k_q + 5'd2;
        end else begin
          next_row_q <= next_row_q + 5'd1;
        end
      end else if (since_q != 4'hf) begin
        since_q <= since_q + 4'd1;
      end

      // the last slot starts the back substitution, whose events count from its fetch
      if (go_slot && next_k_q == 5'd16) begin
        phase_q <= BACK;
        back_q <= 8'd1;
      end else if (back_q != 8'd0) begin
        back_q <= back_q + 8'd1;
      end
      if (back_q == 8'd232) begin
        phase_q <= 3'd0;
        back_q <= 8'd0;
      end

      // multiplies
      mul_recent_q <= {mul_recent_q[4:0], go_mul};
      muls_6_q <= muls_6_q + {7'd0, mul_recent_q[4]};
      muls_7_q <= muls_7_q + {7'd0, mul_recent_q[5]};
      if (go_mul) begin
        muls_q <= muls_q + 8'd1;
        if (mul_row_q == 5'd17) begin
          mul_k_q <= mul_k_q + 5'd1;
          mul_row_q <= mul_k_q + 5'd2;
          mul_unit_q <= column_unit(mul_k_q);
        end else begin
          mul_row_q <= mul_row_q + 5'd1;
        end
      end

      // r_k+1 can be read 17 fetch cycles after the pivot row's first triple (r_0: after start)
      if (run_column && run_lookahead)
        r_timer_q <= 5'd16;
      else if (r_timer_q != 5'd0)
        r_timer_q <= r_timer_q - 5'd1;
      if (r_timer_q == 5'd1)
        r_count_q <= r_count_q + 5'd1;

      // column value FIFOs of 8 (F1) and 7 (F2) registers; an entry is readable 7 cycles after
      // its push was decided
      for (f = 1; f < 3; f = f + 1) begin
        push_recent_q[f] <= {push_recent_q[f][4:0], push && push_unit == f};
        ready_q[f] <= ready_q[f] + {3'd0, push_recent_q[f][5]}
                      - ((go_mul && mul_k_q != 5'd0 && mul_unit_q == f) ? 4'd1 : 4'd0);
        if (push && push_unit == f)
          tail_q[f] <= (tail_q[f] == ((f == 1) ? 3'd7 : 3'd6)) ? 3'd0 : tail_q[f] + 3'd1;
        if (go_mul && mul_k_q != 5'd0 && mul_unit_q == f)
          head_q[f] <= (head_q[f] == ((f == 1) ? 3'd7 : 3'd6)) ? 3'd0 : head_q[f] + 3'd1;
      end
    end
  end

  // Delay line of the fetch decisions: line[j] holds those of the fetch j cycles back

  // {pre, mul_head, mul_row, mul_k, mul, lookahead, g (pre: its cycle), row, k, triple}
  wire [29:0] record = {phase_q == PRE, head_q[mul_fifo], mul_row_q, mul_k_q, go_mul, run_lookahead,
                        (phase_q == PRE) ? pre_q : run_g, run_row, run_k, run_triple || phase_q == PRE};

  reg [29:0] line [1:12];
  integer    s;

  always @(posedge clk) begin
    line[1] <= record;
    for (s = 2; s < 13; s = s + 1)
      line[s] <= line[s - 1];
  end

  // The decode of every stage runs a cycle behind its decision, so that no decision reaches an
  // execute register in its own cycle: reads come from line 1, the issue from line 4, results
  // from line 10, staging and writes from lines 11 and 12.
  wire       r_triple = line[1][0];
  wire [4:0] r_k = line[1][5:1];
  wire [4:0] r_row = line[1][10:6];
  wire [2:0] r_g = line[1][13:11];
  wire       r_mul = line[1][15];
  wire [4:0] r_mul_k = line[1][20:16];
  wire [4:0] r_mul_row = line[1][25:21];
  wire       r_pre = line[1][29];

  wire       i_triple = line[4][0];
  wire [4:0] i_k = line[4][5:1];
  wire [4:0] i_row = line[4][10:6];
  wire [2:0] i_g = line[4][13:11];
  wire       i_mul = line[4][15];
  wire [4:0] i_mul_k = line[4][20:16];
  wire [2:0] i_head = line[4][28:26];
  wire       i_pre = line[4][29];

  wire       e_triple = line[10][0];
  wire [4:0] e_k = line[10][5:1];
  wire [2:0] e_g = line[10][13:11];
  wire       e_lookahead = line[10][14];
  wire       e_mul = line[10][15];
  wire [4:0] e_mul_row = line[10][25:21];
  wire       e_pre = line[10][29];
  wire       e_column = e_triple && !e_pre && e_g == first_triple(e_k);
  wire       e_push = e_column && !e_lookahead && e_k != 5'd16;
  wire [1:0] e_push_unit = column_unit(e_k);
  wire [4:0] r_reads = word_reads(r_k, r_g);

  wire       w_triple = line[11][0];
  wire [4:0] w_k = line[11][5:1];
  wire [4:0] w_row = line[11][10:6];
  wire [2:0] w_g = line[11][13:11];
  wire       w_lookahead = line[11][14];
  wire       w_pre = line[11][29];
  wire [3:0] w_gap_unused;
  wire [4:0] w_delay;
  wire [4:0] v_k = line[12][5:1];
  wire [3:0] v_gap_unused;
  wire [4:0] v_delay;

  bts_lane_dense_rom u_rom_w (.step (w_k), .gap (w_gap_unused), .delay (w_delay));
  bts_lane_dense_rom u_rom_v (.step (v_k), .gap (v_gap_unused), .delay (v_delay));

  // back substitution: d counts the decode cycles from the last slot's fetch; the window and
  // offset of the reads (three cycles ahead), of the issue and of the write-back (six behind)
  reg [7:0] back_d_q;
  // running flag of the dense solve, which steers the execute registers
  reg       active_q;
  reg [4:0] read_m_q;
  reg [3:0] read_o_q;
  reg [4:0] issue_m_q;
  reg [3:0] issue_o_q;
  reg [4:0] wb_m_q;
  reg [3:0] wb_o_q;

  always @(posedge clk) begin
    if (rst || start) begin
      back_d_q <= 8'd0;
      active_q <= !rst;
      read_m_q <= 5'd31;
      read_o_q <= 4'd0;
      issue_m_q <= 5'd31;
      issue_o_q <= 4'd0;
      wb_m_q <= 5'd31;
      wb_o_q <= 4'd0;
    end else begin
      back_d_q <= back_q;
      if (back_d_q == 8'd232) begin
        active_q <= 1'b0;
      end
      if (back_q == 8'd23) begin
        read_m_q <= 5'd17;
        read_o_q <= 4'd0;
      end else if (read_o_q == 4'd11) begin
        read_m_q <= read_m_q - 5'd1;
        read_o_q <= 4'd0;
      end else begin
        read_o_q <= read_o_q + 4'd1;
      end
      if (back_q == 8'd26) begin
        issue_m_q <= 5'd17;
        issue_o_q <= 4'd0;
      end else if (issue_o_q == 4'd11) begin
        issue_m_q <= issue_m_q - 5'd1;
        issue_o_q <= 4'd0;
      end else begin
        issue_o_q <= issue_o_q + 4'd1;
      end
      if (back_q == 8'd32) begin
        wb_m_q <= 5'd17;
        wb_o_q <= 4'd0;
      end else if (wb_o_q == 4'd11) begin
        wb_m_q <= wb_m_q - 5'd1;
        wb_o_q <= 4'd0;
      end else begin
        wb_o_q <= wb_o_q + 4'd1;
      end
    end
  end

  assign active = active_q;

  // the registers of F1 and F2 that take column values, counted again at the result stage
  reg [2:0] e_tail_q [1:2];
  reg [3:0] rc_timer_q;
  reg [2:0] rc_reg_q;
  reg [1:0] pivot_late_q;

  always @(posedge clk) begin
    if (rst || start) begin
      e_tail_q[1] <= 3'd0;
      e_tail_q[2] <= 3'd0;
      rc_timer_q <= 4'd0;
      rc_reg_q <= 3'd0;
      pivot_late_q <= 2'd0;
    end else begin
      if (e_push)
        e_tail_q[e_push_unit] <= (e_tail_q[e_push_unit] == ((e_push_unit == 2'd1) ? 3'd7 : 3'd6))
                                 ? 3'd0 : e_tail_q[e_push_unit] + 3'd1;

      // the reciprocal's write-back, ten cycles after a pivot enters it
      if (e_triple && e_pre && e_g == 3'd0) begin
        rc_timer_q <= 4'd10;
        rc_reg_q <= 3'd0;
      end else if (e_column && e_lookahead) begin
        rc_timer_q <= 4'd10;
        rc_reg_q <= {1'b0, e_k[1:0] + 2'd1};
      end else if (rc_timer_q != 4'd0) begin
        rc_timer_q <= rc_timer_q - 4'd1;
      end

      // The last pivot triple of step 0 is written two cycles late: step 0 still reads word 1
      // of its rows from J0 then.
      pivot_late_q <= {pivot_late_q[0], w_triple && !w_pre && w_lookahead && w_k == 5'd0 && w_g == 3'd5};
    end
  end

  // writes of one delay line stage: its words whose delay is `late`
  function [59:0] stage_writes;
    input [29:0] r;
    input [4:0]  delay;
    input        late;
    reg   [4:0]  words;
    integer      w;
    begin
      stage_writes = 60'd0;
      if (r[0] && !r[29]) begin
        words = word_writes(r[5:1], r[13:11]) & (late ? delay : ~delay);
        for (w = 0; w < 5; w = w + 1) begin
          if (words[w])
            stage_writes = stage_writes | bank_field(work_bank(r[5:1] + 5'd1, w), work_address(r[5:1] + 5'd1, r[10:6], w), 1'b1);
        end
      end
    end
  endfunction

  // Back substitution, at offsets d from the last slot's fetch

  // offset o of a window takes rows m-2-2q and m-3-2q: q = 0..4 at o = 1..5, 5..7 at o = 7..9
  function [3:0] pair_of;
    input [3:0] o;
    begin
      if (o >= 4'd1 && o <= 4'd5)
        pair_of = o - 4'd1;
      else if (o >= 4'd7 && o <= 4'd9)
        pair_of = o - 4'd2;
      else
        pair_of = 4'hf;
    end
  endfunction

  function [1:0] mod3;
    input [4:0] v;
    begin
      mod3 = v % 3;
    end
  endfunction

  // preload of t_i = z_i: issue at d = 4 + (16 - i), one later for i <= 7
  function [7:0] preload_issue;
    input [4:0] i;
    begin
      preload_issue = 8'd20 - {3'd0, i} + ((i <= 5'd7) ? 8'd1 : 8'd0);
    end
  endfunction

  // Control of the next execute cycle

  // one FMA's field: {wb_reg, wb, c_reg, c, b_const, b, negate, a_reg, a}
  function [39:0] fma_field;
    input [4:0] a;
    input [4:0] a_reg;
    input       negate;
    input [4:0] b;
    input [1:0] b_const;
    input [4:0] c;
    input [4:0] c_reg;
    begin
      fma_field = {6'd0, 5'd0, 1'b0, c_reg, c, b_const, b, negate, a_reg, a};
    end
  endfunction

  reg [39:0] op [0:2];
  reg [2:0]  wb;
  reg [4:0]  wb_reg [0:2];
  reg [4:0]  m;
  reg [3:0]  o;
  reg [3:0]  q;
  reg [4:0]  i;
  reg [4:0]  row;
  reg [4:0]  column;
  reg [2:0]  bank;
  reg [1:0]  unit;
  reg [1:0]  owner;
  reg [1:0]  pos;
  reg [2:0]  live;
  integer    p;
  integer    w;
  integer    e;
  integer    n;

  always @(*) begin
    for (e = 0; e < 3; e = e + 1) begin
      op[e] = 40'd0;
      wb_reg[e] = 5'd0;
    end
    wb = 3'd0;
    rc_next = 6'd0;
    pivot_next = 1'b0;
    pivot_index_next = 5'd0;
    x_next = 40'd0;
    bank_next = 60'd0;
    lane_next = 84'd0;

    // reads of the fetch of a cycle ago: the pre-pass, a triple's new words and pivot triple, an S_i0
    if (r_triple && r_pre) begin
      case (r_g)
        3'd0: bank_next = bank_field(J3, 8'd0, 1'b0);
        3'd2: bank_next = bank_field(J0, 8'd1, 1'b0);
        3'd3: bank_next = bank_field(J1, 8'd1, 1'b0);
        3'd4: bank_next = bank_field(J2, 8'd1, 1'b0);
        3'd6: bank_next = bank_field(J3, 8'd1, 1'b0);
        default: bank_next = 60'd0;
      endcase
    end
    if (r_triple && !r_pre) begin
      for (w = 0; w < 5; w = w + 1) begin
        if (r_reads[w])
          bank_next = bank_next | bank_field(work_bank(r_k, w), work_address(r_k, r_row, w), 1'b0);
      end
      bank_next = bank_next | bank_field(pivot_bank(r_k), pivot_address(r_k, r_g), 1'b0);
    end
    if (r_mul && r_mul_k == 5'd0)
      bank_next = bank_next | bank_field(J3, {2'b00, r_mul_row, 1'b0}, 1'b0);

    // issue: triples of a slot, the pre-pass, a multiply
    if (i_triple && !i_pre) begin
      live = live_mask(i_k, i_g);
      for (p = 0; p < 3; p = p + 1) begin
        if (live[p]) begin
          column = 3 * i_g + 1 + p;
          unit = position_unit(i_k, p);
          bank = work_bank(i_k, column[4:2]);
          op[unit] = fma_field((unit == 2'd0) ? A_OWN : A_F0_X0 + {4'd0, unit == 2'd2}, i_row, 1'b1,
                               (i_k[0] ? B_J0 : B_E1) + p, 2'd0, C_J0 + {1'b0, bank[1:0], column[1:0]}, 5'd0);
        end
      end
      x_next[4:0] = i_row;
      x_next[9:5] = i_row;
    end
    if (i_triple && i_pre) begin
      for (p = 0; p < 3; p = p + 1) begin
        column = (i_g == 3'd0) ? 5'd0 : 3 * (i_g - 3'd1) + 1 + p;
        bank = work_bank(5'd0, column[4:2]);
        if (i_g != 3'd0 || p == 0)
          op[p] = fma_field(A_ZERO, 5'd0, 1'b0, 5'd0, 2'd2, C_J0 + {1'b0, bank[1:0], column[1:0]}, 5'd0);
      end
    end
    if (i_mul) begin
      op[0] = fma_field(A_RC_X0, 5'd0, 1'b0,
                        (i_mul_k == 5'd0) ? B_J3_0 : (column_unit(i_mul_k - 5'd1) == 2'd1) ? B_F1_X0 : B_F2_X0,
                        2'd0, C_ZERO, 5'd0);
      x_next[34:30] = {3'd0, i_mul_k[1:0]};
      if (i_mul_k != 5'd0 && column_unit(i_mul_k - 5'd1) == 2'd1)
        x_next[14:10] = {2'd0, i_head};
      if (i_mul_k != 5'd0 && column_unit(i_mul_k - 5'd1) == 2'd2)
        x_next[24:20] = {2'd0, i_head};
    end

    // results: l into F0, column values into F1 or F2, a pivot into the reciprocal
    if (e_mul) begin
      wb[0] = 1'b1;
      wb_reg[0] = e_mul_row;
    end
    if (e_push) begin
      wb[e_push_unit] = 1'b1;
      wb_reg[e_push_unit] = {2'd0, e_tail_q[e_push_unit]};
    end
    if (e_triple && e_pre && e_g == 3'd0) begin
      rc_next[1:0] = 2'd0;
      pivot_next = 1'b1;
    end
    if (e_column && e_lookahead) begin
      rc_next[1:0] = column_unit(e_k);
      pivot_next = 1'b1;
      pivot_index_next = e_k + 5'd1;
    end
    if (rc_timer_q == 4'd1) begin
      rc_next[2] = 1'b1;
      rc_next[5:3] = rc_reg_q;
    end

    // staging loads and writes
    if (w_triple && w_pre && w_g != 3'd0) begin
      for (p = 0; p < 3; p = p + 1)
        lane_next[3 * (4 * STAGE_E1 + p) +: 3] = {p[1:0], 1'b1};
      bank_next = bank_next | bank_field(E1, pivot_address(5'd0, w_g - 3'd1), 1'b1);
    end
    if (w_triple && !w_pre) begin
      live = live_mask(w_k, w_g);
      for (p = 0; p < 3; p = p + 1) begin
        if (live[p]) begin
          column = 3 * w_g + 1 + p;
          unit = position_unit(w_k, p);
          bank = work_bank(w_k + 5'd1, column[4:2]);
          for (n = 0; n < 28; n = n + 1) begin
            if (4 * bank + column[1:0] == n)
              lane_next[3 * n +: 3] = {unit, 1'b1};
          end
          if (w_lookahead && w_k[0])
            lane_next[3 * (4 * STAGE_E1 + p) +: 3] = {unit, 1'b1};
          if (w_lookahead && !w_k[0])
            lane_next[3 * (4 * J0 + p) +: 3] = {unit, 1'b1};
        end
      end
      bank_next = bank_next | stage_writes(line[11], w_delay, 1'b0);
      if (w_lookahead && !(w_k == 5'd0 && w_g == 3'd5))
        bank_next = bank_next | bank_field(pivot_bank(w_k + 5'd1), pivot_address(w_k + 5'd1, w_g), 1'b1);
    end
    bank_next = bank_next | stage_writes(line[12], v_delay, 1'b1);
    if (pivot_late_q[1])
      bank_next = bank_next | bank_field(J0, pivot_address(5'd1, 3'd5), 1'b1);

    // back substitution
    if (back_d_q != 8'd0) begin
      // y17 = z17 r17 on FMA 2
      if (back_d_q == 8'd17)
        bank_next = bank_next | bank_field(J0, pivot_address(5'd17, 3'd5), 1'b0);
      if (back_d_q == 8'd20) begin
        op[2] = fma_field(A_RC_X0, 5'd0, 1'b0, B_J0 + 5'd2, 2'd0, C_ZERO, 5'd0);
        x_next[34:30] = 5'd1;
      end
      if (back_d_q == 8'd26) begin
        wb[2] = 1'b1;
        wb_reg[2] = Y_REG;
      end

      // t_i = z_i into register i/3 of FMA i%3
      for (e = 0; e < 17; e = e + 1) begin
        i = e;
        bank = work_bank(i, 3'd4);
        if (back_d_q == preload_issue(i) - 8'd3)
          bank_next = bank_next | bank_field(bank, work_address(i, i, 3'd4), 1'b0);
        if (back_d_q == preload_issue(i))
          op[e % 3] = fma_field(A_ZERO, 5'd0, 1'b0, 5'd0, 2'd2, C_J0 + {1'b0, bank[1:0], 2'd2}, 5'd0);
        if (back_d_q == preload_issue(i) + 8'd6) begin
          wb[e % 3] = 1'b1;
          wb_reg[e % 3] = e / 3;
        end
      end

      // reads three cycles ahead of the issue
      m = read_m_q;
      o = read_o_q;
      if (m != 5'd0 && m <= 5'd17) begin
        column = m - 5'd1;
        if (o == 4'd0)
          bank_next = bank_next | bank_field(pivot_bank(m - 5'd1), pivot_address(m - 5'd1, column / 3), 1'b0);
        q = pair_of(o);
        if (q != 4'hf) begin
          for (e = 0; e < 2; e = e + 1) begin
            if (m >= 5'd2 + 2 * q + e) begin
              i = m - 5'd2 - 2 * q - e;
              bank_next = bank_next | bank_field(pivot_bank(i), pivot_address(i, column / 3), 1'b0);
            end
          end
        end
        if (o == 4'd1 && m >= 5'd2 && m <= 5'd15) begin
          row = m - 5'd2;
          bank_next = bank_next | bank_field(work_bank(row, {1'b0, row[3:2]}), work_address(row, row, {1'b0, row[3:2]}), 1'b0);
        end
      end

      // issue: the last term of t_m-1, y_m-1, the other updates, r again a window ahead
      m = issue_m_q;
      o = issue_o_q;
      if (m != 5'd0 && m <= 5'd17) begin
        column = m - 5'd1;
        pos = mod3(column);
        owner = mod3(m);
        if (o == 4'd0)
          op[pos] = fma_field({3'd0, owner}, 5'd0, 1'b1, (m[0] ? B_E1 : B_J0) + pos, 2'd0, C_OWN, column / 3);
        if (o == 4'd6) begin
          op[pos] = fma_field({3'd0, pos}, 5'd0, 1'b0, B_RC_X0, 2'd0, C_ZERO, 5'd0);
          x_next[34:30] = {3'd0, column[1:0]};
        end
        q = pair_of(o);
        if (q != 4'hf) begin
          for (e = 0; e < 2; e = e + 1) begin
            if (m >= 5'd2 + 2 * q + e) begin
              i = m - 5'd2 - 2 * q - e;
              unit = mod3(i);
              if (unit == owner) begin
                op[unit] = fma_field(A_OWN, Y_REG, 1'b1, (i[0] ? B_J0 : B_E1) + pos, 2'd0, C_OWN, i / 3);
              end else begin
                op[unit] = fma_field(A_F0_X0 + {2'd0, owner, 1'b0} + {4'd0, unit != mod3(owner + 5'd1)}, Y_REG, 1'b1,
                                     (i[0] ? B_J0 : B_E1) + pos, 2'd0, C_OWN, i / 3);
                for (n = 0; n < 8; n = n + 1) begin
                  if (2 * owner + (unit != mod3(owner + 5'd1)) == n)
                    x_next[5 * n +: 5] = Y_REG;
                end
              end
            end
          end
        end
        if (o == 4'd1 && m >= 5'd2 && m <= 5'd15) begin
          row = m - 5'd2;
          bank = work_bank(row, {1'b0, row[3:2]});
          op[pos] = fma_field(A_ZERO, 5'd0, 1'b0, 5'd0, 2'd2, C_J0 + {1'b0, bank[1:0], row[1:0]}, 5'd0);
        end
        if (o == 4'd7 && m >= 5'd2 && m <= 5'd15) begin
          rc_next[1:0] = pos;
          pivot_next = 1'b1;
          pivot_index_next = m - 5'd2;
        end
        if (o == 4'd5 && m <= 5'd14) begin
          rc_next[2] = 1'b1;
          rc_next[5:3] = {1'b0, column[1:0]};
        end
      end

      // write-back: y_m-1 into register 6 as window m-1 begins, the updates six cycles after them
      if (o == 4'd0 && m != 5'd17 && (m == 5'd0 || m < 5'd17)) begin
        wb[mod3(m)] = 1'b1;
        wb_reg[mod3(m)] = Y_REG;
      end
      m = wb_m_q;
      o = wb_o_q;
      if (m != 5'd0 && m <= 5'd17) begin
        q = pair_of(o);
        if (q != 4'hf) begin
          for (e = 0; e < 2; e = e + 1) begin
            if (m >= 5'd2 + 2 * q + e) begin
              i = m - 5'd2 - 2 * q - e;
              wb[mod3(i)] = 1'b1;
              wb_reg[mod3(i)] = i / 3;
            end
          end
        end
      end
    end

    for (e = 0; e < 3; e = e + 1) begin
      op[e][28] = wb[e];
      op[e][33:29] = wb_reg[e];
    end
    fma_next = {op[2], op[1], op[0]};
  end

  // y leaves one cycle after the result of its multiply, at d = 27 + 12j for y_17-j
  // y leaves one cycle after the result of its multiply, as a window begins in the issue view
  wire       y_now = back_d_q > 8'd26 && back_d_q <= 8'd231 && issue_o_q == 4'd1;
  wire [4:0] y_now_index = issue_m_q;

  always @(posedge clk) begin
    if (rst || start) begin
      y_valid <= 1'b0;
      y_index <= 5'd0;
      y_data <= 32'd0;
      done <= 1'b0;
    end else begin
      y_valid <= y_now;
      if (y_now) begin
        y_index <= y_now_index;
        y_data <= results[32 * mod3(y_now_index) +: 32];
      end
      done <= back_d_q == 8'd232;
    end
  end

endmodule
