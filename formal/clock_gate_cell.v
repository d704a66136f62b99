// The kit's clock gate for the proofs, a latch open while CLK is low and an AND
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enabled;

    always @* begin
        if (!CLK) begin
            enabled = GATE | SCE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule
