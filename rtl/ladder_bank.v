// One ladder bank: SRAM, port arbiter, update queue and update engine.
module ladder_bank #(
    parameter BANK = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // UPDATE QUEUE
    input  wire        q_offer,        // ingest holds an update for this bank
    input  wire [1:0]  q_action,
    input  wire        q_side,
    input  wire [1:0]  q_row,
    input  wire [3:0]  q_level,
    input  wire [31:0] q_price,
    input  wire [31:0] q_qty,
    output reg         q_full,

    // BID WALKER PORT
    input  wire        bid_rd_req,
    input  wire [1:0]  bid_rd_row,
    input  wire [3:0]  bid_rd_level,
    input  wire        bid_rd_upper,
    output wire        bid_rd_grant,
    output reg         bid_rd_valid,
    output reg         bid_rd_valid_upper,

    // OFFER WALKER PORT
    input  wire        offer_rd_req,
    input  wire [1:0]  offer_rd_row,
    input  wire [3:0]  offer_rd_level,
    input  wire        offer_rd_upper,
    output wire        offer_rd_grant,
    output reg         offer_rd_valid,
    output reg         offer_rd_valid_upper,

    output wire [63:0] rd_data,

    // STATUS TO TRIGGER
    output reg         ladder_busy,
    output wire [1:0]  busy_row,
    output wire        busy_side,
    output reg         upd_done,
    output wire [1:0]  done_row,
    output wire        done_side,
    output reg         clear_active,
    input  wire [79:0] hold_mask,

    output reg         update_dropped  // an update was dropped in the cycle before
);

    localparam ACTION_NEW      = 2'd0;
    localparam ACTION_DELETE   = 2'd2;

    // Bit 2 is set in the states that use the SRAM port.
    localparam STATE_IDLE  = 3'b000;
    localparam STATE_PLAN  = 3'b001;
    localparam STATE_WAIT  = 3'b010;
    localparam STATE_READ  = 3'b100;
    localparam STATE_WRITE = 3'b101;
    localparam STATE_FINAL = 3'b110;

    // ENGINE CLOCK GATE
    wire engine_clk;
    wire engine_enable;
    reg  [2:0] state;
    reg  [1:0] entry_valid;

    assign engine_enable = ~rst_n | q_offer | (|entry_valid) | (|state) | upd_done;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (engine_enable),
        .scan_en (scan_en),
        .gclk    (engine_clk)
    );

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

    // POST-RESET CLEAR
    reg [6:0] clear_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_active  <= 1'b1;
            clear_address <= 7'd0;
        end else if (clear_active) begin
            clear_address <= clear_address + 7'd1;
            if (clear_address == 7'd127) begin
                clear_active <= 1'b0;
            end
        end
    end

    // PORT ARBITER
    // Phase 0 belongs to the bid walker, 1 to the offer walker, 2 to the engine.
    // An unused cycle goes to the other walker first (bid before offer in phase 2).
    wire engine_request;
    wire engine_write;
    wire engine_final;
    wire bid_grant;
    wire offer_grant;
    wire engine_grant;

    assign engine_request = state[2];
    assign engine_write   = state[2] & (state[1] | state[0]);
    assign engine_final   = state[2] & state[1];

    assign bid_grant = ~clear_active & bid_rd_req
                     & ((phase == 2'd0)
                      | ((phase == 2'd1) & ~offer_rd_req)
                      | ((phase == 2'd2) & ~engine_request));

    assign offer_grant = ~clear_active & offer_rd_req
                       & ((phase == 2'd1)
                        | ((phase == 2'd0) & ~bid_rd_req)
                        | ((phase == 2'd2) & ~engine_request & ~bid_rd_req));

    // The engine's grant in a flat form: its own phase, or neither walker
    // asking. Phase 2 is the only phase with bit 1 set.
    assign engine_grant = ~clear_active & engine_request & (phase[1] | ~(bid_rd_req | offer_rd_req));

    assign bid_rd_grant   = bid_grant;
    assign offer_rd_grant = offer_grant;

    always @(posedge clk) begin
        if (!rst_n) begin
            bid_rd_valid         <= 1'b0;
            bid_rd_valid_upper   <= 1'b0;
            offer_rd_valid       <= 1'b0;
            offer_rd_valid_upper <= 1'b0;
        end else begin
            bid_rd_valid         <= bid_grant;
            bid_rd_valid_upper   <= bid_grant & bid_rd_upper;
            offer_rd_valid       <= offer_grant;
            offer_rd_valid_upper <= offer_grant & offer_rd_upper;
        end
    end

    // LADDER TABLE
    // Ladder index is {row, side}; level L is at word (head + L) mod 16.
    reg [3:0] head  [0:7];
    reg [4:0] count [0:7];

    // SRAM PINS
    wire [3:0]  bid_word;
    wire [3:0]  offer_word;
    reg  [3:0]  engine_word;
    reg  [1:0]  job_row;
    reg         job_side;
    reg  [63:0] job_word;
    reg  [63:0] move_data;
    reg  [3:0]  move_source;
    reg  [3:0]  move_target;
    reg  [3:0]  final_word;
    wire        sram_ce;
    wire        sram_we;
    reg  [6:0]  sram_addr;
    wire [63:0] sram_wdata;

    assign bid_word   = head[{bid_rd_row, 1'b0}] + bid_rd_level;
    assign offer_word = head[{offer_rd_row, 1'b1}] + offer_rd_level;

    always @(*) begin
        case (state)
            STATE_READ:  engine_word = move_source;
            STATE_WRITE: engine_word = move_target;
            default:     engine_word = final_word;
        endcase
    end

    always @(*) begin
        if (clear_active) begin
            sram_addr = clear_address;
        end else if (bid_grant) begin
            sram_addr = {bid_rd_row, 1'b0, bid_word};
        end else if (offer_grant) begin
            sram_addr = {offer_rd_row, 1'b1, offer_word};
        end else begin
            sram_addr = {job_row, job_side, engine_word};
        end
    end

    assign sram_ce    = clear_active | bid_grant | offer_grant | engine_grant;
    assign sram_we    = clear_active | (engine_grant & engine_write);
    assign sram_wdata = clear_active ? 64'd0 : (engine_final ? job_word : move_data);

    ladder_sram u_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (rd_data)
    );

    // QUEUE
    // Two entries in order. An update offered by ingest is written at the edge
    // where the queue is not full, and is decided from the next cycle on.
    reg  [72:0] entry [0:1];
    reg         write_pointer;
    reg         read_pointer;
    wire        push;
    wire [72:0] incoming;
    wire [72:0] candidate;
    wire        candidate_valid;

    assign push            = q_offer & ~q_full;
    assign incoming        = {q_action, q_side, q_row, q_level, q_price, q_qty};
    assign candidate       = entry[read_pointer];
    assign candidate_valid = entry_valid[read_pointer];

    // CANDIDATE CHECK
    // Both entries are checked at once and the read pointer picks the result,
    // so the wide entry multiplexer stays off the decision path.
    wire [1:0]  candidate_action;
    wire        candidate_side;
    wire [1:0]  candidate_row;
    wire [3:0]  candidate_level;
    wire [2:0]  candidate_ladder;
    wire [4:0]  candidate_count;
    wire [7:0]  hold_local;
    wire [1:0]  entry_held;
    wire [1:0]  entry_drop;
    wire        candidate_held;
    wire        candidate_drop;
    wire        engine_idle;
    wire        engine_free;
    wire        take;
    wire        start;

    assign candidate_action = candidate[72:71];
    assign candidate_side   = candidate[70];
    assign candidate_row    = candidate[69:68];
    assign candidate_level  = candidate[67:64];
    assign candidate_ladder = {candidate_row, candidate_side};
    assign candidate_count  = count[candidate_ladder];

    genvar ladder;
    generate
        for (ladder = 0; ladder < 8; ladder = ladder + 1) begin : g_hold
            assign hold_local[ladder] = hold_mask[(ladder % 2) * 40 + (ladder / 2) * 10 + BANK];
        end
    endgenerate

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_check
            wire [1:0] entry_action;
            wire [3:0] entry_level;
            wire [2:0] entry_ladder;
            wire [4:0] entry_count;

            assign entry_action = entry[slot][72:71];
            assign entry_level  = entry[slot][67:64];
            assign entry_ladder = {entry[slot][69:68], entry[slot][70]};
            assign entry_count  = count[entry_ladder];

            assign entry_held[slot] = hold_local[entry_ladder];

            // A new may go one level past the last filled one; change and delete may not.
            // The reserved action is dropped here as well as in ingest.
            assign entry_drop[slot] = (entry_action == 2'd3)
                                    | ((entry_action == ACTION_NEW) & ({1'b0, entry_level} > entry_count))
                                    | ((entry_action != ACTION_NEW) & ({1'b0, entry_level} >= entry_count));
        end
    endgenerate

    assign candidate_held = entry_held[read_pointer];
    assign candidate_drop = entry_drop[read_pointer];

    assign engine_idle = ~|state;
    assign engine_free = ~clear_active & engine_idle;
    assign start       = engine_free & candidate_valid & ~candidate_drop & ~candidate_held;
    assign take        = engine_free & candidate_valid & (candidate_drop | ~candidate_held);

    // On the free clock, as the engine clock may stop after a drop
    always @(posedge clk) begin
        if (!rst_n) begin
            update_dropped <= 1'b0;
        end else begin
            update_dropped <= engine_free & candidate_valid & candidate_drop;
        end
    end

    wire [1:0] entry_taken;
    wire [1:0] entry_written;
    wire [1:0] entry_valid_next;

    assign entry_taken[0]   = take & ~read_pointer;
    assign entry_taken[1]   = take & read_pointer;
    assign entry_written[0] = push & ~write_pointer;
    assign entry_written[1] = push & write_pointer;
    assign entry_valid_next = (entry_valid & ~entry_taken) | entry_written;

    always @(posedge engine_clk) begin
        if (!rst_n) begin
            entry_valid   <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            q_full        <= 1'b0;
        end else begin
            entry_valid   <= entry_valid_next;
            write_pointer <= write_pointer ^ push;
            read_pointer  <= read_pointer ^ take;
            q_full        <= &entry_valid_next;
        end
    end

    always @(posedge engine_clk) begin
        if (entry_written[0]) begin
            entry[0] <= incoming;
        end
        if (entry_written[1]) begin
            entry[1] <= incoming;
        end
    end

    // JOB
    reg [1:0] job_action;
    reg [3:0] job_level;
    reg [3:0] job_head;
    reg [4:0] job_count;

    // Row and side reset because they drive busy_row, busy_side, done_row and done_side
    always @(posedge engine_clk) begin
        if (!rst_n) begin
            job_side <= 1'b0;
            job_row  <= 2'd0;
        end else if (start) begin
            job_side <= candidate_side;
            job_row  <= candidate_row;
        end
    end

    // Loaded in every idle cycle, so their enable does not wait for the
    // decision. They are used only after a start, which holds them.
    reg [7:0] job_select;

    always @(posedge engine_clk) begin
        if (engine_idle) begin
            job_action <= candidate_action;
            job_level  <= candidate_level;
            job_head   <= head[candidate_ladder];
            job_count  <= candidate_count;
            job_word   <= (candidate_action == ACTION_DELETE) ? 64'd0 : candidate[63:0];
            job_select <= 8'd1 << candidate_ladder;
        end
    end

    // PLAN
    // A new or delete moves the shorter side of the ladder by one word; the
    // upper side (levels above the target) moves when it is not the longer one,
    // and then the head steps.
    wire [3:0] top_level;
    wire [3:0] new_lower_moves;
    wire       new_use_upper;
    wire [3:0] delete_lower_moves;
    wire       delete_use_upper;
    wire       new_no_moves;
    wire       delete_no_moves;
    reg        plan_no_moves;
    reg        plan_ascending;
    reg  [3:0] plan_source;
    reg  [3:0] plan_target;
    reg  [3:0] plan_moves;
    reg  [3:0] plan_final;
    reg  [3:0] plan_head;
    reg  [4:0] plan_count;

    assign top_level          = job_count[4] ? 4'd15 : job_count[3:0];
    assign new_lower_moves    = top_level - job_level;
    assign new_use_upper      = job_level <= new_lower_moves;
    assign delete_lower_moves = job_count[3:0] - 4'd1 - job_level;
    assign delete_use_upper   = job_level <= delete_lower_moves;

    // No moves when the target is at either end: equal to a zero move count,
    // without waiting for the subtraction and the side choice.
    assign new_no_moves    = (job_level == 4'd0) | (job_level == top_level);
    assign delete_no_moves = (job_level == 4'd0) | (job_level == job_count[3:0] - 4'd1);

    always @(*) begin
        plan_ascending = 1'b0;
        plan_source    = job_head;
        plan_target    = job_head;
        plan_moves     = 4'd0;
        plan_final     = job_head + job_level;
        plan_head      = job_head;
        plan_count     = job_count;
        plan_no_moves  = 1'b1;
        case (job_action)
            ACTION_NEW: begin
                plan_count    = job_count[4] ? job_count : job_count + 5'd1;
                plan_no_moves = new_no_moves;
                if (new_use_upper) begin
                    plan_ascending = 1'b1;
                    plan_source    = job_head;
                    plan_target    = job_head - 4'd1;
                    plan_moves     = job_level;
                    plan_final     = job_head + job_level - 4'd1;
                    plan_head      = job_head - 4'd1;
                end else begin
                    plan_source    = job_head + top_level - 4'd1;
                    plan_target    = job_head + top_level;
                    plan_moves     = new_lower_moves;
                end
            end
            ACTION_DELETE: begin
                plan_count    = job_count - 5'd1;
                plan_no_moves = delete_no_moves;
                if (delete_use_upper) begin
                    plan_source    = job_head + job_level - 4'd1;
                    plan_target    = job_head + job_level;
                    plan_moves     = job_level;
                    plan_final     = job_head;
                    plan_head      = job_head + 4'd1;
                end else begin
                    plan_ascending = 1'b1;
                    plan_source    = job_head + job_level + 4'd1;
                    plan_target    = job_head + job_level;
                    plan_moves     = delete_lower_moves;
                    plan_final     = job_head + job_count[3:0] - 4'd1;
                end
            end
            default: begin
            end
        endcase
    end

    // ENGINE
    reg       move_ascending;
    reg [2:0] moves_left;
    reg [3:0] head_next;
    reg [4:0] count_next;
    wire      final_done;

    assign final_done = engine_final & engine_grant;

    always @(posedge engine_clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_PLAN;
                    end
                end
                STATE_PLAN: begin
                    state <= plan_no_moves ? STATE_FINAL : STATE_READ;
                end
                STATE_READ: begin
                    if (engine_grant) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    state <= STATE_WRITE;
                end
                STATE_WRITE: begin
                    if (engine_grant) begin
                        state <= (moves_left == 3'd1) ? STATE_FINAL : STATE_READ;
                    end
                end
                STATE_FINAL: begin
                    if (engine_grant) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge engine_clk) begin
        if (state == STATE_PLAN) begin
            move_ascending <= plan_ascending;
            move_source    <= plan_source;
            move_target    <= plan_target;
            moves_left     <= plan_moves[2:0];
            final_word     <= plan_final;
            head_next      <= plan_head;
            count_next     <= plan_count;
        end else if ((state == STATE_WRITE) & engine_grant) begin
            move_target <= move_source;
            move_source <= move_ascending ? move_source + 4'd1 : move_source - 4'd1;
            moves_left  <= moves_left - 3'd1;
        end
    end

    // SRAM read data goes straight into this register
    always @(posedge engine_clk) begin
        if (state == STATE_WAIT) begin
            move_data <= rd_data;
        end
    end

    integer index;

    always @(posedge engine_clk) begin
        if (!rst_n) begin
            for (index = 0; index < 8; index = index + 1) begin
                head[index]  <= 4'd0;
                count[index] <= 5'd0;
            end
        end else begin
            for (index = 0; index < 8; index = index + 1) begin
                if (final_done & job_select[index]) begin
                    head[index]  <= head_next;
                    count[index] <= count_next;
                end
            end
        end
    end

    // STATUS
    always @(posedge engine_clk) begin
        if (!rst_n) begin
            ladder_busy <= 1'b0;
            upd_done    <= 1'b0;
        end else begin
            ladder_busy <= start | (ladder_busy & ~final_done);
            upd_done    <= final_done;
        end
    end

    assign busy_row  = job_row;
    assign busy_side = job_side;
    assign done_row  = job_row;
    assign done_side = job_side;

endmodule
