// Esensa-BTS top level

module bts #(
  parameter LANES = 1,
  parameter SCAN_CHAINS = 20
) (
  input  wire                   core_clk,
  input  wire                   fab_clk,
  input  wire                   core_rst_n,
  input  wire                   fab_rst_n,

  input  wire                   cmd_in_valid,
  output wire                   cmd_in_ready,
  input  wire [63:0]            cmd_in_data,
  output wire                   sts_out_valid,
  input  wire                   sts_out_ready,
  output wire [63:0]            sts_out_data,

  input  wire                   asm_in_valid,
  output wire                   asm_in_ready,
  input  wire [255:0]           asm_in_data,
  output wire                   asm_out_valid,
  input  wire                   asm_out_ready,
  output wire [95:0]            asm_out_data,

  input  wire                   scan_en,
  input  wire                   test_mode,
  input  wire [SCAN_CHAINS-1:0] scan_in,
  output wire [SCAN_CHAINS-1:0] scan_out
);

  localparam PIPES = 4 * LANES;

  // Scan chains are stitched in the layout
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // Resets

  wire core_rst_n_sync;
  wire fab_rst_n_sync;

  bts_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  bts_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_n_sync)
  );

  // A second core synchronizer beside the assembly link pins clears the
  // asm_in_ready and asm_out_valid flops as the pin asserts, so that this reset
  // is not timed from the north edge.
  wire link_rst_n_sync;

  bts_reset_sync u_link_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n_sync)
  );

  // The command writer closes as the core reset asserts, ahead of the FIFO
  // clear, so that cmd_in takes no beat that the parser would lose. It takes
  // the core's synchronized reset rather than the pin, so that it stays
  // closed until the core's clear reaches it, whichever clock is faster.
  wire cmd_rst_n_sync;

  bts_reset_sync u_cmd_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (core_rst_n_sync),
    .test_mode (test_mode),
    .rst_n_out (cmd_rst_n_sync)
  );

  wire core_rst = !core_rst_n_sync;
  wire fab_rst = !fab_rst_n_sync;
  wire core_rst_fab = !cmd_rst_n_sync;

  // Command and status port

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

  // Configuration

  wire                 step_busy;
  wire                 step_start;
  wire                 done_request;
  wire                 done_ack;
  wire [15:0]          solve_cycles;
  wire [LANES-1:0]     lane_pivot;
  wire [13*LANES-1:0]  lane_pivot_first;
  wire [LANES-1:0]     lane_nonfinite;
  wire [3*LANES-1:0]   lane_pipes;
  wire [32*LANES-1:0]  lane_cells;
  wire [28*LANES-1:0]  lane_base;
  wire [12*LANES-1:0]  lane_inlet;
  wire [12*LANES-1:0]  lane_outlet;
  wire [8*LANES-1:0]   lane_rows;
  wire [PIPES-1:0]     pipe_used;
  wire [2*PIPES-1:0]   pipe_lane;
  wire [2*PIPES-1:0]   pipe_local;
  wire [3*PIPES-1:0]   pipe_inlet;
  wire [3*PIPES-1:0]   pipe_outlet;
  wire [8*PIPES-1:0]   pipe_cells;
  wire [10:0]          in_beats;
  wire [9:0]           out_beats;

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

  // Step control

  wire             load_window;
  wire             in_last_pin;
  wire             in_done;
  wire             clear_start;
  wire             fwd_start;
  wire [LANES-1:0] fwd_done;
  wire             jn_start;
  wire             jn_done;
  wire             back_start;
  wire             out_last;
  wire             out_stalled;
  wire [LANES-1:0] lane_clock_enable;
  wire             junction_clock_enable;
  wire             junction_busy;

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

  // Assembly link

  wire [LANES-1:0]     ld_valid;
  wire [8*LANES-1:0]   ld_addr;
  wire [LANES-1:0]     ld_upper;
  wire [256*LANES-1:0] ld_data;
  wire                 rec_valid;
  wire                 rec_ready;
  wire [255:0]         rec_data;
  wire [LANES-1:0]     out_valid;
  wire [LANES-1:0]     out_ready;
  wire [96*LANES-1:0]  out_data;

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

  // Clock gates

  wire             test_enable = scan_en | test_mode;
  wire [LANES-1:0] lane_clk;
  wire             junction_clk;

  bts_clock_gate u_junction_gate (
    .clk         (core_clk),
    .enable      (junction_clock_enable),
    .test_enable (test_enable),
    .gclk        (junction_clk)
  );

  // Junction unit

  wire [LANES-1:0]    schur_start;
  wire [2*LANES-1:0]  schur_pipe;
  wire [2*LANES-1:0]  schur_inlet_kind;
  wire [LANES-1:0]    schur_in_valid;
  wire [LANES-1:0]    schur_in_ready;
  wire [64*LANES-1:0] schur_in_data;
  wire [LANES-1:0]    schur_out_valid;
  wire [LANES-1:0]    schur_out_ready;
  wire [64*LANES-1:0] schur_out_data;
  wire                jw_valid;
  wire [1:0]          jw_bank;
  wire [7:0]          jw_addr;
  wire [127:0]        jw_data;
  wire                dense_start;
  wire [LANES-1:0]    dense_done;
  wire [LANES-1:0]    y_out_valid;
  wire [5*LANES-1:0]  y_out_index;
  wire [32*LANES-1:0] y_out_data;
  wire [575:0]        y_bus;
  wire                clear_done;

  bts_junction #(.LANES(LANES)) u_junction (
    .clk              (junction_clk),
    .rst              (core_rst),
    .test_enable      (test_enable),
    .cfg_used         (pipe_used),
    .cfg_lane         (pipe_lane),
    .cfg_local        (pipe_local),
    .cfg_inlet        (pipe_inlet),
    .cfg_outlet       (pipe_outlet),
    .clear_start      (clear_start),
    .clear_done       (clear_done),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .busy             (junction_busy),
    .jn_start         (jn_start),
    .jn_done          (jn_done),
    .schur_start      (schur_start),
    .schur_pipe       (schur_pipe),
    .schur_inlet_kind (schur_inlet_kind),
    .schur_in_valid   (schur_in_valid),
    .schur_in_ready   (schur_in_ready),
    .schur_in_data    (schur_in_data),
    .schur_out_valid  (schur_out_valid),
    .schur_out_ready  (schur_out_ready),
    .schur_out_data   (schur_out_data),
    .jw_valid         (jw_valid),
    .jw_bank          (jw_bank),
    .jw_addr          (jw_addr),
    .jw_data          (jw_data),
    .dense_start      (dense_start),
    .dense_done       (dense_done[0]),
    .y_out_valid      (y_out_valid[0]),
    .y_out_index      (y_out_index[4:0]),
    .y_out_data       (y_out_data[31:0]),
    .y_bus            (y_bus)
  );

  // Lanes

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_lane
      wire is_first = (g == 0);

      // A lane without pipes gets the step's flag clear but starts no forward program.
      wire lane_fwd_start = is_first ? fwd_start : fwd_start & (lane_pipes[g*3 +: 3] != 3'd0);

      bts_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (lane_clock_enable[g]),
        .test_enable (test_enable),
        .gclk        (lane_clk[g])
      );

      bts_lane #(.LANE_INDEX(g), .LANES(LANES)) u_lane (
        .clk              (lane_clk[g]),
        .rst              (core_rst),
        .test_enable      (test_enable),
        .cfg_pipes        (lane_pipes[g*3 +: 3]),
        .cfg_cells        (lane_cells[g*32 +: 32]),
        .cfg_base         (lane_base[g*28 +: 28]),
        .cfg_inlet        (lane_inlet[g*12 +: 12]),
        .cfg_outlet       (lane_outlet[g*12 +: 12]),
        .ld_valid         (ld_valid[g]),
        .ld_addr          (ld_addr[g*8 +: 8]),
        .ld_upper         (ld_upper[g]),
        .ld_data          (ld_data[g*256 +: 256]),
        .jw_valid         (jw_valid & is_first),
        .jw_bank          (jw_bank),
        .jw_addr          (jw_addr),
        .jw_data          (jw_data),
        .fwd_start        (lane_fwd_start),
        .flags_clear      (fwd_start),
        .fwd_done         (fwd_done[g]),
        .schur_start      (schur_start[g]),
        .schur_pipe       (schur_pipe[g*2 +: 2]),
        .schur_inlet_kind (schur_inlet_kind[g*2 +: 2]),
        .schur_in_valid   (schur_in_valid[g]),
        .schur_in_ready   (schur_in_ready[g]),
        .schur_in_data    (schur_in_data[g*64 +: 64]),
        .schur_out_valid  (schur_out_valid[g]),
        .schur_out_ready  (schur_out_ready[g]),
        .schur_out_data   (schur_out_data[g*64 +: 64]),
        .dense_start      (dense_start & is_first),
        .dense_done       (dense_done[g]),
        .y_out_valid      (y_out_valid[g]),
        .y_out_index      (y_out_index[g*5 +: 5]),
        .y_out_data       (y_out_data[g*32 +: 32]),
        .y_in             (y_bus),
        .back_start       (back_start),
        .back_done        (),
        .out_valid        (out_valid[g]),
        .out_ready        (out_ready[g]),
        .out_data         (out_data[g*96 +: 96]),
        .flag_pivot       (lane_pivot[g]),
        .pivot_first      (lane_pivot_first[g*13 +: 13]),
        .flag_nonfinite   (lane_nonfinite[g])
      );
    end
  endgenerate

endmodule
