// One leg of a walk: its current and prefetched next level, and the quantity left.
module leg_slot (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        load,
    input  wire        load_active,
    input  wire [1:0]  load_row,
    input  wire        stop,
    input  wire        port_grant,           // this slot's request is the bank access of this cycle
    input  wire        read_valid,           // bank read data is this slot's
    input  wire [63:0] read_data,
    input  wire        step_go,
    input  wire [31:0] step_minimum,
    input  wire        step_match,           // remaining equals step_minimum, found in stage 2
    output reg         active,
    output reg  [31:0] current_price,
    output reg  [31:0] remaining,
    output wire        ready,
    output wire        empty,
    output wire        exhaust,
    output wire        request_next,
    output wire        request_current_next,
    output wire [1:0]  request_row_next,
    output wire [3:0]  request_level_next
);

    reg [1:0]  row;
    reg [3:0]  level;
    reg [31:0] next_price;
    reg [31:0] next_quantity;
    reg        current_valid;
    reg        next_valid;
    reg        want_current;
    reg        want_next;
    reg        wait_current;
    reg        wait_next;

    // STEP
    // remaining >= step_minimum for every active slot, so step_match is the zero test of the subtract.
    // The subtract is a written-out Kogge-Stone prefix adder. Synthesis built the - operator slower here.
    function [31:0] difference;
        input [31:0] left;
        input [31:0] right;
        reg   [31:0] propagate;
        reg   [31:0] group_generate;
        reg   [31:0] group_propagate;
        reg   [31:0] carry;
        integer      n;
        integer      distance;
        begin
            propagate = ~(left ^ right);
            group_generate = left & ~right;
            group_propagate = propagate;
            // the carry into bit 0 is 1
            group_generate[0] = group_generate[0] | propagate[0];
            group_propagate[0] = 1'b0;
            for (distance = 1; distance < 32; distance = distance * 2) begin
                for (n = 31; n >= distance; n = n - 1) begin
                    group_generate[n] = group_generate[n] | (group_propagate[n] & group_generate[n - distance]);
                    group_propagate[n] = group_propagate[n] & group_propagate[n - distance];
                end
            end
            carry = {group_generate[30:0], 1'b1};
            difference = propagate ^ carry;
        end
    endfunction

    wire [31:0] remaining_step;
    wire advance;
    wire next_empty;
    wire fetch;
    wire last_fetch;

    assign remaining_step = step_match ? next_quantity : difference(remaining, step_minimum);
    assign advance = step_go & active & step_match;
    assign next_empty = (next_quantity == 32'd0);
    assign exhaust = advance & next_empty;
    assign last_fetch = (level == 4'd14);
    assign fetch = advance & ~next_empty & ~last_fetch;

    // READ REQUESTS
    // The request outputs leave out load and stop, which the walker's read port decodes itself,
    // so that the binding does not reach the port registers through the slot.
    wire grant_current;
    wire grant_next;
    wire hold_current;
    wire hold_next;
    wire want_current_next;
    wire want_next_next;
    wire [3:0] level_step;
    wire [3:0] level_next;
    wire [3:0] level_fetch;

    assign grant_current = port_grant & want_current;
    assign grant_next = port_grant & ~want_current & want_next;
    assign hold_current = want_current & ~grant_current;
    assign hold_next = (want_next & ~grant_next) | fetch;
    assign want_current_next = ~stop & (load ? load_active : hold_current);
    assign want_next_next = ~stop & (load ? load_active : hold_next);
    assign level_step = level + 4'd1;
    assign level_next = load ? 4'd0 : (advance ? level_step : level);
    assign level_fetch = advance ? level + 4'd2 : level_step;

    assign request_next = hold_current | hold_next;
    assign request_current_next = hold_current;
    assign request_row_next = row;
    assign request_level_next = hold_current ? 4'd0 : level_fetch;

    // STATUS
    assign ready = ~active | (current_valid & (next_valid | wait_next | grant_next));
    assign empty = active & current_valid & (remaining == 32'd0);

    // CLOCK GATE
    wire gate_enable;
    wire gclk;

    assign gate_enable = ~rst_n | load | stop | port_grant | wait_current | wait_next | (step_go & active);

    clock_gate u_gate (
        .clk     (clk),
        .enable  (gate_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // CONTROL
    always @(posedge gclk) begin
        if (!rst_n) begin
            active <= 1'b0;
            row <= 2'd0;
            level <= 4'd0;
            current_valid <= 1'b0;
            next_valid <= 1'b0;
            want_current <= 1'b0;
            want_next <= 1'b0;
            wait_current <= 1'b0;
            wait_next <= 1'b0;
        end else begin
            want_current <= want_current_next;
            want_next <= want_next_next;
            wait_current <= ~load & ~stop & grant_current;
            wait_next <= ~load & ~stop & grant_next;
            level <= level_next;
            if (load) begin
                row <= load_row;
            end
            if (stop) begin
                active <= 1'b0;
            end else if (load) begin
                active <= load_active;
                current_valid <= 1'b0;
                next_valid <= 1'b0;
            end else begin
                if (wait_current & read_valid) begin
                    current_valid <= 1'b1;
                end
                if (wait_next & read_valid) begin
                    next_valid <= 1'b1;
                end else if (advance) begin
                    next_valid <= last_fetch;
                end
            end
        end
    end

    // DATA
    // At level 14 an advance leaves no level to fetch, so the next level reads as empty.
    always @(posedge gclk) begin
        if (wait_current & read_valid) begin
            current_price <= read_data[63:32];
            remaining <= read_data[31:0];
        end else if (step_go & active) begin
            remaining <= remaining_step;
            if (step_match) begin
                current_price <= next_price;
            end
        end

        if (wait_next & read_valid) begin
            next_price <= read_data[63:32];
            next_quantity <= read_data[31:0];
        end else if (advance & last_fetch) begin
            next_quantity <= 32'd0;
        end
    end

endmodule
