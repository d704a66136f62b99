// The release unit between the scoreboard and the reorder buffer, with its read data from a port
module release_cut (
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
    output        header_accept,
    output [63:0] rx_marks,
    output [11:0] rx_head,
    output        rx_fresh,
    output        ev_rx_subframe,
    output        ev_rx_resync,

    input         write_valid,
    input  [5:0]  write_slot,
    input  [4:0]  write_beat,
    input  [63:0] write_data,

    output        release_ready,
    output        release_start,
    output        release_active,
    output [5:0]  release_slot,
    output        drain_active,
    output [5:0]  drain_slot,
    output        read_valid,
    output [5:0]  read_slot,
    output [4:0]  read_beat,
    output        read_grant,
    output        read_data_valid,
    input  [63:0] read_data,

    output        host_rx_valid,
    input         host_rx_ready,
    output [63:0] host_rx_data,
    output        host_rx_last
);

    mac_rx_scoreboard #(
        .WINDOW (64)
    ) u_rx_scoreboard (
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

    mac_reorder_buffer u_reorder_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .write_valid     (write_valid),
        .write_slot      (write_slot),
        .write_beat      (write_beat),
        .write_data      (write_data),
        .read_valid      (read_valid),
        .read_slot       (read_slot),
        .read_beat       (read_beat),
        .read_grant      (read_grant),
        .read_data_valid (read_data_valid),
        .read_data       ()
    );

    mac_rx_release u_rx_release (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .release_start   (release_start),
        .head_slot       (rx_head[5:0]),
        .release_ready   (release_ready),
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

endmodule
