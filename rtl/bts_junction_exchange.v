// Schur exchange of one lane
//
// The read side fetches a pipe's G, S_jj, S_jk (inlet kind 1 only) and s_j from the junction store
// into a beat FIFO, two values a beat. The lane side starts the lane on that pipe, feeds it the
// beats, and writes S_jj', S_jk' and s_j' back as they return. While the lane works on one pipe,
// the read side may already fetch the G block of the next. A block row covers one and a half
// words, so the half of a word that belongs to the next block is kept from the read and written
// back as it was.

module bts_junction_exchange (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire [3:0]  start_pipe,
  input  wire [1:0]  start_local,
  input  wire [2:0]  start_outlet,
  input  wire [2:0]  start_inlet,
  output wire        free,
  output reg         done,
  output reg  [3:0]  done_pipe,
  output wire        req_valid,
  output wire        req_urgent,
  output wire        req_we,
  output wire [7:0]  req_addr,
  output reg  [63:0] req_wdata,
  input  wire        grant,
  input  wire [63:0] rdata,
  output reg         schur_start,
  output reg  [1:0]  schur_pipe,
  output reg  [1:0]  schur_inlet_kind,
  output wire        schur_in_valid,
  input  wire        schur_in_ready,
  output wire [63:0] schur_in_data,
  input  wire        schur_out_valid,
  output reg         schur_out_ready,
  input  wire [63:0] schur_out_data
);

  localparam SEG_G  = 2'd0;
  localparam SEG_JJ = 2'd1;
  localparam SEG_JK = 2'd2;
  localparam SEG_S  = 2'd3;

  localparam KIND_BOUNDARY = 2'd0;
  localparam KIND_OTHER    = 2'd1;
  localparam KIND_LOOP     = 2'd2;

  localparam DEPTH = 4'd8;

  integer i;

  // start decode
  reg [1:0] start_kind;
  reg [7:0] row_base;
  reg [7:0] jj_offset;
  reg [7:0] jk_offset;

  always @* begin
    start_kind = KIND_OTHER;
    if (start_inlet == start_outlet)
      start_kind = KIND_LOOP;
    else if (start_inlet[2:1] == 2'b11)
      start_kind = KIND_BOUNDARY;
  end

  // row 3j starts at word 27j, and block k starts floor(3k/2) words into a row
  always @* begin
    case (start_outlet)
      3'd0:    row_base = 8'd0;
      3'd1:    row_base = 8'd27;
      3'd2:    row_base = 8'd54;
      3'd3:    row_base = 8'd81;
      3'd4:    row_base = 8'd108;
      default: row_base = 8'd135;
    endcase
    case (start_outlet)
      3'd0:    jj_offset = 8'd0;
      3'd1:    jj_offset = 8'd1;
      3'd2:    jj_offset = 8'd3;
      3'd3:    jj_offset = 8'd4;
      3'd4:    jj_offset = 8'd6;
      default: jj_offset = 8'd7;
    endcase
    case (start_inlet)
      3'd0:    jk_offset = 8'd0;
      3'd1:    jk_offset = 8'd1;
      3'd2:    jk_offset = 8'd3;
      3'd3:    jk_offset = 8'd4;
      3'd4:    jk_offset = 8'd6;
      default: jk_offset = 8'd7;
    endcase
  end

  // read side context
  reg        r_busy;
  reg        r_attached;
  reg        r_end;
  reg [1:0]  r_seg;
  reg [2:0]  r_index;
  reg [7:0]  r_addr;
  reg [3:0]  r_pipe;
  reg [1:0]  r_local;
  reg [1:0]  r_kind;
  reg [7:0]  r_jj_base;
  reg [7:0]  r_jk_base;
  reg [7:0]  r_s_base;
  reg        r_j_odd;
  reg        r_k_odd;
  reg        r_adjacent;

  // lane side context
  reg        w_busy;
  reg        w_ready;
  reg        w_end;
  reg [1:0]  w_seg;
  reg [2:0]  w_index;
  reg [7:0]  w_addr;
  reg [3:0]  w_pipe;
  reg [7:0]  w_jk_base;
  reg [7:0]  w_s_base;
  reg        w_j_odd;
  reg        w_k_odd;
  reg        w_two_blocks;
  reg        w_adjacent;
  reg [3:0]  in_left;
  reg [3:0]  out_left;

  // kept halves of the attached pipe
  reg [31:0] keep_jj [0:2];
  reg [31:0] keep_jk [0:2];

  // reads in flight
  reg [2:0]  rd_valid;
  reg [1:0]  rd_take [0:2];
  reg        rd_keep [0:2];
  reg        rd_keep_high [0:2];
  reg [2:0]  rd_slot [0:2];
  reg        rd_last [0:2];

  // beat FIFO and its output register
  reg [63:0] fifo [0:7];
  reg [2:0]  fifo_write;
  reg [2:0]  fifo_read;
  reg [3:0]  fifo_count;
  reg        head_valid;
  reg [63:0] head;
  reg        carry_valid;
  reg [31:0] carry;

  // result queue
  reg [31:0] result [0:3];
  reg [1:0]  result_write;
  reg [1:0]  result_read;
  reg [2:0]  result_count;

  wire [31:0] result_first  = result[result_read];
  wire [31:0] result_second = result[result_read + 2'd1];

  assign free = ~r_busy;

  // next read
  wire       r_block  = (r_seg == SEG_JJ) | (r_seg == SEG_JK);
  wire       r_odd    = (r_seg == SEG_JK) ? r_k_odd : r_j_odd;
  wire       r_last   = (r_seg == SEG_S) & r_index[0];

  // Block rows of an even block take two values from their first word and one from the second.
  // Odd blocks are the other way round.
  wire       r_g_last = (r_seg == SEG_G) & (r_index == 3'd4);
  wire       r_single = r_block ? (r_odd ^ r_index[0]) : (r_last | r_g_last);
  wire [1:0] r_take   = (r_single && r_block && r_odd) ? 2'b10 : (r_single ? 2'b01 : 2'b11);

  // next write
  wire        w_block  = (w_seg == SEG_JJ) | (w_seg == SEG_JK);
  wire        w_odd    = (w_seg == SEG_JK) ? w_k_odd : w_j_odd;
  wire        w_last   = (w_seg == SEG_S) & w_index[0];
  wire        w_single = w_block ? (w_odd ^ w_index[0]) : w_last;
  wire [2:0]  w_need   = w_single ? 3'd1 : 3'd2;
  wire [1:0]  w_row    = w_index[2:1];
  reg  [31:0] w_kept;

  always @* begin
    case ({w_seg == SEG_JK, w_row})
      3'b000:  w_kept = keep_jj[0];
      3'b001:  w_kept = keep_jj[1];
      3'b100:  w_kept = keep_jk[0];
      3'b101:  w_kept = keep_jk[1];
      3'b110:  w_kept = keep_jk[2];
      default: w_kept = keep_jj[2];
    endcase
  end

  always @* begin
    req_wdata = {result_second, result_first};
    if (w_last)
      req_wdata = {32'd0, result_first};
    else if (w_single && w_odd)
      req_wdata = {result_first, w_kept};
    else if (w_single)
      req_wdata = {w_kept, result_first};
  end

  // request, writes first
  wire [3:0] in_flight  = {3'd0, rd_valid[0]} + {3'd0, rd_valid[1]} + {3'd0, rd_valid[2]};
  wire [3:0] beats_held = fifo_count + {3'd0, head_valid};
  wire       read_room  = (beats_held + in_flight) < DEPTH;

  // There is one set of kept halves, so a pipe fetched ahead stops after its G block until the
  // lane side has written the pipe before it.
  wire       keep_free  = ~w_busy | r_attached;
  wire       want_write = w_busy & w_ready & ~w_end & (result_count >= w_need);
  wire       want_read  = r_busy & ~r_end & read_room & (keep_free | r_seg == SEG_G);

  assign req_valid  = want_write | want_read;
  assign req_we     = want_write;
  assign req_addr   = want_write ? w_addr : r_addr;

  // Writes and the reads of a pipe that the lane waits for go ahead of another lane's fetch.
  assign req_urgent = want_write | r_attached;

  wire load_write = grant & want_write;
  wire load_read  = grant & ~want_write;
  wire attach     = r_busy & ~r_attached & ~w_busy;
  wire reads_done = r_busy & r_attached & r_end & ~(|rd_valid);
  wire finish     = load_write & w_last;

  // read side
  always @(posedge clk) begin
    if (rst) begin
      r_busy     <= 1'b0;
      r_attached <= 1'b0;
      r_end      <= 1'b0;
      r_seg      <= SEG_G;
      r_index    <= 3'd0;
      r_addr     <= 8'd0;
      r_pipe     <= 4'd0;
      r_local    <= 2'd0;
      r_kind     <= 2'd0;
      r_jj_base  <= 8'd0;
      r_jk_base  <= 8'd0;
      r_s_base   <= 8'd0;
      r_j_odd    <= 1'b0;
      r_k_odd    <= 1'b0;
      r_adjacent <= 1'b0;
    end else begin
      if (start && !r_busy) begin
        r_busy     <= 1'b1;
        r_attached <= 1'b0;
        r_end      <= 1'b0;
        r_seg      <= SEG_G;
        r_index    <= 3'd0;
        r_addr     <= 8'd184 + {2'b00, start_pipe, 2'b00} + {4'd0, start_pipe};
        r_pipe     <= start_pipe;
        r_local    <= start_local;
        r_kind     <= start_kind;
        r_jj_base  <= row_base + jj_offset;
        r_jk_base  <= row_base + jk_offset;
        r_s_base   <= 8'd162 + {4'd0, start_outlet, 1'b0};
        r_j_odd    <= start_outlet[0];
        r_k_odd    <= start_inlet[0];
        r_adjacent <= (start_kind == KIND_OTHER) & (start_inlet[2:1] == start_outlet[2:1]);
      end

      if (attach)
        r_attached <= 1'b1;
      if (reads_done)
        r_busy <= 1'b0;

      if (load_read) begin
        r_index <= r_index + 3'd1;
        r_addr  <= r_addr + 8'd1;
        if (r_block && r_index[0])
          r_addr <= r_addr + 8'd8;
        if (r_seg == SEG_G && r_index == 3'd4) begin
          r_seg   <= SEG_JJ;
          r_index <= 3'd0;
          r_addr  <= r_jj_base;
        end
        if (r_block && r_index == 3'd5) begin
          r_seg   <= SEG_S;
          r_index <= 3'd0;
          r_addr  <= r_s_base;
        end
        if (r_seg == SEG_JJ && r_index == 3'd5 && r_kind == KIND_OTHER) begin
          r_seg  <= SEG_JK;
          r_addr <= r_jk_base;
        end
        if (r_last)
          r_end <= 1'b1;
      end
    end
  end

  // lane side
  always @(posedge clk) begin
    if (rst) begin
      w_busy           <= 1'b0;
      w_ready          <= 1'b0;
      w_end            <= 1'b0;
      w_seg            <= SEG_JJ;
      w_index          <= 3'd0;
      w_addr           <= 8'd0;
      w_pipe           <= 4'd0;
      w_jk_base        <= 8'd0;
      w_s_base         <= 8'd0;
      w_j_odd          <= 1'b0;
      w_k_odd          <= 1'b0;
      w_two_blocks     <= 1'b0;
      w_adjacent       <= 1'b0;
      done             <= 1'b0;
      done_pipe        <= 4'd0;
      schur_start      <= 1'b0;
      schur_pipe       <= 2'd0;
      schur_inlet_kind <= 2'd0;
    end else begin
      schur_start <= 1'b0;
      done        <= 1'b0;

      // writes wait until every kept half of the pipe has been read
      if (reads_done)
        w_ready <= 1'b1;

      if (attach) begin
        w_busy           <= 1'b1;
        w_ready          <= 1'b0;
        w_end            <= 1'b0;
        w_seg            <= SEG_JJ;
        w_index          <= 3'd0;
        w_addr           <= r_jj_base;
        w_pipe           <= r_pipe;
        w_jk_base        <= r_jk_base;
        w_s_base         <= r_s_base;
        w_j_odd          <= r_j_odd;
        w_k_odd          <= r_k_odd;
        w_two_blocks     <= (r_kind == KIND_OTHER);
        w_adjacent       <= r_adjacent;
        schur_start      <= 1'b1;
        schur_pipe       <= r_local;
        schur_inlet_kind <= r_kind;
      end

      done_pipe <= w_pipe;
      if (finish) begin
        w_busy <= 1'b0;
        done   <= 1'b1;
      end

      if (load_write) begin
        w_index <= w_index + 3'd1;
        w_addr  <= w_addr + 8'd1;
        if (w_block && w_index[0])
          w_addr <= w_addr + 8'd8;
        if (w_block && w_index == 3'd5) begin
          w_seg   <= SEG_S;
          w_index <= 3'd0;
          w_addr  <= w_s_base;
        end
        if (w_seg == SEG_JJ && w_index == 3'd5 && w_two_blocks) begin
          w_seg  <= SEG_JK;
          w_addr <= w_jk_base;
        end
        if (w_last)
          w_end <= 1'b1;
      end
    end
  end

  // read tags
  always @(posedge clk) begin
    if (rst) begin
      rd_valid <= 3'd0;
      for (i = 0; i < 3; i = i + 1) begin
        rd_take[i]      <= 2'd0;
        rd_keep[i]      <= 1'b0;
        rd_keep_high[i] <= 1'b0;
        rd_slot[i]      <= 3'd0;
        rd_last[i]      <= 1'b0;
      end
    end else begin
      rd_valid        <= {rd_valid[1:0], load_read};
      rd_take[0]      <= r_take;
      rd_keep[0]      <= r_block & r_single;
      rd_keep_high[0] <= ~r_odd;
      rd_slot[0]      <= {r_seg == SEG_JK, r_index[2:1]};
      rd_last[0]      <= r_last;
      for (i = 1; i < 3; i = i + 1) begin
        rd_take[i]      <= rd_take[i-1];
        rd_keep[i]      <= rd_keep[i-1];
        rd_keep_high[i] <= rd_keep_high[i-1];
        rd_slot[i]      <= rd_slot[i-1];
        rd_last[i]      <= rd_last[i-1];
      end
    end
  end

  // beat assembly
  wire        arrive   = rd_valid[2];
  wire [1:0]  got_take = rd_take[2];
  wire [31:0] low      = rdata[31:0];
  wire [31:0] high     = rdata[63:32];
  wire [31:0] first    = (got_take == 2'b10) ? high : low;

  reg        push;
  reg [63:0] push_data;
  reg        carry_next_valid;
  reg [31:0] carry_next;

  always @* begin
    push             = 1'b0;
    push_data        = {high, low};
    carry_next_valid = carry_valid;
    carry_next       = carry;
    if (arrive) begin
      if (got_take == 2'b11 && !carry_valid) begin
        push = 1'b1;
      end else if (got_take == 2'b11) begin
        push       = 1'b1;
        push_data  = {low, carry};
        carry_next = high;
      end else if (carry_valid) begin
        push             = 1'b1;
        push_data        = {first, carry};
        carry_next_valid = 1'b0;
      end else if (rd_last[2]) begin
        push      = 1'b1;
        push_data = {32'd0, first};
      end else begin
        carry_next_valid = 1'b1;
        carry_next       = first;
      end
    end
  end

  // beats towards the lane
  assign schur_in_valid = head_valid & w_busy & ~schur_start & (in_left != 4'd0);
  assign schur_in_data  = head;

  wire pop  = schur_in_valid & schur_in_ready;
  wire fill = (~head_valid | pop) & (fifo_count != 4'd0);

  always @(posedge clk) begin
    if (rst) begin
      carry_valid <= 1'b0;
      carry       <= 32'd0;
      fifo_write  <= 3'd0;
      fifo_read   <= 3'd0;
      fifo_count  <= 4'd0;
      head_valid  <= 1'b0;
      head        <= 64'd0;
      in_left     <= 4'd0;
      for (i = 0; i < 8; i = i + 1)
        fifo[i] <= 64'd0;
    end else begin
      carry_valid <= carry_next_valid;
      carry       <= carry_next;
      fifo_count  <= fifo_count + {3'd0, push} - {3'd0, fill};
      if (push) begin
        fifo[fifo_write] <= push_data;
        fifo_write       <= fifo_write + 3'd1;
      end
      if (pop) begin
        head_valid <= 1'b0;
        in_left    <= in_left - 4'd1;
      end
      if (fill) begin
        head_valid <= 1'b1;
        head       <= fifo[fifo_read];
        fifo_read  <= fifo_read + 3'd1;
      end
      if (attach)
        in_left <= (r_kind == KIND_OTHER) ? 4'd15 : 4'd11;
    end
  end

  // results
  wire       accept_out    = schur_out_valid & schur_out_ready;
  wire [2:0] taken         = load_write ? w_need : 3'd0;
  wire [2:0] result_next   = result_count - taken + (accept_out ? 3'd2 : 3'd0);
  wire [3:0] out_left_next = out_left - {3'd0, accept_out};

  always @(posedge clk) begin
    if (rst) begin
      result_write    <= 2'd0;
      result_read     <= 2'd0;
      result_count    <= 3'd0;
      out_left        <= 4'd0;
      schur_out_ready <= 1'b0;
      for (i = 0; i < 4; i = i + 1)
        result[i] <= 32'd0;
    end else begin
      result_count    <= result_next;
      out_left        <= out_left_next;
      schur_out_ready <= (out_left_next != 4'd0) & (result_next <= 3'd2);
      result_read     <= result_read + taken[1:0];
      if (accept_out)
        result_write <= result_write + 2'd2;

      // While ready is high the two entries at the write pointer are free, so they follow the
      // lane's data whether or not a beat is taken. That keeps the handshake off their enables.
      if (schur_out_ready) begin
        result[result_write]        <= schur_out_data[31:0];
        result[result_write + 2'd1] <= schur_out_data[63:32];
      end

      // The pad value after s_j2' of a pipe is dropped here.
      if (attach) begin
        result_write <= 2'd0;
        result_read  <= 2'd0;
        result_count <= 3'd0;
        out_left     <= (r_kind == KIND_OTHER) ? 4'd11 : 4'd6;
      end
    end
  end

  // kept halves
  always @(posedge clk) begin
    if (rst) begin
      for (i = 0; i < 3; i = i + 1) begin
        keep_jj[i] <= 32'd0;
        keep_jk[i] <= 32'd0;
      end
    end else begin
      if (arrive && rd_keep[2] && !rd_slot[2][2])
        keep_jj[rd_slot[2][1:0]] <= rd_keep_high[2] ? high : low;
      if (arrive && rd_keep[2] && rd_slot[2][2])
        keep_jk[rd_slot[2][1:0]] <= rd_keep_high[2] ? high : low;

      // When j and k have words in common, the S_jj' value written here is the kept half of the
      // S_jk row.
      if (load_write && w_seg == SEG_JJ && w_single && w_adjacent)
        keep_jk[w_row] <= result_first;
    end
  end

endmodule
