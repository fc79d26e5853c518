// Schur exchange of one lane. The input stream (G, S_jj, S_jk, s_j, two values a beat) is written
// word by word into free words of slots 0 and 1, G in the layout that the FMA latches read. The
// sequencer then runs the program of the pipe's inlet kind once, which leaves the results in one
// word of each of five banks (RESULT_WORDS in model/lane_compiler.py); they leave two a beat.

module bts_lane_schur (
  input  wire         clk,
  input  wire         rst,
  input  wire         schur_start,
  input  wire [1:0]   schur_pipe,
  input  wire [1:0]   schur_inlet_kind,
  input  wire         schur_in_valid,
  output wire         schur_in_ready,
  input  wire [63:0]  schur_in_data,
  output wire         schur_out_valid,
  input  wire         schur_out_ready,
  output wire [63:0]  schur_out_data,
  output reg          go,
  output reg  [1:0]   kind,
  output reg  [1:0]   pipe,
  input  wire         run_done,
  output wire         stream_load,
  output wire [1:0]   stream_bank,
  output wire         stream_half,
  output wire [63:0]  stream_data,
  output wire         stream_write,
  output wire [7:0]   stream_addr,
  output reg          read_req,
  output reg  [2:0]   read_bank,
  output reg  [7:0]   read_addr,
  input  wire [767:0] rq
);

  localparam IDLE = 3'd0;
  localparam TAKE = 3'd1;
  localparam SETTLE = 3'd2;
  localparam RUN = 3'd3;
  localparam SEND = 3'd4;

  // banks in the read register bus
  localparam J0 = 3'd0;
  localparam J3 = 3'd3;
  localparam E1 = 3'd5;

  reg [2:0] state_q;
  reg [3:0] beat_q;
  reg [1:0] settle_q;

  // beats in and out: 15 and 11 with the block to the inlet junction, else 11 and 6
  wire [3:0] last_in = (kind == 2'd1) ? 4'd14 : 4'd10;
  wire [3:0] last_out = (kind == 2'd1) ? 4'd10 : 4'd5;

  // input beats: word beat/2, J0 to J2 at address 1 for words 0 to 2, J3 from address 0 on
  wire [2:0] in_word = beat_q[3:1];
  wire       taking = (state_q == TAKE) && schur_in_valid;

  assign schur_in_ready = state_q == TAKE;
  assign stream_load = taking;
  assign stream_bank = (in_word < 3'd3) ? in_word[1:0] : 2'd3;
  assign stream_half = beat_q[0];
  assign stream_data = schur_in_data;
  assign stream_write = taking && (beat_q[0] || beat_q == last_in);
  assign stream_addr = (in_word < 3'd3) ? 8'd1 : {5'd0, in_word - 3'd3};

  // result words: E1 at 1, J3 at 5, J0 to J2 at 3, E1 at 5
  function [10:0] result_word;
    input [2:0] q;
    begin
      case (q)
        3'd0:    result_word = {E1, 8'd1};
        3'd1:    result_word = {J3, 8'd5};
        3'd2:    result_word = {J0, 8'd3};
        3'd3:    result_word = {3'd1, 8'd3};
        3'd4:    result_word = {3'd2, 8'd3};
        default: result_word = {E1, 8'd5};
      endcase
    end
  endfunction

  // Words 0 to 4 lie in five different banks and are read one a cycle as sending starts; word 5
  // shares E1 with word 0 and is read once word 0 has left.
  reg [2:0] reads_q;
  reg [3:0] out_q;
  reg [2:0] ready_q [0:5];
  reg       word5_read_q;

  wire [2:0]   out_word = out_q[3:1];
  wire [2:0]   out_bank = result_word(out_word) >> 8;
  wire [127:0] out_bus = rq[128 * out_bank +: 128];
  wire         word_ready = ready_q[out_word] == 3'd4;

  assign schur_out_valid = (state_q == SEND) && word_ready;

  // with 21 results the last beat carries a zero pad in its upper half
  wire [63:0] out_beat = out_q[0] ? out_bus[127:64] : out_bus[63:0];
  wire        padded = (kind == 2'd1) && (out_q == last_out);
  assign schur_out_data = padded ? {32'd0, out_beat[31:0]} : out_beat;

  wire sent = schur_out_valid && schur_out_ready;

  integer k;

  always @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      beat_q <= 4'd0;
      settle_q <= 2'd0;
      go <= 1'b0;
      kind <= 2'd0;
      pipe <= 2'd0;
      reads_q <= 3'd0;
      out_q <= 4'd0;
      word5_read_q <= 1'b0;
      read_req <= 1'b0;
      read_bank <= 3'd0;
      read_addr <= 8'd0;
      for (k = 0; k < 6; k = k + 1)
        ready_q[k] <= 3'd0;
    end else begin
      go <= 1'b0;
      read_req <= 1'b0;
      for (k = 0; k < 6; k = k + 1) begin
        if (ready_q[k] != 3'd0 && ready_q[k] != 3'd4)
          ready_q[k] <= ready_q[k] + 3'd1;
      end

      case (state_q)
        IDLE: begin
          if (schur_start) begin
            state_q <= TAKE;
            kind <= schur_inlet_kind;
            pipe <= schur_pipe;
            beat_q <= 4'd0;
          end
        end

        TAKE: begin
          if (taking) begin
            beat_q <= beat_q + 4'd1;
            if (beat_q == last_in) begin
              state_q <= SETTLE;
              settle_q <= 2'd0;
            end
          end
        end

        // the last word reaches its bank two cycles after its beat
        SETTLE: begin
          settle_q <= settle_q + 2'd1;
          if (settle_q == 2'd2) begin
            state_q <= RUN;
            go <= 1'b1;
          end
        end

        RUN: begin
          if (run_done) begin
            state_q <= SEND;
            reads_q <= 3'd0;
            out_q <= 4'd0;
            word5_read_q <= 1'b0;
            for (k = 0; k < 6; k = k + 1)
              ready_q[k] <= 3'd0;
          end
        end

        SEND: begin
          // a word is in its read register four cycles after the request
          if (reads_q < 3'd5 && reads_q <= last_out[3:1]) begin
            read_req <= 1'b1;
            read_bank <= result_word(reads_q) >> 8;
            read_addr <= result_word(reads_q);
            ready_q[reads_q] <= 3'd1;
            reads_q <= reads_q + 3'd1;
          end else if (kind == 2'd1 && !word5_read_q && out_q >= 4'd2) begin
            read_req <= 1'b1;
            read_bank <= E1;
            read_addr <= 8'd5;
            ready_q[5] <= 3'd1;
            word5_read_q <= 1'b1;
          end
          if (sent) begin
            out_q <= out_q + 4'd1;
            if (out_q == last_out)
              state_q <= IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

endmodule
