// Back-sweep output of one lane: retired rows wait as cell numbers in a queue, and their x is
// read back from the row's free elimination word (E1, odd address) into the output register.
// During the sweep the read takes the kernel cycle that the back template leaves free on E1;
// after the sweep it may take any cycle. A row is issued only while fewer than DEPTH rows are
// issued and not yet taken by out_ready, so the queue never overflows.

module bts_lane_out #(
  parameter DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         back_start,
  input  wire         back_run_done,
  input  wire         issued,
  input  wire         retire,
  input  wire [6:0]   retire_cell,
  input  wire         read_slot,
  input  wire [127:0] rq_e1,
  output reg          read_req,
  output reg  [7:0]   read_addr,
  output wire         room,
  output reg          out_valid,
  input  wire         out_ready,
  output reg  [95:0]  out_data,
  output reg          back_done,
  output reg          nonfinite
);

  // nonfinite: the beat in the output register holds an infinity or a NaN

  integer k;

  // queue of retired cells
  reg [6:0] cells [0:DEPTH-1];
  reg [3:0] head_q;
  reg [3:0] tail_q;
  wire      queued = head_q != tail_q;

  // rows issued and not yet taken
  reg [4:0] outstanding_q;
  wire      taken = out_valid && out_ready;

  assign room = outstanding_q < DEPTH;

  // read in flight: request, then the word is in the read register three cycles later
  reg [3:0] flight_q;
  reg       sweep_done_q;
  wire      busy = (flight_q != 4'd0) || out_valid;
  wire      may_read = read_slot || sweep_done_q;
  wire      start_read = queued && !busy && may_read;

  wire [95:0] x_word = rq_e1[95:0];
  wire        x_nonfinite = (x_word[30:23] == 8'hff) || (x_word[62:55] == 8'hff) || (x_word[94:87] == 8'hff);

  always @(posedge clk) begin
    if (rst || back_start) begin
      head_q <= 4'd0;
      tail_q <= 4'd0;
      outstanding_q <= 5'd0;
      flight_q <= 4'd0;
      sweep_done_q <= 1'b0;
      read_req <= 1'b0;
      read_addr <= 8'd0;
      out_valid <= 1'b0;
      out_data <= 96'd0;
      back_done <= 1'b0;
      nonfinite <= 1'b0;
      for (k = 0; k < DEPTH; k = k + 1)
        cells[k] <= 7'd0;
    end else begin
      back_done <= 1'b0;
      if (back_run_done)
        sweep_done_q <= 1'b1;

      if (retire) begin
        cells[tail_q[2:0]] <= retire_cell;
        tail_q <= tail_q + 4'd1;
      end

      outstanding_q <= outstanding_q + (issued ? 5'd1 : 5'd0) - (taken ? 5'd1 : 5'd0);

      // read of the oldest retired row
      read_req <= start_read;
      flight_q <= {flight_q[2:0], start_read};
      if (start_read) begin
        read_addr <= {cells[head_q[2:0]], 1'b1};
        head_q <= head_q + 4'd1;
      end

      // output register
      if (flight_q[3]) begin
        out_valid <= 1'b1;
        out_data <= x_word;
        nonfinite <= x_nonfinite;
      end else if (taken) begin
        out_valid <= 1'b0;
      end

      if (sweep_done_q && outstanding_q == 5'd1 && taken && !queued)
        back_done <= 1'b1;
    end
  end

endmodule
