// Integrated clock gate with a scan test enable.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    // Kit ICG: the latch is open while clk is low, and scan_en forces the clock on in shift
    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
