// Two-stage synchronizer for a level from another clock domain.
module sync_2ff (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg stage_first;
    reg stage_second;

    // The first stage may go metastable and feeds only the second
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_first <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first <= d;
            stage_second <= stage_first;
        end
    end

    assign q = stage_second;

endmodule
