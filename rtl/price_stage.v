// Average of the leg prices by reciprocal multiply, rounded to the strategy tick.
module price_stage #(
    parameter SIDE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [329:0] in_partial,       // ten bank partial sums, 33 bits each
    input  wire [4:0]   in_leg_count,
    input  wire [2:0]   in_tick_log2,
    output wire         out_valid,
    output wire [31:0]  out_price,
    output wire         out_overflow
);

    // The reciprocal of n is ceil(2^41 / n). With e = reciprocal * n - 2^41 the quotient is
    // exact for every biased sum X with X * e < 2^41, which holds up to the largest offer sum
    // n * (2^32 - 1) + n * 128 - 1 for every n from 4 to 20.
    localparam SHIFT = 41;

    // CLOCK GATE
    reg  valid_sum;
    reg  valid_biased;
    reg  valid_row;
    reg  valid_product;
    reg  valid_quotient;
    wire gate_enable;
    wire gclk;

    assign gate_enable = ~rst_n | in_valid | valid_sum | valid_biased | valid_row | valid_product | valid_quotient;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (gate_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // STAGE 1: TEN PARTIALS AND THE BIAS TO CARRY-SAVE FORM
    wire [36:0] partial [0:9];
    genvar b;
    generate
        for (b = 0; b < 10; b = b + 1) begin : g_partial
            assign partial[b] = {4'd0, in_partial[33*b +: 33]};
        end
    endgenerate

    // offer bias n * 2^t - 1
    wire [11:0] bias;
    generate
        if (SIDE == 1) begin : g_offer_bias
            assign bias = ({7'd0, in_leg_count} << in_tick_log2) - 12'd1;
        end else begin : g_bid_bias
            assign bias = 12'd0;
        end
    endgenerate

    wire [36:0] bias_row;
    assign bias_row = {25'd0, bias};

    // level 1: 11 to 8
    wire [36:0] l1_sum_0;
    wire [36:0] l1_carry_0;
    wire [36:0] l1_sum_1;
    wire [36:0] l1_carry_1;
    wire [36:0] l1_sum_2;
    wire [36:0] l1_carry_2;
    assign l1_sum_0 = partial[0] ^ partial[1] ^ partial[2];
    assign l1_carry_0 = {(partial[0][35:0] & partial[1][35:0]) | (partial[0][35:0] & partial[2][35:0]) | (partial[1][35:0] & partial[2][35:0]), 1'b0};
    assign l1_sum_1 = partial[3] ^ partial[4] ^ partial[5];
    assign l1_carry_1 = {(partial[3][35:0] & partial[4][35:0]) | (partial[3][35:0] & partial[5][35:0]) | (partial[4][35:0] & partial[5][35:0]), 1'b0};
    assign l1_sum_2 = partial[6] ^ partial[7] ^ partial[8];
    assign l1_carry_2 = {(partial[6][35:0] & partial[7][35:0]) | (partial[6][35:0] & partial[8][35:0]) | (partial[7][35:0] & partial[8][35:0]), 1'b0};

    // level 2: 8 to 6
    wire [36:0] l2_sum_0;
    wire [36:0] l2_carry_0;
    wire [36:0] l2_sum_1;
    wire [36:0] l2_carry_1;
    assign l2_sum_0 = l1_sum_0 ^ l1_carry_0 ^ l1_sum_1;
    assign l2_carry_0 = {(l1_sum_0[35:0] & l1_carry_0[35:0]) | (l1_sum_0[35:0] & l1_sum_1[35:0]) | (l1_carry_0[35:0] & l1_sum_1[35:0]), 1'b0};
    assign l2_sum_1 = l1_carry_1 ^ l1_sum_2 ^ l1_carry_2;
    assign l2_carry_1 = {(l1_carry_1[35:0] & l1_sum_2[35:0]) | (l1_carry_1[35:0] & l1_carry_2[35:0]) | (l1_sum_2[35:0] & l1_carry_2[35:0]), 1'b0};

    // level 3: 6 to 4, where the bias joins after its shift and decrement
    wire [36:0] l3_sum_0;
    wire [36:0] l3_carry_0;
    wire [36:0] l3_sum_1;
    wire [36:0] l3_carry_1;
    assign l3_sum_0 = l2_sum_0 ^ l2_carry_0 ^ l2_sum_1;
    assign l3_carry_0 = {(l2_sum_0[35:0] & l2_carry_0[35:0]) | (l2_sum_0[35:0] & l2_sum_1[35:0]) | (l2_carry_0[35:0] & l2_sum_1[35:0]), 1'b0};
    assign l3_sum_1 = l2_carry_1 ^ partial[9] ^ bias_row;
    assign l3_carry_1 = {(l2_carry_1[35:0] & partial[9][35:0]) | (l2_carry_1[35:0] & bias_row[35:0]) | (partial[9][35:0] & bias_row[35:0]), 1'b0};

    // level 4: 4 to 3
    wire [36:0] l4_sum;
    wire [36:0] l4_carry;
    assign l4_sum = l3_sum_0 ^ l3_carry_0 ^ l3_sum_1;
    assign l4_carry = {(l3_sum_0[35:0] & l3_carry_0[35:0]) | (l3_sum_0[35:0] & l3_sum_1[35:0]) | (l3_carry_0[35:0] & l3_sum_1[35:0]), 1'b0};

    // level 5: 3 to 2
    wire [36:0] l5_sum;
    wire [36:0] l5_carry;
    assign l5_sum = l4_sum ^ l4_carry ^ l3_carry_1;
    assign l5_carry = {(l4_sum[35:0] & l4_carry[35:0]) | (l4_sum[35:0] & l3_carry_1[35:0]) | (l4_carry[35:0] & l3_carry_1[35:0]), 1'b0};

    reg [36:0] sum_save;
    reg [36:0] carry_save;
    reg [4:0]  leg_count_sum;
    reg [2:0]  tick_sum;

    always @(posedge gclk) begin
        sum_save <= l5_sum;
        carry_save <= l5_carry;
        leg_count_sum <= in_leg_count;
        tick_sum <= in_tick_log2;
    end

    // STAGE 2: BIASED SUM IN THREE BLOCKS AND RECIPROCAL
    // The carry-propagate add is split in blocks of 13, 12 and 12 bits. Each upper block is added
    // with a carry in of 0 and of 1, and stage 3 picks them by the carries. No carry chain in a
    // stage is then longer than 13 bits, however synthesis builds the adders. A carry in of 1
    // enters as a set bit below both operands.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] biased_low_next;
    wire [12:0] biased_middle_zero_next;
    wire [13:0] biased_middle_one_next;
    wire [12:0] biased_top_one_next;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] biased_top_zero_next;
    reg  [39:0] reciprocal_next;

    assign biased_low_next = {1'b0, sum_save[12:0]} + {1'b0, carry_save[12:0]};
    assign biased_middle_zero_next = {1'b0, sum_save[24:13]} + {1'b0, carry_save[24:13]};
    assign biased_middle_one_next = {1'b0, sum_save[24:13], 1'b1} + {1'b0, carry_save[24:13], 1'b1};
    assign biased_top_zero_next = sum_save[36:25] + carry_save[36:25];
    assign biased_top_one_next = {sum_save[36:25], 1'b1} + {carry_save[36:25], 1'b1};

    // reciprocal table
    always @(*) begin
        case (leg_count_sum)
            5'd4: reciprocal_next = 40'd549755813888;
            5'd5: reciprocal_next = 40'd439804651111;
            5'd6: reciprocal_next = 40'd366503875926;
            5'd7: reciprocal_next = 40'd314146179365;
            5'd8: reciprocal_next = 40'd274877906944;
            5'd9: reciprocal_next = 40'd244335917284;
            5'd10: reciprocal_next = 40'd219902325556;
            5'd11: reciprocal_next = 40'd199911205051;
            5'd12: reciprocal_next = 40'd183251937963;
            5'd13: reciprocal_next = 40'd169155635043;
            5'd14: reciprocal_next = 40'd157073089683;
            5'd15: reciprocal_next = 40'd146601550371;
            5'd16: reciprocal_next = 40'd137438953472;
            5'd17: reciprocal_next = 40'd129354309151;
            5'd18: reciprocal_next = 40'd122167958642;
            5'd19: reciprocal_next = 40'd115738066082;
            5'd20: reciprocal_next = 40'd109951162778;
            default: reciprocal_next = 40'd0;
        endcase
    end

    reg [12:0] biased_low;
    reg        biased_low_carry;
    reg [12:0] biased_middle_zero;
    reg [12:0] biased_middle_one;
    reg [11:0] biased_top_zero;
    reg [11:0] biased_top_one;
    reg [39:0] reciprocal;
    reg [2:0]  tick_biased;

    always @(posedge gclk) begin
        biased_low <= biased_low_next[12:0];
        biased_low_carry <= biased_low_next[13];
        biased_middle_zero <= biased_middle_zero_next;
        biased_middle_one <= biased_middle_one_next[13:1];
        biased_top_zero <= biased_top_zero_next;
        biased_top_one <= biased_top_one_next[12:1];
        reciprocal <= reciprocal_next;
        tick_biased <= tick_sum;
    end

    // STAGE 3: BYTE PRODUCTS IN CARRY-SAVE FORM
    // Each reciprocal byte k gives eight rows X * bit << j, reduced to a sum and a carry row.
    // Every row is non-negative and their total X * byte is below 2^45, so no level of the
    // reduction drops a set bit at 45 bits. The top byte keeps 42 bits: shifted by 32, its rows
    // are exact modulo 2^74, and the whole product is below 2^74 for every sum in range.
    wire [12:0] biased_middle;
    wire [11:0] biased_top;
    wire [36:0] biased_sum;
    wire [44:0] byte_sum_next [0:4];
    wire [44:0] byte_carry_next [0:4];

    // biased sum X, the blocks picked by the carries
    assign biased_middle = biased_low_carry ? biased_middle_one : biased_middle_zero;
    assign biased_top = biased_middle[12] ? biased_top_one : biased_top_zero;
    assign biased_sum = {biased_top, biased_middle[11:0], biased_low};

    genvar k;
    genvar j;
    generate
        for (k = 0; k < 5; k = k + 1) begin : g_byte
            // rows of the byte
            wire [44:0] row [0:7];
            for (j = 0; j < 8; j = j + 1) begin : g_row
                assign row[j] = {8'd0, biased_sum & {37{reciprocal[8*k + j]}}} << j;
            end

            // level 1: 8 to 6
            wire [44:0] r1_sum_0;
            wire [44:0] r1_carry_0;
            wire [44:0] r1_sum_1;
            wire [44:0] r1_carry_1;
            assign r1_sum_0 = row[0] ^ row[1] ^ row[2];
            assign r1_carry_0 = {(row[0][43:0] & row[1][43:0]) | (row[0][43:0] & row[2][43:0]) | (row[1][43:0] & row[2][43:0]), 1'b0};
            assign r1_sum_1 = row[3] ^ row[4] ^ row[5];
            assign r1_carry_1 = {(row[3][43:0] & row[4][43:0]) | (row[3][43:0] & row[5][43:0]) | (row[4][43:0] & row[5][43:0]), 1'b0};

            // level 2: 6 to 4
            wire [44:0] r2_sum_0;
            wire [44:0] r2_carry_0;
            wire [44:0] r2_sum_1;
            wire [44:0] r2_carry_1;
            assign r2_sum_0 = r1_sum_0 ^ r1_carry_0 ^ r1_sum_1;
            assign r2_carry_0 = {(r1_sum_0[43:0] & r1_carry_0[43:0]) | (r1_sum_0[43:0] & r1_sum_1[43:0]) | (r1_carry_0[43:0] & r1_sum_1[43:0]), 1'b0};
            assign r2_sum_1 = r1_carry_1 ^ row[6] ^ row[7];
            assign r2_carry_1 = {(r1_carry_1[43:0] & row[6][43:0]) | (r1_carry_1[43:0] & row[7][43:0]) | (row[6][43:0] & row[7][43:0]), 1'b0};

            // level 3: 4 to 3
            wire [44:0] r3_sum;
            wire [44:0] r3_carry;
            assign r3_sum = r2_sum_0 ^ r2_carry_0 ^ r2_sum_1;
            assign r3_carry = {(r2_sum_0[43:0] & r2_carry_0[43:0]) | (r2_sum_0[43:0] & r2_sum_1[43:0]) | (r2_carry_0[43:0] & r2_sum_1[43:0]), 1'b0};

            // level 4: 3 to 2
            assign byte_sum_next[k] = r3_sum ^ r3_carry ^ r2_carry_1;
            assign byte_carry_next[k] = {(r3_sum[43:0] & r3_carry[43:0]) | (r3_sum[43:0] & r2_carry_1[43:0]) | (r3_carry[43:0] & r2_carry_1[43:0]), 1'b0};
        end
    endgenerate

    reg [44:0] byte_sum_0;
    reg [44:0] byte_carry_0;
    reg [44:0] byte_sum_1;
    reg [44:0] byte_carry_1;
    reg [44:0] byte_sum_2;
    reg [44:0] byte_carry_2;
    reg [44:0] byte_sum_3;
    reg [44:0] byte_carry_3;
    reg [41:0] byte_sum_4;
    reg [41:0] byte_carry_4;
    reg [2:0]  tick_row;

    always @(posedge gclk) begin
        byte_sum_0 <= byte_sum_next[0];
        byte_carry_0 <= byte_carry_next[0];
        byte_sum_1 <= byte_sum_next[1];
        byte_carry_1 <= byte_carry_next[1];
        byte_sum_2 <= byte_sum_next[2];
        byte_carry_2 <= byte_carry_next[2];
        byte_sum_3 <= byte_sum_next[3];
        byte_carry_3 <= byte_carry_next[3];
        byte_sum_4 <= byte_sum_next[4][41:0];
        byte_carry_4 <= byte_carry_next[4][41:0];
        tick_row <= tick_biased;
    end

    // STAGE 4: TEN SHIFTED ROWS TO CARRY-SAVE FORM
    wire [73:0] term [0:9];
    wire [73:0] c1_sum_0;
    wire [73:0] c1_carry_0;
    wire [73:0] c1_sum_1;
    wire [73:0] c1_carry_1;
    wire [73:0] c1_sum_2;
    wire [73:0] c1_carry_2;
    wire [73:0] c2_sum_0;
    wire [73:0] c2_carry_0;
    wire [73:0] c2_sum_1;
    wire [73:0] c2_carry_1;
    wire [73:0] c3_sum;
    wire [73:0] c3_carry;
    wire [73:0] c4_sum;
    wire [73:0] c4_carry;
    wire [73:0] c5_sum;
    wire [73:0] c5_carry;

    assign term[0] = {29'd0, byte_sum_0};
    assign term[1] = {29'd0, byte_carry_0};
    assign term[2] = {21'd0, byte_sum_1, 8'd0};
    assign term[3] = {21'd0, byte_carry_1, 8'd0};
    assign term[4] = {13'd0, byte_sum_2, 16'd0};
    assign term[5] = {13'd0, byte_carry_2, 16'd0};
    assign term[6] = {5'd0, byte_sum_3, 24'd0};
    assign term[7] = {5'd0, byte_carry_3, 24'd0};
    assign term[8] = {byte_sum_4, 32'd0};
    assign term[9] = {byte_carry_4, 32'd0};

    // level 1: 10 to 7
    assign c1_sum_0 = term[0] ^ term[1] ^ term[2];
    assign c1_carry_0 = {(term[0][72:0] & term[1][72:0]) | (term[0][72:0] & term[2][72:0]) | (term[1][72:0] & term[2][72:0]), 1'b0};
    assign c1_sum_1 = term[3] ^ term[4] ^ term[5];
    assign c1_carry_1 = {(term[3][72:0] & term[4][72:0]) | (term[3][72:0] & term[5][72:0]) | (term[4][72:0] & term[5][72:0]), 1'b0};
    assign c1_sum_2 = term[6] ^ term[7] ^ term[8];
    assign c1_carry_2 = {(term[6][72:0] & term[7][72:0]) | (term[6][72:0] & term[8][72:0]) | (term[7][72:0] & term[8][72:0]), 1'b0};

    // level 2: 7 to 5
    assign c2_sum_0 = c1_sum_0 ^ c1_carry_0 ^ c1_sum_1;
    assign c2_carry_0 = {(c1_sum_0[72:0] & c1_carry_0[72:0]) | (c1_sum_0[72:0] & c1_sum_1[72:0]) | (c1_carry_0[72:0] & c1_sum_1[72:0]), 1'b0};
    assign c2_sum_1 = c1_carry_1 ^ c1_sum_2 ^ c1_carry_2;
    assign c2_carry_1 = {(c1_carry_1[72:0] & c1_sum_2[72:0]) | (c1_carry_1[72:0] & c1_carry_2[72:0]) | (c1_sum_2[72:0] & c1_carry_2[72:0]), 1'b0};

    // level 3: 5 to 4
    assign c3_sum = c2_sum_0 ^ c2_carry_0 ^ c2_sum_1;
    assign c3_carry = {(c2_sum_0[72:0] & c2_carry_0[72:0]) | (c2_sum_0[72:0] & c2_sum_1[72:0]) | (c2_carry_0[72:0] & c2_sum_1[72:0]), 1'b0};

    // level 4: 4 to 3
    assign c4_sum = c3_sum ^ c3_carry ^ c2_carry_1;
    assign c4_carry = {(c3_sum[72:0] & c3_carry[72:0]) | (c3_sum[72:0] & c2_carry_1[72:0]) | (c3_carry[72:0] & c2_carry_1[72:0]), 1'b0};

    // level 5: 3 to 2
    assign c5_sum = c4_sum ^ c4_carry ^ term[9];
    assign c5_carry = {(c4_sum[72:0] & c4_carry[72:0]) | (c4_sum[72:0] & term[9][72:0]) | (c4_carry[72:0] & term[9][72:0]), 1'b0};

    reg [73:0] product_sum;
    reg [73:0] product_carry;
    reg [2:0]  tick_save;

    always @(posedge gclk) begin
        product_sum <= c5_sum;
        product_carry <= c5_carry;
        tick_save <= tick_row;
    end

    // STAGE 5: PRODUCT IN SIX BLOCKS
    // The carry-propagate add of the product is split in blocks of at most 14 bits, each one
    // above the lowest added with a carry in of 0 and of 1; the carries pick the blocks after the
    // registers. No carry chain in a stage is then longer than 14 bits, however synthesis builds
    // the adders. The product's low 41 bits (blocks 0 to 2) only give their carry into the
    // quotient (blocks 3 to 5).
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] block_0_next;
    wire [14:0] block_1_zero_next;
    wire [15:0] block_1_one_next;
    wire [13:0] block_2_zero_next;
    wire [14:0] block_2_one_next;
    wire [12:0] block_3_one_next;
    wire [12:0] block_4_one_next;
    wire [11:0] block_5_one_next;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] block_3_zero_next;
    wire [11:0] block_4_zero_next;
    wire [10:0] block_5_zero_next;

    // bits 13 to 0, 27 to 14 and 40 to 28
    assign block_0_next = {1'b0, product_sum[13:0]} + {1'b0, product_carry[13:0]};
    assign block_1_zero_next = {1'b0, product_sum[27:14]} + {1'b0, product_carry[27:14]};
    assign block_1_one_next = {1'b0, product_sum[27:14], 1'b1} + {1'b0, product_carry[27:14], 1'b1};
    assign block_2_zero_next = {1'b0, product_sum[SHIFT-1:28]} + {1'b0, product_carry[SHIFT-1:28]};
    assign block_2_one_next = {1'b0, product_sum[SHIFT-1:28], 1'b1} + {1'b0, product_carry[SHIFT-1:28], 1'b1};

    // bits 51 to 41, 62 to 52 and 73 to 63
    assign block_3_zero_next = {1'b0, product_sum[51:SHIFT]} + {1'b0, product_carry[51:SHIFT]};
    assign block_3_one_next = {1'b0, product_sum[51:SHIFT], 1'b1} + {1'b0, product_carry[51:SHIFT], 1'b1};
    assign block_4_zero_next = {1'b0, product_sum[62:52]} + {1'b0, product_carry[62:52]};
    assign block_4_one_next = {1'b0, product_sum[62:52], 1'b1} + {1'b0, product_carry[62:52], 1'b1};
    assign block_5_zero_next = product_sum[73:63] + product_carry[73:63];
    assign block_5_one_next = {product_sum[73:63], 1'b1} + {product_carry[73:63], 1'b1};

    reg        block_0_carry;
    reg        block_1_carry_zero;
    reg        block_1_carry_one;
    reg        block_2_carry_zero;
    reg        block_2_carry_one;
    reg [11:0] block_3_zero;
    reg [11:0] block_3_one;
    reg [11:0] block_4_zero;
    reg [11:0] block_4_one;
    reg [10:0] block_5_zero;
    reg [10:0] block_5_one;
    reg [2:0]  tick_quotient;

    always @(posedge gclk) begin
        block_0_carry <= block_0_next[14];
        block_1_carry_zero <= block_1_zero_next[14];
        block_1_carry_one <= block_1_one_next[15];
        block_2_carry_zero <= block_2_zero_next[13];
        block_2_carry_one <= block_2_one_next[14];
        block_3_zero <= block_3_zero_next;
        block_3_one <= block_3_one_next[12:1];
        block_4_zero <= block_4_zero_next;
        block_4_one <= block_4_one_next[12:1];
        block_5_zero <= block_5_zero_next;
        block_5_one <= block_5_one_next[11:1];
        tick_quotient <= tick_save;
    end

    // CARRY SELECT, TICK AND OVERFLOW
    // The outputs are logic after the stage 5 registers: the walker's record register takes
    // them in its record assembly cycle, so the multiply adds no cycle to the record.
    wire        carry_1;
    wire        carry_2;
    wire [11:0] block_3;
    wire [11:0] block_4;
    wire [10:0] block_5;
    wire [32:0] quotient;
    wire [32:0] tick_mask;
    wire [32:0] rounded;
    wire        overflow;

    assign carry_1 = block_0_carry ? block_1_carry_one : block_1_carry_zero;
    assign carry_2 = carry_1 ? block_2_carry_one : block_2_carry_zero;
    assign block_3 = carry_2 ? block_3_one : block_3_zero;
    assign block_4 = block_3[11] ? block_4_one : block_4_zero;
    assign block_5 = block_4[11] ? block_5_one : block_5_zero;
    assign quotient = {block_5, block_4[10:0], block_3[10:0]};
    assign tick_mask = {33{1'b1}} << tick_quotient;
    assign rounded = quotient & tick_mask;
    assign overflow = (SIDE == 1) & rounded[32];

    assign out_valid = valid_quotient;
    assign out_price = overflow ? 32'hFFFF_FFFF : rounded[31:0];
    assign out_overflow = overflow;

    // VALID PIPELINE
    always @(posedge gclk) begin
        if (!rst_n) begin
            valid_sum <= 1'b0;
            valid_biased <= 1'b0;
            valid_row <= 1'b0;
            valid_product <= 1'b0;
            valid_quotient <= 1'b0;
        end else begin
            valid_sum <= in_valid;
            valid_biased <= valid_sum;
            valid_row <= valid_biased;
            valid_product <= valid_row;
            valid_quotient <= valid_product;
        end
    end

endmodule
