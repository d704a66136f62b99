// Latch-based clock gate, held open while scan_en is high
module mac_clock_gate (
    input  clk,
    input  enable,
    input  scan_en,
    output gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gclk)
    );

endmodule
