// Block-ack processor. We hold base, next and the sent, acked and queued bits
// of every number in [base, next), and apply each valid ACK in three steps:
// capture, range check, and the update of all entries at once. The ack timer
// sends SYNC, requeues or probes on expiry, and a registered search offers the
// queued entry nearest to base to the mux as the next retransmission.
module mac_tx_window #(
    parameter WINDOW = 64
) (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         cfg_tx_enable,
    input  [15:0] cfg_ack_timeout,
    input         link_hold,

    input         rx_ack_valid,
    input  [11:0] rx_ack_ssn,
    input  [63:0] rx_ack_bitmap,
    input         rx_ack_sync,

    input         tx_new_issue,
    output        tx_new_allowed,

    output        retx_valid,
    output [11:0] retx_seq,
    input         retx_take,
    input  [11:0] retx_take_seq,
    input         retx_active,
    output        sync_request,

    input         ev_tx_subframe,
    input  [11:0] tx_sent_seq,
    input         tx_data_end,
    input         tx_sync_end,
    input         tx_busy,

    output [11:0] tx_base,
    output [11:0] tx_next,
    output        tx_synced,
    output        tx_waiting,

    output        ev_tx_timeout,
    output        ev_ack_received
);

    localparam INDEX_BITS = (WINDOW > 32) ? 6 : 5;

    reg  [11:0]           base;
    reg  [11:0]           next;
    reg                   synced;
    reg                   waiting;
    reg                   sync_owed;
    reg  [WINDOW-1:0]     sent;
    reg  [WINDOW-1:0]     acked;
    reg  [WINDOW-1:0]     queued;

    wire [INDEX_BITS-1:0] base_index  = base[INDEX_BITS-1:0];
    wire [11:0]           outstanding = next - base;
    wire                  any_queued  = |queued;

    // ACK capture
    reg                   ack_captured;
    reg                   ack_answers_sync;
    reg  [11:0]           ack_ssn;
    reg  [WINDOW-1:0]     ack_bitmap;
    wire                  capture_clk;

    mac_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (rx_ack_valid),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always @(posedge capture_clk) begin
        ack_ssn          <= rx_ack_ssn;
        ack_bitmap       <= rx_ack_bitmap[WINDOW-1:0];
        ack_answers_sync <= rx_ack_sync;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_captured <= 1'b0;
        end else begin
            ack_captured <= rx_ack_valid;
        end
    end

    // Range check
    // An unsynced transmitter takes only the ACK that answers its SYNC,
    // because an ACK still owed for a frame from before its reset would
    // number the new session from the old receiver state.
    wire [11:0]         ssn_offset = ack_ssn - base;
    reg                 ack_apply;
    reg                 ack_adopt;
    reg  [INDEX_BITS:0] free_length;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_apply <= 1'b0;
            ack_adopt <= 1'b0;
        end else begin
            ack_apply <= ack_captured & synced & (ssn_offset <= outstanding);
            ack_adopt <= ack_captured & ~synced & ack_answers_sync;
        end
    end

    always @(posedge clk) begin
        free_length <= ssn_offset[INDEX_BITS:0];
    end

    wire ack_busy = rx_ack_valid | ack_captured | ack_apply | ack_adopt;

    // Entry masks
    // The freed range is a run of ones counted from base and the bitmap counts
    // from the SSN, so each is turned by that number to line up with the
    // entries. Every sent entry lies in [base, next), so the sent entries
    // that are not freed are exactly those the bitmap covers.
    function [WINDOW-1:0] turn;
        input [WINDOW-1:0]     vector;
        input [INDEX_BITS-1:0] shift;
        reg   [INDEX_BITS-1:0] back;
        begin
            back = {INDEX_BITS{1'b0}} - shift;
            turn = (vector << shift) | (vector >> back);
        end
    endfunction

    wire [WINDOW-1:0] free_run = ~({WINDOW{1'b1}} << free_length);
    wire [WINDOW-1:0] freed    = turn(free_run, base_index);
    wire [WINDOW-1:0] ack_bits = turn(ack_bitmap, ack_ssn[INDEX_BITS-1:0]);

    // Timer
    reg  [15:0] timeout_limit;
    reg  [15:0] timer;
    reg         expiry;

    wire unacked_any = |(sent & ~acked);
    wire timer_run   = ~tx_busy & ~ack_busy & ~expiry &
                       (waiting | ~synced | ((next != base) & ~any_queued));
    wire restart     = tx_data_end | tx_sync_end | ack_apply | ack_adopt;

    always @(posedge clk) begin
        timeout_limit <= (cfg_ack_timeout < 16'd64) ? 16'd63 : cfg_ack_timeout - 16'd1;
    end

    always @(posedge clk) begin
        if (!rst_n | restart | expiry) begin
            timer <= 16'd0;
        end else if (timer_run) begin
            timer <= timer + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            expiry <= 1'b0;
        end else begin
            expiry <= timer_run & (timer >= timeout_limit);
        end
    end

    // Entry updates
    wire [WINDOW-1:0] free_mask   = {WINDOW{ack_apply}} & freed;
    wire [WINDOW-1:0] apply_mask  = {WINDOW{ack_apply}} & ~freed & sent;
    wire [WINDOW-1:0] sent_mask   = {WINDOW{ev_tx_subframe}} & ({{(WINDOW-1){1'b0}}, 1'b1} << tx_sent_seq[INDEX_BITS-1:0]);
    wire [WINDOW-1:0] take_mask   = {WINDOW{retx_take}} & ({{(WINDOW-1){1'b0}}, 1'b1} << retx_take_seq[INDEX_BITS-1:0]);
    wire [WINDOW-1:0] probe_mask  = ({{(WINDOW-1){1'b0}}, 1'b1} << base_index) & sent & {WINDOW{next != base}};
    wire [WINDOW-1:0] expire_mask = {WINDOW{expiry & synced}} & (unacked_any ? (sent & ~acked) : probe_mask);
    wire              entry_write = ~rst_n | ack_apply | expiry | retx_take | ev_tx_subframe;
    wire              entry_clk;

    mac_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (entry_write),
        .scan_en (scan_en),
        .gclk    (entry_clk)
    );

    always @(posedge entry_clk) begin
        if (!rst_n) begin
            sent   <= {WINDOW{1'b0}};
            acked  <= {WINDOW{1'b0}};
            queued <= {WINDOW{1'b0}};
        end else begin
            sent   <= (sent & ~free_mask) | sent_mask;
            acked  <= (acked & ~free_mask & ~apply_mask) | (apply_mask & ack_bits);
            queued <= ((queued & ~free_mask & ~apply_mask) | (apply_mask & ~ack_bits) | expire_mask) & ~take_mask;
        end
    end

    // Window pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            base      <= 12'd0;
            next      <= 12'd0;
            synced    <= 1'b0;
            waiting   <= 1'b0;
            sync_owed <= 1'b1;
        end else begin
            if (ack_apply | ack_adopt) begin
                base <= ack_ssn;
            end

            if (ack_adopt) begin
                next <= ack_ssn;
            end else if (tx_new_issue) begin
                next <= next + 12'd1;
            end

            if (ack_adopt) begin
                synced <= 1'b1;
            end

            if (ack_apply | ack_adopt | expiry) begin
                waiting <= 1'b0;
            end else if (tx_data_end) begin
                waiting <= 1'b1;
            end

            if (ack_adopt | tx_sync_end) begin
                sync_owed <= 1'b0;
            end else if (expiry & ~synced) begin
                sync_owed <= 1'b1;
            end
        end
    end

    // Queue search
    // The search is registered, so after any change of the queue the result
    // is one cycle old and is not offered in that cycle.
    wire [WINDOW-1:0]     at_or_above = {WINDOW{1'b1}} << base_index;
    wire [WINDOW-1:0]     upper       = queued & at_or_above;
    wire                  upper_any   = |upper;
    reg                   head_found;
    reg                   head_wrapped;
    reg  [INDEX_BITS-1:0] head_index;
    reg                   search_stale;

    function [INDEX_BITS-1:0] lowest;
        input [WINDOW-1:0] vector;
        integer i;
        begin
            lowest = {INDEX_BITS{1'b0}};
            for (i = WINDOW - 1; i >= 0; i = i - 1) begin
                if (vector[i]) begin
                    lowest = i[INDEX_BITS-1:0];
                end
            end
        end
    endfunction

    always @(posedge clk) begin
        head_found   <= any_queued;
        head_wrapped <= ~upper_any;
        head_index   <= upper_any ? lowest(upper) : lowest(queued);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            search_stale <= 1'b1;
        end else begin
            search_stale <= ack_apply | expiry | retx_take;
        end
    end

    wire [11-INDEX_BITS:0] head_upper = base[11:INDEX_BITS] + {{(11-INDEX_BITS){1'b0}}, head_wrapped};

    assign retx_seq   = {head_upper, head_index};
    assign retx_valid = head_found & ~search_stale & synced & ~link_hold & ~ack_busy;

    // Outputs
    assign tx_new_allowed  = synced & ({20'd0, outstanding} < WINDOW) & cfg_tx_enable & ~waiting &
                             ~link_hold & ~any_queued & ~retx_active & ~ack_busy;
    assign sync_request    = sync_owed & ~synced;
    assign tx_base         = base;
    assign tx_next         = next;
    assign tx_synced       = synced;
    assign tx_waiting      = waiting;
    assign ev_tx_timeout   = expiry;
    assign ev_ack_received = ack_apply | ack_adopt;

endmodule
