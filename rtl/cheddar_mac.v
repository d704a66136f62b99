// Cheddar-MAC top: clock roots, transmit and receive units, registers and counters
module cheddar_mac #(
    parameter WINDOW = 64
) (
    input         core_clk,
    input         reg_clk,
    input         core_rst_n,
    input         reg_rst_n,
    input         scan_clk,
    input         scan_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,
    output        phy_tx_valid,
    input         phy_tx_ready,
    output [63:0] phy_tx_data,
    output        phy_tx_start,
    output        phy_tx_end,
    input         phy_rx_valid,
    input  [63:0] phy_rx_data,
    input         phy_rx_start,
    input         phy_rx_end,
    input         phy_rx_error,
    input         host_tx_valid,
    output        host_tx_ready,
    input  [63:0] host_tx_data,
    input         host_tx_last,
    output        host_rx_valid,
    input         host_rx_ready,
    output [63:0] host_rx_data,
    output        host_rx_last,
    input         axi_awvalid,
    output        axi_awready,
    input  [11:0] axi_awaddr,
    input         axi_wvalid,
    output        axi_wready,
    input  [31:0] axi_wdata,
    input  [3:0]  axi_wstrb,
    output        axi_bvalid,
    input         axi_bready,
    output [1:0]  axi_bresp,
    input         axi_arvalid,
    output        axi_arready,
    input  [11:0] axi_araddr,
    output        axi_rvalid,
    input         axi_rready,
    output [31:0] axi_rdata,
    output [1:0]  axi_rresp
);

    wire        core_clock;
    wire        reg_clock;

    // Configuration and status
    wire        cfg_tx_enable;
    wire [15:0] cfg_ack_timeout;
    wire        clear_toggle;
    wire        reg_reset_active;
    wire [11:0] tx_base;
    wire [11:0] tx_next;
    wire        tx_synced;
    wire        tx_waiting;
    wire [11:0] rx_head;
    wire        rx_fresh;

    // Events
    wire        ev_tx_subframe;
    wire        ev_tx_retransmit;
    wire        ev_tx_timeout;
    wire        ev_ack_sent;
    wire        ev_ack_received;
    wire        ev_host_framing;
    wire        ev_rx_subframe;
    wire        ev_rx_crc_error;
    wire        ev_rx_dropped;
    wire        ev_rx_resync;

    wire [31:0] count_tx_subframes;
    wire [31:0] count_tx_retransmits;
    wire [31:0] count_tx_timeouts;
    wire [31:0] count_acks_sent;
    wire [31:0] count_acks_received;
    wire [31:0] count_rx_subframes;
    wire [31:0] count_rx_crc_errors;
    wire [31:0] count_rx_dropped;
    wire [31:0] count_rx_resyncs;
    wire [31:0] count_host_framing;

    // Transmit side
    wire        tx_new_allowed;
    wire        tx_new_issue;
    wire        tx_new_hold;
    wire        agg_valid;
    wire [63:0] agg_data;
    wire        agg_header;
    wire        agg_last;
    wire        agg_ready;
    wire        agg_host_open;
    wire        retry_write_enable;
    wire [5:0]  retry_write_slot;
    wire [4:0]  retry_write_beat;
    wire [63:0] retry_write_data;
    wire        retry_read_start;
    wire        retry_read_abort;
    wire [5:0]  retry_read_slot;
    wire        retry_read_idle;
    wire        retry_read_valid;
    wire [63:0] retry_read_data;
    wire        retry_read_last;
    wire        retry_read_ready;
    wire        retx_valid;
    wire [11:0] retx_seq;
    wire        retx_take;
    wire [11:0] retx_take_seq;
    wire        retx_active;
    wire        sync_request;
    wire [11:0] tx_sent_seq;
    wire        tx_data_end;
    wire        tx_sync_end;
    wire        tx_busy;

    // Between the sides
    wire        rx_ack_valid;
    wire [11:0] rx_ack_ssn;
    wire [63:0] rx_ack_bitmap;
    wire        rx_ack_sync;
    wire        link_hold;
    wire        ack_valid;
    wire [63:0] ack_data;
    wire        ack_last;
    wire        ack_ready;
    wire        ack_sent;

    // Receive side
    wire              header_valid;
    wire [11:0]       header_seq;
    wire [11:0]       header_base;
    wire              header_accept;
    wire              subframe_done;
    wire              subframe_pass;
    wire              subframe_abort;
    wire              sync_clear;
    wire              reorder_write_valid;
    wire [5:0]        reorder_write_slot;
    wire [4:0]        reorder_write_beat;
    wire [63:0]       reorder_write_data;
    wire              reorder_read_valid;
    wire [5:0]        reorder_read_slot;
    wire [4:0]        reorder_read_beat;
    wire              reorder_read_grant;
    wire              reorder_read_data_valid;
    wire [63:0]       reorder_read_data;
    wire              ack_request;
    wire              ack_request_sync;
    wire              ack_owed;
    wire              release_start;
    wire              release_ready;
    wire              release_active;
    wire [5:0]        release_slot;
    wire              drain_active;
    wire [5:0]        drain_slot;
    wire [WINDOW-1:0] rx_marks;

    // The chains are stitched after placement, and no register holds bits 31:16
    // of the write data or their strobes.
    wire [25:0] unused_inputs;

    assign unused_inputs = {scan_in, axi_wdata[31:16], axi_wstrb[3:2]};
    assign scan_out      = 8'd0;

    // Clock roots
    mac_clock_mux u_core_clock_mux (
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk       (core_clock)
    );

    mac_clock_mux u_reg_clock_mux (
        .func_clk  (reg_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk       (reg_clock)
    );

    // Transmit side
    mac_tx_aggregator u_tx_aggregator (
        .clk                (core_clock),
        .rst_n              (core_rst_n),
        .host_tx_valid      (host_tx_valid),
        .host_tx_ready      (host_tx_ready),
        .host_tx_data       (host_tx_data),
        .host_tx_last       (host_tx_last),
        .tx_next            (tx_next),
        .tx_base            (tx_base),
        .tx_new_allowed     (tx_new_allowed),
        .tx_new_issue       (tx_new_issue),
        .tx_new_hold        (tx_new_hold),
        .agg_valid          (agg_valid),
        .agg_data           (agg_data),
        .agg_header         (agg_header),
        .agg_last           (agg_last),
        .agg_ready          (agg_ready),
        .agg_host_open      (agg_host_open),
        .retry_write_enable (retry_write_enable),
        .retry_write_slot   (retry_write_slot),
        .retry_write_beat   (retry_write_beat),
        .retry_write_data   (retry_write_data),
        .ev_host_framing    (ev_host_framing)
    );

    mac_retry_buffer u_retry_buffer (
        .clk                (core_clock),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .retry_write_enable (retry_write_enable),
        .retry_write_slot   (retry_write_slot),
        .retry_write_beat   (retry_write_beat),
        .retry_write_data   (retry_write_data),
        .retry_read_start   (retry_read_start),
        .retry_read_abort   (retry_read_abort),
        .retry_read_slot    (retry_read_slot),
        .retry_read_idle    (retry_read_idle),
        .retry_read_valid   (retry_read_valid),
        .retry_read_data    (retry_read_data),
        .retry_read_last    (retry_read_last),
        .retry_read_ready   (retry_read_ready)
    );

    mac_tx_window #(
        .WINDOW (WINDOW)
    ) u_tx_window (
        .clk             (core_clock),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .cfg_tx_enable   (cfg_tx_enable),
        .cfg_ack_timeout (cfg_ack_timeout),
        .link_hold       (link_hold),
        .rx_ack_valid    (rx_ack_valid),
        .rx_ack_ssn      (rx_ack_ssn),
        .rx_ack_bitmap   (rx_ack_bitmap),
        .rx_ack_sync     (rx_ack_sync),
        .tx_new_issue    (tx_new_issue),
        .tx_new_allowed  (tx_new_allowed),
        .retx_valid      (retx_valid),
        .retx_seq        (retx_seq),
        .retx_take       (retx_take),
        .retx_take_seq   (retx_take_seq),
        .retx_active     (retx_active),
        .sync_request    (sync_request),
        .ev_tx_subframe  (ev_tx_subframe),
        .tx_sent_seq     (tx_sent_seq),
        .tx_data_end     (tx_data_end),
        .tx_sync_end     (tx_sync_end),
        .tx_busy         (tx_busy),
        .tx_base         (tx_base),
        .tx_next         (tx_next),
        .tx_synced       (tx_synced),
        .tx_waiting      (tx_waiting),
        .ev_tx_timeout   (ev_tx_timeout),
        .ev_ack_received (ev_ack_received)
    );

    mac_tx_mux u_tx_mux (
        .clk              (core_clock),
        .rst_n            (core_rst_n),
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

    // Receive side
    mac_rx_deaggregator u_rx_deaggregator (
        .clk              (core_clock),
        .rst_n            (core_rst_n),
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
        .write_valid      (reorder_write_valid),
        .write_slot       (reorder_write_slot),
        .write_beat       (reorder_write_beat),
        .write_data       (reorder_write_data),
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
        .WINDOW (WINDOW)
    ) u_rx_scoreboard (
        .clk            (core_clock),
        .rst_n          (core_rst_n),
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
        .clk             (core_clock),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .write_valid     (reorder_write_valid),
        .write_slot      (reorder_write_slot),
        .write_beat      (reorder_write_beat),
        .write_data      (reorder_write_data),
        .read_valid      (reorder_read_valid),
        .read_slot       (reorder_read_slot),
        .read_beat       (reorder_read_beat),
        .read_grant      (reorder_read_grant),
        .read_data_valid (reorder_read_data_valid),
        .read_data       (reorder_read_data)
    );

    mac_rx_release u_rx_release (
        .clk             (core_clock),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .release_start   (release_start),
        .head_slot       (rx_head[5:0]),
        .release_ready   (release_ready),
        .release_active  (release_active),
        .release_slot    (release_slot),
        .drain_active    (drain_active),
        .drain_slot      (drain_slot),
        .read_valid      (reorder_read_valid),
        .read_slot       (reorder_read_slot),
        .read_beat       (reorder_read_beat),
        .read_grant      (reorder_read_grant),
        .read_data_valid (reorder_read_data_valid),
        .read_data       (reorder_read_data),
        .host_rx_valid   (host_rx_valid),
        .host_rx_ready   (host_rx_ready),
        .host_rx_data    (host_rx_data),
        .host_rx_last    (host_rx_last)
    );

    mac_ack_generator #(
        .WINDOW (WINDOW)
    ) u_ack_generator (
        .clk              (core_clock),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .ack_request      (ack_request),
        .ack_request_sync (ack_request_sync),
        .rx_marks         (rx_marks),
        .rx_head          (rx_head),
        .ack_owed         (ack_owed),
        .ack_valid        (ack_valid),
        .ack_data         (ack_data),
        .ack_last         (ack_last),
        .ack_ready        (ack_ready),
        .ack_sent         (ack_sent)
    );

    // Registers and counters
    mac_regs #(
        .WINDOW (WINDOW)
    ) u_regs (
        .clk                  (reg_clock),
        .rst_n                (reg_rst_n),
        .scan_en              (scan_en),
        .axi_awvalid          (axi_awvalid),
        .axi_awready          (axi_awready),
        .axi_awaddr           (axi_awaddr),
        .axi_wvalid           (axi_wvalid),
        .axi_wready           (axi_wready),
        .axi_wdata            (axi_wdata[15:0]),
        .axi_wstrb            (axi_wstrb[1:0]),
        .axi_bvalid           (axi_bvalid),
        .axi_bready           (axi_bready),
        .axi_bresp            (axi_bresp),
        .axi_arvalid          (axi_arvalid),
        .axi_arready          (axi_arready),
        .axi_araddr           (axi_araddr),
        .axi_rvalid           (axi_rvalid),
        .axi_rready           (axi_rready),
        .axi_rdata            (axi_rdata),
        .axi_rresp            (axi_rresp),
        .cfg_tx_enable        (cfg_tx_enable),
        .cfg_ack_timeout      (cfg_ack_timeout),
        .clear_toggle         (clear_toggle),
        .reset_active         (reg_reset_active),
        .tx_base              (tx_base),
        .tx_next              (tx_next),
        .tx_synced            (tx_synced),
        .tx_waiting           (tx_waiting),
        .rx_head              (rx_head),
        .rx_fresh             (rx_fresh),
        .count_tx_subframes   (count_tx_subframes),
        .count_tx_retransmits (count_tx_retransmits),
        .count_tx_timeouts    (count_tx_timeouts),
        .count_acks_sent      (count_acks_sent),
        .count_acks_received  (count_acks_received),
        .count_rx_subframes   (count_rx_subframes),
        .count_rx_crc_errors  (count_rx_crc_errors),
        .count_rx_dropped     (count_rx_dropped),
        .count_rx_resyncs     (count_rx_resyncs),
        .count_host_framing   (count_host_framing)
    );

    mac_counters u_counters (
        .clk                  (core_clock),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .clear_toggle         (clear_toggle),
        .reg_reset_active     (reg_reset_active),
        .ev_tx_subframe       (ev_tx_subframe),
        .ev_tx_retransmit     (ev_tx_retransmit),
        .ev_tx_timeout        (ev_tx_timeout),
        .ev_ack_sent          (ev_ack_sent),
        .ev_ack_received      (ev_ack_received),
        .ev_rx_subframe       (ev_rx_subframe),
        .ev_rx_crc_error      (ev_rx_crc_error),
        .ev_rx_dropped        (ev_rx_dropped),
        .ev_rx_resync         (ev_rx_resync),
        .ev_host_framing      (ev_host_framing),
        .count_tx_subframes   (count_tx_subframes),
        .count_tx_retransmits (count_tx_retransmits),
        .count_tx_timeouts    (count_tx_timeouts),
        .count_acks_sent      (count_acks_sent),
        .count_acks_received  (count_acks_received),
        .count_rx_subframes   (count_rx_subframes),
        .count_rx_crc_errors  (count_rx_crc_errors),
        .count_rx_dropped     (count_rx_dropped),
        .count_rx_resyncs     (count_rx_resyncs),
        .count_host_framing   (count_host_framing)
    );

endmodule
