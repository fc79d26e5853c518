// Junction unit
//
// The unit owns the junction store. It clears S and s at step start and writes the junction and
// G records, then runs the junction phase: the Schur exchange with each lane for every pipe that
// ends in a junction, the copy of S and s into lane 0, and the collection of y from lane 0's dense
// solve. Pipes of different lanes overlap, but a pipe starts only when every lower-numbered pipe
// into the same junction has written its results, so no word is ever merged twice at once.

module bts_junction #(
  parameter LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 test_enable,

  input  wire [4*LANES-1:0]   cfg_used,
  input  wire [8*LANES-1:0]   cfg_lane,
  input  wire [8*LANES-1:0]   cfg_local,
  input  wire [12*LANES-1:0]  cfg_inlet,
  input  wire [12*LANES-1:0]  cfg_outlet,

  input  wire                 clear_start,
  output wire                 clear_done,
  input  wire                 rec_valid,
  output wire                 rec_ready,
  input  wire [255:0]         rec_data,
  output wire                 busy,

  input  wire                 jn_start,
  output reg                  jn_done,

  output wire [LANES-1:0]     schur_start,
  output wire [2*LANES-1:0]   schur_pipe,
  output wire [2*LANES-1:0]   schur_inlet_kind,
  output wire [LANES-1:0]     schur_in_valid,
  input  wire [LANES-1:0]     schur_in_ready,
  output wire [64*LANES-1:0]  schur_in_data,
  input  wire [LANES-1:0]     schur_out_valid,
  output wire [LANES-1:0]     schur_out_ready,
  input  wire [64*LANES-1:0]  schur_out_data,

  output wire                 jw_valid,
  output wire [1:0]           jw_bank,
  output wire [7:0]           jw_addr,
  output wire [127:0]         jw_data,

  output reg                  dense_start,
  input  wire                 dense_done,
  input  wire                 y_out_valid,
  input  wire [4:0]           y_out_index,
  input  wire [31:0]          y_out_data,
  output reg  [575:0]         y_bus
);

  localparam PIPES = 4 * LANES;

  localparam IDLE   = 3'd0;
  localparam ACCUM  = 3'd1;
  localparam COPY   = 3'd2;
  localparam DENSE  = 3'd3;
  localparam YWRITE = 3'd4;

  integer p;
  integer q;
  integer l;
  integer m;
  integer n;
  integer k;
  integer y_slot;
  integer a;
  integer b;
  integer c;
  integer d;
  integer e;
  integer g;
  integer h;
  integer u;

  // pipes that end in a junction
  wire [PIPES-1:0] g_pipes;

  genvar gp;
  generate
    for (gp = 0; gp < PIPES; gp = gp + 1) begin : g_pipe_decode
      assign g_pipes[gp] = cfg_used[gp] & (cfg_outlet[3*gp+2:3*gp+1] != 2'b11);
    end
  endgenerate

  // The configuration is static during a step. Local copies of what the dispatch compares keep
  // the long wires from the configuration registers off its paths.
  reg [PIPES-1:0]   exchange_pipes;
  reg [3*PIPES-1:0] outlet;
  reg [PIPES-1:0]   lane_member [0:LANES-1];

  always @(posedge clk) begin
    if (rst) begin
      exchange_pipes <= {PIPES{1'b0}};
      outlet         <= {3*PIPES{1'b0}};
    end else begin
      exchange_pipes <= g_pipes;
      outlet         <= cfg_outlet[3*PIPES-1:0];
    end
    for (a = 0; a < LANES; a = a + 1) begin
      for (b = 0; b < PIPES; b = b + 1) begin
        if (rst)
          lane_member[a][b] <= 1'b0;
        else
          lane_member[a][b] <= (cfg_lane[2*b +: 2] == a);
      end
    end
  end

  // store
  reg         sram_ce;
  reg         sram_we;
  reg  [7:0]  sram_addr;
  reg  [63:0] sram_wdata;
  wire [63:0] sram_rdata;
  reg         read_pending;
  reg  [63:0] rdata;
  wire        store_clk;

  // The store is clocked only in the cycles in which it is read or written.
  bts_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (sram_ce),
    .test_enable (test_enable),
    .gclk        (store_clk)
  );

  bts_sram_256x64 u_store (
    .clk   (store_clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // clear and records
  wire        load_valid;
  wire [7:0]  load_addr;
  wire [63:0] load_wdata;

  wire load_busy;

  bts_junction_load #(
    .PIPES (PIPES)
  ) u_load (
    .clk         (clk),
    .rst         (rst),
    .g_pipes     (g_pipes),
    .clear_start (clear_start),
    .clear_done  (clear_done),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .req_valid   (load_valid),
    .req_addr    (load_addr),
    .req_wdata   (load_wdata),
    .busy        (load_busy)
  );

  // phase
  reg        [2:0]       phase;
  reg                    copy_start;
  wire                   copy_done;
  wire                   copy_valid;
  wire       [7:0]       copy_addr;
  reg                    dense_seen;
  reg        [3:0]       y_word;
  reg        [PIPES-1:0] finished;
  reg        [PIPES-1:0] dispatched;
  wire       [PIPES-1:0] pending = exchange_pipes & ~finished;

  always @(posedge clk) begin
    if (rst) begin
      phase       <= IDLE;
      copy_start  <= 1'b0;
      dense_start <= 1'b0;
      jn_done     <= 1'b0;
      y_word      <= 4'd0;
    end else begin
      copy_start  <= 1'b0;
      dense_start <= 1'b0;
      jn_done     <= 1'b0;
      case (phase)
        IDLE: begin
          if (jn_start)
            phase <= ACCUM;
        end
        ACCUM: begin
          if (pending == {PIPES{1'b0}}) begin
            phase      <= COPY;
            copy_start <= 1'b1;
          end
        end
        COPY: begin
          if (copy_done) begin
            phase       <= DENSE;
            dense_start <= 1'b1;
          end
        end
        DENSE: begin
          if (dense_seen) begin
            phase  <= YWRITE;
            y_word <= 4'd0;
          end
        end
        default: begin
          y_word <= y_word + 4'd1;
          if (y_word == 4'd8) begin
            phase   <= IDLE;
            jn_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Only the lowest unfinished pipe into each junction may run. A later one would read S_jj and
  // s_j before the results of the earlier one are merged.
  reg [PIPES-1:0] eligible;
  reg [PIPES-1:0] followed;

  always @* begin
    for (p = 0; p < PIPES; p = p + 1) begin
      eligible[p] = pending[p] & ~dispatched[p];
      followed[p] = 1'b0;
      for (q = 0; q < PIPES; q = q + 1) begin
        if (q < p && pending[q] && outlet[3*q +: 3] == outlet[3*p +: 3])
          eligible[p] = 1'b0;
        if (q > p && pending[q] && outlet[3*q +: 3] == outlet[3*p +: 3])
          followed[p] = 1'b1;
      end
    end
  end

  // A lane takes a pipe that another pipe into the same junction waits for first, so that the
  // waiting pipe can be fetched while the lane works on a third one.
  reg [PIPES-1:0] wanted [0:LANES-1];
  reg [PIPES-1:0] candidates [0:LANES-1];

  always @* begin
    for (l = 0; l < LANES; l = l + 1) begin
      for (m = 0; m < PIPES; m = m + 1)
        wanted[l][m] = eligible[m] & lane_member[l][m];
      if ((wanted[l] & followed) != {PIPES{1'b0}})
        wanted[l] = wanted[l] & followed;
    end
  end

  // The candidates are registered. Within an accumulation one can only go stale by being
  // dispatched, which the choice below masks. Outside it they stay zero, because the last step's
  // finished pipes would make the next step's pipes look free.
  always @(posedge clk) begin
    for (c = 0; c < LANES; c = c + 1) begin
      if (rst || phase != ACCUM)
        candidates[c] <= {PIPES{1'b0}};
      else
        candidates[c] <= wanted[c];
    end
  end

  // dispatch
  reg  [LANES-1:0]   choose;
  reg  [3:0]         chosen [0:LANES-1];
  reg  [LANES-1:0]   eng_start;
  reg  [3:0]         eng_pipe [0:LANES-1];
  reg  [1:0]         eng_local [0:LANES-1];
  reg  [2:0]         eng_outlet [0:LANES-1];
  reg  [2:0]         eng_inlet [0:LANES-1];
  wire [LANES-1:0]   eng_free;
  wire [LANES-1:0]   eng_done;
  wire [4*LANES-1:0] eng_done_pipe;

  always @* begin
    for (n = 0; n < LANES; n = n + 1) begin
      choose[n] = 1'b0;
      chosen[n] = 4'd0;
      for (k = PIPES - 1; k >= 0; k = k - 1) begin
        if (candidates[n][k] && !dispatched[k] && eng_free[n] && !eng_start[n]) begin
          choose[n] = 1'b1;
          chosen[n] = k[3:0];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      finished   <= {PIPES{1'b0}};
      dispatched <= {PIPES{1'b0}};
      eng_start  <= {LANES{1'b0}};
      for (d = 0; d < LANES; d = d + 1) begin
        eng_pipe[d]   <= 4'd0;
        eng_local[d]  <= 2'd0;
        eng_outlet[d] <= 3'd0;
        eng_inlet[d]  <= 3'd0;
      end
    end else begin
      eng_start <= {LANES{1'b0}};
      if (phase == IDLE && jn_start) begin
        finished   <= {PIPES{1'b0}};
        dispatched <= {PIPES{1'b0}};
      end
      for (d = 0; d < LANES; d = d + 1) begin
        if (eng_done[d])
          finished[eng_done_pipe[4*d +: 4]] <= 1'b1;
        if (phase == ACCUM && choose[d]) begin
          dispatched[chosen[d]] <= 1'b1;
          eng_start[d]          <= 1'b1;
          eng_pipe[d]           <= chosen[d];
          eng_local[d]          <= cfg_local[2*chosen[d] +: 2];
          eng_outlet[d]         <= cfg_outlet[3*chosen[d] +: 3];
          eng_inlet[d]          <= cfg_inlet[3*chosen[d] +: 3];
        end
      end
    end
  end

  // exchange engines, one a lane
  wire [LANES-1:0]    eng_req_valid;
  wire [LANES-1:0]    eng_req_urgent;
  wire [LANES-1:0]    eng_req_we;
  wire [8*LANES-1:0]  eng_req_addr;
  wire [64*LANES-1:0] eng_req_wdata;
  reg  [LANES-1:0]    eng_grant;

  genvar gl;
  generate
    for (gl = 0; gl < LANES; gl = gl + 1) begin : g_lane
      bts_junction_exchange u_exchange (
        .clk              (clk),
        .rst              (rst),
        .start            (eng_start[gl]),
        .start_pipe       (eng_pipe[gl]),
        .start_local      (eng_local[gl]),
        .start_outlet     (eng_outlet[gl]),
        .start_inlet      (eng_inlet[gl]),
        .free             (eng_free[gl]),
        .done             (eng_done[gl]),
        .done_pipe        (eng_done_pipe[4*gl +: 4]),
        .req_valid        (eng_req_valid[gl]),
        .req_urgent       (eng_req_urgent[gl]),
        .req_we           (eng_req_we[gl]),
        .req_addr         (eng_req_addr[8*gl +: 8]),
        .req_wdata        (eng_req_wdata[64*gl +: 64]),
        .grant            (eng_grant[gl]),
        .rdata            (rdata),
        .schur_start      (schur_start[gl]),
        .schur_pipe       (schur_pipe[2*gl +: 2]),
        .schur_inlet_kind (schur_inlet_kind[2*gl +: 2]),
        .schur_in_valid   (schur_in_valid[gl]),
        .schur_in_ready   (schur_in_ready[gl]),
        .schur_in_data    (schur_in_data[64*gl +: 64]),
        .schur_out_valid  (schur_out_valid[gl]),
        .schur_out_ready  (schur_out_ready[gl]),
        .schur_out_data   (schur_out_data[64*gl +: 64])
      );
    end
  endgenerate

  // Port grant. A write, or a read of a pipe that its lane already works on, goes first, then the
  // lane with more pipes left, then the lower lane. Equal lanes would otherwise run in step and
  // leave the port idle while both compute.
  reg [2:0] lane_count [0:LANES-1];
  reg [2:0] lane_left [0:LANES-1];
  reg [3:0] rank;
  reg [3:0] best;
  reg       granted;
  reg [1:0] winner;

  always @* begin
    for (g = 0; g < LANES; g = g + 1) begin
      lane_count[g] = 3'd0;
      for (h = 0; h < PIPES; h = h + 1) begin
        if (pending[h] && lane_member[g][h])
          lane_count[g] = lane_count[g] + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    for (e = 0; e < LANES; e = e + 1) begin
      if (rst)
        lane_left[e] <= 3'd0;
      else
        lane_left[e] <= lane_count[e];
    end
  end

  wire other_source = load_valid | copy_valid | (phase == YWRITE);

  always @* begin
    granted   = 1'b0;
    winner    = 2'd0;
    best      = 4'd0;
    eng_grant = {LANES{1'b0}};
    for (u = 0; u < LANES; u = u + 1) begin
      rank = {eng_req_urgent[u], lane_left[u]};
      if (eng_req_valid[u] && (!granted || rank > best)) begin
        granted = 1'b1;
        winner  = u[1:0];
        best    = rank;
      end
    end
    if (other_source)
      granted = 1'b0;
    if (granted)
      eng_grant[winner] = 1'b1;
  end

  // copy into lane 0
  bts_junction_copy u_copy (
    .clk       (clk),
    .rst       (rst),
    .start     (copy_start),
    .done      (copy_done),
    .req_valid (copy_valid),
    .req_addr  (copy_addr),
    .rdata     (rdata),
    .jw_valid  (jw_valid),
    .jw_bank   (jw_bank),
    .jw_addr   (jw_addr),
    .jw_data   (jw_data)
  );

  // y words for the store
  reg [63:0] y_pair;

  always @* begin
    case (y_word)
      4'd0:    y_pair = y_bus[63:0];
      4'd1:    y_pair = y_bus[127:64];
      4'd2:    y_pair = y_bus[191:128];
      4'd3:    y_pair = y_bus[255:192];
      4'd4:    y_pair = y_bus[319:256];
      4'd5:    y_pair = y_bus[383:320];
      4'd6:    y_pair = y_bus[447:384];
      4'd7:    y_pair = y_bus[511:448];
      default: y_pair = y_bus[575:512];
    endcase
  end

  // port register and read data
  always @(posedge clk) begin
    if (rst) begin
      sram_ce      <= 1'b0;
      sram_we      <= 1'b0;
      sram_addr    <= 8'd0;
      sram_wdata   <= 64'd0;
      read_pending <= 1'b0;
      rdata        <= 64'd0;
    end else begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;

      // The engines come first because their request is the latest to settle. The grant is
      // never given while another source requests.
      if (granted) begin
        sram_ce    <= 1'b1;
        sram_we    <= eng_req_we[winner];
        sram_addr  <= eng_req_addr[8*winner +: 8];
        sram_wdata <= eng_req_wdata[64*winner +: 64];
      end else if (load_valid) begin
        sram_ce    <= 1'b1;
        sram_we    <= 1'b1;
        sram_addr  <= load_addr;
        sram_wdata <= load_wdata;
      end else if (copy_valid) begin
        sram_ce   <= 1'b1;
        sram_addr <= copy_addr;
      end else if (phase == YWRITE) begin
        sram_ce    <= 1'b1;
        sram_we    <= 1'b1;
        sram_addr  <= 8'd174 + {4'd0, y_word};
        sram_wdata <= y_pair;
      end

      // The macro's output is valid only in the cycle after a read, so it is caught here.
      read_pending <= sram_ce & ~sram_we;
      if (read_pending)
        rdata <= sram_rdata;
    end
  end

  // y from lane 0
  reg        y_valid;
  reg [4:0]  y_index;
  reg [31:0] y_data;

  always @(posedge clk) begin
    if (rst) begin
      y_valid    <= 1'b0;
      y_index    <= 5'd0;
      y_data     <= 32'd0;
      dense_seen <= 1'b0;
      y_bus      <= 576'd0;
    end else begin
      y_valid    <= y_out_valid;
      y_index    <= y_out_index;
      y_data     <= y_out_data;
      dense_seen <= dense_done;
      // One constant-base write a value: a variable-base part-select on the left
      // comes out of some netlist writers as a read at a negative offset.
      for (y_slot = 0; y_slot < 18; y_slot = y_slot + 1) begin
        if (y_valid && y_index == y_slot)
          y_bus[32 * y_slot +: 32] <= y_data;
      end
    end
  end

  // work left after the load phase
  assign busy = load_busy | sram_ce | read_pending | (phase != IDLE);

endmodule
