// Release 2.2's transmit mux against its mutant, both with the same free inputs
module tx_retry_2_2_miter (
    input          clk,
    input          rst_n,
    input          phy_tx_ready,
    input          agg_valid,
    input  [63:0]  agg_data,
    input          agg_header,
    input          agg_last,
    input          agg_host_open,
    input          retry_read_idle,
    input          retry_read_valid,
    input  [63:0]  retry_read_data,
    input          retry_read_last,
    input          retx_valid,
    input  [11:0]  retx_seq,
    input          sync_request,
    input          tx_waiting,
    input  [11:0]  tx_base,
    input          link_hold,
    input          ack_applying,
    input          ack_valid,
    input  [63:0]  ack_data,
    input          ack_last
);

    wire         phy_tx_valid;
    wire [63:0]  phy_tx_data;
    wire         phy_tx_start;
    wire         phy_tx_end;
    wire         agg_ready;
    wire         tx_new_hold;
    wire         tx_host_stop;
    wire         retry_read_start;
    wire         retry_read_abort;
    wire [5:0]   retry_read_slot;
    wire         retry_read_ready;
    wire         retx_take;
    wire [11:0]  retx_take_seq;
    wire         retx_active;
    wire         ack_ready;
    wire         ack_sent;
    wire         ev_tx_subframe;
    wire         ev_tx_retransmit;
    wire         ev_ack_sent;
    wire [11:0]  tx_sent_seq;
    wire         tx_data_end;
    wire         tx_sync_end;
    wire         tx_busy;

    mac_tx_mux u_original (
        .clk              (clk),
        .rst_n            (rst_n),
        .phy_tx_valid     (phy_tx_valid),
        .phy_tx_ready     (phy_tx_ready),
        .phy_tx_data      (phy_tx_data),
        .phy_tx_start     (phy_tx_start),
        .phy_tx_end       (phy_tx_end),
        .agg_valid        (agg_valid),
        .agg_data         (agg_data),
        .agg_header       (agg_header),
        .agg_last         (agg_last),
        .agg_ready        (agg_ready),
        .agg_host_open    (agg_host_open),
        .tx_new_hold      (tx_new_hold),
        .tx_host_stop     (tx_host_stop),
        .retry_read_start (retry_read_start),
        .retry_read_abort (retry_read_abort),
        .retry_read_slot  (retry_read_slot),
        .retry_read_idle  (retry_read_idle),
        .retry_read_valid (retry_read_valid),
        .retry_read_data  (retry_read_data),
        .retry_read_last  (retry_read_last),
        .retry_read_ready (retry_read_ready),
        .retx_valid       (retx_valid),
        .retx_seq         (retx_seq),
        .retx_take        (retx_take),
        .retx_take_seq    (retx_take_seq),
        .retx_active      (retx_active),
        .sync_request     (sync_request),
        .tx_waiting       (tx_waiting),
        .tx_base          (tx_base),
        .link_hold        (link_hold),
        .ack_applying     (ack_applying),
        .ack_valid        (ack_valid),
        .ack_data         (ack_data),
        .ack_last         (ack_last),
        .ack_ready        (ack_ready),
        .ack_sent         (ack_sent),
        .ev_tx_subframe   (ev_tx_subframe),
        .ev_tx_retransmit (ev_tx_retransmit),
        .ev_ack_sent      (ev_ack_sent),
        .tx_sent_seq      (tx_sent_seq),
        .tx_data_end      (tx_data_end),
        .tx_sync_end      (tx_sync_end),
        .tx_busy          (tx_busy)
    );

    wire         mutant_phy_tx_valid;
    wire [63:0]  mutant_phy_tx_data;
    wire         mutant_phy_tx_start;
    wire         mutant_phy_tx_end;
    wire         mutant_agg_ready;
    wire         mutant_tx_new_hold;
    wire         mutant_tx_host_stop;
    wire         mutant_retry_read_start;
    wire         mutant_retry_read_abort;
    wire [5:0]   mutant_retry_read_slot;
    wire         mutant_retry_read_ready;
    wire         mutant_retx_take;
    wire [11:0]  mutant_retx_take_seq;
    wire         mutant_retx_active;
    wire         mutant_ack_ready;
    wire         mutant_ack_sent;
    wire         mutant_ev_tx_subframe;
    wire         mutant_ev_tx_retransmit;
    wire         mutant_ev_ack_sent;
    wire [11:0]  mutant_tx_sent_seq;
    wire         mutant_tx_data_end;
    wire         mutant_tx_sync_end;
    wire         mutant_tx_busy;

    mac_tx_mux_mutant u_mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .phy_tx_valid     (mutant_phy_tx_valid),
        .phy_tx_ready     (phy_tx_ready),
        .phy_tx_data      (mutant_phy_tx_data),
        .phy_tx_start     (mutant_phy_tx_start),
        .phy_tx_end       (mutant_phy_tx_end),
        .agg_valid        (agg_valid),
        .agg_data         (agg_data),
        .agg_header       (agg_header),
        .agg_last         (agg_last),
        .agg_ready        (mutant_agg_ready),
        .agg_host_open    (agg_host_open),
        .tx_new_hold      (mutant_tx_new_hold),
        .tx_host_stop     (mutant_tx_host_stop),
        .retry_read_start (mutant_retry_read_start),
        .retry_read_abort (mutant_retry_read_abort),
        .retry_read_slot  (mutant_retry_read_slot),
        .retry_read_idle  (retry_read_idle),
        .retry_read_valid (retry_read_valid),
        .retry_read_data  (retry_read_data),
        .retry_read_last  (retry_read_last),
        .retry_read_ready (mutant_retry_read_ready),
        .retx_valid       (retx_valid),
        .retx_seq         (retx_seq),
        .retx_take        (mutant_retx_take),
        .retx_take_seq    (mutant_retx_take_seq),
        .retx_active      (mutant_retx_active),
        .sync_request     (sync_request),
        .tx_waiting       (tx_waiting),
        .tx_base          (tx_base),
        .link_hold        (link_hold),
        .ack_applying     (ack_applying),
        .ack_valid        (ack_valid),
        .ack_data         (ack_data),
        .ack_last         (ack_last),
        .ack_ready        (mutant_ack_ready),
        .ack_sent         (mutant_ack_sent),
        .ev_tx_subframe   (mutant_ev_tx_subframe),
        .ev_tx_retransmit (mutant_ev_tx_retransmit),
        .ev_ack_sent      (mutant_ev_ack_sent),
        .tx_sent_seq      (mutant_tx_sent_seq),
        .tx_data_end      (mutant_tx_data_end),
        .tx_sync_end      (mutant_tx_sync_end),
        .tx_busy          (mutant_tx_busy)
    );

    // Every register of both copies, the subframe's number and retry flag apart
    `define SAME(name) (u_mutant.name == u_original.name)

    wire same_state = `SAME(state) &
        `SAME(out_valid) & `SAME(out_data) & `SAME(out_start) & `SAME(out_end) & `SAME(out_tag) &
        `SAME(skid_valid) & `SAME(skid_data) & `SAME(skid_start) & `SAME(skid_end) & `SAME(skid_tag) &
        `SAME(start_accepted) & `SAME(start_withdrawn) & `SAME(end_accepted) & `SAME(new_crc_accepted) &
        `SAME(retx_crc_accepted) & `SAME(ack_crc_accepted) & `SAME(data_end_accepted) &
        `SAME(sync_end_accepted) &
        `SAME(m_valid) & `SAME(m_data) & `SAME(m_header) & `SAME(m_last) & `SAME(source) &
        `SAME(retx_loaded) & `SAME(retx_taken) & `SAME(retx_loaded_seq) & `SAME(pending_take) &
        `SAME(start_pending) & `SAME(park_valid) & `SAME(park_data) &
        `SAME(held_valid) & `SAME(held_owed) & `SAME(held_data) &
        `SAME(crc_state) & `SAME(crc_seq) & `SAME(frame_count) & `SAME(frame_full) &
        `SAME(drop_owed) & `SAME(closing);

    wire apart = ~`SAME(subframe_seq) | ~`SAME(subframe_retry);

    // Same power-up state in both copies, and the first edge in reset
    reg powered_up = 1'b1;

    always @(posedge clk) begin
        powered_up <= 1'b0;
    end

    always @* begin
        if (powered_up) begin
            assume (same_state & ~apart);
            assume (!rst_n);
        end
    end

    // Each CRC as a function of its inputs, the same in both copies
    always @* begin
        if ((u_mutant.u_crc.crc_in == u_original.u_crc.crc_in) & (u_mutant.u_crc.data == u_original.u_crc.data)) begin
            assume (u_mutant.u_crc.crc_out == u_original.u_crc.crc_out);
        end
        if (u_mutant.u_sync_check.header == u_original.u_sync_check.header) begin
            assume (u_mutant.u_sync_check.crc_out == u_original.u_sync_check.crc_out);
        end
        if (u_mutant.u_retx_check.header == u_original.u_retx_check.header) begin
            assume (u_mutant.u_retx_check.crc_out == u_original.u_retx_check.crc_out);
        end
    end

    // Lemmas on the original copy
    // The mutant also loads the pair from a header that is offered but not
    // taken. The pair is read only in DATA_CRC, which follows the taken last
    // beat of a subframe, and that beat enters the data path register only
    // behind its own header, which is then either taken, so that both copies
    // load it, or dropped. So while the copies part, the frame is outside
    // DATA, or its data path register holds the next header or is empty
    // between subframes. Source 3 never occurs after reset, and the
    // induction needs that said.
    wire in_body      = (u_original.state == 4'd6);
    wire at_crc_beat  = (u_original.state == 4'd7);
    wire header_waits = u_original.m_valid & u_original.m_header;
    wire path_empty   = ~u_original.m_valid & (u_original.source == 2'd0);

    always @* begin
        if (!powered_up) begin
            assert (u_original.source != 2'd3);
            assert (~apart | ~at_crc_beat);
            assert (~apart | ~in_body | header_waits | path_empty);
        end
    end

    // Parted inside a frame, then a CRC beat
    reg parted;

    always @(posedge clk) begin
        if (!rst_n) begin
            parted <= 1'b0;
        end else if (apart & in_body) begin
            parted <= 1'b1;
        end
    end

    // Both copies, every output after the first edge
    always @* begin
        assert (same_state);
        if (!powered_up) begin
            assert (mutant_phy_tx_valid == phy_tx_valid);
            assert (mutant_phy_tx_data == phy_tx_data);
            assert (mutant_phy_tx_start == phy_tx_start);
            assert (mutant_phy_tx_end == phy_tx_end);
            assert (mutant_agg_ready == agg_ready);
            assert (mutant_tx_new_hold == tx_new_hold);
            assert (mutant_tx_host_stop == tx_host_stop);
            assert (mutant_retry_read_start == retry_read_start);
            assert (mutant_retry_read_abort == retry_read_abort);
            assert (mutant_retry_read_slot == retry_read_slot);
            assert (mutant_retry_read_ready == retry_read_ready);
            assert (mutant_retx_take == retx_take);
            assert (mutant_retx_take_seq == retx_take_seq);
            assert (mutant_retx_active == retx_active);
            assert (mutant_ack_ready == ack_ready);
            assert (mutant_ack_sent == ack_sent);
            assert (mutant_ev_tx_subframe == ev_tx_subframe);
            assert (mutant_ev_tx_retransmit == ev_tx_retransmit);
            assert (mutant_ev_ack_sent == ev_ack_sent);
            assert (mutant_tx_sent_seq == tx_sent_seq);
            assert (mutant_tx_data_end == tx_data_end);
            assert (mutant_tx_sync_end == tx_sync_end);
            assert (mutant_tx_busy == tx_busy);

            cover (parted & at_crc_beat & u_original.u_take);
        end
    end

endmodule
