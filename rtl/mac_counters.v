// Event counters on core_clk. Each counter has its own clock gate, opened by
// its event, by the clear command or by reset, because a counter holds its
// value in almost every cycle. The clear command arrives from the register
// domain as a toggle and wins over an increment in the same cycle.
module mac_counters (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             clear_toggle,
    input             reg_reset_active,

    input             ev_tx_subframe,
    input             ev_tx_retransmit,
    input             ev_tx_timeout,
    input             ev_ack_sent,
    input             ev_ack_received,
    input             ev_rx_subframe,
    input             ev_rx_crc_error,
    input             ev_rx_dropped,
    input             ev_rx_resync,
    input             ev_host_framing,

    output     [31:0] count_tx_subframes,
    output     [31:0] count_tx_retransmits,
    output     [31:0] count_tx_timeouts,
    output     [31:0] count_acks_sent,
    output     [31:0] count_acks_received,
    output     [31:0] count_rx_subframes,
    output     [31:0] count_rx_crc_errors,
    output     [31:0] count_rx_dropped,
    output     [31:0] count_rx_resyncs,
    output     [31:0] count_host_framing
);

    localparam COUNTERS = 10;

    reg  [COUNTERS-1:0]    event_seen;
    reg                    clear_toggle_copy;
    wire                   cmd_clear_counters;
    wire                   clear;
    wire [COUNTERS-1:0]    counter_clk;
    wire [32*COUNTERS-1:0] count;

    // Events are registered here first because they come from all over the block.
    always @(posedge clk) begin
        event_seen <= {ev_host_framing,
                       ev_rx_resync,
                       ev_rx_dropped,
                       ev_rx_crc_error,
                       ev_rx_subframe,
                       ev_ack_received,
                       ev_ack_sent,
                       ev_tx_timeout,
                       ev_tx_retransmit,
                       ev_tx_subframe};
    end

    // The copy has no reset so that a reset of either domain alone cannot make
    // it differ from the toggle. While the register domain is in reset the
    // difference is masked; during a core reset the counters clear anyway.
    always @(posedge clk) begin
        clear_toggle_copy <= clear_toggle;
    end

    assign cmd_clear_counters = (clear_toggle ^ clear_toggle_copy) & ~reg_reset_active;
    assign clear              = cmd_clear_counters | ~rst_n;

    // Counters
    genvar i;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : g_counter
            reg [31:0] value;

            mac_clock_gate u_gate (
                .clk     (clk),
                .enable  (event_seen[i] | clear),
                .scan_en (scan_en),
                .gclk    (counter_clk[i])
            );

            always @(posedge counter_clk[i]) begin
                if (clear) begin
                    value <= 32'd0;
                end else begin
                    value <= value + 32'd1;
                end
            end

            assign count[32*i +: 32] = value;
        end
    endgenerate

    assign count_tx_subframes   = count[32*0 +: 32];
    assign count_tx_retransmits = count[32*1 +: 32];
    assign count_tx_timeouts    = count[32*2 +: 32];
    assign count_acks_sent      = count[32*3 +: 32];
    assign count_acks_received  = count[32*4 +: 32];
    assign count_rx_subframes   = count[32*5 +: 32];
    assign count_rx_crc_errors  = count[32*6 +: 32];
    assign count_rx_dropped     = count[32*7 +: 32];
    assign count_rx_resyncs     = count[32*8 +: 32];
    assign count_host_framing   = count[32*9 +: 32];

endmodule
