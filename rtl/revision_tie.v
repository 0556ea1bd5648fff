// Metal revision field of the ID register, from a tie-high and a tie-low cell for each bit.
module revision_tie #(
    parameter [7:0] VALUE = 8'h00
) (
    output wire [7:0] revision
);

    genvar bit_index;

    // A metal-only change turns a bit by moving its net from one cell of the pair to the other.
    // dont_touch keeps the unread cell of each pair, and keeps both out of other constants.
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            /* verilator lint_off UNUSEDSIGNAL */
            wire tie_high;
            wire tie_low;
            /* verilator lint_on UNUSEDSIGNAL */

            (* dont_touch = "true" *)
            TIEHIx1_ASAP7_75t_L u_tie_high (
                .H (tie_high)
            );

            (* dont_touch = "true" *)
            TIELOx1_ASAP7_75t_L u_tie_low (
                .L (tie_low)
            );

            assign revision[bit_index] = VALUE[bit_index] ? tie_high : tie_low;
        end
    endgenerate

endmodule
