// Read half of an asynchronous FIFO, eight words deep
//
// A word is taken once the synchronized Gray write pointer shows it, into an
// output register. clearing is raised by our own reset or by the writer's
// clear_request, zeroes the read pointer, and ends only when both are gone,
// the writer has acknowledged and its pointer is seen at zero. clear_hold
// keeps the writer closed from our reset until the clear has ended. With
// HOLD_OFFERED set, a word already offered is kept until it is taken before
// a clear requested by the writer starts; otherwise it is dropped at once.

module bts_cmd_fifo_rd #(
  parameter WIDTH = 64,
  parameter HOLD_OFFERED = 0
) (
  input  wire             clk,
  input  wire             rst,

  output wire             out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data,
  output wire             writer_reset,

  output reg  [3:0]       rd_gray,
  input  wire [8*WIDTH-1:0] words_async,
  input  wire             clear_request_async,
  input  wire             clear_ack_async,
  input  wire [3:0]       wr_gray_async,
  output reg              clearing,
  output reg              clearing_ready,
  output reg              clear_hold
);

  reg  [3:0] rd_bin;
  reg        valid_q;
  wire [3:0] wr_gray;
  wire       request_seen;
  wire       ack_seen;

  // Crossings from the write side

  bts_sync #(.WIDTH(4)) u_sync_wr_gray (
    .clk (clk),
    .rst (1'b0),
    .d   (wr_gray_async),
    .q   (wr_gray)
  );

  bts_sync #(.WIDTH(1)) u_sync_request (
    .clk (clk),
    .rst (1'b0),
    .d   (clear_request_async),
    .q   (request_seen)
  );

  bts_sync #(.WIDTH(1)) u_sync_ack (
    .clk (clk),
    .rst (1'b0),
    .d   (clear_ack_async),
    .q   (ack_seen)
  );

  assign writer_reset = request_seen;

  // Clear handshake
  //
  // The writer's acknowledge of a clear is still seen here for a few edges
  // after the clear ends. A clear started by our own reset in that time waits
  // until it is gone, so that it cannot end on the old acknowledge, and
  // clear_pending keeps the reset meanwhile. A clear that the writer requests
  // needs no wait, because the writer holds its request until it sees this
  // clear answered. clearing_ready answers the request alone, so the writer
  // never takes it for the answer to a later request.

  reg  clear_pending;

  wire drop_offered = request_seen & (HOLD_OFFERED == 0);
  wire offered_done = !valid_q | out_ready | drop_offered;
  wire clear_cause = rst | clear_pending | (request_seen & offered_done);
  wire may_start = clearing | !ack_seen | request_seen;
  wire end_clear = !rst & !request_seen & ack_seen & (wr_gray == 4'd0);
  wire clearing_next = (clear_cause & may_start) | (clearing & !end_clear);
  wire pending_next = (rst | clear_pending) & !clearing_next;

  always @(posedge clk) begin
    clearing <= clearing_next;
    clearing_ready <= clearing_next & request_seen & !rst;
    clear_pending <= pending_next;
    clear_hold <= clearing_next | pending_next;
  end

  // Output register

  wire [3:0] rd_bin_next = rd_bin + 4'd1;
  wire       empty = (rd_gray == wr_gray);
  wire       load = !rst & !clearing & !clear_pending & !request_seen & !empty & (!valid_q | out_ready);

  assign out_valid = valid_q & !drop_offered;

  always @(posedge clk) begin
    if (rst | drop_offered)
      valid_q <= 1'b0;
    else if (load)
      valid_q <= 1'b1;
    else if (out_ready)
      valid_q <= 1'b0;
  end

  always @(posedge clk) begin
    if (load)
      out_data <= words_async[rd_bin[2:0]*WIDTH +: WIDTH];
  end

  always @(posedge clk) begin
    if (clearing) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
    end else if (load) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[3:1]};
    end
  end

endmodule
