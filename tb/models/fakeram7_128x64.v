// Simulation model of the kit's 128 x 64 single-port SRAM macro.
module fakeram7_128x64 (
    output reg  [63:0] rd_out,
    input  wire [6:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:127];
    integer    word;

    // A write replaces the word and leaves rd_out unknown until the next read,
    // because the macro's views define read data only for a read. With ce_in low
    // rd_out keeps its value. An unknown control or address corrupts every word.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if (we_in === 1'b0 && ^addr_in !== 1'bx) begin
                rd_out <= memory[addr_in];
            end else if (we_in === 1'b1 && ^addr_in !== 1'bx) begin
                memory[addr_in] <= wd_in;
                rd_out <= {64{1'bx}};
            end else begin
                for (word = 0; word < 128; word = word + 1) begin
                    memory[word] <= {64{1'bx}};
                end
                rd_out <= {64{1'bx}};
            end
        end else if (ce_in !== 1'b0) begin
            for (word = 0; word < 128; word = word + 1) begin
                memory[word] <= {64{1'bx}};
            end
            rd_out <= {64{1'bx}};
        end
    end

endmodule
