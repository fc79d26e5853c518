// Unit testbench of the control units: command port, configuration, step control and assembly link
//
// The bench wires the control units as the top does and plays the lanes and the junction unit
// itself. It checks every routed input beat, the output order, every status packet, the
// junction unit's clock enable in each phase, and the behaviour of the ports around each reset,
// and prints the measured reset-to-access latencies.

`timescale 1ns/1ps

module ctrl_tb #(
  parameter int LANES = 1
);

  localparam int PIPES = 4 * LANES;
  localparam int MAX_PIPES = 12;
  localparam int WATCHDOG_NS = 400000;

  // Clocks, core 709 ps and fabric 1,000 ps, with an offset so that edges rarely meet

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    forever begin
      #0.354 core_clk = 1'b1;
      #0.355 core_clk = 1'b0;
    end
  end

  initial begin
    #0.13;
    forever begin
      fab_clk = 1'b1;
      #0.5 fab_clk = 1'b0;
      #0.5;
    end
  end

  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // Units under test

  logic         cmd_in_valid = 1'b0;
  wire          cmd_in_ready;
  logic [63:0]  cmd_in_data = '0;
  wire          sts_out_valid;
  logic         sts_out_ready = 1'b0;
  wire  [63:0]  sts_out_data;
  logic         asm_in_valid = 1'b0;
  wire          asm_in_ready;
  logic [255:0] asm_in_data = '0;
  wire          asm_out_valid;
  logic         asm_out_ready = 1'b0;
  wire  [95:0]  asm_out_data;

  wire core_rst_n_sync;
  wire fab_rst_n_sync;
  wire core_rst = !core_rst_n_sync;
  wire fab_rst = !fab_rst_n_sync;

  bts_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n_sync)
  );

  wire link_rst_n_sync;

  bts_reset_sync u_link_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (link_rst_n_sync)
  );

  bts_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (1'b0),
    .rst_n_out (fab_rst_n_sync)
  );

  wire cmd_rst_n_sync;
  wire core_rst_fab = !cmd_rst_n_sync;

  bts_reset_sync u_cmd_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (core_rst_n_sync),
    .test_mode (1'b0),
    .rst_n_out (cmd_rst_n_sync)
  );

  wire        cmd_valid;
  wire        cmd_ready;
  wire [63:0] cmd_data;
  wire        fab_reset_seen;
  wire        sts_valid;
  wire [63:0] sts_beat0;
  wire [63:0] sts_beat1;
  wire        sts_done;
  wire        sts_dropped;

  bts_cmd_port u_cmd_port (
    .fab_clk        (fab_clk),
    .fab_rst        (fab_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .core_rst_fab   (core_rst_fab),
    .cmd_in_valid   (cmd_in_valid),
    .cmd_in_ready   (cmd_in_ready),
    .cmd_in_data    (cmd_in_data),
    .sts_out_valid  (sts_out_valid),
    .sts_out_ready  (sts_out_ready),
    .sts_out_data   (sts_out_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .fab_reset_seen (fab_reset_seen),
    .sts_valid      (sts_valid),
    .sts_beat0      (sts_beat0),
    .sts_beat1      (sts_beat1),
    .sts_done       (sts_done),
    .sts_dropped    (sts_dropped)
  );

  wire                step_busy;
  wire                step_start;
  wire                done_request;
  wire                done_ack;
  wire [15:0]         solve_cycles;
  wire                out_stalled;
  logic [LANES-1:0]   lane_pivot = '0;
  logic [13*LANES-1:0] lane_pivot_first = '0;
  logic [LANES-1:0]   lane_nonfinite = '0;
  wire [3*LANES-1:0]  lane_pipes;
  wire [32*LANES-1:0] lane_cells;
  wire [28*LANES-1:0] lane_base;
  wire [12*LANES-1:0] lane_inlet;
  wire [12*LANES-1:0] lane_outlet;
  wire [8*LANES-1:0]  lane_rows;
  wire [PIPES-1:0]    pipe_used;
  wire [2*PIPES-1:0]  pipe_lane;
  wire [2*PIPES-1:0]  pipe_local;
  wire [3*PIPES-1:0]  pipe_inlet;
  wire [3*PIPES-1:0]  pipe_outlet;
  wire [8*PIPES-1:0]  pipe_cells;
  wire [10:0]         in_beats;
  wire [9:0]          out_beats;

  bts_config #(.LANES(LANES)) u_config (
    .clk            (core_clk),
    .rst            (core_rst),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .fab_reset_seen (fab_reset_seen),
    .sts_valid      (sts_valid),
    .sts_beat0      (sts_beat0),
    .sts_beat1      (sts_beat1),
    .sts_done       (sts_done),
    .sts_dropped    (sts_dropped),
    .step_busy      (step_busy),
    .step_start     (step_start),
    .done_request   (done_request),
    .done_ack       (done_ack),
    .solve_cycles   (solve_cycles),
    .flag_pivot     (|lane_pivot),
    .lane_pivot_first (lane_pivot_first),
    .flag_nonfinite (|lane_nonfinite),
    .flag_stalled   (out_stalled),
    .lane_pipes     (lane_pipes),
    .lane_cells     (lane_cells),
    .lane_base      (lane_base),
    .lane_inlet     (lane_inlet),
    .lane_outlet    (lane_outlet),
    .lane_rows      (lane_rows),
    .pipe_used      (pipe_used),
    .pipe_lane      (pipe_lane),
    .pipe_local     (pipe_local),
    .pipe_inlet     (pipe_inlet),
    .pipe_outlet    (pipe_outlet),
    .pipe_cells     (pipe_cells),
    .in_beats       (in_beats),
    .out_beats      (out_beats)
  );

  wire              load_window;
  wire              in_last_pin;
  wire              in_done;
  wire              clear_start;
  wire              fwd_start;
  logic [LANES-1:0] fwd_done = '0;
  wire              jn_start;
  logic             jn_done = 1'b0;
  wire              back_start;
  wire              out_last;
  wire [LANES-1:0]  lane_clock_enable;
  wire              junction_clock_enable;
  wire              junction_busy;

  bts_step_ctrl #(.LANES(LANES)) u_step_ctrl (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .step_start            (step_start),
    .step_busy             (step_busy),
    .lane_pipes            (lane_pipes),
    .load_window           (load_window),
    .in_last_pin           (in_last_pin),
    .in_done               (in_done),
    .clear_start           (clear_start),
    .fwd_start             (fwd_start),
    .fwd_done              (fwd_done),
    .jn_start              (jn_start),
    .jn_done               (jn_done),
    .back_start            (back_start),
    .out_last              (out_last),
    .done_request          (done_request),
    .done_ack              (done_ack),
    .solve_cycles          (solve_cycles),
    .junction_busy         (junction_busy),
    .lane_clock_enable     (lane_clock_enable),
    .junction_clock_enable (junction_clock_enable)
  );

  wire [LANES-1:0]     ld_valid;
  wire [8*LANES-1:0]   ld_addr;
  wire [LANES-1:0]     ld_upper;
  wire [256*LANES-1:0] ld_data;
  wire                 rec_valid;
  logic                rec_ready = 1'b0;
  wire [255:0]         rec_data;
  logic [LANES-1:0]    out_valid = '0;
  wire [LANES-1:0]     out_ready;
  logic [96*LANES-1:0] out_data = '0;

  bts_asm_in #(.LANES(LANES)) u_asm_in (
    .clk          (core_clk),
    .rst          (core_rst),
    .rst_n        (link_rst_n_sync),
    .asm_in_valid (asm_in_valid),
    .asm_in_ready (asm_in_ready),
    .asm_in_data  (asm_in_data),
    .step_start   (step_start),
    .load_window  (load_window),
    .pipe_used    (pipe_used),
    .pipe_lane    (pipe_lane),
    .pipe_outlet  (pipe_outlet),
    .pipe_cells   (pipe_cells),
    .in_beats     (in_beats),
    .in_last_pin  (in_last_pin),
    .in_done      (in_done),
    .ld_valid     (ld_valid),
    .ld_addr      (ld_addr),
    .ld_upper     (ld_upper),
    .ld_data      (ld_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data)
  );

  bts_asm_out #(.LANES(LANES)) u_asm_out (
    .clk           (core_clk),
    .rst           (core_rst),
    .rst_n         (link_rst_n_sync),
    .asm_out_valid (asm_out_valid),
    .asm_out_ready (asm_out_ready),
    .asm_out_data  (asm_out_data),
    .step_start    (step_start),
    .lane_rows     (lane_rows),
    .out_beats     (out_beats),
    .out_last      (out_last),
    .out_stalled   (out_stalled),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data)
  );

  // Bookkeeping

  int errors = 0;
  longint core_edge = 0;
  longint fab_edge = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, what);
  endtask

  always @(posedge core_clk) core_edge <= core_edge + 1;
  always @(posedge fab_clk) fab_edge <= fab_edge + 1;

  // Network description and the packets that carry it

  typedef struct {
    int cells [MAX_PIPES];
    int lane [MAX_PIPES];
    int inlet [MAX_PIPES];
    int outlet [MAX_PIPES];
  } net_t;

  function automatic net_t empty_net();
    net_t n;
    for (int p = 0; p < MAX_PIPES; p++) begin
      n.cells[p] = 0;
      n.lane[p] = 0;
      n.inlet[p] = 7;
      n.outlet[p] = 7;
    end
    return n;
  endfunction

  function automatic logic [63:0] header(input int opcode, input int count, input logic [47:0] fields);
    return {4'hD, opcode[3:0], count[7:0], fields};
  endfunction

  // Host command stream (fabric domain)

  logic [63:0] cmd_queue [$];
  logic [63:0] cmd_log [$];
  longint      cmd_log_edge [$];
  bit          cmd_gaps = 1'b0;
  bit          host_fab_reset = 1'b0;

  always @(posedge fab_clk) begin : host_cmd
    bit took;
    took = cmd_in_valid && cmd_in_ready;
    if (took) begin
      if (!fab_rst_n)
        fail("cmd_in took a beat while fab_rst_n is low");
      cmd_log.push_back(cmd_in_data);
      cmd_log_edge.push_back(fab_edge);
      void'(cmd_queue.pop_front());
    end
    if (host_fab_reset) begin
      cmd_in_valid <= 1'b0;
    end else if (!cmd_in_valid || took) begin
      if (cmd_queue.size() > (took ? 0 : 0) && (!cmd_gaps || $urandom_range(0, 2) == 0)) begin
        cmd_in_valid <= 1'b1;
        cmd_in_data <= cmd_queue[0];
      end else begin
        cmd_in_valid <= 1'b0;
      end
    end
  end

  // The parser is in reset from the fall of core_rst_n until the core synchronizer lets go, and
  // cmd_in must take nothing in that time, or the FIFO clear loses the beat uncounted. Only the
  // first few are printed, because a streaming host gives one at every core reset.
  int cmd_taken_in_reset = 0;

  always @(posedge fab_clk) begin : cmd_core_reset_watch
    if (cmd_in_valid && cmd_in_ready && (!core_rst_n || core_rst)) begin
      if (cmd_taken_in_reset < 4)
        $display("ERROR %0t ns: cmd_in took beat %h with the parser in core reset (core_rst_n %b): no port may accept a transfer while the logic behind it is in reset",
                 $realtime, cmd_in_data, core_rst_n);
      cmd_taken_in_reset++;
      errors++;
    end
  end

  task automatic send(input logic [63:0] beat);
    cmd_queue.push_back(beat);
  endtask

  task automatic send_config(input net_t n);
    logic [63:0] beat;
    send(header(1, 2, 48'd0));
    beat = '0;
    for (int k = 0; k < 7; k++)
      beat[8*k +: 8] = n.cells[k];
    send(beat);
    beat = '0;
    for (int k = 7; k < MAX_PIPES; k++)
      beat[8*(k-7) +: 8] = n.cells[k];
    send(beat);
    send(header(2, 1, 48'd0));
    beat = '0;
    for (int p = 0; p < MAX_PIPES; p++)
      beat[2*p +: 2] = n.lane[p];
    send(beat);
    send(header(3, 2, 48'd0));
    beat = '0;
    for (int k = 0; k < 6; k++) begin
      beat[6*k +: 3] = n.inlet[k];
      beat[6*k+3 +: 3] = n.outlet[k];
    end
    send(beat);
    beat = '0;
    for (int k = 6; k < MAX_PIPES; k++) begin
      beat[6*(k-6) +: 3] = n.inlet[k];
      beat[6*(k-6)+3 +: 3] = n.outlet[k];
    end
    send(beat);
  endtask

  task automatic wait_cmd_sent();
    while (cmd_queue.size() != 0 || cmd_in_valid)
      @(posedge fab_clk);
  endtask

  // Status stream monitor (fabric domain)

  logic [63:0] sts_log [$];
  longint      sts_first_valid_edge = -1;
  bit          sts_stall = 1'b0;
  bit          sts_hold = 1'b0;
  logic        sts_prev_valid = 1'b0;
  logic        sts_prev_ready = 1'b0;
  logic [63:0] sts_prev_data = '0;
  logic        sts_prev_rst_n = 1'b0;

  always @(posedge fab_clk) begin : host_sts
    if (sts_out_valid && sts_out_ready)
      sts_log.push_back(sts_out_data);
    if (sts_out_valid && sts_first_valid_edge < 0)
      sts_first_valid_edge = fab_edge;
    if (sts_prev_valid && !sts_prev_ready && fab_rst_n && sts_prev_rst_n) begin
      if (!sts_out_valid || sts_out_data !== sts_prev_data)
        fail("sts_out dropped valid or changed data while not ready");
    end
    if (!fab_rst_n && sts_out_valid)
      fail("sts_out_valid high while fab_rst_n is low");
    sts_prev_valid <= sts_out_valid;
    sts_prev_ready <= sts_out_ready;
    sts_prev_data <= sts_out_data;
    sts_prev_rst_n <= fab_rst_n;
    if (sts_hold)
      sts_out_ready <= 1'b0;
    else if (sts_stall)
      sts_out_ready <= ($urandom_range(0, 2) == 0);
    else
      sts_out_ready <= 1'b1;
  end

  function automatic logic [63:0] status0(input int kind, input bit core_flag, input bit fab_flag,
                                          input logic [5:0] error_bits, input bit pivot,
                                          input bit nonfinite, input logic [15:0] tag,
                                          input bit stalled = 1'b0);
    return {4'hD, kind[3:0], 8'd1, core_flag, fab_flag, error_bits, pivot, nonfinite, stalled, 21'd0,
            tag};
  endfunction

  task automatic expect_status(input string what, input logic [63:0] beat0, input int cycles,
                               input int dropped_status, input int dropped_partial,
                               input logic [14:0] location = 15'd0, input int limit = 20000);
    logic [63:0] got0;
    logic [63:0] got1;
    logic [63:0] beat1;
    int waited;
    waited = 0;
    while (sts_log.size() < 2 && waited < limit) begin
      @(posedge fab_clk);
      waited++;
    end
    if (sts_log.size() < 2) begin
      fail($sformatf("%s: no status packet", what));
      return;
    end
    got0 = sts_log.pop_front();
    got1 = sts_log.pop_front();
    beat1 = {1'b0, location, cycles[15:0], dropped_status[15:0], dropped_partial[15:0]};
    if (got0 !== beat0)
      fail($sformatf("%s: status beat 0 %h, expected %h", what, got0, beat0));
    if (got1 !== beat1)
      fail($sformatf("%s: status beat 1 %h, expected %h", what, got1, beat1));
    if (got0 === beat0 && got1 === beat1)
      $display("ok %s: %h %h", what, got0, got1);
  endtask

  task automatic expect_no_status(input string what, input int fab_edges);
    repeat (fab_edges) @(posedge fab_clk);
    if (sts_log.size() != 0)
      fail($sformatf("%s: unexpected status beat %h", what, sts_log[0]));
  endtask

  // Assembly link host (core domain)

  logic [255:0] in_queue [$];
  longint       in_last_edge = 0;
  longint       in_first_ready_edge = -1;
  int           in_taken = 0;
  bit           in_gaps = 1'b0;
  bit           host_core_reset = 1'b0;

  always @(posedge core_clk) begin : host_in
    bit took;
    took = asm_in_valid && asm_in_ready;
    if (asm_in_ready && in_first_ready_edge < 0)
      in_first_ready_edge = core_edge;
    if (took) begin
      if (!core_rst_n)
        fail("asm_in took a beat while core_rst_n is low");
      in_last_edge = core_edge;
      in_taken++;
      void'(in_queue.pop_front());
    end
    if (!core_rst_n && asm_out_valid)
      fail("asm_out_valid high while core_rst_n is low");
    if (host_core_reset) begin
      asm_in_valid <= 1'b0;
    end else if (!asm_in_valid || took) begin
      if (in_queue.size() != 0 && (!in_gaps || $urandom_range(0, 3) != 0)) begin
        asm_in_valid <= 1'b1;
        asm_in_data <= in_queue[0];
      end else begin
        asm_in_valid <= 1'b0;
      end
    end
  end

  logic [95:0] out_log [$];
  longint      out_last_edge = 0;
  bit          out_stall = 1'b0;
  logic        out_prev_valid = 1'b0;
  logic        out_prev_ready = 1'b0;
  logic [95:0] out_prev_data = '0;
  bit          out_held = 1'b0;

  always @(posedge core_clk) begin : host_out
    if (asm_out_valid && !asm_out_ready)
      out_held = 1'b1;
    if (asm_out_valid && asm_out_ready) begin
      out_log.push_back(asm_out_data);
      out_last_edge = core_edge;
    end
    if (out_prev_valid && !out_prev_ready && core_rst_n_sync) begin
      if (!asm_out_valid || asm_out_data !== out_prev_data)
        fail("asm_out dropped valid or changed data while not ready");
    end
    out_prev_valid <= asm_out_valid;
    out_prev_ready <= asm_out_ready;
    out_prev_data <= asm_out_data;
    asm_out_ready <= out_stall ? ($urandom_range(0, 3) == 0) : 1'b1;
  end

  // First bad pivot that each lane stand-in meets in the next step, as the lane gives it:
  // {junction, local pipe, cell, pivot, valid}. Lane 0 alone runs the junction solve.

  logic [12:0] pivot_plan [LANES];

  initial
    for (int l = 0; l < LANES; l++)
      pivot_plan[l] = '0;

  function automatic logic [12:0] cell_pivot(input int local_pipe, input int cell_index, input int pivot);
    return {1'b0, local_pipe[1:0], cell_index[6:0], pivot[1:0], 1'b1};
  endfunction

  function automatic logic [12:0] junction_pivot(input int k);
    return {1'b1, 2'd0, k[6:0], 2'd0, 1'b1};
  endfunction

  // Pipe at a lane's local index, with local pipes in increasing pipe number
  function automatic int placed_pipe(input net_t n, input int lane, input int local_pipe);
    int seen;
    seen = 0;
    for (int p = 0; p < PIPES; p++) begin
      if (n.cells[p] != 0 && n.lane[p] == lane) begin
        if (seen == local_pipe)
          return p;
        seen++;
      end
    end
    return -1;
  endfunction

  // Expected beat 1 [62:48] of the step's STEP_DONE: the smallest translated location, then PIVOT
  task automatic first_pivot(input string what, input net_t n, output logic [14:0] field);
    logic [13:0] lowest;
    logic [13:0] location;
    bit          found;
    found = 1'b0;
    lowest = '0;
    for (int l = 0; l < LANES; l++) begin
      logic [12:0] entry;
      int pipe;
      entry = pivot_plan[l];
      if (!entry[0])
        continue;
      if (entry[12]) begin
        if (l != 0 || entry[11:10] != 0 || entry[2:1] != 0 || entry[9:3] > 17)
          fail($sformatf("%s: lane %0d cannot give junction entry %h", what, l, entry));
        location = {1'b1, 4'd0, entry[9:1]};
      end else begin
        pipe = placed_pipe(n, l, entry[11:10]);
        if (pipe < 0 || entry[9:3] >= n.cells[pipe] || entry[2:1] > 2) begin
          fail($sformatf("%s: lane %0d has no cell for entry %h", what, l, entry));
          pipe = 0;
        end
        location = {1'b0, 4'(pipe), entry[9:1]};
      end
      if (!found || location < lowest)
        lowest = location;
      found = 1'b1;
    end
    field = found ? {lowest, 1'b1} : 15'd0;
  endtask

  task automatic clear_plan();
    for (int l = 0; l < LANES; l++)
      pivot_plan[l] = '0;
  endtask

  // Lane and junction stand-ins, with checks of what the control units send them

  typedef struct packed {
    logic [7:0]   addr;
    logic         upper;
    logic [255:0] data;
  } load_t;

  // Four queues whatever LANES is, because Verilator mis-indexes an array of three
  load_t        ld_expect [4][$];
  logic [255:0] rec_expect [$];
  int           rows [LANES];
  int           step_id = 0;
  int           clear_left = 0;
  int           rec_phase = 0;
  bit           cleared = 1'b0;
  int           fwd_left [LANES];
  int           jn_left = 0;
  bit           backing [LANES];
  int           row_next [LANES];
  logic         loading = 1'b0;
  int           writes_left = 0;

  // Like the real unit, the stand-in is busy from the clear until the store writes of its last
  // record are done, a few cycles into FORWARD, and in its own phase.
  assign junction_busy = loading | (writes_left != 0) | (jn_left != 0) | jn_done;

  always @(posedge core_clk) begin : junction_model
    if (core_rst) begin
      cleared <= 1'b0;
      clear_left <= 0;
      rec_phase <= 0;
      rec_ready <= 1'b0;
      loading <= 1'b0;
      writes_left <= 0;
      jn_left <= 0;
      jn_done <= 1'b0;
    end else begin
      if (clear_start) begin
        cleared <= 1'b0;
        clear_left <= 60;
        loading <= 1'b1;
      end else if (clear_left > 0) begin
        clear_left <= clear_left - 1;
        if (clear_left == 1)
          cleared <= 1'b1;
      end
      rec_phase <= (rec_phase + 1) % 4;
      rec_ready <= cleared && rec_phase == 0;
      if (rec_valid && rec_ready) begin
        if (rec_expect.size() == 0)
          fail("record beat with none expected");
        else if (rec_data !== rec_expect.pop_front())
          fail("record beat out of order or wrong");
        if (rec_expect.size() == 0) begin
          loading <= 1'b0;
          writes_left <= 2 + step_id % 3;
        end
      end else if (writes_left > 0) begin
        writes_left <= writes_left - 1;
      end
      jn_done <= 1'b0;
      if (jn_start)
        jn_left <= 30 + $urandom_range(0, 20);
      else if (jn_left > 0) begin
        jn_left <= jn_left - 1;
        if (jn_left == 1)
          jn_done <= 1'b1;
      end
    end
  end

  for (genvar gl = 0; gl < LANES; gl++) begin : g_lane_model
    always @(posedge core_clk) begin
      if (core_rst) begin
        fwd_done[gl] <= 1'b0;
        fwd_left[gl] <= 0;
        backing[gl] <= 1'b0;
        row_next[gl] <= 0;
        out_valid[gl] <= 1'b0;
        lane_pivot[gl] <= 1'b0;
        lane_pivot_first[gl*13 +: 13] <= '0;
      end else begin
        if (ld_valid[gl]) begin
          if (ld_expect[gl].size() == 0) begin
            fail($sformatf("lane %0d load beat with none expected", gl));
          end else begin
            load_t want;
            want = ld_expect[gl].pop_front();
            if (ld_addr[gl*8 +: 8] !== want.addr || ld_upper[gl] !== want.upper ||
                ld_data[gl*256 +: 256] !== want.data)
              fail($sformatf("lane %0d load beat: addr %0d upper %0d, expected addr %0d upper %0d",
                             gl, ld_addr[gl*8 +: 8], ld_upper[gl], want.addr, want.upper));
          end
        end
        fwd_done[gl] <= 1'b0;
        if (fwd_start)
          fwd_left[gl] <= 20 + $urandom_range(0, 40);
        else if (fwd_left[gl] > 0) begin
          fwd_left[gl] <= fwd_left[gl] - 1;
          if (fwd_left[gl] == 1)
            fwd_done[gl] <= 1'b1;
        end

        // The lane clears its flag and location at the forward start only if its clock runs
        if (fwd_start && lane_clock_enable[gl]) begin
          lane_pivot[gl] <= 1'b0;
          lane_pivot_first[gl*13 +: 13] <= '0;
        end else if (pivot_plan[gl][0] && !lane_pivot[gl] &&
                     (pivot_plan[gl][12] ? jn_done : fwd_left[gl] == 1)) begin
          lane_pivot[gl] <= 1'b1;
          lane_pivot_first[gl*13 +: 13] <= pivot_plan[gl];
        end

        if (back_start) begin
          backing[gl] <= 1'b1;
          row_next[gl] <= 0;
        end
        if (out_valid[gl] && out_ready[gl]) begin
          row_next[gl] <= row_next[gl] + 1;
          out_valid[gl] <= 1'b0;
        end else if (!out_valid[gl] && backing[gl] && !back_start && row_next[gl] < rows[gl] &&
                     $urandom_range(0, 2) != 0) begin
          out_valid[gl] <= 1'b1;
          out_data[gl*96 +: 96] <= {32'(step_id), 32'(gl), 32'(row_next[gl])};
        end
      end
    end
  end

  // Junction clock enable against the phase that the start pulses show. Each pulse comes in the
  // first cycle of its phase, and BACK lasts as seen here up to the next LOAD.
  localparam int SEEN_IDLE = 0;
  localparam int SEEN_LOAD = 1;
  localparam int SEEN_FORWARD = 2;
  localparam int SEEN_JUNCTION = 3;
  localparam int SEEN_BACK = 4;

  int     seen_phase = SEEN_IDLE;
  int     gate_errors [2] = '{0, 0};
  longint forward_open = 0;
  longint forward_closed = 0;

  function automatic string phase_name(input int phase);
    case (phase)
      SEEN_LOAD: return "LOAD";
      SEEN_FORWARD: return "FORWARD";
      SEEN_JUNCTION: return "JUNCTION";
      SEEN_BACK: return "BACK, DONE or IDLE after a step";
      default: return "IDLE";
    endcase
  endfunction

  task automatic gate_fail(input int check, input string what);
    if (gate_errors[check] < 4)
      $display("CTRL FAIL at %0.3f ns: %s", $realtime, what);
    gate_errors[check]++;
    errors++;
  endtask

  always @(posedge core_clk) begin : gate_watch
    if (core_rst === 1'b1) begin
      seen_phase = SEEN_IDLE;
      if (junction_clock_enable !== 1'b1)
        gate_fail(0, $sformatf("junction_clock_enable %b in reset", junction_clock_enable));
    end else if (core_rst === 1'b0) begin
      if (clear_start)
        seen_phase = SEEN_LOAD;
      if (fwd_start)
        seen_phase = SEEN_FORWARD;
      if (jn_start)
        seen_phase = SEEN_JUNCTION;
      if (back_start)
        seen_phase = SEEN_BACK;
      case (seen_phase)
        SEEN_LOAD, SEEN_JUNCTION: begin
          if (junction_clock_enable !== 1'b1)
            gate_fail(0, $sformatf("junction_clock_enable %b in %s", junction_clock_enable,
                                   phase_name(seen_phase)));
        end
        SEEN_FORWARD: begin
          if (junction_busy && junction_clock_enable !== 1'b1)
            gate_fail(0, $sformatf("junction_clock_enable %b in FORWARD with junction_busy high",
                                   junction_clock_enable));
          if (!junction_busy && junction_clock_enable !== 1'b0)
            gate_fail(1, $sformatf("junction_clock_enable %b in FORWARD with junction_busy low",
                                   junction_clock_enable));
          if (junction_busy)
            forward_open++;
          else
            forward_closed++;
        end
        default: begin
          if (junction_clock_enable !== 1'b0)
            gate_fail(1, $sformatf("junction_clock_enable %b in %s", junction_clock_enable,
                                   phase_name(seen_phase)));
        end
      endcase
    end
  end

  // One step: records in, rows out

  task automatic load_step(input net_t n);
    int slot [LANES];
    load_t entry;
    logic [255:0] beat;
    for (int l = 0; l < LANES; l++) begin
      slot[l] = 0;
      rows[l] = 0;
      ld_expect[l].delete();
    end
    rec_expect.delete();
    out_held = 1'b0;
    step_id++;
    for (int p = 0; p < PIPES; p++) begin
      if (n.cells[p] != 0) begin
        int l;
        l = n.lane[p];
        rows[l] += n.cells[p];
        for (int i = 0; i < n.cells[p]; i++) begin
          for (int q = 0; q < 4; q++) begin
            beat = {$urandom, $urandom, $urandom, $urandom, 32'(step_id), 32'(p), 32'(i), 32'(q)};
            in_queue.push_back(beat);
            entry.addr = 2 * slot[l] + q / 2;
            entry.upper = q % 2;
            entry.data = beat;
            ld_expect[l].push_back(entry);
          end
          slot[l]++;
        end
      end
    end
    for (int j = 0; j < 12; j++) begin
      beat = {$urandom, $urandom, $urandom, $urandom, 32'(step_id), 32'hA000_0000 + j, 64'd0};
      in_queue.push_back(beat);
      rec_expect.push_back(beat);
    end
    for (int p = 0; p < PIPES; p++) begin
      if (n.cells[p] != 0 && n.outlet[p] < 6) begin
        for (int b = 0; b < 2; b++) begin
          beat = {$urandom, $urandom, $urandom, $urandom, 32'(step_id), 32'hB000_0000 + 2 * p + b, 64'd0};
          in_queue.push_back(beat);
          rec_expect.push_back(beat);
        end
      end
    end
    for (int l = 0; l < LANES; l++)
      backing[l] = 1'b0;
  endtask

  function automatic int count_beats(input net_t n);
    int beats;
    beats = 12;
    for (int p = 0; p < PIPES; p++) begin
      if (n.cells[p] != 0) begin
        beats += 4 * n.cells[p];
        if (n.outlet[p] < 6)
          beats += 2;
      end
    end
    return beats;
  endfunction

  // Expected asm_out order: lane 0 row k, lane 1 row k, and so on, skipping empty lanes
  task automatic check_outputs(input string what, input int expect_step);
    int k;
    int total;
    int index;
    total = 0;
    for (int l = 0; l < LANES; l++)
      total += rows[l];
    index = 0;
    k = 0;
    while (index < total) begin
      for (int l = 0; l < LANES; l++) begin
        if (k < rows[l]) begin
          logic [95:0] want;
          want = {32'(expect_step), 32'(l), 32'(k)};
          if (out_log.size() == 0) begin
            fail($sformatf("%s: output beat %0d missing", what, index));
            return;
          end
          if (out_log[0] !== want)
            fail($sformatf("%s: output beat %0d is %h, expected %h", what, index, out_log[0], want));
          void'(out_log.pop_front());
          index++;
        end
      end
      k++;
    end
    if (out_log.size() != 0)
      fail($sformatf("%s: %0d extra output beats", what, out_log.size()));
  endtask

  task automatic wait_outputs(input int total, input int limit);
    int waited;
    waited = 0;
    while (out_log.size() < total && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  function automatic int total_rows();
    int total;
    total = 0;
    for (int l = 0; l < LANES; l++)
      total += rows[l];
    return total;
  endfunction

  // Full step: start, records, rows, and the STEP_DONE packet
  task automatic run_step(input string what, input net_t n, input logic [15:0] tag,
                          input bit core_flag, input bit fab_flag, input int dropped_status,
                          input int dropped_partial);
    int this_step;
    logic [14:0] location;
    first_pivot(what, n, location);
    send(header(4, 0, {32'd0, tag}));
    load_step(n);
    this_step = step_id;
    wait_outputs(total_rows(), 40000);
    check_outputs(what, this_step);
    expect_status(what, status0(1, core_flag, fab_flag, 6'd0, location[0], |lane_nonfinite, tag, out_held),
                  int'(out_last_edge - in_last_edge), dropped_status, dropped_partial, location);
    clear_plan();
  endtask

  // A step whose lanes meet the planned pivots, against the location worked out by hand
  task automatic pivot_step(input string what, input net_t n, input logic [15:0] tag,
                            input logic [14:0] location);
    logic [14:0] rule;
    first_pivot(what, n, rule);
    if (rule !== location)
      fail($sformatf("%s: the bench's rule gives [62:48] = %h, worked out %h", what, rule, location));
    send_config(n);
    run_step(what, n, tag, 1'b0, 1'b0, 0, 0);
  endtask

  // Edges of clk from now up to and including the first edge at which ready is high
  task automatic edges_to_ready(input bit core_side, output int edges);
    edges = 0;
    forever begin
      if (core_side)
        @(posedge core_clk);
      else
        @(posedge fab_clk);
      edges++;
      if (core_side ? asm_in_ready : cmd_in_ready)
        break;
      if (edges > 1000)
        break;
    end
  endtask

  // Latencies measured around the resets

  int cmd_open_after_both [$];
  int cmd_open_after_fab [$];
  int cmd_open_after_core [$];
  int cmd_open_after_short_core [$];
  int cmd_low_after_core [$];
  int cmd_open_after_core_first [$];
  int cmd_open_after_fab_first [$];
  int sts_after_core_first [$];
  int sts_after_fab_first [$];
  int sts_round_trip [$];
  int sts_after_both [$];
  int sts_after_fab [$];
  int in_open_after_start [$];
  int in_open_after_parser [$];

  // Edges around a STEP_START, numbered as core_edge counts them, sampled in the clocked blocks so
  // that they see the values before each edge: the core edges before the fabric edge that takes
  // it, the core edge at which the parser takes it, and the first core edge after that at which
  // asm_in_ready is high
  longint start_fab_core_edges = 0;
  longint start_parsed_edge = 0;
  longint start_ready_edge = 0;
  int     start_ready_count = 0;
  bit     start_watch = 1'b0;

  always @(posedge fab_clk) begin
    if (cmd_in_valid && cmd_in_ready && cmd_in_data[63:56] == 8'hD4)
      start_fab_core_edges = core_edge;
  end

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready && cmd_data[63:56] == 8'hD4) begin
      start_parsed_edge = core_edge + 1;
      start_watch = 1'b1;
    end else if (start_watch && asm_in_ready) begin
      start_ready_edge = core_edge + 1;
      start_watch = 1'b0;
      start_ready_count++;
    end
  end

  function automatic string range_of(input int values [$]);
    int low;
    int high;
    low = values[0];
    high = values[0];
    foreach (values[i]) begin
      if (values[i] < low)
        low = values[i];
      if (values[i] > high)
        high = values[i];
    end
    return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  function automatic string reset_range(input int values [$]);
    if (values.size() == 0)
      return "none measured";
    return $sformatf("%s over %0d resets", range_of(values), values.size());
  endfunction

  // A malformed header, queued beforehand, then the edges until its status is offered
  task automatic status_round_trip(input string what, input int index, input bit core_flag,
                                   input bit fab_flag, input int dropped_status,
                                   input int dropped_partial);
    longint accepted;
    while (cmd_log.size() <= index)
      @(posedge fab_clk);
    accepted = cmd_log_edge[index];
    while (sts_first_valid_edge < 0)
      @(posedge fab_clk);
    sts_round_trip.push_back(int'(sts_first_valid_edge - accepted));
    expect_status(what, status0(3, core_flag, fab_flag, 6'd0, 1'b0, 1'b0, 16'd0), 0,
                  dropped_status, dropped_partial);
  endtask

  task automatic queue_probe(output int index);
    index = cmd_log.size() + cmd_queue.size();
    sts_first_valid_edge = -1;
    send(header(5, 0, 48'd0));
  endtask

  // STEP_START accepted at a fabric edge, then core edges up to the first edge that can take a beat
  task automatic start_latency(input net_t n, input logic [15:0] tag, input bit core_flag,
                               input bit fab_flag);
    int ready_count;
    send_config(n);
    wait_cmd_sent();
    ready_count = start_ready_count;
    send(header(4, 0, {32'd0, tag}));
    load_step(n);
    while (start_ready_count == ready_count)
      @(posedge core_clk);
    in_open_after_start.push_back(int'(start_ready_edge - start_fab_core_edges));
    in_open_after_parser.push_back(int'(start_ready_edge - start_parsed_edge));
    wait_outputs(total_rows(), 40000);
    check_outputs("step after reset", step_id);
    expect_status("step after reset", status0(1, core_flag, fab_flag, 6'd0, 1'b0, 1'b0, tag, out_held),
                  int'(out_last_edge - in_last_edge), 0, 0);
  endtask

  // Networks

  net_t net_a;
  net_t net_b;
  net_t net_c;

  initial begin
    // With one lane every network lies in pipes 0 to 3, and net_c is a single
    // pipe that is not pipe 0. With more lanes, net_a and net_b spread over
    // lanes 0 and 1, and net_c leaves lane 0 empty.
    net_a = empty_net();
    net_a.cells[0] = 3;
    net_a.cells[1] = 2;
    net_a.cells[2] = 1;
    net_a.outlet[0] = 1;
    net_a.inlet[1] = 1;
    if (LANES == 1) begin
      net_a.cells[3] = 4;
      net_a.outlet[3] = 2;
    end else begin
      net_a.cells[4] = 4;
      net_a.cells[6] = 2;
      net_a.lane[4] = 1;
      net_a.lane[6] = 1;
      net_a.outlet[4] = 2;
      net_a.outlet[6] = 5;
    end

    net_b = empty_net();
    net_b.cells[1] = 5;
    net_b.cells[3] = 2;
    net_b.outlet[3] = 0;
    if (LANES == 1) begin
      net_b.cells[0] = 1;
    end else begin
      net_b.cells[5] = 1;
      net_b.lane[1] = 1;
      net_b.lane[5] = 1;
    end

    net_c = empty_net();
    net_c.cells[2] = 6;
    net_c.lane[2] = LANES - 1;
  end

  // Scenarios

  longint release_edge;

  task automatic power_up(input real offset_ns, output int probe);
    int edges;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    host_fab_reset = 1'b1;
    cmd_queue.delete();
    repeat (4) @(posedge fab_clk);
    queue_probe(probe);
    #(offset_ns);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    host_fab_reset = 1'b0;
    release_edge = fab_edge;
    edges_to_ready(1'b0, edges);
    cmd_open_after_both.push_back(edges);
    while (sts_first_valid_edge < 0)
      @(posedge fab_clk);
    sts_after_both.push_back(int'(sts_first_valid_edge - release_edge) + 1);
  endtask

  task automatic scenario_first_steps();
    send_config(net_a);
    run_step("first step", net_a, 16'h0001, 1'b0, 1'b0, 0, 0);

    // Back-pressure and gaps on every stream
    cmd_gaps = 1'b1;
    in_gaps = 1'b1;
    out_stall = 1'b1;
    sts_stall = 1'b1;
    send_config(net_b);
    run_step("net b with gaps", net_b, 16'h0002, 1'b0, 1'b0, 0, 0);
    cmd_gaps = 1'b0;
    in_gaps = 1'b0;
    out_stall = 1'b0;
    sts_stall = 1'b0;

    // A single pipe, in the last lane
    send_config(net_c);
    run_step("single pipe in the last lane", net_c, 16'h0003, 1'b0, 1'b0, 0, 0);
  endtask

  task automatic scenario_packets();
    // Partial PIPE_TABLE cut by a header, so the shadow keeps net_a's cell counts
    send_config(net_a);
    send(header(1, 2, 48'd0));
    send(64'h0000_0000_0000_0909);
    send(header(2, 1, 48'd0));
    send(64'h0000_0000_0000_5000);
    // A stray payload beat
    send(64'h0000_0000_0000_0001);
    // Malformed headers: wrong marker with payload, unknown opcode, wrong count
    send({4'hE, 4'd1, 8'd2, 48'd0});
    send(64'h0000_0000_0000_0101);
    send(64'h0000_0000_0000_0101);
    expect_status("wrong marker", status0(3, 1'b0, 1'b0, 6'd0, 1'b0, 1'b0, 16'd0), 0, 0, 2);
    send(header(6, 0, 48'd0));
    expect_status("unknown opcode", status0(3, 1'b0, 1'b0, 6'd0, 1'b0, 1'b0, 16'd0), 0, 0, 0);
    send(header(1, 1, 48'd0));
    send(64'h0000_0000_0000_0707);
    expect_status("wrong count", status0(3, 1'b0, 1'b0, 6'd0, 1'b0, 1'b0, 16'd0), 0, 0, 0);
    // The LANE_MAP above was complete: pipes 6 and 7 in lane 1, every other pipe in lane 0
    if (LANES > 1)
      net_a.lane[4] = 0;
    run_step("after partial packets", net_a, 16'h0010, 1'b0, 1'b0, 0, 0);
    if (LANES > 1)
      net_a.lane[4] = 1;
  endtask

  task automatic refused(input string what, input net_t n, input logic [5:0] bits, input logic [15:0] tag);
    send_config(n);
    send(header(4, 0, {32'd0, tag}));
    expect_status(what, status0(2, 1'b0, 1'b0, bits, 1'b0, 1'b0, tag), 0, 0, 0);
  endtask

  task automatic scenario_errors();
    net_t n;
    logic [5:0] bits;
    logic [14:0] location;
    int pivot_lane;

    // Pipes 0 to 4 of 32 cells in lane 0. With one lane pipe 4 is not built,
    // and its cell records would be taken as junction records.
    n = empty_net();
    for (int p = 0; p < 5; p++)
      n.cells[p] = 32;
    bits = (LANES == 1) ? 6'b000100 : 6'b000011;
    refused("pipes 0 to 4 of 32 cells", n, bits, 16'h0020);
    if (LANES > 1) begin
      n = empty_net();
      for (int p = 0; p < 5; p++)
        n.cells[p] = 2;
      refused("five pipes in lane 0", n, 6'b000001, 16'h0027);
    end
    n = empty_net();
    n.cells[0] = 100;
    n.cells[1] = 29;
    refused("129 cells in lane 0", n, 6'b000010, 16'h0021);
    n = empty_net();
    n.cells[3] = 129;
    n.lane[3] = 1;
    bits = (LANES == 1) ? 6'b000110 : 6'b000010;
    refused("pipe of 129 cells in lane 1", n, bits, 16'h0022);

    // Cells count in every lane number of the map, built or not
    n = empty_net();
    n.cells[0] = 100;
    n.cells[1] = 100;
    n.lane[0] = 1;
    n.lane[1] = 1;
    bits = (LANES == 1) ? 6'b000110 : 6'b000010;
    refused("pipes 0 and 1 of 100 cells in lane 1", n, bits, 16'h0002);
    n = empty_net();
    n.cells[2] = 4;
    n.lane[2] = 3;
    refused("pipe in lane 3", n, 6'b000100, 16'h0023);
    if (LANES < 3) begin
      // A pipe that is not built counts as used, under bit 2 alone
      n = empty_net();
      n.cells[11] = 5;
      refused("pipe 11 alone", n, 6'b000100, 16'h0028);
      n = empty_net();
      n.cells[0] = 3;
      n.cells[11] = 200;
      n.inlet[11] = 6;
      refused("pipe 11 of 200 cells with end code 6", n, 6'b000100, 16'h0029);
    end
    n = empty_net();
    n.cells[2] = 4;
    n.outlet[2] = 6;
    refused("end code 6", n, 6'b001000, 16'h0024);
    n = empty_net();
    n.outlet[1] = 6;
    refused("no used pipe", n, 6'b010000, 16'h0025);
    n = empty_net();
    if (LANES == 1) begin
      for (int p = 0; p < 3; p++)
        n.cells[p] = 50;
      n.cells[3] = 30;
      n.inlet[3] = 6;
      n.lane[3] = 3;
      n.cells[5] = 30;
      bits = 6'b001110;
    end else begin
      for (int p = 0; p < 6; p++)
        n.cells[p] = 30;
      n.inlet[5] = 6;
      n.lane[5] = 3;
      bits = 6'b001111;
    end
    refused("several errors", n, bits, 16'h0026);

    // Busy, and configuration during a step reaching only the shadow copy. The bad pivot sits in
    // the last local pipe of the last lane that net_a uses, which net_b's table places elsewhere.
    pivot_lane = (LANES == 1) ? 0 : 1;
    send_config(net_a);
    pivot_plan[pivot_lane] = cell_pivot((LANES == 1) ? 3 : 1, 1, 0);
    first_pivot("step with configuration sent during it", net_a, location);
    send(header(4, 0, {32'd0, 16'h0030}));
    load_step(net_a);
    while (!step_busy)
      @(posedge core_clk);
    send_config(net_b);
    send(header(4, 0, {32'd0, 16'h0031}));
    expect_status("start while busy", status0(2, 1'b0, 1'b0, 6'b100000, 1'b0, 1'b0, 16'h0031), 0, 0, 0);
    wait_outputs(total_rows(), 40000);
    check_outputs("step with configuration sent during it", step_id);
    expect_status("step with configuration sent during it",
                  status0(1, 1'b0, 1'b0, 6'd0, location[0], 1'b0, 16'h0030),
                  int'(out_last_edge - in_last_edge), 0, 0, location);
    clear_plan();
    pivot_plan[pivot_lane] = cell_pivot(1, 0, 2);
    lane_nonfinite[0] = 1'b1;
    run_step("shadow taken at the next start", net_b, 16'h0032, 1'b0, 1'b0, 0, 0);
    lane_nonfinite[0] = 1'b0;
  endtask

  // First bad pivot over the lanes
  task automatic scenario_pivots();
    net_t n;

    // Pipe 0 unused, so lane 0's local pipes 0 to 2 are pipes 1 to 3
    n = empty_net();
    n.cells[1] = 2;
    n.cells[2] = 6;
    n.cells[3] = 1;
    pivot_plan[0] = cell_pivot(1, 5, 1);
    pivot_step("pivot at pipe 2 cell 5 u11", n, 16'h0070, 15'h082B);
    pivot_plan[0] = junction_pivot(17);
    pivot_step("junction u17 with pipe 0 unused", n, 16'h0071, 15'h4089);
    pivot_plan[0] = junction_pivot(0);
    pivot_step("junction u00", n, 16'h0072, 15'h4001);

    // Refusal and packet error while the lanes still hold a bad pivot
    if (!lane_pivot[0] || !lane_pivot_first[0])
      fail("lane 0 stand-in holds no bad pivot before the refusal");
    n.outlet[2] = 6;
    refused("refused with a bad pivot held", n, 6'b001000, 16'h0073);
    send(header(6, 0, 48'd0));
    expect_status("packet error with a bad pivot held",
                  status0(3, 1'b0, 1'b0, 6'd0, 1'b0, 1'b0, 16'd0), 0, 0, 0);
    n.outlet[2] = 7;
    pivot_step("no bad pivot after one", n, 16'h0074, 15'h0000);

    n = empty_net();
    n.cells[3] = 128;
    pivot_plan[0] = cell_pivot(0, 127, 2);
    pivot_step("pipe 3 alone at cell 127 u22", n, 16'h0075, 15'h0FFD);

    if (LANES > 1) begin
      // Pipe 2 in lane 1 at local 0 against pipe 1 in lane 0 at local 1
      n = empty_net();
      n.cells[0] = 1;
      n.cells[1] = 4;
      n.cells[2] = 3;
      n.lane[2] = 1;
      pivot_plan[0] = cell_pivot(1, 3, 2);
      pivot_plan[1] = cell_pivot(0, 0, 0);
      pivot_step("pipe 1 in lane 0 local 1 before pipe 2 in lane 1 local 0", n, 16'h0078, 15'h041D);

      n = empty_net();
      n.cells[0] = 1;
      n.lane[0] = 1;
      n.cells[3] = 128;
      pivot_plan[0] = cell_pivot(0, 127, 2);
      pivot_plan[1] = cell_pivot(0, 0, 0);
      pivot_step("pipe 0 cell 0 u00 in lane 1 before pipe 3 cell 127 u22", n, 16'h0079, 15'h0001);

      // Lane 1 holds the lower pipe at a later cell
      n = empty_net();
      n.cells[0] = 2;
      n.lane[0] = 1;
      n.cells[1] = 2;
      pivot_plan[0] = cell_pivot(0, 0, 0);
      pivot_plan[1] = cell_pivot(0, 1, 1);
      pivot_step("lower pipe in lane 1 at a later cell", n, 16'h007A, 15'h000B);

      // Equal cells, so the pipe decides: first with equal entries, then against the pivot
      n = empty_net();
      n.cells[2] = 6;
      n.lane[2] = 1;
      n.cells[6] = 6;
      pivot_plan[0] = cell_pivot(0, 5, 1);
      pivot_plan[1] = cell_pivot(0, 5, 1);
      pivot_step("equal entries, pipe 2 in lane 1 before pipe 6", n, 16'h007B, 15'h082B);
      n = empty_net();
      n.cells[1] = 3;
      n.cells[4] = 3;
      n.lane[4] = 1;
      pivot_plan[0] = cell_pivot(0, 2, 2);
      pivot_plan[1] = cell_pivot(0, 2, 0);
      pivot_step("equal cells, pipe 1 u22 before pipe 4 u00", n, 16'h007C, 15'h0415);

      // One lane without a valid entry
      n = empty_net();
      n.cells[0] = 2;
      n.cells[3] = 3;
      n.lane[3] = 1;
      pivot_plan[1] = cell_pivot(0, 2, 2);
      pivot_step("lane 0 not valid", n, 16'h007D, 15'h0C15);
      pivot_plan[0] = cell_pivot(0, 1, 1);
      pivot_step("lane 1 not valid", n, 16'h007E, 15'h000B);

      // Junction solve in lane 0 against a cell in lane 1
      n = empty_net();
      n.cells[0] = 1;
      n.cells[7] = 10;
      n.lane[7] = 1;
      pivot_plan[0] = junction_pivot(0);
      pivot_plan[1] = cell_pivot(0, 9, 2);
      pivot_step("pipe 7 cell 9 in lane 1 before the junction solve", n, 16'h007F, 15'h1C4D);

      // Lane 1 holds no pipe in the next step, so only fwd_start clears its pivot
      n = empty_net();
      n.cells[0] = 2;
      n.cells[1] = 1;
      pivot_step("lane 1 idle after its bad pivot", n, 16'h0080, 15'h0000);
    end
  endtask

  // Fabric reset alone, in mid-packet with a beat in the FIFO, held over the end of a step
  task automatic scenario_fab_reset(input real offset_ns);
    int edges;
    int this_step;
    int log_start;
    int probe;
    send_config(net_a);
    send(header(4, 0, {32'd0, 16'h0040}));
    load_step(net_a);
    this_step = step_id;
    while (!step_busy)
      @(posedge core_clk);
    log_start = cmd_log.size();
    send(header(1, 2, 48'd0));
    send(64'h0000_0000_0000_0303);
    while (cmd_log.size() < log_start + 2)
      @(posedge fab_clk);
    $display("info: command FIFO pointers at the fabric reset: write %0d, read %0d",
             u_cmd_port.u_cmd_wr.wr_bin, u_cmd_port.u_cmd_rd.rd_bin);
    #(offset_ns);
    fab_rst_n = 1'b0;
    host_fab_reset = 1'b1;
    cmd_queue.delete();
    #0.01;
    if (cmd_in_ready || sts_out_valid)
      fail("cmd_in_ready or sts_out_valid high with fab_rst_n low");
    wait_outputs(total_rows(), 40000);
    check_outputs("step across a fabric reset", this_step);
    repeat (20) @(posedge core_clk);
    // first-cycle access: a malformed header offered from the first edge after the release
    queue_probe(probe);
    @(posedge fab_clk);
    #(offset_ns);
    fab_rst_n = 1'b1;
    host_fab_reset = 1'b0;
    release_edge = fab_edge;
    edges_to_ready(1'b0, edges);
    cmd_open_after_fab.push_back(edges);
    while (sts_first_valid_edge < 0)
      @(posedge fab_clk);
    sts_after_fab.push_back(int'(sts_first_valid_edge - release_edge) + 1);
    // the STEP_DONE made while the FIFO was closed and the partial packet are counted
    status_round_trip("first status after a fabric reset", probe, 1'b0, 1'b1, 1, 1);
    run_step("step after a fabric reset", net_a, 16'h0041, 1'b0, 1'b0, 0, 0);
  endtask

  // Core reset alone, in mid-load, with command beats streaming and a status beat held
  int     reopen_edge;
  longint core_release_edge;

  task automatic watch_core_reset();
    int edges;
    wait (!core_rst_n);
    edges = 0;
    do begin
      @(posedge fab_clk);
      edges++;
    end while (cmd_in_ready && edges < 20);
    cmd_low_after_core.push_back(edges);
    wait (core_rst_n);
    edges_to_ready(1'b0, edges);
    reopen_edge = int'(fab_edge);
    cmd_open_after_core.push_back(edges);
  endtask

  task automatic scenario_core_reset(input real offset_ns);
    int stray;
    int probe;
    send_config(net_a);
    send(header(4, 0, {32'd0, 16'h0050}));
    load_step(net_a);
    while (in_taken == 0 || !asm_in_ready)
      @(posedge core_clk);
    repeat (5) @(posedge core_clk);
    // a status beat offered and held when the reset hits
    sts_hold = 1'b1;
    send(header(7, 0, 48'd0));
    while (!sts_out_valid)
      @(posedge fab_clk);
    // command traffic in flight
    for (int i = 0; i < 12; i++) begin
      send(header(2, 1, 48'd0));
      send(64'h0000_0000_0000_5500);
    end
    repeat (6) @(posedge fab_clk);
    reopen_edge = -1;
    fork
      watch_core_reset();
    join_none
    @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b0;
    host_core_reset = 1'b1;
    #0.01;
    if (asm_in_ready || asm_out_valid)
      fail("asm_in_ready or asm_out_valid high with core_rst_n low");
    repeat (4) @(posedge core_clk);
    in_queue.delete();
    for (int l = 0; l < LANES; l++)
      ld_expect[l].delete();
    rec_expect.delete();
    // the assembly link host offers a beat from the first cycle after the release
    in_queue.push_back({8{32'hDEAD_BEEF}});
    in_first_ready_edge = -1;
    #(offset_ns);
    core_rst_n = 1'b1;
    host_core_reset = 1'b0;
    core_release_edge = core_edge;
    repeat (10) @(posedge fab_clk);
    if (!sts_out_valid)
      fail("status beat offered log_start the core reset was withdrawn");
    sts_hold = 1'b0;
    repeat (30) @(posedge fab_clk);
    if (sts_log.size() != 1 || sts_log[0][59:56] != 4'd3)
      fail($sformatf("core reset: expected beat 0 of the held packet only, got %0d beats", sts_log.size()));
    sts_log.delete();
    while (reopen_edge < 0)
      @(posedge fab_clk);
    wait_cmd_sent();
    // payload beats taken after the port reopened and log_start the next header are strays
    stray = 0;
    foreach (cmd_log[i]) begin
      if (cmd_log_edge[i] >= reopen_edge) begin
        if (cmd_log[i][63])
          break;
        stray++;
      end
    end
    repeat (40) @(posedge core_clk);
    if (in_first_ready_edge >= 0)
      fail("asm_in_ready rose after a core reset with no step started");
    host_core_reset = 1'b1;
    in_queue.delete();
    out_log.delete();
    @(posedge core_clk);
    host_core_reset = 1'b0;
    // the aborted step sends no STEP_DONE, and the next packet reports the core reset
    expect_no_status("aborted step", 50);
    queue_probe(probe);
    status_round_trip("first status after a core reset", probe, 1'b1, 1'b0, 0, stray);
    start_latency(net_a, 16'h0051, 1'b0, 1'b0);
  endtask

  // STEP_START behind a running one

  net_t net_pair;

  initial begin
    net_pair = empty_net();
    for (int p = 0; p < 4; p++) begin
      net_pair.cells[p] = 10 - 2 * p;
      net_pair.inlet[p] = p;
      net_pair.outlet[p] = p + 1;
    end
  end

  // Both resets with every queue emptied, to go on after a scenario that left the block stuck
  task automatic recover(input string what);
    int probe;
    $display("info: %s: both resets to go on", what);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    host_fab_reset = 1'b1;
    host_core_reset = 1'b1;
    cmd_queue.delete();
    in_queue.delete();
    repeat (4) @(posedge fab_clk);
    for (int l = 0; l < LANES; l++)
      ld_expect[l].delete();
    rec_expect.delete();
    out_log.delete();
    sts_log.delete();
    clear_plan();
    queue_probe(probe);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    host_fab_reset = 1'b0;
    host_core_reset = 1'b0;
    while (sts_log.size() < 2)
      @(posedge fab_clk);
    sts_log.delete();
  endtask

  // The second STEP_START comes while the first step runs, however close behind it, so it is
  // refused with BUSY, and the first step takes exactly its own records and reports its own tag.
  // The host offers the first step's records one a cycle from the start, then spare beats that
  // must stay on offer until the host withdraws them after the STEP_DONE.
  task automatic start_pair(input int spacing, input int spare);
    logic [15:0] tag_first;
    logic [15:0] tag_second;
    string       what;
    int          index;
    int          taken;
    int          this_step;
    int          errors_before;
    tag_first = 16'h0100 + 16'(4 * spacing + (spare == 0 ? 0 : 2));
    tag_second = tag_first + 16'd1;
    what = $sformatf("STEP_START %0d fabric edges behind a running one, %0d spare asm_in beats",
                     spacing, spare);
    errors_before = errors;
    send_config(net_pair);
    wait_cmd_sent();
    index = cmd_log.size();
    taken = in_taken;

    // A header queued between two edges is taken at the second edge after, so the second one goes
    // in with the first for a spacing of 1, and otherwise spacing - 2 edges after the first is taken
    send(header(4, 0, {32'd0, tag_first}));
    if (spacing == 1)
      send(header(4, 0, {32'd0, tag_second}));
    load_step(net_pair);
    this_step = step_id;
    for (int i = 0; i < spare; i++)
      in_queue.push_back({8{32'h5EA5_0000 + i}});
    if (spacing > 1) begin
      while (cmd_log.size() <= index) begin
        @(posedge fab_clk);
        #0.05;
      end
      repeat (spacing - 2) begin
        @(posedge fab_clk);
        #0.05;
      end
      send(header(4, 0, {32'd0, tag_second}));
    end
    wait_cmd_sent();
    if (cmd_log_edge[index + 1] - cmd_log_edge[index] != spacing)
      fail($sformatf("%s: the bench placed the two headers %0d fabric edges apart", what,
                     cmd_log_edge[index + 1] - cmd_log_edge[index]));

    expect_status($sformatf("%s: STEP_START during a step must be refused with BUSY and the new tag", what),
                  status0(2, 1'b0, 1'b0, 6'b100000, 1'b0, 1'b0, tag_second), 0, 0, 0, 15'd0, 3000);
    wait_outputs(total_rows(), 4000);
    if (in_taken - taken != count_beats(net_pair) || in_queue.size() != spare)
      fail($sformatf("%s: the running step took %0d asm_in beats for its %0d, and must be unaffected",
                     what, in_taken - taken, count_beats(net_pair)));
    if (out_log.size() != total_rows())
      fail($sformatf("%s: the running step sent %0d of its %0d asm_out beats, and must be unaffected",
                     what, out_log.size(), total_rows()));
    check_outputs(what, this_step);
    expect_status($sformatf("%s: the running step must end with its own STEP_DONE", what),
                  status0(1, 1'b0, 1'b0, 6'd0, 1'b0, 1'b0, tag_first, out_held),
                  int'(out_last_edge - in_last_edge), 0, 0, 15'd0, 3000);
    if (spare != 0) begin
      host_core_reset = 1'b1;
      in_queue.delete();
      @(posedge core_clk);
      #0.05;
      host_core_reset = 1'b0;
    end
    if (errors != errors_before)
      recover(what);
  endtask

  function automatic real random_phase(input int period_ps);
    return real'($urandom_range(1, period_ps - 1)) / 1000.0;
  endfunction

  // A malformed header whose packet takes the flags and counters, so that nothing is pending
  task automatic flush_status(input string what);
    int probe;
    int edges;
    queue_probe(probe);
    edges = 0;
    while (sts_log.size() < 2 && edges < 2000) begin
      @(posedge fab_clk);
      edges++;
    end
    if (sts_log.size() < 2)
      fail($sformatf("%s: no status packet for a malformed header", what));
    sts_log.delete();
  endtask

  // A fabric reset that has ended, then a core reset before any status packet. The core reset
  // does not clear [46], so the next packet carries both flags.
  task automatic fab_flag_over_core_reset(input int fab_cycles, input int gap, input int core_cycles);
    string what;
    int    probe;
    int    edges;
    what = $sformatf("fabric reset of %0d cycles, %0d idle, core reset of %0d cycles",
                     fab_cycles, gap, core_cycles);
    flush_status(what);
    repeat (5) @(posedge fab_clk);

    #(random_phase(1000));
    fab_rst_n = 1'b0;
    host_fab_reset = 1'b1;
    repeat (fab_cycles) @(posedge fab_clk);
    #(random_phase(1000));
    fab_rst_n = 1'b1;
    host_fab_reset = 1'b0;
    repeat (gap) @(posedge fab_clk);
    if (sts_log.size() != 0)
      fail($sformatf("%s: status beat %h with no request", what, sts_log[0]));

    #(random_phase(1000));
    core_rst_n = 1'b0;
    repeat (core_cycles) @(posedge core_clk);
    #(random_phase(709));
    core_rst_n = 1'b1;
    edges_to_ready(1'b0, edges);
    queue_probe(probe);
    expect_status($sformatf("%s: [46] must report the fabric reset that no packet has carried", what),
                  status0(3, 1'b1, 1'b1, 6'd0, 1'b0, 1'b0, 16'd0), 0, 0, 0, 15'd0, 2000);
  endtask

  // Reset figures at random phases of the two clocks

  localparam int RESETS = 300;

  task automatic stream_config();
    while (cmd_queue.size() < 16) begin
      send(header(2, 1, 48'd0));
      send(64'h0000_0000_0000_5500);
    end
  endtask

  // Core reset alone, with LANE_MAP packets streaming on cmd_in. A short pulse ends before the
  // FIFO clear has gone round, which is what then decides when cmd_in opens.
  task automatic measure_core_reset(input bit short_pulse);
    int edges;
    for (int i = 0; i < RESETS; i++) begin
      stream_config();
      @(posedge fab_clk);
      #(random_phase(1000));
      if (!cmd_in_valid)
        fail("core reset figures: the host is not streaming as core_rst_n falls");
      core_rst_n = 1'b0;
      edges = 0;
      do begin
        @(posedge fab_clk);
        edges++;
      end while (cmd_in_ready && edges < 20);
      cmd_low_after_core.push_back(edges);
      repeat (short_pulse ? $urandom_range(0, 3) : $urandom_range(16, 28)) @(posedge core_clk);
      #(random_phase(709));
      core_rst_n = 1'b1;
      edges_to_ready(1'b0, edges);
      if (short_pulse)
        cmd_open_after_short_core.push_back(edges);
      else
        cmd_open_after_core.push_back(edges);
      repeat ($urandom_range(4, 12)) @(posedge fab_clk);
    end
    wait_cmd_sent();
  endtask

  // Fabric reset alone, with a malformed header on offer from the release
  task automatic measure_fab_reset();
    int probe;
    int edges;
    flush_status("fabric reset figures");
    for (int i = 0; i < RESETS; i++) begin
      @(posedge fab_clk);
      #(random_phase(1000));
      fab_rst_n = 1'b0;
      host_fab_reset = 1'b1;
      repeat ($urandom_range(10, 20)) @(posedge fab_clk);
      queue_probe(probe);
      #(random_phase(1000));
      fab_rst_n = 1'b1;
      host_fab_reset = 1'b0;
      release_edge = fab_edge;
      edges_to_ready(1'b0, edges);
      cmd_open_after_fab.push_back(edges);
      while (sts_first_valid_edge < 0 && fab_edge < release_edge + 200)
        @(posedge fab_clk);
      sts_after_fab.push_back(int'(sts_first_valid_edge - release_edge) + 1);
      expect_status("packet error after a fabric reset", status0(3, 1'b0, 1'b1, 6'd0, 1'b0, 1'b0, 16'd0),
                    0, 0, 0, 15'd0, 200);
    end
  endtask

  // Status FIFO edges of a fabric reset soon after an earlier clear
  //
  // The status FIFO reopens after a fabric reset or a core reset, and 0 to 6 ns later a fabric
  // reset of 0.3 to 2.5 ns follows, with no status word written since. The status writer must close
  // at C, the reader start clearing at F' and end at E, and the writer reopen at R, as the
  // interface chapter defines them (Status packets across a fabric reset). The clocks run from
  // fixed first edges, so every edge is computed from the time.

  localparam longint CORE_FIRST_PS = 354;
  localparam longint CORE_PERIOD_PS = 709;
  localparam longint FAB_FIRST_PS = 130;
  localparam longint FAB_PERIOD_PS = 1000;

  function automatic longint edge_after(input longint time_ps, input int n, input bit core_side);
    longint first;
    longint period;
    longint index;
    first = core_side ? CORE_FIRST_PS : FAB_FIRST_PS;
    period = core_side ? CORE_PERIOD_PS : FAB_PERIOD_PS;
    index = time_ps < first ? 0 : (time_ps - first) / period + 1;
    return first + (index + n - 1) * period;
  endfunction

  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  // Waits delay_ps, moved on so that the end is at least 5 ps from an edge of either clock
  task automatic wait_clear_of_edges(input longint delay_ps);
    longint at;
    at = now_ps() + delay_ps;
    while (edge_after(at - 5, 1, 1'b0) <= at + 5 || edge_after(at - 5, 1, 1'b1) <= at + 5)
      at = at + 7;
    #(real'(at - now_ps()) / 1000.0);
  endtask

  longint sts_close_ps = 0;
  longint sts_open_ps = 0;
  longint sts_clear_start_ps = 0;
  longint sts_clear_end_ps = 0;
  logic   sts_closed_was = 1'b1;
  logic   sts_clearing_was = 1'b1;

  always @(posedge core_clk) begin : watch_sts_writer
    longint at;
    at = now_ps();
    #0.001;
    if (u_cmd_port.u_sts_wr.closed !== sts_closed_was) begin
      if (u_cmd_port.u_sts_wr.closed)
        sts_close_ps = at;
      else
        sts_open_ps = at;
      sts_closed_was = u_cmd_port.u_sts_wr.closed;
    end
  end

  always @(posedge fab_clk) begin : watch_sts_reader
    longint at;
    at = now_ps();
    #0.001;
    if (u_cmd_port.u_sts_rd.clearing !== sts_clearing_was) begin
      if (u_cmd_port.u_sts_rd.clearing)
        sts_clear_start_ps = at;
      else
        sts_clear_end_ps = at;
      sts_clearing_was = u_cmd_port.u_sts_rd.clearing;
    end
  end

  int clear_pairs_late = 0;

  task automatic status_clear_after_clear();
    longint reopen;
    longint fall;
    longint rise;
    longint f_edge;
    longint f_late;
    longint c_edge;
    longint c_late;
    longint e_edge;
    longint r_edge;
    string  what;
    flush_status("status clears in a row");
    for (int i = 0; i < 200; i++) begin
      @(posedge fab_clk);
      #(random_phase(1000));
      if (i % 2 == 0) begin
        fab_rst_n = 1'b0;
        host_fab_reset = 1'b1;
        #(real'($urandom_range(300, 2500)) / 1000.0);
        fab_rst_n = 1'b1;
        host_fab_reset = 1'b0;
      end else begin
        core_rst_n = 1'b0;
        #(real'($urandom_range(300, 6000)) / 1000.0);
        core_rst_n = 1'b1;
      end
      wait (sts_closed_was === 1'b1);
      wait (sts_closed_was === 1'b0);
      reopen = sts_open_ps;
      wait_clear_of_edges($urandom_range(2, 6000));
      fall = now_ps();
      fab_rst_n = 1'b0;
      host_fab_reset = 1'b1;
      wait_clear_of_edges($urandom_range(300, 2500));
      rise = now_ps();
      fab_rst_n = 1'b1;
      host_fab_reset = 1'b0;
      wait (sts_closed_was === 1'b1);
      wait (sts_closed_was === 1'b0);
      #0.01;

      f_edge = edge_after(fall, 1, 1'b0);
      f_late = edge_after(reopen, 3, 1'b0);
      if (f_late < f_edge)
        f_late = f_edge;
      else if (f_late > f_edge)
        clear_pairs_late++;
      c_edge = edge_after(f_edge, 2, 1'b1);
      c_late = edge_after(f_late, 2, 1'b1);
      e_edge = edge_after(c_late, 3, 1'b0);
      if (edge_after(rise, 3, 1'b0) > e_edge)
        e_edge = edge_after(rise, 3, 1'b0);
      r_edge = edge_after(e_edge, 2, 1'b1);
      what = $sformatf("fabric reset %0d to %0d ps, %0d ps after the status FIFO reopened from a %s reset",
                       fall, rise, fall - reopen, i % 2 == 0 ? "fabric" : "core");
      if (sts_close_ps != c_edge || sts_clear_start_ps != f_late || sts_clear_end_ps != e_edge ||
          sts_open_ps != r_edge)
        fail($sformatf("%s: closed at %0d, clearing from %0d to %0d, open at %0d ps, expected C %0d, F' %0d, E %0d, R %0d",
                       what, sts_close_ps, sts_clear_start_ps, sts_clear_end_ps, sts_open_ps, c_edge, f_late,
                       e_edge, r_edge));
      repeat (8) @(posedge fab_clk);
    end
    if (clear_pairs_late == 0)
      fail("status clears in a row: no case with F' after F");
    flush_status("status clears in a row, last");
  endtask

  // Both resets, the pins rising together (apart 0) or apart fabric edges from each other.
  // Edges are counted from the later pin.
  task automatic both_resets(input int apart, input bit core_first, output int open_edges,
                             output int status_edges);
    int probe;
    @(posedge fab_clk);
    #(random_phase(1000));
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    host_fab_reset = 1'b1;
    cmd_queue.delete();
    repeat ($urandom_range(10, 20)) @(posedge fab_clk);
    queue_probe(probe);
    #(random_phase(1000));
    if (apart == 0 || core_first)
      core_rst_n = 1'b1;
    if (apart == 0 || !core_first) begin
      fab_rst_n = 1'b1;
      host_fab_reset = 1'b0;
    end
    if (apart != 0) begin
      repeat (apart) @(posedge fab_clk);
      #(random_phase(1000));
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      host_fab_reset = 1'b0;
    end
    release_edge = fab_edge;
    edges_to_ready(1'b0, open_edges);
    while (sts_first_valid_edge < 0 && fab_edge < release_edge + 200)
      @(posedge fab_clk);
    status_edges = int'(sts_first_valid_edge - release_edge) + 1;
    expect_status($sformatf("packet error after both resets, %0d fabric edges apart", apart),
                  status0(3, 1'b1, 1'b1, 6'd0, 1'b0, 1'b0, 16'd0), 0, 0, 0, 15'd0, 200);
  endtask

  task automatic measure_both_resets();
    int  open_edges;
    int  status_edges;
    bit  core_first;
    for (int i = 0; i < RESETS; i++) begin
      both_resets(0, 1'b0, open_edges, status_edges);
      cmd_open_after_both.push_back(open_edges);
      sts_after_both.push_back(status_edges);
    end
    for (int i = 0; i < 2 * RESETS; i++) begin
      core_first = i % 2;
      both_resets($urandom_range(1, 6), core_first, open_edges, status_edges);
      if (core_first) begin
        cmd_open_after_core_first.push_back(open_edges);
        sts_after_core_first.push_back(status_edges);
      end else begin
        cmd_open_after_fab_first.push_back(open_edges);
        sts_after_fab_first.push_back(status_edges);
      end
    end
  endtask

  // Watchdog

  initial begin
    #(WATCHDOG_NS * 1.0);
    $display("ERROR watchdog expired at %0t ns", $realtime);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Main sequence

  initial begin : main
    int seed;
    int probe;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("ctrl_tb: seed %0d", seed);

    power_up(0.21, probe);
    status_round_trip("first status after power-up", probe, 1'b1, 1'b1, 0, 0);
    scenario_first_steps();
    scenario_packets();
    scenario_errors();
    scenario_pivots();

    for (int k = 0; k < 3; k++) begin
      scenario_fab_reset(0.1 + 0.27 * k);
      scenario_core_reset(0.05 + 0.22 * k);
    end

    // Both resets again, at other phases
    for (int k = 0; k < 3; k++) begin
      @(posedge core_clk);
      power_up(0.07 + 0.31 * k, probe);
      status_round_trip("first status after both resets", probe, 1'b1, 1'b1, 0, 0);
      start_latency(net_c, 16'h0060 + k, 1'b0, 1'b0);
    end

    for (int spacing = 1; spacing <= 12; spacing++) begin
      start_pair(spacing, 0);
      start_pair(spacing, 8);
    end
    for (int fab_cycles = 3; fab_cycles <= 12; fab_cycles++)
      fab_flag_over_core_reset(fab_cycles, $urandom_range(20, 60), $urandom_range(3, 20));

    measure_core_reset(1'b0);
    measure_core_reset(1'b1);
    measure_fab_reset();
    measure_both_resets();
    status_clear_after_clear();
    $display("info: status clears in a row, 200 cases, %0d with F' after F", clear_pairs_late);

    $display("MEASURE cmd_in_ready low after core_rst_n falls, first fab edge: %s", reset_range(cmd_low_after_core));
    $display("MEASURE cmd_in_ready after core reset, fab edges from release: %s", reset_range(cmd_open_after_core));
    $display("MEASURE cmd_in_ready after a core reset of under 4 core cycles, fab edges from release: %s",
             reset_range(cmd_open_after_short_core));
    $display("MEASURE cmd_in_ready after both resets, fab edges from release: %s", reset_range(cmd_open_after_both));
    $display("MEASURE cmd_in_ready after both resets, core_rst_n 1 to 6 fab edges first, fab edges from fab_rst_n: %s",
             reset_range(cmd_open_after_core_first));
    $display("MEASURE cmd_in_ready after both resets, fab_rst_n 1 to 6 fab edges first, fab edges from core_rst_n: %s",
             reset_range(cmd_open_after_fab_first));
    $display("MEASURE cmd_in_ready after fab reset, fab edges from release: %s", reset_range(cmd_open_after_fab));
    $display("MEASURE sts_out_valid after a command beat, fab edges: %s", range_of(sts_round_trip));
    $display("MEASURE sts_out_valid after both resets with a first-cycle command, fab edges: %s", reset_range(sts_after_both));
    $display("MEASURE sts_out_valid after both resets, core_rst_n first, fab edges from fab_rst_n: %s",
             reset_range(sts_after_core_first));
    $display("MEASURE sts_out_valid after both resets, fab_rst_n first, fab edges from core_rst_n: %s",
             reset_range(sts_after_fab_first));
    $display("MEASURE sts_out_valid after fab reset with a first-cycle command, fab edges: %s", reset_range(sts_after_fab));
    $display("MEASURE asm_in_ready after STEP_START, core edges from the fabric edge that takes it: %s",
             range_of(in_open_after_start));
    $display("MEASURE asm_in_ready after STEP_START, core edges from the parser's edge: %s",
             range_of(in_open_after_parser));
    $display("info: FORWARD cycles with the junction busy %0d, with it idle %0d", forward_open, forward_closed);

    if (cmd_low_after_core.size() < 2 * RESETS || cmd_open_after_short_core.size() < RESETS ||
        cmd_open_after_both.size() < RESETS ||
        cmd_open_after_core_first.size() == 0 || cmd_open_after_fab_first.size() == 0 ||
        cmd_open_after_fab.size() < RESETS)
      fail("reset figures: too few resets measured");
    if (cmd_taken_in_reset != 0)
      fail($sformatf("cmd_in took %0d beats in all with the parser in core reset", cmd_taken_in_reset));
    foreach (cmd_open_after_fab[i])
      if (cmd_open_after_fab[i] < 3 || cmd_open_after_fab[i] > 12)
        fail("cmd_in_ready reopened outside 3 to 12 fabric edges after a fabric reset");
    foreach (cmd_open_after_both[i])
      if (cmd_open_after_both[i] < 3 || cmd_open_after_both[i] > 12)
        fail("cmd_in_ready reopened outside 3 to 12 fabric edges after both resets");

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "failed");
    end
  end

endmodule
