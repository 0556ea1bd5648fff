// Output arbiter under credit-limited producers and random imp_ready.
module out_arbiter_tb;

    localparam OUT_DEPTH = 6;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;
    int errors = 0;

    always #1 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    logic [1:0]       rec_valid;
    logic [1:0][75:0] rec_data;
    logic [1:0]       credit_return;
    logic             imp_valid;
    logic [75:0]      imp_data;
    logic             imp_ready;

    out_arbiter #(
        .OUT_DEPTH (OUT_DEPTH)
    ) u_dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .bid_rec_valid       (rec_valid[0]),
        .bid_rec_data        (rec_data[0]),
        .bid_credit_return   (credit_return[0]),
        .offer_rec_valid     (rec_valid[1]),
        .offer_rec_data      (rec_data[1]),
        .offer_credit_return (credit_return[1]),
        .imp_valid           (imp_valid),
        .imp_data            (imp_data),
        .imp_ready           (imp_ready)
    );

    // PRODUCERS
    int push_percent = 50;
    bit lone_push = 1'b0;
    int ready_percent = 100;
    int credit [0:1];
    int sent [0:1];
    int received [0:1];
    int returned [0:1];
    logic [75:0] expected [0:1][$];

    always @(negedge clk) begin
        imp_ready = ($urandom_range(0, 99) < ready_percent);
        for (int s = 0; s < 2; s++) begin
            rec_valid[s] = 1'b0;
            if (rst_n && credit[s] > 0 && ($urandom_range(0, 99) < push_percent || (s == 0 && lone_push))) begin
                rec_valid[s] = 1'b1;
                rec_data[s] = {s[0], 75'($urandom) ^ {43'd0, 32'(sent[s])}};
                rec_data[s][31:0] = 32'(sent[s]);
                expected[s].push_back(rec_data[s]);
                credit[s]--;
                sent[s]++;
            end
        end
        lone_push = 1'b0;
    end

    // CHECKS
    logic        held_valid;
    logic [75:0] held_data;
    logic        last_bid;
    logic        must_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            last_bid <= 1'b0;
            must_load <= 1'b0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (credit_return[s]) begin
                    credit[s]++;
                    returned[s]++;
                end
            end
            if (held_valid && (!imp_valid || imp_data !== held_data)) begin
                $display("ERROR cycle %0d: imp_ link changed while imp_ready was low", cycle);
                errors++;
            end
            held_valid <= imp_valid && !imp_ready;
            // an empty output register loads whatever imp_ready does
            if (must_load && !imp_valid) begin
                $display("ERROR cycle %0d: empty output register did not load a buffered record", cycle);
                errors++;
            end
            must_load <= !imp_valid && (u_dut.nonempty != 2'b00);
            held_data <= imp_data;
            if (imp_valid && imp_ready) begin
                int s;
                s = int'(imp_data[75]);
                if (expected[s].size() == 0) begin
                    $display("ERROR cycle %0d: record %h never sent", cycle, imp_data);
                    errors++;
                end else if (expected[s].pop_front() !== imp_data) begin
                    $display("ERROR cycle %0d: side %0d record %h out of order", cycle, s, imp_data);
                    errors++;
                end
                received[s]++;
            end
            if (u_dut.g_buffer[0].count > OUT_DEPTH || u_dut.g_buffer[1].count > OUT_DEPTH) begin
                $display("ERROR cycle %0d: buffer above %0d entries", cycle, OUT_DEPTH);
                errors++;
            end
            // alternate sides whenever both buffers hold records
            if (u_dut.pop != 2'b00) begin
                if (u_dut.nonempty == 2'b11 && u_dut.pop[0] == last_bid) begin
                    $display("ERROR cycle %0d: round robin served one side twice", cycle);
                    errors++;
                end
                last_bid <= u_dut.pop[0];
            end
        end
    end

    task automatic drain();
        push_percent = 0;
        ready_percent = 100;
        repeat (40) @(posedge clk);
        for (int s = 0; s < 2; s++) begin
            if (expected[s].size() != 0 || credit[s] != OUT_DEPTH) begin
                $display("ERROR side %0d: %0d records lost, %0d credits held", s, expected[s].size(), credit[s]);
                errors++;
            end
        end
    endtask

    int transfers;
    longint pushed_cycle;

    initial begin
        for (int s = 0; s < 2; s++) begin
            credit[s] = OUT_DEPTH;
            sent[s] = 0;
            received[s] = 0;
            returned[s] = 0;
        end
        rec_valid = '0;
        rec_data = '0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // full rate from both sides, output always ready: one record a cycle
        push_percent = 100;
        ready_percent = 100;
        repeat (20) @(posedge clk);
        transfers = 0;
        for (int c = 0; c < 1000; c++) begin
            @(posedge clk);
            if (imp_valid && imp_ready) begin
                transfers++;
            end
        end
        if (transfers < 1000) begin
            $display("ERROR %0d transfers in 1000 cycles at full load", transfers);
            errors++;
        end
        drain();

        // one lone record: rec_valid in cycle c, imp_valid in c + 2
        lone_push = 1'b1;
        @(posedge clk);
        while (!rec_valid[0]) begin
            @(posedge clk);
        end
        pushed_cycle = cycle;
        @(posedge clk);
        while (!imp_valid) begin
            @(posedge clk);
        end
        if (cycle != pushed_cycle + 2) begin
            $display("ERROR lone record took %0d cycles to imp_valid", cycle - pushed_cycle);
            errors++;
        end
        drain();

        // random load and back-pressure
        for (int k = 0; k < 20; k++) begin
            push_percent = $urandom_range(5, 100);
            ready_percent = $urandom_range(0, 100);
            repeat (500) @(posedge clk);
        end
        drain();

        $display("out_arbiter_tb: bid %0d sent %0d received %0d credits returned, offer %0d %0d %0d, %0d errors",
                 sent[0], received[0], returned[0], sent[1], received[1], returned[1], errors);
        if (errors != 0 || sent[0] != received[0] || sent[1] != received[1] || received[0] < 1000) begin
            $error("out_arbiter_tb FAILED");
            $fatal(1);
        end
        $display("out_arbiter_tb PASSED");
        $finish;
    end

endmodule
