// Jacobian and elimination banks of one lane: address registers, read data registers and the
// staging registers that assemble each word before it is written.
// Each bank is enabled, and its clock gate opened, only in the cycle in which it is read or
// written, so its macro output and its read register keep the word of its last access. A bank
// access decoded in cycle t reaches the macro in t+1, and its word is in the read register
// from t+3 until the next access of that bank.

module bts_lane_mem (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire         clear,
  input  wire [59:0]  bank_ctrl,
  input  wire         e0_staging,
  input  wire [83:0]  lane_ctrl,
  input  wire [95:0]  results,
  input  wire         ld_valid,
  input  wire [7:0]   ld_addr,
  input  wire         ld_upper,
  input  wire [255:0] ld_data,
  input  wire         jw_valid,
  input  wire [1:0]   jw_bank,
  input  wire [7:0]   jw_addr,
  input  wire [127:0] jw_data,
  input  wire         stream_load,
  input  wire [1:0]   stream_bank,
  input  wire         stream_half,
  input  wire [63:0]  stream_data,
  input  wire         stream_write,
  input  wire [7:0]   stream_addr,
  input  wire         read_req,
  input  wire [2:0]   read_bank,
  input  wire [7:0]   read_addr,
  output reg  [767:0] rq
);

  localparam J0 = 0;
  localparam J1 = 1;
  localparam J2 = 2;
  localparam J3 = 3;
  localparam E0 = 4;
  localparam E1 = 5;

  integer k;
  integer p;


  // Link beats are registered here first: they come from the link's pins across the block and
  // fan out to four staging registers.
  reg         ld_valid_q;
  reg [7:0]   ld_addr_q;
  reg         ld_upper_q;
  reg [255:0] ld_data_q;

  always @(posedge clk) begin
    ld_valid_q <= ld_valid && !rst;
    if (ld_valid) begin
      ld_addr_q <= ld_addr;
      ld_upper_q <= ld_upper;
      ld_data_q <= ld_data;
    end
  end

  // staging registers, in lane order J0, J1, J2, J3, E0, E0B, E1
  reg [127:0] wd [0:6];

  function [31:0] lane_source;
    input [1:0]  src;
    input [95:0] copy;
    begin
      lane_source = copy[32 * src +: 32];
    end
  endfunction

  // Positions 1 to 3 of J2's staging register are cleared at every program start: the forward
  // row writes the word that holds E22 without loading them, and they must be zero there.
  always @(posedge clk) begin
    if (rst) begin
      for (k = 0; k < 7; k = k + 1)
        wd[k] <= 128'd0;
    end else begin
      for (k = 0; k < 7; k = k + 1) begin
        for (p = 0; p < 4; p = p + 1) begin
          if (lane_ctrl[3 * (4 * k + p)])
            wd[k][32 * p +: 32] <= lane_source(lane_ctrl[3 * (4 * k + p) + 1 +: 2], results);
        end
      end

      // link beats and the junction copy write through the Jacobian staging registers
      if (ld_valid_q && !ld_upper_q) begin
        wd[J0] <= ld_data_q[127:0];
        wd[J1] <= ld_data_q[255:128];
      end
      if (ld_valid_q && ld_upper_q) begin
        wd[J2] <= ld_data_q[127:0];
        wd[J3] <= ld_data_q[255:128];
      end
      if (jw_valid)
        wd[jw_bank] <= jw_data;
      if (stream_load && !stream_half)
        wd[stream_bank][63:0] <= stream_data;
      if (stream_load && stream_half)
        wd[stream_bank][127:64] <= stream_data;
      if (clear)
        wd[J2][127:32] <= 96'd0;
    end
  end

  // address registers and bank enables
  reg [5:0] ce_q;
  reg [5:0] rd_valid_q;
  reg [7:0] addr_q [0:5];
  reg       we_q   [0:5];
  // E0 staging select, in two copies of four bits, one bit for each 16 bits of the write data
  reg [3:0] e0_wsel_q;
  reg [3:0] e0_wsel_c1;

  wire ld_low = ld_valid_q && !ld_upper_q;
  wire ld_high = ld_valid_q && ld_upper_q;

  always @(posedge clk) begin
    if (rst) begin
      ce_q <= 6'd0;
      rd_valid_q <= 6'd0;
      e0_wsel_q <= 4'd0;
      e0_wsel_c1 <= 4'd0;
      for (k = 0; k < 6; k = k + 1) begin
        addr_q[k] <= 8'd0;
        we_q[k] <= 1'b0;
      end
    end else begin
      rd_valid_q <= ce_q;
      for (k = 0; k < 6; k = k + 1) begin
        ce_q[k] <= 1'b0;
        we_q[k] <= 1'b0;
        if (bank_ctrl[10 * k]) begin
          ce_q[k] <= 1'b1;
          addr_q[k] <= bank_ctrl[10 * k + 2 +: 8];
          we_q[k] <= bank_ctrl[10 * k + 1];
        end
      end
      if (bank_ctrl[10 * E0]) begin
        e0_wsel_q <= {4{e0_staging}};
        e0_wsel_c1 <= {4{e0_staging}};
      end
      // result readers: the back output in the cycle the back template leaves free on E1,
      // and the Schur results while no program runs
      if (read_req) begin
        ce_q[read_bank] <= 1'b1;
        addr_q[read_bank] <= read_addr;
        we_q[read_bank] <= 1'b0;
      end
      for (k = 0; k < 4; k = k + 1) begin
        if ((k < 2 && ld_low) || (k >= 2 && ld_high) || (jw_valid && jw_bank == k)) begin
          ce_q[k] <= 1'b1;
          addr_q[k] <= ld_valid_q ? ld_addr_q : jw_addr;
          we_q[k] <= 1'b1;
        end
        if (stream_write && stream_bank == k) begin
          ce_q[k] <= 1'b1;
          addr_q[k] <= stream_addr;
          we_q[k] <= 1'b1;
        end
      end
    end
  end

  // bank clock gates
  wire [5:0] bank_clk;

  genvar n;
  generate
    for (n = 0; n < 6; n = n + 1) begin : g_bank_gate
      bts_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce_q[n]),
        .test_enable (test_enable),
        .gclk        (bank_clk[n])
      );
    end
  endgenerate

  // macros
  wire [127:0] rd [0:5];

  bts_sram_256x128 u_j0 (.clk(bank_clk[J0]), .ce(ce_q[J0]), .we(we_q[J0]), .addr(addr_q[J0]), .wdata(wd[0]), .rdata(rd[J0]));
  bts_sram_256x128 u_j1 (.clk(bank_clk[J1]), .ce(ce_q[J1]), .we(we_q[J1]), .addr(addr_q[J1]), .wdata(wd[1]), .rdata(rd[J1]));
  bts_sram_256x128 u_j2 (.clk(bank_clk[J2]), .ce(ce_q[J2]), .we(we_q[J2]), .addr(addr_q[J2]), .wdata(wd[2]), .rdata(rd[J2]));
  bts_sram_256x128 u_j3 (.clk(bank_clk[J3]), .ce(ce_q[J3]), .we(we_q[J3]), .addr(addr_q[J3]), .wdata(wd[3]), .rdata(rd[J3]));
  wire [127:0] e0_wdata;
  wire [7:0]   e0_wsel = {e0_wsel_c1, e0_wsel_q};

  generate
    for (n = 0; n < 8; n = n + 1) begin : g_e0_data
      assign e0_wdata[16 * n +: 16] = e0_wsel[n] ? wd[5][16 * n +: 16] : wd[4][16 * n +: 16];
    end
  endgenerate

  bts_sram_256x128 u_e0 (.clk(bank_clk[E0]), .ce(ce_q[E0]), .we(we_q[E0]), .addr(addr_q[E0]), .wdata(e0_wdata), .rdata(rd[E0]));
  bts_sram_256x128 u_e1 (.clk(bank_clk[E1]), .ce(ce_q[E1]), .we(we_q[E1]), .addr(addr_q[E1]), .wdata(wd[6]), .rdata(rd[E1]));

  // read data registers, right at the macros
  always @(posedge clk) begin
    for (k = 0; k < 6; k = k + 1) begin
      if (rd_valid_q[k])
        rq[128 * k +: 128] <= rd[k];
    end
  end

endmodule
