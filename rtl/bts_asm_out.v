// Assembly link output: merge of the lanes' state rows, output register and skid
//
// Rows are taken from the lanes in turn (lane 0 row k, lane 1 row k, and so
// on), a lane with fewer rows dropping out once its rows are used up. A merge
// register collects the chosen lane's row, and the pins are driven by an
// output register backed by a skid register, so the merge sees a registered
// ready.

module bts_asm_out #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                rst_n,

  output wire                asm_out_valid,
  input  wire                asm_out_ready,
  output wire [95:0]         asm_out_data,

  input  wire                step_start,
  input  wire [8*LANES-1:0]  lane_rows,
  input  wire [9:0]          out_beats,
  output wire                out_last,
  output wire                out_stalled,

  input  wire [LANES-1:0]    out_valid,
  output wire [LANES-1:0]    out_ready,
  input  wire [96*LANES-1:0] out_data
);

  // Lane turn
  //
  // The restart of the turn and the counters is registered to keep the reset
  // and step_start off the longer paths. No row arrives within a cycle of
  // either.

  reg       restart;
  reg [1:0] turn;
  reg [7:0] row;
  reg [9:0] merge_left;

  always @(posedge clk) begin
    restart <= rst | step_start;
  end

  reg merge_done;

  reg [1:0] after_turn;
  reg       after_found;
  reg [1:0] wrap_turn;
  reg [1:0] first_turn;
  integer   l;

  always @* begin
    after_turn = 2'd0;
    after_found = 1'b0;
    wrap_turn = 2'd0;
    first_turn = 2'd0;
    for (l = LANES - 1; l >= 0; l = l - 1) begin
      if ((l > turn) & (lane_rows[l*8 +: 8] > row)) begin
        after_turn = l;
        after_found = 1'b1;
      end
      if (lane_rows[l*8 +: 8] > row + 8'd1)
        wrap_turn = l;
      if (lane_rows[l*8 +: 8] != 8'd0)
        first_turn = l;
    end
  end

  // Merge register

  reg        merge_valid;
  reg [95:0] merge_data;
  reg        skid_valid;
  reg [95:0] skid_data;
  reg        main_valid;
  reg [95:0] main_data;

  wire merge_move = merge_valid & !skid_valid;
  wire merge_free = !merge_valid | merge_move;
  reg        turn_out_valid;
  reg [95:0] turn_out_data;
  integer    s;
  always @* begin
    turn_out_valid = out_valid[0];
    turn_out_data = out_data[95:0];
    for (s = 1; s < LANES; s = s + 1) begin
      if (turn == s) begin
        turn_out_valid = out_valid[s];
        turn_out_data = out_data[s*96 +: 96];
      end
    end
  end

  wire take = turn_out_valid & !merge_done & merge_free;

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_ready
      assign out_ready[g] = (turn == g) & merge_free & !merge_done;
    end
  endgenerate

  always @(posedge clk) begin
    if (restart) begin
      turn <= first_turn;
      row <= 8'd0;
      merge_left <= out_beats;
      merge_done <= (out_beats == 10'd0);
    end else if (take) begin
      merge_left <= merge_left - 10'd1;
      merge_done <= (merge_left == 10'd1);
      if (after_found) begin
        turn <= after_turn;
      end else begin
        turn <= wrap_turn;
        row <= row + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      merge_valid <= 1'b0;
    else if (take)
      merge_valid <= 1'b1;
    else if (merge_move)
      merge_valid <= 1'b0;
  end

  // The merge data follows the lane in turn while it is free, so that its
  // enable comes from flops alone
  always @(posedge clk) begin
    if (merge_free)
      merge_data <= turn_out_data;
  end

  // Output register and skid at the pins
  //
  // asm_out_ready only selects between the two next states of each output
  // flop, both of them prepared from flops, because the next beat must be in
  // place on the edge that takes the current one. The merge register sees the
  // skid's valid flop as its ready.

  wire        fill_valid = skid_valid | merge_valid;
  wire [95:0] fill_data = skid_valid ? skid_data : merge_data;
  wire        open_valid = fill_valid & !rst;
  wire        hold_valid = (main_valid | fill_valid) & !rst;
  wire        skid_fill = main_valid & fill_valid & !rst;

  // The link synchronizer clears the valid flop as soon as the pin asserts, so
  // no beat is offered at an edge inside the reset.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      main_valid <= 1'b0;
    else
      main_valid <= asm_out_ready ? open_valid : hold_valid;
  end

  // skid_open is the inverse of skid_valid, a flop of its own that enables the
  // skid data, so that neither flop drives more than one 96-bit group
  reg skid_open;

  always @(posedge clk) begin
    skid_valid <= asm_out_ready ? 1'b0 : skid_fill;
    skid_open <= asm_out_ready ? 1'b1 : !skid_fill;
  end

  always @(posedge clk) begin
    if (asm_out_ready | !main_valid)
      main_data <= fill_data;
  end

  // The skid data follows the merge register while the skid is empty
  always @(posedge clk) begin
    if (skid_open)
      skid_data <= merge_data;
  end

  assign asm_out_valid = main_valid;
  assign asm_out_data = main_data;

  // Beats sent, counted one cycle after the pins

  reg       beat_sent;
  reg [9:0] send_left;

  always @(posedge clk) begin
    beat_sent <= main_valid & asm_out_ready & !rst;
  end

  always @(posedge clk) begin
    if (restart)
      send_left <= out_beats;
    else if (beat_sent)
      send_left <= send_left - 10'd1;
  end

  assign out_last = beat_sent & (send_left == 10'd1);

  // Back-pressure seen in the step
  //
  // A beat that was offered at an edge and not sent there was stalled. Both
  // terms come from flops, valid_seen being asm_out_valid one edge late, so
  // no new path starts at asm_out_ready. The record clears on restart, which
  // the core reset and step_start raise.
  reg valid_seen;
  reg stalled;

  always @(posedge clk) begin
    valid_seen <= main_valid;
  end

  always @(posedge clk) begin
    if (restart)
      stalled <= 1'b0;
    else if (valid_seen & !beat_sent)
      stalled <= 1'b1;
  end

  assign out_stalled = stalled;

endmodule
