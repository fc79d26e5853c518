// Two-lane bench of bts: each STEP_DONE reports its own step only (review row E-8)
//
// The steps of tests/cases/lanes2 alternate networks with pipes in both lanes, with a planted bad
// pivot, and networks that leave one lane without pipes, which must report clear flags, location 0
// and the solve cycles of the same step run first.

`timescale 1ns/1ps

module lanes2_tb;

  localparam int LANES = 2;
  localparam int SCAN_CHAINS = 20;
  localparam int STEPS = 6;

  localparam int INDEX_DEPTH = 64;
  localparam int CMD_DEPTH = 256;
  localparam int ASM_IN_DEPTH = 1024;
  localparam int ASM_OUT_DEPTH = 256;
  localparam int STS_DEPTH = 64;

  localparam logic [3:0] KIND_STEP_DONE = 4'd1;
  localparam longint WATCHDOG_EDGES = 60000;
  localparam longint STEP_LIMIT = 8000;

  // the steps, as gen_lanes2.py writes them
  localparam int STEP_C0 = 0;
  localparam int STEP_B0 = 1;
  localparam int STEP_A = 2;
  localparam int STEP_B = 3;
  localparam int STEP_A2 = 4;
  localparam int STEP_C = 5;
  // pipe 5 cell 3 pivot 1 and pipe 1 cell 2 pivot 0: {pipe, cell, pivot, 1} of beat 1 [61:48]
  localparam logic [14:0] LOCATION_A = {1'b0, 4'd5, 7'd3, 2'd1, 1'b1};
  localparam logic [14:0] LOCATION_A2 = {1'b0, 4'd1, 7'd2, 2'd0, 1'b1};

  function automatic string step_name(input int step);
    case (step)
      STEP_C0: return "C0 (lane 1 alone)";
      STEP_B0: return "B0 (lane 0 alone)";
      STEP_A: return "A (both lanes, bad pivot in lane 1)";
      STEP_B: return "B (lane 0 alone, after A)";
      STEP_A2: return "A2 (both lanes, bad pivot in lane 0)";
      default: return "C (lane 1 alone, after A2)";
    endcase
  endfunction

  // DUT

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  logic cmd_in_valid = 1'b0;
  wire cmd_in_ready;
  logic [63:0] cmd_in_data = '0;
  wire sts_out_valid;
  logic sts_out_ready = 1'b1;
  wire [63:0] sts_out_data;

  logic asm_in_valid = 1'b0;
  wire asm_in_ready;
  logic [255:0] asm_in_data = '0;
  wire asm_out_valid;
  logic asm_out_ready = 1'b1;
  wire [95:0] asm_out_data;

  wire [SCAN_CHAINS-1:0] scan_out;

  bts #(.LANES(LANES), .SCAN_CHAINS(SCAN_CHAINS)) dut (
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // Verdict

  int passed = 0;
  int failed = 0;
  bit finished = 1'b0;

  task automatic check_failed(input string text);
    if (!finished) begin
      failed = failed + 1;
      if (failed <= 40)
        $display("[%t] ERROR %s", $time, text);
    end
  endtask

  task automatic check(input bit ok, input string text);
    if (ok) begin
      passed = passed + 1;
      $display("[%t] ok    %s", $time, text);
    end else begin
      check_failed(text);
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      if (failed > 40)
        $display("(%0d further errors not printed)", failed - 40);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed == 0 && passed > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end
  endtask

  // Clocks: core_clk 709 ps, fab_clk 1,000 ps starting 0.3 ns late

  initial begin
    forever begin
      #0.355;
      core_clk = 1'b1;
      #0.354;
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      fab_clk = 1'b1;
      #0.5;
      fab_clk = 1'b0;
      #0.5;
    end
  end

  // Case tables

  logic [31:0] case_index [0:INDEX_DEPTH-1];
  logic [63:0] case_cmd [0:CMD_DEPTH-1];
  logic [255:0] case_asm_in [0:ASM_IN_DEPTH-1];
  logic [95:0] case_asm_out [0:ASM_OUT_DEPTH-1];
  logic [63:0] case_sts [0:STS_DEPTH-1];

  int cmd_first [0:STEPS-1];
  int cmd_count [0:STEPS-1];
  int in_first [0:STEPS-1];
  int in_count [0:STEPS-1];
  int out_first [0:STEPS-1];
  int out_count [0:STEPS-1];
  int sts_first [0:STEPS-1];
  longint solve_edges [0:STEPS-1];

  string cases_root = "tests/cases/lanes2";

  task automatic load_case();
    int cmd_total;
    int in_total;
    int out_total;
    int sts_total;
    for (int i = 0; i < INDEX_DEPTH; i++)
      case_index[i] = 'x;
    $readmemh({cases_root, "/index.hex"}, case_index);
    $readmemh({cases_root, "/cmd.hex"}, case_cmd);
    $readmemh({cases_root, "/asm_in.hex"}, case_asm_in);
    $readmemh({cases_root, "/asm_out.hex"}, case_asm_out);
    $readmemh({cases_root, "/sts.hex"}, case_sts);
    cmd_total = 0;
    in_total = 0;
    out_total = 0;
    sts_total = 0;
    for (int step = 0; step < STEPS; step++) begin
      if ($isunknown(case_index[4 * step]) || case_index[4 * step] == 0 || case_index[4 * step + 3] != 2) begin
        check_failed($sformatf("%s/index.hex: step %0d missing or not one STEP_DONE", cases_root, step));
        finish_run();
      end
      cmd_first[step] = cmd_total;
      cmd_count[step] = case_index[4 * step];
      in_first[step] = in_total;
      in_count[step] = case_index[4 * step + 1];
      out_first[step] = out_total;
      out_count[step] = case_index[4 * step + 2];
      sts_first[step] = sts_total;
      cmd_total += cmd_count[step];
      in_total += in_count[step];
      out_total += out_count[step];
      sts_total += 2;
    end
    if (case_index[4 * STEPS] !== 32'd0) begin
      check_failed($sformatf("%s/index.hex: not %0d steps", cases_root, STEPS));
      finish_run();
    end
    $display("case %s: %0d steps, %0d cmd words, %0d asm_in beats, %0d asm_out beats", cases_root, STEPS, cmd_total,
             in_total, out_total);
  endtask

  // Drivers and monitors. The sequencer sets the ranges of the step being played; the clocked
  // blocks send, take and check.

  longint core_edge = 0;
  int cmd_next = 0;
  int cmd_end = 0;
  int in_next = 0;
  int in_end = 0;
  int out_next = 0;
  int out_end = 0;
  longint in_last_edge = 0;
  longint out_last_edge = 0;
  bit armed = 1'b0;

  always @(posedge core_clk) begin : core_side
    int position;
    core_edge <= core_edge + 1;

    position = in_next;
    if (asm_in_valid === 1'b1 && asm_in_ready === 1'b1) begin
      position = in_next + 1;
      in_last_edge <= core_edge + 1;
    end
    in_next <= position;
    if (position < in_end) begin
      asm_in_valid <= 1'b1;
      asm_in_data <= case_asm_in[position];
    end else begin
      asm_in_valid <= 1'b0;
    end

    if (asm_out_valid === 1'b1 && asm_out_ready === 1'b1) begin
      if (out_next >= out_end)
        check_failed($sformatf("unexpected asm_out beat %h", asm_out_data));
      else if (asm_out_data !== case_asm_out[out_next])
        check_failed($sformatf("asm_out beat %0d of the case: got %h, expected %h", out_next, asm_out_data,
                               case_asm_out[out_next]));
      else
        passed = passed + 1;
      out_next <= out_next + 1;
      out_last_edge <= core_edge + 1;
    end

    if (armed && core_rst_n && ($isunknown(asm_in_ready) || $isunknown(asm_out_valid)))
      check_failed("asm_in_ready or asm_out_valid is unknown");
  end

  int sts_beats = 0;
  logic [63:0] sts_beat0 = '0;
  logic [63:0] got_first [0:STEPS-1];
  logic [63:0] got_second [0:STEPS-1];

  always @(posedge fab_clk) begin : fab_side
    int position;
    position = cmd_next;
    if (cmd_in_valid === 1'b1 && cmd_in_ready === 1'b1)
      position = cmd_next + 1;
    cmd_next <= position;
    if (position < cmd_end) begin
      cmd_in_valid <= 1'b1;
      cmd_in_data <= case_cmd[position];
    end else begin
      cmd_in_valid <= 1'b0;
    end

    if (sts_out_valid === 1'b1 && sts_out_ready === 1'b1) begin
      if (sts_beats % 2 == 0) begin
        sts_beat0 <= sts_out_data;
      end else if (sts_beats / 2 >= STEPS) begin
        check_failed($sformatf("unexpected status packet %h %h", sts_beat0, sts_out_data));
      end else begin
        got_first[sts_beats / 2] <= sts_beat0;
        got_second[sts_beats / 2] <= sts_out_data;
      end
      sts_beats <= sts_beats + 1;
    end

    if (armed && fab_rst_n && ($isunknown(cmd_in_ready) || $isunknown(sts_out_valid)))
      check_failed("cmd_in_ready or sts_out_valid is unknown");
  end

  // Watchdog

  initial begin : watchdog
    wait (core_edge > WATCHDOG_EDGES);
    check_failed($sformatf("watchdog: run still going after %0d core cycles (%0d status beats, %0d asm_out beats, %0d asm_in beats, %0d command words taken)",
                           WATCHDOG_EDGES, sts_beats, out_next, in_next, cmd_next));
    finish_run();
  end

  // Status checks

  function automatic string hex15(input logic [14:0] value);
    return $sformatf("%04h", value);
  endfunction

  task automatic check_status(input int step);
    string what;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] expected_first;
    logic [63:0] expected_second;
    logic [15:0] cycles;
    bit is_clean_after;
    string earlier;
    what = {"step ", step_name(step)};
    first = got_first[step];
    second = got_second[step];
    expected_first = case_sts[sts_first[step]];
    expected_second = case_sts[sts_first[step] + 1];
    cycles = solve_edges[step] > 64'hFFFF ? 16'hFFFF : solve_edges[step][15:0];
    expected_second[47:32] = cycles;
    $display("[%t] %s: STEP_DONE %h %h, solve %0d cycles", $time, what, first, second, solve_edges[step]);

    // against the model, field by field
    check(first[63:56] == {4'hD, KIND_STEP_DONE} && first[15:0] == expected_first[15:0],
          $sformatf("%s: STEP_DONE kind and tag %h, expected %h", what, first[15:0], expected_first[15:0]));
    check(first[55:40] == expected_first[55:40] && first[37:16] == expected_first[37:16],
          $sformatf("%s: beat 0 [55:40] and [37:16] as the model's", what));
    check(first[39] == expected_first[39],
          $sformatf("%s: PIVOT is %0d, the model gives %0d", what, first[39], expected_first[39]));
    check(first[38] == expected_first[38],
          $sformatf("%s: NONFINITE is %0d, the model gives %0d", what, first[38], expected_first[38]));
    check(second[63:48] == expected_second[63:48],
          $sformatf("%s: beat 1 [63:48] (first bad pivot) is %04h, the model gives %04h", what, second[63:48],
                    expected_second[63:48]));
    check(second[47:32] == cycles,
          $sformatf("%s: solve cycles field is %0d, the bench counts t_out - t_in = %0d", what, second[47:32],
                    cycles));
    check(second[31:0] == expected_second[31:0], $sformatf("%s: beat 1 counters [31:0] as the model's", what));

    // from the interface chapter alone
    is_clean_after = step == STEP_B || step == STEP_C;
    if (step == STEP_B)
      earlier = "A";
    else
      earlier = "A2";
    if (is_clean_after) begin
      check(first[39] == 1'b0 && first[38] == 1'b0,
            $sformatf("%s: PIVOT %0d NONFINITE %0d, expected both clear (a step without a bad pivot after one with)",
                      what, first[39], first[38]));
      check(second[62:48] == 15'd0,
            $sformatf("%s: first bad pivot location %s, expected 0000 (its own step only; %s reported %s)", what,
                      hex15(second[62:48]), earlier,
                      hex15(got_second[step - 1][62:48])));
    end
    if (step == STEP_A || step == STEP_A2) begin
      check(first[39] == 1'b1 && second[62:48] == (step == STEP_A ? LOCATION_A : LOCATION_A2),
            $sformatf("%s: PIVOT %0d, location %s, expected PIVOT 1 and %s", what, first[39], hex15(second[62:48]),
                      hex15(step == STEP_A ? LOCATION_A : LOCATION_A2)));
    end
    if (step == STEP_B || step == STEP_C) begin
      check(solve_edges[step] == solve_edges[step == STEP_B ? STEP_B0 : STEP_C0],
            $sformatf("%s: solve %0d cycles, the same step %s took %0d", what, solve_edges[step],
                      step == STEP_B ? "B0" : "C0", solve_edges[step == STEP_B ? STEP_B0 : STEP_C0]));
    end
  endtask

  // Sequencer

  int sts_target = 0;

  task automatic wait_for(input string what, input int condition);
    longint deadline;
    deadline = core_edge + STEP_LIMIT;
    forever begin
      @(posedge core_clk);
      if ((condition == 0 && in_next >= in_end) || (condition == 1 && out_next >= out_end)
          || (condition == 2 && sts_beats >= sts_target))
        break;
      if (core_edge > deadline) begin
        check_failed($sformatf("%s: still waiting after %0d core cycles (%0d status beats, %0d of %0d asm_out beats, %0d of %0d asm_in beats)",
                               what, STEP_LIMIT, sts_beats, out_next, out_end, in_next, in_end));
        finish_run();
      end
    end
  endtask

  initial begin : sequencer
    string what;
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("cases=%s", cases_root));
    $display("lanes2_tb: bts LANES = %0d, cases %s", LANES, cases_root);
    load_case();

    // power-up: both resets low for ten core cycles
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    armed = 1'b1;
    repeat (7) @(posedge core_clk);
    @(posedge fab_clk);
    #0.2;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (20) @(posedge fab_clk);

    for (int step = 0; step < STEPS; step++) begin
      what = {"step ", step_name(step)};
      // the step's outputs are expected, its link beats offered and its commands sent
      out_end = out_first[step] + out_count[step];
      in_end = in_first[step] + in_count[step];
      sts_target = 2 * (step + 1);
      @(posedge fab_clk);
      cmd_end = cmd_first[step] + cmd_count[step];
      wait_for({what, ": asm_in"}, 0);
      wait_for({what, ": asm_out"}, 1);
      wait_for({what, ": STEP_DONE"}, 2);
      check(out_next == out_end, $sformatf("%s: %0d asm_out beats, the model gives %0d", what,
                                           out_next - out_first[step], out_count[step]));
      solve_edges[step] = out_last_edge - in_last_edge;
      check_status(step);
    end

    // nothing may follow
    repeat (300) @(posedge fab_clk);
    check(sts_beats == 2 * STEPS && out_next == out_end && in_next == in_end,
          $sformatf("no beat or packet beyond the case's (%0d status beats, %0d asm_out beats)", sts_beats, out_next));
    finish_run();
  end

endmodule
