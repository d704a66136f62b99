// Receive window. We hold one mark per entry, the head (the next number owed
// to the host) and the fresh flag. A DATA header is judged when it arrives,
// but its effect on the head (adoption while fresh, or a resync) and its mark
// are applied only when the subframe's CRC beat passes, so a cut or corrupted
// subframe changes nothing. The head entry starts a release once it is marked.
module mac_rx_scoreboard #(
    parameter WINDOW = 64
) (
    input               clk,
    input               rst_n,
    input               scan_en,

    input               header_valid,
    input  [11:0]       header_seq,
    input  [11:0]       header_base,
    output reg          header_accept,
    input               subframe_done,
    input               subframe_pass,
    input               subframe_abort,
    input               sync_clear,

    input               release_ready,
    output              release_start,
    input               release_active,
    input  [5:0]        release_slot,
    input               drain_active,
    input  [5:0]        drain_slot,

    output [WINDOW-1:0] rx_marks,
    output [11:0]       rx_head,
    output              rx_fresh,

    output reg          ev_rx_subframe,
    output reg          ev_rx_resync
);

    localparam INDEX_BITS = (WINDOW > 32) ? 6 : 5;

    reg [WINDOW-1:0] marks;
    reg [11:0]       head;
    reg              fresh;

    // Header judgement
    wire [11:0] behind     = head - header_base;
    wire        outside    = ({20'd0, behind} > WINDOW);
    wire        move       = fresh | outside;
    wire [11:0] new_head   = move ? header_base : head;
    wire [11:0] offset     = header_seq - new_head;
    wire        in_window  = ({20'd0, offset} < WINDOW);
    // A subframe that would move the head is still held to the marks of the
    // current window, because the move only happens if its CRC passes.
    wire        entry_free = ~marks[header_seq[INDEX_BITS-1:0]];
    wire        slot_busy  = (release_active & (release_slot == header_seq[5:0])) |
                             (drain_active & (drain_slot == header_seq[5:0]));

    // Pending subframe
    reg                  pending;
    reg                  pending_move;
    reg                  pending_resync;
    reg [11:0]           pending_head;
    reg [INDEX_BITS-1:0] pending_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending       <= 1'b0;
            header_accept <= 1'b0;
        end else if (header_valid) begin
            pending       <= 1'b1;
            header_accept <= in_window & entry_free & ~slot_busy;
        end else if (subframe_done | subframe_abort) begin
            pending       <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (header_valid) begin
            pending_move   <= move;
            pending_resync <= ~fresh & outside;
            pending_head   <= new_head;
            pending_index  <= header_seq[INDEX_BITS-1:0];
        end
    end

    // Release start
    // The head entry may not start a release while a header that moves the
    // head is being judged or is pending, because its slot could then be
    // written by the new window.
    wire head_marked = marks[head[INDEX_BITS-1:0]];

    assign release_start = release_ready & head_marked & ~header_valid & ~(pending & pending_move) & ~sync_clear;

    // Window update
    wire commit    = pending & subframe_done;
    wire set_mark  = commit & header_accept & subframe_pass;
    wire moved     = commit & subframe_pass & pending_move;
    wire clear_all = sync_clear | (moved & pending_resync);
    wire update    = release_start | commit | sync_clear;

    wire [WINDOW-1:0] one       = {{(WINDOW - 1){1'b0}}, 1'b1};
    wire [WINDOW-1:0] set_bits  = set_mark ? (one << pending_index) : {WINDOW{1'b0}};
    wire [WINDOW-1:0] head_bit  = release_start ? (one << head[INDEX_BITS-1:0]) : {WINDOW{1'b0}};
    wire [WINDOW-1:0] keep_bits = clear_all ? {WINDOW{1'b0}} : ~head_bit;

    wire window_clk;

    mac_clock_gate u_window_gate (
        .clk     (clk),
        .enable  (update | ~rst_n),
        .scan_en (scan_en),
        .gclk    (window_clk)
    );

    always @(posedge window_clk) begin
        if (!rst_n) begin
            marks <= {WINDOW{1'b0}};
            head  <= 12'd0;
            fresh <= 1'b1;
        end else begin
            marks <= (marks & keep_bits) | set_bits;
            if (moved) begin
                head  <= pending_head;
                fresh <= 1'b0;
            end else if (release_start) begin
                head  <= head + 12'd1;
            end
            if (sync_clear) begin
                fresh <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ev_rx_subframe <= 1'b0;
            ev_rx_resync   <= 1'b0;
        end else begin
            ev_rx_subframe <= set_mark;
            ev_rx_resync   <= sync_clear | (moved & pending_resync);
        end
    end

    assign rx_marks = marks;
    assign rx_head  = head;
    assign rx_fresh = fresh;

endmodule
