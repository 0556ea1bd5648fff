// Four-state run of the top from unknown registers: no control output may be unknown once reset has acted.
`timescale 1ns / 1ps

module xcheck_tb;

    // FIGURES OF THE SPECIFICATION
    localparam int CORE_RESET_CYCLES = 160;   // minimum core reset
    localparam int FABRIC_RESET_CYCLES = 16;  // minimum fabric reset
    localparam int RESET_GRACE = 4;           // cycles from the pin's fall to the ports' reset state
    localparam int IDLE_CYCLES = 400;         // core cycles with idle inputs after both releases
    localparam int RECORD_LIMIT = 2000;       // core cycles to wait for the stimulus's records

    // CLOCKS
    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;

    always #0.6206 clk_core = ~clk_core;

    // The fabric clock's edges do not line up with the core's
    initial begin
        #0.377;
        forever #1.25 clk_fabric = ~clk_fabric;
    end

    // DEVICE UNDER TEST
    logic        rst_core_n = 1'b0;
    logic        rst_fabric_n = 1'b0;
    logic        upd_valid = 1'b0;
    logic [76:0] upd_data = '0;
    wire         upd_ready;
    wire         imp_valid;
    wire  [75:0] imp_data;
    logic        imp_ready = 1'b1;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire  [15:0] scan_out;

    implied_pricer dut (
        .clk_core      (clk_core),
        .clk_fabric    (clk_fabric),
        .rst_core_n    (rst_core_n),
        .rst_fabric_n  (rst_fabric_n),
        .upd_valid     (upd_valid),
        .upd_ready     (upd_ready),
        .upd_data      (upd_data),
        .imp_valid     (imp_valid),
        .imp_ready     (imp_ready),
        .imp_data      (imp_data),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'b0011),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // MONITORS
    initial $timeformat(-9, 3, " ns", 0);

    // Each domain's outputs are judged from RESET_GRACE cycles after its pin falls
    bit core_judged = 1'b0;
    bit fabric_judged = 1'b0;
    bit read_in_flight = 1'b0;
    int faults = 0;
    int core_cycles_checked = 0;
    int fabric_cycles_checked = 0;
    int records = 0;

    task automatic fault(input string text);
        faults++;
        if (faults <= 10) begin
            $display("FAIL xcheck at %t: %s", $realtime, text);
        end
    endtask

    always @(negedge clk_core) begin
        if (core_judged) begin
            core_cycles_checked++;
            if ($isunknown(upd_ready)) fault("upd_ready is unknown");
            if ($isunknown(imp_valid)) fault("imp_valid is unknown");
            if ($isunknown(scan_out)) fault("scan_out is unknown");
            if (imp_valid === 1'b1 && $isunknown(imp_data)) fault("imp_data is unknown with imp_valid");
            if (imp_valid === 1'b1 && imp_ready === 1'b1) records++;
        end
    end

    always @(negedge clk_fabric) begin
        if (fabric_judged) begin
            fabric_cycles_checked++;
            if ($isunknown(ahb_hreadyout)) fault("ahb_hreadyout is unknown");
            if ($isunknown(ahb_hresp)) fault("ahb_hresp is unknown");
            if (read_in_flight && ahb_hreadyout === 1'b1 && $isunknown(ahb_hrdata)) begin
                fault("ahb_hrdata is unknown at the end of a read");
            end
        end
    end

    // AHB-LITE MASTER
    // One word transfer; the address phase ends on an edge with HREADY high,
    // the data phase on the next such edge
    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic response);
        @(negedge clk_fabric);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr = address;
        ahb_hsize = 3'd2;
        do @(posedge clk_fabric); while (ahb_hreadyout !== 1'b1);
        @(negedge clk_fabric);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = write ? data : 32'd0;
        read_in_flight = !write;
        do @(posedge clk_fabric); while (ahb_hreadyout !== 1'b1);
        read_data = ahb_hrdata;
        response = ahb_hresp;
        @(negedge clk_fabric);
        read_in_flight = 1'b0;
    endtask

    // UPDATE LINK
    task automatic send_update(input logic [1:0] action, input bit side, input int contract, input int level,
                               input logic [31:0] price, input logic [31:0] qty);
        @(negedge clk_core);
        upd_valid = 1'b1;
        upd_data = {action, side, 6'(contract), 4'(level), price, qty};
        do @(posedge clk_core); while (upd_ready !== 1'b1);
        @(negedge clk_core);
        upd_valid = 1'b0;
        upd_data = '0;
    endtask

    // RESETS
    // Both pins low from the start, each for its minimum, as the top-level bench starts
    initial begin
        repeat (RESET_GRACE) @(posedge clk_core);
        core_judged = 1'b1;
        repeat (CORE_RESET_CYCLES - RESET_GRACE) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
    end

    initial begin
        repeat (RESET_GRACE) @(posedge clk_fabric);
        fabric_judged = 1'b1;
        repeat (FABRIC_RESET_CYCLES - RESET_GRACE) @(posedge clk_fabric);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
    end

    // STIMULUS
    initial begin
        logic [31:0] read_data;
        logic        response;
        int          waited;
        bit          ready_seen;

        // Idle inputs through reset, the post-reset clear and beyond
        wait (rst_core_n === 1'b1 && rst_fabric_n === 1'b1);
        ready_seen = 1'b0;
        repeat (IDLE_CYCLES) begin
            @(posedge clk_core);
            ready_seen |= upd_ready === 1'b1;
        end
        if (!ready_seen) fault($sformatf("upd_ready never rose in %0d cycles after reset", IDLE_CYCLES));

        // Strategy 0: contracts 0 to 3, tick 1; strategy 1 left disabled
        ahb_transfer(1'b1, 12'h000, 32'h8000_0400, read_data, response);
        if (response !== 1'b0) fault("definition write got ERROR");
        ahb_transfer(1'b0, 12'h000, 32'd0, read_data, response);
        if (read_data !== 32'h8000_0400) fault($sformatf("definition 0 reads %h", read_data));
        ahb_transfer(1'b0, 12'h100, 32'd0, read_data, response);
        ahb_transfer(1'b1, 12'h800, 32'd0, read_data, response);
        if (response !== 1'b1) fault("write to an unmapped address did not get ERROR");

        // Two levels a side on each leg, then a change at the top of one leg
        for (int contract = 0; contract < 4; contract++) begin
            send_update(2'd0, 1'b0, contract, 0, 32'd1000 - 32'(contract), 32'd5 + 32'(contract));
            send_update(2'd0, 1'b0, contract, 0, 32'd1001 - 32'(contract), 32'd3);
            send_update(2'd0, 1'b1, contract, 0, 32'd1011 + 32'(contract), 32'd4 + 32'(contract));
            send_update(2'd0, 1'b1, contract, 0, 32'd1010 + 32'(contract), 32'd2);
        end
        send_update(2'd1, 1'b0, 2, 0, 32'd1000, 32'd7);

        // Records under back-pressure now and then
        waited = 0;
        while (waited < RECORD_LIMIT) begin
            @(negedge clk_core);
            imp_ready = (waited % 7) != 3;
            waited++;
        end
        imp_ready = 1'b1;
        repeat (20) @(posedge clk_core);

        if (records == 0) fault("no implied record came out of the stimulus");
        if (faults > 0) begin
            $display("FAIL xcheck: %0d unknown or wrong values, %0d records", faults, records);
            $fatal(1);
        end
        $display("PASS xcheck: control outputs known over %0d core and %0d fabric cycles from reset, %0d records",
                 core_cycles_checked, fabric_cycles_checked, records);
        $finish;
    end

    // Watchdog
    initial begin
        #20000;
        $display("FAIL xcheck: watchdog at %t", $realtime);
        $fatal(1);
    end

endmodule
