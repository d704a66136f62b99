// 512x64 single-port SRAM with a registered read port
module mac_sram_512x64 (
    input         clk,
    input         scan_en,
    input         enable,
    input         write,
    input  [8:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    wire        macro_enable;
    wire [63:0] macro_dout;
    wire        capture_clk;
    reg         read_pending;
    reg  [63:0] capture;

    // Enables stay off during scan shift because the chains toggle every input.
    assign macro_enable = enable & ~scan_en;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // The macro's clock-to-output leaves almost nothing of the period, so its
    // output goes only into this register, which is placed at the pins.
    always @(posedge clk) begin
        read_pending <= macro_enable & ~write;
    end

    mac_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (read_pending),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture <= macro_dout;
    end

    assign rdata = capture;

endmodule
