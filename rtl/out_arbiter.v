// Record buffers of both sides and the round-robin output register of the imp_ link.
module out_arbiter #(
    parameter OUT_DEPTH = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bid_rec_valid,
    input  wire [75:0] bid_rec_data,
    output reg         bid_credit_return,
    input  wire        offer_rec_valid,
    input  wire [75:0] offer_rec_data,
    output reg         offer_credit_return,
    output reg         imp_valid,
    output reg  [75:0] imp_data,
    input  wire        imp_ready
);

    localparam [2:0] LAST_ENTRY = OUT_DEPTH - 1;

    // BUFFERS
    // The walkers hold one credit for every free entry, so a push never meets a full buffer.
    wire [1:0]   push;
    wire [1:0]   pop;
    wire [1:0]   nonempty;
    wire [151:0] push_data;
    wire [151:0] head;

    assign push = {offer_rec_valid, bid_rec_valid};
    assign push_data = {offer_rec_data, bid_rec_data};

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_buffer
            wire [75:0] entry [0:OUT_DEPTH-1];
            reg [2:0]  write_pointer;
            reg [2:0]  read_pointer;
            reg [2:0]  count;
            wire [2:0] count_held;
            wire [2:0] count_taken;

            assign nonempty[s] = (count != 3'd0);

            // Both counts are ready before imp_ready, which only chooses between them
            assign count_held  = count + {2'd0, push[s]};
            assign count_taken = count_held - 3'd1;

            // the clamp keeps the read inside the buffer for pointer values that never occur
            assign head[76*s +: 76] = entry[(read_pointer > LAST_ENTRY) ? 3'd0 : read_pointer];

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_pointer <= 3'd0;
                    read_pointer <= 3'd0;
                    count <= 3'd0;
                end else begin
                    if (push[s]) begin
                        write_pointer <= (write_pointer == LAST_ENTRY) ? 3'd0 : write_pointer + 3'd1;
                    end
                    if (pop[s]) begin
                        read_pointer <= (read_pointer == LAST_ENTRY) ? 3'd0 : read_pointer + 3'd1;
                    end
                    count <= pop[s] ? count_taken : count_held;
                end
            end

            // An entry changes only when a record is pushed into it, so each has a clock gate of its own
            genvar e;
            for (e = 0; e < OUT_DEPTH; e = e + 1) begin : g_entry
                reg  [75:0] record;
                wire        entry_enable;
                wire        entry_clock;

                assign entry_enable = push[s] & (write_pointer == e);

                clock_gate u_gate (
                    .clk     (clk),
                    .enable  (entry_enable),
                    .scan_en (scan_en),
                    .gclk    (entry_clock)
                );

                always @(posedge entry_clock) begin
                    record <= push_data[76*s +: 76];
                end

                assign entry[e] = record;
            end
        end
    endgenerate

    // ROUND ROBIN
    // The next record and its side are chosen from registers alone, before imp_ready arrives.
    // The record is a kept wire, so that synthesis cannot fold the late load enable into its
    // multiplexer and imp_ready meets only the last choice before the output register.
    reg         last_bid;
    wire        pick_offer;
    wire        any_record;
    (* keep *)
    wire [75:0] next_record;

    assign pick_offer  = nonempty[1] & (~nonempty[0] | last_bid);
    assign any_record  = |nonempty;
    assign next_record = pick_offer ? head[76 +: 76] : head[0 +: 76];

    // LOAD
    // imp_ready arrives late in the cycle, so it passes one gate into the load enable and no further.
    wire load;
    wire load_record;

    assign load        = ~imp_valid | imp_ready;
    assign load_record = load & any_record;
    assign pop[0]      = load_record & ~pick_offer;
    assign pop[1]      = load_record & pick_offer;

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            imp_valid <= 1'b0;
            last_bid <= 1'b0;
            bid_credit_return <= 1'b0;
            offer_credit_return <= 1'b0;
        end else begin
            bid_credit_return <= pop[0];
            offer_credit_return <= pop[1];
            if (load) begin
                imp_valid <= any_record;
            end
            if (load_record) begin
                last_bid <= ~pick_offer;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            imp_data <= 76'd0;
        end else if (load_record) begin
            imp_data <= next_record;
        end
    end

endmodule
