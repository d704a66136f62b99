// The receive scoreboard against its mutant, both with the same free inputs
module scoreboard_offset_miter (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         header_valid,
    input  [11:0] header_seq,
    input  [11:0] header_base,
    input         subframe_done,
    input         subframe_pass,
    input         subframe_abort,
    input         sync_clear,

    input         release_ready,
    input         release_active,
    input  [5:0]  release_slot,
    input         drain_active,
    input  [5:0]  drain_slot
);

    wire        header_accept;
    wire        release_start;
    wire [63:0] rx_marks;
    wire [11:0] rx_head;
    wire        rx_fresh;
    wire        ev_rx_subframe;
    wire        ev_rx_resync;

    mac_rx_scoreboard #(
        .WINDOW (64)
    ) u_original (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .header_valid   (header_valid),
        .header_seq     (header_seq),
        .header_base    (header_base),
        .header_accept  (header_accept),
        .subframe_done  (subframe_done),
        .subframe_pass  (subframe_pass),
        .subframe_abort (subframe_abort),
        .sync_clear     (sync_clear),
        .release_ready  (release_ready),
        .release_start  (release_start),
        .release_active (release_active),
        .release_slot   (release_slot),
        .drain_active   (drain_active),
        .drain_slot     (drain_slot),
        .rx_marks       (rx_marks),
        .rx_head        (rx_head),
        .rx_fresh       (rx_fresh),
        .ev_rx_subframe (ev_rx_subframe),
        .ev_rx_resync   (ev_rx_resync)
    );

    wire        mutant_header_accept;
    wire        mutant_release_start;
    wire [63:0] mutant_rx_marks;
    wire [11:0] mutant_rx_head;
    wire        mutant_rx_fresh;
    wire        mutant_ev_rx_subframe;
    wire        mutant_ev_rx_resync;

    mac_rx_scoreboard_mutant #(
        .WINDOW (64)
    ) u_mutant (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .header_valid   (header_valid),
        .header_seq     (header_seq),
        .header_base    (header_base),
        .header_accept  (mutant_header_accept),
        .subframe_done  (subframe_done),
        .subframe_pass  (subframe_pass),
        .subframe_abort (subframe_abort),
        .sync_clear     (sync_clear),
        .release_ready  (release_ready),
        .release_start  (mutant_release_start),
        .release_active (release_active),
        .release_slot   (release_slot),
        .drain_active   (drain_active),
        .drain_slot     (drain_slot),
        .rx_marks       (mutant_rx_marks),
        .rx_head        (mutant_rx_head),
        .rx_fresh       (mutant_rx_fresh),
        .ev_rx_subframe (mutant_ev_rx_subframe),
        .ev_rx_resync   (mutant_ev_rx_resync)
    );

    // Every register and latch of both copies
    wire [101:0] state = {
        u_original.marks, u_original.head, u_original.fresh,
        u_original.pending, u_original.pending_move, u_original.pending_resync,
        u_original.pending_head, u_original.pending_index, u_original.header_accept,
        u_original.ev_rx_subframe, u_original.ev_rx_resync,
        u_original.u_window_gate.u_cell.enabled
    };

    wire [101:0] mutant_state = {
        u_mutant.marks, u_mutant.head, u_mutant.fresh,
        u_mutant.pending, u_mutant.pending_move, u_mutant.pending_resync,
        u_mutant.pending_head, u_mutant.pending_index, u_mutant.header_accept,
        u_mutant.ev_rx_subframe, u_mutant.ev_rx_resync,
        u_mutant.u_window_gate.u_cell.enabled
    };

    // Same power-up state in both copies
    reg powered_up = 1'b1;

    always @(posedge clk) begin
        powered_up <= 1'b0;
    end

    always @* begin
        if (powered_up) begin
            assume (mutant_state == state);
        end
    end

    // Both copies, every output in every cycle
    always @* begin
        assert (mutant_state == state);

        assert (mutant_header_accept == header_accept);
        assert (mutant_release_start == release_start);
        assert (mutant_rx_marks == rx_marks);
        assert (mutant_rx_head == rx_head);
        assert (mutant_rx_fresh == rx_fresh);
        assert (mutant_ev_rx_subframe == ev_rx_subframe);
        assert (mutant_ev_rx_resync == ev_rx_resync);
    end

endmodule
