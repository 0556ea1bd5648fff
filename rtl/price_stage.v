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
    output reg          out_valid,
    output reg  [31:0]  out_price,
    output reg          out_overflow
);

    // The reciprocal of n is ceil(2^41 / n). With e = reciprocal * n - 2^41 the quotient is
    // exact for every biased sum X with X * e < 2^41, which holds up to the largest offer sum
    // n * (2^32 - 1) + n * 128 - 1 for every n from 4 to 20.
    localparam SHIFT = 41;

    // CLOCK GATE
    reg  valid_sum;
    reg  valid_biased;
    reg  valid_product;
    reg  valid_save;
    wire gate_enable;
    wire gclk;

    assign gate_enable = ~rst_n | in_valid | valid_sum | valid_biased | valid_product | valid_save | out_valid;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (gate_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // STAGE 1: TEN PARTIALS TO CARRY-SAVE FORM
    wire [36:0] partial [0:9];
    genvar b;
    generate
        for (b = 0; b < 10; b = b + 1) begin : g_partial
            assign partial[b] = {4'd0, in_partial[33*b +: 33]};
        end
    endgenerate

    // level 1: 10 to 7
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

    // level 2: 7 to 5
    wire [36:0] l2_sum_0;
    wire [36:0] l2_carry_0;
    wire [36:0] l2_sum_1;
    wire [36:0] l2_carry_1;
    assign l2_sum_0 = l1_sum_0 ^ l1_carry_0 ^ l1_sum_1;
    assign l2_carry_0 = {(l1_sum_0[35:0] & l1_carry_0[35:0]) | (l1_sum_0[35:0] & l1_sum_1[35:0]) | (l1_carry_0[35:0] & l1_sum_1[35:0]), 1'b0};
    assign l2_sum_1 = l1_carry_1 ^ l1_sum_2 ^ l1_carry_2;
    assign l2_carry_1 = {(l1_carry_1[35:0] & l1_sum_2[35:0]) | (l1_carry_1[35:0] & l1_carry_2[35:0]) | (l1_sum_2[35:0] & l1_carry_2[35:0]), 1'b0};

    // level 3: 5 to 4
    wire [36:0] l3_sum;
    wire [36:0] l3_carry;
    assign l3_sum = l2_sum_0 ^ l2_carry_0 ^ l2_sum_1;
    assign l3_carry = {(l2_sum_0[35:0] & l2_carry_0[35:0]) | (l2_sum_0[35:0] & l2_sum_1[35:0]) | (l2_carry_0[35:0] & l2_sum_1[35:0]), 1'b0};

    // level 4: 4 to 3
    wire [36:0] l4_sum;
    wire [36:0] l4_carry;
    assign l4_sum = l3_sum ^ l3_carry ^ l2_carry_1;
    assign l4_carry = {(l3_sum[35:0] & l3_carry[35:0]) | (l3_sum[35:0] & l2_carry_1[35:0]) | (l3_carry[35:0] & l2_carry_1[35:0]), 1'b0};

    // level 5: 3 to 2
    wire [36:0] l5_sum;
    wire [36:0] l5_carry;
    assign l5_sum = l4_sum ^ l4_carry ^ partial[9];
    assign l5_carry = {(l4_sum[35:0] & l4_carry[35:0]) | (l4_sum[35:0] & partial[9][35:0]) | (l4_carry[35:0] & partial[9][35:0]), 1'b0};

    // offer bias n * 2^t - 1
    wire [11:0] bias;
    generate
        if (SIDE == 1) begin : g_offer_bias
            assign bias = ({7'd0, in_leg_count} << in_tick_log2) - 12'd1;
        end else begin : g_bid_bias
            assign bias = 12'd0;
        end
    endgenerate

    reg [36:0] sum_save;
    reg [36:0] carry_save;
    reg [11:0] bias_save;
    reg [4:0]  leg_count_sum;
    reg [2:0]  tick_sum;

    always @(posedge gclk) begin
        sum_save <= l5_sum;
        carry_save <= l5_carry;
        bias_save <= bias;
        leg_count_sum <= in_leg_count;
        tick_sum <= in_tick_log2;
    end

    // STAGE 2: BIASED SUM AND RECIPROCAL
    wire [36:0] biased_sum_next;
    reg  [39:0] reciprocal_next;

    assign biased_sum_next = sum_save + carry_save + {25'd0, bias_save};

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

    reg [36:0] biased_sum;
    reg [39:0] reciprocal;
    reg [2:0]  tick_biased;

    always @(posedge gclk) begin
        biased_sum <= biased_sum_next;
        reciprocal <= reciprocal_next;
        tick_biased <= tick_sum;
    end

    // STAGE 3: PARTIAL PRODUCTS
    // The multiply is split by reciprocal bytes into five 37 x 8 products side by side.
    // The product of all five is below 2^74 for every sum in range, so the top byte's product
    // fits in 42 bits.
    reg [44:0] product_0;
    reg [44:0] product_1;
    reg [44:0] product_2;
    reg [44:0] product_3;
    reg [41:0] product_4;
    reg [2:0]  tick_product;

    always @(posedge gclk) begin
        product_0 <= {8'd0, biased_sum} * {37'd0, reciprocal[7:0]};
        product_1 <= {8'd0, biased_sum} * {37'd0, reciprocal[15:8]};
        product_2 <= {8'd0, biased_sum} * {37'd0, reciprocal[23:16]};
        product_3 <= {8'd0, biased_sum} * {37'd0, reciprocal[31:24]};
        product_4 <= {5'd0, biased_sum} * {34'd0, reciprocal[39:32]};
        tick_product <= tick_biased;
    end

    // STAGE 4: PRODUCTS TO CARRY-SAVE FORM
    wire [73:0] term_0;
    wire [73:0] term_1;
    wire [73:0] term_2;
    wire [73:0] term_3;
    wire [73:0] term_4;
    wire [73:0] c1_sum;
    wire [73:0] c1_carry;
    wire [73:0] c2_sum;
    wire [73:0] c2_carry;
    wire [73:0] c3_sum;
    wire [73:0] c3_carry;

    assign term_0 = {29'd0, product_0};
    assign term_1 = {21'd0, product_1, 8'd0};
    assign term_2 = {13'd0, product_2, 16'd0};
    assign term_3 = {5'd0, product_3, 24'd0};
    assign term_4 = {product_4, 32'd0};
    assign c1_sum = term_0 ^ term_1 ^ term_2;
    assign c1_carry = {(term_0[72:0] & term_1[72:0]) | (term_0[72:0] & term_2[72:0]) | (term_1[72:0] & term_2[72:0]), 1'b0};
    assign c2_sum = c1_sum ^ c1_carry ^ term_3;
    assign c2_carry = {(c1_sum[72:0] & c1_carry[72:0]) | (c1_sum[72:0] & term_3[72:0]) | (c1_carry[72:0] & term_3[72:0]), 1'b0};
    assign c3_sum = c2_sum ^ c2_carry ^ term_4;
    assign c3_carry = {(c2_sum[72:0] & c2_carry[72:0]) | (c2_sum[72:0] & term_4[72:0]) | (c2_carry[72:0] & term_4[72:0]), 1'b0};

    reg [73:0] product_sum;
    reg [73:0] product_carry;
    reg [2:0]  tick_save;

    always @(posedge gclk) begin
        product_sum <= c3_sum;
        product_carry <= c3_carry;
        tick_save <= tick_product;
    end

    // STAGE 5: CARRY PROPAGATE, SHIFT, TICK AND OVERFLOW
    // The low product bits only carry into the quotient.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [73:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [32:0] quotient;
    wire [32:0] tick_mask;
    wire [32:0] rounded;
    wire        overflow;

    assign product = product_sum + product_carry;
    assign quotient = product[73:SHIFT];
    assign tick_mask = {33{1'b1}} << tick_save;
    assign rounded = quotient & tick_mask;
    assign overflow = (SIDE == 1) & rounded[32];

    always @(posedge gclk) begin
        out_price <= overflow ? 32'hFFFF_FFFF : rounded[31:0];
        out_overflow <= overflow;
    end

    // VALID PIPELINE
    always @(posedge gclk) begin
        if (!rst_n) begin
            valid_sum <= 1'b0;
            valid_biased <= 1'b0;
            valid_product <= 1'b0;
            valid_save <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_sum <= in_valid;
            valid_biased <= valid_sum;
            valid_product <= valid_biased;
            valid_save <= valid_product;
            out_valid <= valid_save;
        end
    end

endmodule
