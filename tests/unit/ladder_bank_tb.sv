// Unit test of one ladder bank against a direct model of the ladders.
module ladder_bank_tb;

    localparam int BANK = 3;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    // DUT PORTS
    logic        q_offer = 1'b0;
    logic [1:0]  q_action = '0;
    logic        q_side = 1'b0;
    logic [1:0]  q_row = '0;
    logic [3:0]  q_level = '0;
    logic [31:0] q_price = '0;
    logic [31:0] q_qty = '0;
    wire         q_full;
    logic        bid_rd_req = 1'b0;
    logic [1:0]  bid_rd_row = '0;
    logic [3:0]  bid_rd_level = '0;
    logic        bid_rd_upper = 1'b0;
    wire         bid_rd_grant;
    wire         bid_rd_valid;
    wire         bid_rd_valid_upper;
    logic        offer_rd_req = 1'b0;
    logic [1:0]  offer_rd_row = '0;
    logic [3:0]  offer_rd_level = '0;
    logic        offer_rd_upper = 1'b0;
    wire         offer_rd_grant;
    wire         offer_rd_valid;
    wire         offer_rd_valid_upper;
    wire [63:0]  rd_data;
    wire         ladder_busy;
    wire [1:0]   busy_row;
    wire         busy_side;
    wire         upd_done;
    wire [1:0]   done_row;
    wire         done_side;
    wire         clear_active;
    logic [79:0] hold_mask = '0;

    ladder_bank #(.BANK(BANK)) dut (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .q_offer(q_offer), .q_action(q_action), .q_side(q_side), .q_row(q_row), .q_level(q_level),
        .q_price(q_price), .q_qty(q_qty), .q_full(q_full),
        .bid_rd_req(bid_rd_req), .bid_rd_row(bid_rd_row), .bid_rd_level(bid_rd_level),
        .bid_rd_upper(bid_rd_upper), .bid_rd_grant(bid_rd_grant), .bid_rd_valid(bid_rd_valid),
        .bid_rd_valid_upper(bid_rd_valid_upper),
        .offer_rd_req(offer_rd_req), .offer_rd_row(offer_rd_row), .offer_rd_level(offer_rd_level),
        .offer_rd_upper(offer_rd_upper), .offer_rd_grant(offer_rd_grant), .offer_rd_valid(offer_rd_valid),
        .offer_rd_valid_upper(offer_rd_valid_upper),
        .rd_data(rd_data),
        .ladder_busy(ladder_busy), .busy_row(busy_row), .busy_side(busy_side),
        .upd_done(upd_done), .done_row(done_row), .done_side(done_side),
        .clear_active(clear_active), .hold_mask(hold_mask)
    );

    // REFERENCE MODEL
    // Ladder index {row, side}; words[l] is level l.
    logic [63:0] model_word [8][16];
    int          model_count [8];

    typedef struct packed {
        logic [1:0]  action;
        logic [2:0]  ladder;
        logic [3:0]  level;
        logic [31:0] price;
        logic [31:0] qty;
    } update_t;

    typedef struct {
        update_t u;
        int      cycle;
        bit      fast;
    } pending_t;

    pending_t pending [$];  // pushed, not yet seen done or dropped
    bit hold_prev [8];
    int clear_cycles = 0;
    int job_reads = 0;
    int job_writes = 0;
    int max_moves = 0;
    bit debug_trace = 0;
    int trace_from = 0;
    initial begin
        if ($value$plusargs("trace=%d", trace_from)) debug_trace = 1;
    end
    int errors = 0;
    int done_count = 0;
    int drop_count = 0;
    int pushed_count = 0;

    function automatic bit model_drops(update_t u);
        int n = model_count[u.ladder];
        if (u.action == 2'd3) return 1;
        if (u.action == 2'd0) return u.level > n;
        return u.level >= n;
    endfunction

    // Words moved by the engine: the shorter side, the upper one on a tie
    function automatic int model_moves(update_t u);
        int n = model_count[u.ladder];
        int l = u.level;
        int top = (n == 16) ? 15 : n;
        if (u.action == 2'd0) return (l <= top - l) ? l : top - l;
        if (u.action == 2'd2) return (l <= n - 1 - l) ? l : n - 1 - l;
        return 0;
    endfunction

    function automatic void model_apply(update_t u);
        int n = model_count[u.ladder];
        int l = u.level;
        logic [63:0] w = {u.price, u.qty};
        case (u.action)
            2'd0: begin
                for (int k = 15; k > l; k--) model_word[u.ladder][k] = model_word[u.ladder][k - 1];
                model_word[u.ladder][l] = w;
                if (n < 16) model_count[u.ladder] = n + 1;
            end
            2'd1: model_word[u.ladder][l] = w;
            2'd2: begin
                for (int k = l; k < 15; k++) model_word[u.ladder][k] = model_word[u.ladder][k + 1];
                model_word[u.ladder][15] = 64'd0;
                model_count[u.ladder] = n - 1;
            end
            default: ;
        endcase
    endfunction

    function automatic void model_clear();
        for (int d = 0; d < 8; d++) begin
            model_count[d] = 0;
            for (int k = 0; k < 16; k++) model_word[d][k] = 64'd0;
        end
    endfunction

    // Drops ahead of the next real update leave the pending list here, in order
    function automatic void skip_drops();
        while (pending.size() > 0 && model_drops(pending[0].u)) begin
            void'(pending.pop_front());
            drop_count++;
        end
    endfunction

    // READ REQUESTS
    typedef struct {
        int ladder;
        int level;
        bit upper;
    } read_t;

    read_t read_queue [2][$];
    logic [63:0] read_expect [2];
    bit          read_check [2];
    bit          read_upper [2];
    bit          read_wait [2];
    int          reads_checked = 0;
    int          reads_skipped = 0;

    // STIMULUS CONTROL
    bit          random_reads = 0;
    int          read_rate = 30;
    bit          random_hold = 0;
    int          cycle = 0;
    int          phase = 0;
    bit          pushed_last = 0;
    update_t     push_queue [$];
    bit          busy_last = 0;
    int          busy_first_cycle = 0;
    bit          write_last = 0;
    int          latency_min [3];
    int          latency_max [3];
    bit          measure_fast = 0;

    function automatic int ladder_of(logic [1:0] row, logic side);
        return {row, side};
    endfunction

    // CYCLE PROCESS
    // Inputs are set after the falling edge and sampled just before the rising one.
    always begin
        @(negedge clk);

        // next cycle's inputs
        if (push_queue.size() > 0 && !q_full && !pushed_last && rst_n) begin
            update_t u;
            pending_t p;
            u = push_queue.pop_front();
            q_offer   = 1'b1;
            q_action = u.action;
            q_row    = u.ladder[2:1];
            q_side   = u.ladder[0];
            q_level  = u.level;
            q_price  = u.price;
            q_qty    = u.qty;
            p.u = u;
            p.cycle = cycle;
            p.fast = measure_fast && !ladder_busy && dut.state == 0 && !(|dut.entry_valid)
                     && !bid_rd_req && !offer_rd_req;
            pending.push_back(p);
            pushed_count++;
        end else begin
            q_offer   = 1'b0;
            q_action = $urandom();
            q_price  = $urandom();
        end

        for (int s = 0; s < 2; s++) begin
            if (read_queue[s].size() < 3 && random_reads && !clear_active && $urandom_range(99) < read_rate) begin
                read_t r;
                r.ladder = {$urandom_range(3), s[0]};
                r.level = $urandom_range(15);
                r.upper = $urandom_range(1);
                read_queue[s].push_back(r);
            end
            if (read_queue[s].size() > 0) begin
                read_t r;
                r = read_queue[s][0];
                if (s == 0) begin
                    bid_rd_req   = 1'b1;
                    bid_rd_row   = r.ladder[2:1];
                    bid_rd_level = r.level;
                    bid_rd_upper = r.upper;
                end else begin
                    offer_rd_req   = 1'b1;
                    offer_rd_row   = r.ladder[2:1];
                    offer_rd_level = r.level;
                    offer_rd_upper = r.upper;
                end
            end else begin
                if (s == 0) bid_rd_req = 1'b0;
                else offer_rd_req = 1'b0;
            end
        end

        if (random_hold && $urandom_range(99) < 10) begin
            hold_mask = '0;
            for (int d = 0; d < 8; d++) begin
                if ($urandom_range(99) < 25) hold_mask[(d % 2) * 40 + (d / 2) * 10 + BANK] = 1'b1;
            end
            hold_mask[$urandom_range(79)] = 1'b1;
        end

        #1;
        check_cycle();
    end

    task automatic check_cycle();
        bit exp_bid;
        bit exp_offer;
        bit eng_req;
        int written_ladder;

        if (!rst_n) begin
            read_wait[0] = 0;
            read_wait[1] = 0;
            busy_last = 0;
            write_last = 0;
            phase = 0;
            cycle++;
            pushed_last = q_offer;
            return;
        end

        if (debug_trace && cycle >= trace_from && cycle < trace_from + 12)
            $display("c%0d ph%0d breq %b lvl %0d up %b g %b v %b vu %b oreq %b og %b st %0d eg %b busy %b push %b hold %b%b%b%b%b%b%b%b v0 %b cl %0d ch %b st %b tk %b",
                     cycle, phase, bid_rd_req, bid_rd_level, bid_rd_upper, bid_rd_grant, bid_rd_valid,
                     bid_rd_valid_upper, offer_rd_req, offer_rd_grant, dut.state, dut.engine_grant, ladder_busy, q_offer,
                     dut.hold_local[7], dut.hold_local[6], dut.hold_local[5], dut.hold_local[4],
                     dut.hold_local[3], dut.hold_local[2], dut.hold_local[1], dut.hold_local[0], (|dut.entry_valid), dut.candidate_ladder, dut.candidate_held, dut.start, dut.take);

        // no unknown control output after reset
        if ($isunknown({q_full, bid_rd_grant, bid_rd_valid, bid_rd_valid_upper, offer_rd_grant, offer_rd_valid,
                        offer_rd_valid_upper, ladder_busy, busy_row, busy_side, upd_done, done_row, done_side,
                        clear_active})) begin
            $display("ERROR: cycle %0d unknown control output", cycle);
            errors++;
        end

        // status of this cycle
        if (upd_done) begin
            skip_drops();
            if (pending.size() == 0) begin
                $display("ERROR: upd_done with nothing pending");
                errors++;
            end else begin
                pending_t p = pending.pop_front();
                update_t u = p.u;
                int c = p.cycle;
                bit fast = p.fast;
                if (u.ladder != ladder_of(done_row, done_side)) begin
                    $display("ERROR: upd_done ladder %0d, expected %0d", ladder_of(done_row, done_side), u.ladder);
                    errors++;
                end
                if (fast && u.level == 0) begin
                    int k = u.action;
                    int lat = cycle - c;
                    if (lat < latency_min[k]) latency_min[k] = lat;
                    if (lat > latency_max[k]) latency_max[k] = lat;
                end
                if (job_writes != model_moves(u) + 1 || job_reads != model_moves(u)) begin
                    $display("ERROR: cycle %0d job of %0d reads and %0d writes, expected %0d moves", cycle,
                             job_reads, job_writes, model_moves(u));
                    errors++;
                end
                if (model_moves(u) > max_moves) max_moves = model_moves(u);
                model_apply(u);
                done_count++;
            end
            if (!write_last) begin
                $display("ERROR: upd_done without a write in the previous cycle");
                errors++;
            end
            if (ladder_busy && busy_last) begin
                $display("ERROR: busy did not fall after the last write");
                errors++;
            end
        end

        if (ladder_busy && !busy_last) begin
            skip_drops();
            busy_first_cycle = cycle;
            if (pending.size() == 0) begin
                $display("ERROR: busy rose with nothing pending");
                errors++;
            end else if (pending[0].u.ladder != ladder_of(busy_row, busy_side)) begin
                $display("ERROR: busy ladder %0d, expected %0d", ladder_of(busy_row, busy_side), pending[0].u.ladder);
                errors++;
            end
        end

        // a held ladder must not start
        if (ladder_busy && !busy_last && hold_prev[ladder_of(busy_row, busy_side)]) begin
            $display("ERROR: update started on a held ladder %0d at cycle %0d, hold %h", ladder_of(busy_row, busy_side), cycle, hold_mask);
            errors++;
        end

        // SRAM writes only while busy, on the busy ladder, never in busy's first cycle
        written_ladder = dut.sram_addr[6:4];
        if (dut.sram_ce && dut.sram_we && !clear_active) begin
            if (!ladder_busy || !busy_last) begin
                $display("ERROR: write outside a busy window or in its first cycle");
                errors++;
            end
            if (written_ladder != ladder_of(busy_row, busy_side)) begin
                $display("ERROR: write to ladder %0d while %0d is busy", written_ladder, ladder_of(busy_row, busy_side));
                errors++;
            end
        end
        if (clear_active) clear_cycles++;
        if (clear_active && !(dut.sram_ce && dut.sram_we && dut.sram_wdata == 64'd0)) begin
            $display("ERROR: clear cycle without a zero write");
            errors++;
        end

        // arbiter
        eng_req = dut.engine_request;
        exp_bid = !clear_active && bid_rd_req
                  && (phase == 0 || (phase == 1 && !offer_rd_req) || (phase == 2 && !eng_req));
        exp_offer = !clear_active && offer_rd_req
                  && (phase == 1 || (phase == 0 && !bid_rd_req) || (phase == 2 && !eng_req && !bid_rd_req));
        if (bid_rd_grant !== exp_bid || offer_rd_grant !== exp_offer) begin
            $display("ERROR: grant bid %b offer %b, expected %b %b in phase %0d", bid_rd_grant, offer_rd_grant,
                   exp_bid, exp_offer, phase);
            errors++;
        end
        if (dut.engine_grant && (bid_rd_grant || offer_rd_grant)) begin
            $display("ERROR: two port grants in one cycle");
            errors++;
        end
        if (dut.engine_grant !== (!clear_active && eng_req && !exp_bid && !exp_offer)) begin
            $display("ERROR: engine grant %b in phase %0d, expected the cycle left by the walkers", dut.engine_grant, phase);
            errors++;
        end

        // the early no-move test against the planned move count
        if (dut.state == 3'b001 && dut.plan_no_moves !== (dut.plan_moves == 4'd0)) begin
            $display("ERROR: cycle %0d plan without moves %b, move count %0d", cycle, dut.plan_no_moves, dut.plan_moves);
            errors++;
        end

        // read data of the previous cycle's grant
        for (int s = 0; s < 2; s++) begin
            bit v = (s == 0) ? bid_rd_valid : offer_rd_valid;
            bit vu = (s == 0) ? bid_rd_valid_upper : offer_rd_valid_upper;
            if (v != read_wait[s]) begin
                $display("ERROR: rd_valid %b on side %0d, expected %b", v, s, read_wait[s]);
                errors++;
            end
            if (read_wait[s]) begin
                if (vu != read_upper[s]) begin
                    $display("ERROR: rd_valid_upper %b on side %0d, expected %b at cycle %0d", vu, s, read_upper[s], cycle);
                    errors++;
                end
                if (read_check[s]) begin
                    if (rd_data !== read_expect[s]) begin
                        $display("ERROR: side %0d read %h, expected %h", s, rd_data, read_expect[s]);
                        errors++;
                    end
                    reads_checked++;
                end else begin
                    reads_skipped++;
                end
                read_wait[s] = 0;
            end
        end

        // grants of this cycle
        for (int s = 0; s < 2; s++) begin
            bit g = (s == 0) ? bid_rd_grant : offer_rd_grant;
            if (g) begin
                read_t r = read_queue[s].pop_front();
                bit in_update = ladder_busy && busy_last && ladder_of(busy_row, busy_side) == r.ladder;
                read_wait[s]   = 1;
                read_upper[s]  = r.upper;
                read_check[s]  = !in_update;
                read_expect[s] = model_word[r.ladder][r.level];
            end
        end

        if (errors > 50) $fatal(1, "FAIL ladder_bank_tb: stopped after %0d errors", errors);
        write_last = dut.sram_ce && dut.sram_we && !clear_active;
        if (ladder_busy && !busy_last) begin
            job_reads = 0;
            job_writes = 0;
        end
        if (dut.engine_grant && !clear_active) begin
            if (dut.sram_we) job_writes++;
            else job_reads++;
        end
        busy_last  = ladder_busy;
        for (int d = 0; d < 8; d++) hold_prev[d] = hold_mask[(d % 2) * 40 + (d / 2) * 10 + BANK];
        cycle++;
        phase = (phase == 2) ? 0 : phase + 1;
        pushed_last = q_offer;
    endtask

    // TASKS
    task automatic wait_cycles(int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic wait_idle();
        int guard = 0;
        do begin
            @(posedge clk);
            guard++;
            if (guard > 20000) begin
                $display("ERROR: bank did not go idle");
                errors++;
                $finish;
            end
        end while (push_queue.size() > 0 || q_offer || ladder_busy || upd_done || (|dut.entry_valid)
                   || read_queue[0].size() > 0 || read_queue[1].size() > 0 || read_wait[0] || read_wait[1]
                   || bid_rd_req || offer_rd_req);
        @(posedge clk);
        @(posedge clk);
        skip_drops();
        if (pending.size() != 0) begin
            $display("ERROR: %0d updates neither done nor dropped", pending.size());
            errors++;
            pending.delete();
        end
    endtask

    task automatic push(int action, int ladder, int level, logic [31:0] price, logic [31:0] qty);
        update_t u;
        u.action = action;
        u.ladder = ladder;
        u.level = level;
        u.price = price;
        u.qty = qty;
        push_queue.push_back(u);
    endtask

    task automatic read_all(int ladder);
        for (int l = 0; l < 16; l++) begin
            read_t r;
            r.ladder = ladder;
            r.level = l;
            r.upper = l[0];
            read_queue[ladder % 2].push_back(r);
        end
    endtask

    task automatic check_ladder(int ladder);
        read_all(ladder);
        wait_idle();
    endtask

    // Bring a ladder to n levels by deletes and appends, with the head moved as well
    task automatic fill_ladder(int ladder, int n, int rotate);
        for (int k = 0; k < rotate; k++) begin
            if (model_count[ladder] == 0) begin
                push(0, ladder, 0, 32'h7000_0000 + k, 32'd1 + k);
                wait_idle();
            end
            push(2, ladder, 0, 32'd0, 32'd0);
            wait_idle();
            push(0, ladder, model_count[ladder], 32'h7100_0000 + k, 32'd9 + k);
            wait_idle();
        end
        while (model_count[ladder] > n) begin
            push(2, ladder, (model_count[ladder] > 1 && $urandom_range(1)) ? model_count[ladder] - 1 : 0, 0, 0);
            wait_idle();
        end
        while (model_count[ladder] < n) begin
            push(0, ladder, model_count[ladder], 32'h1000_0000 + $urandom_range(65535), 32'd1 + $urandom_range(999));
            wait_idle();
        end
    endtask

    task automatic reset_dut();
        @(negedge clk);
        rst_n = 1'b0;
        push_queue.delete();
        pending.delete();
        read_queue[0].delete();
        read_queue[1].delete();
        wait_cycles(4);
        @(negedge clk);
        rst_n = 1'b1;
        read_wait[0] = 0;
        read_wait[1] = 0;
        model_clear();
    endtask

    // TEST SEQUENCE
    int cases = 0;

    initial begin
        for (int k = 0; k < 3; k++) begin
            latency_min[k] = 1000;
            latency_max[k] = 0;
        end
        for (int d = 0; d < 8; d++) hold_prev[d] = 0;
        model_clear();
        read_wait[0] = 0;
        read_wait[1] = 0;
        wait_cycles(3);
        @(negedge clk);
        rst_n = 1'b1;

        // post-reset clear length, with two updates queued during it
        push(0, 5, 0, 32'd100, 32'd7);
        push(0, 5, 0, 32'd101, 32'd8);
        clear_cycles = 0;
        do begin
            @(negedge clk);
            #2;
            if (ladder_busy) begin
                $display("ERROR: update started during the clear");
                errors++;
            end
        end while (clear_active);
        $display("clear_active cycles after reset: %0d", clear_cycles);
        if (clear_cycles != 128) begin
            $display("ERROR: clear took %0d cycles", clear_cycles);
            errors++;
        end
        for (int d = 0; d < 8; d++) check_ladder(d);

        // every action at every level and fill, on every ladder in turn
        for (int n = 0; n <= 16; n++) begin
            for (int action = 0; action < 4; action++) begin
                for (int level = 0; level < 16; level++) begin
                    automatic int ladder = (n + action + level) % 8;
                    fill_ladder(ladder, n, (n + level) % 3);
                    measure_fast = 1;
                    push(action, ladder, level, 32'h2000_0000 + level, 32'd500 + n);
                    wait_idle();
                    measure_fast = 0;
                    check_ladder(ladder);
                    cases++;
                end
            end
        end
        $display("directed cases: %0d", cases);

        // random traffic with walker reads and holds
        random_reads = 1;
        random_hold = 1;
        for (int k = 0; k < 6000; k++) begin
            automatic int ladder = $urandom_range(7);
            automatic int action = $urandom_range(99) < 3 ? 3 : $urandom_range(2);
            automatic int level = $urandom_range(99) < 70 ? $urandom_range(3) : $urandom_range(15);
            push(action, ladder, level, $urandom(), 32'd1 + $urandom_range(100000));
            if ($urandom_range(99) < 20) wait_cycles($urandom_range(30));
            if (k == 3000) begin
                // core reset in mid-traffic
                wait_cycles(7);
                reset_dut();
                while (clear_active) @(posedge clk);
            end
        end
        @(negedge clk);
        random_hold = 0;
        hold_mask = '0;
        wait_idle();
        random_reads = 0;
        wait_idle();
        for (int d = 0; d < 8; d++) check_ladder(d);

        $display("updates pushed %0d, done %0d, dropped %0d", pushed_count, done_count, drop_count);
        $display("reads checked %0d, skipped during updates %0d", reads_checked, reads_skipped);
        $display("largest move count %0d", max_moves);
        $display("level-0 q_offer to upd_done, idle bank: new %0d..%0d, change %0d..%0d, delete %0d..%0d",
                 latency_min[0], latency_max[0], latency_min[1], latency_max[1], latency_min[2], latency_max[2]);
        if (reads_checked < 20000 || done_count < 1000) begin
            $display("ERROR: too little checked");
            errors++;
        end
        if (errors == 0) begin
            $display("PASS ladder_bank_tb");
            $finish;
        end else begin
            $fatal(1, "FAIL ladder_bank_tb: %0d errors", errors);
        end
    end

endmodule
