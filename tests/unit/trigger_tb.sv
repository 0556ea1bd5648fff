// Unit test of the trigger: selection, skip, cancel, protection and hold.
module trigger_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    // DUT PORTS
    logic [359:0] def_table = '0;
    logic         def_update = 1'b0;
    logic [4:0]   def_index = '0;
    logic [9:0]   bank_busy = '0;
    logic [19:0]  bank_busy_row = '0;
    logic [9:0]   bank_busy_side = '0;
    logic [9:0]   bank_done = '0;
    logic [19:0]  bank_done_row = '0;
    logic [9:0]   bank_done_side = '0;
    logic         clear_active = 1'b1;
    wire  [79:0]  hold_mask;
    wire  [1:0]   walk_valid;
    wire  [4:0]   walk_strategy [2];
    wire  [1:0]   walk_enable;
    wire  [5:0]   walk_first_leg [2];
    wire  [4:0]   walk_leg_count [2];
    wire  [2:0]   walk_tick_log2 [2];
    wire  [1:0]   walk_cancel;
    logic [1:0]   walk_take = '0;
    logic [1:0]   walk_active = '0;
    logic [1:0]   walk_stall = '0;

    trigger dut (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .def_table(def_table), .def_update(def_update), .def_index(def_index),
        .bank_busy(bank_busy), .bank_busy_row(bank_busy_row), .bank_busy_side(bank_busy_side),
        .bank_done(bank_done), .bank_done_row(bank_done_row), .bank_done_side(bank_done_side),
        .clear_active(clear_active), .hold_mask(hold_mask),
        .bid_walk_valid(walk_valid[0]), .bid_walk_strategy(walk_strategy[0]), .bid_walk_enable(walk_enable[0]),
        .bid_walk_first_leg(walk_first_leg[0]), .bid_walk_leg_count(walk_leg_count[0]),
        .bid_walk_tick_log2(walk_tick_log2[0]), .bid_walk_cancel(walk_cancel[0]),
        .bid_walk_take(walk_take[0]), .bid_walk_active(walk_active[0]), .bid_walk_stall(walk_stall[0]),
        .offer_walk_valid(walk_valid[1]), .offer_walk_strategy(walk_strategy[1]), .offer_walk_enable(walk_enable[1]),
        .offer_walk_first_leg(walk_first_leg[1]), .offer_walk_leg_count(walk_leg_count[1]),
        .offer_walk_tick_log2(walk_tick_log2[1]), .offer_walk_cancel(walk_cancel[1]),
        .offer_walk_take(walk_take[1]), .offer_walk_active(walk_active[1]), .offer_walk_stall(walk_stall[1])
    );

    int errors = 0;
    int cycle = 0;

    // REFERENCE MODEL STATE
    bit  m_dirty [2][24];
    bit  m_mask [24][40];
    bit  m_pending;
    int  m_pending_index;
    bit  m_prot_valid [2];
    int  m_prot [2];
    int  m_last [2];
    bit  m_offer_valid [2];
    int  m_offer [2];
    int  m_current [2];
    bit  m_cancelled [2];
    bit  m_walking_last [2];
    bit  m_cancel [2];
    bit  m_hold [80];

    // statistics
    int takes = 0;
    int cancels = 0;
    int cancels_busy = 0;
    int cancels_def = 0;
    int protections = 0;
    int protected_takes = 0;
    int skips = 0;
    int stalls_released = 0;

    // strategies that still owe a walk: cycle of the event, or -1
    int need [2][24];

    function automatic bit def_enable(int i);
        return def_table[15 * i + 14];
    endfunction
    function automatic int def_first(int i);
        return def_table[15 * i +: 6];
    endfunction
    function automatic int def_count(int i);
        return def_table[15 * i + 6 +: 5];
    endfunction

    function automatic bit ladder_busy(int side, int c);
        int b = c % 10;
        return bank_busy[b] && bank_busy_row[2 * b +: 2] == c / 10 && bank_busy_side[b] == side;
    endfunction
    function automatic bit ladder_done(int side, int c);
        int b = c % 10;
        return bank_done[b] && bank_done_row[2 * b +: 2] == c / 10 && bank_done_side[b] == side;
    endfunction
    function automatic bit leg_busy(int side, int i);
        for (int c = 0; c < 40; c++) if (m_mask[i][c] && ladder_busy(side, c)) return 1;
        return 0;
    endfunction
    function automatic bit leg_done(int side, int i);
        for (int c = 0; c < 40; c++) if (m_mask[i][c] && ladder_done(side, c)) return 1;
        return 0;
    endfunction

    task automatic model_reset();
        for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < 24; i++) begin
                m_dirty[s][i] = 1;
                need[s][i] = 0;
            end
            m_prot_valid[s] = 0;
            m_last[s] = -1;
            m_offer_valid[s] = 0;
            m_offer[s] = 0;
            m_current[s] = 0;
            m_cancelled[s] = 0;
            m_walking_last[s] = 0;
            m_cancel[s] = 0;
        end
        for (int i = 0; i < 24; i++) for (int c = 0; c < 40; c++) m_mask[i][c] = 0;
        for (int k = 0; k < 80; k++) m_hold[k] = 0;
        m_pending = 0;
    endtask

    // One cycle of the model from this cycle's inputs; results are the registers of the next cycle
    task automatic model_step();
        bit n_dirty [2][24];
        bit n_offer_valid [2];
        int n_offer [2];
        bit n_cancel [2];
        bit n_hold [80];
        bit n_prot_valid [2];
        int n_prot [2];

        for (int s = 0; s < 2; s++) begin
            bit walking = walk_take[s] || walk_active[s];
            int cur = walk_take[s] ? m_offer[s] : m_current[s];
            bit excluded [24];
            bit eligible [24];
            bit skipped [24];
            bit any_eligible = 0;
            bit any_skipped = 0;
            int chosen = -1;
            int first_skipped = -1;
            bit looking = !walking && !clear_active;
            bit walk_end = m_walking_last[s] && !walking;
            bit clear_prot;

            for (int i = 0; i < 24; i++) begin
                excluded[i] = (def_update && def_index == i) || (m_pending && m_pending_index == i);
                eligible[i] = (m_dirty[s][i] || leg_done(s, i)) && !leg_busy(s, i) && !excluded[i];
                skipped[i] = (m_dirty[s][i] || leg_done(s, i)) && leg_busy(s, i) && !excluded[i];
                any_eligible |= eligible[i];
                any_skipped |= skipped[i];
            end

            n_cancel[s] = walking && (leg_busy(s, cur) || (def_update && def_index == cur));

            // round robin after the last taken
            for (int k = 1; k <= 24; k++) begin
                int j = (m_last[s] + k + 24) % 24;
                if (chosen < 0 && eligible[j]) chosen = j;
                if (first_skipped < 0 && skipped[j]) first_skipped = j;
            end
            if (m_prot_valid[s] && eligible[m_prot[s]]) chosen = m_prot[s];

            n_offer_valid[s] = looking && any_eligible && !n_cancel[s];
            n_offer[s] = looking ? (chosen < 0 ? 0 : chosen) : m_offer[s];
            if (!looking) n_offer[s] = m_offer[s];

            // protection
            clear_prot = m_prot_valid[s] && (walk_stall[s] || (def_update && def_index == m_prot[s])
                         || (walk_end && !m_cancelled[s] && m_current[s] == m_prot[s]));
            n_prot_valid[s] = m_prot_valid[s];
            n_prot[s] = m_prot[s];
            if (clear_prot) begin
                n_prot_valid[s] = 0;
                if (walk_stall[s]) stalls_released++;
            end else if (!m_prot_valid[s] && !walk_stall[s] && ((walking && leg_busy(s, cur)) || (looking && any_skipped))) begin
                n_prot_valid[s] = 1;
                n_prot[s] = (walking && leg_busy(s, cur)) ? cur : first_skipped;
                protections++;
            end
            if (looking && any_skipped) skips++;

            // hold from the protection of this cycle
            for (int c = 0; c < 40; c++) begin
                n_hold[40 * s + c] = m_prot_valid[s] && def_enable(m_prot[s])
                                     && c >= def_first(m_prot[s]) && c < def_first(m_prot[s]) + def_count(m_prot[s]);
            end

            // dirty
            for (int i = 0; i < 24; i++) begin
                n_dirty[s][i] = (m_dirty[s][i] && !(walk_take[s] && m_offer[s] == i))
                                || leg_done(s, i) || (def_update && def_index == i);
            end

            // walk tracking
            if (walk_take[s]) begin
                m_cancelled[s] = n_cancel[s];
                m_current[s] = m_offer[s];
                m_last[s] = m_offer[s];
            end else begin
                m_cancelled[s] = m_cancelled[s] || n_cancel[s];
            end
            m_walking_last[s] = walking;
        end

        // masks follow def_update by one cycle
        if (m_pending) begin
            for (int c = 0; c < 40; c++) begin
                m_mask[m_pending_index][c] = def_enable(m_pending_index) && c >= def_first(m_pending_index)
                                             && c < def_first(m_pending_index) + def_count(m_pending_index);
            end
        end
        m_pending = def_update;
        m_pending_index = def_index;

        for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < 24; i++) m_dirty[s][i] = n_dirty[s][i];
            m_offer_valid[s] = n_offer_valid[s];
            m_offer[s] = n_offer[s];
            m_cancel[s] = n_cancel[s];
            m_prot_valid[s] = n_prot_valid[s];
            m_prot[s] = n_prot[s];
        end
        for (int k = 0; k < 80; k++) m_hold[k] = n_hold[k];
    endtask

    // Ladders busy in the previous cycle, for the offer rule checked apart from the model
    bit busy_before [2][40];

    task automatic remember_busy();
        for (int s = 0; s < 2; s++) for (int c = 0; c < 40; c++) busy_before[s][c] = ladder_busy(s, c);
    endtask

    // Compare the DUT's registers with the model's
    task automatic compare();
        if (errors > 50) $fatal(1, "FAIL trigger_tb: stopped after %0d errors", errors);
        for (int s = 0; s < 2; s++) begin
            if (walk_valid[s] !== m_offer_valid[s]) begin
                $display("ERROR: cycle %0d side %0d walk_valid %b, model %b", cycle, s, walk_valid[s], m_offer_valid[s]);
                errors++;
            end else if (walk_valid[s] && walk_strategy[s] != m_offer[s]) begin
                $display("ERROR: cycle %0d side %0d offer %0d, model %0d", cycle, s, walk_strategy[s], m_offer[s]);
                errors++;
            end
            if (walk_valid[s] && (walk_enable[s] != def_enable(walk_strategy[s])
                                  || walk_first_leg[s] != def_first(walk_strategy[s])
                                  || walk_leg_count[s] != def_count(walk_strategy[s])
                                  || walk_tick_log2[s] != def_table[15 * walk_strategy[s] + 11 +: 3])) begin
                $display("ERROR: cycle %0d side %0d offered fields differ from the definition", cycle, s);
                errors++;
            end
            if (walk_valid[s] && def_enable(walk_strategy[s])) begin
                for (int c = def_first(walk_strategy[s]); c < def_first(walk_strategy[s]) + def_count(walk_strategy[s]); c++) begin
                    if (c < 40 && busy_before[s][c]) begin
                        $display("ERROR: cycle %0d side %0d offers strategy %0d with contract %0d busy", cycle, s,
                                 walk_strategy[s], c);
                        errors++;
                    end
                end
            end
            if (walk_cancel[s] !== m_cancel[s]) begin
                $display("ERROR: cycle %0d side %0d walk_cancel %b, model %b", cycle, s, walk_cancel[s], m_cancel[s]);
                errors++;
            end
        end
        for (int k = 0; k < 80; k++) begin
            if (hold_mask[k] !== m_hold[k]) begin
                $display("ERROR: cycle %0d hold_mask[%0d] %b, model %b", cycle, k, hold_mask[k], m_hold[k]);
                errors++;
                break;
            end
        end
    endtask

    // STIMULUS
    bit  random_banks = 0;
    bit  random_defs = 0;
    bit  random_stall = 0;
    int  take_rate = 70;
    int  bank_state [10];    // 0 idle, 1 busy, 2 done
    int  bank_left [10];
    int  walker_left [2];
    bit  walker_busy [2];
    int  walk_order [2][$];
    bit  record_order = 0;

    task automatic drive_inputs();
        // banks
        bank_done = '0;
        for (int b = 0; b < 10; b++) begin
            case (bank_state[b])
                0: begin
                    // row and side mean nothing while the bank is not busy
                    bank_busy[b] = 0;
                    bank_busy_row[2 * b +: 2] = $urandom_range(3);
                    bank_busy_side[b] = $urandom_range(1);
                    if (random_banks && $urandom_range(99) < 8) begin
                        int row = $urandom_range(3);
                        int side = $urandom_range(1);
                        if (!hold_mask[side * 40 + row * 10 + b]) begin
                            bank_state[b] = 1;
                            bank_left[b] = $urandom_range(1, 12);
                            bank_busy[b] = 1;
                            bank_busy_row[2 * b +: 2] = row;
                            bank_busy_side[b] = side;
                        end
                    end
                end
                1: begin
                    bank_left[b]--;
                    if (bank_left[b] == 0) begin
                        bank_state[b] = 0;
                        bank_busy[b] = 0;
                        bank_done[b] = 1;
                        bank_done_row[2 * b +: 2] = bank_busy_row[2 * b +: 2];
                        bank_done_side[b] = bank_busy_side[b];
                        bank_busy_row[2 * b +: 2] = $urandom_range(3);
                        bank_busy_side[b] = $urandom_range(1);
                    end
                end
                default: bank_state[b] = 0;
            endcase
        end

        // definitions, written with def_update as the crossing does
        def_update = 0;
        if (random_defs && $urandom_range(999) < 15) begin
            int i = $urandom_range(23);
            int count = $urandom_range(4, 20);
            int first = $urandom_range(0, 40 - count);
            def_table[15 * i +: 15] = {1'($urandom_range(99) < 85), 3'($urandom_range(7)), 5'(count), 6'(first)};
            def_update = 1;
            def_index = i;
        end

        // walkers: take an offer, walk a while, stop on cancel
        for (int s = 0; s < 2; s++) begin
            walk_take[s] = 0;
            walk_stall[s] = 0;
            if (walker_busy[s]) begin
                walk_active[s] = 1;
                if (walk_cancel[s] || walker_left[s] == 0) begin
                    walker_busy[s] = 0;
                    walk_active[s] = 0;
                end else begin
                    walker_left[s]--;
                    walk_stall[s] = random_stall && $urandom_range(99) < 5;
                end
            end else begin
                walk_active[s] = 0;
                if (walk_valid[s] && $urandom_range(99) < take_rate) begin
                    walk_take[s] = 1;
                    walker_busy[s] = 1;
                    walker_left[s] = $urandom_range(0, 40);
                    takes++;
                    if (record_order) walk_order[s].push_back(walk_strategy[s]);
                    if (need[s][walk_strategy[s]] >= 0 && need[s][walk_strategy[s]] < cycle) need[s][walk_strategy[s]] = -1;
                end
            end
        end
    endtask

    task automatic track_needs();
        for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < 24; i++) begin
                if ((leg_done(s, i) || (def_update && def_index == i)) && need[s][i] < 0) need[s][i] = cycle;
            end
            if (walk_cancel[s]) cancels++;
        end
    endtask

    always begin
        @(negedge clk);
        if (!rst_n) begin
            model_reset();
        end else begin
            compare();
            drive_inputs();
            #1;
            track_needs();
            model_step();
            remember_busy();
        end
        cycle++;
    end

    // SEQUENCE
    initial begin
        for (int b = 0; b < 10; b++) bank_state[b] = 0;
        walker_busy[0] = 0;
        walker_busy[1] = 0;
        // definitions before the reset ends are the shadow's reset state: all disabled
        wait_cycles(4);
        @(negedge clk);
        rst_n = 1;

        // nothing is offered during the clear
        repeat (20) begin
            @(negedge clk);
            #2;
            if (walk_valid != 2'b00) begin
                $display("ERROR: offer during the clear");
                errors++;
            end
        end
        @(negedge clk);
        clear_active = 0;

        // after reset every strategy is dirty and taken once in index order
        record_order = 1;
        take_rate = 100;
        wait_cycles(24 * 45);
        record_order = 0;
        for (int s = 0; s < 2; s++) begin
            if (walk_order[s].size() != 24) begin
                $display("ERROR: side %0d took %0d walks after reset, expected 24", s, walk_order[s].size());
                errors++;
            end
            for (int k = 0; k < walk_order[s].size() && k < 24; k++) begin
                if (walk_order[s][k] != k) begin
                    $display("ERROR: side %0d walk %0d after reset was strategy %0d", s, k, walk_order[s][k]);
                    errors++;
                end
            end
        end

        // random traffic
        take_rate = 70;
        random_banks = 1;
        random_defs = 1;
        random_stall = 1;
        wait_cycles(50000);

        // quiet: every strategy that is owed a walk gets one
        @(negedge clk);
        random_banks = 0;
        random_defs = 0;
        random_stall = 0;
        wait_cycles(4000);
        for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < 24; i++) begin
                if (need[s][i] >= 0) begin
                    $display("ERROR: side %0d strategy %0d owed a walk since cycle %0d", s, i, need[s][i]);
                    errors++;
                end
            end
        end

        $display("takes %0d, cancel cycles %0d, skip cycles %0d, protections %0d, released by stall %0d",
                 takes, cancels, skips, protections, stalls_released);
        if (takes < 3000 || cancels < 100 || protections < 100 || stalls_released < 10) begin
            $display("ERROR: too little exercised");
            errors++;
        end
        if (errors == 0) begin
            $display("PASS trigger_tb");
            $finish;
        end else begin
            $fatal(1, "FAIL trigger_tb: %0d errors", errors);
        end
    end

    task automatic wait_cycles(int n);
        repeat (n) @(posedge clk);
    endtask

endmodule
