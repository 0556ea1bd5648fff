// AHB-Lite register slave holding the master copy of the strategy definitions.
module ahb_regs (
    input  wire        clk,
    input  wire        rst_n,

    // AHB-LITE SLAVE
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  ahb_htrans,       // bit 0 tells SEQ from NONSEQ, which the slave treats alike
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,       // bits outside the fields are dropped and read as zero
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,

    // DEFINITION COPY
    output wire        copy_start,
    output wire [4:0]  copy_index,
    output wire [14:0] copy_entry,
    input  wire        copy_busy,
    input  wire        core_ready,

    // DROP NOTICE
    input  wire        drop_seen
);

`ifdef IMPLIED_PRICER_RECT
    localparam [15:0] PART = 16'h4952;
    localparam [7:0]  BASE_RELEASE = 8'h05;
`else
    localparam [15:0] PART = 16'h4950;
    localparam [7:0]  BASE_RELEASE = 8'h04;
`endif
    localparam [4:0]  LAST_DEFINITION = 5'd23;

    // ADDRESS PHASE DECODE
    wire       transfer;
    wire       size_word;
    wire       address_definition;
    wire       address_identity;
    wire       address_status;
    wire       access_error;
    wire       definition_write;

    assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign size_word = ahb_hsize == 3'b010;
    assign address_definition = (ahb_haddr[11:7] == 5'd0) & (ahb_haddr[6:2] <= LAST_DEFINITION) & (ahb_haddr[1:0] == 2'd0);
    assign address_identity = ahb_haddr == 12'h100;
    assign address_status = ahb_haddr == 12'h104;
    assign access_error = ~size_word | ~(address_definition | address_status | (address_identity & ~ahb_hwrite));
    assign definition_write = address_definition & ahb_hwrite;

    // WRITE DATA CHECK
    wire [14:0] write_entry;
    wire [6:0]  write_end;
    wire        write_invalid;

    assign write_entry = {ahb_hwdata[31], ahb_hwdata[18:16], ahb_hwdata[12:8], ahb_hwdata[5:0]};
    assign write_end = {1'b0, ahb_hwdata[5:0]} + {2'b00, ahb_hwdata[12:8]};
    assign write_invalid = ahb_hwdata[31] & ((ahb_hwdata[12:8] < 5'd4) | (ahb_hwdata[12:8] > 5'd20) | (write_end > 7'd40));

    // DATA PHASE STATE
    reg         write_phase;             // first data cycle of a definition write
    reg         write_hold;              // write waits for the copy in flight
    reg  [4:0]  write_index;
    reg  [14:0] hold_entry;
    wire        commit_allowed;
    wire        commit;
    wire [14:0] commit_entry;

    // The bus is held only while a copy is in flight to a core that is out of reset
    assign commit_allowed = ~core_ready | ~copy_busy;
    assign commit = commit_allowed & ((write_phase & ~write_invalid) | write_hold);
    assign commit_entry = write_phase ? write_entry : hold_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            write_phase <= 1'b0;
            write_hold <= 1'b0;
        end else if (!ahb_hreadyout && ahb_hresp) begin
            ahb_hreadyout <= 1'b1;
        end else if (write_phase) begin
            write_phase <= 1'b0;
            if (write_invalid) begin
                ahb_hresp <= 1'b1;
            end else if (commit_allowed) begin
                ahb_hreadyout <= 1'b1;
            end else begin
                write_hold <= 1'b1;
            end
        end else if (write_hold) begin
            if (commit_allowed) begin
                ahb_hreadyout <= 1'b1;
                write_hold <= 1'b0;
            end
        end else if (transfer && access_error) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
        end else if (transfer && definition_write) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
            write_phase <= 1'b1;
        end else begin
            ahb_hresp <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (transfer) begin
            write_index <= ahb_haddr[6:2];
        end
    end

    always @(posedge clk) begin
        if (write_phase) begin
            hold_entry <= write_entry;
        end
    end

    // MASTER COPY
    reg [14:0] definition [0:23];
    integer    index;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (index = 0; index < 24; index = index + 1) begin
                definition[index] <= 15'd0;
            end
        end else if (commit) begin
            definition[write_index] <= commit_entry;
        end
    end

    // RESEND
    // Every definition is copied again after either reset, in index order.
    reg        resend_active;
    reg  [4:0] resend_index;
    wire       resend_step;
    wire       write_copy;

    assign write_copy = commit & core_ready;
    assign resend_step = resend_active & core_ready & ~copy_busy & ~commit;

    always @(posedge clk) begin
        if (!rst_n) begin
            resend_active <= 1'b1;
            resend_index <= 5'd0;
        end else if (!core_ready) begin
            resend_active <= 1'b1;
            resend_index <= 5'd0;
        end else if (resend_step) begin
            resend_index <= resend_index + 5'd1;
            if (resend_index == LAST_DEFINITION) begin
                resend_active <= 1'b0;
                resend_index <= 5'd0;
            end
        end
    end

    reg [14:0] resend_entry;
    integer    source;

    always @(*) begin
        resend_entry = 15'd0;
        for (source = 0; source < 24; source = source + 1) begin
            if (resend_index == source[4:0]) begin
                resend_entry = definition[source];
            end
        end
    end

    assign copy_start = write_copy | resend_step;
    assign copy_index = write_copy ? write_index : resend_index;
    assign copy_entry = write_copy ? commit_entry : resend_entry;

    // DROPPED FLAG
    // A STATUS write has no wait state, so its data is taken in its only data cycle
    reg  status_write_phase;
    reg  dropped;
    wire dropped_clear;
    wire dropped_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            status_write_phase <= 1'b0;
        end else begin
            status_write_phase <= transfer & address_status & ahb_hwrite & size_word;
        end
    end

    // A notice and a clear in the same cycle leave the flag set
    assign dropped_clear = status_write_phase & ahb_hwdata[3];
    assign dropped_next = drop_seen | (dropped & ~dropped_clear);

    always @(posedge clk) begin
        if (!rst_n) begin
            dropped <= 1'b0;
        end else begin
            dropped <= dropped_next;
        end
    end

    // SECOND DROP FLAG
    reg  dropped_again;
    wire dropped_again_clear;
    wire dropped_again_next;

    // A clear of bit 3 acts before a notice at its edge, as for bit 3, so that notice is the first drop after it
    assign dropped_again_clear = status_write_phase & ahb_hwdata[4];
    assign dropped_again_next = (drop_seen & dropped & ~dropped_clear) | (dropped_again & ~dropped_again_clear);

    always @(posedge clk) begin
        if (!rst_n) begin
            dropped_again <= 1'b0;
        end else begin
            dropped_again <= dropped_again_next;
        end
    end

    // READ DATA
    reg  [14:0] read_entry;
    wire [7:0]  metal_revision;
    wire [31:0] identity;
    wire [31:0] status;
    integer     select;

    revision_tie #(
        .VALUE (8'h00)
    ) u_revision (
        .revision (metal_revision)
    );

    assign identity = {PART, BASE_RELEASE, metal_revision};

    always @(*) begin
        read_entry = 15'd0;
        for (select = 0; select < 24; select = select + 1) begin
            if (ahb_haddr[6:2] == select[4:0]) begin
                read_entry = definition[select];
            end
        end
    end

    // A read in the data cycle of a clear returns the cleared flag
    assign status = {27'd0, dropped_again_next, dropped_next, resend_active, copy_busy, ~core_ready};

    always @(posedge clk) begin
        if (!rst_n) begin
            ahb_hrdata <= 32'd0;
        end else if (transfer && !ahb_hwrite) begin
            if (address_definition) begin
                ahb_hrdata <= {read_entry[14], 12'd0, read_entry[13:11], 3'd0, read_entry[10:6], 2'd0, read_entry[5:0]};
            end else if (address_identity) begin
                ahb_hrdata <= identity;
            end else if (address_status) begin
                ahb_hrdata <= status;
            end
        end
    end

endmodule
