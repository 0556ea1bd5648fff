// Leg update input register with the bank decode, and the offer to the bank queues.
module ingest (
    input  wire        clk,
    input  wire        rst_n,

    // DECODER LINK
    input  wire        upd_valid,
    input  wire [76:0] upd_data,
    output reg         upd_ready,

    input  wire        clear_active,   // any bank still clearing

    // BANK QUEUES
    output reg  [9:0]  q_offer,        // the held update, one bit for its bank
    output wire [1:0]  q_action,
    output wire        q_side,
    output wire [1:0]  q_row,
    output wire [3:0]  q_level,
    output wire [31:0] q_price,
    output wire [31:0] q_qty,
    input  wire [9:0]  q_full,

    output reg         update_dropped  // a malformed update left in the cycle before
);

    localparam ACTION_DELETE   = 2'd2;
    localparam ACTION_RESERVED = 2'd3;

    // FIELDS
    wire [1:0]  action;
    wire        side;
    wire [5:0]  contract;
    wire [3:0]  level;
    wire [31:0] price;
    wire [31:0] qty;

    assign action   = upd_data[76:75];
    assign side     = upd_data[74];
    assign contract = upd_data[73:68];
    assign level    = upd_data[67:64];
    assign price    = upd_data[63:32];
    assign qty      = upd_data[31:0];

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

    reg [9:0] bank_select;
    integer   index;

    always @(*) begin
        bank_select = 10'd0;
        for (index = 0; index < 10; index = index + 1) begin
            if (bank == index[3:0]) begin
                bank_select[index] = 1'b1;
            end
        end
    end

    // DROPS
    wire drop;
    wire zero_quantity;

    assign zero_quantity = (qty == 32'd0) & (action != ACTION_DELETE);
    assign drop = ~contract_valid | (action == ACTION_RESERVED) | zero_quantity;

    // INPUT REGISTER
    // The bank is decoded on the way in, so the offer to each bank leaves
    // a register and the queue-full test is one gate.
    reg         held_valid;
    reg         held_drop;
    reg  [1:0]  held_action;
    reg         held_side;
    reg  [1:0]  held_row;
    reg  [3:0]  held_level;
    reg  [31:0] held_price;
    reg  [31:0] held_qty;
    wire        accept;
    wire        leave;

    assign accept = upd_valid & upd_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            q_offer    <= 10'd0;
        end else if (accept) begin
            held_valid <= 1'b1;
            q_offer    <= drop ? 10'd0 : bank_select;
        end else if (leave) begin
            held_valid <= 1'b0;
            q_offer    <= 10'd0;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            held_drop   <= drop;
            held_action <= action;
            held_side   <= side;
            held_row    <= row;
            held_level  <= level;
            held_price  <= price;
            held_qty    <= qty;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            update_dropped <= 1'b0;
        end else begin
            update_dropped <= held_valid & held_drop;
        end
    end

    // DISPATCH
    // The bank pushes the offered update at the edge where its queue is not
    // full, and the update leaves the input register at that same edge. A
    // dropped update has no offer and leaves at once.
    assign leave = held_valid & ~|(q_offer & q_full);

    assign q_action = held_action;
    assign q_side   = held_side;
    assign q_row    = held_row;
    assign q_level  = held_level;
    assign q_price  = held_price;
    assign q_qty    = held_qty;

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
