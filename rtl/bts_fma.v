// Binary32 fused multiply-add with one rounding (nearest even), six register stages.
// Stage 1 forms radix-4 Booth rows of the product and reduces them to three carry-save rows while the
// addend is aligned in a 77-bit window, and stage 2 merges the rows with the addend and adds them.
// Stage 3 takes the magnitude and counts its leading and trailing zeros, stage 4 normalizes the kept
// bits and derives the sticky bit from the two counts, and stage 5 rounds, flushes and packs.
// Specials, and an addend that the product cannot change, are decided in stage 1 and ride along.

module bts_fma (
    input         clk,
    input  [31:0] a,
    input  [31:0] b,
    input  [31:0] c,
    output [31:0] result
);

    // Booth rows carry a bias of sum(2^(25+2i)) that keeps them non-negative, so the carry-save sum
    // is exact in 50 bits. The bias (times 4 for the window) is removed with this constant in stage 2.
    localparam [76:0] BIAS_REMOVE = 77'h1ffffff5555558000000;

    integer i;

    // operand registers
    reg [31:0] a_q;
    reg [31:0] b_q;
    reg [31:0] c_q;

    always @(posedge clk) begin
        a_q <= a;
        b_q <= b;
        c_q <= c;
    end

    // ---------------------------------------------------------------- stage 1

    // classify
    wire a_exp_zero = a_q[30:23] == 8'd0;
    wire b_exp_zero = b_q[30:23] == 8'd0;
    wire c_exp_zero = c_q[30:23] == 8'd0;
    wire a_exp_max = a_q[30:23] == 8'hff;
    wire b_exp_max = b_q[30:23] == 8'hff;
    wire c_exp_max = c_q[30:23] == 8'hff;
    wire a_nan = a_exp_max & (a_q[22:0] != 23'd0);
    wire b_nan = b_exp_max & (b_q[22:0] != 23'd0);
    wire c_nan = c_exp_max & (c_q[22:0] != 23'd0);
    wire a_inf = a_exp_max & (a_q[22:0] == 23'd0);
    wire b_inf = b_exp_max & (b_q[22:0] == 23'd0);
    wire c_inf = c_exp_max & (c_q[22:0] == 23'd0);

    wire product_sign = a_q[31] ^ b_q[31];
    wire product_zero = a_exp_zero | b_exp_zero;
    wire product_inf = a_inf | b_inf;
    wire addend_sign = c_q[31];

    // special results
    wire invalid = a_nan | b_nan | c_nan | (product_inf & product_zero) | (product_inf & c_inf & (product_sign != addend_sign));
    wire special_inf = ~invalid & (product_inf | c_inf);
    wire special_zero = ~invalid & ~special_inf & product_zero & c_exp_zero;
    wire special = invalid | special_inf | special_zero;
    wire special_sign = special_inf ? (product_inf ? product_sign : addend_sign) : (product_sign & addend_sign);

    // exponents: shift = ea + eb - ec - 101 puts the addend's lsb at window bit 51 - shift
    wire signed [10:0] shift = {3'd0, a_q[30:23]} + {3'd0, b_q[30:23]} - {3'd0, c_q[30:23]} - 11'sd101;
    wire [9:0] product_exponent = {2'd0, a_q[30:23]} + {2'd0, b_q[30:23]} - 10'd100;
    wire addend_dominates = shift[10];

    // The result is the addend itself when the product is zero, or when the product lies below a
    // quarter ulp of the addend, so the product rows are masked and the addend passes the window.
    wire pass_addend = ~special & (product_zero | (addend_dominates & ~c_exp_zero));
    wire subtract = (product_sign ^ addend_sign) & ~c_exp_zero & ~pass_addend;
    wire [9:0] window_exponent = pass_addend ? {2'd0, c_q[30:23]} + 10'd1 : product_exponent;

    // addend alignment
    wire [23:0] addend_significand = c_exp_zero ? 24'd0 : {1'b1, c_q[22:0]};
    wire [6:0] align_amount = pass_addend ? 7'd0 : shift[6:0];
    wire align_far = ~pass_addend & ~shift[10] & (shift > 11'sd98);
    wire [98:0] align_wide = {addend_significand, 75'd0} >> align_amount;
    wire [74:0] addend_aligned = align_far ? 75'd0 : align_wide[98:24];
    wire addend_sticky = align_far ? (addend_significand != 24'd0) : (align_wide[23:0] != 24'd0);

    // Booth digits
    wire [23:0] multiplicand = {1'b1, a_q[22:0]};
    wire [26:0] multiplier = {2'b00, 1'b1, b_q[22:0], 1'b0};
    wire [12:0] digit_one;
    wire [12:0] digit_two;
    wire [12:0] digit_neg;
    wire [49:0] rows [0:12];

    genvar g;
    genvar k;
    generate
        for (g = 0; g < 13; g = g + 1) begin : booth
            wire y0 = multiplier[2 * g];
            wire y1 = multiplier[2 * g + 1];
            wire y2 = multiplier[2 * g + 2];
            wire [24:0] low;
            assign digit_one[g] = y1 ^ y0;
            assign digit_two[g] = (y2 & ~y1 & ~y0) | (~y2 & y1 & y0);
            assign digit_neg[g] = y2 & ~(y1 & y0);
            assign low[0] = (digit_one[g] & multiplicand[0]) ^ digit_neg[g];
            for (k = 1; k < 24; k = k + 1) begin : bits
                assign low[k] = ((digit_one[g] & multiplicand[k]) | (digit_two[g] & multiplicand[k - 1])) ^ digit_neg[g];
            end
            assign low[24] = (digit_two[g] & multiplicand[23]) ^ digit_neg[g];
            if (g == 0) begin : first
                assign rows[g] = {24'd0, ~digit_neg[g], low};
            end else if (g == 12) begin : last
                assign rows[g] = {1'b1, low, 1'b0, digit_neg[g - 1], 22'd0};
            end else begin : middle
                assign rows[g] = {{(24 - 2 * g){1'b0}}, ~digit_neg[g], low, 1'b0, digit_neg[g - 1], {(2 * g - 2){1'b0}}};
            end
        end
    endgenerate

    // carry-save tree, 13 rows to 9
    wire [49:0] l1_sum0 = rows[0] ^ rows[1] ^ rows[2];
    wire [49:0] l1_carry0 = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    wire [49:0] l1_sum1 = rows[3] ^ rows[4] ^ rows[5];
    wire [49:0] l1_carry1 = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    wire [49:0] l1_sum2 = rows[6] ^ rows[7] ^ rows[8];
    wire [49:0] l1_carry2 = ((rows[6] & rows[7]) | (rows[6] & rows[8]) | (rows[7] & rows[8])) << 1;
    wire [49:0] l1_sum3 = rows[9] ^ rows[10] ^ rows[11];
    wire [49:0] l1_carry3 = ((rows[9] & rows[10]) | (rows[9] & rows[11]) | (rows[10] & rows[11])) << 1;

    // 9 rows to 6
    wire [49:0] l2_sum0 = l1_sum0 ^ l1_carry0 ^ l1_sum1;
    wire [49:0] l2_carry0 = ((l1_sum0 & l1_carry0) | (l1_sum0 & l1_sum1) | (l1_carry0 & l1_sum1)) << 1;
    wire [49:0] l2_sum1 = l1_carry1 ^ l1_sum2 ^ l1_carry2;
    wire [49:0] l2_carry1 = ((l1_carry1 & l1_sum2) | (l1_carry1 & l1_carry2) | (l1_sum2 & l1_carry2)) << 1;
    wire [49:0] l2_sum2 = l1_sum3 ^ l1_carry3 ^ rows[12];
    wire [49:0] l2_carry2 = ((l1_sum3 & l1_carry3) | (l1_sum3 & rows[12]) | (l1_carry3 & rows[12])) << 1;

    // 6 rows to 4
    wire [49:0] l3_sum0 = l2_sum0 ^ l2_carry0 ^ l2_sum1;
    wire [49:0] l3_carry0 = ((l2_sum0 & l2_carry0) | (l2_sum0 & l2_sum1) | (l2_carry0 & l2_sum1)) << 1;
    wire [49:0] l3_sum1 = l2_carry1 ^ l2_sum2 ^ l2_carry2;
    wire [49:0] l3_carry1 = ((l2_carry1 & l2_sum2) | (l2_carry1 & l2_carry2) | (l2_sum2 & l2_carry2)) << 1;

    // 4 rows to 3
    wire [49:0] l4_sum = l3_sum0 ^ l3_carry0 ^ l3_sum1;
    wire [49:0] l4_carry = ((l3_sum0 & l3_carry0) | (l3_sum0 & l3_sum1) | (l3_carry0 & l3_sum1)) << 1;

    // stage 1 registers
    // tree bits that are constant for every operand are not registered
    reg [48:0] s1_row0;
    reg [42:6] s1_row1;
    reg s1_row1_low;
    reg [48:19] s1_row2;
    reg s1_row2_low;
    reg [74:0] s1_addend;
    reg s1_sticky;
    reg s1_subtract;
    reg s1_pass;
    reg s1_sign;
    reg [9:0] s1_exponent;
    reg s1_special;
    reg s1_special_inf;
    reg s1_invalid;
    reg s1_special_sign;

    always @(posedge clk) begin
        s1_row0 <= l4_sum[48:0];
        s1_row1 <= l4_carry[42:6];
        s1_row1_low <= l4_carry[4];
        s1_row2 <= l3_carry1[48:19];
        s1_row2_low <= l3_carry1[17];
        s1_addend <= addend_aligned;
        s1_sticky <= addend_sticky;
        s1_subtract <= subtract;
        s1_pass <= pass_addend;
        s1_sign <= pass_addend ? addend_sign : product_sign;
        s1_exponent <= window_exponent;
        s1_special <= special;
        s1_special_inf <= special_inf;
        s1_invalid <= invalid;
        s1_special_sign <= special_sign;
    end

    // ---------------------------------------------------------------- stage 2

    // last product level, then mask
    wire [49:0] tree_row0 = {1'b1, s1_row0};
    wire [49:0] tree_row1 = {7'd0, s1_row1, 1'b0, s1_row1_low, 4'd0};
    wire [49:0] tree_row2 = {1'b0, s1_row2, 1'b0, s1_row2_low, 17'd0};
    wire [49:0] l5_sum = tree_row0 ^ tree_row1 ^ tree_row2;
    wire [49:0] l5_carry = ((tree_row0 & tree_row1) | (tree_row0 & tree_row2) | (tree_row1 & tree_row2)) << 1;
    wire [76:0] product_sum = s1_pass ? 77'd0 : {25'd0, l5_sum, 2'b00};
    wire [76:0] product_carry = s1_pass ? 77'd0 : {25'd0, l5_carry, 2'b00};
    wire [76:0] bias = s1_pass ? 77'd0 : BIAS_REMOVE;

    // Subtraction uses the one's complement of the addend. The +1 is dropped when sticky addend bits
    // lie below the window, because the exact difference is then the truncated one plus a fraction.
    wire [76:0] addend_term = s1_subtract ? ~{2'b00, s1_addend} : {2'b00, s1_addend};
    wire carry_in = s1_subtract & ~s1_sticky;

    // 4:2 into the adder
    wire [76:0] m1_sum = product_sum ^ product_carry ^ addend_term;
    wire [76:0] m1_carry = ((product_sum & product_carry) | (product_sum & addend_term) | (product_carry & addend_term)) << 1;
    wire [76:0] m2_sum = m1_sum ^ m1_carry ^ bias;
    wire [75:0] m2_majority = (m1_sum[75:0] & m1_carry[75:0]) | (m1_sum[75:0] & bias[75:0]) | (m1_carry[75:0] & bias[75:0]);
    wire [76:0] m2_carry = {m2_majority, carry_in};
    wire [76:0] total = m2_sum + m2_carry;

    // stage 2 registers
    reg [76:0] s2_total;
    reg [3:0] s2_negative;
    reg s2_sticky;
    reg s2_sign;
    reg [9:0] s2_exponent;
    reg s2_special;
    reg s2_special_inf;
    reg s2_invalid;
    reg s2_special_sign;

    always @(posedge clk) begin
        s2_total <= total;
        s2_negative <= {4{total[76]}};
        s2_sticky <= s1_sticky;
        s2_sign <= s1_sign;
        s2_exponent <= s1_exponent;
        s2_special <= s1_special;
        s2_special_inf <= s1_special_inf;
        s2_invalid <= s1_invalid;
        s2_special_sign <= s1_special_sign;
    end

    // ---------------------------------------------------------------- stage 3

    // Magnitude. A negative total only comes without sticky bits, and its sign was registered in four
    // copies, one for each 19-bit slice, to keep the fan-out low.
    wire total_negative = s2_negative[0];
    wire [75:0] negated = ~s2_total[75:0] + 76'd1;
    wire [75:0] magnitude;
    generate
        for (g = 0; g < 4; g = g + 1) begin : magnitude_slices
            assign magnitude[19 * g + 18:19 * g] = s2_negative[g] ? negated[19 * g + 18:19 * g] : s2_total[19 * g + 18:19 * g];
        end
    endgenerate

    // leading zeros
    reg [6:0] leading_zeros;
    always @* begin
        leading_zeros = 7'd76;
        for (i = 0; i < 76; i = i + 1) begin
            if (magnitude[i]) begin
                leading_zeros = 7'd75 - i[6:0];
            end
        end
    end

    // Trailing zeros, taken before the negation because it keeps them. The bits that normalization
    // pushes below the round bit are nonzero exactly when trailing plus leading zeros stay below 51.
    // The count is a tree of seven levels, since a priority chain over 76 bits held the stage's
    // slack back. Bit 76 is set, so that a zero total counts 76.
    wire [127:0] trailing_bits = {51'd0, 1'b1, s2_total[75:0]};
    wire [63:0] tz1_zero;
    wire [63:0] tz1_count;
    wire [31:0] tz2_zero;
    wire [63:0] tz2_count;
    wire [15:0] tz3_zero;
    wire [47:0] tz3_count;
    wire [7:0] tz4_zero;
    wire [31:0] tz4_count;
    wire [3:0] tz5_zero;
    wire [19:0] tz5_count;
    wire [1:0] tz6_zero;
    wire [11:0] tz6_count;
    generate
        for (g = 0; g < 64; g = g + 1) begin : trailing_level1
            assign tz1_zero[g] = ~trailing_bits[2 * g] & ~trailing_bits[2 * g + 1];
            assign tz1_count[g] = ~trailing_bits[2 * g];
        end
        for (g = 0; g < 32; g = g + 1) begin : trailing_level2
            assign tz2_zero[g] = tz1_zero[2 * g] & tz1_zero[2 * g + 1];
            assign tz2_count[2 * g + 1:2 * g] = tz1_zero[2 * g] ? {1'b1, tz1_count[2 * g + 1]} : {1'b0, tz1_count[2 * g]};
        end
        for (g = 0; g < 16; g = g + 1) begin : trailing_level3
            assign tz3_zero[g] = tz2_zero[2 * g] & tz2_zero[2 * g + 1];
            assign tz3_count[3 * g + 2:3 * g] = tz2_zero[2 * g] ? {1'b1, tz2_count[4 * g + 3:4 * g + 2]} : {1'b0, tz2_count[4 * g + 1:4 * g]};
        end
        for (g = 0; g < 8; g = g + 1) begin : trailing_level4
            assign tz4_zero[g] = tz3_zero[2 * g] & tz3_zero[2 * g + 1];
            assign tz4_count[4 * g + 3:4 * g] = tz3_zero[2 * g] ? {1'b1, tz3_count[6 * g + 5:6 * g + 3]} : {1'b0, tz3_count[6 * g + 2:6 * g]};
        end
        for (g = 0; g < 4; g = g + 1) begin : trailing_level5
            assign tz5_zero[g] = tz4_zero[2 * g] & tz4_zero[2 * g + 1];
            assign tz5_count[5 * g + 4:5 * g] = tz4_zero[2 * g] ? {1'b1, tz4_count[8 * g + 7:8 * g + 4]} : {1'b0, tz4_count[8 * g + 3:8 * g]};
        end
        for (g = 0; g < 2; g = g + 1) begin : trailing_level6
            assign tz6_zero[g] = tz5_zero[2 * g] & tz5_zero[2 * g + 1];
            assign tz6_count[6 * g + 5:6 * g] = tz5_zero[2 * g] ? {1'b1, tz5_count[10 * g + 9:10 * g + 5]} : {1'b0, tz5_count[10 * g + 4:10 * g]};
        end
    endgenerate
    wire [6:0] trailing_zeros = tz6_zero[0] ? {1'b1, tz6_count[11:6]} : {1'b0, tz6_count[5:0]};

    // stage 3 registers
    reg [75:0] s3_magnitude;
    reg [6:0] s3_shift [0:1];
    reg [6:0] s3_exponent_shift;
    reg [6:0] s3_trailing;
    reg s3_sticky;
    reg s3_sign;
    reg [9:0] s3_exponent;
    reg s3_special;
    reg s3_special_inf;
    reg s3_invalid;
    reg s3_special_sign;

    always @(posedge clk) begin
        s3_magnitude <= magnitude;
        s3_shift[0] <= leading_zeros;
        s3_shift[1] <= leading_zeros;
        s3_exponent_shift <= leading_zeros;
        s3_trailing <= trailing_zeros;
        s3_sticky <= s2_sticky;
        s3_sign <= s2_sign ^ total_negative;
        s3_exponent <= s2_exponent;
        s3_special <= s2_special;
        s3_special_inf <= s2_special_inf;
        s3_invalid <= s2_invalid;
        s3_special_sign <= s2_special_sign;
    end

    // ---------------------------------------------------------------- stage 4

    // normalize the kept bits, each half with its own copy of the count
    wire [75:0] shifted_high = s3_magnitude << s3_shift[0];
    wire [75:0] shifted_low = s3_magnitude << s3_shift[1];
    wire [24:0] normalized = {shifted_high[75:63], shifted_low[62:51]};
    wire [7:0] low_zeros = {1'b0, s3_trailing} + {1'b0, s3_exponent_shift};
    wire round_sticky = s3_sticky | (low_zeros < 8'd51);
    wire [9:0] exponent_normalized = s3_exponent - {3'd0, s3_exponent_shift};

    // stage 4 registers
    reg [23:0] s4_significand;
    reg s4_round;
    reg s4_sticky;
    reg s4_sign;
    reg [9:0] s4_exponent;
    reg s4_special;
    reg s4_special_inf;
    reg s4_invalid;
    reg s4_special_sign;

    always @(posedge clk) begin
        s4_significand <= normalized[24:1];
        s4_round <= normalized[0];
        s4_sticky <= round_sticky;
        s4_sign <= s3_sign;
        s4_exponent <= exponent_normalized;
        s4_special <= s3_special;
        s4_special_inf <= s3_special_inf;
        s4_invalid <= s3_invalid;
        s4_special_sign <= s3_special_sign;
    end

    // ---------------------------------------------------------------- stage 5

    // round to nearest even
    wire round_up = s4_round & (s4_sticky | s4_significand[0]);
    wire [24:0] rounded = {1'b0, s4_significand} + {24'd0, round_up};
    wire [9:0] exponent_rounded = s4_exponent + {9'd0, rounded[24]};

    // exact cancellation gives +0, flush below 2^-126, overflow to infinity
    wire exact_zero = ~s4_significand[23];
    wire underflow = exponent_rounded[9] | (exponent_rounded == 10'd0);
    wire overflow = ~exponent_rounded[9] & (exponent_rounded[8:0] >= 9'd255);

    reg [31:0] packed_result;
    always @* begin
        if (s4_invalid) begin
            packed_result = 32'h7fc00000;
        end else if (s4_special_inf) begin
            packed_result = {s4_special_sign, 8'hff, 23'd0};
        end else if (s4_special) begin
            packed_result = {s4_special_sign, 31'd0};
        end else if (exact_zero) begin
            packed_result = 32'd0;
        end else if (underflow) begin
            packed_result = {s4_sign, 31'd0};
        end else if (overflow) begin
            packed_result = {s4_sign, 8'hff, 23'd0};
        end else begin
            packed_result = {s4_sign, exponent_rounded[7:0], rounded[22:0]};
        end
    end

    // result register
    reg [31:0] result_q;

    always @(posedge clk) begin
        result_q <= packed_result;
    end

    assign result = result_q;

endmodule
