// Block-ack source. On a request we load the ACK header for the current head
// and, in the same cycle, rotate the marks by the head's upper bits. The lower
// bits are rotated on the way into the output register, so the bitmap beat is
// ready one cycle after the header. A request that arrives once the header has
// gone is kept and served with a new snapshot after ack_sent.
module mac_ack_generator #(
    parameter WINDOW = 64
) (
    input               clk,
    input               rst_n,
    input               scan_en,

    input               ack_request,
    input               ack_request_sync,
    input  [WINDOW-1:0] rx_marks,
    input  [11:0]       rx_head,
    output              ack_owed,

    output reg          ack_valid,
    output reg [63:0]   ack_data,
    output reg          ack_last,
    input               ack_ready,
    input               ack_sent
);

    localparam INDEX_BITS = (WINDOW > 32) ? 6 : 5;

    // Phases of one ACK
    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] HEADER  = 2'd1;
    localparam [1:0] BITMAP  = 2'd2;
    localparam [1:0] CLOSING = 2'd3;

    reg [1:0] phase;
    reg       request_held;
    reg       held_sync;

    wire header_taken = (phase == HEADER) & ack_ready;
    wire bitmap_taken = (phase == BITMAP) & ack_ready;

    // A header not yet taken is replaced by a newer snapshot.
    wire start = (ack_request & ((phase == IDLE) | ((phase == HEADER) & ~ack_ready))) |
                 ((phase == CLOSING) & ack_sent & (request_held | ack_request));
    wire hold  = ack_request & ~start;

    // Sync-answer flag
    // Requests served by one ACK merge their flags, so an ACK whose snapshot
    // follows a SYNC always answers it.
    wire waiting_sync = (phase == HEADER) & ack_data[19];
    wire start_sync   = (ack_request & ack_request_sync) | (request_held & held_sync) | waiting_sync;

    // Header
    wire [63:8] header_fields = {16'h5A3C, 4'h2, rx_head, 12'd0, start_sync, 11'd0};
    wire [7:0]  header_check;

    mac_crc8_d56 u_header_check (
        .header  (header_fields),
        .crc_out (header_check)
    );

    // Coarse rotate by the head's upper index bits
    wire [INDEX_BITS-1:0] coarse_shift = {rx_head[INDEX_BITS-1:3], 3'b000};
    wire [INDEX_BITS-1:0] coarse_back  = {INDEX_BITS{1'b0}} - coarse_shift;
    wire [WINDOW-1:0]     marks_turned = (rx_marks >> coarse_shift) | (rx_marks << coarse_back);

    reg [WINDOW-1:0] coarse;
    reg [2:0]        fine_shift;
    wire             snapshot_clk;

    mac_clock_gate u_snapshot_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        coarse     <= marks_turned;
        fine_shift <= rx_head[2:0];
    end

    // Fine rotate into the output register
    wire [INDEX_BITS-1:0] fine_back     = {INDEX_BITS{1'b0}} - {{(INDEX_BITS - 3){1'b0}}, fine_shift};
    wire [WINDOW-1:0]     coarse_turned = (coarse >> fine_shift) | (coarse << fine_back);
    wire [63:0]           bitmap;

    generate
        if (WINDOW < 64) begin : g_pad
            assign bitmap = {{(64 - WINDOW){1'b0}}, coarse_turned};
        end else begin : g_full
            assign bitmap = coarse_turned;
        end
    endgenerate

    // Output beats
    wire data_clk;

    mac_clock_gate u_data_gate (
        .clk     (clk),
        .enable  (start | header_taken),
        .scan_en (scan_en),
        .gclk    (data_clk)
    );

    always @(posedge data_clk) begin
        if (start) begin
            ack_data <= {header_fields, header_check};
        end else begin
            ack_data <= bitmap;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            phase        <= IDLE;
            request_held <= 1'b0;
            held_sync    <= 1'b0;
            ack_valid    <= 1'b0;
            ack_last     <= 1'b0;
        end else begin
            if (start) begin
                phase        <= HEADER;
                request_held <= 1'b0;
                held_sync    <= 1'b0;
                ack_valid    <= 1'b1;
                ack_last     <= 1'b0;
            end else begin
                if (hold) begin
                    request_held <= 1'b1;
                    held_sync    <= held_sync | ack_request_sync;
                end
                if (header_taken) begin
                    phase     <= BITMAP;
                    ack_valid <= 1'b1;
                    ack_last  <= 1'b1;
                end else if (bitmap_taken) begin
                    phase     <= CLOSING;
                    ack_valid <= 1'b0;
                    ack_last  <= 1'b0;
                end else if ((phase == CLOSING) & ack_sent) begin
                    phase     <= IDLE;
                end
            end
        end
    end

    assign ack_owed = (phase != IDLE) | request_held;

endmodule
