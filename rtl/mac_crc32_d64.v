// CRC-32 (reflected 0xEDB88320) update over one 64-bit beat, byte 0 first
module mac_crc32_d64 (
    input  [31:0] crc_in,
    input  [63:0] data,
    output [31:0] crc_out
);

    reg [31:0] state;
    integer    i;

    // Reflected CRC takes bit 0 of byte 0 first, which is data[0] upward.
    always @(*) begin
        state = crc_in;
        for (i = 0; i < 64; i = i + 1) begin
            state = {1'b0, state[31:1]} ^ ({32{state[0] ^ data[i]}} & 32'hEDB88320);
        end
    end

    assign crc_out = state;

endmodule
