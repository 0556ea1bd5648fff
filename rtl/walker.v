// Walks the ladders of one strategy on one side and publishes its implied levels.
module walker #(
    parameter SIDE = 0,
    parameter LEG_SLOTS = 20,
    parameter OUT_DEPTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         walk_valid,
    input  wire [4:0]   walk_strategy,
    input  wire         walk_enable,
    input  wire [5:0]   walk_first_leg,
    input  wire [4:0]   walk_leg_count,
    input  wire [2:0]   walk_tick_log2,
    input  wire         walk_cancel,
    output wire         walk_take,
    output reg          walk_active,
    output reg          walk_stall,
    output wire [9:0]   bank_rd_req,
    output wire [19:0]  bank_rd_row,
    output wire [39:0]  bank_rd_level,
    output wire [9:0]   bank_rd_upper,
    input  wire [9:0]   bank_rd_grant,
    input  wire [639:0] bank_rd_data,
    input  wire [9:0]   bank_rd_valid,
    input  wire [9:0]   bank_rd_valid_upper,
    output reg          rec_valid,
    output reg  [75:0]  rec_data,
    input  wire         credit_return
);

    localparam [1:0] PHASE_FIRST = SIDE;
    localparam [1:0] PHASE_SECOND = (SIDE + 1) % 3;
    localparam [0:0] SIDE_BIT = SIDE;
    localparam [2:0] CREDIT_RESET = OUT_DEPTH;

    // PORT PHASE
    reg [1:0] phase;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else if (phase == 2'd2) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // DEFINITION OF THE WALK
    reg       loading;
    reg       loaded;
    reg [4:0] strategy;
    reg       enable;
    reg [4:0] leg_count;
    reg [2:0] tick_log2;
    reg [3:0] first_bank;
    reg [1:0] first_row;

    wire [1:0] take_row;
    wire [3:0] take_bank;

    assign walk_take = walk_valid & ~walk_active;
    assign take_row = (walk_first_leg >= 6'd30) ? 2'd3 : (walk_first_leg >= 6'd20) ? 2'd2 : (walk_first_leg >= 6'd10) ? 2'd1 : 2'd0;
    assign take_bank = walk_first_leg[3:0] - {take_row[0], 3'd0} - {1'b0, take_row, 1'b0};

    always @(posedge clk) begin
        if (walk_take) begin
            strategy <= walk_strategy;
            enable <= walk_enable;
            leg_count <= walk_leg_count;
            tick_log2 <= walk_tick_log2;
            first_bank <= take_bank;
            first_row <= take_row;
        end
    end

    // SLOTS
    wire                 stop;
    reg                  step_go;
    reg  [127:0]         group_step_minimum;
    wire [31:0]          step_minimum;
    reg  [LEG_SLOTS-1:0] step_match;
    wire [LEG_SLOTS-1:0] slot_load_active;
    wire [2*LEG_SLOTS-1:0] slot_load_row;
    wire [LEG_SLOTS-1:0] slot_grant;
    wire [LEG_SLOTS-1:0] slot_read_valid;
    wire [LEG_SLOTS-1:0] slot_active;
    wire [32*LEG_SLOTS-1:0] slot_price;
    wire [32*LEG_SLOTS-1:0] slot_remaining;
    wire [LEG_SLOTS-1:0] slot_ready;
    wire [LEG_SLOTS-1:0] slot_empty;
    wire [LEG_SLOTS-1:0] slot_exhaust;
    wire [LEG_SLOTS-1:0] slot_request;
    wire [LEG_SLOTS-1:0] slot_request_current;
    wire [2*LEG_SLOTS-1:0] slot_request_row;
    wire [4*LEG_SLOTS-1:0] slot_request_level;

    genvar k;
    generate
        for (k = 0; k < LEG_SLOTS; k = k + 1) begin : g_slot
            leg_slot u_slot (
                .clk                  (clk),
                .rst_n                (rst_n),
                .scan_en              (scan_en),
                .load                 (loading),
                .load_active          (slot_load_active[k]),
                .load_row             (slot_load_row[2*k +: 2]),
                .stop                 (stop),
                .port_grant           (slot_grant[k]),
                .read_valid           (slot_read_valid[k]),
                .read_data            (bank_rd_data[64*(k%10) +: 64]),
                .step_go              (step_go),
                .step_minimum         (group_step_minimum[32*group_of(k) +: 32]),
                .step_match           (step_match[k]),
                .active               (slot_active[k]),
                .current_price        (slot_price[32*k +: 32]),
                .remaining            (slot_remaining[32*k +: 32]),
                .ready                (slot_ready[k]),
                .empty                (slot_empty[k]),
                .exhaust              (slot_exhaust[k]),
                .request_next         (slot_request[k]),
                .request_current_next (slot_request_current[k]),
                .request_row_next     (slot_request_row[2*k +: 2]),
                .request_level_next   (slot_request_level[4*k +: 4])
            );
        end
    endgenerate

    // BANK GROUPS
    // Everything here sits beside its bank: the read port registers, the slot binding, and the
    // first stage of the price sum, registered before the wires to the root.
    function [32:0] pair_sum;
        input [31:0] left;
        input [31:0] right;
        reg   [31:0] propagate;
        reg   [31:0] group_generate;
        reg   [31:0] group_propagate;
        integer      n;
        integer      distance;
        begin
            propagate = left ^ right;
            group_generate = left & right;
            group_propagate = propagate;
            for (distance = 1; distance < 32; distance = distance * 2) begin
                for (n = 31; n >= distance; n = n - 1) begin
                    group_generate[n] = group_generate[n] | (group_propagate[n] & group_generate[n - distance]);
                    group_propagate[n] = group_propagate[n] & group_propagate[n - distance];
                end
            end
            pair_sum = {group_generate[31], propagate ^ {group_generate[30:0], 1'b0}};
        end
    endfunction

    reg  [329:0] bank_partial;
    reg  [9:0]   bank_ready;
    reg  [9:0]   bank_empty;
    reg  [9:0]   bank_exhaust;
    wire [9:0]   bank_missing;

    reg  [9:0]   port_request;
    reg  [19:0]  port_row;
    reg  [39:0]  port_level;
    reg  [9:0]   port_upper;

    assign bank_rd_req = port_request;
    assign bank_rd_row = port_row;
    assign bank_rd_level = port_level;
    assign bank_rd_upper = port_upper;

    genvar b;
    generate
        for (b = 0; b < 10; b = b + 1) begin : g_bank_group
            // binding of the lower and upper slot
            localparam [3:0] BANK = b;
            wire [3:0] offset;
            wire [1:0] lower_row;
            wire       lower_bound;
            wire       upper_bound;

            assign offset = (BANK >= first_bank) ? (BANK - first_bank) : (BANK + 4'd10 - first_bank);
            assign lower_row = first_row + ((BANK < first_bank) ? 2'd1 : 2'd0);
            assign lower_bound = enable & ({1'b0, offset} < leg_count);
            assign upper_bound = enable & ({1'b0, offset} + 5'd10 < leg_count);

            assign slot_load_active[b] = lower_bound;
            assign slot_load_row[2*b +: 2] = lower_row;

            // read port
            wire grant;
            wire port_free;
            wire lower_request;
            wire upper_request;
            wire pick_upper;
            wire [1:0] upper_row_next;
            wire [3:0] upper_level_next;

            assign grant = bank_rd_grant[b] & port_request[b];
            assign port_free = ~port_request[b] | bank_rd_grant[b];
            assign slot_grant[b] = grant & ~port_upper[b];
            assign slot_read_valid[b] = bank_rd_valid[b] & ~bank_rd_valid_upper[b];
            assign lower_request = slot_request[b];

            // stage 1 operand of the lower slot
            wire [31:0] lower_sum;

            assign lower_sum = slot_active[b] ? slot_price[32*b +: 32] : 32'd0;

            // upper slot, absent for banks LEG_SLOTS - 10 and up
            wire       upper_active;
            wire [31:0] upper_price;
            wire       upper_ready;
            wire       upper_empty;
            wire       upper_exhaust;
            wire       upper_current;

            if (b + 10 < LEG_SLOTS) begin : g_upper
                assign slot_load_active[b + 10] = upper_bound;
                assign slot_load_row[2*(b + 10) +: 2] = lower_row + 2'd1;
                assign slot_grant[b + 10] = grant & port_upper[b];
                assign slot_read_valid[b + 10] = bank_rd_valid[b] & bank_rd_valid_upper[b];
                assign upper_request = slot_request[b + 10];
                assign upper_current = slot_request_current[b + 10];
                assign upper_row_next = slot_request_row[2*(b + 10) +: 2];
                assign upper_level_next = slot_request_level[4*(b + 10) +: 4];
                assign upper_active = slot_active[b + 10];
                assign upper_price = slot_price[32*(b + 10) +: 32];
                assign upper_ready = slot_ready[b + 10];
                assign upper_empty = slot_empty[b + 10];
                assign upper_exhaust = slot_exhaust[b + 10];
                assign bank_missing[b] = 1'b0;
            end else begin : g_no_upper
                assign upper_request = 1'b0;
                assign upper_current = 1'b0;
                assign upper_row_next = 2'd0;
                assign upper_level_next = 4'd0;
                assign upper_active = 1'b0;
                assign upper_price = 32'd0;
                assign upper_ready = 1'b1;
                assign upper_empty = 1'b0;
                assign upper_exhaust = 1'b0;
                assign bank_missing[b] = upper_bound;
            end

            // level 0 reads of both slots go ahead of level 1 reads, the lower slot first
            assign pick_upper = upper_request & (~lower_request | (upper_current & ~slot_request_current[b]));

            // The port is idle when a load starts, and the load's first read is level 0 of the lower
            // slot, so the binding goes straight to the port registers.
            always @(posedge clk) begin
                if (!rst_n) begin
                    port_request[b] <= 1'b0;
                    port_upper[b] <= 1'b0;
                    port_row[2*b +: 2] <= 2'd0;
                    port_level[4*b +: 4] <= 4'd0;
                end else if (stop) begin
                    port_request[b] <= 1'b0;
                end else if (loading) begin
                    port_request[b] <= lower_bound;
                    port_upper[b] <= 1'b0;
                    port_row[2*b +: 2] <= lower_row;
                    port_level[4*b +: 4] <= {3'd0, ~lower_bound};
                end else if (port_free) begin
                    port_request[b] <= lower_request | upper_request;
                    port_upper[b] <= pick_upper;
                    port_row[2*b +: 2] <= pick_upper ? upper_row_next : slot_request_row[2*b +: 2];
                    port_level[4*b +: 4] <= pick_upper ? upper_level_next : slot_request_level[4*b +: 4];
                end
            end

            // stage 1: partial sum, ready and empty
            wire [31:0] upper_sum;

            assign upper_sum = upper_active ? upper_price : 32'd0;

            always @(posedge clk) begin
                bank_partial[33*b +: 33] <= pair_sum(lower_sum, upper_sum);
                bank_ready[b] <= slot_ready[b] & upper_ready;
                bank_empty[b] <= slot_empty[b] | upper_empty;
                bank_exhaust[b] <= slot_exhaust[b] | upper_exhaust;
            end
        end
    endgenerate

    // STAGE 1: MINIMUM GROUPS
    // Banks 0-1, 2-4, 5-6 and 7-9 each form a group of neighbouring bank groups. Every pair of slots
    // in a group is compared at once, and each slot registers whether it is the group's lowest, so
    // that stage 3 needs no compare of its own.
    function integer group_of;
        input integer slot;
        begin
            if (slot % 10 < 2) begin
                group_of = 0;
            end else if (slot % 10 < 5) begin
                group_of = 1;
            end else if (slot % 10 < 7) begin
                group_of = 2;
            end else begin
                group_of = 3;
            end
        end
    endfunction

    // Each comparator is a five-level prefix tree, written out so that synthesis does not fall back
    // to a ripple compare. It gives {greater, equal}.
    function [1:0] compare;
        input [31:0] left;
        input [31:0] right;
        reg   [31:0] greater_0;
        reg   [31:0] equal_0;
        reg   [15:0] greater_1;
        reg   [15:0] equal_1;
        reg   [7:0]  greater_2;
        reg   [7:0]  equal_2;
        reg   [3:0]  greater_3;
        reg   [3:0]  equal_3;
        reg   [1:0]  greater_4;
        reg   [1:0]  equal_4;
        integer      n;
        begin
            greater_0 = left & ~right;
            equal_0 = ~(left ^ right);
            for (n = 0; n < 16; n = n + 1) begin
                greater_1[n] = greater_0[2*n + 1] | (equal_0[2*n + 1] & greater_0[2*n]);
                equal_1[n] = equal_0[2*n + 1] & equal_0[2*n];
            end
            for (n = 0; n < 8; n = n + 1) begin
                greater_2[n] = greater_1[2*n + 1] | (equal_1[2*n + 1] & greater_1[2*n]);
                equal_2[n] = equal_1[2*n + 1] & equal_1[2*n];
            end
            for (n = 0; n < 4; n = n + 1) begin
                greater_3[n] = greater_2[2*n + 1] | (equal_2[2*n + 1] & greater_2[2*n]);
                equal_3[n] = equal_2[2*n + 1] & equal_2[2*n];
            end
            for (n = 0; n < 2; n = n + 1) begin
                greater_4[n] = greater_3[2*n + 1] | (equal_3[2*n + 1] & greater_3[2*n]);
                equal_4[n] = equal_3[2*n + 1] & equal_3[2*n];
            end
            compare[1] = greater_4[1] | (equal_4[1] & greater_4[0]);
            compare[0] = equal_4[1] & equal_4[0];
        end
    endfunction

    wire [639:0] tree_quantity;
    wire [19:0]  tree_active;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [399:0] slot_greater;               // pairs p < q of one group only
    wire [399:0] slot_equal;                 // pairs p < q of one group only
    /* verilator lint_on UNUSEDSIGNAL */
    wire [399:0] slot_not_above;
    wire [19:0]  slot_is_lowest;
    wire [639:0] slot_masked;
    reg  [127:0] group_candidate;
    wire [3:0]   group_active;
    reg  [127:0] group_minimum;
    reg  [19:0]  slot_lowest;

    genvar p;
    genvar q;
    generate
        for (p = 0; p < 20; p = p + 1) begin : g_tree_slot
            if (p < LEG_SLOTS) begin : g_present
                assign tree_quantity[32*p +: 32] = slot_remaining[32*p +: 32];
                assign tree_active[p] = slot_active[p];
            end else begin : g_absent
                assign tree_quantity[32*p +: 32] = 32'hFFFF_FFFF;
                assign tree_active[p] = 1'b0;
            end
        end

        // An inactive slot is above every other slot of its group.
        for (p = 0; p < 20; p = p + 1) begin : g_slot_row
            for (q = 0; q < 20; q = q + 1) begin : g_slot_column
                if (p == q || group_of(p) != group_of(q)) begin : g_other
                    assign slot_not_above[20*p + q] = 1'b1;
                end else if (p < q) begin : g_lower
                    assign {slot_greater[20*p + q], slot_equal[20*p + q]} = compare(tree_quantity[32*p +: 32], tree_quantity[32*q +: 32]);
                    assign slot_not_above[20*p + q] = ~tree_active[q] | ~slot_greater[20*p + q];
                end else begin : g_higher
                    assign slot_not_above[20*p + q] = ~tree_active[q] | slot_greater[20*q + p] | slot_equal[20*q + p];
                end
            end
            assign slot_is_lowest[p] = tree_active[p] & (&slot_not_above[20*p +: 20]);
            assign slot_masked[32*p +: 32] = slot_is_lowest[p] ? tree_quantity[32*p +: 32] : 32'd0;
        end
    endgenerate

    // A group without an active slot offers all ones, the value an inactive slot stands for.
    integer member;
    integer group;
    always @* begin
        for (group = 0; group < 4; group = group + 1) begin
            group_candidate[32*group +: 32] = {32{~group_active[group]}};
            for (member = 0; member < 20; member = member + 1) begin
                if (group_of(member) == group) begin
                    group_candidate[32*group +: 32] = group_candidate[32*group +: 32] | slot_masked[32*member +: 32];
                end
            end
        end
    end

    assign group_active[0] = |{tree_active[11:10], tree_active[1:0]};
    assign group_active[1] = |{tree_active[14:12], tree_active[4:2]};
    assign group_active[2] = |{tree_active[16:15], tree_active[6:5]};
    assign group_active[3] = |{tree_active[19:17], tree_active[9:7]};

    always @(posedge clk) begin
        group_minimum <= group_candidate;
        slot_lowest <= slot_is_lowest;
    end

    // STAGE 2: MINIMUM ROOT
    // The four group minima are compared at once. Equal minima are all taken, which ORs equal values.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  group_greater;              // pairs g < h only
    wire [15:0]  group_equal;                // pairs g < h only
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0]  group_not_above;
    wire [3:0]   group_is_lowest;
    wire [127:0] group_masked;
    wire [31:0]  minimum;

    genvar g;
    genvar h;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group_row
            for (h = 0; h < 4; h = h + 1) begin : g_group_column
                if (g == h) begin : g_self
                    assign group_not_above[4*g + h] = 1'b1;
                end else if (g < h) begin : g_lower
                    assign {group_greater[4*g + h], group_equal[4*g + h]} = compare(group_minimum[32*g +: 32], group_minimum[32*h +: 32]);
                    assign group_not_above[4*g + h] = ~group_greater[4*g + h];
                end else begin : g_higher
                    assign group_not_above[4*g + h] = group_greater[4*h + g] | group_equal[4*h + g];
                end
            end
            assign group_is_lowest[g] = &group_not_above[4*g +: 4];
            assign group_masked[32*g +: 32] = group_is_lowest[g] ? group_minimum[32*g +: 32] : 32'd0;
        end
    endgenerate

    assign minimum = group_masked[0 +: 32] | group_masked[32 +: 32] | group_masked[64 +: 32] | group_masked[96 +: 32];

    // STEP CONTROL
    assign step_minimum = group_step_minimum[31:0];

    reg       sample_valid;
    reg       final_pending;
    reg       missing;
    reg [3:0] step_index;
    reg [3:0] go_index;
    reg       empty_go;
    reg [2:0] credit;

    wire decide;
    wire can_step;
    wire credit_available;
    wire empty_walk;
    wire go;
    wire emit_empty;
    wire spend;
    wire committed;
    wire dropped;
    wire any_exhaust;
    wire finish;
    reg  meta_valid;
    reg  meta_keep;
    reg  meta_final;

    assign decide = walk_active & sample_valid & (phase == PHASE_SECOND) & ~final_pending & ~walk_cancel;
    assign can_step = decide & (&bank_ready);
    assign credit_available = (credit != 3'd0);
    assign empty_walk = ~enable | missing | (|bank_empty);
    assign go = can_step & credit_available & ~empty_walk;
    assign emit_empty = can_step & credit_available & empty_walk;
    assign spend = go | emit_empty;

    assign committed = (step_go | empty_go) & ~walk_cancel;
    assign dropped = (step_go | empty_go) & walk_cancel;
    assign any_exhaust = |bank_exhaust;
    assign finish = walk_active & meta_valid & meta_keep & (meta_final | any_exhaust);

    // A cancel clears the read ports and the slots in its own cycle, so nothing more is read.
    reg stop_after_finish;
    assign stop = stop_after_finish | (walk_cancel & walk_active);

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_active <= 1'b0;
            loading <= 1'b0;
            loaded <= 1'b0;
            missing <= 1'b0;
            sample_valid <= 1'b0;
            final_pending <= 1'b0;
            step_index <= 4'd0;
            go_index <= 4'd0;
            step_go <= 1'b0;
            empty_go <= 1'b0;
            walk_stall <= 1'b0;
            stop_after_finish <= 1'b0;
        end else begin
            loading <= walk_take;
            sample_valid <= loaded & (phase == PHASE_FIRST);
            step_go <= go;
            empty_go <= emit_empty;
            stop_after_finish <= finish;

            if (walk_take) begin
                walk_active <= 1'b1;
                final_pending <= 1'b0;
                step_index <= 4'd0;
            end else if (finish | (walk_cancel & walk_active)) begin
                walk_active <= 1'b0;
            end

            if (~walk_active | finish | walk_cancel) begin
                loaded <= 1'b0;
            end else if (loading) begin
                loaded <= 1'b1;
            end
            if (loading) begin
                missing <= |bank_missing;
            end

            if (go) begin
                step_index <= step_index + 4'd1;
                go_index <= step_index;
            end
            if (emit_empty) begin
                go_index <= 4'd0;
            end
            if ((go & (step_index == 4'd15)) | emit_empty) begin
                final_pending <= 1'b1;
            end

            if (~walk_active | walk_cancel) begin
                walk_stall <= 1'b0;
            end else if (decide) begin
                walk_stall <= (&bank_ready) & ~credit_available;
            end
        end
    end

    // The minimum and the match flags are taken every cycle. Stage 3 uses them only after a go.
    // Each minimum group gets its own copy of the minimum, placed beside it, so that the wires
    // to the far banks are in stage 2 rather than in the subtract.
    integer slot;
    integer copy;
    always @(posedge clk) begin
        for (copy = 0; copy < 4; copy = copy + 1) begin
            group_step_minimum[32*copy +: 32] <= minimum;
        end
        for (slot = 0; slot < LEG_SLOTS; slot = slot + 1) begin
            step_match[slot] <= slot_lowest[slot] & group_is_lowest[group_of(slot)];
        end
    end

    // CREDITS
    // One output buffer entry is reserved by every step or empty record that starts.
    always @(posedge clk) begin
        if (!rst_n) begin
            credit <= CREDIT_RESET;
        end else begin
            credit <= credit - {2'd0, spend} + {2'd0, credit_return} + {2'd0, dropped};
        end
    end

    // PRICE STAGE
    wire        price_valid;
    wire [31:0] price;
    wire        price_overflow;

    price_stage #(
        .SIDE (SIDE)
    ) u_price (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (spend),
        .in_partial   (bank_partial),
        .in_leg_count (leg_count),
        .in_tick_log2 (tick_log2),
        .out_valid    (price_valid),
        .out_price    (price),
        .out_overflow (price_overflow)
    );

    // RECORD PIPELINE
    // Stage 3 commits the step; the following stages wait for the price.
    reg [4:0]  meta_strategy;
    reg [3:0]  meta_index;
    reg        meta_empty;
    reg [31:0] meta_quantity;
    reg        last_keep;
    reg [4:0]  last_strategy;
    reg [3:0]  last_index;
    reg        last_empty;
    reg        last_flag;
    reg [31:0] last_quantity;
    reg        delay_keep;
    reg [4:0]  delay_strategy;
    reg [3:0]  delay_index;
    reg        delay_empty;
    reg        delay_last;
    reg [31:0] delay_quantity;
    reg        out_keep;
    reg [4:0]  out_strategy;
    reg [3:0]  out_index;
    reg        out_empty;
    reg        out_last;
    reg [31:0] out_quantity;

    always @(posedge clk) begin
        if (!rst_n) begin
            meta_valid <= 1'b0;
            meta_keep <= 1'b0;
            last_keep <= 1'b0;
            delay_keep <= 1'b0;
            out_keep <= 1'b0;
            rec_valid <= 1'b0;
        end else begin
            meta_valid <= step_go | empty_go;
            meta_keep <= committed;
            last_keep <= meta_valid & meta_keep;
            delay_keep <= last_keep;
            out_keep <= delay_keep;
            rec_valid <= price_valid & out_keep;
        end
    end

    always @(posedge clk) begin
        meta_strategy <= strategy;
        meta_index <= go_index;
        meta_empty <= empty_go;
        meta_final <= empty_go | (go_index == 4'd15);
        meta_quantity <= step_minimum;

        last_strategy <= meta_strategy;
        last_index <= meta_index;
        last_empty <= meta_empty;
        last_flag <= meta_final | any_exhaust;
        last_quantity <= meta_quantity;

        delay_strategy <= last_strategy;
        delay_index <= last_index;
        delay_empty <= last_empty;
        delay_last <= last_flag;
        delay_quantity <= last_quantity;

        out_strategy <= delay_strategy;
        out_index <= delay_index;
        out_empty <= delay_empty;
        out_last <= delay_last;
        out_quantity <= delay_quantity;
    end

    // OUTPUT RECORD
    wire [31:0] record_price;
    wire [31:0] record_quantity;

    assign record_price = out_empty ? 32'd0 : price;
    assign record_quantity = (out_empty | price_overflow) ? 32'd0 : out_quantity;

    always @(posedge clk) begin
        rec_data <= {SIDE_BIT, out_strategy, out_index, (out_index == 4'd0), out_last, record_price, record_quantity};
    end

endmodule
