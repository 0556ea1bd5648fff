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

    // Lowest set bit
    function [23:0] lowest;
        input [23:0] request;
        integer strategy;
        reg seen;
        begin
            seen = 1'b0;
            for (strategy = 0; strategy < 24; strategy = strategy + 1) begin
                lowest[strategy] = request[strategy] & ~seen;
                seen = seen | request[strategy];
            end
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

    // One definition out of the table by its index
    function [14:0] select_entry;
        input [359:0] table_bits;
        input [4:0]   index;
        integer strategy;
        begin
            select_entry = table_bits[14:0];
            for (strategy = 1; strategy < 24; strategy = strategy + 1) begin
                if (index == strategy[4:0]) begin
                    select_entry = table_bits[15 * strategy +: 15];
                end
            end
        end
    endfunction

    // DEFINITION UPDATES
    // The leg mask of an updated definition is rewritten one cycle after
    // def_update, and the strategy is not offered in those two cycles.
    reg        pending_update;
    reg [4:0]  pending_index;
    wire [23:0] update_one_hot;
    wire [23:0] pending_one_hot;
    wire [23:0] excluded;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] pending_entry;     // tick_log2 unused
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] pending_legs;

    genvar strategy;
    generate
        for (strategy = 0; strategy < 24; strategy = strategy + 1) begin : g_update
            assign update_one_hot[strategy]  = def_update & (def_index == strategy);
            assign pending_one_hot[strategy] = pending_update & (pending_index == strategy);
        end
    endgenerate

    assign excluded      = update_one_hot | pending_one_hot;
    assign pending_entry = select_entry(def_table, pending_index);
    assign pending_legs  = {pending_entry[14], pending_entry[10:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_update <= 1'b0;
        end else begin
            pending_update <= def_update;
        end
    end

    always @(posedge clk) begin
        if (def_update) begin
            pending_index <= def_index;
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

    // BANK STATUS BY SIDE
    // Contract row * 10 + bank is at row bank_busy_row of that bank
    wire [9:0] busy_bank [0:1];
    wire [9:0] done_bank [0:1];

    assign busy_bank[0] = bank_busy & ~bank_busy_side;
    assign busy_bank[1] = bank_busy & bank_busy_side;
    assign done_bank[0] = bank_done & ~bank_done_side;
    assign done_bank[1] = bank_done & bank_done_side;

    // Strategy i has a leg on the ladder row of bank b that is busy or done
    wire [239:0] busy_cover;
    wire [239:0] done_cover;

    genvar cover_strategy;
    genvar cover_bank;
    generate
        for (cover_strategy = 0; cover_strategy < 24; cover_strategy = cover_strategy + 1) begin : g_cover
            for (cover_bank = 0; cover_bank < 10; cover_bank = cover_bank + 1) begin : g_bank
                wire [3:0] legs_in_bank;
                assign legs_in_bank = {leg_mask[cover_strategy][30 + cover_bank],
                                       leg_mask[cover_strategy][20 + cover_bank],
                                       leg_mask[cover_strategy][10 + cover_bank],
                                       leg_mask[cover_strategy][cover_bank]};
                assign busy_cover[10 * cover_strategy + cover_bank] = legs_in_bank[bank_busy_row[2 * cover_bank +: 2]];
                assign done_cover[10 * cover_strategy + cover_bank] = legs_in_bank[bank_done_row[2 * cover_bank +: 2]];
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
            reg  [4:0]  offer_strategy;
            reg         cancel;
            reg  [39:0] hold;

            // LEGS ON BUSY OR FINISHED LADDERS
            wire [23:0] busy_hit;
            wire [23:0] done_hit;
            genvar index;
            for (index = 0; index < 24; index = index + 1) begin : g_hit
                assign busy_hit[index] = |(busy_cover[10 * index +: 10] & busy_bank[side]);
                assign done_hit[index] = |(done_cover[10 * index +: 10] & done_bank[side]);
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
            wire        protect_clear;
            wire        protect_set;
            reg  [23:0] round_robin;

            assign looking = ~walking & ~clear_active;
            assign skipped = wanted & busy_hit & ~excluded;
            assign skipped_first = (|(skipped & round_robin)) ? lowest(skipped & round_robin) : lowest(skipped);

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

            reg [4:0] protected_index;

            always @(posedge clk) begin
                if (protect_set) begin
                    protected_strategy <= cancel_busy ? current : skipped_first;
                    protected_index    <= encode(cancel_busy ? current : skipped_first);
                end
            end

            // HOLD MASK
            /* verilator lint_off UNUSEDSIGNAL */
            wire [14:0] protected_entry;   // tick_log2 unused
            /* verilator lint_on UNUSEDSIGNAL */
            wire [11:0] protected_legs;

            assign protected_entry = select_entry(def_table, protected_index);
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
            wire [23:0] eligible_after;
            wire [23:0] chosen;
            wire        protected_ready;

            assign eligible        = wanted & ~busy_hit & ~excluded;
            assign eligible_after  = eligible & round_robin;
            assign protected_ready = protected_valid & |(protected_strategy & eligible);
            assign chosen = protected_ready ? protected_strategy
                          : ((|eligible_after) ? lowest(eligible_after) : lowest(eligible));

            always @(posedge clk) begin
                if (!rst_n) begin
                    round_robin <= {24{1'b1}};
                end else if (walk_take[side]) begin
                    round_robin <= above(offered);
                end
            end

            // OFFER
            // No offer in a cancel cycle, so a take never meets a cancel of the walk before it
            always @(posedge clk) begin
                if (!rst_n) begin
                    offer_valid <= 1'b0;
                end else begin
                    offer_valid <= looking & (|eligible) & ~cancel_next;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    offered        <= 24'd0;
                    offer_strategy <= 5'd0;
                end else if (looking) begin
                    offered        <= chosen;
                    offer_strategy <= encode(chosen);
                end
            end

            assign offered_entry[15 * side +: 15] = select_entry(def_table, offer_strategy);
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
