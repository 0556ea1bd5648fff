// Reset synchronizer with asynchronous assertion and a registered distribution stage.
module reset_sync (
    input  wire clk,
    input  wire rst_async_n,
    input  wire scan_mode,
    output wire rst_n
);

    reg  sync_first;
    reg  sync_second;
    wire selected_n;
    reg  drive_first;
    reg  drive_second;

    // SYNCHRONIZER
    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            sync_first <= 1'b0;
            sync_second <= 1'b0;
        end else begin
            sync_first <= 1'b1;
            sync_second <= sync_first;
        end
    end

    // Scan mode takes the pin itself, so the test controls the reset in shift
    assign selected_n = scan_mode ? rst_async_n : sync_second;

    // DISTRIBUTION
    // Two plain flops after the synchronizer make assertion as well as release
    // reach the logic on a clock edge; they are scan flops.
    always @(posedge clk) begin
        drive_first <= selected_n;
        drive_second <= drive_first;
    end

    assign rst_n = drive_second;

endmodule
