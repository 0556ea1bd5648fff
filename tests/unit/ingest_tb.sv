// Unit test of ingest: decode, drops, the offer to the banks and the ready rule.
module ingest_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    logic        upd_valid = 1'b0;
    logic [76:0] upd_data = '0;
    wire         upd_ready;
    logic        clear_active = 1'b1;
    wire  [9:0]  q_offer;
    wire  [1:0]  q_action;
    wire         q_side;
    wire  [1:0]  q_row;
    wire  [3:0]  q_level;
    wire  [31:0] q_price;
    wire  [31:0] q_qty;
    logic [9:0]  q_full = '0;

    ingest dut (
        .clk(clk), .rst_n(rst_n), .upd_valid(upd_valid), .upd_data(upd_data), .upd_ready(upd_ready),
        .clear_active(clear_active), .q_offer(q_offer), .q_action(q_action), .q_side(q_side), .q_row(q_row),
        .q_level(q_level), .q_price(q_price), .q_qty(q_qty), .q_full(q_full)
    );

    int errors = 0;
    int cycle = 0;
    int accepted = 0;
    int dropped = 0;
    int delivered = 0;
    int stalls = 0;

    // expected pushes per bank, in order
    typedef struct {
        int          bank;
        logic [72:0] entry;
    } expected_t;
    expected_t expected [$];

    function automatic int first_for(int bank);
        foreach (expected[k]) if (expected[k].bank == bank) return k;
        return -1;
    endfunction
    // bank queue model: two entries, an offer is pushed at an edge where the
    // queue is not full, and q_full is registered
    int occupancy [10];
    bit pushed_last = 0;
    bit ready_last = 0;
    bit accept_last = 0;
    bit held = 0;
    bit clear_active_last = 1;
    int drain_rate = 30;
    bit upd_hold_off = 0;

    always begin
        @(negedge clk);
        if (!rst_n) begin
            for (int b = 0; b < 10; b++) occupancy[b] = 0;
            held = 0;
        end

        // inputs of this cycle
        upd_valid = !upd_hold_off && $urandom_range(99) < 60;
        if ($urandom_range(99) < 10) begin
            upd_data = {$urandom(), $urandom(), $urandom()};
        end else begin
            upd_data[76:75] = $urandom_range(99) < 5 ? 2'd3 : 2'($urandom_range(2));
            upd_data[74] = $urandom_range(1);
            upd_data[73:68] = $urandom_range(99) < 5 ? 6'($urandom_range(40, 63)) : 6'($urandom_range(39));
            upd_data[67:64] = $urandom_range(15);
            upd_data[63:32] = $urandom();
            upd_data[31:0] = $urandom_range(99) < 5 ? 32'd0 : $urandom();
        end
        #1;

        check_step();
        clear_active_last = clear_active;
        cycle++;
    end


    task automatic check_step();
        if (rst_n) begin
            // ready rule: low in clear, registered, at most every other cycle
            if (upd_ready && (clear_seen || accept_last)) begin
                $display("ERROR: cycle %0d upd_ready high after clear or accept", cycle);
                errors++;
            end

            // an update leaves ingest at its push
            if (pushed_last && q_offer != 0) begin
                $display("ERROR: cycle %0d offer %b still high after a push", cycle, q_offer);
                errors++;
            end
            pushed_last = 0;

            // pushes of this cycle, checked against the expected order
            for (int b = 0; b < 10; b++) begin
                if (q_offer[b] && !q_full[b]) begin
                    pushed_last = 1;
                    if (occupancy[b] >= 2) begin
                        $display("ERROR: cycle %0d push to full bank %0d", cycle, b);
                        errors++;
                    end
                    occupancy[b]++;
                    if (first_for(b) < 0) begin
                        $display("ERROR: cycle %0d unexpected push to bank %0d", cycle, b);
                        errors++;
                    end else begin
                        logic [72:0] e;
                        int k;
                        k = first_for(b);
                        e = expected[k].entry;
                        expected.delete(k);
                        if ({q_action, q_side, q_row, q_level, q_price, q_qty} !== e) begin
                            $display("ERROR: cycle %0d bank %0d push %h, expected %h", cycle, b,
                                     {q_action, q_side, q_row, q_level, q_price, q_qty}, e);
                            errors++;
                        end
                    end
                    delivered++;
                end
            end
            if ($countones(q_offer) > 1) begin
                $display("ERROR: cycle %0d offers to several banks", cycle);
                errors++;
            end

            // accept of this cycle
            if (upd_valid && upd_ready) begin
                int contract;
                bit drop;
                contract = upd_data[73:68];
                drop = contract > 39 || upd_data[76:75] == 3 || (upd_data[76:75] != 2 && upd_data[31:0] == 0);
                accepted++;
                if (drop) begin
                    dropped++;
                end else begin
                    logic [72:0] entry;
                    logic [1:0]  row;
                    expected_t   x;
                    row = contract / 10;
                    entry = {upd_data[76:75], upd_data[74], row, upd_data[67:0]};
                    x.bank = contract % 10;
                    x.entry = entry;
                    expected.push_back(x);
                end
            end
            accept_last = upd_valid && upd_ready;

            // bank queues drain at random; q_full follows at the next edge
            for (int b = 0; b < 10; b++) begin
                if (occupancy[b] > 0 && $urandom_range(99) < drain_rate) occupancy[b]--;
            end
        end else begin
            accept_last = 0;
            pushed_last = 0;
        end
    endtask

    bit clear_seen = 1;
    always @(posedge clk) clear_seen <= clear_active;

    // q_full is a register of the bank: both entries taken after this edge
    always @(posedge clk) begin
        for (int b = 0; b < 10; b++) q_full[b] <= rst_n && occupancy[b] >= 2;
    end

    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        #3;
        rst_n = 1;
        repeat (130) @(negedge clk);
        #3;
        if (accepted != 0) begin
            $display("ERROR: %0d updates accepted during the clear", accepted);
            errors++;
        end
        clear_active = 0;
        repeat (20000) @(negedge clk);
        drain_rate = 3;
        repeat (20000) @(negedge clk);
        // reset in mid-traffic
        #3;
        rst_n = 0;
        expected.delete();
        clear_active = 1;
        repeat (4) @(negedge clk);
        #3;
        rst_n = 1;
        repeat (10) @(negedge clk);
        #3;
        clear_active = 0;
        drain_rate = 50;
        repeat (20000) @(negedge clk);
        drain_rate = 100;
        upd_hold_off = 1;
        repeat (50) @(negedge clk);
        if (expected.size() != 0) begin
            $display("ERROR: %0d updates not delivered", expected.size());
            errors++;
        end
        $display("accepted %0d, dropped %0d, delivered %0d", accepted, dropped, delivered);
        if (accepted < 5000 || dropped < 500) begin
            $display("ERROR: too little exercised");
            errors++;
        end
        if (errors == 0) begin
            $display("PASS ingest_tb");
            $finish;
        end else begin
            $fatal(1, "FAIL ingest_tb: %0d errors", errors);
        end
    end

endmodule
