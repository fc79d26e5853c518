// Assembly link input: pin flops, skid buffer and routing of the input beats
//
// The pins go straight into flops, and asm_in_ready comes from a flop that
// leaves room in a three-entry skid for every beat that may still arrive.
// Beats leave the skid in the order of the step: cell records to the lane
// that holds the pipe, then junction and G records to the junction unit.
// Cell beats reach the lanes through two more register stages, the second
// one per lane, because the banks are spread over the die.

module bts_asm_in #(
  parameter LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 rst_n,

  input  wire                 asm_in_valid,
  output wire                 asm_in_ready,
  input  wire [255:0]         asm_in_data,

  input  wire                 step_start,
  input  wire                 load_window,
  input  wire [4*LANES-1:0]   pipe_used,
  input  wire [8*LANES-1:0]   pipe_lane,
  input  wire [12*LANES-1:0]  pipe_outlet,
  input  wire [32*LANES-1:0]  pipe_cells,
  input  wire [10:0]          in_beats,
  output wire                 in_last_pin,
  output wire                 in_done,

  output reg  [LANES-1:0]     ld_valid,
  output reg  [8*LANES-1:0]   ld_addr,
  output reg  [LANES-1:0]     ld_upper,
  output reg  [256*LANES-1:0] ld_data,

  output reg                  rec_valid,
  input  wire                 rec_ready,
  output wire [255:0]         rec_data
);

  localparam PIPES = 4 * LANES;

  localparam R_CELL     = 2'd0;
  localparam R_JUNCTION = 2'd1;
  localparam R_G        = 2'd2;
  localparam R_END      = 2'd3;

  // Pin flops, without reset or enable so that only a buffer stands in front
  reg         pin_valid;
  reg [255:0] pin_data;
  reg         ready_q;
  reg         ready_seen;

  always @(posedge clk) begin
    pin_valid <= asm_in_valid;
    pin_data <= asm_in_data;
  end

  assign asm_in_ready = ready_q;

  always @(posedge clk) begin
    if (rst)
      ready_seen <= 1'b0;
    else
      ready_seen <= ready_q;
  end

  wire taken = pin_valid & ready_seen;

  // Skid buffer

  reg [255:0] skid [0:2];
  reg [1:0]   skid_head;
  reg [1:0]   skid_tail;
  reg [1:0]   skid_count;
  reg [10:0]  in_left;
  wire        pop;

  wire [1:0] skid_head_next = (skid_head == 2'd2) ? 2'd0 : skid_head + 2'd1;
  wire [1:0] skid_tail_next = (skid_tail == 2'd2) ? 2'd0 : skid_tail + 2'd1;
  wire [2:0] skid_after = {1'b0, skid_count} + {2'b00, taken} - {2'b00, pop};
  wire       room = (skid_after + {2'b00, ready_q}) <= 3'd2;
  wire [1:0] pending = {1'b0, taken} + {1'b0, ready_q};
  wire       beats_left = (in_left > {9'd0, pending});

  // The link synchronizer clears the ready flop as soon as the pin asserts, so
  // no beat is taken at an edge inside the reset.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= load_window & room & beats_left & !step_start & !rst;
  end

  always @(posedge clk) begin
    if (rst) begin
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
      skid_count <= 2'd0;
      in_left <= 11'd0;
    end else begin
      skid_count <= skid_after[1:0];
      if (step_start)
        in_left <= in_beats;
      else if (taken)
        in_left <= in_left - 11'd1;
      if (taken)
        skid_tail <= skid_tail_next;
      if (pop)
        skid_head <= skid_head_next;
    end
  end

  always @(posedge clk) begin
    if (taken)
      skid[skid_tail] <= pin_data;
  end

  assign in_last_pin = taken & (in_left == 11'd1);

  // Routing state

  reg [1:0]  route;
  reg [3:0]  pipe;
  reg [6:0]  cell_index;
  reg [1:0]  quarter;
  reg [3:0]  junction_beat;
  reg        g_second;
  reg [7:0]  slot [0:LANES-1];

  wire head_valid = (skid_count != 2'd0);
  wire head_cell = (route == R_CELL);

  wire [PIPES-1:0] g_mask;
  genvar g;
  generate
    for (g = 0; g < PIPES; g = g + 1) begin : g_outlets
      assign g_mask[g] = pipe_used[g] & (pipe_outlet[g*3 +: 3] < 3'd6);
    end
  endgenerate

  // Lowest pipe of the mask at or above a number, 16 if there is none
  function [4:0] next_pipe;
    input [PIPES-1:0] mask;
    input [4:0]       from;
    integer i;
    begin
      next_pipe = 5'd16;
      for (i = PIPES - 1; i >= 0; i = i - 1) begin
        if (mask[i] & (i >= from))
          next_pipe = i;
      end
    end
  endfunction

  wire [4:0] first_cell_pipe = next_pipe(pipe_used, 5'd0);

  reg [7:0] pipe_n;
  reg [1:0] pipe_to;
  integer   c;
  always @* begin
    pipe_n = 8'd0;
    pipe_to = 2'd0;
    for (c = 0; c < PIPES; c = c + 1) begin
      if (pipe == c) begin
        pipe_n = pipe_cells[c*8 +: 8];
        pipe_to = pipe_lane[c*2 +: 2];
      end
    end
  end

  // Look-ahead from the current pipe, registered. The pipe changes at most once
  // in four pops, and these are first read at the fourth pop after a change.
  reg [4:0] next_cell_pipe;
  reg [4:0] first_g_pipe;
  reg [4:0] next_g_pipe;
  reg [7:0] last_cell;

  always @(posedge clk) begin
    next_cell_pipe <= next_pipe(pipe_used, {1'b0, pipe} + 5'd1);
    first_g_pipe <= next_pipe(g_mask, 5'd0);
    next_g_pipe <= next_pipe(g_mask, {1'b0, pipe} + 5'd1);
    last_cell <= pipe_n - 8'd1;
  end

  wire cell_last = ({1'b0, cell_index} == last_cell);

  reg [7:0] route_slot;
  integer l;
  always @* begin
    route_slot = 8'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (pipe_to == l)
        route_slot = slot[l];
    end
  end

  // Stage 1: one register for cell beats and the junction unit's record port
  reg         stage_valid;
  reg [1:0]   stage_lane;
  reg [7:0]   stage_addr;
  reg         stage_upper;
  reg [255:0] stage_data;

  wire [255:0] skid_head_data = (skid_head == 2'd2) ? skid[2] : (skid_head == 2'd1) ? skid[1] : skid[0];
  wire         rec_free = !rec_valid | rec_ready;
  assign pop = head_valid & (head_cell | rec_free) & (route != R_END);

  // The routing state restarts a cycle after step_start, which is still ahead
  // of the first beat.
  reg restart;

  always @(posedge clk) begin
    restart <= rst | step_start;
  end

  integer m;
  always @(posedge clk) begin
    if (restart) begin
      route <= R_CELL;
      pipe <= first_cell_pipe[3:0];
      cell_index <= 7'd0;
      quarter <= 2'd0;
      junction_beat <= 4'd0;
      g_second <= 1'b0;
      for (m = 0; m < LANES; m = m + 1)
        slot[m] <= 8'd0;
    end else if (pop) begin
      case (route)
        R_CELL: begin
          quarter <= quarter + 2'd1;
          if (quarter == 2'd3) begin
            cell_index <= cell_index + 7'd1;
            for (m = 0; m < LANES; m = m + 1) begin
              if (pipe_to == m)
                slot[m] <= slot[m] + 8'd1;
            end
            if (cell_last) begin
              cell_index <= 7'd0;
              if (next_cell_pipe[4])
                route <= R_JUNCTION;
              else
                pipe <= next_cell_pipe[3:0];
            end
          end
        end
        R_JUNCTION: begin
          junction_beat <= junction_beat + 4'd1;
          if (junction_beat == 4'd11) begin
            pipe <= first_g_pipe[3:0];
            if (first_g_pipe[4])
              route <= R_END;
            else
              route <= R_G;
          end
        end
        R_G: begin
          g_second <= !g_second;
          if (g_second) begin
            pipe <= next_g_pipe[3:0];
            if (next_g_pipe[4])
              route <= R_END;
          end
        end
        default: begin
          route <= R_END;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      stage_valid <= pop & head_cell;
      if (pop & !head_cell)
        rec_valid <= 1'b1;
      else if (rec_ready)
        rec_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      stage_lane <= pipe_to;
      stage_addr <= {route_slot[6:0], quarter[1]};
      stage_upper <= quarter[0];
      stage_data <= skid_head_data;
    end
  end

  assign rec_data = stage_data;

  // The last beat is in once the junction unit has taken it
  reg [10:0] pop_left;
  always @(posedge clk) begin
    if (restart)
      pop_left <= in_beats;
    else if (pop)
      pop_left <= pop_left - 11'd1;
  end

  reg last_popped;
  always @(posedge clk) begin
    if (restart)
      last_popped <= 1'b0;
    else if (pop & (pop_left == 11'd1))
      last_popped <= 1'b1;
    else if (rec_valid & rec_ready)
      last_popped <= 1'b0;
  end

  assign in_done = last_popped & rec_valid & rec_ready;

  // Stage 2, one register per lane
  integer n;
  always @(posedge clk) begin
    if (rst) begin
      ld_valid <= {LANES{1'b0}};
    end else begin
      for (n = 0; n < LANES; n = n + 1)
        ld_valid[n] <= stage_valid & (stage_lane == n);
    end
  end

  integer t;
  always @(posedge clk) begin
    for (t = 0; t < LANES; t = t + 1) begin
      if (stage_valid & (stage_lane == t)) begin
        ld_addr[t*8 +: 8] <= stage_addr;
        ld_upper[t] <= stage_upper;
        ld_data[t*256 +: 256] <= stage_data;
      end
    end
  end

endmodule
