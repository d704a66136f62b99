// The release unit against its mutant, both fed by the cut around the original
module release_drain_miter (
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

    input         write_valid,
    input  [5:0]  write_slot,
    input  [4:0]  write_beat,
    input  [63:0] write_data,
    input  [63:0] read_data,

    input         host_rx_ready
);

    wire        release_ready;
    wire        release_start;
    wire        release_active;
    wire [5:0]  release_slot;
    wire        drain_active;
    wire [5:0]  drain_slot;
    wire        read_valid;
    wire [5:0]  read_slot;
    wire [4:0]  read_beat;
    wire        read_grant;
    wire        read_data_valid;
    wire [11:0] rx_head;
    wire        host_rx_valid;
    wire [63:0] host_rx_data;
    wire        host_rx_last;

    release_cut u_cut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .header_valid    (header_valid),
        .header_seq      (header_seq),
        .header_base     (header_base),
        .subframe_done   (subframe_done),
        .subframe_pass   (subframe_pass),
        .subframe_abort  (subframe_abort),
        .sync_clear      (sync_clear),
        .header_accept   (),
        .rx_marks        (),
        .rx_head         (rx_head),
        .rx_fresh        (),
        .ev_rx_subframe  (),
        .ev_rx_resync    (),
        .write_valid     (write_valid),
        .write_slot      (write_slot),
        .write_beat      (write_beat),
        .write_data      (write_data),
        .release_ready   (release_ready),
        .release_start   (release_start),
        .release_active  (release_active),
        .release_slot    (release_slot),
        .drain_active    (drain_active),
        .drain_slot      (drain_slot),
        .read_valid      (read_valid),
        .read_slot       (read_slot),
        .read_beat       (read_beat),
        .read_grant      (read_grant),
        .read_data_valid (read_data_valid),
        .read_data       (read_data),
        .host_rx_valid   (host_rx_valid),
        .host_rx_ready   (host_rx_ready),
        .host_rx_data    (host_rx_data),
        .host_rx_last    (host_rx_last)
    );

    wire        mutant_release_ready;
    wire        mutant_release_active;
    wire [5:0]  mutant_release_slot;
    wire        mutant_drain_active;
    wire [5:0]  mutant_drain_slot;
    wire        mutant_read_valid;
    wire [5:0]  mutant_read_slot;
    wire [4:0]  mutant_read_beat;
    wire        mutant_host_rx_valid;
    wire [63:0] mutant_host_rx_data;
    wire        mutant_host_rx_last;

    mac_rx_release_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .release_start   (release_start),
        .head_slot       (rx_head[5:0]),
        .release_ready   (mutant_release_ready),
        .release_active  (mutant_release_active),
        .release_slot    (mutant_release_slot),
        .drain_active    (mutant_drain_active),
        .drain_slot      (mutant_drain_slot),
        .read_valid      (mutant_read_valid),
        .read_slot       (mutant_read_slot),
        .read_beat       (mutant_read_beat),
        .read_grant      (read_grant),
        .read_data_valid (read_data_valid),
        .read_data       (read_data),
        .host_rx_valid   (mutant_host_rx_valid),
        .host_rx_ready   (host_rx_ready),
        .host_rx_data    (mutant_host_rx_data),
        .host_rx_last    (mutant_host_rx_last)
    );

    // Every register and latch of both copies
    wire [361:0] state = {
        u_cut.u_rx_release.issue_active, u_cut.u_rx_release.issue_beat, u_cut.u_rx_release.credits,
        u_cut.u_rx_release.release_active, u_cut.u_rx_release.drain_active,
        u_cut.u_rx_release.release_slot, u_cut.u_rx_release.drain_slot,
        u_cut.u_rx_release.buffer_write, u_cut.u_rx_release.buffer_read, u_cut.u_rx_release.buffer_count,
        u_cut.u_rx_release.output_beat, u_cut.u_rx_release.host_rx_valid, u_cut.u_rx_release.host_rx_last,
        u_cut.u_rx_release.host_rx_data,
        u_cut.u_rx_release.g_entry[0].entry, u_cut.u_rx_release.g_entry[1].entry,
        u_cut.u_rx_release.g_entry[2].entry, u_cut.u_rx_release.g_entry[3].entry,
        u_cut.u_rx_release.g_entry[0].u_entry_gate.u_cell.enabled,
        u_cut.u_rx_release.g_entry[1].u_entry_gate.u_cell.enabled,
        u_cut.u_rx_release.g_entry[2].u_entry_gate.u_cell.enabled,
        u_cut.u_rx_release.g_entry[3].u_entry_gate.u_cell.enabled,
        u_cut.u_rx_release.u_output_gate.u_cell.enabled
    };

    wire [361:0] mutant_state = {
        u_mutant.issue_active, u_mutant.issue_beat, u_mutant.credits,
        u_mutant.release_active, u_mutant.drain_active,
        u_mutant.release_slot, u_mutant.drain_slot,
        u_mutant.buffer_write, u_mutant.buffer_read, u_mutant.buffer_count,
        u_mutant.output_beat, u_mutant.host_rx_valid, u_mutant.host_rx_last,
        u_mutant.host_rx_data,
        u_mutant.g_entry[0].entry, u_mutant.g_entry[1].entry,
        u_mutant.g_entry[2].entry, u_mutant.g_entry[3].entry,
        u_mutant.g_entry[0].u_entry_gate.u_cell.enabled,
        u_mutant.g_entry[1].u_entry_gate.u_cell.enabled,
        u_mutant.g_entry[2].u_entry_gate.u_cell.enabled,
        u_mutant.g_entry[3].u_entry_gate.u_cell.enabled,
        u_mutant.u_output_gate.u_cell.enabled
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

    // First reset
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Lemmas on the original copy
    // While a drain lasts, its last beat and every read of the next release
    // wait in the read pipeline, the return buffer or the output register, so
    // the next release gets at most four reads ahead and never reaches its
    // last read. The term ~drain_active therefore never decides release_ready.
    wire [6:0] unloaded = (|u_cut.u_reorder_buffer.read_issued) + (|u_cut.u_reorder_buffer.read_captured) +
                          u_cut.u_reorder_buffer.read_data_valid + u_cut.u_rx_release.buffer_count;
    wire [6:0] issued   = u_cut.u_rx_release.issue_beat;
    wire [6:0] loaded   = u_cut.u_rx_release.output_beat;
    wire [6:0] credits  = u_cut.u_rx_release.credits;
    wire       issuing  = u_cut.u_rx_release.issue_active;

    wire idle        = ~release_active & ~drain_active & ~issuing & (unloaded == 7'd0) & ~host_rx_valid &
                       (loaded == 7'd0);
    wire one_issuing = release_active & ~drain_active & issuing & (unloaded + loaded == issued) &
                       ((loaded != 7'd0) | ~host_rx_valid);
    wire one_issued  = release_active & ~drain_active & ~issuing &
                       (((loaded != 7'd0) & (unloaded + loaded == 7'd32)) |
                        ((loaded == 7'd0) & (unloaded == 7'd0) & host_rx_valid));
    wire two         = release_active & drain_active & issuing &
                       (((loaded != 7'd0) & (unloaded + loaded == 7'd32 + issued)) |
                        ((loaded == 7'd0) & (unloaded == issued) & host_rx_valid));

    // Both copies, every output from the first reset on
    always @* begin
        assert (mutant_state == state);
        if (reset_seen) begin
            assert (credits + unloaded + host_rx_valid == 7'd5);
            assert (host_rx_last == (host_rx_valid & (loaded == 7'd0)));
            assert (host_rx_valid | (u_cut.u_rx_release.buffer_count == 3'd0));
            assert (idle | one_issuing | one_issued | two);
            assert (~drain_active | (issued <= 7'd4));

            assert (mutant_release_ready == release_ready);
            assert (mutant_release_active == release_active);
            assert (mutant_release_slot == release_slot);
            assert (mutant_drain_active == drain_active);
            assert (mutant_drain_slot == drain_slot);
            assert (mutant_read_valid == read_valid);
            assert (mutant_read_slot == read_slot);
            assert (mutant_read_beat == read_beat);
            assert (mutant_host_rx_valid == host_rx_valid);
            assert (mutant_host_rx_data == host_rx_data);
            assert (mutant_host_rx_last == host_rx_last);

            cover (drain_active);
            cover (drain_active & (issued == 7'd4));
        end
    end

endmodule
