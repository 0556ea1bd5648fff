// Both walkers and the output arbiter on a behavioural model of the ten banks, checked against a direct walk.
module walker_tb;

    localparam OUT_DEPTH = 6;
    // cycles from a step's stage 3 to its rec_valid, and the longest walk_take to first record
    localparam COMMIT_TO_RECORD = 5;
    localparam TAKE_TO_RECORD = 14;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;
    int errors = 0;

    always #1 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // SIGNALS
    logic [1:0]       walk_valid;
    logic [1:0][4:0]  walk_strategy;
    logic [1:0]       walk_enable;
    logic [1:0][5:0]  walk_first_leg;
    logic [1:0][4:0]  walk_leg_count;
    logic [1:0][2:0]  walk_tick_log2;
    logic [1:0]       walk_cancel;
    logic [1:0]       walk_take;
    logic [1:0]       walk_active;
    logic [1:0]       walk_stall;
    logic [1:0][9:0]  rd_req;
    logic [1:0][19:0] rd_row;
    logic [1:0][39:0] rd_level;
    logic [1:0][9:0]  rd_upper;
    logic [1:0][9:0]  rd_grant;
    logic [1:0][9:0]  rd_valid;
    logic [1:0][9:0]  rd_valid_upper;
    logic [639:0]     rd_data;
    logic [1:0]       rec_valid;
    logic [1:0][75:0] rec_data;
    logic [1:0][19:0] slot_want_next;
    logic [1:0]       credit_return;
    logic             imp_valid;
    logic [75:0]      imp_data;
    logic             imp_ready;

    // DESIGN
    for (genvar s = 0; s < 2; s++) begin : g_walker
        walker #(
            .SIDE      (s),
            .LEG_SLOTS (20),
            .OUT_DEPTH (OUT_DEPTH)
        ) u_walker (
            .clk                 (clk),
            .rst_n               (rst_n),
            .scan_en             (1'b0),
            .walk_valid          (walk_valid[s]),
            .walk_strategy       (walk_strategy[s]),
            .walk_enable         (walk_enable[s]),
            .walk_first_leg      (walk_first_leg[s]),
            .walk_leg_count      (walk_leg_count[s]),
            .walk_tick_log2      (walk_tick_log2[s]),
            .walk_cancel         (walk_cancel[s]),
            .walk_take           (walk_take[s]),
            .walk_active         (walk_active[s]),
            .walk_stall          (walk_stall[s]),
            .bank_rd_req         (rd_req[s]),
            .bank_rd_row         (rd_row[s]),
            .bank_rd_level       (rd_level[s]),
            .bank_rd_upper       (rd_upper[s]),
            .bank_rd_grant       (rd_grant[s]),
            .bank_rd_data        (rd_data),
            .bank_rd_valid       (rd_valid[s]),
            .bank_rd_valid_upper (rd_valid_upper[s]),
            .rec_valid           (rec_valid[s]),
            .rec_data            (rec_data[s]),
            .credit_return       (credit_return[s])
        );

        // probe of the slots' level 1 requests, for the early cancel's count
        for (genvar k = 0; k < 20; k++) begin : g_probe
            assign slot_want_next[s][k] = u_walker.g_slot[k].u_slot.want_next;
        end
    end

    out_arbiter #(
        .OUT_DEPTH (OUT_DEPTH)
    ) u_arbiter (
        .clk                 (clk),
        .rst_n               (rst_n),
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

    // LADDERS
    logic [31:0] ladder_price [0:1][0:39][0:15];
    logic [31:0] ladder_quantity [0:1][0:39][0:15];

    // BANK MODEL
    // Port cycle owners by phase: 0 bid walker, 1 offer walker, 2 update engine. A cycle that its
    // owner does not request goes to the walkers first, then to the engine, which here reads at random.
    logic [1:0] phase;
    logic [9:0] engine_request;
    int engine_percent = 30;

    always_comb begin
        for (int b = 0; b < 10; b++) begin
            case (phase)
                2'd0: begin
                    rd_grant[0][b] = rd_req[0][b];
                    rd_grant[1][b] = ~rd_req[0][b] & rd_req[1][b];
                end
                2'd1: begin
                    rd_grant[1][b] = rd_req[1][b];
                    rd_grant[0][b] = ~rd_req[1][b] & rd_req[0][b];
                end
                default: begin
                    rd_grant[0][b] = ~engine_request[b] & rd_req[0][b];
                    rd_grant[1][b] = ~engine_request[b] & ~rd_req[0][b] & rd_req[1][b];
                end
            endcase
        end
    end

    logic [1:0][9:0]  held_req;
    logic [1:0][19:0] held_row;
    logic [1:0][39:0] held_level;
    logic [1:0][9:0]  held_upper;
    logic [1:0]       held_cancel;
    logic [1:0]       held_active;
    logic [1:0]       no_read;
    logic [1:0]       was_idle;
    int               level_zero_reads [0:1];
    int               leg_count_taken [0:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 2'd0;
            engine_request <= '0;
            rd_valid <= '0;
            rd_valid_upper <= '0;
            held_req <= '0;
            no_read <= '0;
            was_idle <= '0;
        end else begin
            phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            for (int b = 0; b < 10; b++) begin
                engine_request[b] <= ($urandom_range(0, 99) < engine_percent);
                for (int s = 0; s < 2; s++) begin
                    rd_valid[s][b] <= rd_grant[s][b];
                    rd_valid_upper[s][b] <= rd_upper[s][b];
                    // a request that is not granted is held, unless the walk was cancelled or ended
                    if (held_req[s][b] && !(held_cancel[s] || !held_active[s])) begin
                        if (!rd_req[s][b] || rd_row[s][2*b +: 2] != held_row[s][2*b +: 2] || rd_level[s][4*b +: 4] != held_level[s][4*b +: 4] || rd_upper[s][b] != held_upper[s][b]) begin
                            $display("ERROR cycle %0d side %0d bank %0d: request changed before its grant", cycle, s, b);
                            errors++;
                        end
                    end
                end
                if (rd_grant[0][b]) begin
                    rd_data[64*b +: 64] <= {ladder_price[0][10*rd_row[0][2*b +: 2] + b][rd_level[0][4*b +: 4]], ladder_quantity[0][10*rd_row[0][2*b +: 2] + b][rd_level[0][4*b +: 4]]};
                end else if (rd_grant[1][b]) begin
                    rd_data[64*b +: 64] <= {ladder_price[1][10*rd_row[1][2*b +: 2] + b][rd_level[1][4*b +: 4]], ladder_quantity[1][10*rd_row[1][2*b +: 2] + b][rd_level[1][4*b +: 4]]};
                end else begin
                    rd_data[64*b +: 64] <= {$urandom, $urandom};
                end
            end
            for (int s = 0; s < 2; s++) begin
                held_req[s] <= rd_req[s] & ~rd_grant[s];
                held_row[s] <= rd_row[s];
                held_level[s] <= rd_level[s];
                held_upper[s] <= rd_upper[s];
                held_cancel[s] <= walk_cancel[s];
                held_active[s] <= walk_active[s];
                // nothing is read after a cancel until the next walk is taken
                if (no_read[s] && rd_req[s] != 10'd0) begin
                    $display("ERROR cycle %0d side %0d: read request after a cancel", cycle, s);
                    errors++;
                end
                // A finish clears the port one cycle after walk_active falls, so from the second idle
                // cycle on nothing is read until the next walk is taken.
                if (!walk_active[s] && was_idle[s] && rd_req[s] != 10'd0) begin
                    $display("ERROR cycle %0d side %0d: read request %b (upper %b) with the walker idle", cycle, s, rd_req[s], rd_upper[s]);
                    errors++;
                end
                was_idle[s] <= !walk_active[s];
                // level 0 is read once a leg, at the load
                for (int b = 0; b < 10; b++) begin
                    if (rd_grant[s][b] && rd_level[s][4*b +: 4] == 4'd0) begin
                        level_zero_reads[s]++;
                    end
                end
                if (level_zero_reads[s] > leg_count_taken[s]) begin
                    $display("ERROR cycle %0d side %0d: %0d reads of level 0 for %0d legs", cycle, s, level_zero_reads[s], leg_count_taken[s]);
                    errors++;
                    leg_count_taken[s] = 32;
                end
                if (walk_take[s]) begin
                    level_zero_reads[s] = 0;
                    leg_count_taken[s] = int'(walk_leg_count[s]);
                end
                if (walk_take[s]) begin
                    no_read[s] <= 1'b0;
                end else if (walk_cancel[s] && walk_active[s]) begin
                    no_read[s] <= 1'b1;
                end
            end
        end
    end

    // REFERENCE WALK
    typedef struct packed {
        logic [1215:0] records;
        logic [4:0]    count;
        logic [4:0]    delivered;
        logic          cancelled;
        logic [63:0]   cancel_cycle;
        logic [63:0]   last_record_cycle;
        logic [63:0]   take_cycle;
        logic [7:0]    longest_interval;
        logic          one_advance;
    } walk_t;

    function automatic logic [63:0] average(input longint unsigned sum, input int n, input int t, input int side);
        longint unsigned q;
        if (side == 1) begin
            q = (sum + longint'(n) * (64'd1 << t) - 64'd1) / longint'(n);
        end else begin
            q = sum / longint'(n);
        end
        return q & ~((64'd1 << t) - 64'd1);
    endfunction

    function automatic walk_t reference_walk(input int side, input bit enable, input int first, input int n, input int t, input int strategy);
        walk_t w;
        int level [0:19];
        longint unsigned remaining [0:19];
        longint unsigned minimum;
        longint unsigned sum;
        logic [63:0] q;
        bit empty;
        bit last;
        bit overflow;
        w = '0;
        empty = !enable;
        for (int i = 0; i < n; i++) begin
            if (ladder_quantity[side][first + i][0] == 0) begin
                empty = 1'b1;
            end
        end
        if (empty) begin
            w.records[75:0] = {side[0], strategy[4:0], 4'd0, 1'b1, 1'b1, 32'd0, 32'd0};
            w.count = 5'd1;
            return w;
        end
        for (int i = 0; i < n; i++) begin
            level[i] = 0;
            remaining[i] = longint'(ladder_quantity[side][first + i][0]);
        end
        for (int step = 0; step < 16; step++) begin
            minimum = 64'hFFFF_FFFF;
            sum = 0;
            for (int i = 0; i < n; i++) begin
                if (remaining[i] < minimum) begin
                    minimum = remaining[i];
                end
                sum += longint'(ladder_price[side][first + i][level[i]]);
            end
            q = average(sum, n, t, side);
            overflow = (q > 64'hFFFF_FFFF);
            last = (step == 15);
            for (int i = 0; i < n; i++) begin
                if (remaining[i] == minimum) begin
                    if (level[i] == 15 || ladder_quantity[side][first + i][level[i] + 1] == 0) begin
                        last = 1'b1;
                    end
                end
            end
            w.records[76*step +: 76] = {side[0], strategy[4:0], step[3:0], (step == 0), last, overflow ? 32'hFFFF_FFFF : q[31:0], overflow ? 32'd0 : minimum[31:0]};
            w.count = 5'(step + 1);
            if (last) begin
                break;
            end
            for (int i = 0; i < n; i++) begin
                if (remaining[i] == minimum) begin
                    level[i]++;
                    remaining[i] = longint'(ladder_quantity[side][first + i][level[i]]);
                end else begin
                    remaining[i] -= minimum;
                end
            end
        end
        return w;
    endfunction

    // SCENARIOS
    int  scenario = -1;
    int  walks_per_side = 0;
    int  cancel_percent = 0;
    int  ready_mode = 0;
    int  ladder_mode = 0;
    bit  [1:0] side_done;
    bit  [1:0] side_enabled = 2'b11;
    int  longest_one_advance_interval = 0;
    int  one_advance_walks = 0;
    int  stall_cycles [0:1];
    int  cancels [0:1];
    int  partial_walks [0:1];
    int  records_checked [0:1];
    int  empty_records [0:1];
    int  overflow_records [0:1];
    int  compare_cases [0:1];
    int  cancels_upper_next [0:1];
    int  same_bank_holds = 0;
    int  shortest_latency = 1000;
    int  longest_latency = 0;
    int  shortest_empty_latency = 1000;
    int  longest_empty_latency = 0;

    // imp_ready patterns: 0 always high, 1 random 80 percent, 2 low bursts of 1 to 20 cycles
    int ready_hold = 0;
    always @(negedge clk) begin
        case (ready_mode)
            0: imp_ready = 1'b1;
            1: imp_ready = ($urandom_range(0, 99) < 80);
            default: begin
                if (ready_hold > 0) begin
                    ready_hold--;
                end else if (imp_ready && $urandom_range(0, 99) < 8) begin
                    imp_ready = 1'b0;
                    ready_hold = $urandom_range(1, 20) - 1;
                end else begin
                    imp_ready = 1'b1;
                end
            end
        endcase
    end

    // SIDE AGENTS
    for (genvar s = 0; s < 2; s++) begin : g_agent
        walk_t walks [$];
        logic [75:0] pending [$];
        int arbiter_fill = 0;

        // ladder of one contract: 0 random, 1 one advance a step, 2 small quantities with ties, 3 top prices,
        // 4 one leg of quantity 1 that advances every step
        task automatic fill_ladder(input int contract, input int depth, input int slot_index, input int n);
            for (int l = 0; l < 16; l++) begin
                if (l < depth) begin
                    case ((ladder_mode == 3) ? 6 : $urandom_range(0, 5))
                        6: ladder_price[s][contract][l] = 32'hFFFF_FFFF - $urandom_range(0, 60);
                        0: ladder_price[s][contract][l] = 32'hFFFF_FFFF - $urandom_range(0, 1000);
                        1: ladder_price[s][contract][l] = $urandom_range(0, 1000);
                        default: ladder_price[s][contract][l] = $urandom;
                    endcase
                    case (ladder_mode)
                        1: ladder_quantity[s][contract][l] = (l == 0) ? 32'(n * 1000 + slot_index * 37 + 1) : 32'(n * 1000);
                        2: ladder_quantity[s][contract][l] = $urandom_range(1, 6);
                        4: ladder_quantity[s][contract][l] = (slot_index == 0) ? 32'd1 : 32'd1000000;
                        default: ladder_quantity[s][contract][l] = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 5) : (($urandom_range(0, 9) == 0) ? 32'hFFFF_FFFF - $urandom_range(0, 3) : $urandom_range(1, 100000));
                    endcase
                end else begin
                    ladder_price[s][contract][l] = $urandom;
                    ladder_quantity[s][contract][l] = 32'd0;
                end
            end
        endtask

        // the reference of one walk, its request and its take
        task automatic start_walk(input int first, input int n, input int t, input int strategy, input bit enable);
            walk_t w;
            w = reference_walk(s, enable, first, n, t, strategy);
            w.one_advance = (ladder_mode == 1);
            walks.push_back(w);
            @(negedge clk);
            walk_valid[s] = 1'b1;
            walk_strategy[s] = 5'(strategy);
            walk_enable[s] = enable;
            walk_first_leg[s] = 6'(first);
            walk_leg_count[s] = 5'(n);
            walk_tick_log2[s] = 3'(t);
            @(posedge clk);
            while (!walk_take[s]) begin
                @(posedge clk);
            end
            walks[walks.size() - 1].take_cycle = 64'(cycle);
            @(negedge clk);
            walk_valid[s] = 1'b0;
            walk_strategy[s] = 5'($urandom);
            walk_first_leg[s] = 6'($urandom);
        endtask

        task automatic run_walk();
            int n;
            int first;
            int t;
            int strategy;
            bit enable;
            int order [0:19];
            n = $urandom_range(4, 20);
            first = $urandom_range(0, 40 - n);
            t = (ladder_mode == 3) ? 7 : $urandom_range(0, 7);
            strategy = $urandom_range(0, 23);
            enable = (ladder_mode == 1) || (ladder_mode == 4) || ($urandom_range(0, 19) != 0);
            for (int i = 0; i < n; i++) begin
                order[i] = i;
            end
            for (int i = n - 1; i > 0; i--) begin
                int j;
                int swap;
                j = $urandom_range(0, i);
                swap = order[i];
                order[i] = order[j];
                order[j] = swap;
            end
            for (int i = 0; i < n; i++) begin
                int depth;
                depth = (ladder_mode == 1) ? 16 : (($urandom_range(0, 2) == 0) ? 16 : $urandom_range(1, 16));
                if (ladder_mode == 4) begin
                    depth = (order[i] == 0) ? $urandom_range(13, 16) : 16;
                end
                if (ladder_mode == 0 && $urandom_range(0, 49) == 0) begin
                    depth = 0;
                end
                fill_ladder(first + i, depth, order[i], n);
            end
            start_walk(first, n, t, strategy, enable);
            if ($urandom_range(0, 99) < cancel_percent) begin
                repeat ($urandom_range(0, 45)) @(negedge clk);
                if (walk_active[s]) begin
                    walk_cancel[s] = 1'b1;
                    @(negedge clk);
                    walk_cancel[s] = 1'b0;
                end
            end
            while (walk_active[s]) begin
                @(negedge clk);
            end
            repeat ($urandom_range(0, 4)) @(negedge clk);
        endtask

        // COMPARATOR CASE
        // Twenty legs from leg 0, so that slot k holds leg k. Two slots start with quantities that are
        // equal except at bit 2 * bit_pair, where the larger has a 1 and the smaller a 0: one bit pair
        // of the minimum's comparators decides alone. Slots of one group meet in a slot compare, slots
        // of two groups in the compare of the group minima. The other legs start above both.
        task automatic compare_walk(input int low_slot, input int high_slot, input int bit_pair);
            logic [31:0] step;
            logic [31:0] low;
            int          t;
            int          strategy;
            int          waited;
            step = 32'd1 << (2 * bit_pair);
            low = $urandom & 32'h3FFF_FFFF & ~step;
            if (low == 32'd0) begin
                low = step << 1;
            end
            for (int i = 0; i < 20; i++) begin
                fill_ladder(i, 16, i, 20);
                ladder_quantity[s][i][0] = 32'hFFFF_FFF0;
            end
            ladder_quantity[s][low_slot][0] = low;
            ladder_quantity[s][high_slot][0] = low | step;
            t = $urandom_range(0, 7);
            strategy = $urandom_range(0, 23);
            start_walk(0, 20, t, strategy, 1'b1);
            // the first record carries the smaller quantity
            waited = 0;
            while (!rec_valid[s] && waited < 40) begin
                @(negedge clk);
                waited++;
            end
            if (!rec_valid[s]) begin
                $display("ERROR cycle %0d side %0d: no record of the comparator case of slots %0d and %0d", cycle, s, low_slot, high_slot);
                errors++;
            end else if (rec_data[s][69:66] != 4'd0 || rec_data[s][31:0] != low) begin
                $display("ERROR cycle %0d side %0d: slot %0d at %0d and slot %0d at %0d (bit %0d alone differs), first record step %0d quantity %0d, expected step 0 quantity %0d",
                         cycle, s, low_slot, low, high_slot, low | step, 2 * bit_pair, rec_data[s][69:66], rec_data[s][31:0], low);
                errors++;
            end else begin
                compare_cases[s]++;
            end
            // the last records leave the walker after walk_active falls
            waited = 0;
            while (walks.size() != 0 && waited < 100) begin
                @(negedge clk);
                waited++;
            end
            if (walks.size() != 0) begin
                $display("ERROR cycle %0d side %0d: the comparator case of slots %0d and %0d did not deliver its records", cycle, s, low_slot, high_slot);
                errors++;
            end
        endtask

        // every ordered pair of slots: first at bit 0, then at the bit pairs 1 to 15 in turn
        task automatic compare_sweep();
            int walk;
            walk = 0;
            for (int pass = 0; pass < 2; pass++) begin
                for (int high_slot = 0; high_slot < 20; high_slot++) begin
                    for (int low_slot = 0; low_slot < 20; low_slot++) begin
                        if (low_slot != high_slot) begin
                            compare_walk(low_slot, high_slot, (pass == 0) ? 0 : 1 + walk % 15);
                            walk++;
                        end
                    end
                end
            end
        endtask

        // EARLY CANCEL
        // A 20-leg walk from leg 0 cancelled 0 to 23 cycles after its take. Early on, every slot still
        // waits for a read, an upper slot's level 1 read last. From the cycle after the cancel no
        // read may be requested.
        function automatic bit upper_next_waiting();
            return &slot_want_next[s][19:10];
        endfunction

        task automatic cancel_walk(input int delay);
            int t;
            int strategy;
            for (int i = 0; i < 20; i++) begin
                fill_ladder(i, 16, i, 20);
            end
            t = $urandom_range(0, 7);
            strategy = $urandom_range(0, 23);
            start_walk(0, 20, t, strategy, 1'b1);
            repeat (delay) @(negedge clk);
            if (!walk_active[s]) begin
                $display("ERROR cycle %0d side %0d: the walk ended before its cancel %0d cycles after the take", cycle, s, delay);
                errors++;
            end else begin
                if (upper_next_waiting()) begin
                    cancels_upper_next[s]++;
                end
                walk_cancel[s] = 1'b1;
                @(negedge clk);
                walk_cancel[s] = 1'b0;
                for (int c = 1; c <= 12; c++) begin
                    for (int b = 0; b < 10; b++) begin
                        if (rd_req[s][b]) begin
                            $display("ERROR cycle %0d side %0d: read request on bank %0d (%0s slot, row %0d, level %0d) %0d cycles after a cancel %0d cycles after the take",
                                     cycle, s, b, rd_upper[s][b] ? "upper" : "lower", rd_row[s][2*b +: 2], rd_level[s][4*b +: 4], c, delay);
                            errors++;
                        end
                    end
                    @(negedge clk);
                end
            end
            while (walk_active[s]) begin
                @(negedge clk);
            end
        endtask

        task automatic cancel_sweep();
            for (int delay = 0; delay < 24; delay++) begin
                cancel_walk(delay);
            end
        endtask

        initial begin
            walk_valid[s] = 1'b0;
            walk_cancel[s] = 1'b0;
            walk_enable[s] = 1'b0;
            walk_strategy[s] = '0;
            walk_first_leg[s] = '0;
            walk_leg_count[s] = '0;
            walk_tick_log2[s] = '0;
            forever begin
                int current;
                current = scenario;
                wait (scenario != current);
                side_done[s] = 1'b0;
                if (ladder_mode == 5) begin
                    compare_sweep();
                end else if (ladder_mode == 6) begin
                    cancel_sweep();
                end else begin
                    for (int k = 0; k < walks_per_side && side_enabled[s]; k++) begin
                        run_walk();
                    end
                end
                side_done[s] = 1'b1;
            end
        end

        // record monitor at the walker output
        always @(posedge clk) begin
            if (rst_n) begin
                if (walk_stall[s]) begin
                    stall_cycles[s]++;
                end
                if (walk_cancel[s] && walk_active[s]) begin
                    int index;
                    index = walks.size() - 1;
                    if (index < 0) begin
                        $display("ERROR cycle %0d side %0d: cancel without a walk", cycle, s);
                        errors++;
                    end else begin
                        walks[index].cancelled = 1'b1;
                        walks[index].cancel_cycle = 64'(cycle);
                        cancels[s]++;
                    end
                end
                if (walks.size() > 0) begin
                    if (walks[0].cancelled && cycle >= longint'(walks[0].cancel_cycle) + COMMIT_TO_RECORD) begin
                        if (walks[0].delivered < walks[0].count) begin
                            partial_walks[s]++;
                        end
                        void'(walks.pop_front());
                    end
                end
                if (rec_valid[s]) begin
                    pending.push_back(rec_data[s]);
                    arbiter_fill++;
                    if (walks.size() == 0) begin
                        $display("ERROR cycle %0d side %0d: record %h without a walk", cycle, s, rec_data[s]);
                        errors++;
                    end else begin
                        logic [75:0] expected;
                        expected = walks[0].records[76*walks[0].delivered +: 76];
                        if (rec_data[s] !== expected) begin
                            $display("ERROR cycle %0d side %0d: record %h, expected %h (record %0d of %0d)", cycle, s, rec_data[s], expected, walks[0].delivered, walks[0].count);
                            errors++;
                        end
                        if (rec_data[s][31:0] == 32'd0 && rec_data[s][65] && rec_data[s][64]) begin
                            empty_records[s]++;
                        end
                        if (rec_data[s][63:32] == 32'hFFFF_FFFF && rec_data[s][31:0] == 32'd0 && !(rec_data[s][65] && rec_data[s][64] && walks[0].count == 1)) begin
                            overflow_records[s]++;
                        end
                        if (walks[0].delivered == 0 && walks[0].count == 1 && scenario >= 9) begin
                            int latency;
                            latency = int'(cycle - longint'(walks[0].take_cycle));
                            if (latency > longest_empty_latency) begin
                                longest_empty_latency = latency;
                            end
                            if (latency < shortest_empty_latency) begin
                                shortest_empty_latency = latency;
                            end
                        end
                        if (walks[0].delivered == 0 && walks[0].count > 1) begin
                            int latency;
                            latency = int'(cycle - longint'(walks[0].take_cycle));
                            if (latency < shortest_latency) begin
                                shortest_latency = latency;
                            end
                            if (latency > longest_latency) begin
                                longest_latency = latency;
                            end
                        end else begin
                            int interval;
                            interval = int'(cycle - longint'(walks[0].last_record_cycle));
                            if (interval > int'(walks[0].longest_interval)) begin
                                walks[0].longest_interval = 8'(interval);
                            end
                            if (walks[0].one_advance && interval != 3) begin
                                $display("ERROR cycle %0d side %0d: %0d cycles between records of a walk with one advance a step", cycle, s, interval);
                                errors++;
                            end
                            if (interval == 6) begin
                                same_bank_holds++;
                            end
                        end
                        walks[0].last_record_cycle = 64'(cycle);
                        walks[0].delivered++;
                        records_checked[s]++;
                        if (walks[0].cancelled && cycle >= longint'(walks[0].cancel_cycle) + COMMIT_TO_RECORD) begin
                            $display("ERROR cycle %0d side %0d: record of a step after its cancel", cycle, s);
                            errors++;
                        end
                        if (walks[0].delivered == walks[0].count) begin
                            if (walks[0].one_advance) begin
                                one_advance_walks++;
                                if (int'(walks[0].longest_interval) > longest_one_advance_interval) begin
                                    longest_one_advance_interval = int'(walks[0].longest_interval);
                                end
                            end
                            void'(walks.pop_front());
                        end
                    end
                end
                if (u_arbiter.pop[s]) begin
                    arbiter_fill--;
                end
                if (arbiter_fill > OUT_DEPTH || arbiter_fill < 0) begin
                    $display("ERROR cycle %0d side %0d: %0d records in a buffer of %0d", cycle, s, arbiter_fill, OUT_DEPTH);
                    errors++;
                end
            end
        end
    end

    // OUTPUT LINK MONITOR
    logic        held_valid;
    logic [75:0] held_data;
    logic        last_popped_bid;
    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            if (held_valid && (!imp_valid || imp_data !== held_data)) begin
                $display("ERROR cycle %0d: imp_data changed while imp_ready was low", cycle);
                errors++;
            end
            held_valid <= imp_valid && !imp_ready;
            held_data <= imp_data;
            if (imp_valid && imp_ready) begin
                int side;
                side = int'(imp_data[75]);
                if (side == 0 && g_agent[0].pending.size() == 0 || side == 1 && g_agent[1].pending.size() == 0) begin
                    $display("ERROR cycle %0d: imp record %h that no walker sent", cycle, imp_data);
                    errors++;
                end else if (side == 0) begin
                    if (g_agent[0].pending.pop_front() !== imp_data) begin
                        $display("ERROR cycle %0d: bid record out of order on imp", cycle);
                        errors++;
                    end
                end else begin
                    if (g_agent[1].pending.pop_front() !== imp_data) begin
                        $display("ERROR cycle %0d: offer record out of order on imp", cycle);
                        errors++;
                    end
                end
            end
            // round robin when both buffers hold records
            if (u_arbiter.pop != 2'b00 && u_arbiter.nonempty == 2'b11) begin
                if (u_arbiter.pop[0] == last_popped_bid) begin
                    $display("ERROR cycle %0d: round robin served the same side twice", cycle);
                    errors++;
                end
            end
            if (u_arbiter.pop[0]) begin
                last_popped_bid <= 1'b1;
            end else if (u_arbiter.pop[1]) begin
                last_popped_bid <= 1'b0;
            end
        end
    end

    // RUN
    task automatic run_scenario(input int id, input int count, input int cancel, input int ready, input int ladder, input int engine);
        walks_per_side = count;
        cancel_percent = cancel;
        ready_mode = ready;
        ladder_mode = ladder;
        engine_percent = engine;
        side_done = 2'b00;
        scenario = id;
        wait (side_done == 2'b11);
        ready_mode = 0;
        repeat (60) @(posedge clk);
        if (g_agent[0].walks.size() != 0 || g_agent[1].walks.size() != 0) begin
            $display("ERROR scenario %0d: %0d bid and %0d offer walks not delivered", id, g_agent[0].walks.size(), g_agent[1].walks.size());
            errors++;
            g_agent[0].walks.delete();
            g_agent[1].walks.delete();
        end
        $display("scenario %0d done at cycle %0d, %0d errors", id, cycle, errors);
    endtask

    initial begin
        stall_cycles[0] = 0;
        stall_cycles[1] = 0;
        for (int s = 0; s < 2; s++) begin
            cancels[s] = 0;
            partial_walks[s] = 0;
            records_checked[s] = 0;
            empty_records[s] = 0;
            overflow_records[s] = 0;
            compare_cases[s] = 0;
            cancels_upper_next[s] = 0;
        end
        last_popped_bid = 1'b0;
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        // no control output is unknown after reset (seen only in a four-state simulator)
        if ($isunknown({walk_take, walk_active, walk_stall, rd_req, rec_valid, credit_return, imp_valid, imp_data})) begin
            $display("ERROR control output unknown after reset");
            errors++;
        end
        repeat (3) @(posedge clk);
        // one advance a step, both sides walking, output always ready
        run_scenario(0, 60, 0, 0, 1, 50);
        if (stall_cycles[0] != 0 || stall_cycles[1] != 0) begin
            $display("ERROR credit stalls with imp_ready high: %0d bid, %0d offer cycles", stall_cycles[0], stall_cycles[1]);
            errors++;
        end
        // random ladders and strategies
        run_scenario(1, 200, 0, 0, 0, 30);
        // small quantities: ties and several advances a step
        run_scenario(2, 200, 0, 1, 2, 30);
        // cancels at random points of the walk
        run_scenario(3, 250, 50, 1, 0, 30);
        run_scenario(4, 150, 50, 0, 2, 60);
        // output stalls of 1 to 20 cycles
        run_scenario(5, 200, 0, 2, 0, 30);
        run_scenario(6, 200, 20, 2, 2, 30);
        // prices at the top of the range, tick 128: offers overflow
        run_scenario(7, 60, 0, 1, 3, 30);
        // one leg advances every step, up to and past level 14
        run_scenario(11, 60, 0, 0, 4, 30);
        // engine idle and output always ready, for the load latency
        shortest_latency = 1000;
        longest_latency = 0;
        run_scenario(8, 60, 0, 0, 0, 0);
        $display("walker_tb: walk_take to the first record on the walker output, walks of two or more records in scenario 8: %0d to %0d cycles", shortest_latency, longest_latency);
        // one side alone, engine idle: the latency without contention
        shortest_latency = 1000;
        longest_latency = 0;
        side_enabled = 2'b01;
        run_scenario(9, 60, 0, 0, 0, 0);
        side_enabled = 2'b10;
        run_scenario(10, 60, 0, 0, 0, 0);
        side_enabled = 2'b11;
        $display("walker_tb: walk_take to the first record on the walker output without contention, scenarios 9 and 10: %0d to %0d cycles", shortest_latency, longest_latency);
        $display("walker_tb: walk_take to the empty record, scenarios 9 and 10: %0d to %0d cycles", shortest_empty_latency, longest_empty_latency);
        $display("walker_tb: records checked bid %0d offer %0d, empty records %0d %0d, offer overflows %0d, cancels %0d %0d (partial walks %0d %0d), stall cycles %0d %0d",
                 records_checked[0], records_checked[1], empty_records[0], empty_records[1], overflow_records[1], cancels[0], cancels[1], partial_walks[0], partial_walks[1], stall_cycles[0], stall_cycles[1]);
        $display("walker_tb: one-advance walks %0d, longest interval between their records %0d cycles; 6-cycle intervals seen %0d", one_advance_walks, longest_one_advance_interval, same_bank_holds);
        // take, binding, four reads and capture, then the six cycles from stage 1 to the record
        if (longest_latency > TAKE_TO_RECORD) begin
            $display("ERROR walk_take to the first record took %0d cycles without contention, more than %0d", longest_latency, TAKE_TO_RECORD);
            errors++;
        end
        // Directed cases, after the latency figures of scenarios 9 and 10.
        // every ordered pair of slots, one bit pair of the minimum's comparators deciding
        run_scenario(12, 0, 0, 0, 5, 30);
        // a 20-leg walk cancelled 0 to 23 cycles after its take
        run_scenario(13, 0, 0, 0, 6, 60);
        $display("walker_tb: comparator cases bid %0d offer %0d, early cancels with every upper slot waiting for level 1 bid %0d offer %0d",
                 compare_cases[0], compare_cases[1], cancels_upper_next[0], cancels_upper_next[1]);
        if (compare_cases[0] != 760 || compare_cases[1] != 760 || cancels_upper_next[0] == 0 || cancels_upper_next[1] == 0) begin
            $display("ERROR a directed case was not completed");
            errors++;
        end
        if (overflow_records[1] == 0 || one_advance_walks == 0 || stall_cycles[0] == 0 || stall_cycles[1] == 0 || cancels[0] == 0 || partial_walks[0] == 0 || empty_records[0] == 0 || empty_records[1] == 0) begin
            $display("ERROR a case was not exercised");
            errors++;
        end
        if (errors != 0) begin
            $error("walker_tb FAILED with %0d errors", errors);
            $fatal(1);
        end
        $display("walker_tb PASSED");
        $finish;
    end

    initial begin
        #4000000;
        $error("walker_tb watchdog: no finish");
        $fatal(1);
    end

endmodule
