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

  input  wire [LANES-1:0]    out_valid,
  output wire [LANES-1:0]    out_ready,
  input  wire [96*LANES-1:0] out_data
);

  // Lane turn

  reg [1:0] turn;
  reg [7:0] row;
  reg [9:0] merged;

  wire merge_done = (merged == out_beats);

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
    turn_out_valid = 1'b0;
    turn_out_data = 96'd0;
    for (s = 0; s < LANES; s = s + 1) begin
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
    if (rst | step_start) begin
      turn <= first_turn;
      row <= 8'd0;
      merged <= 10'd0;
    end else if (take) begin
      merged <= merged + 10'd1;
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

  always @(posedge clk) begin
    if (take)
      merge_data <= turn_out_data;
  end

  // Output register and skid at the pins
  //
  // asm_out_ready only selects between holding and loading the output
  // register, because the next beat must be in place on the edge that takes
  // the current one. Everything else sees it through a flop.

  wire        fill_valid = skid_valid | merge_valid;
  wire [95:0] fill_data = skid_valid ? skid_data : merge_data;
  wire        main_open = !main_valid | asm_out_ready;

  always @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_open)
        main_valid <= fill_valid;
      if (main_open)
        skid_valid <= 1'b0;
      else if (merge_move)
        skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (main_open)
      main_data <= fill_data;
  end

  always @(posedge clk) begin
    if (!main_open & merge_move)
      skid_data <= merge_data;
  end

  assign asm_out_valid = main_valid & rst_n;
  assign asm_out_data = main_data;

  // Last beat at the pins, reported one cycle later to keep the ready pin's cone small

  reg [9:0] sent;
  reg       last_ahead;
  reg       last_sent;
  wire      sent_beat = asm_out_valid & asm_out_ready;

  always @(posedge clk) begin
    if (rst | step_start) begin
      sent <= 10'd0;
      last_sent <= 1'b0;
    end else begin
      if (sent_beat)
        sent <= sent + 10'd1;
      last_sent <= sent_beat & last_ahead;
    end
  end

  always @(posedge clk) begin
    if (rst | step_start)
      last_ahead <= (out_beats == 10'd1);
    else if (sent_beat)
      last_ahead <= (sent + 10'd2 == out_beats);
    else
      last_ahead <= (sent + 10'd1 == out_beats);
  end

  assign out_last = last_sent;

endmodule
