// Clock root select between the functional clock and scan_clk
module mac_clock_mux (
    input  func_clk,
    input  scan_clk,
    input  scan_mode,
    output clk
);

    sg13g2_mux2_2 u_cell (
        .A0 (func_clk),
        .A1 (scan_clk),
        .S  (scan_mode),
        .X  (clk)
    );

endmodule
