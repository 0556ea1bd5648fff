// AHB-Lite protocol checker for one slave, sampling on the rising edge of hclk.
module ahb_lite_checker #(
    parameter integer MAX_WAIT = 64
) (
    input wire        hclk,
    input wire        hresetn,
    input wire        hsel,
    input wire [11:0] haddr,
    input wire [1:0]  htrans,
    input wire        hwrite,
    input wire [2:0]  hsize,
    input wire [31:0] hwdata,
    input wire        hready,
    input wire        hresp,
    output integer    errors
);

    reg        data_phase;
    reg        data_write;
    reg        previous_ready;
    reg        previous_resp;
    reg [1:0]  previous_trans;
    reg [11:0] previous_addr;
    reg        previous_write;
    reg [2:0]  previous_size;
    reg [31:0] previous_wdata;
    reg        previous_sel;
    reg        armed;                    // checks start at the first reset
    integer    wait_count;

    initial errors = 0;
    initial armed = 1'b0;

    task automatic fail(input [8*64-1:0] what);
        errors = errors + 1;
        $display("%t AHB CHECK FAIL: %0s", $realtime, what);
    endtask

    always @(posedge hclk) begin
        if (!hresetn) begin
            armed <= 1'b1;
            data_phase <= 1'b0;
            data_write <= 1'b0;
            previous_ready <= 1'b1;
            previous_resp <= 1'b0;
            previous_trans <= 2'b00;
            previous_sel <= 1'b0;
            wait_count <= 0;
        end else if (armed) begin
            // RESPONSE RULES
            if (!data_phase && (!hready || hresp)) begin
                fail("response other than zero-wait OKAY outside a data phase");
            end
            if (hresp && hready && !(previous_resp && !previous_ready)) begin
                fail("ERROR completed without its first cycle");
            end
            if (previous_resp && !previous_ready && !(hresp && hready)) begin
                fail("first ERROR cycle not followed by the second");
            end
            if (data_phase && !hready) begin
                if (wait_count + 1 > MAX_WAIT) begin
                    fail("wait states beyond the bound");
                end
            end

            // MASTER RULES DURING WAIT STATES
            if (!previous_ready && previous_sel && previous_trans[1] && !previous_resp) begin
                if (htrans != previous_trans || haddr != previous_addr || hwrite != previous_write || hsize != previous_size) begin
                    fail("address phase changed during a wait state");
                end
            end
            if (!previous_ready && data_phase && data_write && hwdata != previous_wdata) begin
                fail("write data changed during a wait state");
            end

            // DATA PHASE TRACKING
            if (hready) begin
                data_phase <= hsel && htrans[1];
                data_write <= hwrite;
                wait_count <= 0;
            end else begin
                wait_count <= wait_count + 1;
            end
            previous_ready <= hready;
            previous_resp <= hresp;
            previous_trans <= htrans;
            previous_addr <= haddr;
            previous_write <= hwrite;
            previous_size <= hsize;
            previous_wdata <= hwdata;
            previous_sel <= hsel;
        end
    end

endmodule
