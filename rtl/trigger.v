// Dirty strategies, walk selection, cancel and update hold for both sides.
module trigger (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // DEFINITIONS
    input  wire [359:0] def_table,
    input  wire         def_update,
    input  wire [4:0]   def_index,

    // BANK STATUS
    input  wire [9:0]   bank_busy,
    input  wire [19:0]  bank_busy_row,
    input  wire [9:0]   bank_busy_side,
    input  wire [9:0]   bank_done,
    input  wire [19:0]  bank_done_row,
    input  wire [9:0]   bank_done_side,
    input  wire         clear_active,
    output wire [79:0]  hold_mask,

    // BID WALKER
    output wire         bid_walk_valid,
    output wire [4:0]   bid_walk_strategy,
    output wire         bid_walk_enable,
    output wire [5:0]   bid_walk_first_leg,
    output wire [4:0]   bid_walk_leg_count,
    output wire [2:0]   bid_walk_tick_log2,
    output wire         bid_walk_cancel,
    input  wire         bid_walk_take,
    input  wire         bid_walk_active,
    input  wire         bid_walk_stall,

    // OFFER WALKER
    output wire         offer_walk_valid,
    output wire [4:0]   offer_walk_strategy,
    output wire         offer_walk_enable,
    output wire [5:0]   offer_walk_first_leg,
    output wire [4:0]   offer_walk_leg_count,
    output wire [2:0]   offer_walk_tick_log2,
    output wire         offer_walk_cancel,
    input  wire         offer_walk_take,
    input  wire         offer_walk_active,
    input  wire         offer_walk_stall
);

    // Contracts first_leg to first_leg + leg_count - 1
    function [39:0] range_mask;
        input [5:0] first_leg;
        input [4:0] leg_count;
        reg [39:0] legs;
        begin
            legs = ~({40{1'b1}} << leg_count);
            range_mask = legs << first_leg;
        end
    endfunction

    // Strategies after the given one in index order
    function [23:0] above;
        input [23:0] one_hot;
        integer strategy;
        reg seen;
        begin
            seen = 1'b0;
            for (strategy = 0; strategy < 24; strategy = strategy + 1) begin
                above[strategy] = seen;
                seen = seen | one_hot[strategy];
            end
        end
    endfunction

    // One step of the prefix OR: each bit gathers the three bits at the given distances below it
    function [47:0] prefix_step;
        input [47:0] prefix;
        input integer distance;
        begin
            prefix_step = prefix | (prefix << distance) | (prefix << (2 * distance)) | (prefix << (3 * distance));
        end
    endfunction

    function [4:0] encode;
        input [23:0] one_hot;
        integer strategy;
        begin
            encode = 5'd0;
            for (strategy = 0; strategy < 24; strategy = strategy + 1) begin
                if (one_hot[strategy]) begin
                    encode = encode | strategy[4:0];
                end
            end
        end
    endfunction

    // One definition out of the table by a one-hot strategy, zero for none
    function [14:0] pick_entry;
        input [359:0] table_bits;
        input [23:0]  one_hot;
        integer strategy;
        begin
            pick_entry = 15'd0;
            for (strategy = 0; strategy < 24; strategy = strategy + 1) begin
                pick_entry = pick_entry | (table_bits[15 * strategy +: 15] & {15{one_hot[strategy]}});
            end
        end
    endfunction

    // DEFINITION UPDATES
    // The leg mask of an updated definition is rewritten one cycle after
    // def_update, and the strategy is not offered in those two cycles.
    reg  [23:0] pending_one_hot;
    wire [23:0] update_one_hot;
    wire [23:0] excluded;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] pending_entry;     // tick_log2 unused
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] pending_legs;

    genvar strategy;
    generate
        for (strategy = 0; strategy < 24; strategy = strategy + 1) begin : g_update
            assign update_one_hot[strategy] = def_update & (def_index == strategy);
        end
    endgenerate

    assign excluded      = update_one_hot | pending_one_hot;
    assign pending_entry = pick_entry(def_table, pending_one_hot);
    assign pending_legs  = {pending_entry[14], pending_entry[10:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_one_hot <= 24'd0;
        end else begin
            pending_one_hot <= update_one_hot;
        end
    end

    // LEG MASKS
    // Bit c of a mask is set when the enabled definition has a leg on contract c. A mask changes only
    // in reset and in the cycle after its definition is written, so each has a clock gate of its own,
    // open in those cycles alone.
    wire [39:0] pending_mask;
    wire [39:0] leg_mask [0:23];

    assign pending_mask = range_mask(pending_legs[5:0], pending_legs[10:6]) & {40{pending_legs[11]}};

    generate
        for (strategy = 0; strategy < 24; strategy = strategy + 1) begin : g_leg_mask
            reg  [39:0] mask;
            wire        mask_enable;
            wire        mask_clock;

            assign mask_enable = ~rst_n | pending_one_hot[strategy];

            clock_gate u_gate (
                .clk     (clk),
                .enable  (mask_enable),
                .scan_en (scan_en),
                .gclk    (mask_clock)
            );

            always @(posedge mask_clock) begin
                if (!rst_n) begin
                    mask <= 40'd0;
                end else begin
                    mask <= pending_mask;
                end
            end

            assign leg_mask[strategy] = mask;
        end
    endgenerate

    // LADDERS BY CONTRACT
    // Bit row * 10 + bank of a side's vector is set when that bank shows the ladder of contract
    // row * 10 + bank busy or done. The row and side are decoded once here, so the bank status
    // reaches each strategy through a single AND-OR with its leg mask.
    wire [39:0] busy_contract [0:1];
    wire [39:0] done_contract [0:1];

    genvar contract_row;
    genvar contract_bank;
    generate
        for (contract_row = 0; contract_row < 4; contract_row = contract_row + 1) begin : g_contract_row
            for (contract_bank = 0; contract_bank < 10; contract_bank = contract_bank + 1) begin : g_contract_bank
                wire busy_here;
                wire done_here;

                assign busy_here = bank_busy[contract_bank] & (bank_busy_row[2 * contract_bank +: 2] == contract_row);
                assign done_here = bank_done[contract_bank] & (bank_done_row[2 * contract_bank +: 2] == contract_row);

                assign busy_contract[0][10 * contract_row + contract_bank] = busy_here & ~bank_busy_side[contract_bank];
                assign busy_contract[1][10 * contract_row + contract_bank] = busy_here & bank_busy_side[contract_bank];
                assign done_contract[0][10 * contract_row + contract_bank] = done_here & ~bank_done_side[contract_bank];
                assign done_contract[1][10 * contract_row + contract_bank] = done_here & bank_done_side[contract_bank];
            end
        end
    endgenerate

    // SIDES
    wire [1:0]  walk_take;
    wire [1:0]  walk_active;
    wire [1:0]  walk_stall;
    wire [1:0]  walk_valid;
    wire [9:0]  walk_strategy;
    wire [1:0]  walk_cancel;
    wire [29:0] offered_entry;

    assign walk_take   = {offer_walk_take, bid_walk_take};
    assign walk_active = {offer_walk_active, bid_walk_active};
    assign walk_stall  = {offer_walk_stall, bid_walk_stall};

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side

            reg  [23:0] offered;
            reg         offer_valid;
            wire [4:0]  offer_strategy;
            reg         cancel;
            reg  [39:0] hold;

            // LEGS ON BUSY OR FINISHED LADDERS
            wire [23:0] busy_hit;
            wire [23:0] done_hit;
            genvar index;
            for (index = 0; index < 24; index = index + 1) begin : g_hit
                assign busy_hit[index] = |(leg_mask[index] & busy_contract[side]);
                assign done_hit[index] = |(leg_mask[index] & done_contract[side]);
            end

            // DIRTY
            // A strategy marked by an update that finishes in this cycle is a
            // candidate at once, which saves a cycle of update-to-walk latency.
            reg  [23:0] dirty;
            wire [23:0] taken;
            wire [23:0] wanted;

            assign wanted = dirty | done_hit;

            assign taken = walk_take[side] ? offered : 24'd0;

            always @(posedge clk) begin
                if (!rst_n) begin
                    dirty <= {24{1'b1}};
                end else begin
                    dirty <= (dirty & ~taken) | done_hit | update_one_hot;
                end
            end

            // WALK TRACKING
            // The cancel follows the busy level, so it repeats while a leg stays busy;
            // in a take cycle the current walk is the offered strategy.
            reg  [23:0] current_register;
            reg         walking_last;
            reg         cancelled;
            wire        walking;
            wire [23:0] current;
            wire        cancel_next;
            wire        cancel_busy;
            wire        walk_end;

            assign walking     = walk_take[side] | walk_active[side];
            assign current     = walk_take[side] ? offered : current_register;
            assign cancel_busy = walking & |(current & busy_hit);
            assign cancel_next = walking & |(current & (busy_hit | update_one_hot));
            assign walk_end    = walking_last & ~walking;

            always @(posedge clk) begin
                if (walk_take[side]) begin
                    current_register <= offered;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    walking_last <= 1'b0;
                    cancelled    <= 1'b0;
                    cancel       <= 1'b0;
                end else begin
                    walking_last <= walking;
                    cancelled    <= walk_take[side] ? cancel_next : (cancelled | cancel_next);
                    cancel       <= cancel_next;
                end
            end

            // PROTECTION
            // The first strategy skipped for a busy leg, or cancelled by a ladder
            // update, holds updates to its ladders until its walk completes.
            reg  [23:0] protected_strategy;
            reg         protected_valid;
            wire        looking;
            wire [23:0] skipped;
            wire [23:0] skipped_first;
            wire [23:0] eligible_first;
            wire        protect_clear;
            wire        protect_set;
            reg  [23:0] round_robin;

            assign looking = ~walking & ~clear_active;
            assign skipped = wanted & busy_hit & ~excluded;

            assign protect_clear = protected_valid
                                 & (walk_stall[side]
                                  | (|(protected_strategy & update_one_hot))
                                  | (walk_end & ~cancelled & (current_register == protected_strategy)));

            assign protect_set = ~protected_valid & ~walk_stall[side] & (cancel_busy | (looking & |skipped));

            always @(posedge clk) begin
                if (!rst_n) begin
                    protected_valid <= 1'b0;
                end else if (protect_clear) begin
                    protected_valid <= 1'b0;
                end else if (protect_set) begin
                    protected_valid <= 1'b1;
                end
            end

            // The strategy is read only while protected_valid is high, so it follows its candidate
            // until then. A walking side can only protect its current walk, and an idle one its first
            // skipped strategy, which keeps the late busy reductions out of this register's load.
            always @(posedge clk) begin
                if (!protected_valid) begin
                    protected_strategy <= walking ? current : skipped_first;
                end
            end

            // HOLD MASK
            /* verilator lint_off UNUSEDSIGNAL */
            wire [14:0] protected_entry;   // tick_log2 unused
            /* verilator lint_on UNUSEDSIGNAL */
            wire [11:0] protected_legs;

            assign protected_entry = pick_entry(def_table, protected_strategy);
            assign protected_legs  = {protected_entry[14], protected_entry[10:0]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    hold <= 40'd0;
                end else if (protected_valid) begin
                    hold <= range_mask(protected_legs[5:0], protected_legs[10:6]) & {40{protected_legs[11]}};
                end else begin
                    hold <= 40'd0;
                end
            end

            // SELECTION
            // Round robin after the last strategy taken; the protected one first.
            wire [23:0] eligible;
            wire [23:0] chosen;
            wire        protected_ready;

            assign eligible        = wanted & ~busy_hit & ~excluded;
            assign protected_ready = protected_valid & |(protected_strategy & eligible);
            assign chosen          = protected_ready ? protected_strategy : eligible_first;

            always @(posedge clk) begin
                if (!rst_n) begin
                    round_robin <= {24{1'b1}};
                end else if (walk_take[side]) begin
                    round_robin <= above(offered);
                end
            end

            // ROUND-ROBIN PRIORITY
            // The first eligible and the first skipped strategy from the round-robin start, wrapping
            // to strategy 0. Each request is doubled, the copy below masked to the strategies after
            // the last one taken, and the lowest set bit wins. The prefix levels are kept wires, so
            // that synthesis builds three levels of four-input ORs on this late path, not a chain.
            wire [47:0] request [0:1];
            wire [23:0] first [0:1];

            genvar search;
            for (search = 0; search < 2; search = search + 1) begin : g_priority
                (* keep *)
                wire [47:0] ahead_one;
                (* keep *)
                wire [47:0] ahead_two;
                wire [47:0] ahead;
                wire [47:0] lowest;

                assign ahead_one = prefix_step(request[search] << 1, 1);
                assign ahead_two = prefix_step(ahead_one, 4);
                assign ahead     = prefix_step(ahead_two, 16);
                assign lowest    = request[search] & ~ahead;

                assign first[search] = lowest[23:0] | lowest[47:24];
            end

            assign request[0]     = {eligible, eligible & round_robin};
            assign request[1]     = {skipped, skipped & round_robin};
            assign eligible_first = first[0];
            assign skipped_first  = first[1];

            // OFFER
            // No offer in a cancel cycle, so a take never meets a cancel of the walk before it
            always @(posedge clk) begin
                if (!rst_n) begin
                    offer_valid <= 1'b0;
                end else begin
                    offer_valid <= looking & (|eligible) & ~cancel_next;
                end
            end

            // The offer is kept one-hot, and its index and definition are decoded after the register.
            // It is read only while offer_valid is high, which needs a looking side in the cycle
            // before, so it loads in every cycle and needs no reset.
            always @(posedge clk) begin
                offered <= chosen;
            end

            assign offer_strategy = encode(offered);

            assign offered_entry[15 * side +: 15] = pick_entry(def_table, offered);
            assign walk_valid[side]              = offer_valid;
            assign walk_strategy[5 * side +: 5]  = offer_strategy;
            assign walk_cancel[side]             = cancel;
            assign hold_mask[40 * side +: 40]    = hold;
        end
    endgenerate

    // WALKER PORTS
    assign bid_walk_valid       = walk_valid[0];
    assign bid_walk_strategy    = walk_strategy[4:0];
    assign bid_walk_enable      = offered_entry[14];
    assign bid_walk_tick_log2   = offered_entry[13:11];
    assign bid_walk_leg_count   = offered_entry[10:6];
    assign bid_walk_first_leg   = offered_entry[5:0];
    assign bid_walk_cancel      = walk_cancel[0];

    assign offer_walk_valid     = walk_valid[1];
    assign offer_walk_strategy  = walk_strategy[9:5];
    assign offer_walk_enable    = offered_entry[29];
    assign offer_walk_tick_log2 = offered_entry[28:26];
    assign offer_walk_leg_count = offered_entry[25:21];
    assign offer_walk_first_leg = offered_entry[20:15];
    assign offer_walk_cancel    = walk_cancel[1];

endmodule
