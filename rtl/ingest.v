// Leg update input register, decode and dispatch to the bank queues.
module ingest (
    input  wire        clk,
    input  wire        rst_n,

    // DECODER LINK
    input  wire        upd_valid,
    input  wire [76:0] upd_data,
    output reg         upd_ready,

    input  wire        clear_active,   // any bank still clearing

    // BANK QUEUES
    output reg  [9:0]  q_push,
    output reg  [1:0]  q_action,
    output reg         q_side,
    output reg  [1:0]  q_row,
    output reg  [3:0]  q_level,
    output reg  [31:0] q_price,
    output reg  [31:0] q_qty,
    input  wire [9:0]  q_full,

    output reg         update_dropped  // a malformed update left in the cycle before
);

    localparam ACTION_DELETE   = 2'd2;
    localparam ACTION_RESERVED = 2'd3;

    // INPUT REGISTER
    reg        held_valid;
    reg [76:0] held_data;
    wire       accept;
    wire       leave;

    assign accept = upd_valid & upd_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (accept) begin
            held_valid <= 1'b1;
        end else if (leave) begin
            held_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            held_data <= upd_data;
        end
    end

    // FIELDS
    wire [1:0]  action;
    wire        side;
    wire [5:0]  contract;
    wire [3:0]  level;
    wire [31:0] price;
    wire [31:0] qty;

    assign action   = held_data[76:75];
    assign side     = held_data[74];
    assign contract = held_data[73:68];
    assign level    = held_data[67:64];
    assign price    = held_data[63:32];
    assign qty      = held_data[31:0];

    // CONTRACT TO BANK AND ROW
    reg [3:0] bank;
    reg [1:0] row;
    wire      contract_valid;

    assign contract_valid = contract < 6'd40;

    always @(*) begin
        case (contract)
            6'd0:    {row, bank} = {2'd0, 4'd0};
            6'd1:    {row, bank} = {2'd0, 4'd1};
            6'd2:    {row, bank} = {2'd0, 4'd2};
            6'd3:    {row, bank} = {2'd0, 4'd3};
            6'd4:    {row, bank} = {2'd0, 4'd4};
            6'd5:    {row, bank} = {2'd0, 4'd5};
            6'd6:    {row, bank} = {2'd0, 4'd6};
            6'd7:    {row, bank} = {2'd0, 4'd7};
            6'd8:    {row, bank} = {2'd0, 4'd8};
            6'd9:    {row, bank} = {2'd0, 4'd9};
            6'd10:   {row, bank} = {2'd1, 4'd0};
            6'd11:   {row, bank} = {2'd1, 4'd1};
            6'd12:   {row, bank} = {2'd1, 4'd2};
            6'd13:   {row, bank} = {2'd1, 4'd3};
            6'd14:   {row, bank} = {2'd1, 4'd4};
            6'd15:   {row, bank} = {2'd1, 4'd5};
            6'd16:   {row, bank} = {2'd1, 4'd6};
            6'd17:   {row, bank} = {2'd1, 4'd7};
            6'd18:   {row, bank} = {2'd1, 4'd8};
            6'd19:   {row, bank} = {2'd1, 4'd9};
            6'd20:   {row, bank} = {2'd2, 4'd0};
            6'd21:   {row, bank} = {2'd2, 4'd1};
            6'd22:   {row, bank} = {2'd2, 4'd2};
            6'd23:   {row, bank} = {2'd2, 4'd3};
            6'd24:   {row, bank} = {2'd2, 4'd4};
            6'd25:   {row, bank} = {2'd2, 4'd5};
            6'd26:   {row, bank} = {2'd2, 4'd6};
            6'd27:   {row, bank} = {2'd2, 4'd7};
            6'd28:   {row, bank} = {2'd2, 4'd8};
            6'd29:   {row, bank} = {2'd2, 4'd9};
            6'd30:   {row, bank} = {2'd3, 4'd0};
            6'd31:   {row, bank} = {2'd3, 4'd1};
            6'd32:   {row, bank} = {2'd3, 4'd2};
            6'd33:   {row, bank} = {2'd3, 4'd3};
            6'd34:   {row, bank} = {2'd3, 4'd4};
            6'd35:   {row, bank} = {2'd3, 4'd5};
            6'd36:   {row, bank} = {2'd3, 4'd6};
            6'd37:   {row, bank} = {2'd3, 4'd7};
            6'd38:   {row, bank} = {2'd3, 4'd8};
            6'd39:   {row, bank} = {2'd3, 4'd9};
            default: {row, bank} = {2'd0, 4'd0};
        endcase
    end

    // DROPS
    wire drop;
    wire zero_quantity;

    assign zero_quantity = (qty == 32'd0) & (action != ACTION_DELETE);
    assign drop = ~contract_valid | (action == ACTION_RESERVED) | zero_quantity;

    always @(posedge clk) begin
        if (!rst_n) begin
            update_dropped <= 1'b0;
        end else begin
            update_dropped <= held_valid & drop;
        end
    end

    // DISPATCH
    // The queue full flag comes back one cycle late, so a bank pushed in the
    // previous cycle takes no push in this one.
    reg  [9:0] bank_select;
    wire       bank_open;
    wire       dispatch;
    integer    index;

    always @(*) begin
        bank_select = 10'd0;
        for (index = 0; index < 10; index = index + 1) begin
            if (bank == index[3:0]) begin
                bank_select[index] = 1'b1;
            end
        end
    end

    assign bank_open = ~|(bank_select & (q_full | q_push));
    assign dispatch  = held_valid & ~drop & bank_open;
    assign leave     = held_valid & (drop | bank_open);

    always @(posedge clk) begin
        if (!rst_n) begin
            q_push <= 10'd0;
        end else if (dispatch) begin
            q_push <= bank_select;
        end else begin
            q_push <= 10'd0;
        end
    end

    always @(posedge clk) begin
        if (dispatch) begin
            q_action <= action;
            q_side   <= side;
            q_row    <= row;
            q_level  <= level;
            q_price  <= price;
            q_qty    <= qty;
        end
    end

    // READY
    // Registered, so it is high only when the input register is empty in the
    // next cycle: at most one update every two cycles.
    always @(posedge clk) begin
        if (!rst_n) begin
            upd_ready <= 1'b0;
        end else begin
            upd_ready <= ~clear_active & ~accept & ~(held_valid & ~leave);
        end
    end

endmodule
