// Command parser, configuration and status packets
//
// Beats from the command FIFO are parsed into a shadow configuration, which a
// packet changes only once its last beat is in. STEP_START walks the shadow
// pipes one a cycle through a fetch register, checks them and builds the
// active per-lane and per-pipe tables in the same pass, then checks the lane
// sums, and the step starts if no error was found. Status packets come from
// the parser (refusals, malformed headers) and from the end of a step, one at
// a time through a snapshot register.

module bts_config #(
  parameter LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst,

  input  wire                 cmd_valid,
  output wire                 cmd_ready,
  input  wire [63:0]          cmd_data,
  input  wire                 fab_reset_seen,

  output reg                  sts_valid,
  output wire [63:0]          sts_beat0,
  output wire [63:0]          sts_beat1,
  input  wire                 sts_done,
  input  wire                 sts_dropped,

  input  wire                 step_busy,
  output reg                  step_start,
  input  wire                 done_request,
  output wire                 done_ack,
  input  wire [15:0]          solve_cycles,
  input  wire                 flag_pivot,
  input  wire [13*LANES-1:0]  lane_pivot_first,
  input  wire                 flag_nonfinite,
  input  wire                 flag_stalled,

  output reg  [3*LANES-1:0]   lane_pipes,
  output reg  [32*LANES-1:0]  lane_cells,
  output reg  [28*LANES-1:0]  lane_base,
  output reg  [12*LANES-1:0]  lane_inlet,
  output reg  [12*LANES-1:0]  lane_outlet,
  output wire [8*LANES-1:0]   lane_rows,

  output reg  [4*LANES-1:0]   pipe_used,
  output reg  [8*LANES-1:0]   pipe_lane,
  output reg  [8*LANES-1:0]   pipe_local,
  output reg  [12*LANES-1:0]  pipe_inlet,
  output reg  [12*LANES-1:0]  pipe_outlet,
  output reg  [32*LANES-1:0]  pipe_cells,
  output reg  [10:0]          in_beats,
  output reg  [9:0]           out_beats
);

  localparam PIPES = 4 * LANES;

  localparam S_IDLE    = 3'd0;
  localparam S_PAYLOAD = 3'd1;
  localparam S_SKIP    = 3'd2;
  localparam S_WALK    = 3'd3;
  localparam S_SUM     = 3'd4;
  localparam S_CHECK   = 3'd5;
  localparam S_STATUS  = 3'd6;

  localparam KIND_DONE    = 2'd1;
  localparam KIND_REFUSED = 2'd2;
  localparam KIND_ERROR   = 2'd3;

  localparam BOUNDARY = 3'd7;

  reg [2:0]  state;
  reg [3:0]  packet_op;
  reg        second_payload;
  reg [63:0] payload0;
  reg [15:0] walk_tag;
  reg [3:0]  walk_pipe;
  reg [5:0]  walk_errors;
  reg        walk_any_used;
  reg [1:0]  request_kind;
  reg [5:0]  request_errors;
  reg [15:0] request_tag;

  // Shadow configuration

  reg [8*PIPES-1:0] shadow_cells;
  reg [2*PIPES-1:0] shadow_lane;
  reg [3*PIPES-1:0] shadow_inlet;
  reg [3*PIPES-1:0] shadow_outlet;
  reg               shadow_unbuilt;

  // Reset flags and counters

  reg        flag_core;
  reg        flag_fab;
  reg        fab_seen_before;
  reg [15:0] dropped_partial;
  reg [15:0] dropped_status;
  reg        partial_full;
  reg        status_full;

  wire fab_edge = fab_reset_seen & !fab_seen_before;

  // Beat decode

  wire       is_header = cmd_data[63];
  wire [3:0] opcode = cmd_data[59:56];
  wire [7:0] beat_count = cmd_data[55:48];
  wire       marker_ok = (cmd_data[63:60] == 4'hD);

  reg [7:0] expected_count;
  always @* begin
    case (opcode)
      4'd1: expected_count = 8'd2;
      4'd2: expected_count = 8'd1;
      4'd3: expected_count = 8'd2;
      default: expected_count = 8'd0;
    endcase
  end

  wire known_op = (opcode >= 4'd1) & (opcode <= 4'd4);
  wire well_formed = marker_ok & known_op & (beat_count == expected_count);
  wire is_start = (opcode == 4'd4);

  // step_busy rises at the edge after step_start, so a STEP_START taken in
  // the step_start cycle must already be refused.
  wire step_running = step_busy | step_start;

  assign cmd_ready = (state == S_IDLE) | (state == S_PAYLOAD) | (state == S_SKIP);

  wire take = cmd_valid & cmd_ready;
  wire take_header = take & is_header;
  wire take_payload = take & !is_header;
  wire last_payload = (packet_op == 4'd2) | second_payload;
  wire last_taken = (state == S_PAYLOAD) & take_payload & last_payload;

  // Fetch of one shadow pipe a cycle

  reg [7:0] pick_cells;
  reg [1:0] pick_lane;
  reg [2:0] pick_inlet;
  reg [2:0] pick_outlet;
  integer   w;

  always @* begin
    pick_cells = 8'd0;
    pick_lane = 2'd0;
    pick_inlet = BOUNDARY;
    pick_outlet = BOUNDARY;
    for (w = 0; w < PIPES; w = w + 1) begin
      if (walk_pipe == w) begin
        pick_cells = shadow_cells[w*8 +: 8];
        pick_lane = shadow_lane[w*2 +: 2];
        pick_inlet = shadow_inlet[w*3 +: 3];
        pick_outlet = shadow_outlet[w*3 +: 3];
      end
    end
  end

  wire walk_last = (walk_pipe == PIPES - 1);

  reg       fetch_valid;
  reg       fetch_used;
  reg       fetch_lane_ok;
  reg [3:0] fetch_pipe;
  reg [7:0] fetch_cells;
  reg [1:0] fetch_lane;
  reg [2:0] fetch_inlet;
  reg [2:0] fetch_outlet;

  always @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_used <= 1'b0;
    end else begin
      fetch_valid <= (state == S_WALK);
      fetch_used <= (state == S_WALK) & (pick_cells != 8'd0);
    end
  end

  // Cells to add to each lane number, decoded here so that the sums are
  // plain adders
  reg [31:0] fetch_add;
  integer    a;

  always @(posedge clk) begin
    fetch_pipe <= walk_pipe;
    fetch_cells <= pick_cells;
    fetch_lane <= pick_lane;
    fetch_lane_ok <= (pick_lane < LANES);
    fetch_inlet <= pick_inlet;
    fetch_outlet <= pick_outlet;
    for (a = 0; a < 4; a = a + 1)
      fetch_add[a*8 +: 8] <= ((state == S_WALK) & (pick_lane == a)) ? pick_cells : 8'd0;
  end

  // Placement of the fetched pipe
  //
  // Cells are summed for every lane number 0 to 3 of the lane map, built or
  // not, so that a lane over 128 cells is refused whatever LANES is.

  reg [11:0] lane_sum [0:3];
  reg [2:0]  fetch_local;
  integer    l;

  always @* begin
    fetch_local = 3'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (fetch_lane == l)
        fetch_local = lane_pipes[l*3 +: 3];
    end
  end

  wire [11:0] fetch_base = lane_sum[fetch_lane];
  wire        fetch_fits = fetch_used & fetch_lane_ok & (fetch_local < 3'd4);
  wire        fetch_has_outlet = (fetch_outlet < 3'd6);

  reg [5:0] fetch_errors;
  always @* begin
    fetch_errors = 6'd0;
    if (fetch_used & fetch_lane_ok & (fetch_local == 3'd4))
      fetch_errors[0] = 1'b1;
    if (fetch_used & !fetch_lane_ok)
      fetch_errors[2] = 1'b1;
    if (fetch_used & ((fetch_inlet == 3'd6) | (fetch_outlet == 3'd6)))
      fetch_errors[3] = 1'b1;
  end

  // Check at the end of the walk

  reg [3:0] lane_over;
  integer   o;
  always @* begin
    for (o = 0; o < 4; o = o + 1)
      lane_over[o] = (lane_sum[o] > 12'd128);
  end

  wire       any_used = walk_any_used | shadow_unbuilt;
  wire [5:0] check_errors = walk_errors | {1'b0, !any_used, 1'b0, shadow_unbuilt, |lane_over, 1'b0};

  // Status requests

  wire done_load = !sts_valid & done_request;
  wire parser_load = !sts_valid & !done_request & (state == S_STATUS);
  wire sent = sts_done & !sts_dropped;

  assign done_ack = done_load;

  // Parser

  always @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      packet_op <= 4'd0;
      second_payload <= 1'b0;
      walk_pipe <= 4'd0;
      walk_tag <= 16'd0;
      step_start <= 1'b0;
      request_kind <= KIND_ERROR;
      request_errors <= 6'd0;
      request_tag <= 16'd0;
    end else begin
      step_start <= 1'b0;

      if (take_header) begin
        if (!well_formed) begin
          state <= S_STATUS;
          request_kind <= KIND_ERROR;
          request_errors <= 6'd0;
          request_tag <= 16'd0;
        end else if (is_start & step_running) begin
          state <= S_STATUS;
          request_kind <= KIND_REFUSED;
          request_errors <= 6'b100000;
          request_tag <= cmd_data[15:0];
        end else if (is_start) begin
          state <= S_WALK;
          walk_tag <= cmd_data[15:0];
          walk_pipe <= 4'd0;
        end else begin
          state <= S_PAYLOAD;
          packet_op <= opcode;
          second_payload <= 1'b0;
        end
      end else if (take_payload) begin
        if (state == S_PAYLOAD) begin
          second_payload <= 1'b1;
          if (last_payload)
            state <= S_IDLE;
        end
      end else if (state == S_WALK) begin
        walk_pipe <= walk_pipe + 4'd1;
        if (walk_last)
          state <= S_SUM;
      end else if (state == S_SUM) begin
        state <= S_CHECK;
      end else if (state == S_CHECK) begin
        if (check_errors == 6'd0) begin
          state <= S_IDLE;
          step_start <= 1'b1;
        end else begin
          state <= S_STATUS;
          request_kind <= KIND_REFUSED;
          request_errors <= check_errors;
          request_tag <= walk_tag;
        end
      end else if (state == S_STATUS & parser_load) begin
        if (request_kind == KIND_ERROR)
          state <= S_SKIP;
        else
          state <= S_IDLE;
      end

      // A fabric reset drops what is left of the packet in progress
      if (fab_edge) begin
        if ((state == S_PAYLOAD) | (state == S_SKIP) | ((state == S_STATUS) & parser_load))
          state <= S_IDLE;
      end
    end
  end

  // Both payload registers follow cmd_data until their beat is taken, so that
  // their enables come from flops alone. The shadow is written in the cycle
  // after the last beat, from these registers, which is still before a
  // STEP_START behind the packet is walked.
  reg [63:0] payload1;
  reg        commit;

  always @(posedge clk) begin
    if ((state == S_PAYLOAD) & !second_payload)
      payload0 <= cmd_data;
  end

  always @(posedge clk) begin
    if (state == S_PAYLOAD)
      payload1 <= cmd_data;
  end

  always @(posedge clk) begin
    if (rst)
      commit <= 1'b0;
    else
      commit <= last_taken;
  end

  // Shadow update on the last beat of a good packet

  integer p;
  always @(posedge clk) begin
    if (rst) begin
      shadow_cells <= {8*PIPES{1'b0}};
      shadow_lane <= {2*PIPES{1'b0}};
      shadow_inlet <= {PIPES{BOUNDARY}};
      shadow_outlet <= {PIPES{BOUNDARY}};
    end else if (commit) begin
      for (p = 0; p < PIPES; p = p + 1) begin
        if (packet_op == 4'd1) begin
          if (p < 7)
            shadow_cells[p*8 +: 8] <= payload0[p*8 +: 8];
          else
            shadow_cells[p*8 +: 8] <= payload1[(p-7)*8 +: 8];
        end
        if (packet_op == 4'd2)
          shadow_lane[p*2 +: 2] <= payload1[p*2 +: 2];
        if (packet_op == 4'd3) begin
          if (p < 6) begin
            shadow_inlet[p*3 +: 3] <= payload0[p*6 +: 3];
            shadow_outlet[p*3 +: 3] <= payload0[p*6+3 +: 3];
          end else begin
            shadow_inlet[p*3 +: 3] <= payload1[(p-6)*6 +: 3];
            shadow_outlet[p*3 +: 3] <= payload1[(p-6)*6+3 +: 3];
          end
        end
      end
    end
  end

  // Pipes at or above PIPES are not stored, but a cell count on any of them
  // refuses the step, because the host would send their cell records.
  localparam SECOND_BEAT_FROM = (PIPES > 7) ? PIPES : 7;

  reg     table_unbuilt;
  integer u;
  always @* begin
    table_unbuilt = 1'b0;
    for (u = PIPES; u < 7; u = u + 1)
      table_unbuilt = table_unbuilt | (payload0[u*8 +: 8] != 8'd0);
    for (u = SECOND_BEAT_FROM; u < 12; u = u + 1)
      table_unbuilt = table_unbuilt | (payload1[(u-7)*8 +: 8] != 8'd0);
  end

  always @(posedge clk) begin
    if (rst)
      shadow_unbuilt <= 1'b0;
    else if (commit & (packet_op == 4'd1))
      shadow_unbuilt <= table_unbuilt;
  end

  // Active configuration, built one fetched pipe a cycle

  // The tables restart in the first cycle of the walk, from a flop
  reg walk_begin;

  always @(posedge clk) begin
    walk_begin <= take_header & well_formed & is_start & !step_running;
  end

  always @(posedge clk) begin
    if (rst | walk_begin) begin
      walk_errors <= 6'd0;
      walk_any_used <= 1'b0;
    end else begin
      walk_errors <= walk_errors | fetch_errors;
      walk_any_used <= walk_any_used | fetch_used;
    end
  end

  integer sum_lane;
  always @(posedge clk) begin
    if (rst | walk_begin) begin
      for (sum_lane = 0; sum_lane < 4; sum_lane = sum_lane + 1)
        lane_sum[sum_lane] <= 12'd0;
      in_beats <= 11'd12;
      out_beats <= 10'd0;
    end else begin
      for (sum_lane = 0; sum_lane < 4; sum_lane = sum_lane + 1)
        lane_sum[sum_lane] <= lane_sum[sum_lane] + {4'd0, fetch_add[sum_lane*8 +: 8]};
      if (fetch_fits) begin
        in_beats <= in_beats + {1'b0, fetch_cells, 2'b00} + {9'd0, fetch_has_outlet, 1'b0};
        out_beats <= out_beats + {2'b00, fetch_cells};
      end
    end
  end

  integer table_lane;
  integer k;
  always @(posedge clk) begin
    if (rst | walk_begin) begin
      lane_pipes <= {3*LANES{1'b0}};
    end else if (fetch_fits) begin
      for (table_lane = 0; table_lane < LANES; table_lane = table_lane + 1) begin
        if (fetch_lane == table_lane)
          lane_pipes[table_lane*3 +: 3] <= fetch_local + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      lane_cells <= {32*LANES{1'b0}};
      lane_base <= {28*LANES{1'b0}};
      lane_inlet <= {4*LANES{BOUNDARY}};
      lane_outlet <= {4*LANES{BOUNDARY}};
    end else if (fetch_fits) begin
      for (table_lane = 0; table_lane < LANES; table_lane = table_lane + 1) begin
        for (k = 0; k < 4; k = k + 1) begin
          if ((fetch_lane == table_lane) & (fetch_local == k)) begin
            lane_cells[(table_lane*4+k)*8 +: 8] <= fetch_cells;
            lane_base[(table_lane*4+k)*7 +: 7] <= fetch_base[6:0];
            lane_inlet[(table_lane*4+k)*3 +: 3] <= fetch_inlet;
            lane_outlet[(table_lane*4+k)*3 +: 3] <= fetch_outlet;
          end
        end
      end
    end
  end

  integer j;
  always @(posedge clk) begin
    if (rst) begin
      pipe_used <= {PIPES{1'b0}};
      pipe_lane <= {2*PIPES{1'b0}};
      pipe_local <= {2*PIPES{1'b0}};
      pipe_inlet <= {PIPES{BOUNDARY}};
      pipe_outlet <= {PIPES{BOUNDARY}};
      pipe_cells <= {8*PIPES{1'b0}};
    end else if (fetch_valid) begin
      for (j = 0; j < PIPES; j = j + 1) begin
        if (fetch_pipe == j) begin
          pipe_used[j] <= fetch_fits;
          pipe_lane[j*2 +: 2] <= fetch_lane;
          pipe_local[j*2 +: 2] <= fetch_local[1:0];
          pipe_inlet[j*3 +: 3] <= fetch_inlet;
          pipe_outlet[j*3 +: 3] <= fetch_outlet;
          pipe_cells[j*8 +: 8] <= fetch_fits ? fetch_cells : 8'd0;
        end
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_rows
      assign lane_rows[g*8 +: 8] = lane_sum[g][7:0];
    end
  endgenerate

  // Status sender

  reg        snap_core;
  reg        snap_fab;
  reg [1:0]  snap_kind;
  reg [5:0]  snap_errors;
  reg [15:0] snap_tag;
  reg [15:0] snap_cycles;
  reg        snap_pivot;
  reg        snap_nonfinite;
  reg        snap_stalled;
  reg [13:0] snap_location;
  reg [15:0] active_tag;

  // First bad pivot over the lanes. Each lane gives {junction, local pipe, cell, pivot, valid},
  // and its local pipe becomes the pipe number that the walk placed there. A junction location
  // keeps pipe 0. The tables are still the step's own at done_load, since no walk runs while a
  // step is busy.
  reg [12:0] pivot_lane;
  reg [3:0]  pivot_pipe;
  reg [13:0] pivot_lowest;
  reg        pivot_found;
  integer    v;
  integer    t;

  always @* begin
    pivot_lowest = 14'd0;
    pivot_found = 1'b0;
    for (v = 0; v < LANES; v = v + 1) begin
      pivot_lane = lane_pivot_first[v*13 +: 13];
      pivot_pipe = 4'd0;
      for (t = 0; t < PIPES; t = t + 1) begin
        if (!pivot_lane[12] & pipe_used[t] & (pipe_lane[t*2 +: 2] == v[1:0]) & (pipe_local[t*2 +: 2] == pivot_lane[11:10]))
          pivot_pipe = t[3:0];
      end
      if (pivot_lane[0] & (!pivot_found | ({pivot_lane[12], pivot_pipe, pivot_lane[9:1]} < pivot_lowest))) begin
        pivot_lowest = {pivot_lane[12], pivot_pipe, pivot_lane[9:1]};
        pivot_found = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      active_tag <= 16'd0;
    else if (step_start)
      active_tag <= walk_tag;
  end

  always @(posedge clk) begin
    if (rst) begin
      sts_valid <= 1'b0;
      snap_core <= 1'b0;
      snap_fab <= 1'b0;
      snap_kind <= KIND_ERROR;
      snap_errors <= 6'd0;
      snap_tag <= 16'd0;
      snap_cycles <= 16'd0;
      snap_pivot <= 1'b0;
      snap_nonfinite <= 1'b0;
      snap_stalled <= 1'b0;
      snap_location <= 14'd0;
    end else if (done_load | parser_load) begin
      sts_valid <= 1'b1;
      snap_core <= flag_core;
      snap_fab <= flag_fab;
      snap_kind <= done_load ? KIND_DONE : request_kind;
      snap_errors <= done_load ? 6'd0 : request_errors;
      snap_tag <= done_load ? active_tag : request_tag;
      snap_cycles <= done_load ? solve_cycles : 16'd0;
      snap_pivot <= done_load & flag_pivot;
      snap_nonfinite <= done_load & flag_nonfinite;
      snap_stalled <= done_load & flag_stalled;
      snap_location <= done_load ? pivot_lowest : 14'd0;
    end else if (sts_done) begin
      sts_valid <= 1'b0;
    end
  end

  assign sts_beat0 = {4'hD, 2'b00, snap_kind, 8'd1, snap_core, snap_fab, snap_errors,
                      snap_pivot, snap_nonfinite, snap_stalled, 21'd0, snap_tag};
  assign sts_beat1 = {1'b0, snap_location, snap_pivot, snap_cycles, dropped_status, dropped_partial};

  // Flags and counters, cleared once a packet carrying them is sent
  //
  // The counters add in two bytes, the upper one on the carry of the lower,
  // so that no carry runs through sixteen bits.

  wire partial_drop = (take_header & (state == S_PAYLOAD))
                    | (take_payload & (state == S_IDLE))
                    | (fab_edge & (state == S_PAYLOAD));
  wire status_drop = sts_done & sts_dropped;

  // The fabric reset flag has no reset, because a fabric reset that has
  // already ended must still be reported after a core reset. A fabric reset
  // seen during a core reset sets it, which also sets it at power-up.
  always @(posedge clk) begin
    if (fab_edge)
      flag_fab <= 1'b1;
    else if (sent & snap_fab)
      flag_fab <= 1'b0;
  end

  // Drops are counted a cycle late, to keep the parser's decode off the
  // counters. A drop seen as a packet is sent counts into the next packet.
  reg partial_drop_seen;
  reg status_drop_seen;

  always @(posedge clk) begin
    if (rst) begin
      partial_drop_seen <= 1'b0;
      status_drop_seen <= 1'b0;
    end else begin
      partial_drop_seen <= partial_drop;
      status_drop_seen <= status_drop;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      flag_core <= 1'b1;
      fab_seen_before <= 1'b0;
      dropped_partial <= 16'd0;
      dropped_status <= 16'd0;
      partial_full <= 1'b0;
      status_full <= 1'b0;
    end else begin
      fab_seen_before <= fab_reset_seen;

      if (sent & snap_core)
        flag_core <= 1'b0;

      if (sent) begin
        dropped_partial <= {15'd0, partial_drop_seen};
        partial_full <= 1'b0;
      end else if (partial_drop_seen & !partial_full) begin
        dropped_partial[7:0] <= dropped_partial[7:0] + 8'd1;
        if (&dropped_partial[7:0])
          dropped_partial[15:8] <= dropped_partial[15:8] + 8'd1;
        partial_full <= (dropped_partial == 16'hFFFE);
      end

      if (sent) begin
        dropped_status <= {15'd0, status_drop_seen};
        status_full <= 1'b0;
      end else if (status_drop_seen & !status_full) begin
        dropped_status[7:0] <= dropped_status[7:0] + 8'd1;
        if (&dropped_status[7:0])
          dropped_status[15:8] <= dropped_status[15:8] + 8'd1;
        status_full <= (dropped_status == 16'hFFFE);
      end
    end
  end

endmodule
