// The release cut against its copy with a mutated release unit, on one header that falls on the draining slot
`timescale 1ns/1ps

module release_slot_tb;

    reg        clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        header_valid = 1'b0;
    reg [11:0] header_seq = 12'd0;
    reg        subframe_done = 1'b0;
    reg        subframe_pass = 1'b0;
    reg        host_rx_ready = 1'b1;

    always #5 clk = ~clk;

    wire       release_start;
    wire [5:0] release_slot;
    wire       drain_active;
    wire [5:0] drain_slot;
    wire       header_accept;
    wire [5:0] mutant_drain_slot;
    wire       mutant_header_accept;

    release_cut u_original (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .header_valid    (header_valid),
        .header_seq      (header_seq),
        .header_base     (12'd0),
        .subframe_done   (subframe_done),
        .subframe_pass   (subframe_pass),
        .subframe_abort  (1'b0),
        .sync_clear      (1'b0),
        .header_accept   (header_accept),
        .rx_marks        (),
        .rx_head         (),
        .rx_fresh        (),
        .ev_rx_subframe  (),
        .ev_rx_resync    (),
        .write_valid     (1'b0),
        .write_slot      (6'd0),
        .write_beat      (5'd0),
        .write_data      (64'd0),
        .release_ready   (),
        .release_start   (release_start),
        .release_active  (),
        .release_slot    (release_slot),
        .drain_active    (drain_active),
        .drain_slot      (drain_slot),
        .read_valid      (),
        .read_slot       (),
        .read_beat       (),
        .read_grant      (),
        .read_data_valid (),
        .read_data       (64'd0),
        .host_rx_valid   (),
        .host_rx_ready   (host_rx_ready),
        .host_rx_data    (),
        .host_rx_last    ()
    );

    release_cut_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .header_valid    (header_valid),
        .header_seq      (header_seq),
        .header_base     (12'd0),
        .subframe_done   (subframe_done),
        .subframe_pass   (subframe_pass),
        .subframe_abort  (1'b0),
        .sync_clear      (1'b0),
        .header_accept   (mutant_header_accept),
        .rx_marks        (),
        .rx_head         (),
        .rx_fresh        (),
        .ev_rx_subframe  (),
        .ev_rx_resync    (),
        .write_valid     (1'b0),
        .write_slot      (6'd0),
        .write_beat      (5'd0),
        .write_data      (64'd0),
        .release_ready   (),
        .release_start   (),
        .release_active  (),
        .release_slot    (),
        .drain_active    (),
        .drain_slot      (mutant_drain_slot),
        .read_valid      (),
        .read_slot       (),
        .read_beat       (),
        .read_grant      (),
        .read_data_valid (),
        .read_data       (64'd0),
        .host_rx_valid   (),
        .host_rx_ready   (host_rx_ready),
        .host_rx_data    (),
        .host_rx_last    ()
    );

    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task next_cycle;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    // One passing subframe, judged in one cycle and committed in the next
    task subframe (input [11:0] seq);
        begin
            header_valid = 1'b1;
            header_seq   = seq;
            next_cycle;
            header_valid  = 1'b0;
            subframe_done = 1'b1;
            subframe_pass = 1'b1;
            next_cycle;
            subframe_done = 1'b0;
            subframe_pass = 1'b0;
        end
    endtask

    initial begin
        // Two-cycle reset
        next_cycle;
        next_cycle;
        rst_n = 1'b1;

        // Subframes 0 and 1, so that slot 1 starts as soon as slot 0 has issued
        subframe(12'd0);
        subframe(12'd1);

        // The host holds slot 0's last beats, so slot 0 drains
        while (!(release_start && release_slot == 6'd0)) begin
            next_cycle;
        end
        next_cycle;
        host_rx_ready = 1'b0;
        next_cycle;
        $display("cycle %0d: drain_active %b, drain_slot %0d, mutant's drain_slot %0d",
                 cycle, drain_active, drain_slot, mutant_drain_slot);

        // Sequence 64 lands on slot 0, 62 ahead of head 2
        header_valid = 1'b1;
        header_seq   = 12'd64;
        next_cycle;
        header_valid = 1'b0;
        $display("cycle %0d: header 64 accepted %b, by the mutant %b", cycle, header_accept, mutant_header_accept);

        if (!drain_active || drain_slot != 6'd0) begin
            $error("slot 0 is not draining");
        end
        if (header_accept || !mutant_header_accept) begin
            $error("the mutant does not show at header_accept");
        end
        $finish;
    end

endmodule
