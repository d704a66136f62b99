// Header check: CRC-8 (0x07, initial 0, no reflection) over header bits 63 down to 8
module mac_crc8_d56 (
    input  [63:8] header,
    output [7:0]  crc_out
);

    reg [7:0] state;
    integer   i;

    always @(*) begin
        state = 8'h00;
        for (i = 63; i >= 8; i = i - 1) begin
            state = {state[6:0], 1'b0} ^ ({8{state[7] ^ header[i]}} & 8'h07);
        end
    end

    assign crc_out = state;

endmodule
