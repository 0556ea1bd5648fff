// Exhaustive test of the price stage against a direct division, bid and offer side by side.
module price_stage_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #1 clk = ~clk;

    reg          in_valid = 1'b0;
    reg  [329:0] in_partial = '0;
    reg  [4:0]   in_leg_count = 5'd4;
    reg  [2:0]   in_tick_log2 = 3'd0;

    wire         bid_valid;
    wire [31:0]  bid_price;
    wire         bid_overflow;
    wire         offer_valid;
    wire [31:0]  offer_price;
    wire         offer_overflow;

    price_stage #(.SIDE(0)) u_bid (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .in_valid     (in_valid),
        .in_partial   (in_partial),
        .in_leg_count (in_leg_count),
        .in_tick_log2 (in_tick_log2),
        .out_valid    (bid_valid),
        .out_price    (bid_price),
        .out_overflow (bid_overflow)
    );

    price_stage #(.SIDE(1)) u_offer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .in_valid     (in_valid),
        .in_partial   (in_partial),
        .in_leg_count (in_leg_count),
        .in_tick_log2 (in_tick_log2),
        .out_valid    (offer_valid),
        .out_price    (offer_price),
        .out_overflow (offer_overflow)
    );

    // EXPECTED RESULTS
    typedef struct packed {
        logic [31:0] price;
        logic        overflow;
    } result_t;

    result_t bid_expected [$];
    result_t offer_expected [$];
    int errors = 0;
    int checked = 0;
    int overflow_seen = 0;
    longint unsigned leg_price [0:19];

    function automatic result_t reference(input longint unsigned sum, input int n, input int t, input bit offer);
        result_t r;
        longint unsigned q;
        longint unsigned mask;
        mask = ~((64'd1 << t) - 64'd1);
        if (offer) begin
            q = (sum + longint'(n) * (64'd1 << t) - 64'd1) / longint'(n);
        end else begin
            q = sum / longint'(n);
        end
        q = q & mask;
        if (q > 64'hFFFF_FFFF) begin
            r.price = 32'hFFFF_FFFF;
            r.overflow = 1'b1;
        end else begin
            r.price = q[31:0];
            r.overflow = 1'b0;
        end
        return r;
    endfunction

    // one input a cycle, legs bound to banks as the walker binds them
    task automatic apply(input int n, input int t, input int first_leg);
        longint unsigned sum;
        longint unsigned partial [0:9];
        for (int b = 0; b < 10; b++) begin
            partial[b] = 0;
        end
        sum = 0;
        for (int i = 0; i < n; i++) begin
            partial[(first_leg + i) % 10] += leg_price[i];
            sum += leg_price[i];
        end
        @(negedge clk);
        in_valid = 1'b1;
        in_leg_count = 5'(n);
        in_tick_log2 = 3'(t);
        for (int b = 0; b < 10; b++) begin
            in_partial[33*b +: 33] = partial[b][32:0];
        end
        bid_expected.push_back(reference(sum, n, t, 1'b0));
        offer_expected.push_back(reference(sum, n, t, 1'b1));
    endtask

    // CHECKER
    always @(posedge clk) begin
        if (rst_n && bid_valid) begin
            result_t e;
            if (bid_expected.size() == 0) begin
                $display("ERROR bid result without input");
                errors++;
            end else begin
                e = bid_expected.pop_front();
                if (bid_price !== e.price || bid_overflow !== e.overflow) begin
                    if (errors < 20) begin
                        $display("ERROR bid price %h overflow %b, expected %h %b", bid_price, bid_overflow, e.price, e.overflow);
                    end
                    errors++;
                end
                checked++;
            end
        end
        if (rst_n && offer_valid) begin
            result_t e;
            if (offer_expected.size() == 0) begin
                $display("ERROR offer result without input");
                errors++;
            end else begin
                e = offer_expected.pop_front();
                if (offer_price !== e.price || offer_overflow !== e.overflow) begin
                    if (errors < 20) begin
                        $display("ERROR offer price %h overflow %b, expected %h %b", offer_price, offer_overflow, e.price, e.overflow);
                    end
                    errors++;
                end
                if (offer_overflow) begin
                    overflow_seen++;
                end
                checked++;
            end
        end
    end

    // DIRECTED CASES
    task automatic directed_cases();
        result_t e;
        leg_price[0] = 100;
        leg_price[1] = 100;
        leg_price[2] = 100;
        leg_price[3] = 101;
        e = reference(401, 4, 2, 1'b1);
        if (e.price != 32'd104) begin
            $display("ERROR reference gives %0d for the tick 4 offer case", e.price);
            errors++;
        end
        apply(4, 2, 0);
        for (int i = 0; i < 4; i++) begin
            leg_price[i] = 64'hFFFF_FFF0;
        end
        e = reference(4 * 64'hFFFF_FFF0, 4, 7, 1'b1);
        if (!e.overflow) begin
            $display("ERROR reference gives no overflow for the top offer case");
            errors++;
        end
        apply(4, 7, 0);
    endtask

    // SWEEP
    // every leg count, tick and remainder of the sum, at low, middle and top of range
    task automatic sweep();
        longint unsigned base;
        for (int n = 4; n <= 20; n++) begin
            for (int t = 0; t < 8; t++) begin
                for (int r = 0; r < n; r++) begin
                    for (int range = 0; range < 3; range++) begin
                        case (range)
                            0: base = longint'($urandom_range(0, 4096));
                            1: base = 64'h8000_0000 + longint'($urandom_range(0, 65535)) - 64'd32768;
                            default: base = 64'hFFFF_FFFF;
                        endcase
                        for (int i = 0; i < n; i++) begin
                            leg_price[i] = base;
                        end
                        if (range == 2) begin
                            if (r != 0) begin
                                for (int i = 0; i < n - r; i++) begin
                                    leg_price[i] = base - 1;
                                end
                            end
                        end else begin
                            for (int i = 0; i < r; i++) begin
                                leg_price[i] = base + 1;
                            end
                        end
                        apply(n, t, $urandom_range(0, 40 - n));
                    end
                end
            end
        end
    endtask

    task automatic random_cases(input int count);
        for (int c = 0; c < count; c++) begin
            int n;
            n = $urandom_range(4, 20);
            for (int i = 0; i < n; i++) begin
                case ($urandom_range(0, 3))
                    0: leg_price[i] = longint'($urandom);
                    1: leg_price[i] = 64'hFFFF_FFFF - longint'($urandom_range(0, 300));
                    2: leg_price[i] = longint'($urandom_range(0, 300));
                    default: leg_price[i] = 64'h1_0000_0000 - longint'($urandom_range(1, 1 << 12));
                endcase
            end
            apply(n, $urandom_range(0, 7), $urandom_range(0, 40 - n));
        end
    endtask


    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        directed_cases();
        sweep();
        random_cases(20000);
        @(negedge clk);
        in_valid = 1'b0;
        repeat (10) @(posedge clk);
        if (bid_expected.size() != 0 || offer_expected.size() != 0) begin
            $display("ERROR %0d bid and %0d offer results missing", bid_expected.size(), offer_expected.size());
            errors++;
        end
        if (overflow_seen == 0) begin
            $display("ERROR no offer overflow was exercised");
            errors++;
        end
        $display("price_stage_tb: %0d results checked, %0d offer overflows, %0d errors", checked, overflow_seen, errors);
        if (errors != 0) begin
            $error("price_stage_tb FAILED");
            $fatal(1);
        end
        $display("price_stage_tb PASSED");
        $finish;
    end

endmodule
