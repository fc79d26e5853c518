// Unit testbench of the junction unit
//
// The lanes are stand-ins. Each one checks the stream it gets against the bench's own copy of the
// store and answers with fixed transforms of its inputs (rotations and XORs with G), so the order
// in which pipes into one junction are merged shows in the final S. The copy into lane 0 is
// compared with that copy word for word, which also catches a half word lost in a merge.
// The store's macro must be clocked exactly in the cycles in which it is enabled, and busy must be
// high while the records are loaded and low while the unit is idle.

`timescale 1ns/1ps

module junction_tb;

  localparam LANES    = 2;
  localparam PIPES    = 4 * LANES;
  localparam BOUNDARY = 3'd7;
  localparam WATCHDOG = 200000;

  // clock and reset
  real  period_ns;
  logic clk;
  logic rst;
  int   cycle;
  int   errors;
  int   resets;
  int   latency;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge rst)
    resets = resets + 1;

  // random numbers (xorshift, the same in every simulator)
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [31:0] rotate(logic [31:0] value, int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  // configuration
  logic [PIPES-1:0]   cfg_used;
  logic [2*PIPES-1:0] cfg_lane;
  logic [2*PIPES-1:0] cfg_local;
  logic [3*PIPES-1:0] cfg_inlet;
  logic [3*PIPES-1:0] cfg_outlet;

  int pipe_lane   [PIPES];
  int pipe_inlet  [PIPES];
  int pipe_outlet [PIPES];
  bit pipe_used   [PIPES];

  // unit under test
  logic               test_enable;
  logic               busy;
  logic               clear_start;
  logic               clear_done;
  logic               rec_valid;
  logic               rec_ready;
  logic [255:0]       rec_data;
  logic               jn_start;
  logic               jn_done;
  logic [LANES-1:0]   schur_start;
  logic [2*LANES-1:0] schur_pipe;
  logic [2*LANES-1:0] schur_inlet_kind;
  logic [LANES-1:0]   schur_in_valid;
  logic [LANES-1:0]   schur_in_ready;
  logic [64*LANES-1:0] schur_in_data;
  logic [LANES-1:0]   schur_out_valid;
  logic [LANES-1:0]   schur_out_ready;
  logic [64*LANES-1:0] schur_out_data;
  logic               jw_valid;
  logic [1:0]         jw_bank;
  logic [7:0]         jw_addr;
  logic [127:0]       jw_data;
  logic               dense_start;
  logic               dense_done;
  logic               y_out_valid;
  logic [4:0]         y_out_index;
  logic [31:0]        y_out_data;
  logic [575:0]       y_bus;

  bts_junction dut (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .cfg_used         (cfg_used),
    .cfg_lane         (cfg_lane),
    .cfg_local        (cfg_local),
    .cfg_inlet        (cfg_inlet),
    .cfg_outlet       (cfg_outlet),
    .clear_start      (clear_start),
    .clear_done       (clear_done),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .busy             (busy),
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
    .dense_done       (dense_done),
    .y_out_valid      (y_out_valid),
    .y_out_index      (y_out_index),
    .y_out_data       (y_out_data),
    .y_bus            (y_bus)
  );

  // bench copy of the store
  logic [31:0] big_s   [18][18];
  logic [31:0] small_s [18];
  logic [31:0] g_block [PIPES][9];
  logic [31:0] k_block [6][9];
  logic [31:0] r_block [6][3];

  // per-step state
  bit  gaps;
  bit  started  [PIPES];
  bit  finished [PIPES];
  int  exchanges;
  int  last_accept;
  bit  clear_seen;
  int  t_clear_start;
  int  t_clear_done;
  int  t_jn_start;
  int  t_last_result;
  int  t_first_jw;
  int  t_last_jw;
  int  t_dense_start;
  int  t_dense_done;
  int  t_jn_done;
  int  dense_starts;
  int  jn_dones;

  function automatic void fail(string text);
    errors = errors + 1;
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit has_outlet(int p);
    return pipe_used[p] && pipe_outlet[p] < 6;
  endfunction

  function automatic int inlet_kind(int p);
    if (pipe_inlet[p] == pipe_outlet[p])
      return 2;
    if (pipe_inlet[p] < 6)
      return 1;
    return 0;
  endfunction

  // configuration from the pipe lists
  task automatic apply_config();
    int count [LANES];
    for (int l = 0; l < LANES; l++)
      count[l] = 0;
    for (int p = 0; p < PIPES; p++) begin
      cfg_used[p]          = pipe_used[p];
      cfg_lane[2*p +: 2]   = pipe_lane[p][1:0];
      cfg_inlet[3*p +: 3]  = pipe_inlet[p][2:0];
      cfg_outlet[3*p +: 3] = pipe_outlet[p][2:0];
      cfg_local[2*p +: 2]  = 2'd0;
      if (pipe_used[p]) begin
        cfg_local[2*p +: 2] = count[pipe_lane[p]][1:0];
        count[pipe_lane[p]] = count[pipe_lane[p]] + 1;
      end
    end
  endtask

  task automatic clear_pipes();
    for (int p = 0; p < PIPES; p++) begin
      pipe_used[p]   = 1'b0;
      pipe_lane[p]   = 0;
      pipe_inlet[p]  = BOUNDARY;
      pipe_outlet[p] = BOUNDARY;
    end
  endtask

  task automatic set_pipe(int p, int lane, int inlet, int outlet);
    pipe_used[p]   = 1'b1;
    pipe_lane[p]   = lane;
    pipe_inlet[p]  = inlet;
    pipe_outlet[p] = outlet;
  endtask

  // random network with at most four pipes a lane
  task automatic random_network();
    int count [LANES];
    int ends [7];
    ends = '{0, 1, 2, 3, 4, 5, 7};
    clear_pipes();
    for (int l = 0; l < LANES; l++)
      count[l] = 0;
    for (int p = 0; p < PIPES; p++) begin
      if (random_below(4) != 0) begin
        int lane;
        lane = random_below(LANES);
        if (count[lane] == 4)
          lane = 1 - lane;
        count[lane] = count[lane] + 1;
        set_pipe(p, lane, ends[random_below(7)], ends[random_below(7)]);
      end
    end
  endtask

  // step data and the store after the records
  task automatic new_data();
    for (int j = 0; j < 6; j++) begin
      for (int e = 0; e < 9; e++)
        k_block[j][e] = random_word();
      for (int a = 0; a < 3; a++)
        r_block[j][a] = random_word();
    end
    for (int p = 0; p < PIPES; p++) begin
      for (int e = 0; e < 9; e++)
        g_block[p][e] = random_word();
    end
    for (int r = 0; r < 18; r++) begin
      small_s[r] = r_block[r / 3][r % 3];
      for (int c = 0; c < 18; c++) begin
        big_s[r][c] = 32'd0;
        if (r / 3 == c / 3)
          big_s[r][c] = k_block[r / 3][3 * (r % 3) + c % 3];
      end
    end
  endtask

  // records on the assembly side, entered and left at a falling edge
  task automatic send_beat(logic [255:0] beat);
    if (gaps) begin
      int idle;
      idle = random_below(4);
      if (idle != 0) begin
        rec_valid = 1'b0;
        rec_data  = {8{random_word()}};
      end
      for (int i = 0; i < idle; i++)
        @(negedge clk);
    end
    rec_valid = 1'b1;
    rec_data  = beat;
    forever begin
      @(posedge clk);
      if (rec_ready) begin
        if (!clear_seen && !clear_done)
          fail("record beat taken before the clear finished");
        if (last_accept >= 0 && cycle - last_accept < 4)
          fail($sformatf("record beats %0d cycles apart", cycle - last_accept));
        last_accept = cycle;
        break;
      end
    end
    @(negedge clk);
  endtask

  task automatic send_records();
    logic [255:0] beat;
    for (int j = 0; j < 6; j++) begin
      for (int e = 0; e < 8; e++)
        beat[32*e +: 32] = k_block[j][e];
      send_beat(beat);
      beat = {4{random_word(), random_word()}};
      beat[31:0]   = k_block[j][8];
      beat[63:32]  = r_block[j][0];
      beat[95:64]  = r_block[j][1];
      beat[127:96] = r_block[j][2];
      send_beat(beat);
    end
    for (int p = 0; p < PIPES; p++) begin
      if (has_outlet(p)) begin
        for (int e = 0; e < 8; e++)
          beat[32*e +: 32] = g_block[p][e];
        send_beat(beat);
        beat = {4{random_word(), random_word()}};
        beat[31:0] = g_block[p][8];
        send_beat(beat);
      end
    end
    rec_valid = 1'b0;
    rec_data  = {8{random_word()}};
  endtask

  // lane stand-ins
  logic [LANES-1:0]    in_ready;
  logic [LANES-1:0]    out_valid;
  logic [64*LANES-1:0] out_data;

  assign schur_in_ready  = in_ready;
  assign schur_out_valid = out_valid;
  assign schur_out_data  = out_data;

  function automatic int pipe_of(int lane, int local_index);
    for (int p = 0; p < PIPES; p++) begin
      if (pipe_used[p] && pipe_lane[p] == lane && cfg_local[2*p +: 2] == local_index)
        return p;
    end
    return -1;
  endfunction

  task automatic serve_pipe(int lane);
    logic [31:0] stream [32];
    logic [31:0] answer [22];
    int p;
    int j;
    int k;
    int kind;
    int inputs;
    int outputs;
    int beat;
    int generation;

    p = pipe_of(lane, schur_pipe[2*lane +: 2]);
    if (p < 0 || !has_outlet(p)) begin
      fail($sformatf("lane %0d started on local pipe %0d, which has no outlet junction",
                     lane, schur_pipe[2*lane +: 2]));
      return;
    end
    j    = pipe_outlet[p];
    k    = pipe_inlet[p];
    kind = inlet_kind(p);
    if (schur_inlet_kind[2*lane +: 2] != kind[1:0])
      fail($sformatf("pipe %0d inlet kind %0d, expected %0d",
                     p, schur_inlet_kind[2*lane +: 2], kind));
    if (started[p])
      fail($sformatf("pipe %0d started twice", p));
    for (int q = 0; q < PIPES; q++) begin
      if (q < p && has_outlet(q) && pipe_outlet[q] == j && !finished[q])
        fail($sformatf("pipe %0d started before pipe %0d into the same junction", p, q));
    end
    started[p] = 1'b1;
    generation = resets;

    // expected stream
    inputs = 0;
    for (int e = 0; e < 9; e++)
      stream[inputs++] = g_block[p][e];
    for (int e = 0; e < 9; e++)
      stream[inputs++] = big_s[3*j + e/3][3*j + e%3];
    if (kind == 1) begin
      for (int e = 0; e < 9; e++)
        stream[inputs++] = big_s[3*j + e/3][3*k + e%3];
    end
    for (int a = 0; a < 3; a++)
      stream[inputs++] = small_s[3*j + a];
    stream[inputs] = 32'd0;

    // take the input beats
    beat = 0;
    while (2 * beat < inputs) begin
      @(negedge clk);
      in_ready[lane] = !gaps || random_below(3) != 0;
      @(posedge clk);
      if (resets != generation)
        return;
      if (schur_in_valid[lane] && in_ready[lane]) begin
        if (schur_in_data[64*lane +: 64] !== {stream[2*beat+1], stream[2*beat]})
          fail($sformatf("pipe %0d input beat %0d is %h, expected %h", p, beat,
                         schur_in_data[64*lane +: 64], {stream[2*beat+1], stream[2*beat]}));
        beat++;
      end
    end
    @(negedge clk);
    in_ready[lane] = 1'b0;

    // S_jj' = rot1(S_jj) ^ G, S_jk' = rot5(S_jk) ^ ~G, s' = rot3(s) ^ G(a,a) ^ p
    outputs = 0;
    for (int e = 0; e < 9; e++) begin
      answer[outputs] = rotate(big_s[3*j + e/3][3*j + e%3], 1) ^ g_block[p][e];
      big_s[3*j + e/3][3*j + e%3] = answer[outputs];
      outputs++;
    end
    if (kind == 1) begin
      for (int e = 0; e < 9; e++) begin
        answer[outputs] = rotate(big_s[3*j + e/3][3*k + e%3], 5) ^ ~g_block[p][e];
        big_s[3*j + e/3][3*k + e%3] = answer[outputs];
        outputs++;
      end
    end
    for (int a = 0; a < 3; a++) begin
      answer[outputs] = rotate(small_s[3*j + a], 3) ^ g_block[p][4*a] ^ p;
      small_s[3*j + a] = answer[outputs];
      outputs++;
    end
    answer[outputs] = random_word();

    for (int i = 0; i < latency; i++)
      @(negedge clk);
    if (resets != generation)
      return;

    // send the results
    beat = 0;
    while (2 * beat < outputs) begin
      if (gaps) begin
        while (random_below(3) == 0)
          @(negedge clk);
      end
      if (resets != generation)
        return;
      out_valid[lane]            = 1'b1;
      out_data[64*lane +: 64]    = {answer[2*beat+1], answer[2*beat]};
      forever begin
        @(posedge clk);
        if (resets != generation)
          return;
        if (schur_out_ready[lane])
          break;
      end
      t_last_result = cycle;
      @(negedge clk);
      out_valid[lane]         = 1'b0;
      out_data[64*lane +: 64] = {random_word(), random_word()};
      beat++;
    end
    finished[p] = 1'b1;
    exchanges   = exchanges + 1;
  endtask

  for (genvar gl = 0; gl < LANES; gl++) begin : g_standin
    initial begin
      in_ready[gl]            = 1'b0;
      out_valid[gl]           = 1'b0;
      out_data[64*gl +: 64]   = 64'd0;
      forever begin
        @(posedge clk);
        if (!rst && schur_in_valid[gl])
          fail($sformatf("lane %0d offered an input beat outside a pipe", gl));
        if (!rst && schur_start[gl]) begin
          serve_pipe(gl);
          in_ready[gl]  = 1'b0;
          out_valid[gl] = 1'b0;
        end
      end
    end
  end

  // lane 0 bank image and the copy check
  logic [127:0] bank [4][256];
  bit           written [4][256];
  int           bank_writes;

  always @(posedge clk) begin
    if (!rst && jw_valid) begin
      if (written[jw_bank][jw_addr])
        fail($sformatf("bank J%0d address %0d written twice", jw_bank, jw_addr));
      if (jw_addr >= 8'd36 || (!jw_addr[0] && jw_bank != 2'd3))
        fail($sformatf("copy wrote J%0d address %0d, which holds no S word", jw_bank, jw_addr));
      written[jw_bank][jw_addr] = 1'b1;
      bank[jw_bank][jw_addr]    = jw_data;
      bank_writes               = bank_writes + 1;
      if (t_first_jw < 0)
        t_first_jw = cycle;
      t_last_jw = cycle;
    end
  end

  task automatic check_copy();
    logic [127:0] expect_word;
    if (bank_writes != 90)
      fail($sformatf("copy wrote %0d bank words, expected 90", bank_writes));
    for (int r = 0; r < 18; r++) begin
      for (int w = 3; w < 8; w++) begin
        int b;
        int a;
        b = w % 4;
        a = 2 * r + w / 4;
        if (w < 7)
          expect_word = {big_s[r][4*w-9], big_s[r][4*w-10], big_s[r][4*w-11], big_s[r][4*w-12]};
        else
          expect_word = {32'd0, small_s[r], big_s[r][17], big_s[r][16]};
        if (!written[b][a])
          fail($sformatf("slot %0d word %0d (J%0d address %0d) never written", r, w, b, a));
        else if (bank[b][a] !== expect_word)
          fail($sformatf("slot %0d word %0d is %h, expected %h", r, w, bank[b][a], expect_word));
      end
    end
  endtask

  // dense solve stand-in on lane 0
  logic [31:0] y_value [18];

  initial begin
    dense_done  = 1'b0;
    y_out_valid = 1'b0;
    y_out_index = 5'd0;
    y_out_data  = 32'd0;
    forever begin
      @(posedge clk);
      if (!rst && dense_start) begin
        int order [18];
        t_dense_start = cycle;
        dense_starts  = dense_starts + 1;
        for (int i = 0; i < 18; i++)
          order[i] = i;
        for (int i = 17; i > 0; i--) begin
          int other;
          int swap;
          other        = random_below(i + 1);
          swap         = order[i];
          order[i]     = order[other];
          order[other] = swap;
        end
        for (int i = 0; i < 18; i++) begin
          @(negedge clk);
          while (random_below(2) == 0)
            @(negedge clk);
          y_value[order[i]] = random_word();
          y_out_valid = 1'b1;
          y_out_index = order[i][4:0];
          y_out_data  = y_value[order[i]];
          if (i == 17 && random_below(2) == 0)
            dense_done = 1'b1;
          @(negedge clk);
          y_out_valid = 1'b0;
          y_out_data  = random_word();
        end
        if (!dense_done) begin
          for (int i = random_below(6); i > 0; i--)
            @(negedge clk);
          dense_done = 1'b1;
          @(negedge clk);
        end
        dense_done = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && clear_start)
      t_clear_start = cycle;
    if (!rst && jn_start)
      t_jn_start = cycle;
    if (!rst && dense_done)
      t_dense_done = cycle;
    if (!rst && jn_done) begin
      t_jn_done = cycle;
      jn_dones  = jn_dones + 1;
    end
    if (!rst && clear_done) begin
      t_clear_done = cycle;
      clear_seen   = 1'b1;
    end
    if (!rst && rec_ready && !clear_seen)
      fail("rec_ready high before the clear finished");
  end

  // store clock and busy
  int store_edges;
  int store_enabled;
  int gate_errors [4];
  bit unit_idle;
  bit load_work;
  int load_beats;

  function automatic void gate_fail(int check, string text);
    if (gate_errors[check] < 4)
      $display("JUNCTION FAIL cycle %0d: %s", cycle, text);
    gate_errors[check] = gate_errors[check] + 1;
    errors = errors + 1;
  endfunction

  // Edges in reset are left out: the gate starts from an unknown enable.
  always @(posedge dut.u_store.u_ram.clk) begin
    if (!rst) begin
      store_edges = store_edges + 1;
      if (dut.u_store.u_ram.ce_in !== 1'b1)
        gate_fail(0, $sformatf("store clock edge with ce_in %b", dut.u_store.u_ram.ce_in));
    end
  end

  // The bench marks the unit idle after the records and after jn_done. A start, a clear or a reset
  // ends that, and the load's work runs from the clear to the last record taken.
  always @(posedge clk) begin
    if (rst) begin
      unit_idle = 1'b1;
      load_work = 1'b0;
    end else begin
      if (dut.u_store.u_ram.ce_in === 1'b1)
        store_enabled = store_enabled + 1;
      if (unit_idle && busy !== 1'b0)
        gate_fail(2, $sformatf("busy %b while the unit is idle", busy));
      if (load_work && busy !== 1'b1)
        gate_fail(3, $sformatf("busy %b while the load unit has %0d record beats to take", busy, load_beats));
      if (clear_start || jn_start)
        unit_idle = 1'b0;
      if (clear_start)
        load_work = 1'b1;
      if (rec_valid && rec_ready) begin
        load_beats = load_beats - 1;
        if (load_beats == 0)
          load_work = 1'b0;
      end
    end
  end

  task automatic check_store_clock();
    if (store_edges != store_enabled)
      gate_fail(1, $sformatf("store macro had %0d clock edges in %0d cycles with ce_in high", store_edges,
                             store_enabled));
    $display("store clock: %0d edges in %0d cycles", store_edges, cycle);
  endtask

  // one step through the unit
  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic begin_step(bit with_gaps);
    gaps = with_gaps;
    apply_config();
    new_data();
    for (int p = 0; p < PIPES; p++) begin
      started[p]  = 1'b0;
      finished[p] = 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++)
        written[b][a] = 1'b0;
    end
    exchanges     = 0;
    bank_writes   = 0;
    last_accept   = -1;
    clear_seen    = 1'b0;
    dense_starts  = 0;
    jn_dones      = 0;
    t_first_jw    = -1;
    t_last_result = -1;
    load_beats    = 12;
    for (int p = 0; p < PIPES; p++) begin
      if (has_outlet(p))
        load_beats += 2;
    end

    // The first junction beat is offered right after clear_start and must wait for the clear.
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    send_records();
    repeat (4 + random_below(8)) @(negedge clk);
    if (rec_ready)
      fail("rec_ready high after the last record");
    unit_idle = 1'b1;
  endtask

  task automatic finish_step(string name);
    int expected;
    pulse(jn_start);
    fork
      begin
        wait (jn_dones != 0);
      end
      begin
        repeat (20000) @(posedge clk);
        fail($sformatf("%s: no jn_done", name));
      end
    join_any
    disable fork;
    repeat (3) @(posedge clk);

    expected = 0;
    for (int p = 0; p < PIPES; p++) begin
      if (has_outlet(p))
        expected++;
    end
    if (exchanges != expected)
      fail($sformatf("%s: %0d exchanges, expected %0d", name, exchanges, expected));
    if (dense_starts != 1 || jn_dones != 1)
      fail($sformatf("%s: %0d dense starts and %0d jn_done pulses", name, dense_starts, jn_dones));
    if (t_jn_done <= t_dense_done)
      fail($sformatf("%s: jn_done before dense_done", name));
    check_copy();
    for (int i = 0; i < 18; i++) begin
      if (y_bus[32*i +: 32] !== y_value[i])
        fail($sformatf("%s: y_%0d is %h, expected %h", name, i, y_bus[32*i +: 32], y_value[i]));
    end

    // The copy makes its first bank write 8 cycles after it starts.
    $display("step %s  exchanges %0d  clear %0d  accumulation %0d  copy %0d  y %0d",
             name, expected, t_clear_done - t_clear_start, t_first_jw - 8 - t_jn_start,
             t_dense_start - t_first_jw + 8, t_jn_done - t_dense_done);
    unit_idle = 1'b1;
  endtask

  task automatic run_step(string name, bit with_gaps);
    begin_step(with_gaps);
    finish_step(name);
  endtask

  // networks
  task automatic benchmark_network();
    clear_pipes();
    set_pipe(0, 0, 0, 1);
    set_pipe(1, 0, 1, 2);
    set_pipe(2, 0, 2, 3);
    set_pipe(3, 0, 7, 0);
    set_pipe(4, 1, 1, 4);
    set_pipe(5, 1, 4, 5);
    set_pipe(6, 1, 5, 7);
    set_pipe(7, 1, 3, 5);
  endtask

  task automatic eight_network();
    clear_pipes();
    set_pipe(0, 0, 5, 0);
    set_pipe(1, 0, 0, 1);
    set_pipe(2, 0, 1, 2);
    set_pipe(3, 0, 1, 2);
    set_pipe(4, 1, 2, 3);
    set_pipe(5, 1, 3, 4);
    set_pipe(6, 1, 4, 5);
    set_pipe(7, 1, 4, 5);
  endtask

  task automatic junction_network();
    clear_pipes();
    set_pipe(0, 0, 3, 2);
    set_pipe(1, 0, 2, 2);
    set_pipe(2, 0, 7, 4);
    set_pipe(3, 0, 5, 7);
    set_pipe(4, 1, 2, 0);
    set_pipe(5, 1, 1, 2);
    set_pipe(6, 1, 0, 1);
  endtask

  // main sequence
  initial begin
    int seed;
    errors       = 0;
    resets       = 0;
    cycle        = 0;
    rst          = 1'b1;
    cfg_used     = '0;
    cfg_lane     = '0;
    cfg_local    = '0;
    cfg_inlet    = '1;
    cfg_outlet   = '1;
    clear_start  = 1'b0;
    rec_valid    = 1'b0;
    rec_data     = '0;
    jn_start     = 1'b0;
    t_dense_done = 0;
    t_jn_done    = 0;
    test_enable  = 1'b0;
    store_edges   = 0;
    store_enabled = 0;
    load_beats    = 0;
    for (int c = 0; c < 4; c++)
      gate_errors[c] = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // cycles from a lane's last input beat to its first result beat
    if (!$value$plusargs("latency=%d", latency))
      latency = 24;
    random_state = 32'h9E3779B9 ^ seed;
    clear_pipes();
    apply_config();

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // benchmark network, lanes never stall
    benchmark_network();
    run_step("benchmark", 1'b0);

    // eight exchanges, each with S_jk, two pairs into one junction
    eight_network();
    run_step("eight-pipes", 1'b0);

    // loop pipe, pipes of both lanes into junction 2, S_jj and S_jk in one word on both sides
    junction_network();
    run_step("junctions", 1'b1);

    // one pipe: its first junction beat waits for the clear
    clear_pipes();
    set_pipe(0, 0, 7, 3);
    run_step("small", 1'b1);

    // no pipe ends in a junction
    clear_pipes();
    set_pipe(0, 0, 7, 7);
    set_pipe(5, 1, 0, 7);
    run_step("no-outlet", 1'b1);

    // reset in the middle of the exchanges, then a full step
    benchmark_network();
    begin_step(1'b1);
    pulse(jn_start);
    repeat (60) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    junction_network();
    run_step("after-reset", 1'b1);

    for (int n = 0; n < 6; n++) begin
      random_network();
      run_step($sformatf("random-%0d", n), 1'b1);
    end

    check_store_clock();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG * 1.0);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
