// Write half of an asynchronous FIFO, eight words deep
//
// Words are held here and read by the other domain behind the synchronized
// Gray write pointer. A reset of either domain empties the FIFO through a
// four-phase handshake, so no reset crosses asynchronously. Our own reset
// raises clear_request, the reader answers with clearing_ready and clearing,
// and we zero the write pointer while we see clearing. The reader's
// clear_hold closes us from its own reset until its clear has ended.
// reader_reset is the reader's own synchronized reset brought into our clock
// domain. It asserts with the reader's reset and releases only after the
// reader is out of reset, when its clear_hold already reaches us, so the two
// keep us closed without a gap at any ratio of the clocks.

module bts_cmd_fifo_wr #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             reader_reset,

  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             room_two,
  output wire             closed,

  output reg  [3:0]       wr_gray,
  output wire [8*WIDTH-1:0] words,
  output reg              clear_request,
  output wire             clear_ack,
  input  wire [3:0]       rd_gray_async,
  input  wire             clearing_async,
  input  wire             clearing_ready_async,
  input  wire             clear_hold_async
);

  reg  [3:0]       wr_bin;
  reg  [WIDTH-1:0] mem [0:7];
  wire [3:0]       rd_gray;
  wire             clearing_seen;
  wire             clearing_ready_seen;
  wire             hold_seen;

  // Crossings from the read side

  bts_sync #(.WIDTH(4)) u_sync_rd_gray (
    .clk (clk),
    .rst (1'b0),
    .d   (rd_gray_async),
    .q   (rd_gray)
  );

  bts_sync #(.WIDTH(1)) u_sync_clearing (
    .clk (clk),
    .rst (1'b0),
    .d   (clearing_async),
    .q   (clearing_seen)
  );

  bts_sync #(.WIDTH(1)) u_sync_clearing_ready (
    .clk (clk),
    .rst (1'b0),
    .d   (clearing_ready_async),
    .q   (clearing_ready_seen)
  );

  bts_sync #(.WIDTH(1)) u_sync_clear_hold (
    .clk (clk),
    .rst (1'b0),
    .d   (clear_hold_async),
    .q   (hold_seen)
  );

  // Fill level

  wire [3:0] rd_bin;
  wire [3:0] used;
  wire       full;

  assign rd_bin[3] = rd_gray[3];
  assign rd_bin[2] = rd_bin[3] ^ rd_gray[2];
  assign rd_bin[1] = rd_bin[2] ^ rd_gray[1];
  assign rd_bin[0] = rd_bin[1] ^ rd_gray[0];
  assign used = wr_bin - rd_bin;
  assign full = (wr_gray == {~rd_gray[3:2], rd_gray[1:0]});

  reg clear_pending;

  assign closed = rst | reader_reset | clear_pending | clear_request | clearing_seen | hold_seen;
  assign in_ready = !closed & !full;
  assign clear_ack = clearing_seen;

  wire       push = in_valid & in_ready;
  wire [3:0] wr_bin_next = wr_bin + 4'd1;

  // Room for two words, registered. A push in this cycle counts as filling
  // the FIFO, which costs the status writer nothing, because it never offers
  // a packet in the cycle after a push.
  reg room_two_q;

  always @(posedge clk) begin
    room_two_q <= !push & (used <= 4'd6);
  end

  assign room_two = room_two_q;

  // Clear handshake
  //
  // A request is raised only once the reader's answer to the previous one is
  // seen gone, and a reset that comes before that is kept in clear_pending.
  // The request drops when the answer and clearing are both seen, because
  // clearing_ready can reach us one edge ahead of clearing.

  wire clear_want = rst | clear_pending;
  wire request_next = (clear_want & !clearing_ready_seen) |
                      (clear_request & (rst | !(clearing_ready_seen & clearing_seen)));

  always @(posedge clk) begin
    clear_request <= request_next;
    clear_pending <= clear_want & !request_next;
  end

  // Pointers are not reset here: the reader may still be comparing against
  // them, so they only go to zero while the reader is seen clearing.
  always @(posedge clk) begin
    if (clearing_seen) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[3:1]};
    end
  end

  // Storage
  //
  // The word under the write pointer is not yet visible to the reader, so it
  // is written whenever it is free, and the reset and clear terms of in_ready
  // stay off the word enables. A one-hot copy of the pointer selects it.
  reg [7:0] wr_word;

  always @(posedge clk) begin
    if (clearing_seen)
      wr_word <= 8'd1;
    else if (push)
      wr_word <= {wr_word[6:0], wr_word[7]};
  end

  wire [7:0] free_word = wr_word & {8{!full}};

  integer i;
  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (in_valid & free_word[i])
        mem[i] <= in_data;
    end
  end

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_words
      assign words[w*WIDTH +: WIDTH] = mem[w];
    end
  endgenerate

endmodule
