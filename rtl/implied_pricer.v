// Pack and bundle implied pricer for two interest-rate futures books.
module implied_pricer #(
    parameter LEG_SLOTS = 20
) (
    input  wire        clk_core,
    input  wire        clk_fabric,
    input  wire        rst_core_n,
    input  wire        rst_fabric_n,

    // DECODER LINK
    input  wire        upd_valid,
    output wire        upd_ready,
    input  wire [76:0] upd_data,

    // TRIGGER LINK
    output wire        imp_valid,
    input  wire        imp_ready,
    output wire [75:0] imp_data,

    // AHB-LITE SLAVE
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]  ahb_hburst,       // bursts are taken as single transfers
    input  wire [3:0]  ahb_hprot,        // every access is allowed
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    // SCAN
    input  wire        scan_en,
    input  wire        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] scan_in,          // connected when the chains are stitched
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] scan_out
);

    localparam OUT_DEPTH = 6;

    // Chains are stitched after placement; until then the outputs are tied low
    assign scan_out = 16'd0;

    // RESETS
    wire core_rst_n;
    wire fabric_rst_n;

    reset_sync u_core_reset (
        .clk         (clk_core),
        .rst_async_n (rst_core_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_rst_n)
    );

    reset_sync u_fabric_reset (
        .clk         (clk_fabric),
        .rst_async_n (rst_fabric_n),
        .scan_mode   (scan_mode),
        .rst_n       (fabric_rst_n)
    );

    // INGEST
    wire [9:0]  q_offer;
    wire [1:0]  q_action;
    wire        q_side;
    wire [1:0]  q_row;
    wire [3:0]  q_level;
    wire [31:0] q_price;
    wire [31:0] q_qty;
    wire [9:0]  q_full;
    wire [9:0]  bank_clear_active;
    wire        clear_active;
    wire        ingest_dropped;

    assign clear_active = |bank_clear_active;

    ingest u_ingest (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .upd_valid    (upd_valid),
        .upd_data     (upd_data),
        .upd_ready    (upd_ready),
        .clear_active (clear_active),
        .q_offer      (q_offer),
        .q_action     (q_action),
        .q_side       (q_side),
        .q_row        (q_row),
        .q_level      (q_level),
        .q_price      (q_price),
        .q_qty        (q_qty),
        .q_full       (q_full),
        .update_dropped (ingest_dropped)
    );

    // LADDER BANKS
    wire [9:0]   bid_rd_req;
    wire [19:0]  bid_rd_row;
    wire [39:0]  bid_rd_level;
    wire [9:0]   bid_rd_upper;
    wire [9:0]   bid_rd_grant;
    wire [9:0]   bid_rd_valid;
    wire [9:0]   bid_rd_valid_upper;
    wire [9:0]   offer_rd_req;
    wire [19:0]  offer_rd_row;
    wire [39:0]  offer_rd_level;
    wire [9:0]   offer_rd_upper;
    wire [9:0]   offer_rd_grant;
    wire [9:0]   offer_rd_valid;
    wire [9:0]   offer_rd_valid_upper;
    wire [639:0] bank_rd_data;
    wire [9:0]   bank_busy;
    wire [19:0]  bank_busy_row;
    wire [9:0]   bank_busy_side;
    wire [9:0]   bank_done;
    wire [19:0]  bank_done_row;
    wire [9:0]   bank_done_side;
    wire [79:0]  hold_mask;
    wire [9:0]   bank_dropped;

    genvar b;
    generate
        for (b = 0; b < 10; b = b + 1) begin : g_bank
            ladder_bank #(
                .BANK (b)
            ) u_bank (
                .clk                  (clk_core),
                .rst_n                (core_rst_n),
                .scan_en              (scan_en),
                .q_offer              (q_offer[b]),
                .q_action             (q_action),
                .q_side               (q_side),
                .q_row                (q_row),
                .q_level              (q_level),
                .q_price              (q_price),
                .q_qty                (q_qty),
                .q_full               (q_full[b]),
                .bid_rd_req           (bid_rd_req[b]),
                .bid_rd_row           (bid_rd_row[2 * b +: 2]),
                .bid_rd_level         (bid_rd_level[4 * b +: 4]),
                .bid_rd_upper         (bid_rd_upper[b]),
                .bid_rd_grant         (bid_rd_grant[b]),
                .bid_rd_valid         (bid_rd_valid[b]),
                .bid_rd_valid_upper   (bid_rd_valid_upper[b]),
                .offer_rd_req         (offer_rd_req[b]),
                .offer_rd_row         (offer_rd_row[2 * b +: 2]),
                .offer_rd_level       (offer_rd_level[4 * b +: 4]),
                .offer_rd_upper       (offer_rd_upper[b]),
                .offer_rd_grant       (offer_rd_grant[b]),
                .offer_rd_valid       (offer_rd_valid[b]),
                .offer_rd_valid_upper (offer_rd_valid_upper[b]),
                .rd_data              (bank_rd_data[64 * b +: 64]),
                .ladder_busy          (bank_busy[b]),
                .busy_row             (bank_busy_row[2 * b +: 2]),
                .busy_side            (bank_busy_side[b]),
                .upd_done             (bank_done[b]),
                .done_row             (bank_done_row[2 * b +: 2]),
                .done_side            (bank_done_side[b]),
                .clear_active         (bank_clear_active[b]),
                .hold_mask            (hold_mask),
                .update_dropped       (bank_dropped[b])
            );
        end
    endgenerate

    // TRIGGER
    wire [359:0] def_table;
    wire         def_update;
    wire [4:0]   def_index;
    wire         bid_walk_valid;
    wire [4:0]   bid_walk_strategy;
    wire         bid_walk_enable;
    wire [5:0]   bid_walk_first_leg;
    wire [4:0]   bid_walk_leg_count;
    wire [2:0]   bid_walk_tick_log2;
    wire         bid_walk_cancel;
    wire         bid_walk_take;
    wire         bid_walk_active;
    wire         bid_walk_stall;
    wire         offer_walk_valid;
    wire [4:0]   offer_walk_strategy;
    wire         offer_walk_enable;
    wire [5:0]   offer_walk_first_leg;
    wire [4:0]   offer_walk_leg_count;
    wire [2:0]   offer_walk_tick_log2;
    wire         offer_walk_cancel;
    wire         offer_walk_take;
    wire         offer_walk_active;
    wire         offer_walk_stall;

    trigger u_trigger (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .def_table            (def_table),
        .def_update           (def_update),
        .def_index            (def_index),
        .bank_busy            (bank_busy),
        .bank_busy_row        (bank_busy_row),
        .bank_busy_side       (bank_busy_side),
        .bank_done            (bank_done),
        .bank_done_row        (bank_done_row),
        .bank_done_side       (bank_done_side),
        .clear_active         (clear_active),
        .hold_mask            (hold_mask),
        .bid_walk_valid       (bid_walk_valid),
        .bid_walk_strategy    (bid_walk_strategy),
        .bid_walk_enable      (bid_walk_enable),
        .bid_walk_first_leg   (bid_walk_first_leg),
        .bid_walk_leg_count   (bid_walk_leg_count),
        .bid_walk_tick_log2   (bid_walk_tick_log2),
        .bid_walk_cancel      (bid_walk_cancel),
        .bid_walk_take        (bid_walk_take),
        .bid_walk_active      (bid_walk_active),
        .bid_walk_stall       (bid_walk_stall),
        .offer_walk_valid     (offer_walk_valid),
        .offer_walk_strategy  (offer_walk_strategy),
        .offer_walk_enable    (offer_walk_enable),
        .offer_walk_first_leg (offer_walk_first_leg),
        .offer_walk_leg_count (offer_walk_leg_count),
        .offer_walk_tick_log2 (offer_walk_tick_log2),
        .offer_walk_cancel    (offer_walk_cancel),
        .offer_walk_take      (offer_walk_take),
        .offer_walk_active    (offer_walk_active),
        .offer_walk_stall     (offer_walk_stall)
    );

    // WALKERS
    wire        bid_rec_valid;
    wire [75:0] bid_rec_data;
    wire        bid_credit_return;
    wire        offer_rec_valid;
    wire [75:0] offer_rec_data;
    wire        offer_credit_return;

    walker #(
        .SIDE      (0),
        .LEG_SLOTS (LEG_SLOTS),
        .OUT_DEPTH (OUT_DEPTH)
    ) u_walker_bid (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .walk_valid          (bid_walk_valid),
        .walk_strategy       (bid_walk_strategy),
        .walk_enable         (bid_walk_enable),
        .walk_first_leg      (bid_walk_first_leg),
        .walk_leg_count      (bid_walk_leg_count),
        .walk_tick_log2      (bid_walk_tick_log2),
        .walk_cancel         (bid_walk_cancel),
        .walk_take           (bid_walk_take),
        .walk_active         (bid_walk_active),
        .walk_stall          (bid_walk_stall),
        .bank_rd_req         (bid_rd_req),
        .bank_rd_row         (bid_rd_row),
        .bank_rd_level       (bid_rd_level),
        .bank_rd_upper       (bid_rd_upper),
        .bank_rd_grant       (bid_rd_grant),
        .bank_rd_data        (bank_rd_data),
        .bank_rd_valid       (bid_rd_valid),
        .bank_rd_valid_upper (bid_rd_valid_upper),
        .rec_valid           (bid_rec_valid),
        .rec_data            (bid_rec_data),
        .credit_return       (bid_credit_return)
    );

    walker #(
        .SIDE      (1),
        .LEG_SLOTS (LEG_SLOTS),
        .OUT_DEPTH (OUT_DEPTH)
    ) u_walker_offer (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .walk_valid          (offer_walk_valid),
        .walk_strategy       (offer_walk_strategy),
        .walk_enable         (offer_walk_enable),
        .walk_first_leg      (offer_walk_first_leg),
        .walk_leg_count      (offer_walk_leg_count),
        .walk_tick_log2      (offer_walk_tick_log2),
        .walk_cancel         (offer_walk_cancel),
        .walk_take           (offer_walk_take),
        .walk_active         (offer_walk_active),
        .walk_stall          (offer_walk_stall),
        .bank_rd_req         (offer_rd_req),
        .bank_rd_row         (offer_rd_row),
        .bank_rd_level       (offer_rd_level),
        .bank_rd_upper       (offer_rd_upper),
        .bank_rd_grant       (offer_rd_grant),
        .bank_rd_data        (bank_rd_data),
        .bank_rd_valid       (offer_rd_valid),
        .bank_rd_valid_upper (offer_rd_valid_upper),
        .rec_valid           (offer_rec_valid),
        .rec_data            (offer_rec_data),
        .credit_return       (offer_credit_return)
    );

    // OUTPUT
    out_arbiter #(
        .OUT_DEPTH (OUT_DEPTH)
    ) u_out_arbiter (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .bid_rec_valid       (bid_rec_valid),
        .bid_rec_data        (bid_rec_data),
        .bid_credit_return   (bid_credit_return),
        .offer_rec_valid     (offer_rec_valid),
        .offer_rec_data      (offer_rec_data),
        .offer_credit_return (offer_credit_return),
        .imp_valid           (imp_valid),
        .imp_data            (imp_data),
        .imp_ready           (imp_ready)
    );

    // DROP NOTICE
    wire drop;
    wire drop_seen;

    assign drop = ingest_dropped | (|bank_dropped);

    drop_crossing u_drop_crossing (
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .drop         (drop),
        .clk_fabric   (clk_fabric),
        .fabric_rst_n (fabric_rst_n),
        .drop_seen    (drop_seen)
    );

    // DEFINITIONS
    wire        copy_start;
    wire [4:0]  copy_index;
    wire [14:0] copy_entry;
    wire        copy_busy;
    wire        core_ready;

    ahb_regs u_ahb_regs (
        .clk           (clk_fabric),
        .rst_n         (fabric_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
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

endmodule
