// Reorder buffer of four 512x64 SRAMs striped by beat, where writes win a bank conflict
module mac_reorder_buffer (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             write_valid,
    input      [5:0]  write_slot,
    input      [4:0]  write_beat,
    input      [63:0] write_data,

    input             read_valid,
    input      [5:0]  read_slot,
    input      [4:0]  read_beat,
    output            read_grant,
    output reg        read_data_valid,
    output reg [63:0] read_data
);

    wire [8:0]   write_addr = {write_slot, write_beat[4:2]};
    wire [8:0]   read_addr  = {read_slot, read_beat[4:2]};
    wire [3:0]   write_hit;
    wire [3:0]   read_hit;
    wire [255:0] bank_data;

    assign read_grant = read_valid & ~(write_valid & (write_beat[1:0] == read_beat[1:0]));

    // Banks
    genvar b;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            assign write_hit[b] = write_valid & (write_beat[1:0] == b);
            assign read_hit[b]  = read_grant & (read_beat[1:0] == b);

            mac_sram_512x64 u_sram (
                .clk     (clk),
                .scan_en (scan_en),
                .enable  (write_hit[b] | read_hit[b]),
                .write   (write_hit[b]),
                .addr    (write_hit[b] ? write_addr : read_addr),
                .wdata   (write_data),
                .rdata   (bank_data[64*b +: 64])
            );
        end
    endgenerate

    // Read pipeline: SRAM, capture register, then the bank select
    reg [3:0] read_issued;
    reg [3:0] read_captured;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_issued     <= 4'd0;
            read_captured   <= 4'd0;
            read_data_valid <= 1'b0;
        end else begin
            read_issued     <= read_hit;
            read_captured   <= read_issued;
            read_data_valid <= |read_captured;
        end
    end

    wire [63:0] selected = (bank_data[63:0]    & {64{read_captured[0]}}) |
                           (bank_data[127:64]  & {64{read_captured[1]}}) |
                           (bank_data[191:128] & {64{read_captured[2]}}) |
                           (bank_data[255:192] & {64{read_captured[3]}});

    wire data_clk;

    mac_clock_gate u_data_gate (
        .clk     (clk),
        .enable  (|read_captured),
        .scan_en (scan_en),
        .gclk    (data_clk)
    );

    always @(posedge data_clk) begin
        read_data <= selected;
    end

endmodule
