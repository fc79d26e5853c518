// Four-state reset check of bts: no control output is unknown after either reset
//
// Every register starts unknown and both clocks run. Both resets are asserted and released, the
// block idles, then a small step is loaded and a core reset hits it in the forward sweep. From
// the second edge of the first reset on, cmd_in_ready, sts_out_valid, asm_in_ready and
// asm_out_valid must be 0 or 1 at every edge, and data must be known while its valid is high.
// Idle input data is driven unknown, so that control never depends on it.
//
// A register behind a clock gate that stays closed in reset keeps its unknown start value, and
// the port outputs can hide that for long. So the handshakes between the step controller, the
// lanes and the junction unit (wires of the top) follow the same rule once the core reset ends.
//
// +start=reset asserts both resets from time 0, and +start=unknown leaves the reset pins unknown
// for a few cycles first. Both runs are needed. With unknown pins the simulator takes the else
// branch of each reset synchronizer, so many registers settle before the reset comes, which
// hides a missing reset. Only that run, though, finds a lane gate that is not forced open in
// reset, because the step controller has settled to idle with its gate enables low by then.

`timescale 1ns/1ps

module reset_x_tb;

  localparam int SCAN_CHAINS = 20;
  localparam real CORE_PERIOD_NS = 0.709;
  localparam real FAB_PERIOD_NS = 1.0;

  localparam int RESET_CORE_EDGES = 8;
  localparam int IDLE_CORE_EDGES = 400;
  localparam int LOAD_LIMIT_EDGES = 4000;
  localparam int MID_STEP_EDGES = 60;
  localparam int STEP_RESET_EDGES = 4;
  localparam int AFTER_RESET_EDGES = 400;
  localparam int MESSAGE_LIMIT = 20;

  localparam int INDEX_DEPTH = 64;
  localparam int CMD_DEPTH = 256;
  localparam int ASM_IN_DEPTH = 1024;

  // DUT

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;

  logic cmd_in_valid = 1'b0;
  wire cmd_in_ready;
  logic [63:0] cmd_in_data = 'x;
  wire sts_out_valid;
  logic sts_out_ready = 1'b1;
  wire [63:0] sts_out_data;

  logic asm_in_valid = 1'b0;
  wire asm_in_ready;
  logic [255:0] asm_in_data = 'x;
  wire asm_out_valid;
  logic asm_out_ready = 1'b1;
  wire [95:0] asm_out_data;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  wire [SCAN_CHAINS-1:0] scan_out;

  bts dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .cmd_in_valid  (cmd_in_valid),
    .cmd_in_ready  (cmd_in_ready),
    .cmd_in_data   (cmd_in_data),
    .sts_out_valid (sts_out_valid),
    .sts_out_ready (sts_out_ready),
    .sts_out_data  (sts_out_data),
    .asm_in_valid  (asm_in_valid),
    .asm_in_ready  (asm_in_ready),
    .asm_in_data   (asm_in_data),
    .asm_out_valid (asm_out_valid),
    .asm_out_ready (asm_out_ready),
    .asm_out_data  (asm_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The fabric clock starts 0.3 ns late, so that its edges drift against the core clock.
  initial begin
    #0.3;
    forever begin
      fab_clk = ~fab_clk;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  // Checks

  int passed = 0;
  int failed = 0;
  int messages = 0;
  bit core_checking = 1'b0;
  bit fab_checking = 1'b0;
  bit unit_checking = 1'b0;
  string phase = "power-up";

  task automatic report_failure(input string text);
    failed = failed + 1;
    if (messages < MESSAGE_LIMIT)
      $error("%0.3f ns, %s: %s", $realtime, phase, text);
    messages = messages + 1;
  endtask

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value))
      report_failure($sformatf("%s is %b", name, value));
    else
      passed = passed + 1;
  endtask

  task automatic check_known_bits(input string name, input logic [7:0] value);
    if ($isunknown(value))
      report_failure($sformatf("%s is %b", name, value));
    else
      passed = passed + 1;
  endtask

  task automatic check_data(input string name, input logic valid, input logic [255:0] data);
    if (valid === 1'b1 && $isunknown(data))
      report_failure($sformatf("%s is %h while valid", name, data));
  endtask

  always @(posedge core_clk) begin
    if (core_checking) begin
      check_known("asm_in_ready", asm_in_ready);
      check_known("asm_out_valid", asm_out_valid);
      check_data("asm_out_data", asm_out_valid, {160'd0, asm_out_data});
    end
  end

  // unit handshakes inside the top
  always @(posedge core_clk) begin
    if (unit_checking) begin
      check_known_bits("lane fwd_done", dut.fwd_done);
      check_known_bits("lane schur_in_ready", dut.schur_in_ready);
      check_known_bits("lane schur_out_valid", dut.schur_out_valid);
      check_known_bits("lane dense_done", dut.dense_done);
      check_known_bits("lane y_out_valid", dut.y_out_valid);
      check_known_bits("lane out_valid", dut.out_valid);
      check_known_bits("lane flag_pivot", dut.lane_pivot);
      check_known_bits("lane flag_nonfinite", dut.lane_nonfinite);
      check_known_bits("junction clear_done", dut.clear_done);
      check_known_bits("junction rec_ready", dut.rec_ready);
      check_known_bits("junction jn_done", dut.jn_done);
      check_known_bits("junction schur_start", dut.schur_start);
      check_known_bits("junction schur_in_valid", dut.schur_in_valid);
      check_known_bits("junction schur_out_ready", dut.schur_out_ready);
      check_known_bits("junction jw_valid", dut.jw_valid);
      check_known_bits("junction dense_start", dut.dense_start);
    end
  end

  always @(posedge fab_clk) begin
    if (fab_checking) begin
      check_known("cmd_in_ready", cmd_in_ready);
      check_known("sts_out_valid", sts_out_valid);
      check_data("sts_out_data", sts_out_valid, {192'd0, sts_out_data});
    end
  end

  // Case of the step

  string cases = "tests/cases/small";
  string start = "reset";
  logic [31:0] case_index [0:INDEX_DEPTH-1];
  logic [63:0] case_cmd [0:CMD_DEPTH-1];
  logic [255:0] case_asm_in [0:ASM_IN_DEPTH-1];
  int cmd_count = 0;
  int in_count = 0;

  // Drivers
  //
  // Each driver offers its words in order once enabled and drops the data to unknown when it
  // has nothing to offer.

  bit cmd_enable = 1'b0;
  int cmd_sent = 0;

  always @(posedge fab_clk) begin : command_driver
    int position;
    position = cmd_sent;
    if (cmd_in_valid === 1'b1 && cmd_in_ready === 1'b1)
      position = position + 1;
    cmd_sent <= position;
    if (cmd_enable && position < cmd_count) begin
      cmd_in_valid <= 1'b1;
      cmd_in_data <= case_cmd[position];
    end else begin
      cmd_in_valid <= 1'b0;
      cmd_in_data <= 'x;
    end
  end

  bit in_enable = 1'b0;
  int in_sent = 0;

  always @(posedge core_clk) begin : link_driver
    int position;
    position = in_sent;
    if (asm_in_valid === 1'b1 && asm_in_ready === 1'b1)
      position = position + 1;
    in_sent <= position;
    if (in_enable && position < in_count) begin
      asm_in_valid <= 1'b1;
      asm_in_data <= case_asm_in[position];
    end else begin
      asm_in_valid <= 1'b0;
      asm_in_data <= 'x;
    end
  end

  // Sequence

  initial begin : run
    int waited;

    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("start=%s", start));
    if (start != "reset" && start != "unknown") begin
      report_failure($sformatf("+start=%s: reset or unknown expected", start));
      finish_run();
    end
    for (int i = 0; i < INDEX_DEPTH; i++)
      case_index[i] = 'x;
    $readmemh({cases, "/index.hex"}, case_index);
    $readmemh({cases, "/cmd.hex"}, case_cmd);
    $readmemh({cases, "/asm_in.hex"}, case_asm_in);
    if ($isunknown(case_index[0]) || case_index[0] == 0 || case_index[0] > CMD_DEPTH || case_index[1] > ASM_IN_DEPTH) begin
      report_failure($sformatf("cannot read the first step of %s", cases));
      finish_run();
    end
    cmd_count = case_index[0];
    in_count = case_index[1];
    $display("start %s, step of %s: %0d command words, %0d link beats", start, cases, cmd_count, in_count);

    // power-up
    if (start == "unknown")
      #3.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    phase = "reset";
    repeat (2) @(posedge core_clk);
    core_checking = 1'b1;
    repeat (2) @(posedge fab_clk);
    fab_checking = 1'b1;
    repeat (RESET_CORE_EDGES) @(posedge core_clk);
    #0.21;
    core_rst_n = 1'b1;
    @(posedge fab_clk);
    #0.13;
    fab_rst_n = 1'b1;

    phase = "idle after reset";
    repeat (2) @(posedge core_clk);
    unit_checking = 1'b1;
    repeat (IDLE_CORE_EDGES) @(posedge core_clk);

    // the step, up to its forward sweep
    phase = "step";
    cmd_enable = 1'b1;
    in_enable = 1'b1;
    waited = 0;
    while ((cmd_sent < cmd_count || in_sent < in_count) && waited < LOAD_LIMIT_EDGES) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (cmd_sent < cmd_count || in_sent < in_count)
      report_failure($sformatf("the step did not load: %0d of %0d command words and %0d of %0d link beats taken",
                               cmd_sent, cmd_count, in_sent, in_count));
    else
      $display("step loaded in %0d core cycles", waited);
    repeat (MID_STEP_EDGES) @(posedge core_clk);

    // core reset in the middle of the step
    #0.17;
    core_rst_n = 1'b0;
    unit_checking = 1'b0;
    phase = "core reset in the step";
    repeat (STEP_RESET_EDGES) @(posedge core_clk);
    #0.23;
    core_rst_n = 1'b1;
    phase = "after the core reset";
    repeat (2) @(posedge core_clk);
    unit_checking = 1'b1;
    repeat (AFTER_RESET_EDGES) @(posedge core_clk);

    finish_run();
  end

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
