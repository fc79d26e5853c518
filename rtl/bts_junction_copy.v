// Copy of S and s from the junction store into lane 0's Jacobian banks
//
// For each junction the two s words are read first, then the 27 words of its three S rows. Two
// store words make one 128-bit bank word, and the ninth word of a row goes out with s[r].

module bts_junction_copy (
  input  wire         clk,
  input  wire         rst,
  input  wire         start,
  output reg          done,
  output wire         req_valid,
  output reg  [7:0]   req_addr,
  input  wire [63:0]  rdata,
  output reg          jw_valid,
  output reg  [1:0]   jw_bank,
  output reg  [7:0]   jw_addr,
  output reg  [127:0] jw_data
);

  localparam TAG_S_ROW  = 2'd0;
  localparam TAG_S_LOW  = 2'd1;
  localparam TAG_S_HIGH = 2'd2;

  // read side
  reg       active;
  reg [2:0] junction;
  reg [4:0] step;
  reg [7:0] s_addr;

  wire last_read = (junction == 3'd5) & (step == 5'd28);

  reg [1:0] tag;

  always @* begin
    tag      = TAG_S_ROW;
    req_addr = s_addr;
    if (step == 5'd0) begin
      tag      = TAG_S_LOW;
      req_addr = 8'd162 + {4'd0, junction, 1'b0};
    end
    if (step == 5'd1) begin
      tag      = TAG_S_HIGH;
      req_addr = 8'd163 + {4'd0, junction, 1'b0};
    end
  end

  assign req_valid = active;

  always @(posedge clk) begin
    if (rst) begin
      active   <= 1'b0;
      junction <= 3'd0;
      step     <= 5'd0;
      s_addr   <= 8'd0;
    end else if (start) begin
      active   <= 1'b1;
      junction <= 3'd0;
      step     <= 5'd0;
      s_addr   <= 8'd0;
    end else if (active) begin
      step <= step + 5'd1;
      if (step >= 5'd2)
        s_addr <= s_addr + 8'd1;
      if (step == 5'd28) begin
        step     <= 5'd0;
        junction <= junction + 3'd1;
      end
      if (last_read)
        active <= 1'b0;
    end
  end

  // tags of reads in flight
  reg [2:0] rd_valid;
  reg [1:0] rd_tag  [0:2];
  reg       rd_last [0:2];

  integer i;

  always @(posedge clk) begin
    if (rst) begin
      rd_valid <= 3'd0;
      for (i = 0; i < 3; i = i + 1) begin
        rd_tag[i]  <= 2'd0;
        rd_last[i] <= 1'b0;
      end
    end else begin
      rd_valid   <= {rd_valid[1:0], active};
      rd_tag[0]  <= tag;
      rd_last[0] <= last_read;
      for (i = 1; i < 3; i = i + 1) begin
        rd_tag[i]  <= rd_tag[i-1];
        rd_last[i] <= rd_last[i-1];
      end
    end
  end

  // return side
  wire arrive   = rd_valid[2];
  wire row_word = arrive & (rd_tag[2] == TAG_S_ROW);

  reg [31:0] s_hold [0:2];
  reg [63:0] pair_low;
  reg [3:0]  word;
  reg        last_word;
  reg [1:0]  row_in_junction;
  reg [4:0]  row;
  reg [31:0] s_row;

  always @* begin
    case (row_in_junction)
      2'd0:    s_row = s_hold[0];
      2'd1:    s_row = s_hold[1];
      default: s_row = s_hold[2];
    endcase
  end

  wire [1:0] pair = word[2:1];

  always @(posedge clk) begin
    if (rst) begin
      for (i = 0; i < 3; i = i + 1)
        s_hold[i] <= 32'd0;
      pair_low        <= 64'd0;
      word            <= 4'd0;
      last_word       <= 1'b0;
      row_in_junction <= 2'd0;
      row             <= 5'd0;
      done            <= 1'b0;
      jw_valid        <= 1'b0;
      jw_bank         <= 2'd0;
      jw_addr         <= 8'd0;
      jw_data         <= 128'd0;
    end else begin
      done     <= arrive & rd_last[2];
      jw_valid <= 1'b0;

      // Store words 2m and 2m+1 of row r form bank word 3+m: J3 at 2r for m = 0, else J(m-1) at
      // 2r+1. The ninth word goes to J3 at 2r+1 with s[r] and a zero.
      if (row_word && (word[0] || last_word)) begin
        jw_valid <= 1'b1;
        jw_bank  <= last_word ? 2'd3 : pair - 2'd1;
        jw_addr  <= {2'b00, row, last_word | (pair != 2'd0)};
        jw_data  <= last_word ? {32'd0, s_row, rdata} : {rdata, pair_low};
      end

      if (start) begin
        word            <= 4'd0;
        last_word       <= 1'b0;
        row_in_junction <= 2'd0;
        row             <= 5'd0;
      end

      if (arrive && rd_tag[2] == TAG_S_LOW) begin
        s_hold[0] <= rdata[31:0];
        s_hold[1] <= rdata[63:32];
      end
      if (arrive && rd_tag[2] == TAG_S_HIGH)
        s_hold[2] <= rdata[31:0];

      if (row_word) begin
        word      <= word + 4'd1;
        last_word <= (word == 4'd7);
        if (!word[0] && !last_word)
          pair_low <= rdata;
        if (last_word) begin
          word            <= 4'd0;
          last_word       <= 1'b0;
          row             <= row + 5'd1;
          row_in_junction <= row_in_junction + 2'd1;
          if (row_in_junction == 2'd2)
            row_in_junction <= 2'd0;
        end
      end
    end
  end

endmodule
