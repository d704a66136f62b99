// Release 2.2's receive framing and scoreboard against the same pair with the mutant scoreboard, on a move whose subframe fails
`timescale 1ns/1ps

module scoreboard_pending_2_2_tb;

    reg        clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        phy_rx_valid = 1'b0;
    reg [63:0] phy_rx_data = 64'd0;
    reg        phy_rx_start = 1'b0;
    reg        phy_rx_end = 1'b0;
    reg        phy_rx_error = 1'b0;

    always #5 clk = ~clk;

    // Original pair
    wire        header_valid;
    wire [11:0] header_seq;
    wire [11:0] header_base;
    wire        header_accept;
    wire        subframe_done;
    wire        subframe_pass;
    wire        subframe_abort;
    wire        sync_clear;
    wire        write_valid;
    wire        ev_rx_dropped;
    wire [11:0] rx_head;
    wire        rx_fresh;
    wire [11:0] ack_head;

    mac_rx_deaggregator u_original_framing (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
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
        .write_slot       (),
        .write_beat       (),
        .write_data       (),
        .rx_ack_valid     (),
        .rx_ack_ssn       (),
        .rx_ack_bitmap    (),
        .rx_ack_sync      (),
        .rx_fresh         (rx_fresh),
        .ack_request      (),
        .ack_request_sync (),
        .ack_owed         (1'b0),
        .link_hold        (),
        .ev_rx_crc_error  (),
        .ev_rx_dropped    (ev_rx_dropped)
    );

    mac_rx_scoreboard #(
        .WINDOW (64)
    ) u_original_board (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .header_valid   (header_valid),
        .header_seq     (header_seq),
        .header_base    (header_base),
        .header_accept  (header_accept),
        .subframe_done  (subframe_done),
        .subframe_pass  (subframe_pass),
        .subframe_abort (subframe_abort),
        .sync_clear     (sync_clear),
        .release_ready  (1'b1),
        .release_start  (),
        .release_active (1'b0),
        .release_slot   (6'd0),
        .drain_active   (1'b0),
        .drain_slot     (6'd0),
        .rx_marks       (),
        .rx_head        (rx_head),
        .rx_fresh       (rx_fresh),
        .ack_head       (ack_head),
        .ack_gap        (),
        .ev_rx_subframe (),
        .ev_rx_resync   ()
    );

    // Mutant pair
    wire        mutant_header_valid;
    wire [11:0] mutant_header_seq;
    wire [11:0] mutant_header_base;
    wire        mutant_header_accept;
    wire        mutant_subframe_done;
    wire        mutant_subframe_pass;
    wire        mutant_subframe_abort;
    wire        mutant_sync_clear;
    wire        mutant_write_valid;
    wire        mutant_ev_rx_dropped;
    wire [11:0] mutant_rx_head;
    wire        mutant_rx_fresh;

    mac_rx_deaggregator u_mutant_framing (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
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
        .write_slot       (),
        .write_beat       (),
        .write_data       (),
        .rx_ack_valid     (),
        .rx_ack_ssn       (),
        .rx_ack_bitmap    (),
        .rx_ack_sync      (),
        .rx_fresh         (mutant_rx_fresh),
        .ack_request      (),
        .ack_request_sync (),
        .ack_owed         (1'b0),
        .link_hold        (),
        .ev_rx_crc_error  (),
        .ev_rx_dropped    (mutant_ev_rx_dropped)
    );

    mac_rx_scoreboard_mutant #(
        .WINDOW (64)
    ) u_mutant_board (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .header_valid   (mutant_header_valid),
        .header_seq     (mutant_header_seq),
        .header_base    (mutant_header_base),
        .header_accept  (mutant_header_accept),
        .subframe_done  (mutant_subframe_done),
        .subframe_pass  (mutant_subframe_pass),
        .subframe_abort (mutant_subframe_abort),
        .sync_clear     (mutant_sync_clear),
        .release_ready  (1'b1),
        .release_start  (),
        .release_active (1'b0),
        .release_slot   (6'd0),
        .drain_active   (1'b0),
        .drain_slot     (6'd0),
        .rx_marks       (),
        .rx_head        (mutant_rx_head),
        .rx_fresh       (mutant_rx_fresh),
        .ack_head       (),
        .ack_gap        (),
        .ev_rx_subframe (),
        .ev_rx_resync   ()
    );

    `include "scoreboard_pending_2_2_frames.vh"

    // Heads apart
    integer apart = 0;
    integer first_apart = -1;

    always @(posedge clk) begin
        if (rx_head != mutant_rx_head) begin
            apart <= apart + 1;
            if (first_apart < 0) begin
                first_apart <= cycle;
                $display("cycle %0d: head %0d, mutant's head %0d, skip target %0d",
                         cycle, rx_head, mutant_rx_head, ack_head);
            end
        end
    end

    // Failing subframe's CRC beat
    always @(posedge clk) begin
        if (subframe_done & ~subframe_pass) begin
            $display("cycle %0d: subframe %0d fails its CRC, head %0d, mutant's head %0d",
                     cycle, header_seq, rx_head, mutant_rx_head);
        end
    end

    // Beats written to the reorder buffer
    integer writes = 0;
    integer mutant_writes = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            writes        <= writes + write_valid;
            mutant_writes <= mutant_writes + mutant_write_valid;
        end
    end

    // Subframe 130
    reg accepted_130 = 1'b0;
    reg mutant_accepted_130 = 1'b0;

    always @(posedge clk) begin
        if (header_valid & (header_seq == 12'd130)) begin
            $display("cycle %0d: header 130 judged at head %0d and the mutant's head %0d", cycle, rx_head, mutant_rx_head);
        end
        if (subframe_done & (header_seq == 12'd130)) begin
            accepted_130        <= header_accept;
            mutant_accepted_130 <= mutant_header_accept;
            $display("cycle %0d: subframe 130 accepted %b, by the mutant %b, dropped %b, by the mutant %b, %0d and %0d beats written",
                     cycle, header_accept, mutant_header_accept, ev_rx_dropped, mutant_ev_rx_dropped,
                     writes, mutant_writes);
        end
    end

    initial begin
        // Two-cycle reset
        idle(2);
        rst_n = 1'b1;
        idle(2);

        // The fresh receiver adopts head 0
        subframe(12'd0, 12'd0, 1'b1, 1'b1, 1'b0);
        idle(4);

        // Two bases 64 apart move the skip target to 128, more than WINDOW
        // ahead of head. The third base, 50, lies between head and the
        // target, so it is a move onto a number that head reaches while it
        // is pending, and its subframe fails.
        subframe(12'd200, 12'd64, 1'b1, 1'b0, 1'b0);
        subframe(12'd201, 12'd128, 1'b0, 1'b0, 1'b0);
        subframe(12'd50, 12'd50, 1'b0, 1'b1, 1'b1);
        $display("cycle %0d: frame ends, head %0d, mutant's head %0d", cycle, rx_head, mutant_rx_head);
        idle(20);
        $display("cycle %0d: head %0d, mutant's head %0d", cycle, rx_head, mutant_rx_head);

        // A subframe two past the target
        subframe(12'd130, 12'd128, 1'b1, 1'b1, 1'b0);
        idle(4);
        $display("cycle %0d: heads apart in %0d cycles from cycle %0d", cycle, apart, first_apart);

        if (apart == 0) begin
            $error("the mutant does not show at rx_head");
        end
        if (accepted_130 == mutant_accepted_130) begin
            $error("the mutant does not show at header_accept");
        end
        $finish;
    end

endmodule
