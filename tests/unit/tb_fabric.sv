// Unit bench of the register slave and the definition crossing with both reset synchronizers.
`timescale 1ns/1ps
module tb_fabric;

    localparam real CORE_HALF = 0.6206;
    localparam real FABRIC_HALF = 1.25;
    localparam integer CORE_RESET_CYCLES = 16;     // specified minimum, core cycles
    localparam integer FABRIC_RESET_CYCLES = 8;    // specified minimum, fabric cycles

    // CLOCKS AND RESET PINS
    reg clk_core;
    reg clk_fabric;
    reg rst_core_pin_n;
    reg rst_fabric_pin_n;
    reg scan_mode;
    reg scan_en;

    initial clk_core = 1'b0;
    initial clk_fabric = 1'b0;
    always #(CORE_HALF) clk_core = ~clk_core;
    always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

    wire core_rst_n;
    wire fabric_rst_n;

    reset_sync u_core_reset (
        .clk         (clk_core),
        .rst_async_n (rst_core_pin_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_rst_n)
    );

    reset_sync u_fabric_reset (
        .clk         (clk_fabric),
        .rst_async_n (rst_fabric_pin_n),
        .scan_mode   (scan_mode),
        .rst_n       (fabric_rst_n)
    );

    // DEVICE UNDER TEST
    reg         hsel;
    reg  [11:0] haddr;
    reg  [1:0]  htrans;
    reg         hwrite;
    reg  [2:0]  hsize;
    reg  [31:0] hwdata;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;
    wire        copy_start;
    wire [4:0]  copy_index;
    wire [14:0] copy_entry;
    wire        copy_busy;
    wire        core_ready;
    wire [359:0] def_table;
    wire        def_update;
    wire [4:0]  def_index;
    reg         drop_seen;

    ahb_regs u_ahb_regs (
        .clk           (clk_fabric),
        .rst_n         (fabric_rst_n),
        .ahb_hsel      (hsel),
        .ahb_haddr     (haddr),
        .ahb_htrans    (htrans),
        .ahb_hwrite    (hwrite),
        .ahb_hsize     (hsize),
        .ahb_hwdata    (hwdata),
        .ahb_hready    (hreadyout),
        .ahb_hrdata    (hrdata),
        .ahb_hreadyout (hreadyout),
        .ahb_hresp     (hresp),
        .copy_start    (copy_start),
        .copy_index    (copy_index),
        .copy_entry    (copy_entry),
        .copy_busy     (copy_busy),
        .core_ready    (core_ready),
        .drop_seen     (drop_seen)
    );

    def_crossing u_def_crossing (
        .clk_fabric   (clk_fabric),
        .fabric_rst_n (fabric_rst_n),
        .copy_start   (copy_start),
        .copy_index   (copy_index),
        .copy_entry   (copy_entry),
        .copy_busy    (copy_busy),
        .core_ready   (core_ready),
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .def_table    (def_table),
        .def_update   (def_update),
        .def_index    (def_index)
    );

    integer checker_errors;

    ahb_lite_checker #(.MAX_WAIT(64)) u_checker (
        .hclk    (clk_fabric),
        .hresetn (fabric_rst_n),
        .hsel    (hsel),
        .haddr   (haddr),
        .htrans  (htrans),
        .hwrite  (hwrite),
        .hsize   (hsize),
        .hwdata  (hwdata),
        .hready  (hreadyout),
        .hresp   (hresp),
        .errors  (checker_errors)
    );

    // FAILURE COUNT
    integer errors;
    initial errors = 0;

    task automatic fail(input [8*80-1:0] what);
        errors = errors + 1;
        $display("%t FAIL: %0s", $realtime, what);
    endtask

    // REFERENCE MODEL
    reg [14:0] model [0:23];
    integer    model_index;

    function automatic [14:0] entry_of(input [31:0] data);
        entry_of = {data[31], data[18:16], data[12:8], data[5:0]};
    endfunction

    function automatic [31:0] word_of(input [14:0] entry);
        word_of = {entry[14], 12'd0, entry[13:11], 3'd0, entry[10:6], 2'd0, entry[5:0]};
    endfunction

    function automatic bit invalid_data(input [31:0] data);
        invalid_data = data[31] && (data[12:8] < 4 || data[12:8] > 20 || data[5:0] + data[12:8] > 40);
    endfunction

    function automatic bit is_definition(input [11:0] addr);
        is_definition = addr[1:0] == 0 && addr < 12'h060;
    endfunction

    function automatic bit expect_error(input bit write, input [11:0] addr, input [2:0] size, input [31:0] data);
        if (size != 3'b010) expect_error = 1;
        else if (is_definition(addr)) expect_error = write && invalid_data(data);
        else if (addr == 12'h100) expect_error = write;
        else if (addr == 12'h104) expect_error = 0;
        else expect_error = 1;
    endfunction

    always @(posedge clk_fabric) begin
        if (!fabric_rst_n) begin
            for (model_index = 0; model_index < 24; model_index = model_index + 1) begin
                model[model_index] <= 15'd0;
            end
        end
    end

    // AHB MASTER
    // Pipelined master: the next address phase goes out during the last cycle of the data phase.
    localparam integer QUEUE = 64;
    reg        queue_write [0:QUEUE-1];
    reg [11:0] queue_addr [0:QUEUE-1];
    reg [2:0]  queue_size [0:QUEUE-1];
    reg [31:0] queue_data [0:QUEUE-1];
    integer    queue_head;
    integer    queue_tail;

    reg        address_valid;
    reg        address_write;
    reg [11:0] address_addr;
    reg [2:0]  address_size;
    reg [31:0] address_data;
    reg        data_valid;
    reg        data_write;
    reg [11:0] data_addr;
    reg [2:0]  data_size;
    reg [31:0] data_data;
    integer    data_waits;

    function automatic bit is_status_write(input bit write, input [11:0] addr, input [2:0] size);
        is_status_write = write && addr == 12'h104 && size == 3'b010;
    endfunction

    // last completed transfer and counts
    reg        last_resp;
    reg [31:0] last_rdata;
    integer    last_waits;
    integer    completed;
    integer    abandoned;
    integer    okay_writes;
    integer    max_write_waits;
    integer    error_count;
    event      address_accepted;
    reg        expect_ready;
    reg        expect_status_valid;
    reg [31:0] expect_status;

    // DROPPED FLAG MODEL
    // The flag after an edge is drop_seen | (flag & ~clear); a read returns the
    // value after the edge that ends its address phase
    reg        model_dropped;
    reg        model_dropped_next;
    reg        status_clear;
    reg        data_dropped;
    integer    drop_percent;
    integer    status_reads;
    integer    dropped_reads;

    // SECOND DROP FLAG MODEL
    // Set by a notice while the flag is set and not cleared at that edge, and
    // cleared by a STATUS write with bit 4; a set wins over its own clear
    reg        model_again;
    reg        model_again_next;
    reg        again_clear;
    reg        data_again;
    integer    again_reads;

    initial begin
        model_dropped = 0;
        model_again = 0;
        drop_percent = 0;
        status_reads = 0;
        dropped_reads = 0;
        again_reads = 0;
        drop_seen = 0;
    end

    // Random notices only while drop_percent is set; directed ones change at a falling edge
    always @(posedge clk_fabric) begin
        if (drop_percent > 0) drop_seen <= $urandom_range(0, 99) < drop_percent;
    end

    task automatic pulse_drop_seen;
        @(negedge clk_fabric);
        drop_seen = 1'b1;
        @(negedge clk_fabric);
        drop_seen = 1'b0;
    endtask

    initial begin
        queue_head = 0;
        queue_tail = 0;
        address_valid = 0;
        data_valid = 0;
        expect_ready = 0;
        completed = 0;
        abandoned = 0;
        okay_writes = 0;
        max_write_waits = 0;
        error_count = 0;
        expect_status_valid = 0;
        hsel = 0;
        htrans = 0;
        haddr = 0;
        hwrite = 0;
        hsize = 3'b010;
        hwdata = 0;
    end

    task automatic present_next;
        if (queue_head != queue_tail) begin
            address_valid = 1;
            address_write = queue_write[queue_head % QUEUE];
            address_addr = queue_addr[queue_head % QUEUE];
            address_size = queue_size[queue_head % QUEUE];
            address_data = queue_data[queue_head % QUEUE];
            queue_head = queue_head + 1;
            hsel <= 1'b1;
            htrans <= 2'b10;
            haddr <= address_addr;
            hwrite <= address_write;
            hsize <= address_size;
        end else begin
            address_valid = 0;
            hsel <= $urandom_range(0, 1);
            htrans <= 2'b00;
            haddr <= $urandom;
            hwrite <= $urandom_range(0, 1);
        end
    endtask

    task automatic complete_transfer;
        bit expected_error;
        expected_error = expect_error(data_write, data_addr, data_size, data_data);
        completed = completed + 1;
        last_resp = hresp;
        last_rdata = hrdata;
        last_waits = data_waits;
        if (hresp != expected_error) begin
            $display("%t transfer write=%0d addr=%h size=%0d data=%h resp=%0d expected %0d", $realtime, data_write, data_addr, data_size, data_data, hresp, expected_error);
            fail("response");
        end
        if (hresp) begin
            error_count = error_count + 1;
            // a bad definition write has its own wait state ahead of the two ERROR cycles
            if (data_waits != ((data_write && is_definition(data_addr) && data_size == 3'b010) ? 2 : 1)) fail("ERROR response not of two cycles");
        end else if (data_write && data_addr == 12'h104) begin
            okay_writes = okay_writes + 1;
            if (data_waits != 0) fail("STATUS write with a wait state");
        end else if (data_write) begin
            okay_writes = okay_writes + 1;
            if (data_waits < 1) fail("definition write without its wait state");
            if (data_waits > max_write_waits) max_write_waits = data_waits;
            model[data_addr[6:2]] = entry_of(data_data);
        end else begin
            if (data_waits != 0) fail("read with wait states");
            if (is_definition(data_addr) && hrdata != word_of(model[data_addr[6:2]])) begin
                $display("%t read %h got %h expected %h", $realtime, data_addr, hrdata, word_of(model[data_addr[6:2]]));
                fail("definition read data");
            end
            if (data_addr == 12'h100 && hrdata != 32'h4950_0400) fail("identity");
            if (data_addr == 12'h104) begin
                status_reads = status_reads + 1;
                if (data_dropped) dropped_reads = dropped_reads + 1;
                if (data_again) again_reads = again_reads + 1;
                if (hrdata[31:5] != 0) fail("STATUS bits 31:5 not zero");
                if (hrdata[3] != data_dropped) begin
                    $display("%t status %h, dropped expected %0d", $realtime, hrdata, data_dropped);
                    fail("STATUS.dropped");
                end
                if (hrdata[4] != data_again) begin
                    $display("%t status %h, dropped_again expected %0d", $realtime, hrdata, data_again);
                    fail("STATUS.dropped_again");
                end
                if (expect_status_valid && hrdata[2:0] != expect_status[2:0]) begin
                    $display("%t status %h expected %h", $realtime, hrdata, expect_status);
                    fail("status");
                end
            end
        end
    endtask

    always @(posedge clk_fabric) begin
        // a STATUS write clears in its only data cycle, which ends at this edge
        status_clear = hreadyout && data_valid && is_status_write(data_write, data_addr, data_size) && data_data[3];
        again_clear = hreadyout && data_valid && is_status_write(data_write, data_addr, data_size) && data_data[4];
        model_dropped_next = fabric_rst_n && (drop_seen || (model_dropped && !status_clear));
        model_again_next = fabric_rst_n && ((drop_seen && model_dropped && !status_clear)
                                            || (model_again && !again_clear));
        model_dropped = model_dropped_next;
        model_again = model_again_next;
        if (!fabric_rst_n) begin
            if (address_valid || data_valid) abandoned = abandoned + 1;
            expect_ready = 0;
            address_valid = 0;
            data_valid = 0;
            // Releases at this edge: present the first transfer in the first cycle out of reset.
            // Until then, drive writes that must have no effect.
            if (u_fabric_reset.drive_first) begin
                present_next();
            end else begin
                hsel <= 1'b1;
                htrans <= 2'b10;
                haddr <= random_definition_address();
                hwrite <= 1'b1;
                hsize <= 3'b010;
                hwdata <= random_valid(1);
            end
        end else if (hreadyout) begin
            expect_ready = 0;
            if (data_valid) complete_transfer();
            if (address_valid) begin
                data_valid = 1;
                data_write = address_write;
                data_addr = address_addr;
                data_size = address_size;
                data_data = address_data;
                data_waits = 0;
                data_dropped = model_dropped_next;
                data_again = model_again_next;
                hwdata <= address_write ? address_data : $urandom;
                -> address_accepted;
            end else begin
                data_valid = 0;
            end
            present_next();
        end else begin
            if (expect_ready && !hresp) fail("write held while the core is in reset or no copy is in flight");
            if (data_valid) data_waits = data_waits + 1;
            // a definition write completes in the next cycle unless a copy is in flight to a running core
            expect_ready = data_valid && data_write && !hresp && (!core_ready || !copy_busy);
        end
    end

    task automatic push(input bit write, input [11:0] addr, input [2:0] size, input [31:0] data);
        queue_write[queue_tail % QUEUE] = write;
        queue_addr[queue_tail % QUEUE] = addr;
        queue_size[queue_tail % QUEUE] = size;
        queue_data[queue_tail % QUEUE] = data;
        queue_tail = queue_tail + 1;
    endtask

    task automatic drain;
        integer guard;
        guard = 0;
        while ((queue_head != queue_tail || address_valid || data_valid) && guard < 4000) begin
            @(posedge clk_fabric);
            guard = guard + 1;
        end
        if (guard >= 4000) fail("master did not drain");
        @(posedge clk_fabric);
    endtask

    // Waits until the crossing is idle and compares the shadow table with the model
    task automatic settle_and_compare(input [8*40-1:0] where);
        integer guard;
        integer quiet;
        integer entry;
        drain();
        guard = 0;
        quiet = 0;
        while (quiet < 40 && guard < 20000) begin
            @(posedge clk_fabric);
            guard = guard + 1;
            if (!copy_busy && !u_ahb_regs.resend_active && core_ready && fabric_rst_n) quiet = quiet + 1;
            else quiet = 0;
        end
        if (guard >= 20000) fail("crossing did not settle");
        for (entry = 0; entry < 24; entry = entry + 1) begin
            if (def_table[15 * entry +: 15] !== model[entry]) begin
                $display("%t %0s: shadow %0d = %h, model %h", $realtime, where, entry, def_table[15 * entry +: 15], model[entry]);
                fail("shadow differs from the master copy");
            end
        end
    endtask

    // HANDSHAKE AND SHADOW MONITORS
    reg monitor_armed;                   // set by the first core reset
    initial monitor_armed = 0;
    reg     core_saw_idle;
    reg [19:0] payload_before;
    reg     request_before;
    reg [359:0] table_before;
    reg     core_reset_before;
    integer updates;
    integer copies;
    integer change_entry;
    integer changed_entries;

    initial begin
        updates = 0;
        copies = 0;
        core_saw_idle = 1;
    end


    always @(posedge clk_core) begin
        if (!u_def_crossing.request_sync && !u_def_crossing.acknowledge) core_saw_idle <= 1'b1;
        if (u_def_crossing.capture_load) begin
            core_saw_idle <= 1'b0;
            // the payload must have been stable over the whole core cycle before the capture
            if (monitor_armed && u_def_crossing.payload !== payload_before) fail("payload captured within one core cycle of its change");
        end
        payload_before <= u_def_crossing.payload;
    end

    always @(posedge u_def_crossing.request) begin
        if (!core_saw_idle) fail("request raised before the core returned to idle");
    end

    always @(posedge clk_fabric) begin
        request_before <= u_def_crossing.request;
        if (copy_start) copies = copies + 1;
        if (copy_start && (copy_busy || !core_ready)) fail("copy started while busy or with the core in reset");
    end

    // Shadow changes only in the cycle of a def_update, in that entry alone
    always @(negedge clk_core) begin
        if (core_rst_n === 1'b0) monitor_armed <= 1'b1;
        if (monitor_armed && def_table !== table_before && !core_reset_before) begin
            changed_entries = 0;
            for (change_entry = 0; change_entry < 24; change_entry = change_entry + 1) begin
                if (def_table[15 * change_entry +: 15] !== table_before[15 * change_entry +: 15]) begin
                    changed_entries = changed_entries + 1;
                    if (change_entry != def_index) fail("shadow entry changed other than def_index");
                end
            end
            if (!def_update) fail("shadow changed without def_update");
        end
        if (monitor_armed && core_reset_before && core_rst_n === 1'b1 && def_table !== 360'd0) fail("shadow not disabled by core reset");
        if (def_update) updates = updates + 1;
        table_before <= def_table;
        core_reset_before <= !core_rst_n;
    end

    // Fabric reset state of the slave
    integer fabric_reset_edges;
    initial fabric_reset_edges = 0;

    always @(posedge clk_fabric) begin
        fabric_reset_edges <= fabric_rst_n ? 0 : fabric_reset_edges + 1;
    end

    always @(negedge clk_fabric) begin
        if (fabric_reset_edges >= 1 && (hreadyout !== 1'b1 || hresp !== 1'b0)) fail("slave response not OKAY during fabric reset");
    end

    // RESET DRIVERS
    task automatic core_reset_pulse(input integer cycles);
        @(posedge clk_core);
        #(0.3);
        rst_core_pin_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #(0.3);
        rst_core_pin_n = 1'b1;
    endtask

    task automatic fabric_reset_pulse(input integer cycles);
        @(posedge clk_fabric);
        #(0.5);
        rst_fabric_pin_n = 1'b0;
        repeat (cycles) @(posedge clk_fabric);
        #(0.5);
        rst_fabric_pin_n = 1'b1;
    endtask

    function automatic [31:0] random_valid(input bit enable);
        reg [4:0] count;
        reg [5:0] first;
        count = $urandom_range(4, 20);
        first = $urandom_range(0, 40 - count);
        random_valid = {enable, 12'd0, 3'($urandom_range(0, 7)), 3'd0, count, 2'd0, first};
    endfunction

    function automatic [11:0] random_definition_address;
        random_definition_address = {5'd0, 5'($urandom_range(0, 23)), 2'd0};
    endfunction

    // TESTS
    integer short_core_reset;
    integer short_fabric_reset;
    integer step;
    integer offset;
    integer round;
    integer seed;
    integer start_updates;
    realtime mark;
    reg [31:0] word;

    initial begin
        // the unit Makefile passes the seed as a simulator option
        if (!$value$plusargs("seed=%d", seed) && !$value$plusargs("verilator+seed+%d", seed)) seed = 1;
        // second rounds use the derived lower bounds, 6 core and 1 fabric cycles
        if (!$value$plusargs("short_core_reset=%d", short_core_reset)) short_core_reset = 6;
        if (!$value$plusargs("short_fabric_reset=%d", short_fabric_reset)) short_fabric_reset = 1;
        void'($urandom(seed));
        scan_mode = 0;
        scan_en = 0;
        rst_core_pin_n = 1'b0;
        rst_fabric_pin_n = 1'b0;
        repeat (20) @(posedge clk_fabric);
        rst_core_pin_n = 1'b1;
        #(3.1);
        rst_fabric_pin_n = 1'b1;

        // After reset: 24 disabled definitions reach the core
        settle_and_compare("power-up");
        if (updates < 24) fail("fewer than 24 copies after power-up");
        expect_status_valid = 1;
        expect_status = 32'd0;
        push(0, 12'h100, 3'b010, 0);
        push(0, 12'h104, 3'b010, 0);
        drain();
        expect_status_valid = 0;

        // Single writes on an idle crossing take exactly one wait state
        for (step = 0; step < 24; step = step + 1) begin
            word = random_valid(1);
            start_updates = updates;
            push(1, {5'd0, 5'(step), 2'd0}, 3'b010, word);
            drain();
            if (last_resp || last_waits != 1) fail("idle definition write not one wait state");
            settle_and_compare("single write");
            if (updates != start_updates + 1) fail("one write did not give exactly one def_update");
            push(0, {5'd0, 5'(step), 2'd0}, 3'b010, 0);
            drain();
        end

        // Range boundaries and bad definitions with enable set
        push(1, 12'h000, 3'b010, {1'b1, 12'd0, 3'd5, 3'd0, 5'd4, 2'd0, 6'd36});
        push(1, 12'h004, 3'b010, {1'b1, 12'd0, 3'd7, 3'd0, 5'd20, 2'd0, 6'd20});
        push(1, 12'h008, 3'b010, {1'b1, 12'd0, 3'd0, 3'd0, 5'd3, 2'd0, 6'd0});
        push(1, 12'h00C, 3'b010, {1'b1, 12'd0, 3'd0, 3'd0, 5'd21, 2'd0, 6'd0});
        push(1, 12'h010, 3'b010, {1'b1, 12'd0, 3'd0, 3'd0, 5'd20, 2'd0, 6'd21});
        push(1, 12'h014, 3'b010, {1'b1, 12'd0, 3'd0, 3'd0, 5'd4, 2'd0, 6'd63});
        push(1, 12'h018, 3'b010, {1'b1, 12'd0, 3'd0, 3'd0, 5'd0, 2'd0, 6'd0});
        push(1, 12'h01C, 3'b010, {1'b1, 12'd0, 3'd0, 3'd0, 5'd31, 2'd0, 6'd9});
        push(1, 12'h020, 3'b010, {1'b0, 12'd0, 3'd3, 3'd0, 5'd31, 2'd0, 6'd63});
        push(1, 12'h024, 3'b010, 32'h7FFF_FFFF);
        push(1, 12'h028, 3'b010, 32'hFFFF_FFFF);
        for (step = 0; step < 12; step = step + 1) push(0, {5'd0, 5'(step), 2'd0}, 3'b010, 0);
        drain();
        settle_and_compare("boundaries");

        // Unmapped addresses, other sizes, writes to read-only registers
        push(0, 12'h060, 3'b010, 0);
        push(1, 12'h060, 3'b010, random_valid(1));
        push(0, 12'h0FC, 3'b010, 0);
        push(0, 12'h108, 3'b010, 0);
        push(0, 12'h800, 3'b010, 0);
        push(1, 12'h880, 3'b010, random_valid(1));
        push(0, 12'h002, 3'b010, 0);
        push(1, 12'h005, 3'b010, random_valid(1));
        push(1, 12'h102, 3'b010, 0);
        push(0, 12'h004, 3'b000, 0);
        push(0, 12'h004, 3'b001, 0);
        push(1, 12'h004, 3'b000, random_valid(1));
        push(1, 12'h008, 3'b001, random_valid(1));
        push(1, 12'h00C, 3'b011, random_valid(1));
        push(1, 12'h100, 3'b010, 32'h1234_5678);
        push(1, 12'h104, 3'b010, 32'h0000_0007);
        push(0, 12'h100, 3'b010, 0);
        for (step = 0; step < 4; step = step + 1) push(0, {5'd0, 5'(step), 2'd0}, 3'b010, 0);
        drain();
        settle_and_compare("errors");

        $display("%t PHASE %0s", $realtime, "Dropped flag");
        // Set by drop_seen, kept by writes without bit 3 and by a STATUS write that gets ERROR
        pulse_drop_seen();
        push(0, 12'h104, 3'b010, 0);
        drain();
        if (last_rdata[3] !== 1'b1) fail("flag not set by drop_seen");
        push(1, 12'h104, 3'b010, 32'hFFFF_FFF7);
        push(0, 12'h104, 3'b010, 0);
        drain();
        if (last_rdata[3] !== 1'b1) fail("flag cleared by a write with bit 3 at 0");
        push(1, 12'h104, 3'b000, 32'h0000_0008);
        push(1, 12'h104, 3'b001, 32'h0000_0008);
        push(0, 12'h104, 3'b010, 0);
        drain();
        if (last_rdata[3] !== 1'b1) fail("flag cleared by a STATUS write that got ERROR");
        // A read in the data phase of a clear returns the cleared flag
        push(1, 12'h104, 3'b010, 32'h0000_0008);
        push(0, 12'h104, 3'b010, 0);
        drain();
        if (last_rdata[3] !== 1'b0) fail("read in the data phase of a clear did not return the cleared flag");
        // A set and a clear at one edge leave the flag set, from either state
        for (step = 0; step < 2; step = step + 1) begin
            if (step == 1) pulse_drop_seen();
            push(1, 12'h104, 3'b010, 32'h0000_0008);
            push(0, 12'h104, 3'b010, 0);
            @(address_accepted);
            @(negedge clk_fabric);
            drop_seen = 1'b1;
            @(negedge clk_fabric);
            drop_seen = 1'b0;
            drain();
            if (last_rdata[3] !== 1'b1) fail("a set and a clear at one edge did not leave the flag set");
            push(1, 12'h104, 3'b010, 32'h0000_0008);
            drain();
        end
        // A read whose address phase ends at the set edge returns the flag
        push(0, 12'h104, 3'b010, 0);
        @(negedge clk_fabric);
        while (!(hsel && htrans[1])) @(negedge clk_fabric);
        drop_seen = 1'b1;
        @(negedge clk_fabric);
        drop_seen = 1'b0;
        drain();
        if (last_rdata[3] !== 1'b1) fail("read at the set edge did not return the flag");
        // A core reset keeps the flag
        core_reset_pulse(CORE_RESET_CYCLES);
        settle_and_compare("dropped flag core reset");
        push(0, 12'h104, 3'b010, 0);
        drain();
        if (last_rdata[3] !== 1'b1) fail("core reset changed the flag");
        // A fabric reset clears it, also with drop_seen high through the reset
        fork
            fabric_reset_pulse(FABRIC_RESET_CYCLES);
            begin
                @(negedge clk_fabric);
                drop_seen = 1'b1;
                @(negedge fabric_rst_n);
                @(posedge fabric_rst_n);
                drop_seen = 1'b0;
            end
        join
        queue_head = queue_tail;
        push(0, 12'h104, 3'b010, 0);
        settle_and_compare("dropped flag fabric reset");
        if (last_rdata[3] !== 1'b0) fail("flag not cleared by the fabric reset");

        $display("%t PHASE %0s", $realtime, "Second drop flag");
        // Set by a second notice, and each bit cleared alone or both by one write
        push(1, 12'h104, 3'b010, 32'h0000_0018);
        drain();
        for (step = 0; step < 2; step = step + 1) begin
            pulse_drop_seen();
            push(0, 12'h104, 3'b010, 0);
            drain();
            if (last_rdata[4:3] !== {1'(step), 1'b1}) fail("first and second notices after a clear");
        end
        push(1, 12'h104, 3'b010, 32'hFFFF_FFEF);
        push(0, 12'h104, 3'b010, 0);
        drain();
        if (last_rdata[4:3] !== 2'b10) fail("a clear of bit 3 alone");
        pulse_drop_seen();
        push(0, 12'h104, 3'b010, 0);
        drain();
        if (last_rdata[4:3] !== 2'b11) fail("a notice after a clear of bit 3 alone with bit 4 set");
        push(1, 12'h104, 3'b010, 32'hFFFF_FFF7);
        push(0, 12'h104, 3'b010, 0);
        drain();
        if (last_rdata[4:3] !== 2'b01) fail("a clear of bit 4 alone");
        pulse_drop_seen();
        push(0, 12'h104, 3'b010, 0);
        drain();
        if (last_rdata[4:3] !== 2'b11) fail("a notice after a clear of bit 4 alone");
        // A read in the data phase of a clear of both returns both cleared
        push(1, 12'h104, 3'b010, 32'h0000_0018);
        push(0, 12'h104, 3'b010, 0);
        drain();
        if (last_rdata[4:3] !== 2'b00) fail("read in the data phase of a clear of both bits");
        // A notice at the edge of a clear: of bit 3 with the flag set, it is the first drop after the clear; of bit 4,
        // the set wins; of both, only bit 3 is set
        for (step = 0; step < 3; step = step + 1) begin
            pulse_drop_seen();
            push(1, 12'h104, 3'b010, step == 0 ? 32'h0000_0008 : step == 1 ? 32'h0000_0010 : 32'h0000_0018);
            push(0, 12'h104, 3'b010, 0);
            @(address_accepted);
            @(negedge clk_fabric);
            drop_seen = 1'b1;
            @(negedge clk_fabric);
            drop_seen = 1'b0;
            drain();
            if (last_rdata[4:3] !== (step == 1 ? 2'b11 : 2'b01)) fail("a notice at the edge of a clear");
            if (step == 0) begin
                pulse_drop_seen();
                push(0, 12'h104, 3'b010, 0);
                drain();
                if (last_rdata[4:3] !== 2'b11) fail("a notice after one at the edge of a clear of bit 3");
            end
            push(1, 12'h104, 3'b010, 32'h0000_0018);
            drain();
        end
        // A read whose address phase ends at the second set edge returns bit 4
        pulse_drop_seen();
        push(0, 12'h104, 3'b010, 0);
        @(negedge clk_fabric);
        while (!(hsel && htrans[1])) @(negedge clk_fabric);
        drop_seen = 1'b1;
        @(negedge clk_fabric);
        drop_seen = 1'b0;
        drain();
        if (last_rdata[4:3] !== 2'b11) fail("read at the second set edge did not return bit 4");
        // A core reset keeps both bits, a fabric reset clears both
        core_reset_pulse(CORE_RESET_CYCLES);
        settle_and_compare("second drop flag core reset");
        push(0, 12'h104, 3'b010, 0);
        drain();
        if (last_rdata[4:3] !== 2'b11) fail("core reset changed the flags");
        fabric_reset_pulse(FABRIC_RESET_CYCLES);
        queue_head = queue_tail;
        push(0, 12'h104, 3'b010, 0);
        settle_and_compare("second drop flag fabric reset");
        if (last_rdata[4:3] !== 2'b00) fail("flags not cleared by the fabric reset");

        $display("%t PHASE %0s", $realtime, "Back-to-back writes");
        // Back-to-back writes hold the bus while a copy is in flight
        max_write_waits = 0;
        for (step = 0; step < 48; step = step + 1) begin
            push(1, random_definition_address(), 3'b010, random_valid($urandom_range(0, 1)));
            if (step % 5 == 0) push(0, random_definition_address(), 3'b010, 0);
        end
        drain();
        if (max_write_waits < 2) fail("no write was held for a copy in flight");
        $display("back-to-back writes: most wait states %0d", max_write_waits);
        settle_and_compare("back-to-back");

        $display("%t PHASE %0s", $realtime, "Core held in reset");
        // Core held in reset: writes complete at once, the core gets them after release.
        // A copy is in flight when the reset starts, and is abandoned.
        push(1, 12'h010, 3'b010, random_valid(1));
        @(address_accepted);
        @(posedge clk_fabric);
        rst_core_pin_n = 1'b0;
        repeat (20) @(posedge clk_fabric);
        expect_status_valid = 1;
        expect_status = 32'h5;
        push(0, 12'h104, 3'b010, 0);
        drain();
        expect_status_valid = 0;
        max_write_waits = 0;
        for (step = 0; step < 24; step = step + 1) push(1, {5'd0, 5'(step), 2'd0}, 3'b010, random_valid(1));
        drain();
        if (max_write_waits != 1) fail("write held while the core is in reset");
        for (step = 0; step < 24; step = step + 1) push(0, {5'd0, 5'(step), 2'd0}, 3'b010, 0);
        drain();
        #(0.2);
        rst_core_pin_n = 1'b1;
        settle_and_compare("core reset hold");

        $display("%t PHASE %0s", $realtime, "Core reset at each core cycle");
        // Core reset at each core cycle of a definition copy
        for (round = 0; round < 2; round = round + 1) begin
            for (offset = 0; offset < 48; offset = offset + 1) begin
                push(1, random_definition_address(), 3'b010, random_valid(1));
                @(address_accepted);
                repeat (offset) @(posedge clk_core);
                core_reset_pulse(round == 0 ? CORE_RESET_CYCLES : short_core_reset);
                // first fabric cycle after the core reset ends
                @(posedge core_rst_n);
                push(1, random_definition_address(), 3'b010, random_valid(1));
                settle_and_compare("core reset in a copy");
            end
        end

        $display("%t PHASE %0s", $realtime, "Fabric reset at each core cycle");
        // Fabric reset at each core cycle of a definition copy
        for (round = 0; round < 2; round = round + 1) begin
            for (offset = 0; offset < 48; offset = offset + 1) begin
                for (step = 0; step < 3; step = step + 1) push(1, random_definition_address(), 3'b010, random_valid(1));
                @(address_accepted);
                @(address_accepted);
                repeat (offset) @(posedge clk_core);
                fabric_reset_pulse(round == 0 ? FABRIC_RESET_CYCLES : short_fabric_reset);
                // the master queue is emptied by the reset and refilled for the first cycle after it
                queue_head = queue_tail;
                push(1, random_definition_address(), 3'b010, random_valid(1));
                push(0, 12'h100, 3'b010, 0);
                settle_and_compare("fabric reset in a copy");
                if (completed == 0) fail("nothing completed");
            end
        end

        $display("%t PHASE %0s", $realtime, "Both resets together");
        // Both resets together, and overlapping
        for (offset = 0; offset < 24; offset = offset + 1) begin
            for (step = 0; step < 3; step = step + 1) push(1, random_definition_address(), 3'b010, random_valid(1));
            @(address_accepted);
            repeat (offset) @(posedge clk_core);
            fork
                core_reset_pulse(CORE_RESET_CYCLES);
                begin
                    repeat (offset % 7) @(posedge clk_core);
                    fabric_reset_pulse(FABRIC_RESET_CYCLES);
                end
            join
            queue_head = queue_tail;
            push(1, random_definition_address(), 3'b010, random_valid(1));
            settle_and_compare("both resets");
        end

        $display("%t PHASE %0s", $realtime, "Random traffic with random resets");
        // Random traffic with random resets and random notices
        drop_percent = 2;
        for (round = 0; round < 40; round = round + 1) begin
            for (step = 0; step < 8; step = step + 1) begin
                case ($urandom_range(0, 7))
                    0: push(0, 12'h104, 3'b010, 0);
                    6: push(1, 12'h104, 3'b010, $urandom);
                    7: begin
                        push(1, 12'h104, 3'b010, 32'h0000_0008);
                        push(0, 12'h104, 3'b010, 0);
                    end
                    1: push(1, 12'($urandom_range(0, 12'h110)) & 12'hFFC, 3'b010, $urandom);
                    2: push(0, random_definition_address(), 3'($urandom_range(0, 2)), 0);
                    default: push(1, random_definition_address(), 3'b010, random_valid($urandom_range(0, 1)));
                endcase
            end
            repeat ($urandom_range(0, 60)) @(posedge clk_core);
            case ($urandom_range(0, 3))
                0: core_reset_pulse($urandom_range(CORE_RESET_CYCLES, 40));
                1: begin
                    fabric_reset_pulse($urandom_range(FABRIC_RESET_CYCLES, 20));
                    queue_head = queue_tail;
                end
                default: ;
            endcase
            settle_and_compare("random");
        end
        drop_percent = 0;

        $display("completed %0d transfers, %0d abandoned by reset, %0d OKAY writes, %0d ERROR, %0d copies, %0d def_update",
                 completed, abandoned, okay_writes, error_count, copies, updates);
        $display("%0d STATUS reads checked, %0d of them with the dropped flag set, %0d with the second drop flag set",
                 status_reads, dropped_reads, again_reads);
        if (dropped_reads < 10 || status_reads - dropped_reads < 10) fail("too few STATUS reads with the flag set or clear");
        if (again_reads < 10 || status_reads - again_reads < 10)
            fail("too few STATUS reads with the second drop flag set or clear");
        if (errors == 0 && checker_errors == 0) $display("UNIT PASS");
        else $error("UNIT FAIL: %0d bench errors, %0d protocol errors", errors, checker_errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        #(2_000_000);
        $error("UNIT FAIL: watchdog");
        $finish;
    end

endmodule
