// Definition copy from the fabric clock to the core's shadow table by a four-phase handshake.
module def_crossing (
    // FABRIC SIDE
    input  wire         clk_fabric,
    input  wire         fabric_rst_n,
    input  wire         copy_start,      // only while copy_busy is low and core_ready is high
    input  wire [4:0]   copy_index,
    input  wire [14:0]  copy_entry,
    output wire         copy_busy,
    output wire         core_ready,      // core out of reset, as seen in the fabric domain

    // CORE SIDE
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         scan_en,
    output reg  [359:0] def_table,
    output reg          def_update,
    output wire [4:0]   def_index
);

    // FABRIC REQUEST
    reg        request;
    reg [19:0] payload;
    wire       acknowledge_sync;
    reg        acknowledge;

    always @(posedge clk_fabric) begin
        if (!fabric_rst_n) begin
            request <= 1'b0;
        end else if (!core_ready) begin
            request <= 1'b0;
        end else if (copy_start) begin
            request <= 1'b1;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end
    end

    // The payload has no reset: a fabric reset in the middle of a copy must not
    // change the bits that the core may be capturing.
    always @(posedge clk_fabric) begin
        if (copy_start) begin
            payload <= {copy_index, copy_entry};
        end
    end

    assign copy_busy = request | acknowledge_sync;

    sync_2ff u_sync_acknowledge (
        .clk   (clk_fabric),
        .rst_n (fabric_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    sync_2ff u_sync_core_reset (
        .clk   (clk_fabric),
        .rst_n (fabric_rst_n),
        .d     (core_rst_n),
        .q     (core_ready)
    );

    // CORE CAPTURE
    wire       request_sync;
    reg        write_pending;
    reg [19:0] capture;
    wire       capture_load;

    sync_2ff u_sync_request (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign capture_load = request_sync & ~acknowledge;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            acknowledge <= 1'b0;
        end else if (capture_load) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= capture_load;
        end
    end

    // Payload is stable from before the request rises until the acknowledge is seen
    always @(posedge clk_core) begin
        if (capture_load) begin
            capture <= payload;
        end
    end

    assign def_index = capture[19:15];

    // SHADOW TABLE
    wire shadow_enable;
    wire shadow_clk;
    integer entry;

    assign shadow_enable = write_pending | ~core_rst_n;

    clock_gate u_gate (
        .clk     (clk_core),
        .enable  (shadow_enable),
        .scan_en (scan_en),
        .gclk    (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        if (!core_rst_n) begin
            def_table <= 360'd0;
        end else begin
            for (entry = 0; entry < 24; entry = entry + 1) begin
                if (capture[19:15] == entry[4:0]) begin
                    def_table[15 * entry +: 15] <= capture[14:0];
                end
            end
        end
    end

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            def_update <= 1'b0;
        end else begin
            def_update <= write_pending;
        end
    end

endmodule
