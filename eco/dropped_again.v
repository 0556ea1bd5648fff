// Release 2.1's patch for STATUS.dropped_again, built from release 2.0's spare cells.
module dropped_again_patch (
    input  wire notice_n,        // inverted synchronized drop notice
    input  wire seen,            // drop notice already seen
    input  wire dropped_kept_n,  // low while bit 3 is set and not cleared at this edge
    input  wire status_write,    // data phase of a STATUS write
    input  wire hwdata_4,        // ahb_hwdata[4] after its input buffer
    input  wire rst_n,           // fabric reset as the dropped flag takes it
    input  wire status_select,   // STATUS term of ahb_hrdata's read multiplexer
    input  wire read_old_4,      // release 2.0's read value of ahb_hrdata[4]
    output wire read_new_4       // read value of ahb_hrdata[4] with STATUS bit 4
);

    // NEXT STATE
    wire drop_seen;
    wire dropped_kept;
    wire clear_n;
    wire again_next;
    wire again_d_n;
    wire dropped_again;

    NOR2x1_ASAP7_75t_L u_drop_seen (
        .A (notice_n),
        .B (seen),
        .Y (drop_seen)
    );

    INVx2_ASAP7_75t_L u_dropped_kept (
        .A (dropped_kept_n),
        .Y (dropped_kept)
    );

    NAND2x2_ASAP7_75t_L u_clear_n (
        .A (status_write),
        .B (hwdata_4),
        .Y (clear_n)
    );

    AO22x1_ASAP7_75t_L u_again_next (
        .A1 (drop_seen),
        .A2 (dropped_kept),
        .B1 (dropped_again),
        .B2 (clear_n),
        .Y  (again_next)
    );

    NAND2x2_ASAP7_75t_L u_again_d_n (
        .A (rst_n),
        .B (again_next),
        .Y (again_d_n)
    );

    // The scan flop stores the complement of its next state, so QN is the flag
    SDFHx1_ASAP7_75t_L u_dropped_again (
        .D  (again_d_n),
        .QN (dropped_again)
    );

    // READ VALUE
    wire again_reset_next;
    wire read_new_4_n;

    INVx2_ASAP7_75t_L u_again_reset_next (
        .A (again_d_n),
        .Y (again_reset_next)
    );

    AOI21x1_ASAP7_75t_L u_read_new_4_n (
        .A1 (status_select),
        .A2 (again_reset_next),
        .B  (read_old_4),
        .Y  (read_new_4_n)
    );

    INVx2_ASAP7_75t_L u_read_new_4 (
        .A (read_new_4_n),
        .Y (read_new_4)
    );

endmodule
