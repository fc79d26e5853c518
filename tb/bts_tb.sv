// Self-checking top-level testbench of bts (runs and cases in tb/README.rst)

`timescale 1ns/1ps

module bts_tb;

  // parameters of the top as it is played, its defaults
  localparam int LANES = 1;
  localparam int SCAN_CHAINS = 20;

  localparam int INDEX_DEPTH = 1024;
  localparam int CMD_DEPTH = 4096;
  localparam int ASM_IN_DEPTH = 16384;
  localparam int ASM_OUT_DEPTH = 8192;
  localparam int STS_DEPTH = 1024;
  localparam int MAX_STEPS = INDEX_DEPTH / 4;

  localparam int CMD_QUEUE_DEPTH = 8192;
  localparam int IN_QUEUE_DEPTH = 32768;
  localparam int OUT_QUEUE_DEPTH = 16384;
  localparam int STATUS_QUEUE_DEPTH = 1024;

  localparam int SOLVE_LIMIT = 9000;
  localparam real FAB_PERIOD_NS = 1.0;

  // Port timing around resets and step starts, from the Resets section of the control chapter.
  // Edges are counted from the event, the first edge after it being edge 1.
  localparam int RESET_HOLD_EDGES = 2;
  localparam int CLOSE_MAX_EDGES = 3;
  localparam int CMD_OPEN_BOTH_MIN = 8;
  localparam int CMD_OPEN_BOTH_MAX = 11;
  localparam int CMD_OPEN_CORE_MIN = 4;
  localparam int CMD_OPEN_CORE_MAX = 6;
  // a core reset alone of under 4 core cycles, up to edge 9 for a pulse between two fabric edges
  localparam int CMD_OPEN_PULSE_MAX = 9;
  localparam int CMD_OPEN_FAB_MIN = 7;
  localparam int CMD_OPEN_FAB_MAX = 8;
  localparam int STS_AFTER_FAB_MIN = 14;
  localparam int STS_AFTER_FAB_MAX = 16;
  localparam int STS_AFTER_CMD_MIN = 7;
  localparam int STS_AFTER_CMD_MAX = 8;
  // A beat is taken 4*LANES+5 core edges after the parser takes STEP_START, and the word reaches
  // the parser 4 or 5 core edges after the fabric edge that took it (two synchronizer flops, the
  // reader's output register, the parser's own edge).
  localparam int LOAD_AFTER_START_MIN = 4 * LANES + 9;
  localparam int LOAD_AFTER_START_MAX = 4 * LANES + 10;

  // Command and status fields
  localparam logic [3:0] MARKER = 4'hD;
  localparam logic [3:0] OP_PIPE_TABLE = 4'd1;
  localparam logic [3:0] OP_LANE_MAP = 4'd2;
  localparam logic [3:0] OP_JUNCTION_MAP = 4'd3;
  localparam logic [3:0] OP_STEP_START = 4'd4;
  localparam logic [3:0] KIND_STEP_DONE = 4'd1;
  localparam logic [3:0] KIND_STEP_REFUSED = 4'd2;
  localparam logic [3:0] KIND_PACKET_ERROR = 4'd3;
  localparam logic [5:0] ERROR_NO_PIPE = 6'b010000;
  localparam logic [5:0] ERROR_BUSY = 6'b100000;

  localparam logic [31:0] INDEX_FILL = 32'hDEADBEEF;
  localparam logic [63:0] CMD_FILL = {2{32'hDEADBEEF}};
  localparam logic [255:0] ASM_IN_FILL = {8{32'hDEADBEEF}};
  localparam logic [95:0] ASM_OUT_FILL = {3{32'hDEADBEEF}};

  // DUT

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  logic cmd_in_valid = 1'b0;
  wire cmd_in_ready;
  logic [63:0] cmd_in_data = '0;
  wire sts_out_valid;
  logic sts_out_ready = 1'b0;
  wire [63:0] sts_out_data;

  logic asm_in_valid = 1'b0;
  wire asm_in_ready;
  logic [255:0] asm_in_data = '0;
  wire asm_out_valid;
  logic asm_out_ready = 1'b0;
  wire [95:0] asm_out_data;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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

  // Run options

  string test_name = "workload";
  string case_name = "workload";
  string cases_root = "tests/cases";
  int seed = 1;
  real core_period_ns = 0.709;
  real core_high_ns = 0.354;

  // Verdict

  int passed = 0;
  int failed = 0;
  int messages = 0;
  bit finished = 1'b0;
  bit abort_requested = 1'b0;
  string abort_reason = "";
  longint watchdog_edges = 200000;

  task automatic check_failed(input string text);
    if (!finished) begin
      failed = failed + 1;
      if (messages < 40)
        $display("[%t] ERROR %s", $time, text);
      messages = messages + 1;
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      if (messages > 40)
        $display("(%0d further errors not printed)", messages - 40);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed == 0 && passed > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end
  endtask

  // The calling process stops here and the process below ends the run.
  task automatic abort_run(input string text);
    abort_reason = text;
    abort_requested = 1'b1;
    forever
      @(posedge core_clk);
  endtask

  initial begin : run_ender
    wait (abort_requested);
    check_failed(abort_reason);
    finish_run();
  end

  task automatic check_range(input string what, input longint value, input int low, input int high);
    if (value < longint'(low) || value > longint'(high)) begin
      check_failed($sformatf("%s at edge %0d, expected %0d to %0d", what, value, low, high));
    end else begin
      $display("[%t] %s at edge %0d", $time, what, value);
      passed = passed + 1;
    end
  endtask

  // Clocks
  //
  // The time of the latest rising edge of each clock is kept in picoseconds, so that runs can place
  // an event between two given edges.

  localparam longint FAB_STEP_PS = longint'(FAB_PERIOD_NS * 1000.0);

  longint core_rise_ps = 0;
  longint core_step_ps = 709;
  longint fab_rise_ps = 0;

  // $realtime goes through a variable, because Verilator multiplies it as a whole number
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  // first rising edge of each clock after a time, no earlier than its latest edge
  function automatic longint core_after(input longint time_ps);
    return core_rise_ps + ((time_ps - core_rise_ps) / core_step_ps + 1) * core_step_ps;
  endfunction

  function automatic longint fab_after(input longint time_ps);
    return fab_rise_ps + ((time_ps - fab_rise_ps) / FAB_STEP_PS + 1) * FAB_STEP_PS;
  endfunction

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns < 0.1)
        core_period_ns = 0.709;
    end
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - core_high_ns);
      core_clk = 1'b1;
      if (core_rise_ps > 0)
        core_step_ps = now_ps() - core_rise_ps;
      core_rise_ps = now_ps();
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // The fabric clock starts 0.3 ns late so that its edges do not line up with core_clk at the start.
  initial begin
    #0.3;
    forever begin
      fab_clk = 1'b1;
      fab_rise_ps = now_ps();
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  // Case tables

  logic [31:0] case_index [0:INDEX_DEPTH-1];
  logic [63:0] case_cmd [0:CMD_DEPTH-1];
  logic [255:0] case_asm_in [0:ASM_IN_DEPTH-1];
  logic [95:0] case_asm_out [0:ASM_OUT_DEPTH-1];
  logic [63:0] case_sts [0:STS_DEPTH-1];

  int step_count = 0;
  int cmd_first [0:MAX_STEPS-1];
  int cmd_count [0:MAX_STEPS-1];
  int in_first [0:MAX_STEPS-1];
  int in_count [0:MAX_STEPS-1];
  int out_first [0:MAX_STEPS-1];
  int out_count [0:MAX_STEPS-1];
  int sts_first [0:MAX_STEPS-1];
  int sts_count [0:MAX_STEPS-1];
  bit config_sent_early [0:MAX_STEPS-1];
  bit inputs_sent_early [0:MAX_STEPS-1];
  int in_queue_start [0:MAX_STEPS-1];
  longint case_cycles = 0;

  // Generous core-cycle limit of one step: its load, the worst sweeps of three slots a row (144
  // cycles forward, 24 back), and the fixed junction phase.
  function automatic longint step_limit(input int step);
    return 64'd4000 + 2 * in_count[step] + 170 * out_count[step];
  endfunction

  // index.hex must cover each file exactly: the last word it covers is loaded and the next is not.
  function automatic string length_problem(input string file, input int total, input bit last_loaded,
                                           input bit next_loaded);
    if (total > 0 && !last_loaded)
      return $sformatf("%s has fewer words than index.hex covers (%0d)", file, total);
    if (next_loaded)
      return $sformatf("%s has more words than index.hex covers (%0d)", file, total);
    return "";
  endfunction

  task automatic load_case();
    string folder;
    string problem;
    int position;
    int cmd_total;
    int in_total;
    int out_total;
    int sts_total;

    folder = {cases_root, "/", case_name};
    for (int i = 0; i < INDEX_DEPTH; i++)
      case_index[i] = INDEX_FILL;
    for (int i = 0; i < CMD_DEPTH; i++)
      case_cmd[i] = CMD_FILL;
    for (int i = 0; i < ASM_IN_DEPTH; i++)
      case_asm_in[i] = ASM_IN_FILL;
    for (int i = 0; i < ASM_OUT_DEPTH; i++)
      case_asm_out[i] = ASM_OUT_FILL;
    for (int i = 0; i < STS_DEPTH; i++)
      case_sts[i] = CMD_FILL;

    $readmemh({folder, "/index.hex"}, case_index);
    $readmemh({folder, "/cmd.hex"}, case_cmd);
    $readmemh({folder, "/asm_in.hex"}, case_asm_in);
    $readmemh({folder, "/asm_out.hex"}, case_asm_out);
    $readmemh({folder, "/sts.hex"}, case_sts);
    if (case_index[0] === INDEX_FILL)
      abort_run($sformatf("%s/index.hex is missing or empty", folder));

    // running offsets of every step
    position = 0;
    cmd_total = 0;
    in_total = 0;
    out_total = 0;
    sts_total = 0;
    step_count = 0;
    while (position + 4 < INDEX_DEPTH && step_count < MAX_STEPS && case_index[position] !== 32'd0
           && case_index[position] !== INDEX_FILL) begin
      cmd_first[step_count] = cmd_total;
      cmd_count[step_count] = case_index[position];
      in_first[step_count] = in_total;
      in_count[step_count] = case_index[position + 1];
      out_first[step_count] = out_total;
      out_count[step_count] = case_index[position + 2];
      sts_first[step_count] = sts_total;
      sts_count[step_count] = case_index[position + 3];
      config_sent_early[step_count] = 1'b0;
      inputs_sent_early[step_count] = 1'b0;
      cmd_total += cmd_count[step_count];
      in_total += in_count[step_count];
      out_total += out_count[step_count];
      sts_total += sts_count[step_count];
      case_cycles += step_limit(step_count);
      step_count++;
      position += 4;
    end
    if (case_index[position] !== 32'd0)
      abort_run($sformatf("%s/index.hex does not end with 00000000", folder));
    if (cmd_total >= CMD_DEPTH || in_total >= ASM_IN_DEPTH || out_total >= ASM_OUT_DEPTH || sts_total >= STS_DEPTH)
      abort_run($sformatf("case %s is larger than the bench's tables", case_name));

    problem = {length_problem("cmd.hex", cmd_total, case_cmd[cmd_total - 1] !== CMD_FILL,
                              case_cmd[cmd_total] !== CMD_FILL),
               length_problem("asm_in.hex", in_total, in_total > 0 && case_asm_in[in_total - 1] !== ASM_IN_FILL,
                              case_asm_in[in_total] !== ASM_IN_FILL),
               length_problem("asm_out.hex", out_total, out_total > 0 && case_asm_out[out_total - 1] !== ASM_OUT_FILL,
                              case_asm_out[out_total] !== ASM_OUT_FILL),
               length_problem("sts.hex", sts_total, sts_total > 0 && case_sts[sts_total - 1] !== CMD_FILL,
                              case_sts[sts_total] !== CMD_FILL)};
    if (problem != "")
      abort_run({"case ", case_name, ": ", problem});
    passed = passed + 1;
    $display("case %s: %0d steps, %0d cmd words, %0d asm_in beats, %0d asm_out beats, %0d status words",
             case_name, step_count, cmd_total, in_total, out_total, sts_total);
    watchdog_edges = core_edge + 2 * case_cycles + 20000;
  endtask

  // Send and expect queues
  //
  // The sequencer only appends to these queues and waits, and the clocked drivers and monitors
  // below do the sending and checking. This keeps the verilated bench small, because every task
  // call of a process is expanded into that process. The monitors are the only writers of the
  // *_sent, *_taken and *_checked counters.

  logic [63:0] cmd_queue [0:CMD_QUEUE_DEPTH-1];
  int cmd_queued = 0;
  int cmd_sent = 0;
  int cmd_watch = -1;
  longint cmd_watch_edge = 0;
  longint cmd_watch_core_edges = 0;
  longint cmd_first_edge = 0;

  int in_queue [0:IN_QUEUE_DEPTH-1];
  int in_queued = 0;
  int in_sent = 0;
  longint in_last_edge = 0;
  int in_restart_request = 0;
  int in_restart_done = 0;
  int in_restart_position = 0;
  int in_watch = -1;
  longint in_watch_edge = 0;

  int out_queue [0:OUT_QUEUE_DEPTH-1];
  int out_queued = 0;
  int out_taken = 0;
  longint out_last_edge = 0;
  int out_hold_beat = -1;
  longint out_release_ps = 0;

  logic [63:0] status_first [0:STATUS_QUEUE_DEPTH-1];
  logic [63:0] status_second [0:STATUS_QUEUE_DEPTH-1];
  string status_label [0:STATUS_QUEUE_DEPTH-1];
  int status_group [0:STATUS_QUEUE_DEPTH-1];
  int status_queued = 0;
  int status_checked = 0;
  int status_beats = 0;
  logic [63:0] status_beat0 = '0;
  longint sts_watch_from = 0;
  longint sts_valid_edge = 0;

  // Back-pressure record
  //
  // The asm_out beats queued for one step form a group, and the core monitor counts the stalled
  // edges (asm_out_valid high, asm_out_ready low) of the group whose beat is on offer. Only a step's
  // own beats are offered between the edge that takes its STEP_START and its STEP_DONE, so a
  // STEP_DONE must carry STALLED exactly when its group has a stalled edge. out_stall_beat asks for
  // a single stalled edge on one queued beat.

  localparam int GROUP_DEPTH = 1024;

  int out_group [0:OUT_QUEUE_DEPTH-1];
  int group_stalls [0:GROUP_DEPTH-1];
  int groups_pushed = 0;
  int out_stall_beat = -1;
  int out_stall_done = -1;

  // Stalls and gaps
  //
  // Each stream draws from its own xorshift generator, seeded from +seed, so that a run repeats
  // in every simulator.

  bit stalls = 1'b0;
  bit sts_held = 1'b0;
  logic [31:0] random_cmd = 32'h1;
  logic [31:0] random_sts = 32'h2;
  logic [31:0] random_in = 32'h3;
  logic [31:0] random_out = 32'h4;
  int gap_cmd = 0;
  int gap_sts = 0;
  int gap_in = 0;
  int gap_out = 0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Mostly short and frequent stalls, and now and then a long one that fills the DUT's buffers
  function automatic int stall_length(input logic [31:0] value, input int percent);
    if (value[31:26] == 6'd0)
      return 12 + int'(value[4:0]);
    if (int'(value[15:8]) % 100 < percent)
      return 1 + int'(value[1:0]);
    return 0;
  endfunction

  // Core domain: assembly link driver and result monitor

  longint core_edge = 0;
  int core_release_edges = 0;
  int core_low_fab_edges = 0;
  bit checks_armed = 1'b0;

  always @(posedge core_clk) begin : core_side
    int position;
    int length;
    bit in_fire;
    bit out_fire;
    bit out_stalled;
    logic [31:0] value;
    logic [95:0] expected;

    core_edge <= core_edge + 1;
    if (!core_rst_n)
      core_release_edges <= 0;
    else if (core_release_edges < 1000)
      core_release_edges <= core_release_edges + 1;

    // assembly link in
    in_fire = asm_in_valid === 1'b1 && asm_in_ready === 1'b1;
    position = in_sent;
    if (in_fire) begin
      position = in_sent + 1;
      in_last_edge <= core_edge + 1;
      if (in_sent == in_watch)
        in_watch_edge <= core_edge + 1;
    end
    if (in_restart_request != in_restart_done) begin
      position = in_restart_position;
      in_restart_done <= in_restart_request;
      in_fire = 1'b1;
    end
    in_sent <= position;
    value = next_random(random_in);
    random_in <= value;
    length = stall_length(value, 25);
    if (asm_in_valid && !in_fire) begin
      asm_in_valid <= 1'b1;
    end else if (stalls && gap_in > 0) begin
      gap_in <= gap_in - 1;
      asm_in_valid <= 1'b0;
    end else if (stalls && length > 0) begin
      gap_in <= length - 1;
      asm_in_valid <= 1'b0;
    end else if (position < in_queued) begin
      asm_in_valid <= 1'b1;
      asm_in_data <= case_asm_in[in_queue[position]];
    end else begin
      asm_in_valid <= 1'b0;
    end

    // results out
    out_fire = asm_out_valid === 1'b1 && asm_out_ready === 1'b1;
    out_stalled = asm_out_valid === 1'b1 && asm_out_ready !== 1'b1;
    if (out_stalled && out_taken < out_queued)
      group_stalls[out_group[out_taken]] <= group_stalls[out_group[out_taken]] + 1;
    if (out_stalled && out_taken == out_stall_beat)
      out_stall_done <= out_stall_beat;
    if (out_fire) begin
      expected = case_asm_out[out_queue[out_taken]];
      if (out_taken >= out_queued)
        check_failed($sformatf("unexpected asm_out beat %h", asm_out_data));
      else if (asm_out_data !== expected)
        check_failed($sformatf("asm_out beat %0d: got %h, expected %h (case beat %0d)", out_taken, asm_out_data,
                               expected, out_queue[out_taken]));
      else
        passed = passed + 1;
      out_taken <= out_taken + 1;
      out_last_edge <= core_edge + 1;
    end
    value = next_random(random_out);
    random_out <= value;
    length = stall_length(value, 40);
    if (out_taken + (out_fire ? 1 : 0) == out_hold_beat) begin
      asm_out_ready <= now_ps() + core_step_ps >= out_release_ps;
    end else if (out_taken + (out_fire ? 1 : 0) == out_stall_beat && out_stall_done != out_stall_beat
                 && !(out_stalled && out_taken == out_stall_beat)) begin
      asm_out_ready <= 1'b0;
    end else if (!stalls) begin
      asm_out_ready <= 1'b1;
    end else if (gap_out > 0) begin
      gap_out <= gap_out - 1;
      asm_out_ready <= 1'b0;
    end else if (length > 0) begin
      gap_out <= length - 1;
      asm_out_ready <= 1'b0;
    end else begin
      asm_out_ready <= 1'b1;
    end

    // outputs must be known once the reset has acted
    if (checks_armed && core_rst_n && core_release_edges >= RESET_HOLD_EDGES) begin
      if ($isunknown(asm_in_ready) || $isunknown(asm_out_valid))
        check_failed("asm_in_ready or asm_out_valid is unknown");
      else if (asm_out_valid && $isunknown(asm_out_data))
        check_failed("asm_out_data is unknown while asm_out_valid is high");
    end
  end

  // Fabric domain: command driver and status checker

  longint fab_edge = 0;
  int fab_release_edges = 0;
  int fab_falls = 0;
  int fab_falls_seen = 0;

  always @(negedge fab_rst_n)
    fab_falls <= fab_falls + 1;

  // core_rst_n falls counted the same way, so that a pulse between two fabric edges is seen
  int core_falls = 0;
  int core_falls_seen = 0;

  always @(negedge core_rst_n)
    core_falls <= core_falls + 1;

  function automatic string field_name(input int field);
    case (field)
      0: return "marker";
      1: return "kind";
      2: return "beat count";
      3: return "core reset flag [47]";
      4: return "fabric reset flag [46]";
      5: return "error bits";
      6: return "PIVOT";
      7: return "NONFINITE";
      8: return "STALLED";
      9: return "beat 0 [36:16]";
      10: return "step tag";
      11: return "beat 1 [63:48]";
      12: return "solve cycles";
      13: return "dropped status packets";
      default: return "dropped partial packets";
    endcase
  endfunction

  // Field boundaries in {beat 1, beat 0}
  function automatic logic [127:0] field_mask(input int field);
    int high;
    int low;
    case (field)
      0: begin high = 63; low = 60; end
      1: begin high = 59; low = 56; end
      2: begin high = 55; low = 48; end
      3: begin high = 47; low = 47; end
      4: begin high = 46; low = 46; end
      5: begin high = 45; low = 40; end
      6: begin high = 39; low = 39; end
      7: begin high = 38; low = 38; end
      8: begin high = 37; low = 37; end
      9: begin high = 36; low = 16; end
      10: begin high = 15; low = 0; end
      11: begin high = 127; low = 112; end
      12: begin high = 111; low = 96; end
      13: begin high = 95; low = 80; end
      default: begin high = 79; low = 64; end
    endcase
    return ((128'd1 << (high - low + 1)) - 128'd1) << low;
  endfunction

  always @(posedge fab_clk) begin : fab_side
    int position;
    int length;
    bit cmd_fire;
    bit ok;
    logic [31:0] value;
    logic [127:0] got;
    logic [127:0] expected;
    logic [127:0] mask;
    longint solve_edges;
    int stall_edges;

    fab_edge <= fab_edge + 1;
    // a pulse that ended before this edge makes it the first edge of the release
    if (!fab_rst_n)
      fab_release_edges <= 0;
    else if (fab_falls != fab_falls_seen)
      fab_release_edges <= 1;
    else if (fab_release_edges < 1000)
      fab_release_edges <= fab_release_edges + 1;
    fab_falls_seen <= fab_falls;
    core_falls_seen <= core_falls;
    if (core_rst_n)
      core_low_fab_edges <= 0;
    else if (core_low_fab_edges < 1000)
      core_low_fab_edges <= core_low_fab_edges + 1;

    // command stream
    cmd_fire = cmd_in_valid === 1'b1 && cmd_in_ready === 1'b1;
    position = cmd_sent;
    if (cmd_fire) begin
      position = cmd_sent + 1;
      if (cmd_sent == cmd_watch) begin
        cmd_watch_edge <= fab_edge + 1;
        cmd_watch_core_edges <= core_edge;
      end
      if (cmd_sent == 0)
        cmd_first_edge <= fab_edge + 1;
    end
    cmd_sent <= position;
    value = next_random(random_cmd);
    random_cmd <= value;
    length = stall_length(value, 30);
    if (cmd_in_valid && !cmd_fire) begin
      cmd_in_valid <= 1'b1;
    end else if (stalls && gap_cmd > 0) begin
      gap_cmd <= gap_cmd - 1;
      cmd_in_valid <= 1'b0;
    end else if (stalls && length > 0) begin
      gap_cmd <= length - 1;
      cmd_in_valid <= 1'b0;
    end else if (position < cmd_queued) begin
      cmd_in_valid <= 1'b1;
      cmd_in_data <= cmd_queue[position];
    end else begin
      cmd_in_valid <= 1'b0;
    end

    // status stream: every packet against the next expected one, field by field
    if (sts_out_valid === 1'b1 && sts_valid_edge <= sts_watch_from)
      sts_valid_edge <= fab_edge + 1;
    if (sts_out_valid === 1'b1 && sts_out_ready === 1'b1) begin
      if (status_beats % 2 == 0) begin
        status_beat0 <= sts_out_data;
      end else if (status_checked >= status_queued) begin
        check_failed($sformatf("unexpected status packet %h %h", status_beat0, sts_out_data));
      end else begin
        got = {sts_out_data, status_beat0};
        expected = {status_second[status_checked], status_first[status_checked]};
        // the solve cycles of a STEP_DONE are the bench's own count, zero otherwise
        solve_edges = 0;
        if (expected[59:56] == KIND_STEP_DONE)
          solve_edges = out_last_edge - in_last_edge > 64'hFFFF ? 64'hFFFF : out_last_edge - in_last_edge;
        expected[111:96] = solve_edges[15:0];
        // STALLED of a STEP_DONE from the bench's own record, zero otherwise
        stall_edges = 0;
        if (expected[59:56] == KIND_STEP_DONE && status_group[status_checked] >= 0)
          stall_edges = group_stalls[status_group[status_checked]];
        expected[37] = stall_edges > 0;
        ok = 1'b1;
        for (int field = 0; field < 15; field++) begin
          mask = field_mask(field);
          if ((got & mask) !== (expected & mask)) begin
            check_failed($sformatf("%s: status %s is %0h, expected %0h", status_label[status_checked],
                                   field_name(field), (got & mask) >> $clog2(mask & -mask),
                                   (expected & mask) >> $clog2(mask & -mask)));
            ok = 1'b0;
          end
        end
        if (ok)
          passed = passed + 1;
        $display("[%t] status %s: %h %h", $time, status_label[status_checked], status_beat0, sts_out_data);
      end
      if (status_beats % 2 == 1)
        status_checked <= status_checked + 1;
      status_beats <= status_beats + 1;
    end
    value = next_random(random_sts);
    random_sts <= value;
    length = stall_length(value, 50);
    if (!stalls) begin
      sts_out_ready <= !sts_held;
    end else if (gap_sts > 0) begin
      gap_sts <= gap_sts - 1;
      sts_out_ready <= 1'b0;
    end else if (length > 0) begin
      gap_sts <= length - 1;
      sts_out_ready <= 1'b0;
    end else begin
      sts_out_ready <= 1'b1;
    end

    if (checks_armed && fab_rst_n && fab_release_edges >= RESET_HOLD_EDGES) begin
      if ($isunknown(cmd_in_ready) || $isunknown(sts_out_valid))
        check_failed("cmd_in_ready or sts_out_valid is unknown");
      else if (sts_out_valid && $isunknown(sts_out_data))
        check_failed("sts_out_data is unknown while sts_out_valid is high");
    end
  end

  // Output protocol
  //
  // A port is in reset while its pin is low and for RESET_HOLD_EDGES edges after it rises, the
  // synchronizer's release. A core reset closes cmd_in at once, so no word is taken at a fabric
  // edge while core_rst_n is low or at the first edge after it fell, however short the pulse. It
  // closes sts_out through the status FIFO clear, CLOSE_MAX_EDGES fabric edges after the pin
  // at the latest, and sts_out one edge later, since a status beat on offer is completed first.

  wire core_in_reset = !core_rst_n || core_release_edges < RESET_HOLD_EDGES;
  wire fab_in_reset = !fab_rst_n || fab_release_edges < RESET_HOLD_EDGES || fab_falls != fab_falls_seen;

  asm_out_held: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      asm_out_valid === 1'b1 && asm_out_ready !== 1'b1 |=> asm_out_valid === 1'b1 && $stable(asm_out_data))
    else check_failed("asm_out dropped valid or changed data while not ready");

  sts_out_held: assert property (@(posedge fab_clk) disable iff (!fab_rst_n)
      sts_out_valid === 1'b1 && sts_out_ready !== 1'b1 |=> sts_out_valid === 1'b1 && $stable(sts_out_data))
    else check_failed("sts_out dropped valid or changed data while not ready");

  core_quiet_in_reset: assert property (@(posedge core_clk)
      checks_armed && core_in_reset |-> asm_out_valid === 1'b0 && asm_in_ready === 1'b0)
    else check_failed("asm_out_valid or asm_in_ready high during core reset");

  fab_quiet_in_reset: assert property (@(posedge fab_clk)
      checks_armed && fab_in_reset |-> sts_out_valid === 1'b0 && cmd_in_ready === 1'b0)
    else check_failed("sts_out_valid or cmd_in_ready high during fabric reset");

  cmd_closed_in_core_reset: assert property (@(posedge fab_clk)
      checks_armed && (core_rst_n !== 1'b1 || core_falls != core_falls_seen) |-> cmd_in_ready === 1'b0)
    else check_failed("cmd_in_ready still high while the core is in reset");

  sts_closed_in_core_reset: assert property (@(posedge fab_clk)
      checks_armed && core_low_fab_edges >= CLOSE_MAX_EDGES + 1 |-> sts_out_valid === 1'b0)
    else check_failed("sts_out_valid still high while the core is in reset");

  // Watchdog

  initial begin : watchdog
    #1;
    forever begin
      @(posedge core_clk);
      if (core_edge > watchdog_edges && !abort_requested) begin
        abort_reason = $sformatf("watchdog: run still going after %0d core cycles", watchdog_edges);
        abort_requested = 1'b1;
      end
    end
  end

  // Waits, each with a limit so that a hung DUT names what it was waiting for

  localparam int UNTIL_STATUS = 0;
  localparam int UNTIL_OUTPUTS = 1;
  localparam int UNTIL_INPUTS = 2;
  localparam int UNTIL_COMMANDS = 3;
  localparam int UNTIL_STATUS_VALID = 4;

  function automatic bit waiting(input int condition, input int target);
    case (condition)
      UNTIL_STATUS: return status_checked < target;
      UNTIL_OUTPUTS: return out_taken < target;
      UNTIL_INPUTS: return in_sent < target;
      UNTIL_COMMANDS: return cmd_sent < target;
      default: return sts_valid_edge <= sts_watch_from;
    endcase
  endfunction

  task automatic wait_until(input int condition, input int target, input longint limit, input string what);
    longint deadline;
    deadline = core_edge + limit;
    while (waiting(condition, target) && core_edge <= deadline)
      @(posedge core_clk);
    if (waiting(condition, target))
      abort_run($sformatf("%s: still waiting after %0d core cycles (%0d of %0d status packets checked, %0d of %0d asm_out beats, %0d of %0d asm_in beats, %0d of %0d command words taken)",
                          what, limit, status_checked, status_queued, out_taken, out_queued, in_sent, in_queued, cmd_sent,
                          cmd_queued));
  endtask

  task automatic wait_core(input int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  task automatic wait_fab(input int edges);
    repeat (edges) @(posedge fab_clk);
  endtask

  // Queueing

  task automatic push_command(input logic [63:0] word);
    if (cmd_queued == CMD_QUEUE_DEPTH)
      abort_run("bench command queue is full");
    cmd_queue[cmd_queued] = word;
    cmd_queued = cmd_queued + 1;
  endtask

  // A step's commands, or its configuration packets alone (all but the final STEP_START)
  task automatic push_step_commands(input int step, input bit config_only);
    int last;
    last = cmd_first[step] + cmd_count[step] - (config_only ? 1 : 0);
    for (int i = cmd_first[step]; i < last; i++)
      push_command(case_cmd[i]);
  endtask

  task automatic push_step_inputs(input int step);
    if (in_queued + in_count[step] > IN_QUEUE_DEPTH)
      abort_run("bench asm_in queue is full");
    in_queue_start[step] = in_queued;
    for (int i = 0; i < in_count[step]; i++)
      in_queue[in_queued + i] = in_first[step] + i;
    in_queued = in_queued + in_count[step];
  endtask

  task automatic push_step_outputs(input int step);
    if (out_queued + out_count[step] > OUT_QUEUE_DEPTH)
      abort_run("bench asm_out queue is full");
    if (groups_pushed == GROUP_DEPTH)
      abort_run("bench back-pressure record is full");
    for (int i = 0; i < out_count[step]; i++) begin
      out_queue[out_queued + i] = out_first[step] + i;
      out_group[out_queued + i] = groups_pushed;
    end
    out_queued = out_queued + out_count[step];
    groups_pushed = groups_pushed + 1;
  endtask

  // A STEP_DONE belongs to the step whose outputs were queued last
  task automatic expect_status(input logic [63:0] first, input logic [63:0] second, input string what);
    if (status_queued == STATUS_QUEUE_DEPTH)
      abort_run("bench status queue is full");
    status_first[status_queued] = first;
    status_second[status_queued] = second;
    status_label[status_queued] = what;
    status_group[status_queued] = first[59:56] == KIND_STEP_DONE ? groups_pushed - 1 : -1;
    status_queued = status_queued + 1;
  endtask

  function automatic logic [63:0] header(input logic [3:0] opcode, input logic [7:0] payload, input logic [47:0] fields);
    return {MARKER, opcode, payload, fields};
  endfunction

  function automatic logic [63:0] status_word(input logic [3:0] kind, input logic [5:0] errors, input logic [15:0] tag);
    return {MARKER, kind, 8'd1, 2'b00, errors, 24'd0, tag};
  endfunction

  // The case's STEP_DONE of a step, with the reset flags and counters of a disturbed run
  task automatic expect_done(input int step, input bit core_flag, input bit fab_flag, input int dropped_status,
                             input int dropped_partial, input string what);
    logic [63:0] first;
    logic [63:0] second;
    first = '0;
    second = '0;
    for (int i = 0; i < sts_count[step]; i += 2)
      if (case_sts[sts_first[step] + i][59:56] == KIND_STEP_DONE) begin
        first = case_sts[sts_first[step] + i];
        second = case_sts[sts_first[step] + i + 1];
      end
    if (first[59:56] != KIND_STEP_DONE)
      abort_run($sformatf("%s: case step %0d has no STEP_DONE packet", what, step));
    first[47] = core_flag;
    first[46] = fab_flag;
    expect_status(first, {second[63:48], 16'd0, dropped_status[15:0], dropped_partial[15:0]}, what);
  endtask

  // A step's words are well formed when they are whole configuration packets followed by one
  // STEP_START. Only such words are sent ahead, because a partial or malformed packet sent during
  // the previous step would move that step's counters or add a PACKET_ERROR.
  function automatic bit well_formed_step(input int step);
    int i;
    int last;
    int payload;
    logic [63:0] word;
    i = cmd_first[step];
    last = cmd_first[step] + cmd_count[step] - 1;
    word = case_cmd[last];
    if (cmd_count[step] < 2 || word[63:48] != {MARKER, OP_STEP_START, 8'd0})
      return 1'b0;
    while (i < last) begin
      word = case_cmd[i];
      if (word[63:60] != MARKER)
        return 1'b0;
      case (word[59:56])
        OP_PIPE_TABLE: payload = 2;
        OP_LANE_MAP: payload = 1;
        OP_JUNCTION_MAP: payload = 2;
        default: return 1'b0;
      endcase
      if (int'(word[55:48]) != payload || i + payload >= last)
        return 1'b0;
      for (int k = 1; k <= payload; k++)
        if (case_cmd[i + k][63] != 1'b0)
          return 1'b0;
      i = i + payload + 1;
    end
    return 1'b1;
  endfunction

  // Steps

  longint last_solve_edges = 0;

  // Play one step of the case and wait for it to end. With send_next, the next step's
  // configuration packets follow this step's STEP_START, so they arrive while this step runs and
  // must only take effect at the next start, and the next step's link beats are offered at once,
  // so they must wait for its load window.
  task automatic play_step(input int step, input bit send_next);
    string what;
    longint limit;
    int inputs_end;
    what = $sformatf("step %0d", step);
    limit = step_limit(step);

    if (!inputs_sent_early[step])
      push_step_inputs(step);
    in_watch = in_queue_start[step];
    push_step_outputs(step);
    for (int i = 0; i < sts_count[step]; i += 2)
      expect_status(case_sts[sts_first[step] + i], case_sts[sts_first[step] + i + 1], what);
    if (config_sent_early[step])
      push_command(case_cmd[cmd_first[step] + cmd_count[step] - 1]);
    else
      push_step_commands(step, 1'b0);
    cmd_watch = cmd_queued - 1;
    inputs_end = in_queued;
    if (send_next && step + 1 < step_count && in_count[step] > 0) begin
      if (well_formed_step(step + 1)) begin
        push_step_commands(step + 1, 1'b1);
        config_sent_early[step + 1] = 1'b1;
      end
      push_step_inputs(step + 1);
      inputs_sent_early[step + 1] = 1'b1;
    end

    // the link opens a fixed time after STEP_START crosses, and the beats are already on offer
    wait_until(UNTIL_INPUTS, inputs_end, limit, what);
    if (in_count[step] > 0 && !stalls)
      check_range({what, ": first asm_in beat after STEP_START"}, in_watch_edge - cmd_watch_core_edges,
                  LOAD_AFTER_START_MIN, LOAD_AFTER_START_MAX);
    wait_until(UNTIL_STATUS, status_queued, limit, what);
    wait_until(UNTIL_OUTPUTS, out_queued, limit, what);
    if (in_count[step] > 0 && out_count[step] > 0) begin
      last_solve_edges = out_last_edge - in_last_edge;
      $display("[%t] %s: %0d asm_in beats, %0d asm_out beats, solve %0d cycles", $time, what, in_count[step],
               out_count[step], last_solve_edges);
    end
  endtask

  task automatic play_case(input bit send_next);
    longint first_solve_edges = 0;
    for (int step = 0; step < step_count; step++) begin
      play_step(step, send_next);
      if (step == 0)
        first_solve_edges = last_solve_edges;
      if (test_name == "workload" || test_name == "uneven") begin
        if (last_solve_edges < longint'(SOLVE_LIMIT))
          passed = passed + 1;
        else
          check_failed($sformatf("step %0d: solve took %0d cycles, limit %0d", step, last_solve_edges, SOLVE_LIMIT));
      end

      // Step 2 of small is step 0's pipe with a one-cell pipe beside it, which only fills slots
      // that pipe 0 leaves empty. Both sweeps keep their length, so the solve time must not change.
      if (test_name == "small" && step == 2) begin
        if (last_solve_edges == first_solve_edges)
          passed = passed + 1;
        else
          check_failed($sformatf("step 2: solve took %0d cycles, step 0 with the same slots took %0d",
                                 last_solve_edges, first_solve_edges));
      end
    end
  endtask

  // Resets

  longint power_up_release = 0;

  // Both resets are released together and the first command word is offered from the next edge,
  // so the time to cmd_in's first transfer is the figure for both resets.
  task automatic power_up();
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    wait_core(2);
    checks_armed = 1'b1;
    wait_core(8);
    @(posedge fab_clk);
    #0.2;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    power_up_release = fab_edge;
  endtask

  initial begin : power_up_check
    wait (power_up_release > 0 && cmd_sent > 0);
    @(posedge fab_clk);
    check_range("cmd_in first taken after power-up", cmd_first_edge - power_up_release, CMD_OPEN_BOTH_MIN,
                CMD_OPEN_BOTH_MAX);
  end

  // Offer a command word from the first fab edge after a reset release, the earliest a host can,
  // and count the edges condition cmd_in takes it.
  task automatic first_command(input logic [63:0] word, input longint release_edge, input int low, input int high,
                               input string what);
    cmd_watch = cmd_queued;
    push_command(word);
    wait_until(UNTIL_COMMANDS, cmd_queued, 2000, what);
    wait_fab(1);
    check_range(what, cmd_watch_edge - release_edge, low, high);
  endtask

  // Runs

  // Packets injected after the errors case: a stray payload beat and a cut pipe table, malformed
  // headers whose payloads would break the next step if taken, then a step on the kept
  // configuration during which a second STEP_START and an empty configuration arrive.
  task automatic run_errors();
    int good;
    play_case(1'b1);
    good = -1;
    for (int step = 0; step < step_count; step++)
      if (out_count[step] > 0)
        good = step;
    if (good < 0)
      abort_run("errors case has no good step");

    expect_status(status_word(KIND_PACKET_ERROR, 6'd0, 16'd0), 64'd2, "unknown opcode after a partial packet");
    push_command(64'd0);
    push_command(header(OP_PIPE_TABLE, 8'd2, 48'd0));
    push_command(64'd0);
    push_command(header(4'd9, 8'd0, 48'd0));
    expect_status(status_word(KIND_PACKET_ERROR, 6'd0, 16'd0), 64'd0, "lane map with two payload beats");
    push_command(header(OP_LANE_MAP, 8'd2, 48'd0));
    push_command(64'h0000_0000_00FF_FFFF);
    push_command(64'h0000_0000_00FF_FFFF);
    wait_until(UNTIL_STATUS, status_queued, 2000, "malformed packets");

    // a bad marker is a malformed header too, and the time to its status packet is fixed
    wait_fab(4);
    sts_watch_from = fab_edge;
    cmd_watch = cmd_queued;
    expect_status(status_word(KIND_PACKET_ERROR, 6'd0, 16'd0), 64'd0, "header marker E");
    push_command({4'hE, OP_STEP_START, 8'd0, 48'h0000_0000_0E00});
    wait_until(UNTIL_STATUS, status_queued, 2000, "header marker E");
    check_range("sts_out_valid after the header that makes a status packet", sts_valid_edge - cmd_watch_edge,
                STS_AFTER_CMD_MIN, STS_AFTER_CMD_MAX);

    // STEP_START alone: the configuration of the last good step must still be in place
    expect_status(status_word(KIND_STEP_REFUSED, ERROR_BUSY, 16'h0E02), 64'd0, "STEP_START during a step");
    push_step_inputs(good);
    push_step_outputs(good);
    expect_done(good, 1'b0, 1'b0, 0, 0, "repeated step");
    status_first[status_queued - 1][15:0] = 16'h0E01;
    push_command(header(OP_STEP_START, 8'd0, 48'h0000_0000_0E01));
    wait_until(UNTIL_INPUTS, in_queued, step_limit(good), "repeated step");
    push_command(header(OP_STEP_START, 8'd0, 48'h0000_0000_0E02));
    push_command(header(OP_PIPE_TABLE, 8'd2, 48'd0));
    push_command(64'd0);
    push_command(64'd0);
    push_command(header(OP_LANE_MAP, 8'd1, 48'd0));
    push_command(64'd0);
    wait_until(UNTIL_STATUS, status_queued, step_limit(good), "repeated step");

    // the empty configuration sent during that step applies now
    expect_status(status_word(KIND_STEP_REFUSED, ERROR_NO_PIPE, 16'h0E03), 64'd0, "empty configuration");
    push_command(header(OP_STEP_START, 8'd0, 48'h0000_0000_0E03));
    wait_until(UNTIL_STATUS, status_queued, 2000, "empty configuration");

    // Each burst is 24 words long, so the second fills the command FIFO half a pointer lap after
    // the first and the full test meets both values of the Gray pointer's upper bits.
    refused_burst(16'h0E10);
    refused_burst(16'h0E30);
  endtask

  // STEP_STARTs on the empty configuration while the host holds sts_out low. Four refusals fill
  // the status FIFO (a packet needs two free words, and the reader's output flop frees only one),
  // the fifth waits in the status sender, the sixth in the parser, the seventh word in the command
  // reader's output flop and eight more in the command FIFO, so cmd_in must stop after 15 words.
  // Every refusal must then come out with its own tag and in order.
  localparam int BURST_WORDS = 24;
  localparam int BURST_TAKEN = 15;

  task automatic refused_burst(input logic [15:0] first_tag);
    int taken_before;
    logic [15:0] tag;
    taken_before = cmd_sent;
    sts_held = 1'b1;
    for (int i = 0; i < BURST_WORDS; i++) begin
      tag = first_tag + 16'(i);
      expect_status(status_word(KIND_STEP_REFUSED, ERROR_NO_PIPE, tag), 64'd0,
                    $sformatf("STEP_START %h in a burst", tag));
      push_command(header(OP_STEP_START, 8'd0, {32'd0, tag}));
    end
    wait_fab(100);
    if (cmd_sent - taken_before != BURST_TAKEN)
      check_failed($sformatf("burst from %h: cmd_in took %0d words while sts_out was held, expected %0d", first_tag,
                             cmd_sent - taken_before, BURST_TAKEN));
    else
      passed = passed + 1;
    sts_held = 1'b0;
    wait_until(UNTIL_STATUS, status_queued, 4000, $sformatf("burst from %h", first_tag));
  endtask

  // core_rst_n alone while step 1 loads, with command words in flight. Step 1 is then sent again
  // from the start, since the reset clears the configuration, and step 2 follows as in the case.
  task automatic run_core_reset();
    longint release_edge;
    int taken_before;
    if (step_count < 3 || in_count[1] == 0)
      abort_run("resets case needs three good steps");
    play_step(0, 1'b0);

    push_step_inputs(1);
    push_step_commands(1, 1'b0);
    wait_until(UNTIL_INPUTS, in_queue_start[1] + in_count[1] / 2, step_limit(1), "step 1 before the core reset");

    // two words of a pipe table, still in the command FIFO when the reset hits
    push_command(header(OP_PIPE_TABLE, 8'd2, 48'd0));
    push_command(64'd0);
    wait_until(UNTIL_COMMANDS, cmd_queued, 2000, "words before the core reset");
    #0.13;
    core_rst_n = 1'b0;
    $display("[%t] core reset asserted with %0d asm_in beats taken", $time, in_sent);

    // the link keeps offering step 1's next beat through the reset, then starts over
    wait_core(3);
    taken_before = in_sent;
    wait_core(20);
    if (in_sent != taken_before)
      check_failed("asm_in beats taken during the core reset");
    else
      passed = passed + 1;
    in_restart_position = in_queued;
    in_restart_request = in_restart_request + 1;
    push_step_inputs(1);
    push_step_outputs(1);
    expect_done(1, 1'b1, 1'b0, 0, 0, "step 1 after the core reset");
    wait_core(2);

    @(posedge fab_clk);
    #0.21;
    core_rst_n = 1'b1;
    release_edge = fab_edge;
    in_watch = in_restart_position;
    first_command(case_cmd[cmd_first[1]], release_edge, CMD_OPEN_CORE_MIN, CMD_OPEN_CORE_MAX,
                  "cmd_in first taken after the core reset");
    for (int i = cmd_first[1] + 1; i < cmd_first[1] + cmd_count[1]; i++)
      push_command(case_cmd[i]);
    cmd_watch = cmd_queued - 1;
    wait_until(UNTIL_STATUS, status_queued, step_limit(1), "step 1 after the core reset");
    check_range("step 1 after the core reset: first asm_in beat after STEP_START", in_watch_edge - cmd_watch_core_edges,
                LOAD_AFTER_START_MIN, LOAD_AFTER_START_MAX);

    play_step(2, 1'b0);
    junction_core_reset(2);
    core_pulse_stream();
  endtask

  // A core reset pulse of 400 ps, between two fabric edges, while the host offers STEP_STARTs one
  // an edge. The pulse clears the configuration, so every STEP_START must be refused with its own
  // tag, the first carrying [47]. No word may be taken from the pulse until the parser is out of
  // reset and the command FIFO clear has completed, and none that is taken may be lost.
  localparam int PULSE_WORDS = 12;

  task automatic core_pulse_stream();
    longint release_edge;
    logic [15:0] tag;
    wait_fab(10);
    @(posedge fab_clk);
    #0.1;
    cmd_watch = cmd_queued;
    for (int i = 0; i < PULSE_WORDS; i++) begin
      tag = 16'h0D00 + 16'(i);
      expect_status(status_word(KIND_STEP_REFUSED, ERROR_NO_PIPE, tag) | (i == 0 ? 64'h0000_8000_0000_0000 : 64'd0), 64'd0,
                    $sformatf("STEP_START %h streamed through a short core reset", tag));
      push_command(header(OP_STEP_START, 8'd0, {32'd0, tag}));
    end
    // the first word is on offer from the next edge and can be taken at the one after
    @(posedge fab_clk);
    #0.1;
    core_rst_n = 1'b0;
    #0.4;
    core_rst_n = 1'b1;
    release_edge = fab_edge;
    $display("[%t] core reset pulse of 0.4 ns between two fabric edges", $time);
    wait_until(UNTIL_STATUS, status_queued, 4000, "STEP_STARTs streamed through a short core reset");
    check_range("cmd_in first taken after a core reset pulse between two fabric edges", cmd_watch_edge - release_edge,
                CMD_OPEN_CORE_MIN, CMD_OPEN_PULSE_MAX);
  endtask

  // The step again on its kept configuration, with core_rst_n alone while the lane's Schur results
  // are written back into the junction store. The edge was found with the present RTL, in the
  // middle of the second pipe's write-back. The step must leave nothing behind, and the step sent
  // again from the start must give the case's results.
  localparam int SCHUR_RESET_EDGES = 2555;

  task automatic junction_core_reset(input int step);
    string what;
    what = $sformatf("step %0d after a core reset in its junction phase", step);
    push_step_inputs(step);
    push_command(header(OP_STEP_START, 8'd0, 48'h0000_0000_0C01));
    wait_until(UNTIL_INPUTS, in_queued, step_limit(step), what);
    while (core_edge < in_last_edge + SCHUR_RESET_EDGES)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    $display("[%t] core reset asserted %0d core edges after the last asm_in beat", $time, core_edge - in_last_edge);
    wait_core(6);
    @(posedge fab_clk);
    #0.37;
    core_rst_n = 1'b1;

    push_step_inputs(step);
    push_step_outputs(step);
    expect_done(step, 1'b1, 1'b0, 0, 0, what);
    push_step_commands(step, 1'b0);
    wait_until(UNTIL_STATUS, status_queued, step_limit(step), what);
    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(step), what);
  endtask

  // fab_rst_n alone in mid-packet while step 1 runs, held until step 1 has ended so that its status
  // packet is dropped. After the release a malformed header is offered at once, then a lone header
  // that step 2's first packet cuts short. Two short pulses then test when the status FIFO reopens.
  task automatic run_fab_reset();
    longint release_edge;
    if (step_count < 3 || in_count[1] == 0)
      abort_run("resets case needs three good steps");
    play_step(0, 1'b0);

    push_step_inputs(1);
    push_step_outputs(1);
    push_step_commands(1, 1'b0);
    wait_until(UNTIL_INPUTS, in_queued, step_limit(1), "step 1 load");

    // header and first payload beat of a pipe table that clears every pipe
    push_command(header(OP_PIPE_TABLE, 8'd2, 48'd0));
    push_command(64'd0);
    wait_until(UNTIL_COMMANDS, cmd_queued, 2000, "words before the fabric reset");
    wait_fab(10);
    #0.17;
    fab_rst_n = 1'b0;
    $display("[%t] fabric reset asserted in mid-packet", $time);

    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(1), "step 1 during the fabric reset");
    $display("[%t] step 1 during the fabric reset: solve %0d cycles", $time, out_last_edge - in_last_edge);
    wait_core(300);

    // the PACKET_ERROR of the malformed header carries the reset flag and both counters
    expect_status(status_word(KIND_PACKET_ERROR, 6'd0, 16'd0) | 64'h0000_4000_0000_0000, 64'h0000_0000_0001_0001,
                  "malformed header after the fabric reset");
    @(posedge core_clk);
    #0.23;
    fab_rst_n = 1'b1;
    release_edge = fab_edge;
    sts_watch_from = fab_edge;
    first_command(header(4'd0, 8'd0, 48'd0), release_edge, CMD_OPEN_FAB_MIN, CMD_OPEN_FAB_MAX,
                  "cmd_in first taken after the fabric reset");
    wait_until(UNTIL_STATUS_VALID, 0, 2000, "PACKET_ERROR after the fabric reset");
    check_range("sts_out_valid after the fabric reset", sts_valid_edge - release_edge, STS_AFTER_FAB_MIN,
                STS_AFTER_FAB_MAX);

    push_command(header(OP_LANE_MAP, 8'd1, 48'd0));
    push_step_inputs(2);
    push_step_outputs(2);
    expect_done(2, 1'b0, 1'b0, 0, 1, "step 2 after a partial packet");
    push_step_commands(2, 1'b0);
    wait_until(UNTIL_STATUS, status_queued, step_limit(2), "step 2 after a partial packet");
    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(2), "step 2 after a partial packet");

    short_fab_reset(2, 1'b0, 16'h0F10);
    short_fab_reset(2, 1'b1, 16'h0F20);
  endtask

  // A fabric reset pulse between two fabric edges, while a step waits for its last asm_out beat.
  // The pulse is placed so that the core writes beat 0 of a BUSY refusal at edge C, where it closes
  // the status FIFO, and that word is the first since the FIFO was cleared. The FIFO must still wait
  // for its write pointer to be cleared and reopen at edge R of the interface chapter. The last
  // beat is let go so that the STEP_DONE is produced at R-1, and must be dropped, or at R, and must
  // be sent. A malformed header afterwards reads the flag and the counters.
  localparam longint EDGE_MARGIN_PS = 40;

  function automatic bit apart_from_core(input longint time_ps);
    longint next;
    next = core_after(time_ps);
    return next - time_ps > EDGE_MARGIN_PS && time_ps - (next - core_step_ps) > EDGE_MARGIN_PS;
  endfunction

  task automatic short_fab_reset(input int step, input bit at_reopen, input logic [15:0] tag);
    string what;
    longint take_ps;
    longint first_core_ps;
    longint pulse_ps;
    longint close_ps;
    longint clear_end_ps;
    longint reopen_ps;
    longint produce_ps;
    longint take_edge;
    int tries;
    bit placed;

    what = $sformatf("short fabric reset, STEP_DONE at %s", at_reopen ? "R" : "R-1");

    // an ordinary fabric reset first, so that the status FIFO is cleared and nothing is written
    @(posedge fab_clk);
    #0.2;
    fab_rst_n = 1'b0;
    wait_fab(3);
    #0.2;
    fab_rst_n = 1'b1;
    wait_fab(20);

    // step again on the kept configuration, with its last beat held
    push_step_inputs(step);
    push_step_outputs(step);
    if (at_reopen) begin
      expect_done(step, 1'b0, 1'b1, 1, 0, what);
      status_first[status_queued - 1][15:0] = tag;
      expect_status(status_word(KIND_PACKET_ERROR, 6'd0, 16'd0), 64'd0, {what, ", next packet"});
    end else begin
      expect_status(status_word(KIND_PACKET_ERROR, 6'd0, 16'd0) | 64'h0000_4000_0000_0000, 64'h0000_0000_0002_0000,
                    {what, ", next packet"});
    end
    out_hold_beat = out_queued - 1;
    out_release_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    push_command(header(OP_STEP_START, 8'd0, {32'd0, tag}));
    wait_until(UNTIL_OUTPUTS, out_queued - 1, step_limit(step), what);
    wait_core(10);

    // Fabric edge t takes the BUSY STEP_START, which the parser takes at core edge s4 (the fourth
    // after t) and the core writes at s6. The pulse ends before fabric edge t+3, so C is s6 when t+3
    // falls between s4 and s5. The reader samples the pointer that holds only that word when a
    // fabric edge falls between s6 and s7, so only such phases test the wait for the cleared pointer.
    placed = 1'b0;
    tries = 0;
    while (!placed) begin
      if (tries == 1000)
        abort_run({what, ": no clock phase places the pulse"});
      tries++;
      @(posedge fab_clk);
      #0.1;
      take_edge = fab_edge + 2;
      take_ps = fab_rise_ps + 2 * FAB_STEP_PS;
      first_core_ps = core_after(take_ps);
      pulse_ps = take_ps + 2 * FAB_STEP_PS + 200;
      close_ps = first_core_ps + 5 * core_step_ps;
      clear_end_ps = fab_after(close_ps + core_step_ps) + 2 * FAB_STEP_PS;
      placed = take_ps + 3 * FAB_STEP_PS > first_core_ps + 3 * core_step_ps
               && take_ps + 3 * FAB_STEP_PS < first_core_ps + 4 * core_step_ps
               && fab_after(close_ps) < close_ps + core_step_ps;
      for (longint edge_ps = take_ps; edge_ps <= clear_end_ps; edge_ps += FAB_STEP_PS)
        placed &= apart_from_core(edge_ps);
    end
    cmd_watch = cmd_queued;
    push_command(header(OP_STEP_START, 8'd0, {32'd0, tag + 16'd1}));

    // E is the later of the third fabric edge after C+1 and the third after the pulse, R the second
    // core edge after E
    if (clear_end_ps < fab_after(pulse_ps + 500) + 2 * FAB_STEP_PS)
      clear_end_ps = fab_after(pulse_ps + 500) + 2 * FAB_STEP_PS;
    reopen_ps = core_after(clear_end_ps) + core_step_ps;
    produce_ps = at_reopen ? reopen_ps : reopen_ps - core_step_ps;
    out_release_ps = produce_ps - 2 * core_step_ps;

    #((pulse_ps - now_ps()) / 1000.0);
    fab_rst_n = 1'b0;
    #0.5;
    fab_rst_n = 1'b1;
    $display("[%t] %s: t at %0d ps, C at %0d ps, E at %0d ps, R at %0d ps", $time, what, take_ps, close_ps,
             clear_end_ps, reopen_ps);

    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(step), what);
    out_hold_beat = -1;
    if (cmd_watch_edge != take_edge)
      check_failed($sformatf("%s: the BUSY STEP_START was taken at fabric edge %0d, not %0d", what, cmd_watch_edge,
                             take_edge));
    wait_fab(40);
    push_command(header(4'd0, 8'd0, 48'd0));
    wait_until(UNTIL_STATUS, status_queued, 2000, what);
  endtask

  // First bad pivot across resets and a held status port. Step 0 is played, then started again on
  // its kept configuration and cut by core_rst_n alone halfway through its solve, when its bad pivot
  // has been met. Steps 1 and 2 must then report only their own pivots, step 3 runs through a
  // fabric reset alone, and step 4's STEP_DONE waits in the status FIFO while step 5 runs.
  task automatic run_pivot_resets();
    longint cut_edges;
    int checked_before;
    if (step_count < 6 || in_count[0] == 0)
      abort_run("pivot_resets case needs six good steps");
    play_step(0, 1'b0);
    cut_edges = last_solve_edges / 2;

    // core reset in mid-step
    push_step_inputs(0);
    push_command(case_cmd[cmd_first[0] + cmd_count[0] - 1]);
    wait_until(UNTIL_INPUTS, in_queued, step_limit(0), "step 0 before the core reset");
    while (core_edge < in_last_edge + cut_edges)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    $display("[%t] core reset asserted %0d core edges after the last asm_in beat", $time, core_edge - in_last_edge);
    wait_core(6);
    @(posedge fab_clk);
    #0.37;
    core_rst_n = 1'b1;

    push_step_inputs(1);
    push_step_outputs(1);
    expect_done(1, 1'b1, 1'b0, 0, 0, "step 1 after a core reset in mid-step");
    push_step_commands(1, 1'b0);
    wait_until(UNTIL_STATUS, status_queued, step_limit(1), "step 1 after a core reset in mid-step");
    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(1), "step 1 after a core reset in mid-step");
    play_step(2, 1'b0);

    // fabric reset alone while step 3 solves, long before its STEP_DONE
    push_step_inputs(3);
    push_step_outputs(3);
    expect_done(3, 1'b0, 1'b1, 0, 0, "step 3 through a fabric reset");
    push_step_commands(3, 1'b0);
    wait_until(UNTIL_INPUTS, in_queued, step_limit(3), "step 3 load");
    wait_core(100);
    @(posedge fab_clk);
    #0.2;
    fab_rst_n = 1'b0;
    $display("[%t] fabric reset asserted %0d core edges after the last asm_in beat", $time, core_edge - in_last_edge);
    wait_fab(3);
    #0.2;
    fab_rst_n = 1'b1;
    wait_until(UNTIL_STATUS, status_queued, step_limit(3), "step 3 through a fabric reset");
    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(3), "step 3 through a fabric reset");

    // step 4's STEP_DONE held in the status FIFO while step 5 starts and ends
    checked_before = status_checked;
    sts_held = 1'b1;
    for (int step = 4; step <= 5; step++) begin
      push_step_inputs(step);
      push_step_outputs(step);
      for (int i = 0; i < sts_count[step]; i += 2)
        expect_status(case_sts[sts_first[step] + i], case_sts[sts_first[step] + i + 1],
                      $sformatf("step %0d behind a held status port", step));
      push_step_commands(step, 1'b0);
      wait_until(UNTIL_OUTPUTS, out_queued, step_limit(step), $sformatf("step %0d behind a held status port", step));
      wait_core(100);
      if (sts_out_valid === 1'b1 && status_beats == 2 * status_checked && status_checked == checked_before)
        passed = passed + 1;
      else
        check_failed($sformatf("step %0d: no status packet waiting behind the held port", step));
    end
    sts_held = 1'b0;
    wait_until(UNTIL_STATUS, status_queued, 4000, "steps 4 and 5 after the status port is released");
  endtask

  // STALLED on the resets case, after the core reset run. Step 0 runs without back-pressure, step 1 with exactly one stalled
  // edge in mid-step, and a malformed header and step 2 follow with the flag still set inside the
  // block. Step 2 is then repeated with one stalled edge on its first beat and on its last. A core
  // reset alone then hits step 2 again while a beat is held, and a lone STEP_START offered from the
  // first fabric edge of the release is refused, since the reset cleared the configuration. Step 2
  // sent whole after it has no back-pressure.
  task automatic run_stall_flag();
    int hold;
    longint release_edge;
    if (step_count < 3 || out_count[1] < 3 || out_count[2] < 3)
      abort_run("resets case needs three good steps");
    watchdog_edges = core_edge + 6 * case_cycles + 20000;

    // The core reset part before has sent the reset flags of power-up, so step 0 reports none.
    push_step_inputs(0);
    push_step_outputs(0);
    expect_done(0, 1'b0, 1'b0, 0, 0, "step 0");
    push_step_commands(0, 1'b0);
    wait_until(UNTIL_STATUS, status_queued, step_limit(0), "step 0");
    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(0), "step 0");
    check_stall_edges(0, "step 0 without back-pressure");
    out_stall_beat = out_queued + out_count[1] / 2;
    play_step(1, 1'b0);
    check_stall_edges(1, "step 1 with one stalled edge in mid-step");

    expect_status(status_word(KIND_PACKET_ERROR, 6'd0, 16'd0), 64'd0, "malformed header after a stalled step");
    push_command(header(4'd0, 8'd0, 48'd0));
    wait_until(UNTIL_STATUS, status_queued, 2000, "malformed header after a stalled step");
    play_step(2, 1'b0);
    check_stall_edges(0, "step 2 without back-pressure");

    repeat_step(2, 16'h0C21, 0, "step 2 with one stalled edge on its first beat");
    repeat_step(2, 16'h0C22, out_count[2] - 1, "step 2 with one stalled edge on its last beat");
    out_stall_beat = -1;

    // core reset while a beat is held
    hold = out_queued + out_count[2] / 2;
    out_hold_beat = hold;
    out_release_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    push_step_inputs(2);
    push_step_outputs(2);
    push_command(header(OP_STEP_START, 8'd0, 48'h0000_0000_0C23));
    wait_until(UNTIL_OUTPUTS, hold, step_limit(2), "step 2 up to the held beat");
    while (asm_out_valid !== 1'b1)
      @(posedge core_clk);
    wait_core(4);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    $display("[%t] core reset asserted with beat %0d of step 2 held, %0d stalled edges", $time, out_count[2] / 2,
             group_stalls[groups_pushed - 1]);
    if (group_stalls[groups_pushed - 1] > 0)
      passed = passed + 1;
    else
      check_failed("no stall recorded before the core reset");
    wait_core(6);
    out_hold_beat = -1;
    out_queued = out_taken;
    @(posedge fab_clk);
    #0.21;
    core_rst_n = 1'b1;
    release_edge = fab_edge;

    expect_status(status_word(KIND_STEP_REFUSED, ERROR_NO_PIPE, 16'h0C24) | 64'h0000_8000_0000_0000, 64'd0,
                  "STEP_START at once after the core reset");
    first_command(header(OP_STEP_START, 8'd0, 48'h0000_0000_0C24), release_edge, CMD_OPEN_CORE_MIN,
                  CMD_OPEN_CORE_MAX, "cmd_in first taken after the core reset");
    push_step_inputs(2);
    push_step_outputs(2);
    expect_done(2, 1'b0, 1'b0, 0, 0, "step 2 after the core reset");
    push_step_commands(2, 1'b0);
    wait_until(UNTIL_STATUS, status_queued, step_limit(2), "step 2 after the core reset");
    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(2), "step 2 after the core reset");
    check_stall_edges(0, "step 2 after the core reset");
  endtask

  // The step again on its kept configuration, with one stalled edge on the beat at offset
  task automatic repeat_step(input int step, input logic [15:0] tag, input int offset, input string what);
    out_stall_beat = out_queued + offset;
    push_step_inputs(step);
    push_step_outputs(step);
    expect_done(step, 1'b0, 1'b0, 0, 0, what);
    status_first[status_queued - 1][15:0] = tag;
    push_command(header(OP_STEP_START, 8'd0, {32'd0, tag}));
    wait_until(UNTIL_STATUS, status_queued, step_limit(step), what);
    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(step), what);
    check_stall_edges(1, what);
  endtask

  // The run's own back-pressure, so that the flag is seen both ways
  task automatic check_stall_edges(input int count, input string what);
    int edges;
    edges = group_stalls[groups_pushed - 1];
    if (edges == count) begin
      $display("[%t] %s: %0d stalled edges", $time, what, edges);
      passed = passed + 1;
    end else begin
      check_failed($sformatf("%s: %0d stalled edges, expected %0d", what, edges, count));
    end
  endtask

  // Sequencer

  initial begin : sequencer
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_root));
    random_cmd = 32'h9E3779B9 ^ seed;
    random_sts = 32'h7F4A7C15 ^ (seed * 3);
    random_in = 32'h94D049BB ^ (seed * 5);
    random_out = 32'hBF58476D ^ (seed * 7);
    stalls = test_name == "stalls";
    case (test_name)
      "stalls": case_name = "junctions";
      "core_reset", "fab_reset": case_name = "resets";
      default: case_name = test_name;
    endcase
    $display("bts_tb: test %s, case %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, case_name, seed,
             core_period_ns, FAB_PERIOD_NS);

    power_up();
    case (test_name)
      "workload", "uneven", "junctions", "errors": load_case();
      "special", "small", "irregular", "stalls", "core_reset", "fab_reset": load_case();
      "pivots", "pivot_resets": load_case();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    case (test_name)
      "errors": run_errors();
      "core_reset": begin
        run_core_reset();
        run_stall_flag();
      end
      "fab_reset": run_fab_reset();
      "pivot_resets": run_pivot_resets();
      "workload", "uneven", "junctions", "pivots": play_case(1'b1);
      default: play_case(1'b0);
    endcase

    if (test_name == "workload")
      $display("FIGURE solve_cycles %0d", last_solve_edges);

    // nothing may follow the last expected beat or packet
    wait_fab(200);
    if (status_beats != 2 * status_checked || status_checked != status_queued)
      check_failed($sformatf("%0d status beats seen, %0d packets expected", status_beats, status_queued));
    if (in_sent != in_queued)
      check_failed($sformatf("DUT left %0d asm_in beats untaken", in_queued - in_sent));
    finish_run();
  end

endmodule
