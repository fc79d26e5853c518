// Step phases, unit start pulses, clock-gate enables and the solve-cycle count
//
// A started step loads (cell records to the lanes, junction records to the
// junction unit, whose store is cleared meanwhile), then runs the forward
// sweeps, the junction solve and the back sweeps, and ends when the last state
// beat has left. The cycle count runs from the cycle after the last input beat
// to the cycle of the last output beat.

module bts_step_ctrl #(
  parameter LANES = 2
) (
  input  wire             clk,
  input  wire             rst,

  input  wire             step_start,
  output wire             step_busy,
  input  wire [3*LANES-1:0] lane_pipes,

  output wire             load_window,
  input  wire             in_last_pin,
  input  wire             in_done,
  output reg              clear_start,

  output reg              fwd_start,
  input  wire [LANES-1:0] fwd_done,
  output reg              jn_start,
  input  wire             jn_done,
  output reg              back_start,
  input  wire             out_last,

  output wire             done_request,
  input  wire             done_ack,
  output reg  [15:0]      solve_cycles,

  input  wire             junction_busy,
  output wire [LANES-1:0] lane_clock_enable,
  output wire             junction_clock_enable
);

  localparam P_IDLE     = 3'd0;
  localparam P_LOAD     = 3'd1;
  localparam P_FORWARD  = 3'd2;
  localparam P_JUNCTION = 3'd3;
  localparam P_BACK     = 3'd4;
  localparam P_DONE     = 3'd5;

  reg [2:0]       phase;
  reg [LANES-1:0] fwd_seen;
  reg             counting;

  // A lane without pipes has no forward sweep to wait for
  wire [LANES-1:0] lane_idle;

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_idle
      assign lane_idle[g] = (lane_pipes[g*3 +: 3] == 3'd0);
    end
  endgenerate

  wire forward_complete = &(fwd_seen | fwd_done | lane_idle);

  // Phases

  always @(posedge clk) begin
    if (rst) begin
      phase <= P_IDLE;
      clear_start <= 1'b0;
      fwd_start <= 1'b0;
      jn_start <= 1'b0;
      back_start <= 1'b0;
      fwd_seen <= {LANES{1'b0}};
    end else begin
      clear_start <= 1'b0;
      fwd_start <= 1'b0;
      jn_start <= 1'b0;
      back_start <= 1'b0;

      case (phase)
        P_IDLE: begin
          if (step_start) begin
            phase <= P_LOAD;
            clear_start <= 1'b1;
          end
        end
        P_LOAD: begin
          fwd_seen <= {LANES{1'b0}};
          if (in_done) begin
            phase <= P_FORWARD;
            fwd_start <= 1'b1;
          end
        end
        P_FORWARD: begin
          fwd_seen <= fwd_seen | fwd_done;
          if (forward_complete & !fwd_start) begin
            phase <= P_JUNCTION;
            jn_start <= 1'b1;
          end
        end
        P_JUNCTION: begin
          if (jn_done) begin
            phase <= P_BACK;
            back_start <= 1'b1;
          end
        end
        P_BACK: begin
          if (out_last)
            phase <= P_DONE;
        end
        P_DONE: begin
          if (done_ack)
            phase <= P_IDLE;
        end
        default: begin
          phase <= P_IDLE;
        end
      endcase
    end
  end

  assign step_busy = (phase != P_IDLE);
  assign load_window = (phase == P_LOAD);
  assign done_request = (phase == P_DONE);

  // Solve cycles, saturating
  //
  // in_last_pin comes one cycle after the last input transfer and out_last one
  // cycle after the last output transfer, so starting at 1 gives the difference.

  reg saturated;

  always @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      saturated <= 1'b0;
      solve_cycles <= 16'd0;
    end else if (in_last_pin) begin
      counting <= 1'b1;
      saturated <= 1'b0;
      solve_cycles <= 16'd1;
    end else if (out_last) begin
      counting <= 1'b0;
    end else if (counting & !saturated) begin
      saturated <= (solve_cycles == 16'hFFFE);
      solve_cycles[7:0] <= solve_cycles[7:0] + 8'd1;
      if (&solve_cycles[7:0])
        solve_cycles[15:8] <= solve_cycles[15:8] + 8'd1;
    end
  end

  // Clock-gate enables, open throughout reset so that synchronous resets act
  //
  // A lane without pipes takes the edge of fwd_start, which clears the flags and the first bad
  // pivot that it holds from an earlier step.
  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_enable
      if (g == 0) begin : g_first
        assign lane_clock_enable[g] = rst | step_busy;
      end else begin : g_other
        assign lane_clock_enable[g] = rst | fwd_start | (step_busy & !lane_idle[g]);
      end
    end
  endgenerate

  // The junction unit finishes its last record early in the forward phase and then waits for
  // jn_start, which the junction phase brings with an open gate.
  assign junction_clock_enable = rst | (phase == P_LOAD) | (phase == P_JUNCTION) | ((phase == P_FORWARD) & junction_busy);

endmodule
