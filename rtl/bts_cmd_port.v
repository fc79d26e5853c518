// Command and status crossings between fab_clk and core_clk
//
// Command beats go from cmd_in through an asynchronous FIFO to the parser.
// Status packets go the other way, two beats each, and a packet is either
// written whole or dropped when the status FIFO is closed for a reset. The
// parser takes no beat while the status FIFO is closed, so that every
// command taken after a reset has somewhere to put its answer.

module bts_cmd_port (
  input  wire        fab_clk,
  input  wire        fab_rst,
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire        core_rst_fab,

  input  wire        cmd_in_valid,
  output wire        cmd_in_ready,
  input  wire [63:0] cmd_in_data,
  output wire        sts_out_valid,
  input  wire        sts_out_ready,
  output wire [63:0] sts_out_data,

  output wire        cmd_valid,
  input  wire        cmd_ready,
  output wire [63:0] cmd_data,
  output wire        fab_reset_seen,

  input  wire        sts_valid,
  input  wire [63:0] sts_beat0,
  input  wire [63:0] sts_beat1,
  output wire        sts_done,
  output wire        sts_dropped
);

  // Command FIFO

  wire [3:0]   cmd_wr_gray;
  wire [3:0]   cmd_rd_gray;
  wire [511:0] cmd_words;
  wire         cmd_clear_request;
  wire         cmd_clear_ack;
  wire         cmd_clearing;
  wire         cmd_clearing_ready;
  wire         cmd_clear_hold;
  wire         cmd_room_two;
  wire         cmd_closed;
  wire         cmd_fifo_valid;
  wire         sts_closed;

  bts_cmd_fifo_wr #(.WIDTH(64)) u_cmd_wr (
    .clk                  (fab_clk),
    .rst                  (fab_rst),
    .reader_reset         (core_rst_fab),
    .in_valid             (cmd_in_valid),
    .in_ready             (cmd_in_ready),
    .in_data              (cmd_in_data),
    .room_two             (cmd_room_two),
    .closed               (cmd_closed),
    .wr_gray              (cmd_wr_gray),
    .words                (cmd_words),
    .clear_request        (cmd_clear_request),
    .clear_ack            (cmd_clear_ack),
    .rd_gray_async        (cmd_rd_gray),
    .clearing_async       (cmd_clearing),
    .clearing_ready_async (cmd_clearing_ready),
    .clear_hold_async     (cmd_clear_hold)
  );

  bts_cmd_fifo_rd #(.WIDTH(64), .HOLD_OFFERED(0)) u_cmd_rd (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .out_valid           (cmd_fifo_valid),
    .out_ready           (cmd_ready & !sts_closed),
    .out_data            (cmd_data),
    .writer_reset        (fab_reset_seen),
    .rd_gray             (cmd_rd_gray),
    .words_async         (cmd_words),
    .clear_request_async (cmd_clear_request),
    .clear_ack_async     (cmd_clear_ack),
    .wr_gray_async       (cmd_wr_gray),
    .clearing            (cmd_clearing),
    .clearing_ready      (cmd_clearing_ready),
    .clear_hold          (cmd_clear_hold)
  );

  assign cmd_valid = cmd_fifo_valid & !sts_closed;

  // Status FIFO

  wire [3:0]   sts_wr_gray;
  wire [3:0]   sts_rd_gray;
  wire [511:0] sts_words;
  wire         sts_clear_request;
  wire         sts_clear_ack;
  wire         sts_clearing;
  wire         sts_clearing_ready;
  wire         sts_clear_hold;
  wire         sts_fifo_ready;
  wire         sts_room_two;
  wire         sts_fifo_valid;
  wire         sts_core_reset;
  wire         sts_write;
  wire [63:0]  sts_write_data;

  bts_cmd_fifo_wr #(.WIDTH(64)) u_sts_wr (
    .clk                  (core_clk),
    .rst                  (core_rst),
    // A fabric reset closes this writer through the clear alone, at the
    // edges that decide which status packets are dropped.
    .reader_reset         (1'b0),
    .in_valid             (sts_write),
    .in_ready             (sts_fifo_ready),
    .in_data              (sts_write_data),
    .room_two             (sts_room_two),
    .closed               (sts_closed),
    .wr_gray              (sts_wr_gray),
    .words                (sts_words),
    .clear_request        (sts_clear_request),
    .clear_ack            (sts_clear_ack),
    .rd_gray_async        (sts_rd_gray),
    .clearing_async       (sts_clearing),
    .clearing_ready_async (sts_clearing_ready),
    .clear_hold_async     (sts_clear_hold)
  );

  bts_cmd_fifo_rd #(.WIDTH(64), .HOLD_OFFERED(1)) u_sts_rd (
    .clk                 (fab_clk),
    .rst                 (fab_rst),
    .out_valid           (sts_fifo_valid),
    .out_ready           (sts_out_ready),
    .out_data            (sts_out_data),
    .writer_reset        (sts_core_reset),
    .rd_gray             (sts_rd_gray),
    .words_async         (sts_words),
    .clear_request_async (sts_clear_request),
    .clear_ack_async     (sts_clear_ack),
    .wr_gray_async       (sts_wr_gray),
    .clearing            (sts_clearing),
    .clearing_ready      (sts_clearing_ready),
    .clear_hold          (sts_clear_hold)
  );

  // The output register clears on the next fab edge, so gate valid with the
  // reset in the meantime
  assign sts_out_valid = sts_fifo_valid & !fab_rst;

  // Status packet writer

  reg second_beat;

  // The writer offers a beat without the closed terms, which it applies
  // itself, so the reset stays off the word enables.
  wire first_fits = sts_valid & !second_beat & sts_room_two & !sts_closed;
  wire lost = sts_valid & sts_closed;

  assign sts_write = sts_valid & (second_beat | sts_room_two);
  assign sts_write_data = second_beat ? sts_beat1 : sts_beat0;
  assign sts_done = (sts_valid & second_beat) | lost;
  assign sts_dropped = lost;

  always @(posedge core_clk) begin
    if (core_rst)
      second_beat <= 1'b0;
    else if (sts_done)
      second_beat <= 1'b0;
    else if (first_fits)
      second_beat <= 1'b1;
  end

endmodule
