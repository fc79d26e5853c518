// Port-level testbench of bts: short core resets, close STEP_STARTs, the fabric reset flag, clock ratios,
// reset pairs

`timescale 1ns/1ps

module bts_ports_tb;

  localparam int SCAN_CHAINS = 20;
  localparam longint FAB_RATED_PS = 1000;

  // cmd_in after a core reset alone, in fabric edges from the rise of the pin. The specification
  // gives 4 to 6, and 4 to 8 for a pulse of under 4 core cycles. A pulse that falls and rises
  // between two fabric edges can take until edge 9, because the FIFO clear runs from the fall
  // (up to 8.8 ns at the rated clocks) and the count from the rise, so we allow 9 there.
  localparam int CMD_OPEN_MIN = 4;
  localparam int CMD_OPEN_MAX = 6;
  localparam int CMD_OPEN_SHORT_MAX = 8;
  localparam int CMD_OPEN_PULSE_MAX = 9;
  localparam int SHORT_CORE_CYCLES = 4;

  localparam int STS_AFTER_CMD_MIN = 7;
  localparam int STS_AFTER_CMD_MAX = 8;
  localparam int LOAD_AFTER_START_MIN = 13;
  localparam int LOAD_AFTER_START_MAX = 14;

  // The network of start_spacing: pipes of 10, 8, 6 and 4 cells in lane 0, pipe k from junction k
  // to junction k+1, so every pipe has an outlet junction.
  localparam logic [63:0] PIPE_CELLS = 64'h0000_0000_0406_080A;
  localparam logic [63:0] PIPE_ENDS = 64'h0000_0000_008D_A448;
  localparam int CELLS = 28;
  localparam int CELL_BEATS = 4 * CELLS;
  localparam int JUNCTION_BEATS = 12;
  localparam int STEP_BEATS = CELL_BEATS + JUNCTION_BEATS + 2 * 4;

  localparam logic [63:0] HEADER_PIPE_TABLE = 64'hD102_0000_0000_0000;
  localparam logic [63:0] HEADER_LANE_MAP = 64'hD201_0000_0000_0000;
  localparam logic [63:0] HEADER_JUNCTION_MAP = 64'hD302_0000_0000_0000;
  localparam logic [63:0] HEADER_STEP_START = 64'hD400_0000_0000_0000;

  localparam logic [63:0] ERROR_BOTH_FLAGS = 64'hD301_C000_0000_0000;
  localparam logic [63:0] ERROR_CORE_FLAG = 64'hD301_8000_0000_0000;
  localparam logic [63:0] REFUSED_BUSY = 64'hD201_2000_0000_0000;
  localparam logic [63:0] STEP_DONE = 64'hD101_0000_0000_0000;

  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] FOUR = 32'h4080_0000;
  localparam logic [31:0] MINUS_HALF = 32'hBF00_0000;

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

  // Verdict

  string test_name = "";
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

  task automatic check_range(input string what, input longint value, input int low, input int high);
    if (value < longint'(low) || value > longint'(high))
      check_failed($sformatf("%s at edge %0d, expected %0d to %0d", what, value, low, high));
    else
      passed = passed + 1;
  endtask

  // Clocks
  //
  // The latest rising edge of each clock is kept in picoseconds, so that a reset pin can be moved
  // to a chosen phase and kept clear of both clocks' edges. A new period is written to the next_ps
  // variable and taken up at the clock's next rising edge, so a change never makes a short pulse.

  real core_period_ns = 0.709;
  longint core_rated_ps = 709;
  longint core_rise_ps = 0;
  longint core_step_ps = 709;
  longint core_next_ps = 709;
  longint fab_rise_ps = 0;
  longint fab_step_ps = FAB_RATED_PS;
  longint fab_next_ps = FAB_RATED_PS;

  // $realtime goes through a variable, because Verilator multiplies it as a whole number
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns < 0.1)
        core_period_ns = 0.709;
    end
    core_rated_ps = longint'(core_period_ns * 1000.0);
    core_step_ps = core_rated_ps;
    core_next_ps = core_rated_ps;
    forever begin
      #(real'(core_step_ps - core_step_ps / 2) / 1000.0);
      core_clk = 1'b1;
      core_rise_ps = now_ps();
      core_step_ps = core_next_ps;
      #(real'(core_step_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // The fabric clock starts 0.3 ns late so that its edges do not line up with core_clk
  initial begin
    #0.3;
    forever begin
      fab_clk = 1'b1;
      fab_rise_ps = now_ps();
      fab_step_ps = fab_next_ps;
      #(real'(fab_step_ps / 2) / 1000.0);
      fab_clk = 1'b0;
      #(real'(fab_step_ps - fab_step_ps / 2) / 1000.0);
    end
  end

  // distance from a time to the nearest rising edge of either clock
  function automatic longint edge_distance(input longint time_ps);
    longint fab_phase;
    longint core_phase;
    longint nearest;
    fab_phase = (time_ps - fab_rise_ps) % fab_step_ps;
    core_phase = (time_ps - core_rise_ps) % core_step_ps;
    nearest = fab_phase < fab_step_ps - fab_phase ? fab_phase : fab_step_ps - fab_phase;
    if (core_phase < nearest)
      nearest = core_phase;
    if (core_step_ps - core_phase < nearest)
      nearest = core_step_ps - core_phase;
    return nearest;
  endfunction

  function automatic longint clear_of_edges(input longint time_ps);
    longint moved;
    moved = time_ps;
    while (edge_distance(moved) < 5)
      moved = moved + 7;
    return moved;
  endfunction

  // Seeded generator, the same in every simulator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int draw(input int low, input int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + int'(random_state % (high - low + 1));
  endfunction

  // Command words
  //
  // The sequencer queues words, each with the number of idle fabric edges that must pass after
  // the previous word is taken before it is offered. With stream_on the host instead sends the
  // configuration packets of the network back to back, and it finishes the packet it is in when
  // stream_on falls.

  localparam int CMD_DEPTH = 16384;

  logic [63:0] cmd_queue [0:CMD_DEPTH-1];
  int cmd_gap [0:CMD_DEPTH-1];
  longint cmd_taken_edge [0:CMD_DEPTH-1];
  longint cmd_taken_core [0:CMD_DEPTH-1];
  longint cmd_taken_ps [0:CMD_DEPTH-1];
  int cmd_queued = 0;
  int cmd_sent = 0;
  int cmd_idle = 0;
  bit offer_from_stream = 1'b0;
  bit stream_on = 1'b0;
  int stream_position = 0;

  // STEP_STARTs one an edge, each with the next tag, while tag_words_left is above zero. Every
  // one taken is logged with its tag and time in a ring of TAG_LOG entries.
  localparam int TAG_LOG = 4096;

  bit offer_from_tags = 1'b0;
  int tag_words_left = 0;
  logic [15:0] tag_next = 16'd1;
  int tags_taken = 0;
  logic [15:0] tag_taken [0:TAG_LOG-1];
  longint tag_taken_ps [0:TAG_LOG-1];

  function automatic logic [63:0] stream_word(input int position);
    case (position % 8)
      0: return HEADER_PIPE_TABLE;
      1: return PIPE_CELLS;
      2: return 64'd0;
      3: return HEADER_LANE_MAP;
      4: return 64'd0;
      5: return HEADER_JUNCTION_MAP;
      6: return PIPE_ENDS;
      default: return 64'd0;
    endcase
  endfunction

  task automatic push_command(input logic [63:0] word, input int gap);
    if (cmd_queued == CMD_DEPTH) begin
      check_failed("bench command queue is full");
      finish_run();
    end
    cmd_queue[cmd_queued] = word;
    cmd_gap[cmd_queued] = gap;
    cmd_queued = cmd_queued + 1;
  endtask

  // Status packets, as they leave sts_out
  //
  // Beats are paired by bit 63, which is set in beat 0 alone. A core reset can cut a packet after
  // beat 0, and such a packet is kept with sts_cut_at set, since Verilator has no unknown value.

  localparam int STS_DEPTH = 32768;

  logic [63:0] sts_beat0 [0:STS_DEPTH-1];
  logic [63:0] sts_beat1 [0:STS_DEPTH-1];
  longint sts_edge [0:STS_DEPTH-1];
  longint sts_ps [0:STS_DEPTH-1];
  bit sts_cut_at [0:STS_DEPTH-1];
  int sts_beats = 0;
  int sts_packets = 0;
  int sts_fill = 0;
  bit sts_pending = 1'b0;
  int sts_cut = 0;

  // Core reset windows, seen from cmd_in
  //
  // A window opens when core_rst_n falls and closes at the first transfer after the pin rises.
  // Edges are counted from the rise, the first fabric edge after it being edge 1. While the window
  // is open the host must keep a beat on offer, so that the first transfer is the edge at which
  // cmd_in_ready came back.

  bit window_checks = 1'b0;
  int window_limit = CMD_OPEN_SHORT_MAX;
  int core_falls = 0;
  int core_falls_seen = 0;
  bit window_open = 1'b0;
  int window_edges = 0;
  int window_last = 0;
  bit seeking_header = 1'b0;
  int stray_payload = 0;
  int windows_closed = 0;

  always @(negedge core_rst_n)
    core_falls = core_falls + 1;

  // Fabric domain

  longint fab_edge = 0;
  longint core_edge = 0;

  always @(posedge fab_clk) begin : fab_side
    bit fire;
    bit stream_next;
    int position;
    longint edge_number;

    edge_number = fab_edge + 1;
    fab_edge <= edge_number;

    fire = cmd_in_valid === 1'b1 && cmd_in_ready === 1'b1;

    // reset windows
    if (core_falls != core_falls_seen) begin
      core_falls_seen = core_falls;
      window_open = window_checks;
      window_edges = 0;
      seeking_header = 1'b1;
      stray_payload = 0;
    end
    if (window_open) begin
      if (!core_rst_n) begin
        if (fire)
          check_failed($sformatf("cmd_in took %h while core_rst_n is low", cmd_in_data));
        else
          passed = passed + 1;
      end else begin
        window_edges = window_edges + 1;
        if (cmd_in_valid !== 1'b1)
          check_failed($sformatf("host offers no command word at edge %0d after core_rst_n rose", window_edges));
        if (fire) begin
          check_range("cmd_in first taken after core_rst_n rose", window_edges, CMD_OPEN_MIN, window_limit);
          window_open = 1'b0;
          window_last = window_edges;
          windows_closed = windows_closed + 1;
        end else if (window_edges >= window_limit) begin
          check_failed($sformatf("cmd_in_ready still low at edge %0d after core_rst_n rose", window_edges));
          window_open = 1'b0;
          window_last = window_edges;
          windows_closed = windows_closed + 1;
        end
      end
    end
    if (fire && seeking_header) begin
      if (cmd_in_data[63])
        seeking_header = 1'b0;
      else
        stray_payload = stray_payload + 1;
    end

    // command driver
    position = cmd_sent;
    stream_next = stream_on || (stream_position % 8 != 0);
    if (fire) begin
      cmd_idle = 0;
      if (offer_from_stream) begin
        stream_position = stream_position + 1;
        stream_next = stream_on || (stream_position % 8 != 0);
      end else if (offer_from_tags) begin
        tag_taken[tags_taken % TAG_LOG] = cmd_in_data[15:0];
        tag_taken_ps[tags_taken % TAG_LOG] = now_ps();
        tags_taken = tags_taken + 1;
        tag_words_left = tag_words_left - 1;
      end else begin
        cmd_taken_edge[cmd_sent] <= edge_number;
        cmd_taken_core[cmd_sent] <= core_edge;
        cmd_taken_ps[cmd_sent] <= now_ps();
        position = cmd_sent + 1;
      end
    end
    cmd_sent <= position;
    if (cmd_in_valid === 1'b1 && !fire) begin
      cmd_in_valid <= 1'b1;
    end else if (stream_next) begin
      cmd_in_valid <= 1'b1;
      cmd_in_data <= stream_word(stream_position);
      offer_from_stream = 1'b1;
      offer_from_tags = 1'b0;
    end else if (tag_words_left > 0) begin
      cmd_in_valid <= 1'b1;
      cmd_in_data <= HEADER_STEP_START | 64'(tag_next);
      tag_next = tag_next == 16'hFFFF ? 16'd1 : tag_next + 16'd1;
      offer_from_stream = 1'b0;
      offer_from_tags = 1'b1;
    end else if (position < cmd_queued && cmd_idle >= cmd_gap[position]) begin
      cmd_in_valid <= 1'b1;
      cmd_in_data <= cmd_queue[position];
      offer_from_stream = 1'b0;
      offer_from_tags = 1'b0;
    end else begin
      if (position < cmd_queued)
        cmd_idle = cmd_idle + 1;
      cmd_in_valid <= 1'b0;
    end

    // status packets
    if (sts_out_valid === 1'b1 && sts_out_ready === 1'b1) begin
      if ($isunknown(sts_out_data))
        check_failed($sformatf("sts_out_data %h has unknown bits", sts_out_data));
      if (sts_out_data[63] === 1'b1) begin
        if (sts_pending) begin
          sts_beat1[sts_fill] <= 'x;
          sts_cut_at[sts_fill] <= 1'b1;
          sts_fill = sts_fill + 1;
          sts_cut <= sts_cut + 1;
        end
        if (sts_fill == STS_DEPTH) begin
          check_failed("bench status record is full");
          sts_pending = 1'b0;
        end else begin
          sts_beat0[sts_fill] <= sts_out_data;
          sts_edge[sts_fill] <= edge_number;
          sts_ps[sts_fill] <= now_ps();
          sts_cut_at[sts_fill] <= 1'b0;
          sts_pending = 1'b1;
        end
      end else if (sts_pending) begin
        sts_beat1[sts_fill] <= sts_out_data;
        sts_fill = sts_fill + 1;
        sts_pending = 1'b0;
      end else begin
        check_failed($sformatf("status beat %h without a beat 0", sts_out_data));
      end
      sts_packets <= sts_fill;
      sts_beats <= sts_beats + 1;
    end
  end

  // Reset watch of clock_ratios and reset_pairs
  //
  // At every fabric edge cmd_in_ready must be low while either reset pin is low and at the first
  // edge after core_rst_n falls. After the later pin rises it must stay low until the parser has
  // left reset, which is the second core edge after core_rst_n rises, and must be high again
  // within open_bound_ps. The watch ends at the first edge where it is high.

  bit ratio_checks = 1'b0;
  longint open_bound_ps = 0;
  longint core_pin_fall_ps = 0;
  longint core_pin_rise_ps = 0;
  longint fab_pin_rise_ps = 0;
  longint parser_release_ps = 0;
  bit after_fall = 1'b0;
  bit open_wait = 1'b0;
  bit open_late = 1'b0;
  int open_edges = 0;
  longint open_ps = 0;
  int open_last_edges = 0;

  always @(negedge core_rst_n) begin
    core_pin_fall_ps = now_ps();
    after_fall = 1'b1;
  end

  always @(posedge core_rst_n) begin
    longint first_edge;
    core_pin_rise_ps = now_ps();
    first_edge = core_rise_ps + core_step_ps * ((core_pin_rise_ps - core_rise_ps) / core_step_ps + 1);
    parser_release_ps = first_edge + core_step_ps;
    open_wait = 1'b1;
    open_late = 1'b0;
    open_edges = 0;
  end

  always @(posedge fab_rst_n) begin
    fab_pin_rise_ps = now_ps();
    open_wait = 1'b1;
    open_late = 1'b0;
    open_edges = 0;
  end

  always @(posedge fab_clk) begin : reset_watch
    longint time_ps;
    longint reference;
    if (!ratio_checks) begin
      after_fall = 1'b0;
      open_wait = 1'b0;
    end else begin
      time_ps = now_ps();
      if (core_rst_n !== 1'b1 || fab_rst_n !== 1'b1 || after_fall) begin
        if (cmd_in_ready !== 1'b0)
          check_failed($sformatf("cmd_in_ready %b with core_rst_n %b, fab_rst_n %b, %0d ps after core_rst_n fell",
                                 cmd_in_ready, core_rst_n, fab_rst_n, time_ps - core_pin_fall_ps));
        else
          passed = passed + 1;
      end
      after_fall = 1'b0;
      if (open_wait && core_rst_n === 1'b1 && fab_rst_n === 1'b1) begin
        reference = core_pin_rise_ps > fab_pin_rise_ps ? core_pin_rise_ps : fab_pin_rise_ps;
        open_edges = open_edges + 1;
        if (cmd_in_ready === 1'b1) begin
          if (time_ps <= parser_release_ps)
            check_failed($sformatf("cmd_in_ready high %0d ps after core_rst_n rose, before core edge 2 at %0d ps",
                                   time_ps - core_pin_rise_ps, parser_release_ps - core_pin_rise_ps));
          else if (!open_late)
            passed = passed + 1;
          open_wait = 1'b0;
          open_ps = time_ps - reference;
          open_last_edges = open_edges;
        end else if (time_ps - reference > open_bound_ps && !open_late) begin
          check_failed($sformatf("cmd_in_ready still low %0d ps after the reset pin rose, bound %0d ps",
                                 time_ps - reference, open_bound_ps));
          open_late = 1'b1;
        end
      end
    end
  end

  // Core domain: records in, results out

  int in_offered = 0;
  int in_taken = 0;
  int in_step_base = 0;
  longint in_first_edge = 0;
  longint in_last_edge = 0;
  int out_taken = 0;
  longint out_last_edge = 0;

  // Finite records with a dominant diagonal: A = C = -I and B = 4I in every cell, d = 1, K = 4I
  // and r = 1 at every junction, G = -I/2. Only the shape of the step is checked here.
  function automatic logic [255:0] record_beat(input int beat);
    logic [31:0] values [0:7];
    logic [255:0] word;
    int value;
    for (int k = 0; k < 8; k++)
      values[k] = 32'd0;
    if (beat < CELL_BEATS) begin
      for (int k = 0; k < 8; k++) begin
        value = 8 * (beat % 4) + k;
        if (value == 0 || value == 4 || value == 8 || value == 18 || value == 22 || value == 26)
          values[k] = MINUS_ONE;
        else if (value == 9 || value == 13 || value == 17)
          values[k] = FOUR;
        else if (value >= 27 && value <= 29)
          values[k] = ONE;
      end
    end else if (beat < CELL_BEATS + JUNCTION_BEATS) begin
      values[0] = FOUR;
      if ((beat - CELL_BEATS) % 2 == 0) begin
        values[4] = FOUR;
      end else begin
        values[1] = ONE;
        values[2] = ONE;
        values[3] = ONE;
      end
    end else begin
      values[0] = MINUS_HALF;
      if ((beat - CELL_BEATS - JUNCTION_BEATS) % 2 == 0)
        values[4] = MINUS_HALF;
    end
    for (int k = 0; k < 8; k++)
      word[32*k +: 32] = values[k];
    return word;
  endfunction

  always @(posedge core_clk) begin : core_side
    bit in_fire;
    int position;
    longint edge_number;

    edge_number = core_edge + 1;
    core_edge <= edge_number;

    in_fire = asm_in_valid === 1'b1 && asm_in_ready === 1'b1;
    position = in_taken;
    if (in_fire) begin
      if (in_taken == in_step_base)
        in_first_edge <= edge_number;
      in_last_edge <= edge_number;
      position = in_taken + 1;
    end
    in_taken <= position;
    // beats withdrawn by the recovery are dropped only during its reset
    if (asm_in_valid === 1'b1 && !in_fire && core_rst_n) begin
      asm_in_valid <= 1'b1;
    end else if (position < in_offered) begin
      asm_in_valid <= 1'b1;
      asm_in_data <= record_beat((position - in_step_base) % STEP_BEATS);
    end else begin
      asm_in_valid <= 1'b0;
    end

    if (asm_out_valid === 1'b1 && asm_out_ready === 1'b1) begin
      if ($isunknown(asm_out_data))
        check_failed($sformatf("asm_out_data %h has unknown bits", asm_out_data));
      out_taken <= out_taken + 1;
      out_last_edge <= edge_number;
    end
  end

  // Watchdog

  longint watchdog_ns = 20000;

  initial begin : watchdog
    #1;
    while ($realtime < real'(watchdog_ns))
      #100;
    check_failed($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
    finish_run();
  end

  // Waits

  task automatic wait_fab(input int edges);
    repeat (edges) @(posedge fab_clk);
  endtask

  task automatic wait_commands(input string what);
    longint deadline;
    deadline = fab_edge + 2000;
    while ((cmd_sent < cmd_queued || cmd_in_valid === 1'b1) && fab_edge < deadline)
      @(posedge fab_clk);
    if (cmd_sent < cmd_queued || cmd_in_valid === 1'b1) begin
      check_failed($sformatf("%s: cmd_in took %0d of %0d words", what, cmd_sent, cmd_queued));
      finish_run();
    end
  endtask

  task automatic wait_packets(input int first, input int count, input longint limit, input string what,
                              output bit arrived);
    longint deadline;
    deadline = fab_edge + limit;
    while (sts_packets < first + count && fab_edge < deadline)
      @(posedge fab_clk);
    arrived = sts_packets >= first + count;
    if (!arrived) begin
      check_failed($sformatf("%s: %0d of %0d status packets after %0d fabric edges", what, sts_packets - first,
                             count, limit));
      for (int i = first; i < sts_packets; i++)
        $display("[%t] %s: status %h %h", $time, what, sts_beat0[i], sts_beat1[i]);
    end
  endtask

  int packets_checked = 0;

  task automatic check_packet(input int index, input logic [63:0] beat0, input logic [63:0] beat1,
                              input string what);
    packets_checked = packets_checked + 1;
    if (sts_beat0[index] !== beat0 || sts_beat1[index] !== beat1)
      check_failed($sformatf("%s: status %h %h, expected %h %h", what, sts_beat0[index], sts_beat1[index], beat0,
                             beat1));
    else
      passed = passed + 1;
    $display("[%t] %s: status %h %h", $time, what, sts_beat0[index], sts_beat1[index]);
  endtask

  // A malformed header and its PACKET_ERROR. With timed set, the host is idle and the status FIFO
  // open, so sts_out_valid must follow the take within the specification's edges.
  task automatic malformed_header(input logic [63:0] word, input logic [63:0] beat0, input logic [63:0] beat1,
                                  input bit timed, input string what);
    int index;
    int packet;
    bit arrived;
    index = cmd_queued;
    packet = sts_packets;
    push_command(word, 0);
    wait_commands(what);
    wait_packets(packet, 1, 200, what, arrived);
    if (!arrived)
      finish_run();
    check_packet(packet, beat0, beat1, what);
    if (timed)
      check_range({what, ": sts_out_valid after the header is taken"}, sts_edge[packet] - cmd_taken_edge[index],
                  STS_AFTER_CMD_MIN, STS_AFTER_CMD_MAX);
  endtask

  // Both resets, with any asm_in beats on offer withdrawn while the core is in reset
  task automatic both_resets();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    in_offered = in_taken;
    @(posedge fab_clk);
    #0.37;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait_fab(40);
  endtask

  // After a failed case, so that the next one starts clean. The malformed header takes the reset
  // flags, and every packet so far counts as seen.
  task automatic recover(input string what);
    int packet;
    bit arrived;
    $display("[%t] %s: both resets before the next case", $time, what);
    @(posedge fab_clk);
    #0.37;
    both_resets();
    packet = sts_packets;
    push_command(64'hD500_0000_0000_0000, 0);
    wait_commands(what);
    wait_packets(packet, 1, 200, what, arrived);
    if (!arrived)
      finish_run();
    packets_checked = sts_packets;
  endtask

  task automatic power_up();
    #0.1;
    both_resets();
    if (cmd_in_ready !== 1'b1 || sts_out_valid !== 1'b0 || asm_in_ready !== 1'b0 || asm_out_valid !== 1'b0)
      check_failed($sformatf("after power-up: cmd_in_ready %b sts_out_valid %b asm_in_ready %b asm_out_valid %b",
                             cmd_in_ready, sts_out_valid, asm_in_ready, asm_out_valid));
    malformed_header(64'hD500_0000_0000_0000, ERROR_BOTH_FLAGS, 64'd0, 1'b0, "unknown opcode after power-up");
  endtask

  // A core reset pulse, falling fall_ps after a fabric edge and low for length_ps, with both
  // moved off the clock edges. cmd_in_ready must fall with the pin.
  task automatic core_pulse(input int fall_ps, input int length_ps);
    longint edge_at;
    longint fall_at;
    longint rise_at;
    @(posedge fab_clk);
    edge_at = now_ps();
    fall_at = edge_at + fall_ps;
    while (edge_distance(fall_at) < 5)
      fall_at = fall_at + 7;
    rise_at = fall_at + length_ps;
    while (edge_distance(rise_at) < 5)
      rise_at = rise_at + 7;
    if ((fall_at - edge_at) / fab_step_ps == (rise_at - edge_at) / fab_step_ps)
      window_limit = CMD_OPEN_PULSE_MAX;
    else if (rise_at - fall_at < SHORT_CORE_CYCLES * core_step_ps)
      window_limit = CMD_OPEN_SHORT_MAX;
    else
      window_limit = CMD_OPEN_MAX;
    #(real'(fall_at - now_ps()) / 1000.0);
    core_rst_n = 1'b0;
    #0.002;
    if (cmd_in_ready !== 1'b0)
      check_failed("cmd_in_ready still high 2 ps after core_rst_n fell");
    #(real'(rise_at - now_ps()) / 1000.0);
    core_rst_n = 1'b1;
  endtask

  // Runs

  // Core reset pulses while the host streams configuration packets: first pulses that fall and
  // rise between two fabric edges, then pulses of up to six core cycles. Every pulse starts once
  // cmd_in has opened again and a few more words have gone through.
  localparam int SHORT_PULSES = 48;
  localparam int LONG_PULSES = 40;

  task automatic run_short_core_resets();
    int fall_ps;
    int length_ps;
    int closed;
    int short_fewest = 99;
    int short_most = 0;
    int long_fewest = 99;
    int long_most = 0;
    int expected_stray;

    stream_on = 1'b1;
    wait_fab(20);
    window_checks = 1'b1;
    for (int i = 0; i < SHORT_PULSES + LONG_PULSES; i++) begin
      closed = windows_closed;
      if (i < SHORT_PULSES) begin
        fall_ps = 15 + (i * 211) % 900;
        length_ps = 20 + draw(0, 960 - fall_ps);
      end else begin
        fall_ps = draw(10, 990);
        length_ps = 900 + ((i - SHORT_PULSES) * 89) % int'(6 * core_step_ps - 900);
      end
      core_pulse(fall_ps, length_ps);
      while (windows_closed == closed)
        @(posedge fab_clk);
      if (i < SHORT_PULSES) begin
        short_fewest = window_last < short_fewest ? window_last : short_fewest;
        short_most = window_last > short_most ? window_last : short_most;
      end else begin
        long_fewest = window_last < long_fewest ? window_last : long_fewest;
        long_most = window_last > long_most ? window_last : long_most;
      end
      wait_fab(draw(3, 12));
    end
    window_checks = 1'b0;
    $display("cmd_in open again at fabric edge %0d to %0d after %0d pulses under one fabric cycle,",
             short_fewest, short_most, SHORT_PULSES);
    $display("and at edge %0d to %0d after %0d pulses of 0.9 ns to six core cycles", long_fewest, long_most,
             LONG_PULSES);

    // the rest of a packet cut by the last reset counts as stray payload beats
    expected_stray = stray_payload;
    stream_on = 1'b0;
    wait_fab(8);
    if (cmd_in_valid === 1'b1 || stream_position % 8 != 0)
      check_failed("host still streaming");
    wait_fab(20);
    if (sts_packets != 1)
      check_failed($sformatf("%0d status packets during the resets, none expected", sts_packets - 1));
    malformed_header(64'hE100_0000_0000_0000, ERROR_CORE_FLAG, 64'(expected_stray), 1'b1,
                     "marker E after the resets");

    // the block takes its configuration and runs a step after the resets
    play_pair(0);
  endtask

  // STEP_START A and STEP_START B, B taken spacing fabric edges after A, with A's records on
  // offer from the start. With spacing 0, A runs alone.
  task automatic play_pair(input int spacing);
    int first_command;
    int packet;
    int expected;
    int taken_before;
    int out_before;
    bit arrived;
    string what;

    what = spacing == 0 ? "step A alone" : $sformatf("STEP_START B %0d fabric edges after A", spacing);
    packet = sts_packets;
    expected = spacing > 0 ? 2 : 1;
    taken_before = in_taken;
    out_before = out_taken;
    if (in_taken != in_offered)
      check_failed($sformatf("%s: %0d asm_in beats still on offer before the step", what, in_offered - in_taken));
    for (int i = 0; i < 8; i++)
      push_command(stream_word(i), 0);
    first_command = cmd_queued;
    push_command(HEADER_STEP_START | 64'd1, 0);
    if (spacing > 0)
      push_command(HEADER_STEP_START | 64'd2, spacing - 1);
    in_step_base = in_taken;
    in_offered = in_taken + STEP_BEATS;
    wait_commands(what);
    if (spacing > 0 && cmd_taken_edge[first_command + 1] - cmd_taken_edge[first_command] != longint'(spacing))
      check_failed($sformatf("%s: the bench placed B %0d edges after A", what,
                             cmd_taken_edge[first_command + 1] - cmd_taken_edge[first_command]));

    wait_packets(packet, expected, 4000, what, arrived);
    if (!arrived) begin
      $display("[%t] %s: A took %0d asm_in beats and sent %0d asm_out beats", $time, what, in_taken - taken_before,
               out_taken - out_before);
      recover(what);
      return;
    end
    wait_fab(30);
    if (sts_packets != packet + expected)
      check_failed($sformatf("%s: %0d status packets, expected %0d", what, sts_packets - packet, expected));
    if (spacing > 0) begin
      check_packet(packet, REFUSED_BUSY | 64'd2, 64'd0, {what, ": B refused"});
      packet = packet + 1;
    end
    if (in_taken - taken_before != STEP_BEATS)
      check_failed($sformatf("%s: A took %0d asm_in beats, expected %0d", what, in_taken - taken_before, STEP_BEATS));
    else
      passed = passed + 1;
    if (out_taken - out_before != CELLS)
      check_failed($sformatf("%s: A sent %0d asm_out beats, expected %0d", what, out_taken - out_before, CELLS));
    else
      passed = passed + 1;
    if (asm_in_ready !== 1'b0 || asm_out_valid !== 1'b0)
      check_failed($sformatf("%s: after STEP_DONE asm_in_ready is %b and asm_out_valid %b", what, asm_in_ready,
                             asm_out_valid));
    check_range({what, ": first asm_in beat, core edges after A is taken"},
                in_first_edge - cmd_taken_core[first_command], LOAD_AFTER_START_MIN, LOAD_AFTER_START_MAX);
    check_packet(packet, STEP_DONE | 64'd1, {16'd0, 16'(out_last_edge - in_last_edge), 32'd0}, {what, ": A done"});
  endtask

  task automatic run_start_spacing();
    for (int spacing = 1; spacing <= 12; spacing++)
      play_pair(spacing);
  endtask

  // A fabric reset that has ended, then a core reset before any status packet: the next
  // PACKET_ERROR must carry both flags.
  task automatic fab_then_core(input int fab_cycles, input int idle, input int core_cycles, input int phase_ps);
    string what;
    int packet;
    longint deadline;
    what = $sformatf("fabric reset of %0d cycles, %0d idle, core reset of %0d cycles", fab_cycles, idle, core_cycles);
    packet = sts_packets;
    @(posedge fab_clk);
    #(real'(phase_ps) / 1000.0);
    fab_rst_n = 1'b0;
    wait_fab(fab_cycles);
    #(real'(phase_ps) / 1000.0);
    fab_rst_n = 1'b1;
    wait_fab(idle);
    if (sts_packets != packet)
      check_failed($sformatf("%s: a status packet with no command", what));
    @(posedge core_clk);
    #(real'(phase_ps % int'(core_step_ps)) / 1000.0);
    core_rst_n = 1'b0;
    repeat (core_cycles) @(posedge core_clk);
    #(real'((phase_ps * 3) % int'(core_step_ps)) / 1000.0);
    core_rst_n = 1'b1;
    deadline = fab_edge + 100;
    @(posedge fab_clk);
    while (cmd_in_ready !== 1'b1 && fab_edge < deadline)
      @(posedge fab_clk);
    if (cmd_in_ready !== 1'b1)
      check_failed($sformatf("%s: cmd_in_ready never rose", what));
    malformed_header(64'hD105_0000_0000_0000, ERROR_BOTH_FLAGS, 64'd0, 1'b0, what);
  endtask

  task automatic run_fab_flag();
    fab_then_core(3, 20, 3, 113);
    fab_then_core(12, 60, 20, 587);
    fab_then_core(5, 33, 7, 901);
    fab_then_core(8, 47, 12, 29);
    fab_then_core(4, 26, 4, 455);
    fab_then_core(10, 52, 16, 733);
  endtask

  // Clock ratios
  //
  // Pairs 0 to 4 keep core_clk at its rated period and slow fab_clk down, pairs 5 and 6 slow
  // core_clk down under a rated fab_clk. The configuration is never sent, so every STEP_START is
  // refused with bit 4 (no used pipe) and its own tag.
  localparam int RATIO_PAIRS = 7;
  localparam int RATIO_RESETS = 32;
  localparam int RATIO_PULSES = 12;
  localparam int RATIO_PULSE_WORDS = 12;
  localparam longint SWEEP_STEP_PS = 50;
  localparam longint SWEEP_END_PS = 15000;
  localparam int SWEEP_FAB_CYCLES = 4;
  localparam int SWEEP_WORDS_AFTER = 4;
  localparam int HANG_CYCLES = 40;

  localparam logic [63:0] REFUSED_NO_PIPE = 64'hD201_1000_0000_0000;
  localparam logic [63:0] CORE_FLAG = 64'h0000_8000_0000_0000;
  localparam logic [63:0] FAB_FLAG = 64'h0000_4000_0000_0000;

  function automatic longint pair_core_ps(input int pair);
    case (pair)
      5: return 2000;
      6: return 5003;
      default: return core_rated_ps;
    endcase
  endfunction

  function automatic longint pair_fab_ps(input int pair);
    case (pair)
      1: return 1600;
      2: return 2000;
      3: return 3000;
      4: return 5003;
      default: return FAB_RATED_PS;
    endcase
  endfunction

  string pair_name = "";
  int ratio_hangs [0:RATIO_PAIRS-1];
  int ratio_late [0:RATIO_PAIRS-1];
  int ratio_pulse_failures [0:RATIO_PAIRS-1];
  int ratio_sweep_failures [0:RATIO_PAIRS-1];
  int ratio_sweep_hangs [0:RATIO_PAIRS-1];
  longint open_fewest_ps = 0;
  longint open_most_ps = 0;
  int open_fewest_edges = 0;
  int open_most_edges = 0;

  task automatic wait_until_ps(input longint time_ps);
    if (time_ps > now_ps())
      #(real'(time_ps - now_ps()) / 1000.0);
  endtask

  // 1 ps after a fabric edge, so that what the bench records at the edge can be read
  task automatic next_fab();
    @(posedge fab_clk);
    #0.001;
  endtask

  task automatic settle();
    repeat (12) @(posedge fab_clk);
    repeat (12) @(posedge core_clk);
    next_fab();
  endtask

  task automatic set_clocks(input longint core_ps, input longint fab_ps);
    core_next_ps = core_ps;
    fab_next_ps = fab_ps;
    while (core_step_ps != core_ps)
      @(posedge core_clk);
    while (fab_step_ps != fab_ps)
      @(posedge fab_clk);
    repeat (4) @(posedge core_clk);
    settle();
  endtask

  function automatic bit same_packet(input int index, input logic [63:0] beat0, input logic [63:0] beat1);
    return sts_beat0[index] === beat0 && sts_beat1[index] === beat1;
  endfunction

  // After a failed case: both resets, and one malformed header so that the last packet is whole.
  // Whatever was on offer goes through, and every packet so far is set aside.
  task automatic ratio_recover(input string what);
    longint deadline;
    int index;
    $display("[%t] %s: both resets before the next case", $time, what);
    ratio_checks = 1'b0;
    tag_words_left = 0;
    next_fab();
    wait_until_ps(clear_of_edges(now_ps() + fab_step_ps / 3));
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    repeat (3) @(posedge fab_clk);
    wait_until_ps(clear_of_edges(now_ps() + fab_step_ps / 3));
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    index = cmd_queued;
    push_command(64'hD500_0000_0000_0000, 0);
    deadline = now_ps() + 10 * HANG_CYCLES * (core_step_ps + fab_step_ps);
    while (cmd_sent <= index && now_ps() < deadline)
      next_fab();
    if (cmd_sent <= index) begin
      check_failed($sformatf("%s: cmd_in still closed after both resets", what));
      finish_run();
    end
    repeat (4) settle();
    packets_checked = sts_packets;
    ratio_checks = 1'b1;
  endtask

  // Core resets alone of 6 to 20 core cycles, with a malformed header on offer from the
  // fall. The header is taken where cmd_in_ready comes back and must give PACKET_ERROR with [47].
  task automatic ratio_core_resets(input int pair);
    int cycles;
    int index;
    int packet;
    bit arrived;
    longint fall_at;
    longint rise_at;
    longint deadline;
    longint core_after;
    longint fab_after;
    string what;

    open_fewest_ps = 0;
    open_most_ps = 0;
    for (int i = 0; i < RATIO_RESETS; i++) begin
      cycles = draw(6, 20);
      next_fab();
      fall_at = clear_of_edges(now_ps() + draw(5, int'(fab_step_ps + core_step_ps)));
      rise_at = clear_of_edges(fall_at + cycles * core_step_ps + draw(0, int'(core_step_ps) - 1));
      what = $sformatf("%s, core reset %0d of %0d cycles, %0d to %0d ps", pair_name, i, cycles, fall_at, rise_at);
      wait_until_ps(fall_at);
      core_rst_n = 1'b0;
      index = cmd_queued;
      packet = sts_packets;
      push_command(64'hD500_0000_0000_0000, 0);
      wait_until_ps(rise_at);
      core_rst_n = 1'b1;
      core_after = core_step_ps - (rise_at - core_rise_ps) % core_step_ps;
      fab_after = fab_step_ps - (rise_at - fab_rise_ps) % fab_step_ps;

      deadline = rise_at + HANG_CYCLES * (core_step_ps + fab_step_ps);
      while (cmd_sent <= index && now_ps() < deadline)
        next_fab();
      if (cmd_sent <= index) begin
        ratio_hangs[pair] = ratio_hangs[pair] + 1;
        $display("[%t] %s: header not taken in %0d ns, first core edge %0d ps and first fabric edge %0d ps after",
                 $time, what, (deadline - rise_at) / 1000, core_after, fab_after);
        ratio_recover(what);
        continue;
      end
      if (open_late) begin
        ratio_late[pair] = ratio_late[pair] + 1;
        $display("[%t] %s: cmd_in open again %0d ps after the rise", $time, what, open_ps);
      end else begin
        if (open_fewest_ps == 0 || open_ps < open_fewest_ps) begin
          open_fewest_ps = open_ps;
          open_fewest_edges = open_last_edges;
        end
        if (open_ps > open_most_ps) begin
          open_most_ps = open_ps;
          open_most_edges = open_last_edges;
        end
      end

      wait_packets(packet, 1, 200, what, arrived);
      if (!arrived) begin
        ratio_recover(what);
        continue;
      end
      settle();
      packets_checked = packets_checked + 1;
      if (sts_packets != packet + 1)
        check_failed($sformatf("%s: %0d status packets, expected 1", what, sts_packets - packet));
      else if (!same_packet(packet, ERROR_CORE_FLAG, 64'd0))
        check_failed($sformatf("%s: status %h %h, expected %h %h", what, sts_beat0[packet], sts_beat1[packet],
                               ERROR_CORE_FLAG, 64'd0));
      else
        passed = passed + 1;
      packets_checked = sts_packets;
    end
  endtask

  // Core reset pulses shorter than a fabric cycle while the host streams STEP_STARTs. The
  // pulse falls before the fabric edge that could take the first word, so every word is taken
  // after the reset and must be refused in order with its own tag, the first with [47]. Even
  // pulses fall and rise between two fabric edges, odd ones span the edge.
  task automatic ratio_short_pulses(input int pair);
    int first;
    int packet;
    int errors;
    longint edge_at;
    longint fall_at;
    longint rise_at;
    longint deadline;
    logic [63:0] expected;
    string what;

    for (int i = 0; i < RATIO_PULSES; i++) begin
      first = tags_taken;
      packet = sts_packets;
      next_fab();
      tag_words_left = RATIO_PULSE_WORDS;
      @(posedge fab_clk);
      edge_at = now_ps();
      if (i % 2 == 0) begin
        fall_at = clear_of_edges(edge_at + draw(5, int'(fab_step_ps / 2)));
        rise_at = clear_of_edges(fall_at + draw(20, int'(fab_step_ps / 2) - 60));
      end else begin
        fall_at = clear_of_edges(edge_at + draw(int'(fab_step_ps / 2), int'(fab_step_ps) - 60));
        rise_at = clear_of_edges(edge_at + fab_step_ps + draw(20, int'(fall_at - edge_at) - 40));
      end
      what = $sformatf("%s, pulse %0d from %0d to %0d ps, %0d ps after a fabric edge", pair_name, i, fall_at,
                       rise_at, fall_at - edge_at);
      wait_until_ps(fall_at);
      core_rst_n = 1'b0;
      wait_until_ps(rise_at);
      core_rst_n = 1'b1;

      deadline = rise_at + HANG_CYCLES * RATIO_PULSE_WORDS * (core_step_ps + fab_step_ps);
      while ((tags_taken < first + RATIO_PULSE_WORDS || sts_packets < packet + RATIO_PULSE_WORDS) &&
             now_ps() < deadline)
        next_fab();
      settle();
      errors = 0;
      if (tags_taken != first + RATIO_PULSE_WORDS || sts_packets != packet + RATIO_PULSE_WORDS) begin
        check_failed($sformatf("%s: %0d words taken and %0d status packets, expected %0d of each", what,
                               tags_taken - first, sts_packets - packet, RATIO_PULSE_WORDS));
        errors = 1;
      end else begin
        for (int j = 0; j < RATIO_PULSE_WORDS; j++) begin
          expected = REFUSED_NO_PIPE | 64'(tag_taken[(first + j) % TAG_LOG]) | (j == 0 ? CORE_FLAG : 64'd0);
          if (!same_packet(packet + j, expected, 64'd0)) begin
            check_failed($sformatf("%s: status %h %h, expected %h 0", what, sts_beat0[packet + j],
                                   sts_beat1[packet + j], expected));
            errors = errors + 1;
          end else begin
            passed = passed + 1;
          end
        end
      end
      if (errors > 0) begin
        ratio_pulse_failures[pair] = ratio_pulse_failures[pair] + 1;
        ratio_recover(what);
      end else begin
        packets_checked = sts_packets;
      end
    end
  endtask

  // A fabric reset of SWEEP_FAB_CYCLES, then a core reset pulse whose fall is swept from 0 to
  // SWEEP_END_PS after fab_rst_n rises, while the host streams STEP_STARTs from the rise of
  // fab_rst_n until four words are taken after the pulse. A word taken before the pulse falls may
  // be lost with the FIFOs, and its packet may be cut after beat 0. Every word taken after the
  // pulse must be refused in order, with [47] on the first of those packets and beat 1 zero, so no
  // packet may be dropped after the pulse.
  //
  // [46] is left open in one case, since the specification does not settle it. It must be on the
  // first packet of the case when no word was taken before the pulse, and otherwise may be on any
  // packet up to the first whole one, because a packet cut after beat 0 may or may not have
  // reported it.
  task automatic ratio_sweep(input int pair);
    int first;
    int packet;
    int early;
    int index;
    int lost;
    int unanswered;
    int errors;
    int cases;
    int cases_early;
    int lost_total;
    int cases_unanswered;
    bit safe;
    bit safe_seen;
    bit fab_flag_open;
    logic [15:0] tag;
    logic [15:0] last_tag;
    logic [63:0] beat0;
    logic [63:0] beat1;
    logic [63:0] expected0;
    longint fab_fall;
    longint fab_rise;
    longint fall_at;
    longint rise_at;
    longint deadline;
    longint length;
    string what;
    string fault;

    cases = 0;
    cases_early = 0;
    lost_total = 0;
    cases_unanswered = 0;
    for (longint offset = 0; offset <= SWEEP_END_PS; offset = offset + SWEEP_STEP_PS) begin
      case ((offset / SWEEP_STEP_PS) % 3)
        0: length = 150;
        1: length = 400;
        default: length = 900;
      endcase
      first = tags_taken;
      packet = sts_packets;
      @(posedge fab_clk);
      fab_fall = clear_of_edges(now_ps() + fab_step_ps * 3 / 10);
      wait_until_ps(fab_fall);
      fab_rst_n = 1'b0;
      fab_rise = clear_of_edges(fab_fall + SWEEP_FAB_CYCLES * fab_step_ps);
      wait_until_ps(fab_rise);
      fab_rst_n = 1'b1;
      tag_words_left = 1000;
      fall_at = clear_of_edges(fab_rise + offset);
      rise_at = clear_of_edges(fall_at + length);
      what = $sformatf("%s, fab_rst_n rises at %0d ps, core_rst_n low from %0d to %0d ps", pair_name, fab_rise,
                       fall_at, rise_at);
      wait_until_ps(fall_at);
      core_rst_n = 1'b0;
      early = tags_taken - first;
      wait_until_ps(rise_at);
      core_rst_n = 1'b1;

      deadline = rise_at + HANG_CYCLES * (core_step_ps + fab_step_ps);
      while (tags_taken < first + early + SWEEP_WORDS_AFTER && now_ps() < deadline)
        next_fab();
      tag_words_left = 0;
      while (cmd_in_valid === 1'b1 && now_ps() < deadline)
        next_fab();
      if (cmd_in_valid === 1'b1 || tags_taken < first + early + SWEEP_WORDS_AFTER) begin
        check_failed($sformatf("%s: %0d words taken after the pulse", what, tags_taken - first - early));
        ratio_sweep_hangs[pair] = ratio_sweep_hangs[pair] + 1;
        ratio_recover(what);
        continue;
      end
      last_tag = tag_taken[(tags_taken - 1) % TAG_LOG];
      deadline = now_ps() + HANG_CYCLES * (core_step_ps + fab_step_ps);
      while (!(sts_packets > packet && sts_beat0[sts_packets - 1][15:0] == last_tag) && now_ps() < deadline)
        next_fab();
      settle();

      // answers against the words taken, in order
      errors = 0;
      lost = 0;
      unanswered = 0;
      fault = "";
      index = packet;
      safe_seen = 1'b0;
      fab_flag_open = 1'b1;
      for (int word = first; word < tags_taken; word++) begin
        tag = tag_taken[word % TAG_LOG];
        safe = tag_taken_ps[word % TAG_LOG] > fall_at;
        if (index == sts_packets || sts_beat0[index][15:0] !== tag) begin
          if (!safe) begin
            lost = lost + 1;
          end else begin
            if (errors == 0)
              fault = $sformatf("word %h taken at %0d ps has no status", tag, tag_taken_ps[word % TAG_LOG]);
            errors = errors + 1;
            unanswered = unanswered + 1;
          end
          continue;
        end
        beat0 = sts_beat0[index];
        beat1 = sts_beat1[index];
        expected0 = REFUSED_NO_PIPE | 64'(tag) | (safe && !safe_seen ? CORE_FLAG : 64'd0);
        if ((index == packet && early == 0) || (fab_flag_open && beat0[46]))
          expected0 = expected0 | FAB_FLAG;
        if (beat0 !== expected0 || (safe && (sts_cut_at[index] || beat1 !== 64'd0)) ||
            (!safe && !sts_cut_at[index] && (beat1[63:32] !== 32'd0 || beat1[15:0] !== 16'd0))) begin
          if (errors == 0)
            fault = $sformatf("status %h %h for word %h taken at %0d ps, expected %h %h", beat0, beat1, tag,
                              tag_taken_ps[word % TAG_LOG], expected0, 64'd0);
          errors = errors + 1;
        end
        if (!sts_cut_at[index])
          fab_flag_open = 1'b0;
        safe_seen = safe_seen | safe;
        index = index + 1;
      end
      if (index != sts_packets) begin
        if (errors == 0)
          fault = $sformatf("status %h %h is for no word taken", sts_beat0[index], sts_beat1[index]);
        errors = errors + 1;
      end
      if (!safe_seen) begin
        if (errors == 0)
          fault = "no status for the words taken after the pulse";
        errors = errors + 1;
      end

      cases = cases + 1;
      if (early > 0)
        cases_early = cases_early + 1;
      lost_total = lost_total + lost;
      if (unanswered > 0)
        cases_unanswered = cases_unanswered + 1;
      if (errors > 0) begin
        check_failed($sformatf("%s: %s", what, fault));
        for (int k = first; k < tags_taken; k++)
          $display("  word %h taken at %0d ps", tag_taken[k % TAG_LOG], tag_taken_ps[k % TAG_LOG]);
        for (int k = packet; k < sts_packets; k++)
          $display("  status %h %h at fabric edge %0d", sts_beat0[k], sts_beat1[k], sts_edge[k]);
        ratio_sweep_failures[pair] = ratio_sweep_failures[pair] + 1;
        ratio_recover(what);
      end else begin
        passed = passed + 1;
        packets_checked = sts_packets;
      end
    end
    $display("%s: %0d sweep cases, %0d with words taken before the pulse (%0d of them lost),", pair_name, cases,
             cases_early, lost_total);
    $display("%s: %0d failed, %0d of them with a word taken after the pulse unanswered, %0d hung", pair_name,
             ratio_sweep_failures[pair], cases_unanswered, ratio_sweep_hangs[pair]);
  endtask

  task automatic run_clock_ratios();
    for (int pair = 0; pair < RATIO_PAIRS; pair++) begin
      ratio_hangs[pair] = 0;
      ratio_late[pair] = 0;
      ratio_pulse_failures[pair] = 0;
      ratio_sweep_failures[pair] = 0;
      ratio_sweep_hangs[pair] = 0;
    end
    for (int pair = 0; pair < RATIO_PAIRS; pair++) begin
      set_clocks(pair_core_ps(pair), pair_fab_ps(pair));
      pair_name = $sformatf("core_clk %0d ps, fab_clk %0d ps", core_step_ps, fab_step_ps);
      ratio_checks = 1'b1;

      open_bound_ps = 6 * (core_step_ps + fab_step_ps);
      ratio_core_resets(pair);
      $display("%s: %0d core resets, cmd_in open after %0d to %0d ps (fabric edge %0d to %0d), %0d late, %0d hung",
               pair_name, RATIO_RESETS, open_fewest_ps, open_most_ps, open_fewest_edges, open_most_edges,
               ratio_late[pair], ratio_hangs[pair]);
      ratio_short_pulses(pair);
      $display("%s: %0d short pulses, %0d failed", pair_name, RATIO_PULSES, ratio_pulse_failures[pair]);

      open_bound_ps = 9 * (core_step_ps + fab_step_ps);
      ratio_sweep(pair);
      ratio_checks = 1'b0;
    end
    $display("core_clk ps  fab_clk ps  resets hung  resets late  pulses failed  sweep hung  sweep failed");
    for (int pair = 0; pair < RATIO_PAIRS; pair++)
      $display("%11d  %10d  %11d  %11d  %13d  %10d  %12d", pair_core_ps(pair), pair_fab_ps(pair), ratio_hangs[pair],
               ratio_late[pair], ratio_pulse_failures[pair], ratio_sweep_hangs[pair], ratio_sweep_failures[pair]);
  endtask

  // Reset pairs
  //
  // A fabric reset and then a core reset a few nanoseconds apart, or the other way round, at the
  // pairs of clock_ratios with the block idle. From the first fabric edge after the later pin
  // rises the host offers a malformed header, and its PACKET_ERROR must carry both flags, beat 1
  // zero, and be the only status packet of the case.
  localparam int PAIR_CASES = 200;
  localparam int PAIR_FAB_CYCLES = 3;
  localparam int PAIR_CORE_CYCLES = 12;
  localparam int PAIR_SHORT_CORE_CYCLES = 3;
  localparam int PAIR_PULSE_MIN_PS = 400;
  localparam int PAIR_GAP_PS = 8000;

  // cmd_in must open within 9 T_core + 9 T_fab of the later pin, as in the sweep. The packet
  // then takes at most 8 T_core to be written (sixth core edge after the take, and two beats) and
  // 4 T_fab to reach sts_out, which we round up to a second 9 T_core + 9 T_fab.
  localparam int PAIR_ANSWER_CYCLES = 18;

  int pair_failures [0:2*RATIO_PAIRS-1];
  int pair_unanswered [0:2*RATIO_PAIRS-1];
  int pair_not_taken [0:2*RATIO_PAIRS-1];
  int pair_wrong [0:2*RATIO_PAIRS-1];
  longint pair_taken_fewest [0:2*RATIO_PAIRS-1];
  longint pair_taken_most [0:2*RATIO_PAIRS-1];
  longint pair_answer_fewest [0:2*RATIO_PAIRS-1];
  longint pair_answer_most [0:2*RATIO_PAIRS-1];
  longint pair_answer_most_ps [0:2*RATIO_PAIRS-1];

  function automatic string order_name(input int order);
    return order == 0 ? "fabric first" : "core first";
  endfunction

  task automatic set_pin(input bit fabric, input logic level);
    if (fabric)
      fab_rst_n = level;
    else
      core_rst_n = level;
  endtask

  task automatic reset_pair_case(input int pair, input int order, input int number);
    bit fabric_first;
    int slot;
    int errors_before;
    int index;
    int packet;
    int marker;
    longint fab_length;
    longint core_length;
    longint first_fall;
    longint first_rise;
    longint second_fall;
    longint second_rise;
    longint rise_edge;
    longint deadline;
    logic [63:0] header;
    string what;
    string fault;

    fabric_first = order == 0;
    slot = 2 * pair + order;
    errors_before = failed;
    packet = sts_packets;

    // Every other case keeps the core pulse to 3 core cycles or less, because the crossings are most
    // at risk when the other reset lands while the core's FIFO clears are still going round.
    fab_length = draw(PAIR_PULSE_MIN_PS, PAIR_FAB_CYCLES * int'(fab_step_ps));
    core_length = draw(PAIR_PULSE_MIN_PS, (number % 2 == 0 ? PAIR_CORE_CYCLES : PAIR_SHORT_CORE_CYCLES) *
                       int'(core_step_ps));
    next_fab();
    first_fall = clear_of_edges(now_ps() + draw(5, int'(fab_step_ps + core_step_ps)));
    if (fabric_first) begin
      first_rise = clear_of_edges(first_fall + fab_length);
      second_fall = clear_of_edges(first_rise + draw(0, PAIR_GAP_PS));
      second_rise = clear_of_edges(second_fall + core_length);
      what = $sformatf("%s, fabric first, case %0d: fab_rst_n low from %0d to %0d ps, core_rst_n from %0d to %0d ps",
                       pair_name, number, first_fall, first_rise, second_fall, second_rise);
    end else begin
      first_rise = clear_of_edges(first_fall + core_length);
      second_fall = clear_of_edges(first_rise + draw(0, PAIR_GAP_PS));
      second_rise = clear_of_edges(second_fall + fab_length);
      what = $sformatf("%s, core first, case %0d: core_rst_n low from %0d to %0d ps, fab_rst_n from %0d to %0d ps",
                       pair_name, number, first_fall, first_rise, second_fall, second_rise);
    end
    marker = draw(8, 14);
    if (marker >= 13)
      marker = marker + 1;
    header = {4'(marker), 4'h1, 56'd0};

    wait_until_ps(first_fall);
    set_pin(fabric_first, 1'b0);
    wait_until_ps(first_rise);
    set_pin(fabric_first, 1'b1);
    wait_until_ps(second_fall);
    set_pin(!fabric_first, 1'b0);
    wait_until_ps(second_rise);
    set_pin(!fabric_first, 1'b1);
    rise_edge = fab_edge;
    index = cmd_queued;
    push_command(header, 0);

    deadline = second_rise + PAIR_ANSWER_CYCLES * (core_step_ps + fab_step_ps);
    while (sts_packets == packet && now_ps() < deadline)
      next_fab();
    fault = "";
    if (cmd_sent <= index) begin
      fault = $sformatf("header %h not taken in %0d ps", header, deadline - second_rise);
      pair_not_taken[slot] = pair_not_taken[slot] + 1;
    end else if (sts_packets == packet) begin
      fault = $sformatf("header %h taken at %0d ps, no status in %0d ps", header, cmd_taken_ps[index],
                        deadline - second_rise);
      pair_unanswered[slot] = pair_unanswered[slot] + 1;

      // a second header shows whether the first packet was counted as dropped
      push_command(64'hD500_0000_0000_0000, 0);
      deadline = now_ps() + PAIR_ANSWER_CYCLES * (core_step_ps + fab_step_ps);
      while (sts_packets == packet && now_ps() < deadline)
        next_fab();
    end
    settle();
    if (fault == "") begin
      if (sts_packets != packet + 1 || sts_cut_at[packet] || !same_packet(packet, ERROR_BOTH_FLAGS, 64'd0)) begin
        fault = $sformatf("header %h taken at %0d ps, %0d status packets, expected one of %h %h", header,
                          cmd_taken_ps[index], sts_packets - packet, ERROR_BOTH_FLAGS, 64'd0);
        pair_wrong[slot] = pair_wrong[slot] + 1;
      end else begin
        passed = passed + 1;
        if (pair_taken_fewest[slot] == 0 || cmd_taken_edge[index] - rise_edge < pair_taken_fewest[slot])
          pair_taken_fewest[slot] = cmd_taken_edge[index] - rise_edge;
        if (cmd_taken_edge[index] - rise_edge > pair_taken_most[slot])
          pair_taken_most[slot] = cmd_taken_edge[index] - rise_edge;
        if (pair_answer_fewest[slot] == 0 || sts_edge[packet] - rise_edge < pair_answer_fewest[slot])
          pair_answer_fewest[slot] = sts_edge[packet] - rise_edge;
        if (sts_edge[packet] - rise_edge > pair_answer_most[slot])
          pair_answer_most[slot] = sts_edge[packet] - rise_edge;
        if (sts_ps[packet] - second_rise > pair_answer_most_ps[slot])
          pair_answer_most_ps[slot] = sts_ps[packet] - second_rise;
      end
    end
    if (fault != "")
      check_failed($sformatf("%s: %s", what, fault));

    if (failed == errors_before) begin
      packets_checked = sts_packets;
      return;
    end
    pair_failures[slot] = pair_failures[slot] + 1;

    // the first failures of each pair and order in full, past the error limit too
    if (pair_failures[slot] <= 3) begin
      if (failed > 40 && fault != "")
        $display("[%t] %s: %s", $time, what, fault);
      for (int k = packet; k < sts_packets; k++)
        if (sts_cut_at[k])
          $display("  status %h, cut after beat 0, at %0d ps", sts_beat0[k], sts_ps[k]);
        else
          $display("  status %h %h at %0d ps", sts_beat0[k], sts_beat1[k], sts_ps[k]);
    end
    ratio_recover(what);
  endtask

  task automatic run_reset_pairs();
    int slot;
    for (int slot_index = 0; slot_index < 2 * RATIO_PAIRS; slot_index++) begin
      pair_failures[slot_index] = 0;
      pair_unanswered[slot_index] = 0;
      pair_not_taken[slot_index] = 0;
      pair_wrong[slot_index] = 0;
      pair_taken_fewest[slot_index] = 0;
      pair_taken_most[slot_index] = 0;
      pair_answer_fewest[slot_index] = 0;
      pair_answer_most[slot_index] = 0;
      pair_answer_most_ps[slot_index] = 0;
    end
    for (int pair = 0; pair < RATIO_PAIRS; pair++) begin
      set_clocks(pair_core_ps(pair), pair_fab_ps(pair));
      pair_name = $sformatf("core_clk %0d ps, fab_clk %0d ps", core_step_ps, fab_step_ps);
      open_bound_ps = 9 * (core_step_ps + fab_step_ps);
      ratio_checks = 1'b1;
      for (int number = 0; number < 2 * PAIR_CASES; number++)
        reset_pair_case(pair, number % 2, number / 2);
      ratio_checks = 1'b0;
      for (int order = 0; order < 2; order++) begin
        slot = 2 * pair + order;
        $display("%s, %s: %0d cases, %0d failed (%0d unanswered, %0d not taken, %0d wrong, %0d cmd_in_ready alone)",
                 pair_name, order_name(order), PAIR_CASES, pair_failures[slot], pair_unanswered[slot],
                 pair_not_taken[slot], pair_wrong[slot],
                 pair_failures[slot] - pair_unanswered[slot] - pair_not_taken[slot] - pair_wrong[slot]);
        $display("%s, %s: header taken at fabric edge %0d to %0d, status at edge %0d to %0d (%0d ps at most)",
                 pair_name, order_name(order), pair_taken_fewest[slot], pair_taken_most[slot],
                 pair_answer_fewest[slot], pair_answer_most[slot], pair_answer_most_ps[slot]);
      end
    end
    $display("core_clk ps  fab_clk ps  first   cases  failed  unanswered  not taken  wrong");
    for (int pair = 0; pair < RATIO_PAIRS; pair++)
      for (int order = 0; order < 2; order++) begin
        slot = 2 * pair + order;
        $display("%11d  %10d  %6s  %5d  %6d  %10d  %9d  %5d", pair_core_ps(pair), pair_fab_ps(pair),
                 order == 0 ? "fabric" : "core", PAIR_CASES, pair_failures[slot], pair_unanswered[slot],
                 pair_not_taken[slot], pair_wrong[slot]);
      end
  endtask

  initial begin : sequencer
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("bts_ports_tb: test %s, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, core_period_ns,
             real'(fab_step_ps) / 1000.0);
    case (test_name)
      "short_core_resets": watchdog_ns = 20000;
      "start_spacing": watchdog_ns = 80000;
      "fab_flag": watchdog_ns = 5000;
      "clock_ratios": watchdog_ns = 2000000;
      "reset_pairs": watchdog_ns = 2000000;
      default: begin
        check_failed($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
    power_up();
    case (test_name)
      "short_core_resets": run_short_core_resets();
      "start_spacing": run_start_spacing();
      "clock_ratios": run_clock_ratios();
      "reset_pairs": run_reset_pairs();
      default: run_fab_flag();
    endcase

    // nothing may follow
    wait_fab(100);
    if (sts_beats != 2 * sts_packets - sts_cut || sts_pending || sts_packets != packets_checked)
      check_failed($sformatf("%0d status beats seen, %0d packets expected", sts_beats, packets_checked));
    finish_run();
  end

endmodule
