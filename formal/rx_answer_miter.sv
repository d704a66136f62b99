// The receive framing against its mutant, both with the same free inputs
module rx_answer_miter (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          phy_rx_valid,
    input  [63:0]  phy_rx_data,
    input          phy_rx_start,
    input          phy_rx_end,
    input          phy_rx_error,
    input          header_accept,
    input          rx_fresh,
    input          ack_owed
);

    wire         header_valid;
    wire [11:0]  header_seq;
    wire [11:0]  header_base;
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

    mac_rx_deaggregator u_original (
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

    wire         mutant_header_valid;
    wire [11:0]  mutant_header_seq;
    wire [11:0]  mutant_header_base;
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

    mac_rx_deaggregator_mutant u_mutant (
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
        .header_accept    (header_accept),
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
        .rx_fresh         (rx_fresh),
        .ack_request      (mutant_ack_request),
        .ack_request_sync (mutant_ack_request_sync),
        .ack_owed         (ack_owed),
        .link_hold        (mutant_link_hold),
        .ev_rx_crc_error  (mutant_ev_rx_crc_error),
        .ev_rx_dropped    (mutant_ev_rx_dropped)
    );

    // Every register and latch of both copies, answer apart
    `define SAME(name) (u_mutant.name == u_original.name)

    wire same_state =
        `SAME(in_valid) & `SAME(in_data) & `SAME(in_start) & `SAME(in_end) & `SAME(in_error) &
        `SAME(in_frame) & `SAME(frame_count) & `SAME(unit_count) &
        `SAME(unit_data) & `SAME(unit_ack) & `SAME(unit_sync) & `SAME(unit_seq) & `SAME(unit_base) &
        `SAME(unit_flag) &
        `SAME(data_term) & `SAME(term_pending) & `SAME(term_first) & `SAME(crc_state) & `SAME(unit_error) &
        `SAME(unit_open) & `SAME(frame_headed) &
        `SAME(header_valid) & `SAME(subframe_done) & `SAME(subframe_pass) & `SAME(subframe_abort) &
        `SAME(sync_clear) & `SAME(rx_ack_valid) & `SAME(ev_rx_crc_error) & `SAME(ev_rx_dropped) &
        `SAME(stage_write) & `SAME(stage_beat) & `SAME(stage_data) & `SAME(rx_ack_bitmap) &
        `SAME(answer_sync) & `SAME(reset_hold) & `SAME(ack_request) & `SAME(ack_request_sync) &
        `SAME(u_bitmap_gate.u_cell.enabled);

    // Same power-up state in both copies
    reg powered_up = 1'b1;

    always @(posedge clk) begin
        powered_up <= 1'b0;
    end

    always @* begin
        if (powered_up) begin
            assume (same_state & `SAME(answer));
        end
    end

    // Every core reset at least two cycles long
    reg [1:0] reset_edges = 2'd0;

    always @(posedge clk) begin
        if (rst_n) begin
            reset_edges <= 2'd0;
        end else if (reset_edges != 2'd2) begin
            reset_edges <= reset_edges + 2'd1;
        end
    end

    always @* begin
        if (reset_edges == 2'd1) begin
            assume (!rst_n);
        end
    end

    // Each CRC as a function of its inputs, the same in both copies
    always @* begin
        if (u_mutant.u_header_check.header == u_original.u_header_check.header) begin
            assume (u_mutant.u_header_check.crc_out == u_original.u_header_check.crc_out);
        end
        if ((u_mutant.u_crc_data.crc_in == u_original.u_crc_data.crc_in) &
            (u_mutant.u_crc_data.data == u_original.u_crc_data.data)) begin
            assume (u_mutant.u_crc_data.crc_out == u_original.u_crc_data.crc_out);
        end
        if ((u_mutant.u_crc_state.crc_in == u_original.u_crc_state.crc_in) &
            (u_mutant.u_crc_state.data == u_original.u_crc_state.data)) begin
            assume (u_mutant.u_crc_state.crc_out == u_original.u_crc_state.crc_out);
        end
    end

    // Both copies, every output in every cycle
    // After the first edge of a reset the mutant's answer may be stale, but
    // reset_hold covers it at link_hold and ack_request is cleared. The
    // second edge reloads it from input registers the first edge cleared.
    always @* begin
        assert (same_state);
        assert (reset_edges != 2'd3);
        if (reset_edges != 2'd0) begin
            assert (~u_original.in_valid & u_original.reset_hold & ~u_original.ack_request);
        end
        if (reset_edges != 2'd1) begin
            assert (`SAME(answer));
        end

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

        cover ((reset_edges == 2'd1) & (u_mutant.answer != u_original.answer));
    end

endmodule
