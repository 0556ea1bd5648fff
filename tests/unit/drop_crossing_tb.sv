// Unit bench of the drop notice from the core clock to the fabric clock at three core periods.
`timescale 1ns/100fs
module drop_crossing_tb;

    localparam real FABRIC_PERIOD = 2.5;
    localparam real TOLERANCE = 0.001;
    // The specified minimum pulses (160 core, 16 fabric cycles) keep the
    // distributed reset low for two edges more
    localparam integer CORE_RESET_EDGES = 162;
    localparam integer FABRIC_RESET_EDGES = 18;

    // CLOCKS
    // The core clock's low phase is stretched now and then, at quiet times, to move its phase
    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;
    real  core_period = 1.0;
    real  phase_delay = 0.0;

    always #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;

    always begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
        if (!clk_core && phase_delay > 0.0) begin
            #(phase_delay);
            phase_delay = 0.0;
        end
    end

    // DEVICE UNDER TEST
    logic core_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;
    logic drop = 1'b0;
    wire  drop_seen;

    drop_crossing dut (
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .drop         (drop),
        .clk_fabric   (clk_fabric),
        .fabric_rst_n (fabric_rst_n),
        .drop_seen    (drop_seen)
    );

    // FAILURE AND CHECK COUNTS
    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 40) $display("%t FAIL: %0s (core period %0.4f ns)", $realtime, what, core_period);
        end
    endtask

    // BOUNDS
    // From the end of the drop's core cycle to the fabric edge that takes drop_seen
    function automatic real bound_idle();
        return core_period + 3.0 * FABRIC_PERIOD;
    endfunction

    function automatic real bound_any();
        return 9.0 * FABRIC_PERIOD + 6.0 * core_period;
    endfunction

    // A notice raised for a drop reaches the flag no earlier than this
    function automatic real earliest_set();
        return core_period + 2.0 * FABRIC_PERIOD;
    endfunction

    // SET MONITOR
    bit  fabric_in_reset = 1'b1;
    real fabric_reset_begin = 0.0;
    real allow_until = -1.0;
    real allow_after = 0.0;
    real allow_before = 0.0;
    bit  seen_before = 1'b0;
    int  set_count = 0;
    real last_set = -1.0;
    real worst_idle = 0.0;
    real worst_any = 0.0;

    // DROP SOURCE
    // A core register like the sources' pulse registers, reset with the core
    localparam int DROPS_NONE = 0;
    localparam int DROPS_RANDOM = 1;
    localparam int DROPS_ALTERNATE = 2;

    int drop_mode = DROPS_NONE;
    int drop_percent = 0;
    bit drop_single = 1'b0;
    bit alternate_phase = 1'b0;

    typedef struct {
        real launched;
        real deadline;
        bit  idle;
        bit  through_reset;
    } drop_t;

    drop_t owed [$];           // drops not yet followed by a set they can have caused
    real   recent [$];         // every drop time of the last few bounds, for the cause of a set
    real   last_activity = 0.0;
    int    drop_count = 0;
    int    idle_drop_count = 0;
    int    lost_count = 0;

    // CORE RESET RECORD
    bit  core_in_reset = 1'b1;
    real core_reset_start [$];
    real last_core_reset_start = 0.0;

    always @(posedge clk_core) begin
        bit next;
        drop_t record;
        next = 1'b0;
        if (core_rst_n) begin
            case (drop_mode)
                DROPS_RANDOM: next = $urandom_range(0, 99) < drop_percent;
                DROPS_ALTERNATE: begin
                    next = alternate_phase;
                    alternate_phase = ~alternate_phase;
                end
                default: next = 1'b0;
            endcase
            if (drop_single) begin
                next = 1'b1;
                drop_single = 1'b0;
            end
        end
        drop <= next;

        // core reset start and end, as the registers see them
        if (!core_rst_n && !core_in_reset) begin
            core_in_reset = 1'b1;
            core_reset_start.push_back($realtime);
            last_core_reset_start = $realtime;
            // drops whose notice the fabric has not seen may be lost
            lost_count += owed.size();
            owed.delete();
        end else if (core_rst_n && core_in_reset) begin
            core_in_reset = 1'b0;
            last_activity = $realtime;
        end

        if (next) begin
            record.launched = $realtime;
            record.deadline = $realtime + bound_any();
            record.idle = $realtime - last_activity >= 2.0 * bound_any();
            record.through_reset = fabric_in_reset;
            owed.push_back(record);
            recent.push_back($realtime);
            last_activity = $realtime;
            drop_count++;
            if (record.idle) idle_drop_count++;
        end
    end

    // A set needs a drop that can have caused it, and no core reset between
    // them that withdrew the notice before the fabric could see it
    function automatic bit has_cause(input real set_time);
        foreach (recent[k]) begin
            if (recent[k] >= set_time - bound_any() - TOLERANCE && recent[k] <= set_time - earliest_set() + TOLERANCE) begin
                bit withdrawn;
                withdrawn = 1'b0;
                foreach (core_reset_start[r]) begin
                    if (core_reset_start[r] > recent[k] && core_reset_start[r] + 2.0 * FABRIC_PERIOD < set_time - TOLERANCE) withdrawn = 1'b1;
                end
                if (!withdrawn) return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic take_set(input real set_time);
        bit cause;
        drop_t kept [$];
        set_count++;
        last_set = set_time;
        cause = has_cause(set_time);
        // after a fabric reset, a notice held through it may set the flag
        if (!cause && set_time <= allow_until + TOLERANCE) begin
            foreach (recent[k]) begin
                if (recent[k] > allow_after && recent[k] < allow_before) cause = 1'b1;
            end
        end
        check(cause, "drop_seen without a drop that can have caused it");
        foreach (owed[k]) begin
            if (owed[k].launched <= set_time - earliest_set() + TOLERANCE) begin
                check(set_time <= owed[k].deadline + TOLERANCE, "drop reported later than the bound");
                if (owed[k].idle && !owed[k].through_reset) begin
                    check(set_time - owed[k].launched <= bound_idle() + TOLERANCE, "drop on an idle crossing reported later than Tc + 3Tf");
                    if (set_time - owed[k].launched > worst_idle) worst_idle = set_time - owed[k].launched;
                end
                if (!owed[k].through_reset && set_time - owed[k].launched > worst_any) worst_any = set_time - owed[k].launched;
            end else begin
                kept.push_back(owed[k]);
            end
        end
        owed = kept;
    endtask

    always @(posedge clk_fabric) begin
        // the flag's register takes drop_seen only at an edge out of reset
        if (fabric_rst_n) begin
            if (drop_seen) begin
                check(!seen_before, "drop_seen high for two fabric cycles in a row");
                take_set($realtime);
            end
            seen_before = drop_seen;
        end else begin
            seen_before = 1'b0;
        end

        // fabric reset start and end
        if (!fabric_rst_n && !fabric_in_reset) begin
            fabric_in_reset = 1'b1;
            fabric_reset_begin = $realtime;
            foreach (owed[k]) owed[k].through_reset = 1'b1;
        end else if (fabric_rst_n && fabric_in_reset) begin
            // this is the first edge at which the fabric runs again
            fabric_in_reset = 1'b0;
            foreach (owed[k]) begin
                if (owed[k].through_reset && owed[k].deadline < $realtime + bound_any()) owed[k].deadline = $realtime + bound_any();
            end
            allow_until = $realtime + bound_any();
            allow_after = fabric_reset_begin - bound_any();
            if (last_core_reset_start > allow_after) allow_after = last_core_reset_start;
            allow_before = $realtime;
            last_activity = $realtime;
        end

        // deadlines, waiting while the fabric is in reset
        if (!fabric_in_reset) begin
            drop_t kept [$];
            kept.delete();
            foreach (owed[k]) begin
                if ($realtime > owed[k].deadline + TOLERANCE && !owed[k].through_reset) begin
                    check(1'b0, "drop left unreported within the bound");
                end else if ($realtime > owed[k].deadline + TOLERANCE) begin
                    check(1'b0, "drop held through a fabric reset left unreported");
                end else begin
                    kept.push_back(owed[k]);
                end
            end
            owed = kept;
        end

        // forget what no later set can refer to
        while (recent.size() > 0 && recent[0] < $realtime - 4.0 * bound_any() && ($realtime > allow_until || recent[0] <= allow_after)) void'(recent.pop_front());
        while (core_reset_start.size() > 0 && core_reset_start[0] < $realtime - 4.0 * bound_any()) void'(core_reset_start.pop_front());
    end

    // RESET DRIVERS
    // Each drives the distributed reset low for a number of rising edges of
    // its own clock, changing it at falling edges
    task automatic core_reset(input int edges);
        @(negedge clk_core);
        core_rst_n = 1'b0;
        repeat (edges) @(posedge clk_core);
        @(negedge clk_core);
        core_rst_n = 1'b1;
    endtask

    task automatic fabric_reset(input int edges);
        @(negedge clk_fabric);
        fabric_rst_n = 1'b0;
        repeat (edges) @(posedge clk_fabric);
        @(negedge clk_fabric);
        fabric_rst_n = 1'b1;
    endtask

    // STIMULUS
    task automatic quiet(input real span);
        drop_mode = DROPS_NONE;
        #(span);
    endtask

    // Moves the core clock's phase against the fabric clock
    task automatic new_phase;
        @(posedge clk_core);
        phase_delay = $urandom_range(1, 9999) * core_period / 10000.0;
        @(posedge clk_core);
    endtask

    task automatic single_drop;
        @(negedge clk_core);
        drop_single = 1'b1;
        @(posedge clk_core);
    endtask

    // TESTS PER CORE PERIOD
    int  round;
    int  sets_mark;
    int  sets_before_reset;

    task automatic run_period(input real period);
        int period_checks;
        int period_drops;
        int period_sets;
        int period_lost;
        period_checks = checks;
        period_drops = drop_count;
        period_sets = set_count;
        period_lost = lost_count;
        worst_idle = 0.0;
        worst_any = 0.0;
        quiet(3.0 * bound_any());
        core_period = period;
        quiet(3.0 * bound_any());

        // single drops on an idle crossing, one set for each
        for (round = 0; round < 200; round++) begin
            new_phase();
            quiet(2.0 * bound_any() + $urandom_range(0, 1000) / 100.0);
            sets_mark = set_count;
            single_drop();
            quiet(2.0 * bound_any());
            check(set_count == sets_mark + 1, "an idle drop did not give exactly one set");
        end

        // drops at random rates
        for (round = 0; round < 20; round++) begin
            new_phase();
            quiet(2.0 * bound_any());
            drop_percent = $urandom_range(0, 3) == 0 ? 100 : $urandom_range(1, 60);
            drop_mode = DROPS_RANDOM;
            repeat ($urandom_range(50, 400)) @(posedge clk_core);
            quiet(2.0 * bound_any());
        end

        // a drop every second core cycle
        for (round = 0; round < 4; round++) begin
            new_phase();
            quiet(2.0 * bound_any());
            alternate_phase = $urandom_range(0, 1);
            drop_mode = DROPS_ALTERNATE;
            repeat (600) @(posedge clk_core);
            quiet(2.0 * bound_any());
        end

        // core reset alone at a random point of a handshake: never a set by itself
        for (round = 0; round < 60; round++) begin
            new_phase();
            quiet(2.0 * bound_any());
            if (round % 3 != 0) single_drop();
            if (round % 3 == 2) begin
                drop_percent = $urandom_range(5, 50);
                drop_mode = DROPS_RANDOM;
            end
            repeat ($urandom_range(0, int'(1.5 * bound_any() / core_period))) @(posedge clk_core);
            drop_mode = DROPS_NONE;
            sets_mark = set_count;
            core_reset(CORE_RESET_EDGES + $urandom_range(0, 40));
            if (round % 3 == 1) check(set_count - sets_mark <= 1, "one drop set the flag twice across a core reset");
            quiet(2.0 * bound_any());
            // the next drop is reported as usual
            single_drop();
            quiet(2.0 * bound_any());
        end

        // fabric reset alone at a random point of the handshake of one drop
        for (round = 0; round < 80; round++) begin
            new_phase();
            quiet(2.0 * bound_any());
            sets_mark = set_count;
            single_drop();
            repeat ($urandom_range(0, int'(bound_any() / FABRIC_PERIOD) + 2)) @(posedge clk_fabric);
            fork
                fabric_reset(FABRIC_RESET_EDGES + $urandom_range(0, 12));
                begin
                    // sets before the first reset edge
                    @(negedge clk_fabric);
                    @(posedge clk_fabric);
                    sets_before_reset = set_count - sets_mark;
                end
            join
            quiet(2.0 * bound_any());
            if (sets_before_reset == 1) begin
                // reported before the reset: not again, where two core edges fall in a fabric cycle
                if (core_period < FABRIC_PERIOD / 2.0) check(set_count == sets_mark + 1, "a drop reported before a fabric reset was reported again");
                else check(set_count - sets_mark <= 2, "a drop reported before a fabric reset was reported more than twice");
            end else begin
                check(sets_before_reset == 0, "more than one set before the fabric reset");
                check(set_count == sets_mark + 1, "a notice in flight at a fabric reset did not give one set after it");
            end
        end

        // fabric reset with drops at random
        for (round = 0; round < 40; round++) begin
            new_phase();
            quiet(2.0 * bound_any());
            drop_percent = $urandom_range(5, 100);
            drop_mode = DROPS_RANDOM;
            repeat ($urandom_range(0, 60)) @(posedge clk_core);
            fork
                fabric_reset(FABRIC_RESET_EDGES + $urandom_range(0, 12));
                begin
                    repeat ($urandom_range(0, 30)) @(posedge clk_core);
                    drop_mode = DROPS_NONE;
                end
            join
            drop_mode = DROPS_RANDOM;
            repeat ($urandom_range(0, 60)) @(posedge clk_core);
            quiet(2.0 * bound_any());
        end

        // both resets together, each for at least its minimum: no set after
        // them until a drop after the core reset
        for (round = 0; round < 60; round++) begin
            int offset;
            new_phase();
            quiet(2.0 * bound_any());
            drop_percent = $urandom_range(5, 100);
            drop_mode = DROPS_RANDOM;
            repeat ($urandom_range(1, 60)) @(posedge clk_core);
            offset = $urandom_range(0, 1600) - 800;
            fork
                begin
                    if (offset < 0) #(-offset / 100.0);
                    core_reset(CORE_RESET_EDGES + $urandom_range(0, 40));
                    drop_mode = DROPS_NONE;
                end
                begin
                    if (offset > 0) #(offset / 100.0);
                    fabric_reset(FABRIC_RESET_EDGES + $urandom_range(0, 12));
                    sets_mark = set_count;
                end
            join
            quiet(2.0 * bound_any());
            check(set_count == sets_mark, "a set after both resets without a new drop");
            single_drop();
            quiet(2.0 * bound_any());
            check(set_count == sets_mark + 1, "the first drop after both resets did not give one set");
        end

        // drops at random with resets of either kind at random
        for (round = 0; round < 60; round++) begin
            new_phase();
            quiet(2.0 * bound_any());
            drop_percent = $urandom_range(1, 100);
            drop_mode = $urandom_range(0, 3) == 0 ? DROPS_ALTERNATE : DROPS_RANDOM;
            repeat ($urandom_range(0, 100)) @(posedge clk_core);
            case ($urandom_range(0, 2))
                0: core_reset(CORE_RESET_EDGES + $urandom_range(0, 40));
                1: fabric_reset(FABRIC_RESET_EDGES + $urandom_range(0, 12));
                default: fork
                    core_reset(CORE_RESET_EDGES + $urandom_range(0, 40));
                    begin
                        #($urandom_range(0, 4000) / 100.0);
                        fabric_reset(FABRIC_RESET_EDGES + $urandom_range(0, 12));
                    end
                join
            endcase
            repeat ($urandom_range(0, 100)) @(posedge clk_core);
            quiet(2.0 * bound_any());
        end

        quiet(3.0 * bound_any());
        check(owed.size() == 0, "drops still unreported at the end of the period");
        $display("core period %0.4f ns: %0d drops, %0d sets, %0d pending at a core reset, %0d checks; set time on an idle crossing at most %0.3f ns (bound %0.3f), otherwise %0.3f ns (bound %0.3f)",
                 core_period, drop_count - period_drops, set_count - period_sets, lost_count - period_lost, checks - period_checks,
                 worst_idle, bound_idle(), worst_any, bound_any());
    endtask

    initial begin
        // power-up with both resets
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        repeat (FABRIC_RESET_EDGES) @(posedge clk_fabric);
        fork
            begin
                @(negedge clk_core);
                core_rst_n = 1'b1;
            end
            begin
                @(negedge clk_fabric);
                fabric_rst_n = 1'b1;
            end
        join

        run_period(0.625);
        run_period(1.0);
        run_period(1.2412);
        run_period(2.5);

        check(idle_drop_count >= 600, "too few drops on an idle crossing");
        check(set_count > 2000, "too few sets");
        $display("%0d drops, %0d on an idle crossing, %0d sets, %0d checks, %0d errors", drop_count, idle_drop_count, set_count, checks, errors);
        if (errors == 0) begin
            $display("PASS drop_crossing_tb");
            $finish;
        end else begin
            $fatal(1, "FAIL drop_crossing_tb: %0d errors", errors);
        end
    end

    // WATCHDOG
    initial begin
        #(20_000_000);
        $fatal(1, "FAIL drop_crossing_tb: watchdog");
    end

endmodule
