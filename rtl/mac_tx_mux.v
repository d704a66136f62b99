// Transmit mux and PHY output stage. Between frames we offer the close beat
// after reset, then an owed ACK, then SYNC, then data. Inside a data frame we
// stream subframes from the aggregator or from the retry buffer, keep a
// running CRC-32 over every unit and insert its CRC beat. Until the PHY takes
// the first beat of a SYNC or data frame, a received frame or an owed ACK can
// still push that frame back, so we keep what is needed to offer it again.
module mac_tx_mux (
    input         clk,
    input         rst_n,

    output        phy_tx_valid,
    input         phy_tx_ready,
    output [63:0] phy_tx_data,
    output        phy_tx_start,
    output        phy_tx_end,

    input         agg_valid,
    input  [63:0] agg_data,
    input         agg_header,
    input         agg_last,
    output        agg_ready,
    input         agg_host_open,
    output        tx_new_hold,

    output        retry_read_start,
    output        retry_read_abort,
    output [5:0]  retry_read_slot,
    input         retry_read_idle,
    input         retry_read_valid,
    input  [63:0] retry_read_data,
    input         retry_read_last,
    output        retry_read_ready,

    input         retx_valid,
    input  [11:0] retx_seq,
    output        retx_take,
    output [11:0] retx_take_seq,
    output        retx_active,
    input         sync_request,
    input         tx_waiting,
    input  [11:0] tx_base,
    input         link_hold,

    input         ack_valid,
    input  [63:0] ack_data,
    input         ack_last,
    output        ack_ready,
    output        ack_sent,

    output        ev_tx_subframe,
    output        ev_tx_retransmit,
    output        ev_ack_sent,
    output [11:0] tx_sent_seq,
    output        tx_data_end,
    output        tx_sync_end,
    output        tx_busy
);

    localparam [15:0] SIGNATURE = 16'h5A3C;
    localparam [3:0]  TYPE_DATA = 4'h1;
    localparam [3:0]  TYPE_SYNC = 4'h3;

    // Frame states
    localparam [3:0] CLOSE     = 4'd0;
    localparam [3:0] IDLE      = 4'd1;
    localparam [3:0] ACK_BODY  = 4'd2;
    localparam [3:0] ACK_CRC   = 4'd3;
    localparam [3:0] SYNC_BODY = 4'd4;
    localparam [3:0] SYNC_CRC  = 4'd5;
    localparam [3:0] DATA      = 4'd6;
    localparam [3:0] DATA_CRC  = 4'd7;
    localparam [3:0] DATA_END  = 4'd8;
    localparam [3:0] CTRL_END  = 4'd9;

    // Beat tags, for what the PHY has accepted
    localparam [2:0] TAG_NONE     = 3'd0;
    localparam [2:0] TAG_START    = 3'd1;
    localparam [2:0] TAG_NEW_CRC  = 3'd2;
    localparam [2:0] TAG_RETX_CRC = 3'd3;
    localparam [2:0] TAG_ACK_CRC  = 3'd4;
    localparam [2:0] TAG_SYNC_CRC = 3'd5;

    // Data path sources
    localparam [1:0] SOURCE_NONE = 2'd0;
    localparam [1:0] SOURCE_NEW  = 2'd1;
    localparam [1:0] SOURCE_RETX = 2'd2;

    reg [3:0]  state;
    reg [3:0]  state_next;

    // Output register and skid buffer
    reg        out_valid;
    reg [63:0] out_data;
    reg        out_start;
    reg        out_end;
    reg [2:0]  out_tag;
    reg        skid_valid;
    reg [63:0] skid_data;
    reg        skid_start;
    reg        skid_end;
    reg [2:0]  skid_tag;

    // What the PHY did, one cycle late
    reg        start_accepted;
    reg        start_withdrawn;
    reg        end_accepted;
    reg        new_crc_accepted;
    reg        retx_crc_accepted;
    reg        ack_crc_accepted;
    reg        data_end_accepted;
    reg        sync_end_accepted;

    // Data path register
    reg        m_valid;
    reg [63:0] m_data;
    reg        m_header;
    reg        m_last;
    reg [1:0]  source;

    // Retransmission being read, and one whose start is not yet accepted
    reg        retx_loaded;
    reg        retx_taken;
    reg [11:0] retx_loaded_seq;
    reg        pending_take;

    // First beat of a new subframe, and the beat after it, kept until the
    // PHY has taken the start
    reg        start_pending;
    reg        park_valid;
    reg [63:0] park_data;
    reg        held_valid;
    reg        held_owed;
    reg [63:0] held_data;

    reg [31:0] crc_state;
    reg [11:0] subframe_seq;
    reg        subframe_retry;
    reg [11:0] crc_seq;

    // Beat offered to the output stage
    reg        u_valid;
    reg [63:0] u_data;
    reg        u_start;
    reg        u_end;
    reg [2:0]  u_tag;
    reg        u_header;
    reg        u_absorb;
    reg        u_from_m;
    reg        u_ack;

    wire u_ready  = ~skid_valid;
    wire u_take   = u_valid & u_ready;
    wire out_free = ~out_valid | phy_tx_ready;
    wire preempt  = link_hold | ack_valid;

    // Fixed headers
    wire [63:8] sync_fields = {SIGNATURE, TYPE_SYNC, 12'd0, 12'd0, 1'b0, 11'd0};
    wire [7:0]  sync_check;
    wire [63:8] retx_fields = {SIGNATURE, TYPE_DATA, retx_loaded_seq, tx_base, 1'b1, 11'd0};
    wire [7:0]  retx_check;

    mac_crc8_d56 u_sync_check (
        .header  (sync_fields),
        .crc_out (sync_check)
    );

    mac_crc8_d56 u_retx_check (
        .header  (retx_fields),
        .crc_out (retx_check)
    );

    wire [63:0] crc_beat = {32'd0, ~crc_state};

    // Frame decisions
    wire running     = ((state == DATA) | (state == DATA_CRC)) & ~start_pending;
    wire start_clear = ~out_valid & ~skid_valid & ~link_hold;
    wire data_ok     = start_clear & ~tx_waiting & ~sync_request & (park_valid | (m_valid & m_header));
    wire dp_next     = (m_valid & m_header) | (agg_valid & agg_header) | retx_loaded | retx_valid;

    always @(*) begin
        u_valid    = 1'b0;
        u_data     = 64'd0;
        u_start    = 1'b0;
        u_end      = 1'b0;
        u_tag      = TAG_NONE;
        u_header   = 1'b0;
        u_absorb   = 1'b0;
        u_from_m   = 1'b0;
        u_ack      = 1'b0;
        state_next = state;

        case (state)
            CLOSE: begin
                u_valid = 1'b1;
                u_end   = 1'b1;
                if (u_ready) begin
                    state_next = CTRL_END;
                end
            end

            IDLE: begin
                if (ack_valid) begin
                    u_valid  = 1'b1;
                    u_data   = ack_data;
                    u_start  = 1'b1;
                    u_header = 1'b1;
                    u_absorb = 1'b1;
                    u_ack    = 1'b1;
                    if (u_ready) begin
                        state_next = ACK_BODY;
                    end
                end else if (sync_request & start_clear) begin
                    u_valid  = 1'b1;
                    u_data   = {sync_fields, sync_check};
                    u_start  = 1'b1;
                    u_tag    = TAG_START;
                    u_header = 1'b1;
                    u_absorb = 1'b1;
                    if (u_ready) begin
                        state_next = SYNC_BODY;
                    end
                end else if (data_ok) begin
                    u_valid  = 1'b1;
                    u_data   = park_valid ? park_data : m_data;
                    u_start  = 1'b1;
                    u_tag    = TAG_START;
                    u_header = 1'b1;
                    u_absorb = 1'b1;
                    u_from_m = ~park_valid;
                    if (u_ready) begin
                        state_next = DATA;
                    end
                end
            end

            ACK_BODY: begin
                u_valid  = ack_valid;
                u_data   = ack_data;
                u_absorb = 1'b1;
                u_ack    = 1'b1;
                if (ack_valid & u_ready & ack_last) begin
                    state_next = ACK_CRC;
                end
            end

            SYNC_BODY: begin
                u_valid  = 1'b1;
                u_absorb = 1'b1;
                if (u_ready) begin
                    state_next = SYNC_CRC;
                end
            end

            DATA: begin
                u_valid  = held_owed | m_valid;
                u_data   = held_owed ? held_data : m_data;
                u_header = ~held_owed & m_header;
                u_absorb = 1'b1;
                u_from_m = ~held_owed;
                if (~held_owed & m_valid & u_ready & m_last) begin
                    state_next = DATA_CRC;
                end
            end

            ACK_CRC, SYNC_CRC: begin
                u_valid = 1'b1;
                u_data  = crc_beat;
                u_end   = 1'b1;
                u_tag   = (state == ACK_CRC) ? TAG_ACK_CRC : TAG_SYNC_CRC;
                if (u_ready) begin
                    state_next = CTRL_END;
                end
            end

            // The aggregate ends here unless another subframe is certain. A
            // first beat might still be accepted from the host at the coming
            // edge, so while that can happen we hold the CRC beat one cycle
            // and ask the aggregator to close ready.
            DATA_CRC: begin
                u_valid = dp_next | ~agg_host_open;
                u_data  = crc_beat;
                u_end   = ~dp_next;
                u_tag   = subframe_retry ? TAG_RETX_CRC : TAG_NEW_CRC;
                if (u_valid & u_ready) begin
                    state_next = dp_next ? DATA : DATA_END;
                end
            end

            DATA_END, CTRL_END: begin
                if (end_accepted) begin
                    state_next = IDLE;
                end
            end

            default: begin
                state_next = IDLE;
            end
        endcase

        // A start pushed back by the PHY ends the frame here. At most one
        // beat has followed it, and that beat was dropped from the skid buffer.
        if (start_withdrawn) begin
            u_valid    = 1'b0;
            state_next = IDLE;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= CLOSE;
        end else begin
            state <= state_next;
        end
    end

    // Output register and skid buffer
    // A start beat is only offered into an empty output stage, so while it
    // waits the skid buffer can hold only the beat after it. Withdrawing the
    // start drops both.
    wire withdraw = out_valid & (out_tag == TAG_START) & ~phy_tx_ready & preempt;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_start  <= 1'b0;
            out_end    <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid <= skid_valid | u_take;
                out_start <= skid_valid ? skid_start : u_start;
                out_end   <= skid_valid ? skid_end : u_end;
                out_tag   <= skid_valid ? skid_tag : u_tag;
            end else if (withdraw) begin
                out_valid <= 1'b0;
            end
            skid_valid <= ~out_free & ~withdraw & (skid_valid | u_take);
        end
    end

    always @(posedge clk) begin
        if (out_free) begin
            out_data <= skid_valid ? skid_data : u_data;
        end
        if (~out_free & u_take) begin
            skid_data  <= u_data;
            skid_start <= u_start;
            skid_end   <= u_end;
            skid_tag   <= u_tag;
        end
    end

    assign phy_tx_valid = out_valid;
    assign phy_tx_data  = out_data;
    assign phy_tx_start = out_start;
    assign phy_tx_end   = out_end;

    // Acceptance events
    wire accepted = out_valid & phy_tx_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_accepted    <= 1'b0;
            start_withdrawn   <= 1'b0;
            end_accepted      <= 1'b0;
            new_crc_accepted  <= 1'b0;
            retx_crc_accepted <= 1'b0;
            ack_crc_accepted  <= 1'b0;
            data_end_accepted <= 1'b0;
            sync_end_accepted <= 1'b0;
        end else begin
            start_accepted    <= accepted & (out_tag == TAG_START);
            start_withdrawn   <= withdraw;
            end_accepted      <= accepted & out_end;
            new_crc_accepted  <= accepted & (out_tag == TAG_NEW_CRC);
            retx_crc_accepted <= accepted & (out_tag == TAG_RETX_CRC);
            ack_crc_accepted  <= accepted & (out_tag == TAG_ACK_CRC);
            data_end_accepted <= accepted & out_end & ((out_tag == TAG_NEW_CRC) | (out_tag == TAG_RETX_CRC));
            sync_end_accepted <= accepted & (out_tag == TAG_SYNC_CRC);
        end
    end

    assign ev_tx_subframe   = new_crc_accepted;
    assign ev_tx_retransmit = retx_crc_accepted;
    assign ack_sent         = ack_crc_accepted;
    assign ev_ack_sent      = ack_crc_accepted;
    assign tx_data_end      = data_end_accepted;
    assign tx_sync_end      = sync_end_accepted;
    assign tx_sent_seq      = crc_seq;
    assign tx_busy          = state != IDLE;
    assign tx_new_hold      = ((state == DATA_CRC) & ~dp_next) | (state == DATA_END);
    assign ack_ready        = u_ack & u_take;

    // Running CRC
    wire [31:0] crc_seed = u_header ? 32'hFFFFFFFF : crc_state;
    wire [31:0] crc_update;

    mac_crc32_d64 u_crc (
        .crc_in  (crc_seed),
        .data    (u_data),
        .crc_out (crc_update)
    );

    always @(posedge clk) begin
        if (u_take & u_absorb) begin
            crc_state <= crc_update;
        end
    end

    always @(posedge clk) begin
        if (u_take & u_header) begin
            subframe_seq   <= u_data[43:32];
            subframe_retry <= u_data[19];
        end
        if (u_take & (state == DATA_CRC)) begin
            crc_seq <= subframe_seq;
        end
    end

    // Retransmission reads
    // Inside an open frame the next retransmission is taken from the queue as
    // soon as the retry buffer is free. Between frames it is only looked at:
    // its queued bit stays set until the PHY accepts its first beat.
    wire peeked   = (retx_loaded & ~retx_taken) | pending_take;
    wire prefetch = running & ~retx_loaded & ~pending_take & retx_valid & retry_read_idle;
    wire peek     = (state == IDLE) & ~peeked & ~retx_loaded & (source == SOURCE_NONE) & ~m_valid &
                    ~park_valid & ~agg_valid & retx_valid & retry_read_idle & ~preempt & ~tx_waiting;
    wire abort    = peeked & (((state == IDLE) & preempt) | start_withdrawn);

    assign retry_read_start = prefetch | peek;
    assign retry_read_slot  = retx_seq[5:0];
    assign retry_read_abort = abort;
    assign retx_take        = prefetch | (start_accepted & pending_take);
    assign retx_take_seq    = prefetch ? retx_seq : retx_loaded_seq;
    assign retx_active      = retx_loaded | pending_take | (source == SOURCE_RETX) | ~retry_read_idle;

    // Parking
    // A new subframe cannot be put back, so its first beat and the beat after
    // it are kept here and offered again once the link is free. A
    // retransmission is dropped instead and read again later, because the ACK
    // that pushed it back may have changed the queue.
    wire start_taken  = u_take & (u_tag == TAG_START);
    wire start_from_m = start_taken & u_from_m;
    wire start_parked = start_taken & park_valid;
    wire held_capture = u_take & (state == DATA) & start_pending & ~start_accepted & ~held_valid;

    always @(posedge clk) begin
        if (start_from_m) begin
            park_data <= m_data;
        end
        if (held_capture) begin
            held_data <= u_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
            park_valid    <= 1'b0;
            held_valid    <= 1'b0;
            held_owed     <= 1'b0;
        end else begin
            if (start_taken) begin
                start_pending <= 1'b1;
            end else if (start_accepted | start_withdrawn) begin
                start_pending <= 1'b0;
            end

            if (start_from_m) begin
                park_valid <= ~m_data[19];
            end else if (start_accepted) begin
                park_valid <= 1'b0;
            end

            if (held_capture) begin
                held_valid <= 1'b1;
            end else if (start_accepted | abort) begin
                held_valid <= 1'b0;
            end

            if (start_parked) begin
                held_owed <= held_valid;
            end else if (u_take & held_owed) begin
                held_owed <= 1'b0;
            end
        end
    end

    // Data path loading
    wire m_take           = u_take & u_from_m;
    wire m_free           = ~m_valid | m_take;
    wire drop_retx        = abort & (source == SOURCE_RETX);
    wire new_header_ready = (source == SOURCE_NONE) & agg_valid & agg_header;
    wire load_new_header  = m_free & new_header_ready;
    wire load_retx_header = m_free & (source == SOURCE_NONE) & ~new_header_ready & retx_loaded & retry_read_valid & ~abort;
    wire load_new_beat    = m_free & (source == SOURCE_NEW) & agg_valid;
    wire load_retx_beat   = m_free & (source == SOURCE_RETX) & retry_read_valid & ~abort;
    wire load_any         = load_new_header | load_retx_header | load_new_beat | load_retx_beat;

    assign agg_ready        = load_new_header | load_new_beat;
    assign retry_read_ready = load_retx_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
            source  <= SOURCE_NONE;
        end else begin
            if (drop_retx) begin
                m_valid <= 1'b0;
            end else if (m_free) begin
                m_valid <= load_any;
            end

            if (drop_retx) begin
                source <= SOURCE_NONE;
            end else if (load_new_header) begin
                source <= SOURCE_NEW;
            end else if (load_retx_header) begin
                source <= SOURCE_RETX;
            end else if ((load_new_beat & agg_last) | (load_retx_beat & retry_read_last)) begin
                source <= SOURCE_NONE;
            end
        end
    end

    always @(posedge clk) begin
        if (load_new_header | load_new_beat) begin
            m_data <= agg_data;
        end else if (load_retx_header) begin
            m_data <= {retx_fields, retx_check};
        end else if (load_retx_beat) begin
            m_data <= retry_read_data;
        end
        if (m_free) begin
            m_header <= load_new_header | load_retx_header;
            m_last   <= (load_new_beat & agg_last) | (load_retx_beat & retry_read_last);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            retx_loaded  <= 1'b0;
            pending_take <= 1'b0;
        end else begin
            if (abort) begin
                retx_loaded <= 1'b0;
            end else if (retry_read_start) begin
                retx_loaded <= 1'b1;
            end else if (load_retx_header) begin
                retx_loaded <= 1'b0;
            end

            if (abort) begin
                pending_take <= 1'b0;
            end else if (load_retx_header & ~retx_taken) begin
                pending_take <= 1'b1;
            end else if (start_accepted) begin
                pending_take <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (retry_read_start) begin
            retx_taken      <= prefetch;
            retx_loaded_seq <= retx_seq;
        end
    end

endmodule
