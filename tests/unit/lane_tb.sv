// Unit testbench of one sweep lane: loads the cell records over ld_*, runs the forward sweep and
// compares every bank word it writes, its done cycle and the pivot flag. One Schur exchange a pipe
// follows, with gaps on both streams, then the dense solve of the step's junction system (S|s
// preloaded over jw_*, every y with its cycle, the done cycle, both flags), and the back sweep with
// y of the reference model, whose every output beat and its order are compared while out_ready
// drops at random. The expected values come from model/lane_sim.py (plusarg +vectors=FOLDER);
// with +dense_only the bench runs the dense solve of a vector folder alone. Throughout, each bank's
// macro must be clocked exactly in the cycles of its accesses, and its read register may change
// only in the cycle after such an edge.

`timescale 1ns/1ps

module lane_tb;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg          rst = 1'b1;
  reg          test_enable = 1'b0;
  reg  [2:0]   cfg_pipes = 3'd0;
  reg  [31:0]  cfg_cells = 32'd0;
  reg  [27:0]  cfg_base = 28'd0;
  reg          ld_valid = 1'b0;
  reg  [7:0]   ld_addr = 8'd0;
  reg          ld_upper = 1'b0;
  reg  [255:0] ld_data = 256'd0;
  reg          fwd_start = 1'b0;
  wire         fwd_done;
  reg  [11:0]  cfg_inlet = 12'hfff;
  reg  [11:0]  cfg_outlet = 12'hfff;
  reg  [575:0] y_in = 576'd0;
  reg          back_start = 1'b0;
  reg          out_ready = 1'b0;
  wire         out_valid;
  wire [95:0]  out_data;
  reg          schur_start = 1'b0;
  reg  [1:0]   schur_pipe = 2'd0;
  reg  [1:0]   schur_kind = 2'd0;
  reg          schur_in_valid = 1'b0;
  reg  [63:0]  schur_in_data = 64'd0;
  wire         schur_in_ready;
  wire         schur_out_valid;
  reg          schur_out_ready = 1'b0;
  wire [63:0]  schur_out_data;
  wire         flag_pivot;
  wire         flag_nonfinite;
  reg          jw_valid = 1'b0;
  reg  [1:0]   jw_bank = 2'd0;
  reg  [7:0]   jw_addr = 8'd0;
  reg  [127:0] jw_data = 128'd0;
  reg          dense_start = 1'b0;
  wire         dense_done;
  wire         y_out_valid;
  wire [4:0]   y_out_index;
  wire [31:0]  y_out_data;

  bts_lane #(.LANE_INDEX(0), .LANES(2)) dut (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .cfg_pipes        (cfg_pipes),
    .cfg_cells        (cfg_cells),
    .cfg_base         (cfg_base),
    .cfg_inlet        (cfg_inlet),
    .cfg_outlet       (cfg_outlet),
    .ld_valid         (ld_valid),
    .ld_addr          (ld_addr),
    .ld_upper         (ld_upper),
    .ld_data          (ld_data),
    .jw_valid         (jw_valid),
    .jw_bank          (jw_bank),
    .jw_addr          (jw_addr),
    .jw_data          (jw_data),
    .fwd_start        (fwd_start),
    .flags_clear      (fwd_start),
    .fwd_done         (fwd_done),
    .schur_start      (schur_start),
    .schur_pipe       (schur_pipe),
    .schur_inlet_kind (schur_kind),
    .schur_in_valid   (schur_in_valid),
    .schur_in_ready   (schur_in_ready),
    .schur_in_data    (schur_in_data),
    .schur_out_valid  (schur_out_valid),
    .schur_out_ready  (schur_out_ready),
    .schur_out_data   (schur_out_data),
    .dense_start      (dense_start),
    .dense_done       (dense_done),
    .y_out_valid      (y_out_valid),
    .y_out_index      (y_out_index),
    .y_out_data       (y_out_data),
    .y_in             (y_in),
    .back_start       (back_start),
    .back_done        (),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .flag_pivot       (flag_pivot),
    .flag_nonfinite   (flag_nonfinite)
  );

  reg [31:0]  settings [0:10];
  reg [63:0]  exchange [0:255];
  integer     at;
  integer     ex;
  integer     beats_in;
  integer     beats_out;
  integer     got;
  integer     guard;
  reg [271:0] beats [0:1023];
  reg [143:0] expect_words [0:4095];
  reg [31:0]  y_values [0:17];
  reg [95:0]  expect_out [0:255];
  integer     outputs;
  integer     seed;
  integer     back_cycles;
  string      folder;
  integer     errors = 0;
  integer     cycles;
  integer     n;
  reg [143:0] dense [0:127];
  integer     dense_words;
  integer     dense_outputs;
  integer     dense_expect_pivot;
  integer     dense_expect_nonfinite;
  bit         dense_only;

  // bank clocks and enables, in bank order J0 to E1
  wire [5:0] bank_clk = {dut.u_mem.u_e1.u_ram.clk, dut.u_mem.u_e0.u_ram.clk, dut.u_mem.u_j3.u_ram.clk,
                         dut.u_mem.u_j2.u_ram.clk, dut.u_mem.u_j1.u_ram.clk, dut.u_mem.u_j0.u_ram.clk};
  wire [5:0] bank_ce = {dut.u_mem.u_e1.u_ram.ce_in, dut.u_mem.u_e0.u_ram.ce_in, dut.u_mem.u_j3.u_ram.ce_in,
                        dut.u_mem.u_j2.u_ram.ce_in, dut.u_mem.u_j1.u_ram.ce_in, dut.u_mem.u_j0.u_ram.ce_in};
  integer    clock_cycle = 0;
  integer    bank_edges [0:5];
  integer    bank_enabled [0:5];
  bit        bank_edge_now [0:5];
  bit        bank_edge_before [0:5];
  reg [127:0] read_last [0:5];
  integer    gate_errors [0:3];

  function automatic string bank_name(input integer bank);
    case (bank)
      0: bank_name = "J0";
      1: bank_name = "J1";
      2: bank_name = "J2";
      3: bank_name = "J3";
      4: bank_name = "E0";
      default: bank_name = "E1";
    endcase
  endfunction

  // Each check prints its first four failures and counts the rest.
  function automatic void gate_fail(input integer check, input string text);
    if (gate_errors[check] < 4)
      $display("LANE FAIL: %s", text);
    gate_errors[check] = gate_errors[check] + 1;
    errors = errors + 1;
  endfunction

  initial begin
    for (integer k = 0; k < 6; k = k + 1) begin
      bank_edges[k] = 0;
      bank_enabled[k] = 0;
      bank_edge_now[k] = 1'b0;
      bank_edge_before[k] = 1'b0;
    end
    for (integer c = 0; c < 4; c = c + 1)
      gate_errors[c] = 0;
  end

  // Edges before the end of the bench reset are left out: the gates start from an unknown enable.
  genvar gb;
  for (gb = 0; gb < 6; gb = gb + 1) begin : g_bank_clock
    always @(posedge bank_clk[gb]) begin
      if (!rst) begin
        bank_edges[gb] = bank_edges[gb] + 1;
        bank_edge_now[gb] = 1'b1;
        if (bank_ce[gb] !== 1'b1)
          gate_fail(0, $sformatf("bank %s clock edge in cycle %0d with ce_in %b", bank_name(gb), clock_cycle,
                                 bank_ce[gb]));
      end
    end
  end

  // accesses seen at the bank inputs, which must set ce_in for exactly the next cycle
  reg [5:0] access_next = 6'd0;
  reg       link_q = 1'b0;
  reg       link_upper_q = 1'b0;
  bit       access_known = 1'b0;

  always @(posedge clk) begin
    clock_cycle <= clock_cycle + 1;
    if (!rst) begin
      for (integer k = 0; k < 6; k = k + 1) begin
        if (bank_ce[k] === 1'b1)
          bank_enabled[k] = bank_enabled[k] + 1;
        if (access_known && bank_ce[k] !== access_next[k])
          gate_fail(3, $sformatf("bank %s ce_in %b in cycle %0d, expected %b from the accesses of cycle %0d",
                                 bank_name(k), bank_ce[k], clock_cycle, access_next[k], clock_cycle - 1));
      end
    end
    for (integer k = 0; k < 6; k = k + 1) begin
      access_next[k] = dut.u_mem.bank_ctrl[10 * k] || (dut.u_mem.read_req && dut.u_mem.read_bank == k);
      if (k < 4)
        access_next[k] = access_next[k] || (link_q && link_upper_q == (k >= 2)) ||
                         (dut.u_mem.jw_valid && dut.u_mem.jw_bank == k) ||
                         (dut.u_mem.stream_write && dut.u_mem.stream_bank == k);
      if (dut.u_mem.rst)
        access_next[k] = 1'b0;
    end
    access_known = !rst;
    link_q <= dut.u_mem.ld_valid && !dut.u_mem.rst;
    if (dut.u_mem.ld_valid)
      link_upper_q <= dut.u_mem.ld_upper;
  end

  // A read register loads only in the cycle after its macro's edge, so its word must hold otherwise.
  always @(negedge clk) begin
    for (integer k = 0; k < 6; k = k + 1) begin
      if (!rst && dut.u_mem.rq[128 * k +: 128] !== read_last[k] && !bank_edge_before[k])
        gate_fail(2, $sformatf("bank %s read register changed in cycle %0d without a macro edge in cycle %0d",
                               bank_name(k), clock_cycle - 1, clock_cycle - 2));
      read_last[k] = dut.u_mem.rq[128 * k +: 128];
      bank_edge_before[k] = bank_edge_now[k];
      bank_edge_now[k] = 1'b0;
    end
  end

  task automatic check_bank_clocks;
    string counts;
    counts = "";
    for (integer k = 0; k < 6; k = k + 1) begin
      if (bank_edges[k] != bank_enabled[k])
        gate_fail(1, $sformatf("bank %s macro had %0d clock edges in %0d cycles with ce_in high", bank_name(k),
                               bank_edges[k], bank_enabled[k]));
      counts = {counts, $sformatf(" %s %0d", bank_name(k), bank_edges[k])};
    end
    $display("bank clocks: %0d cycles, edges%s", clock_cycle, counts);
  endtask

  // S|s into lane 0's J banks, then the dense solve; y is compared with its cycle from the start
  task automatic run_dense(input integer pivot_before);
    integer got;
    integer at;
    integer count;
    dense_words = dense[0][47:32];
    dense_outputs = dense[0][31:16];
    for (at = 0; at < dense_words; at = at + 1) begin
      jw_valid = 1'b1;
      jw_bank = dense[2 + at][137:136];
      jw_addr = dense[2 + at][135:128];
      jw_data = dense[2 + at][127:0];
      @(negedge clk);
    end
    jw_valid = 1'b0;
    repeat (2) @(negedge clk);
    dense_start = 1'b1;
    @(negedge clk);
    dense_start = 1'b0;
    count = 1;
    got = 0;
    while (!dense_done && count < 5000) begin
      if (y_out_valid) begin
        at = 2 + dense_words + got;
        if (got >= dense_outputs || count != dense[at][63:48] || y_out_index !== dense[at][36:32]
            || y_out_data !== dense[at][31:0]) begin
          if (errors < 8)
            $display("LANE FAIL: y output %0d in cycle %0d is y%0d = %h, expected y%0d = %h in cycle %0d", got, count,
                     y_out_index, y_out_data, dense[at][36:32], dense[at][31:0], dense[at][63:48]);
          errors = errors + 1;
        end
        got = got + 1;
      end
      @(negedge clk);
      count = count + 1;
    end
    if (count != dense[0][15:0] || got != dense_outputs) begin
      $display("LANE FAIL: dense_done after %0d cycles with %0d y outputs, expected %0d and %0d", count, got,
               dense[0][15:0], dense_outputs);
      errors = errors + 1;
    end
    dense_expect_pivot = pivot_before | dense[1][1];
    dense_expect_nonfinite = dense[1][0];
    if (flag_pivot !== dense_expect_pivot[0] || flag_nonfinite !== dense_expect_nonfinite[0]) begin
      $display("LANE FAIL: after the dense solve flag_pivot %b, flag_nonfinite %b, expected %b and %b", flag_pivot,
               flag_nonfinite, dense_expect_pivot[0], dense_expect_nonfinite[0]);
      errors = errors + 1;
    end
    $display("dense solve: %0d cycles, %0d y values compared, %0d errors so far", count, got, errors);
  endtask

  function automatic [127:0] bank_word(input integer bank, input integer address);
    case (bank)
      0: bank_word = dut.u_mem.u_j0.u_ram.mem[address];
      1: bank_word = dut.u_mem.u_j1.u_ram.mem[address];
      2: bank_word = dut.u_mem.u_j2.u_ram.mem[address];
      3: bank_word = dut.u_mem.u_j3.u_ram.mem[address];
      4: bank_word = dut.u_mem.u_e0.u_ram.mem[address];
      default: bank_word = dut.u_mem.u_e1.u_ram.mem[address];
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/lane/workload";
    dense_only = $test$plusargs("dense_only");
    $readmemh({folder, "/dense.hex"}, dense);
    if (dense_only) begin
      repeat (4) @(negedge clk);
      rst = 1'b0;
      @(negedge clk);
      run_dense(0);
      check_bank_clocks();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end else begin
      run_step();
    end
  end

  // forward sweep, Schur exchanges, dense solve and back sweep of one step
  task automatic run_step;
    $readmemh({folder, "/config.hex"}, settings);
    $readmemh({folder, "/load.hex"}, beats);
    $readmemh({folder, "/expect.hex"}, expect_words);
    $readmemh({folder, "/y.hex"}, y_values);
    $readmemh({folder, "/out.hex"}, expect_out);
    $readmemh({folder, "/schur.hex"}, exchange);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Inputs change and outputs are sampled on the falling edge, clear of the design's edge.
    // reset, then the records at one beat a cycle
    repeat (4) @(negedge clk);
    rst = 1'b0;
    cfg_pipes = settings[0][2:0];
    cfg_cells = settings[1];
    cfg_base = settings[2][27:0];
    @(negedge clk);
    for (n = 0; n < settings[3]; n = n + 1) begin
      ld_valid = 1'b1;
      ld_upper = beats[n][264];
      ld_addr = beats[n][263:256];
      ld_data = beats[n][255:0];
      @(negedge clk);
    end
    ld_valid = 1'b0;
    repeat (3) @(negedge clk);

    // forward sweep
    fwd_start = 1'b1;
    @(negedge clk);
    fwd_start = 1'b0;
    cycles = 1;
    while (!fwd_done && cycles < 200000) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    if (cycles != settings[5]) begin
      $display("LANE FAIL: fwd_done after %0d cycles, expected %0d", cycles, settings[5]);
      errors = errors + 1;
    end
    if (flag_pivot !== settings[6][0]) begin
      $display("LANE FAIL: flag_pivot %b, expected %b", flag_pivot, settings[6][0]);
      errors = errors + 1;
    end

    // every word the sweep wrote, and the records it left in place
    repeat (2) @(negedge clk);
    for (n = 0; n < settings[4]; n = n + 1) begin
      if (bank_word(expect_words[n][138:136], expect_words[n][135:128]) !== expect_words[n][127:0]) begin
        if (errors < 8)
          $display("LANE FAIL: bank %0d word %0d is %h, expected %h", expect_words[n][138:136],
                   expect_words[n][135:128], bank_word(expect_words[n][138:136], expect_words[n][135:128]),
                   expect_words[n][127:0]);
        errors = errors + 1;
      end
    end
    $display("forward sweep: %0d cycles, %0d words compared, %0d errors", cycles, settings[4], errors);

    // Schur exchanges, with gaps on both streams
    at = 0;
    for (ex = 0; ex < settings[10]; ex = ex + 1) begin
      schur_kind = exchange[at][49:48];
      schur_pipe = exchange[at][33:32];
      beats_in = exchange[at][31:16];
      beats_out = exchange[at][15:0];
      at = at + 1;
      schur_start = 1'b1;
      @(negedge clk);
      schur_start = 1'b0;
      n = 0;
      got = 0;
      guard = 0;
      while ((n < beats_in || got < beats_out) && guard < 2000) begin
        schur_in_valid = (n < beats_in) && (($urandom(seed) % 4) != 0);
        schur_in_data = exchange[at + n];
        schur_out_ready = ($urandom(seed + 7) % 3) != 0;
        seed = seed + 1;
        #0.25;
        if (schur_in_valid && schur_in_ready)
          n = n + 1;
        if (schur_out_valid && schur_out_ready) begin
          if (schur_out_data !== exchange[at + beats_in + got]) begin
            if (errors < 8)
              $display("LANE FAIL: exchange %0d beat %0d is %h, expected %h", ex, got, schur_out_data,
                       exchange[at + beats_in + got]);
            errors = errors + 1;
          end
          got = got + 1;
        end
        @(negedge clk);
        guard = guard + 1;
      end
      schur_in_valid = 1'b0;
      schur_out_ready = 1'b0;
      if (got != beats_out) begin
        $display("LANE FAIL: exchange %0d gave %0d of %0d beats", ex, got, beats_out);
        errors = errors + 1;
      end
      at = at + beats_in + beats_out;
      repeat (2) @(negedge clk);
    end
    $display("Schur exchanges: %0d, %0d errors so far", settings[10], errors);

    // dense solve of the step's junction system
    run_dense(settings[6][0]);

    // back sweep, with out_ready low in about one cycle of three
    cfg_inlet = settings[7][11:0];
    cfg_outlet = settings[7][23:12];
    for (n = 0; n < 18; n = n + 1)
      y_in[32 * n +: 32] = y_values[n];
    @(negedge clk);
    back_start = 1'b1;
    @(negedge clk);
    back_start = 1'b0;
    outputs = 0;
    back_cycles = 1;
    while (outputs < settings[8] && back_cycles < 100000) begin
      out_ready = ($urandom(seed) % 3) != 0;
      seed = seed + 1;
      #0.25;
      if (out_valid && out_ready) begin
        if (out_data !== expect_out[outputs]) begin
          if (errors < 8)
            $display("LANE FAIL: output %0d is %h, expected %h", outputs, out_data, expect_out[outputs]);
          errors = errors + 1;
        end
        outputs = outputs + 1;
      end
      @(negedge clk);
      back_cycles = back_cycles + 1;
    end
    out_ready = 1'b0;
    if (outputs != settings[8]) begin
      $display("LANE FAIL: %0d of %0d output rows", outputs, settings[8]);
      errors = errors + 1;
    end
    repeat (4) @(negedge clk);
    if (out_valid) begin
      $display("LANE FAIL: output valid after the last row");
      errors = errors + 1;
    end
    if (flag_nonfinite !== settings[9][0]) begin
      $display("LANE FAIL: flag_nonfinite %b, expected %b", flag_nonfinite, settings[9][0]);
      errors = errors + 1;
    end
    $display("back sweep: %0d cycles to the last row, %0d rows compared, %0d errors in all", back_cycles,
             outputs, errors);
    check_bank_clocks();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
