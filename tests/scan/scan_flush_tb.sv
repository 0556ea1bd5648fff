// Scan shift through every chain of the routed netlist, checked against the chain list.
`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS = 16;
    localparam int MAX_LENGTH = 4096;
    localparam int EXTRA_CYCLES = 256;

    // PORTS
    logic        clk = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    implied_pricer dut (
        .clk_core      (clk),
        .clk_fabric    (clk),
        .rst_core_n    (1'b1),
        .rst_fabric_n  (1'b1),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .upd_valid     (1'b0),
        .upd_data      ('0),
        .upd_ready     (),
        .imp_valid     (),
        .imp_data      (),
        .imp_ready     (1'b0),
        .ahb_hsel      (1'b0),
        .ahb_haddr     ('0),
        .ahb_htrans    ('0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     ('0),
        .ahb_hburst    ('0),
        .ahb_hprot     ('0),
        .ahb_hwdata    ('0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     ()
    );

    // Both clocks at the 100 MHz shift rate
    always #5 clk = ~clk;

    // CHAIN LIST
    // Lines "chain position instance clock inversions"; a chain's length is its
    // last position, and the parity of its last flop's inversions says whether
    // scan_out carries the bit shifted in or its complement
    int length [CHAINS];
    int parity [CHAINS];
    int faults = 0;

    task automatic read_chains(input string path);
        int    file;
        string line;
        int    chain;
        int    position;
        string flop;
        string clock;
        int    inversions;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL scan_flush: cannot read the chain list %s", path);
            $fatal(1);
        end
        for (int c = 0; c < CHAINS; c++) begin
            length[c] = 0;
        end
        while ($fgets(line, file) != 0) begin
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end
            if ($sscanf(line, "%d %d %s %s %d", chain, position, flop, clock, inversions) != 5) begin
                $display("FAIL scan_flush: unparsed line in the chain list: %s", line);
                $fatal(1);
            end
            if (chain < 0 || chain >= CHAINS || position != length[chain] + 1 || position > MAX_LENGTH) begin
                $display("FAIL scan_flush: chain list out of order at chain %0d position %0d", chain, position);
                $fatal(1);
            end
            length[chain] = position;
            parity[chain] = inversions % 2;
        end
        $fclose(file);
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] == 0) begin
                $display("FAIL scan_flush: chain %0d is not in the chain list", c);
                $fatal(1);
            end
        end
    endtask

    // SHIFT
    // One bit a cycle into every chain, from a generator of its own
    bit sent [CHAINS][2 * MAX_LENGTH + EXTRA_CYCLES];
    bit seen [CHAINS][2 * MAX_LENGTH + EXTRA_CYCLES];

    function automatic int unsigned next_state(input int unsigned state);
        int unsigned value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // Delay at which scan_out follows scan_in with one fixed polarity, or -1
    function automatic int measured_length(input int chain, input int cycles);
        for (int delay = 1; delay < cycles - 64; delay++) begin
            int agree = 0;
            for (int k = 0; k + delay < cycles; k++) begin
                agree += (seen[chain][k + delay] == sent[chain][k]) ? 1 : 0;
            end
            if (agree == 0 || agree == cycles - delay) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin
        string       path;
        int          cycles;
        int unsigned state [CHAINS];
        int          longest = 0;
        int          shortest = MAX_LENGTH;
        int          checked = 0;

        if (!$value$plusargs("chains=%s", path)) begin
            $display("FAIL scan_flush: no +chains=FILE given");
            $fatal(1);
        end
        read_chains(path);
        for (int c = 0; c < CHAINS; c++) begin
            longest = (length[c] > longest) ? length[c] : longest;
            shortest = (length[c] < shortest) ? length[c] : shortest;
            state[c] = 32'h9E37_79B9 * (c + 1);
        end
        // Every flop's first content leaves, then a whole chain's length of the pattern and more
        cycles = 2 * longest + EXTRA_CYCLES;

        // Drive on the falling edge, sample the value of the last rising edge
        for (int k = 0; k < cycles; k++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                seen[c][k] = scan_out[c];
                state[c] = next_state(state[c]);
                sent[c][k] = state[c][31];
                scan_in[c] = sent[c][k];
            end
        end

        // CHECK
        // After its first length cycles, scan_out gives what went in length cycles before
        for (int c = 0; c < CHAINS; c++) begin
            int wrong;
            int first_wrong;
            wrong = 0;
            first_wrong = -1;
            for (int k = 0; k + length[c] < cycles; k++) begin
                if (seen[c][k + length[c]] != (sent[c][k] ^ bit'(parity[c]))) begin
                    wrong++;
                    if (first_wrong < 0) begin
                        first_wrong = k;
                    end
                end
            end
            checked += cycles - length[c];
            if (wrong > 0) begin
                faults++;
                $display("FAIL scan_flush chain %0d: %0d of %0d bits wrong after %0d flops, first the bit sent in cycle %0d; scan_out follows scan_in after %0d cycles",
                         c, wrong, cycles - length[c], length[c], first_wrong, measured_length(c, cycles));
            end else begin
                string polarity;
                polarity = parity[c] ? "inverted" : "as sent";
                $display("chain %0d: %0d flops, %0d bits through, %s", c, length[c], cycles - length[c], polarity);
            end
        end
        if (faults > 0) begin
            $display("FAIL scan_flush: %0d of %0d chains wrong", faults, CHAINS);
            $fatal(1);
        end
        $display("PASS scan_flush: %0d chains, %0d to %0d flops, %0d bits checked", CHAINS,
                 shortest, longest, checked);
        $finish;
    end

endmodule
