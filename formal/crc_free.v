// The CRC functions for the proofs, whose outputs may take any value
module mac_crc32_d64 (
    input  [31:0] crc_in,
    input  [63:0] data,
    output [31:0] crc_out
);

    (* anyseq *) wire [31:0] value;

    assign crc_out = value;

endmodule

module mac_crc8_d56 (
    input  [63:8] header,
    output [7:0]  crc_out
);

    (* anyseq *) wire [7:0] value;

    assign crc_out = value;

endmodule
