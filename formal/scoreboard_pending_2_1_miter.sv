// Release 2.1's receive framing and scoreboard against the same pair with the mutant scoreboard
module scoreboard_pending_2_1_miter (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         phy_rx_valid,
    input  [63:0] phy_rx_data,
    input         phy_rx_start,
    input         phy_rx_end,
    input         phy_rx_error,
    input         ack_owed,

    input         release_ready,
    input         release_active,
    input  [5:0]  release_slot,
    input         drain_active,
    input  [5:0]  drain_slot
);

    // Original pair
    wire         header_valid;
    wire [11:0]  header_seq;
    wire [11:0]  header_base;
    wire         header_accept;
    wire         subframe_done;
    wire         subframe_pass;
    wire         subframe_abort;
    wire         sync_clear;
    wire         write_valid;
    wire [5:0]   write_slot;
    wire [4:0]   write_beat;
    wire [63:0]  write_data;
    wire         rx_ack_valid;
    wire [11:0]  rx_ack_ssn;
    wire [63:0]  rx_ack_bitmap;
    wire         rx_ack_sync;
    wire         ack_request;
    wire         ack_request_sync;
    wire         link_hold;
    wire         ev_rx_crc_error;
    wire         ev_rx_dropped;
    wire         release_start;
    wire [63:0]  rx_marks;
    wire [11:0]  rx_head;
    wire         rx_fresh;
    wire         ev_rx_subframe;
    wire         ev_rx_resync;

    mac_rx_deaggregator u_original_framing (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .phy_rx_valid     (phy_rx_valid),
        .phy_rx_data      (phy_rx_data),
        .phy_rx_start     (phy_rx_start),
        .phy_rx_end       (phy_rx_end),
        .phy_rx_error     (phy_rx_error),
        .header_valid     (header_valid),
        .header_seq       (header_seq),
        .header_base      (header_base),
        .header_accept    (header_accept),
        .subframe_done    (subframe_done),
        .subframe_pass    (subframe_pass),
        .subframe_abort   (subframe_abort),
        .sync_clear       (sync_clear),
        .write_valid      (write_valid),
        .write_slot       (write_slot),
        .write_beat       (write_beat),
        .write_data       (write_data),
        .rx_ack_valid     (rx_ack_valid),
        .rx_ack_ssn       (rx_ack_ssn),
        .rx_ack_bitmap    (rx_ack_bitmap),
        .rx_ack_sync      (rx_ack_sync),
        .rx_fresh         (rx_fresh),
        .ack_request      (ack_request),
        .ack_request_sync (ack_request_sync),
        .ack_owed         (ack_owed),
        .link_hold        (link_hold),
        .ev_rx_crc_error  (ev_rx_crc_error),
        .ev_rx_dropped    (ev_rx_dropped)
    );

    mac_rx_scoreboard #(
        .WINDOW (64)
    ) u_original_board (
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

    // Mutant pair
    wire         mutant_header_valid;
    wire [11:0]  mutant_header_seq;
    wire [11:0]  mutant_header_base;
    wire         mutant_header_accept;
    wire         mutant_subframe_done;
    wire         mutant_subframe_pass;
    wire         mutant_subframe_abort;
    wire         mutant_sync_clear;
    wire         mutant_write_valid;
    wire [5:0]   mutant_write_slot;
    wire [4:0]   mutant_write_beat;
    wire [63:0]  mutant_write_data;
    wire         mutant_rx_ack_valid;
    wire [11:0]  mutant_rx_ack_ssn;
    wire [63:0]  mutant_rx_ack_bitmap;
    wire         mutant_rx_ack_sync;
    wire         mutant_ack_request;
    wire         mutant_ack_request_sync;
    wire         mutant_link_hold;
    wire         mutant_ev_rx_crc_error;
    wire         mutant_ev_rx_dropped;
    wire         mutant_release_start;
    wire [63:0]  mutant_rx_marks;
    wire [11:0]  mutant_rx_head;
    wire         mutant_rx_fresh;
    wire         mutant_ev_rx_subframe;
    wire         mutant_ev_rx_resync;

    mac_rx_deaggregator u_mutant_framing (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .phy_rx_valid     (phy_rx_valid),
        .phy_rx_data      (phy_rx_data),
        .phy_rx_start     (phy_rx_start),
        .phy_rx_end       (phy_rx_end),
        .phy_rx_error     (phy_rx_error),
        .header_valid     (mutant_header_valid),
        .header_seq       (mutant_header_seq),
        .header_base      (mutant_header_base),
        .header_accept    (mutant_header_accept),
        .subframe_done    (mutant_subframe_done),
        .subframe_pass    (mutant_subframe_pass),
        .subframe_abort   (mutant_subframe_abort),
        .sync_clear       (mutant_sync_clear),
        .write_valid      (mutant_write_valid),
        .write_slot       (mutant_write_slot),
        .write_beat       (mutant_write_beat),
        .write_data       (mutant_write_data),
        .rx_ack_valid     (mutant_rx_ack_valid),
        .rx_ack_ssn       (mutant_rx_ack_ssn),
        .rx_ack_bitmap    (mutant_rx_ack_bitmap),
        .rx_ack_sync      (mutant_rx_ack_sync),
        .rx_fresh         (mutant_rx_fresh),
        .ack_request      (mutant_ack_request),
        .ack_request_sync (mutant_ack_request_sync),
        .ack_owed         (ack_owed),
        .link_hold        (mutant_link_hold),
        .ev_rx_crc_error  (mutant_ev_rx_crc_error),
        .ev_rx_dropped    (mutant_ev_rx_dropped)
    );

    mac_rx_scoreboard_mutant #(
        .WINDOW (64)
    ) u_mutant_board (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .header_valid   (mutant_header_valid),
        .header_seq     (mutant_header_seq),
        .header_base    (mutant_header_base),
        .header_accept  (mutant_header_accept),
        .subframe_done  (mutant_subframe_done),
        .subframe_pass  (mutant_subframe_pass),
        .subframe_abort (mutant_subframe_abort),
        .sync_clear     (mutant_sync_clear),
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

    // Every register and latch of both pairs, pending apart
    `define SAME_FRAMING(name) (u_mutant_framing.name == u_original_framing.name)
    `define SAME_BOARD(name) (u_mutant_board.name == u_original_board.name)

    wire same_framing =
        `SAME_FRAMING(in_valid) & `SAME_FRAMING(in_data) & `SAME_FRAMING(in_start) & `SAME_FRAMING(in_end) &
        `SAME_FRAMING(in_error) & `SAME_FRAMING(in_frame) & `SAME_FRAMING(frame_count) &
        `SAME_FRAMING(unit_count) &
        `SAME_FRAMING(unit_data) & `SAME_FRAMING(unit_ack) & `SAME_FRAMING(unit_sync) & `SAME_FRAMING(unit_seq) &
        `SAME_FRAMING(unit_base) & `SAME_FRAMING(unit_flag) &
        `SAME_FRAMING(data_term) & `SAME_FRAMING(term_pending) & `SAME_FRAMING(term_first) &
        `SAME_FRAMING(crc_state) & `SAME_FRAMING(unit_error) & `SAME_FRAMING(unit_open) &
        `SAME_FRAMING(header_valid) & `SAME_FRAMING(subframe_done) & `SAME_FRAMING(subframe_pass) &
        `SAME_FRAMING(subframe_abort) & `SAME_FRAMING(sync_clear) & `SAME_FRAMING(rx_ack_valid) &
        `SAME_FRAMING(ev_rx_crc_error) & `SAME_FRAMING(ev_rx_dropped) &
        `SAME_FRAMING(stage_write) & `SAME_FRAMING(stage_beat) & `SAME_FRAMING(stage_data) &
        `SAME_FRAMING(rx_ack_bitmap) &
        `SAME_FRAMING(answer) & `SAME_FRAMING(answer_sync) & `SAME_FRAMING(reset_hold) &
        `SAME_FRAMING(ack_request) & `SAME_FRAMING(ack_request_sync) &
        `SAME_FRAMING(u_bitmap_gate.u_cell.enabled);

    wire same_board =
        `SAME_BOARD(marks) & `SAME_BOARD(head) & `SAME_BOARD(fresh) &
        `SAME_BOARD(pending_move) & `SAME_BOARD(pending_resync) & `SAME_BOARD(pending_head) &
        `SAME_BOARD(pending_index) & `SAME_BOARD(header_accept) & `SAME_BOARD(base_reached) &
        `SAME_BOARD(ev_rx_subframe) & `SAME_BOARD(ev_rx_resync) &
        `SAME_BOARD(u_window_gate.u_cell.enabled);

    wire same_state = same_framing & same_board;

    // Same power-up state in both pairs, and the first edge in reset
    reg powered_up = 1'b1;

    always @(posedge clk) begin
        powered_up <= 1'b0;
    end

    always @* begin
        if (powered_up) begin
            assume (same_state & `SAME_BOARD(pending));
            assume (!rst_n);
        end
    end

    // Each CRC as a function of its inputs, the same in both pairs
    always @* begin
        if (u_mutant_framing.u_header_check.header == u_original_framing.u_header_check.header) begin
            assume (u_mutant_framing.u_header_check.crc_out == u_original_framing.u_header_check.crc_out);
        end
        if ((u_mutant_framing.u_crc_data.crc_in == u_original_framing.u_crc_data.crc_in) &
            (u_mutant_framing.u_crc_data.data == u_original_framing.u_crc_data.data)) begin
            assume (u_mutant_framing.u_crc_data.crc_out == u_original_framing.u_crc_data.crc_out);
        end
        if ((u_mutant_framing.u_crc_state.crc_in == u_original_framing.u_crc_state.crc_in) &
            (u_mutant_framing.u_crc_state.data == u_original_framing.u_crc_state.data)) begin
            assume (u_mutant_framing.u_crc_state.crc_out == u_original_framing.u_crc_state.crc_out);
        end
    end

    // Lemmas
    // The mutant's pending is set whenever the original's is. A DATA unit
    // open past its header cycle was announced by header_valid, which set
    // pending, and the done or abort of the unit before it lands in that
    // header cycle at the latest. So nothing clears pending while the unit is
    // open, and its CRC beat finds pending set in both scoreboards.
    always @* begin
        if (!powered_up) begin
            assert (~u_original_board.pending | u_mutant_board.pending);
            assert (~u_original_framing.unit_open | header_valid | u_original_board.pending);
            assert (~u_original_framing.unit_open | header_valid | ~(subframe_done | subframe_abort));
            assert (~subframe_done | u_original_board.pending);
        end
    end

    // Abort that cleared pending
    reg aborted;

    always @(posedge clk) begin
        if (!rst_n) begin
            aborted <= 1'b0;
        end else if (subframe_abort & ~header_valid & u_original_board.pending) begin
            aborted <= 1'b1;
        end
    end

    // Both pairs, every output in every cycle
    always @* begin
        assert (same_framing);
        assert (same_board);

        assert (mutant_header_valid == header_valid);
        assert (mutant_header_seq == header_seq);
        assert (mutant_header_base == header_base);
        assert (mutant_subframe_done == subframe_done);
        assert (mutant_subframe_pass == subframe_pass);
        assert (mutant_subframe_abort == subframe_abort);
        assert (mutant_sync_clear == sync_clear);
        assert (mutant_write_valid == write_valid);
        assert (mutant_write_slot == write_slot);
        assert (mutant_write_beat == write_beat);
        assert (mutant_write_data == write_data);
        assert (mutant_rx_ack_valid == rx_ack_valid);
        assert (mutant_rx_ack_ssn == rx_ack_ssn);
        assert (mutant_rx_ack_bitmap == rx_ack_bitmap);
        assert (mutant_rx_ack_sync == rx_ack_sync);
        assert (mutant_ack_request == ack_request);
        assert (mutant_ack_request_sync == ack_request_sync);
        assert (mutant_link_hold == link_hold);
        assert (mutant_ev_rx_crc_error == ev_rx_crc_error);
        assert (mutant_ev_rx_dropped == ev_rx_dropped);

        assert (mutant_header_accept == header_accept);
        assert (mutant_release_start == release_start);
        assert (mutant_rx_marks == rx_marks);
        assert (mutant_rx_head == rx_head);
        assert (mutant_rx_fresh == rx_fresh);
        assert (mutant_ev_rx_subframe == ev_rx_subframe);
        assert (mutant_ev_rx_resync == ev_rx_resync);

        if (!powered_up) begin
            cover (aborted & u_original_board.set_mark);
        end
    end

endmodule
