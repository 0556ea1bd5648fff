// Notice of dropped updates from the core to the fabric by a four-phase handshake.
module drop_crossing (
    // CORE SIDE
    input  wire clk_core,
    input  wire core_rst_n,
    input  wire drop,            // an update was dropped in the cycle before

    // FABRIC SIDE
    input  wire clk_fabric,
    input  wire fabric_rst_n,
    output wire drop_seen        // high for one fabric cycle for each notice
);

    // CORE NOTICE
    reg  notice;
    reg  pending;
    wire seen_sync;
    wire idle;
    wire launch;

    // A new notice starts only once the last one's acknowledge has fallen
    assign idle = ~notice & ~seen_sync;
    assign launch = idle & (pending | drop);

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            notice <= 1'b0;
        end else if (launch) begin
            notice <= 1'b1;
        end else if (seen_sync) begin
            notice <= 1'b0;
        end
    end

    // A drop while a notice is in flight waits for the next one
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            pending <= 1'b0;
        end else if (launch) begin
            pending <= 1'b0;
        end else if (drop) begin
            pending <= 1'b1;
        end
    end

    // FABRIC ACKNOWLEDGE
    wire notice_sync;
    reg  seen;

    sync_2ff u_sync_notice (
        .clk   (clk_fabric),
        .rst_n (fabric_rst_n),
        .d     (notice),
        .q     (notice_sync)
    );

    always @(posedge clk_fabric) begin
        if (!fabric_rst_n) begin
            seen <= 1'b0;
        end else begin
            seen <= notice_sync;
        end
    end

    // Only the rise of the notice sets the flag, so a notice that a core reset cuts short sets nothing
    assign drop_seen = notice_sync & ~seen;

    sync_2ff u_sync_seen (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (seen),
        .q     (seen_sync)
    );

endmodule
