// Junction store clear and record writes
//
// A clear writes zero to the S and s words, one a cycle. Then the junction records (K_j and r_j,
// two beats a junction) and the G records of the pipes with an outlet junction are written in four
// slots a beat. The slots write straight from rec_data, which the source holds until rec_ready, and
// the beat is taken in the fourth slot.

module bts_junction_load #(
  parameter PIPES = 8
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [PIPES-1:0] g_pipes,
  input  wire             clear_start,
  output reg              clear_done,
  input  wire             rec_valid,
  output reg              rec_ready,
  input  wire [255:0]     rec_data,
  output reg              req_valid,
  output reg  [7:0]       req_addr,
  output reg  [63:0]      req_wdata,
  output wire             busy
);

  localparam IDLE    = 2'd0;
  localparam CLEAR   = 2'd1;
  localparam RECORDS = 2'd2;

  localparam LAST_CLEAR_WORD = 8'd173;
  localparam JUNCTION_BEATS  = 4'd12;

  reg [1:0]       state;
  reg [7:0]       clear_addr;
  reg [1:0]       slot;
  reg [3:0]       junction_beats;
  reg [PIPES-1:0] g_left;
  reg             g_second;
  reg [63:0]      carry;
  reg [3:0]       g_pipe;

  integer p;

  wire accept          = rec_valid & rec_ready;
  wire junction_record = (junction_beats != JUNCTION_BEATS);
  wire second_beat     = junction_record ? junction_beats[0] : g_second;
  wire [2:0] junction  = junction_beats[3:1];
  wire [PIPES-1:0] g_bit = {{(PIPES-1){1'b0}}, 1'b1} << g_pipe;
  wire last_beat       = !junction_record && g_second && (g_left == g_bit);

  // first pipe still owed a G record
  always @* begin
    g_pipe = 4'd0;
    for (p = PIPES - 1; p >= 0; p = p - 1) begin
      if (g_left[p])
        g_pipe = p[3:0];
    end
  end

  // sequencing
  always @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      clear_addr     <= 8'd0;
      clear_done     <= 1'b0;
      rec_ready      <= 1'b0;
      slot           <= 2'd0;
      junction_beats <= 4'd0;
      g_left         <= {PIPES{1'b0}};
      g_second       <= 1'b0;
      carry          <= 64'd0;
    end else begin
      clear_done <= 1'b0;
      rec_ready  <= 1'b0;

      if (clear_start) begin
        state          <= CLEAR;
        clear_addr     <= 8'd0;
        slot           <= 2'd0;
        junction_beats <= 4'd0;
        g_second       <= 1'b0;
      end else if (state == CLEAR) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == LAST_CLEAR_WORD) begin
          state      <= RECORDS;
          clear_done <= 1'b1;
          g_left     <= g_pipes;
        end
      end else if (state == RECORDS && rec_valid) begin
        slot <= slot + 2'd1;
        if (slot == 2'd2)
          rec_ready <= 1'b1;
      end

      if (state == RECORDS && accept) begin
        carry <= rec_data[255:192];
        if (junction_record) begin
          junction_beats <= junction_beats + 4'd1;
        end else begin
          g_second <= ~g_second;
          if (g_second)
            g_left[g_pipe] <= 1'b0;
        end
        if (junction_beats == JUNCTION_BEATS - 4'd1 && g_left == {PIPES{1'b0}})
          state <= IDLE;
        if (last_beat)
          state <= IDLE;
      end
    end
  end

  // The unit still has work while it clears or takes records, while a write is on its way to the
  // store, and while a handshake pulse is out.
  assign busy = (state != IDLE) | req_valid | rec_ready | clear_done;

  // write slots
  wire [31:0] v0 = rec_data[31:0];
  wire [31:0] v1 = rec_data[63:32];
  wire [31:0] v2 = rec_data[95:64];
  wire [31:0] v3 = rec_data[127:96];
  wire [31:0] v4 = rec_data[159:128];
  wire [31:0] v5 = rec_data[191:160];
  wire [31:0] v6 = rec_data[223:192];
  wire [31:0] v7 = rec_data[255:224];

  reg [7:0]  block_base;
  reg [31:0] k0;
  reg [31:0] k1;
  reg [31:0] k2;

  wire [7:0] g_base = 8'd184 + {2'b00, g_pipe, 2'b00} + {4'd0, g_pipe};

  // first word of K_j row 0: 27 j + floor(3 j / 2)
  always @* begin
    case (junction)
      3'd0:    block_base = 8'd0;
      3'd1:    block_base = 8'd28;
      3'd2:    block_base = 8'd57;
      3'd3:    block_base = 8'd85;
      3'd4:    block_base = 8'd114;
      default: block_base = 8'd142;
    endcase
  end

  // K row of this slot, row 2 takes K_j20 and K_j21 from the first beat
  always @* begin
    if (second_beat) begin
      k0 = carry[31:0];
      k1 = carry[63:32];
      k2 = v0;
    end else if (slot[1]) begin
      k0 = v3;
      k1 = v4;
      k2 = v5;
    end else begin
      k0 = v0;
      k1 = v1;
      k2 = v2;
    end
  end

  // The write is registered here because rec_data arrives late from the assembly side.
  reg        write_valid;
  reg [7:0]  write_addr;
  reg [63:0] write_data;

  always @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_addr  <= 8'd0;
      req_wdata <= 64'd0;
    end else begin
      req_valid <= write_valid;
      req_addr  <= write_addr;
      req_wdata <= write_data;
    end
  end

  always @* begin
    write_valid = (state == CLEAR);
    if (state == RECORDS && rec_valid && (junction_record || !second_beat || slot == 2'd0))
      write_valid = 1'b1;
  end

  always @* begin
    write_addr = clear_addr;
    write_data = 64'd0;
    if (state != CLEAR && junction_record) begin
      if (second_beat && slot == 2'd2) begin
        write_addr  = 8'd162 + {4'd0, junction, 1'b0};
        write_data = {v2, v1};
      end else if (second_beat && slot == 2'd3) begin
        write_addr  = 8'd163 + {4'd0, junction, 1'b0};
        write_data = {32'd0, v3};
      end else begin
        write_addr = block_base + {7'd0, slot[0]};
        if (slot[1])
          write_addr = block_base + 8'd9 + {7'd0, slot[0]};
        if (second_beat)
          write_addr = block_base + 8'd18 + {7'd0, slot[0]};
        // An odd junction's rows start in the upper half of a word, next to block j-1.
        if (!junction[0] && !slot[0])
          write_data = {k1, k0};
        if (!junction[0] && slot[0])
          write_data = {32'd0, k2};
        if (junction[0] && !slot[0])
          write_data = {k0, 32'd0};
        if (junction[0] && slot[0])
          write_data = {k2, k1};
      end
    end else if (state != CLEAR) begin
      if (second_beat) begin
        write_addr  = g_base + 8'd4;
        write_data = {32'd0, v0};
      end else begin
        write_addr = g_base + {6'd0, slot};
        case (slot)
          2'd0:    write_data = {v1, v0};
          2'd1:    write_data = {v3, v2};
          2'd2:    write_data = {v5, v4};
          default: write_data = {v7, v6};
        endcase
      end
    end
  end

endmodule
