// Receive framing. We register every PHY beat, count it into its frame and
// into its 34-beat unit, check each header as it passes and keep a running
// CRC-32 that is compared on the unit's last beat. DATA headers go to the
// scoreboard for a write decision, the data beats go on to the reorder buffer
// one cycle behind, and the end beat decides between data frame, control
// frame and dropped frame.
module mac_rx_deaggregator (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             phy_rx_valid,
    input      [63:0] phy_rx_data,
    input             phy_rx_start,
    input             phy_rx_end,
    input             phy_rx_error,

    output reg        header_valid,
    output     [11:0] header_seq,
    output     [11:0] header_base,
    input             header_accept,
    output reg        subframe_done,
    output reg        subframe_pass,
    output reg        subframe_abort,
    output reg        sync_clear,

    output            write_valid,
    output     [5:0]  write_slot,
    output     [4:0]  write_beat,
    output     [63:0] write_data,

    output reg        rx_ack_valid,
    output     [11:0] rx_ack_ssn,
    output reg [63:0] rx_ack_bitmap,
    output            rx_ack_sync,

    input             rx_fresh,
    output reg        ack_request,
    output reg        ack_request_sync,
    input             ack_owed,
    output            link_hold,

    output reg        ev_rx_crc_error,
    output reg        ev_rx_dropped
);

    localparam [15:0] SIGNATURE = 16'h5A3C;
    localparam [3:0]  TYPE_DATA = 4'h1;
    localparam [3:0]  TYPE_ACK  = 4'h2;
    localparam [3:0]  TYPE_SYNC = 4'h3;

    // Input registers
    reg        in_valid;
    reg [63:0] in_data;
    reg        in_start;
    reg        in_end;
    reg        in_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= phy_rx_valid;
        end
    end

    always @(posedge clk) begin
        in_data  <= phy_rx_data;
        in_start <= phy_rx_start;
        in_end   <= phy_rx_end;
        in_error <= phy_rx_error;
    end

    // Beat position in frame and unit
    reg        in_frame;
    reg [5:0]  frame_count;
    reg [5:0]  unit_count;

    wire       beat       = in_valid & (in_start | in_frame);
    wire [5:0] frame_beat = in_start ? 6'd0 : frame_count;
    wire [5:0] unit_beat  = in_start ? 6'd0 : unit_count;
    wire       unit_first = (unit_beat == 6'd0);
    wire       unit_last  = (unit_beat == 6'd33);
    wire       frame_end  = beat & in_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
        end else if (beat) begin
            in_frame <= ~in_end;
        end
    end

    always @(posedge clk) begin
        if (beat) begin
            if (frame_beat != 6'd33) begin
                frame_count <= frame_beat + 6'd1;
            end else begin
                frame_count <= 6'd33;
            end
            if (unit_last) begin
                unit_count <= 6'd0;
            end else begin
                unit_count <= unit_beat + 6'd1;
            end
        end
    end

    // Header check
    wire [7:0] header_check;

    mac_crc8_d56 u_header_check (
        .header  (in_data[63:8]),
        .crc_out (header_check)
    );

    wire       header_sound = (in_data[63:48] == SIGNATURE) &
                              (in_data[18:8] == 11'd0) &
                              (header_check == in_data[7:0]) &
                              ~in_error;
    wire       header_data  = header_sound & (in_data[47:44] == TYPE_DATA);
    wire       header_ack   = header_sound & (in_data[47:44] == TYPE_ACK) &
                              (in_data[31:20] == 12'd0);
    wire       header_sync  = header_sound & (in_data[47:44] == TYPE_SYNC) &
                              (in_data[43:19] == 25'd0);

    reg        unit_data;
    reg        unit_ack;
    reg        unit_sync;
    reg [11:0] unit_seq;
    reg [11:0] unit_base;
    reg        unit_flag;

    always @(posedge clk) begin
        if (beat & unit_first) begin
            unit_data <= header_data;
            unit_ack  <= header_ack;
            unit_sync <= header_sync;
            unit_seq  <= in_data[43:32];
            unit_base <= in_data[31:20];
            unit_flag <= in_data[19];
        end
    end

    assign header_seq  = unit_seq;
    assign header_base = unit_base;
    assign rx_ack_ssn  = unit_seq;
    assign rx_ack_sync = unit_flag;

    // Running CRC over the unit
    // The CRC update is linear, so the data part of each beat is computed a
    // cycle ahead and the loop through crc_state carries only the state part.
    // The header beat starts from the state part of the initial value, which
    // is the state after 0xFFFFFFFF has taken a beat of zeros.
    localparam [31:0] START_PART = 32'h9ADD_2096;

    wire [31:0] data_part;
    wire [31:0] state_part;
    reg  [31:0] data_term;
    reg         term_pending;
    reg         term_first;
    reg  [31:0] crc_state;
    reg         unit_error;

    mac_crc32_d64 u_crc_data (
        .crc_in  (32'd0),
        .data    (in_data),
        .crc_out (data_part)
    );

    mac_crc32_d64 u_crc_state (
        .crc_in  (crc_state),
        .data    (64'd0),
        .crc_out (state_part)
    );

    always @(posedge clk) begin
        term_pending <= beat;
        if (beat) begin
            data_term  <= data_part;
            term_first <= unit_first;
            unit_error <= in_error | (~unit_first & unit_error);
        end
    end

    wire [31:0] crc_folded = (term_first ? START_PART : state_part) ^ data_term;
    wire [31:0] crc_so_far = term_pending ? crc_folded : crc_state;

    always @(posedge clk) begin
        if (term_pending) begin
            crc_state <= crc_folded;
        end
    end

    wire crc_good = (in_data[31:0] == ~crc_so_far) &
                    (in_data[63:32] == 32'd0) &
                    ~in_error &
                    ~unit_error;

    // DATA unit open at the scoreboard
    reg unit_open;

    wire open_data   = beat & unit_first & header_data & ~in_end;
    wire unit_closes = beat & (unit_last | in_end | in_start);

    always @(posedge clk) begin
        if (!rst_n) begin
            unit_open <= 1'b0;
        end else if (open_data) begin
            unit_open <= 1'b1;
        end else if (unit_closes) begin
            unit_open <= 1'b0;
        end
    end

    // Scoreboard events
    wire data_done   = beat & unit_open & unit_last;
    wire data_cut    = beat & unit_open & ~unit_last & (in_end | in_start);
    wire control_end = frame_end & (frame_beat == 6'd2);
    wire ack_frame   = control_end & unit_ack & crc_good;
    wire sync_frame  = control_end & unit_sync & crc_good;
    wire data_frame  = frame_end & (frame_beat == 6'd33);

    // Fresh receiver
    // A data frame is answered only once the receiver has a head from the
    // peer. Earlier frames and a SYNC show in rx_fresh, but the subframes of
    // this frame commit too late for that, so they are tracked here.
    reg frame_headed;

    always @(posedge clk) begin
        if (beat) begin
            frame_headed <= data_done | (~in_start & frame_headed);
        end
    end

    wire data_answered = data_frame & (~rx_fresh | frame_headed | data_done);

    always @(posedge clk) begin
        if (!rst_n) begin
            header_valid   <= 1'b0;
            subframe_done  <= 1'b0;
            subframe_abort <= 1'b0;
            sync_clear     <= 1'b0;
            rx_ack_valid   <= 1'b0;
        end else begin
            header_valid   <= open_data;
            subframe_done  <= data_done;
            subframe_abort <= data_cut;
            sync_clear     <= sync_frame;
            rx_ack_valid   <= ack_frame;
        end
    end

    always @(posedge clk) begin
        subframe_pass <= crc_good;
    end

    // Counter events
    // A complete unit counts once: a failed header or CRC as an error, a good
    // unit the scoreboard refused as dropped. A 3-beat frame that fails its
    // header check or CRC counts as both an error and a dropped frame.
    wire unit_refused = data_done & crc_good & ~header_accept;
    wire unit_failed  = beat & unit_last & (~unit_open | ~crc_good);
    wire frame_failed = control_end & ~((unit_data | unit_ack | unit_sync) & crc_good);
    wire frame_drop   = frame_end & ~data_answered & ~ack_frame & ~sync_frame;

    always @(posedge clk) begin
        if (!rst_n) begin
            ev_rx_crc_error <= 1'b0;
            ev_rx_dropped   <= 1'b0;
        end else begin
            ev_rx_crc_error <= unit_failed | frame_failed;
            ev_rx_dropped   <= unit_refused | frame_drop;
        end
    end

    // Write stage, one beat behind the input registers
    reg        stage_write;
    reg [4:0]  stage_beat;
    reg [63:0] stage_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_write <= 1'b0;
        end else begin
            stage_write <= beat & unit_open & ~unit_first & ~unit_last;
        end
    end

    always @(posedge clk) begin
        if (beat) begin
            stage_beat <= unit_beat[4:0] - 5'd1;
            stage_data <= in_data;
        end
    end

    assign write_valid = stage_write & header_accept;
    assign write_slot  = unit_seq[5:0];
    assign write_beat  = stage_beat;
    assign write_data  = stage_data;

    // ACK bitmap, loaded only from the payload of an ACK frame
    wire bitmap_clk;

    mac_clock_gate u_bitmap_gate (
        .clk     (clk),
        .enable  (beat & (frame_beat == 6'd1) & unit_ack),
        .scan_en (scan_en),
        .gclk    (bitmap_clk)
    );

    always @(posedge bitmap_clk) begin
        rx_ack_bitmap <= in_data;
    end

    // Answer request and link hold
    // The request waits one cycle after the end so that the last mark has
    // reached the scoreboard before the ACK generator takes its snapshot.
    reg answer;
    reg answer_sync;
    reg reset_hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            answer      <= 1'b0;
            ack_request <= 1'b0;
            reset_hold  <= 1'b1;
        end else begin
            answer      <= data_answered | sync_frame;
            ack_request <= answer;
            reset_hold  <= 1'b0;
        end
    end

    always @(posedge clk) begin
        answer_sync      <= sync_frame;
        ack_request_sync <= answer_sync;
    end

    assign link_hold = reset_hold | in_frame | (in_valid & in_start) | answer | ack_request | ack_owed;

endmodule
