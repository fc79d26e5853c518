// Binary32 reciprocal, correctly rounded (nearest even), ten register stages.
// A 64-entry linear-interpolation table gives y0 ~ 1/m with |1 - m*y0| < 2^-14.3, and one series step
// y1 = y0 + y0*(1 - m*y0) brings the error below 2^-28. We round y1 to the nearest multiple g of 2^-25,
// so 1/m lies strictly within 2^-25 of g: an even g is the answer, and an odd g (a midpoint of the
// 24-bit grid, which 1/m never equals) goes up or down by the sign of 1 - m*g, read exactly from bit
// 24 of the low 25 bits of m*g because m*g is within 2^-24 of 1. The error bound holds for every
// significand, which the unit testbench sweeps. Products are AND arrays reduced by carry-save adders,
// cut by registers inside the trees to balance the stages.

module bts_rcp (
    input         clk,
    input  [31:0] a,
    output [31:0] result
);

    genvar g;
    genvar j;
    genvar level;

    // carry-save rows left after some 3:2 levels
    function integer tree_rows(input integer rows, input integer levels);
        integer n;
        integer l;
        begin
            n = rows;
            for (l = 0; l < levels; l = l + 1) begin
                n = (n / 3) * 2 + n % 3;
            end
            tree_rows = n;
        end
    endfunction

    // Table entry i covers m in [1 + i/64, 1 + (i+1)/64) in units of 2^-17: the chord of 1/m lowered
    // by half its largest gap, and the chord's drop across the interval.
    function [27:0] table_entry(input integer index);
        integer start;
        integer finish;
        integer middle;
        integer gap;
        begin
            start = (1 << 23) / (64 + index);
            finish = (1 << 23) / (65 + index);
            middle = (1 << 24) / (129 + 2 * index);
            gap = (start + finish - 2 * middle) / 4;
            table_entry = {start[16:0] - gap[16:0], start[10:0] - finish[10:0]};
        end
    endfunction

    // operand register
    reg [31:0] a_q;

    always @(posedge clk) begin
        a_q <= a;
    end

    // ---------------------------------------------------------------- stage 1

    // classify and pick the result exponent
    wire [7:0] exponent_in = a_q[30:23];
    wire [22:0] fraction_in = a_q[22:0];
    wire unity = fraction_in == 23'd0;
    wire input_zero = exponent_in == 8'd0;
    wire input_max = exponent_in == 8'hff;
    wire [8:0] exponent_out = (unity ? 9'd254 : 9'd253) - {1'b0, exponent_in};
    wire flush = exponent_out[8] | (exponent_out == 9'd0);

    localparam [1:0] KIND_NORMAL = 2'd0;
    localparam [1:0] KIND_ZERO = 2'd1;
    localparam [1:0] KIND_INF = 2'd2;
    localparam [1:0] KIND_NAN = 2'd3;

    reg [1:0] kind;
    always @* begin
        if (input_max) begin
            kind = unity ? KIND_ZERO : KIND_NAN;
        end else if (input_zero) begin
            kind = KIND_INF;
        end else if (flush) begin
            kind = KIND_ZERO;
        end else begin
            kind = KIND_NORMAL;
        end
    end

    // table read
    wire [27:0] entries [0:63];
    generate
        for (g = 0; g < 64; g = g + 1) begin : rom
            localparam [27:0] ENTRY = table_entry(g);
            assign entries[g] = ENTRY;
        end
    endgenerate
    wire [27:0] entry = entries[fraction_in[22:17]];

    // stage 1 registers; bit 16 of the start value is set in every entry
    reg [15:0] s1_start;
    reg [10:0] s1_slope;
    reg [22:0] s1_fraction;
    reg [1:0] s1_kind;
    reg s1_sign;
    reg s1_unity;
    reg [7:0] s1_exponent;

    always @(posedge clk) begin
        s1_start <= entry[26:11];
        s1_slope <= entry[10:0];
        s1_fraction <= fraction_in;
        s1_kind <= kind;
        s1_sign <= a_q[31];
        s1_unity <= unity;
        s1_exponent <= exponent_out[7:0];
    end

    // ---------------------------------------------------------------- stage 2

    // y0 = start - slope * t, t = fraction bits 16..7 as a fraction of the interval
    wire [26:0] estimate_wide = {1'b1, s1_start, 10'd0} - s1_slope * s1_fraction[16:7];
    wire [16:0] estimate = estimate_wide[26:10];

    // stage 2 registers
    reg [16:0] s2_estimate;
    reg [22:0] s2_fraction;
    reg [1:0] s2_kind;
    reg s2_sign;
    reg s2_unity;
    reg [7:0] s2_exponent;

    always @(posedge clk) begin
        s2_estimate <= estimate;
        s2_fraction <= s1_fraction;
        s2_kind <= s1_kind;
        s2_sign <= s1_sign;
        s2_unity <= s1_unity;
        s2_exponent <= s1_exponent;
    end

    // ---------------------------------------------------------------- stage 3

    // m * y0, low 27 bits only: the top is known to be 2^40 within 2^26
    wire [23:0] significand2 = {1'b1, s2_fraction};
    wire [26:0] error_rows [0:16];
    generate
        for (g = 0; g < 17; g = g + 1) begin : error_products
            wire [50:0] shifted = {27'd0, significand2} << g;
            assign error_rows[g] = s2_estimate[g] ? shifted[26:0] : 27'd0;
        end
        for (level = 0; level < 4; level = level + 1) begin : error_levels
            localparam integer COUNT = tree_rows(17, level);
            localparam integer GROUPS = COUNT / 3;
            wire [26:0] in [0:COUNT - 1];
            wire [26:0] out [0:COUNT - GROUPS - 1];
            for (j = 0; j < COUNT; j = j + 1) begin : take
                if (level == 0) begin : first
                    assign in[j] = error_rows[j];
                end else begin : later
                    assign in[j] = error_levels[level - 1].out[j];
                end
            end
            for (j = 0; j < GROUPS; j = j + 1) begin : adder
                wire [26:0] x = in[3 * j];
                wire [26:0] y = in[3 * j + 1];
                wire [26:0] z = in[3 * j + 2];
                assign out[2 * j] = x ^ y ^ z;
                assign out[2 * j + 1] = ((x & y) | (x & z) | (y & z)) << 1;
            end
            for (j = 3 * GROUPS; j < COUNT; j = j + 1) begin : pass
                assign out[j - GROUPS] = in[j];
            end
        end
    endgenerate

    // stage 3 registers
    reg [26:0] s3_row0;
    reg [26:5] s3_row1;
    reg [26:10] s3_row2;
    reg [26:15] s3_row3;
    reg [16:0] s3_estimate;
    reg [22:0] s3_fraction;
    reg [1:0] s3_kind;
    reg s3_sign;
    reg s3_unity;
    reg [7:0] s3_exponent;

    always @(posedge clk) begin
        s3_row0 <= error_levels[3].out[0];
        s3_row1 <= error_levels[3].out[1][26:5];
        s3_row2 <= error_levels[3].out[2][26:10];
        s3_row3 <= error_levels[3].out[3][26:15];
        s3_estimate <= s2_estimate;
        s3_fraction <= s2_fraction;
        s3_kind <= s2_kind;
        s3_sign <= s2_sign;
        s3_unity <= s2_unity;
        s3_exponent <= s2_exponent;
    end

    // ---------------------------------------------------------------- stage 4

    // finish m * y0, then e = 1 - m * y0 in units of 2^-40, of which bits 26..10 are kept
    wire [26:0] error_row0 = s3_row0;
    wire [26:0] error_row1 = {s3_row1, 5'd0};
    wire [26:0] error_row2 = {s3_row2, 10'd0};
    wire [26:0] error_row3 = {s3_row3, 15'd0};
    wire [26:0] error_sum1 = error_row0 ^ error_row1 ^ error_row2;
    wire [26:0] error_carry1 = ((error_row0 & error_row1) | (error_row0 & error_row2) | (error_row1 & error_row2)) << 1;
    wire [26:0] error_sum2 = error_sum1 ^ error_carry1 ^ error_row3;
    wire [26:0] error_carry2 = ((error_sum1 & error_carry1) | (error_sum1 & error_row3) | (error_carry1 & error_row3)) << 1;
    wire [26:0] error_full = ~error_sum2 + ~error_carry2 + 27'd2;
    wire [16:0] error = error_full[26:10];

    // stage 4 registers
    reg [16:0] s4_error;
    reg [16:0] s4_estimate;
    reg [22:0] s4_fraction;
    reg [1:0] s4_kind;
    reg s4_sign;
    reg s4_unity;
    reg [7:0] s4_exponent;

    always @(posedge clk) begin
        s4_error <= error;
        s4_estimate <= s3_estimate;
        s4_fraction <= s3_fraction;
        s4_kind <= s3_kind;
        s4_sign <= s3_sign;
        s4_unity <= s3_unity;
        s4_exponent <= s3_exponent;
    end

    // ---------------------------------------------------------------- stage 5

    // y1 = y0 + y0 * e plus half of 2^-25, in units of 2^-47; e is signed, so its top row is
    // complemented and the +1 joins the rounding constant
    wire [46:0] series_rows [0:18];
    generate
        for (g = 0; g < 16; g = g + 1) begin : series_products
            wire [46:0] shifted = {30'd0, s4_estimate} << g;
            assign series_rows[g] = s4_error[g] ? shifted : 47'd0;
        end
    endgenerate
    assign series_rows[16] = s4_error[16] ? ~{14'd0, s4_estimate, 16'd0} : 47'd0;
    assign series_rows[17] = {s4_estimate, 30'd0};
    assign series_rows[18] = {25'd0, 1'b1, 20'd0, s4_error[16]};
    generate
        for (level = 0; level < 4; level = level + 1) begin : series_levels
            localparam integer COUNT = tree_rows(19, level);
            localparam integer GROUPS = COUNT / 3;
            wire [46:0] in [0:COUNT - 1];
            wire [46:0] out [0:COUNT - GROUPS - 1];
            for (j = 0; j < COUNT; j = j + 1) begin : take
                if (level == 0) begin : first
                    assign in[j] = series_rows[j];
                end else begin : later
                    assign in[j] = series_levels[level - 1].out[j];
                end
            end
            for (j = 0; j < GROUPS; j = j + 1) begin : adder
                wire [46:0] x = in[3 * j];
                wire [46:0] y = in[3 * j + 1];
                wire [46:0] z = in[3 * j + 2];
                assign out[2 * j] = x ^ y ^ z;
                assign out[2 * j + 1] = ((x & y) | (x & z) | (y & z)) << 1;
            end
            for (j = 3 * GROUPS; j < COUNT; j = j + 1) begin : pass
                assign out[j - GROUPS] = in[j];
            end
        end
    endgenerate

    // stage 5 registers
    reg [30:2] s5_row0;
    reg [25:5] s5_row1;
    reg [46:2] s5_row2;
    reg [46:11] s5_row3;
    reg s5_row3_low;
    reg [22:0] s5_fraction;
    reg [1:0] s5_kind;
    reg s5_sign;
    reg s5_unity;
    reg [7:0] s5_exponent;

    always @(posedge clk) begin
        s5_row0 <= series_levels[3].out[0][30:2];
        s5_row1 <= series_levels[3].out[1][25:5];
        s5_row2 <= series_levels[3].out[2][46:2];
        s5_row3 <= series_levels[3].out[3][46:11];
        s5_row3_low <= series_levels[3].out[3][2];
        s5_fraction <= s4_fraction;
        s5_kind <= s4_kind;
        s5_sign <= s4_sign;
        s5_unity <= s4_unity;
        s5_exponent <= s4_exponent;
    end

    // ---------------------------------------------------------------- stage 6

    // finish y1 and round it to the 2^-25 grid
    wire [46:0] series_row0 = {16'd0, s5_row0, 2'd0};
    wire [46:0] series_row1 = {21'd0, s5_row1, 5'd0};
    wire [46:0] series_row2 = {s5_row2, 2'd0};
    wire [46:0] series_row3 = {s5_row3, 8'd0, s5_row3_low, 2'd0};
    wire [46:0] series_sum1 = series_row0 ^ series_row1 ^ series_row2;
    wire [46:0] series_carry1 = ((series_row0 & series_row1) | (series_row0 & series_row2) | (series_row1 & series_row2)) << 1;
    wire [46:0] series_sum2 = series_sum1 ^ series_carry1 ^ series_row3;
    wire [46:0] series_carry2 = ((series_sum1 & series_carry1) | (series_sum1 & series_row3) | (series_carry1 & series_row3)) << 1;
    wire [46:0] series = series_sum2 + series_carry2;
    wire [24:0] grid = series[46:22];

    // stage 6 registers
    reg [24:0] s6_grid;
    reg [22:0] s6_fraction;
    reg [1:0] s6_kind;
    reg s6_sign;
    reg s6_unity;
    reg [7:0] s6_exponent;

    always @(posedge clk) begin
        s6_grid <= grid;
        s6_fraction <= s5_fraction;
        s6_kind <= s5_kind;
        s6_sign <= s5_sign;
        s6_unity <= s5_unity;
        s6_exponent <= s5_exponent;
    end

    // ---------------------------------------------------------------- stage 7

    // m * g, low 25 bits
    wire [23:0] significand6 = {1'b1, s6_fraction};
    wire [24:0] check_rows [0:24];
    generate
        for (g = 0; g < 25; g = g + 1) begin : check_products
            wire [48:0] shifted = {25'd0, significand6} << g;
            assign check_rows[g] = s6_grid[g] ? shifted[24:0] : 25'd0;
        end
        for (level = 0; level < 5; level = level + 1) begin : check_levels
            localparam integer COUNT = tree_rows(25, level);
            localparam integer GROUPS = COUNT / 3;
            wire [24:0] in [0:COUNT - 1];
            wire [24:0] out [0:COUNT - GROUPS - 1];
            for (j = 0; j < COUNT; j = j + 1) begin : take
                if (level == 0) begin : first
                    assign in[j] = check_rows[j];
                end else begin : later
                    assign in[j] = check_levels[level - 1].out[j];
                end
            end
            for (j = 0; j < GROUPS; j = j + 1) begin : adder
                wire [24:0] x = in[3 * j];
                wire [24:0] y = in[3 * j + 1];
                wire [24:0] z = in[3 * j + 2];
                assign out[2 * j] = x ^ y ^ z;
                assign out[2 * j + 1] = ((x & y) | (x & z) | (y & z)) << 1;
            end
            for (j = 3 * GROUPS; j < COUNT; j = j + 1) begin : pass
                assign out[j - GROUPS] = in[j];
            end
        end
    endgenerate

    // stage 7 registers
    reg [24:6] s7_row0;
    reg [24:6] s7_row1;
    reg [24:15] s7_row2;
    reg [24:22] s7_row3;
    reg [23:0] s7_grid;
    reg [1:0] s7_kind;
    reg s7_sign;
    reg s7_unity;
    reg [7:0] s7_exponent;

    always @(posedge clk) begin
        s7_row0 <= check_levels[4].out[0][24:6];
        s7_row1 <= check_levels[4].out[1][24:6];
        s7_row2 <= check_levels[4].out[2][24:15];
        s7_row3 <= check_levels[4].out[3][24:22];
        s7_grid <= s6_grid[23:0];
        s7_kind <= s6_kind;
        s7_sign <= s6_sign;
        s7_unity <= s6_unity;
        s7_exponent <= s6_exponent;
    end

    // ---------------------------------------------------------------- stage 8

    // m * g lies within 2^24 of 2^48, so bit 24 of its low part tells m * g < 1
    wire [24:0] check_row0 = {s7_row0, 6'd0};
    wire [24:0] check_row1 = {s7_row1, 6'd0};
    wire [24:0] check_row2 = {s7_row2, 15'd0};
    wire [24:0] check_row3 = {s7_row3, 22'd0};
    wire [24:0] check_sum1 = check_row0 ^ check_row1 ^ check_row2;
    wire [24:0] check_carry1 = ((check_row0 & check_row1) | (check_row0 & check_row2) | (check_row1 & check_row2)) << 1;
    wire [24:0] check_sum2 = check_sum1 ^ check_carry1 ^ check_row3;
    wire [24:0] check_carry2 = ((check_sum1 & check_carry1) | (check_sum1 & check_row3) | (check_carry1 & check_row3)) << 1;
    wire [24:0] check = check_sum2 + check_carry2;
    wire round_up = s7_grid[0] & check[24];

    // stage 8 registers
    reg [22:0] s8_truncated;
    reg s8_round_up;
    reg [1:0] s8_kind;
    reg s8_sign;
    reg s8_unity;
    reg [7:0] s8_exponent;

    always @(posedge clk) begin
        s8_truncated <= s7_grid[23:1];
        s8_round_up <= round_up;
        s8_kind <= s7_kind;
        s8_sign <= s7_sign;
        s8_unity <= s7_unity;
        s8_exponent <= s7_exponent;
    end

    // ---------------------------------------------------------------- stage 9

    wire [22:0] rounded = s8_truncated + {22'd0, s8_round_up};
    wire [22:0] fraction_out = s8_unity ? 23'd0 : rounded;

    reg [31:0] packed_result;
    always @* begin
        case (s8_kind)
            KIND_ZERO: packed_result = {s8_sign, 31'd0};
            KIND_INF: packed_result = {s8_sign, 8'hff, 23'd0};
            KIND_NAN: packed_result = 32'h7fc00000;
            default: packed_result = {s8_sign, s8_exponent, fraction_out};
        endcase
    end

    // result register
    reg [31:0] result_q;

    always @(posedge clk) begin
        result_q <= packed_result;
    end

    assign result = result_q;

endmodule
