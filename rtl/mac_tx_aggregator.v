// Host side of the transmit path. Host beats land in a free-running input
// register and then in a four-beat buffer. When the first beat of a subframe
// arrives it takes tx_next, and we offer its header to the mux in that same
// cycle, so the data run one beat behind the host. Every beat is written to
// the retry buffer as it arrives, and host_tx_ready paces the host at 32 beats
// in 34 cycles and stays low between subframes while no new number may issue.
module mac_tx_aggregator (
    input         clk,
    input         rst_n,

    input         host_tx_valid,
    output reg    host_tx_ready,
    input  [63:0] host_tx_data,
    input         host_tx_last,

    input  [11:0] tx_next,
    input  [11:0] tx_base,
    input         tx_new_allowed,
    output        tx_new_issue,
    input         tx_new_hold,

    output        agg_valid,
    output [63:0] agg_data,
    output        agg_header,
    output        agg_last,
    input         agg_ready,
    output        agg_host_open,

    output        retry_write_enable,
    output [5:0]  retry_write_slot,
    output [4:0]  retry_write_beat,
    output [63:0] retry_write_data,

    output        ev_host_framing
);

    localparam [15:0] SIGNATURE = 16'h5A3C;
    localparam [3:0]  TYPE_DATA = 4'h1;

    // Host input register
    reg        in_valid;
    reg [63:0] in_data;
    reg        in_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= host_tx_valid & host_tx_ready;
        end
    end

    always @(posedge clk) begin
        in_data <= host_tx_data;
        in_last <= host_tx_last;
    end

    // Beat position and sequence number
    reg  [4:0]  beat_count;
    reg  [11:0] subframe_seq;

    wire        in_first    = in_valid & (beat_count == 5'd0);
    wire        in_final    = in_valid & (beat_count == 5'd31);
    wire [11:0] current_seq = in_first ? tx_next : subframe_seq;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_count <= 5'd0;
        end else if (in_valid) begin
            beat_count <= beat_count + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (in_first) begin
            subframe_seq <= tx_next;
        end
    end

    assign tx_new_issue    = in_first;
    assign ev_host_framing = in_valid & (in_last ^ (beat_count == 5'd31));

    // Retry buffer write
    assign retry_write_enable = in_valid;
    assign retry_write_slot   = current_seq[5:0];
    assign retry_write_beat   = beat_count;
    assign retry_write_data   = in_data;

    // Beat buffer
    reg  [63:0] buffer_data [0:3];
    reg  [3:0]  buffer_first;
    reg  [3:0]  buffer_final;
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  buffer_count;
    reg         header_sent;

    wire        buffer_empty = (buffer_count == 3'd0);
    wire        head_first   = buffer_first[read_pointer];

    always @(posedge clk) begin
        if (in_valid) begin
            buffer_data[write_pointer]  <= in_data;
            buffer_first[write_pointer] <= beat_count == 5'd0;
            buffer_final[write_pointer] <= beat_count == 5'd31;
        end
    end

    // Offer to the mux
    wire offer_header = buffer_empty ? (in_first & ~header_sent) : (head_first & ~header_sent);
    wire offer_beat   = ~buffer_empty & ~offer_header;
    wire pop          = offer_beat & agg_ready;

    wire [63:8] header_fields = {SIGNATURE, TYPE_DATA, current_seq, tx_base, 1'b0, 11'd0};
    wire [7:0]  header_check;

    mac_crc8_d56 u_header_check (
        .header  (header_fields),
        .crc_out (header_check)
    );

    assign agg_valid  = offer_header | offer_beat;
    assign agg_header = offer_header;
    assign agg_last   = offer_beat & buffer_final[read_pointer];
    assign agg_data   = offer_header ? {header_fields, header_check} : buffer_data[read_pointer];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            buffer_count  <= 3'd0;
            header_sent   <= 1'b0;
        end else begin
            if (in_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            buffer_count <= buffer_count + {2'd0, in_valid} - {2'd0, pop};
            if (offer_header & agg_ready) begin
                header_sent <= 1'b1;
            end else if (pop & head_first) begin
                header_sent <= 1'b0;
            end
        end
    end

    // Host pacing
    // host_tx_ready is a flop, so each decision has to allow for a beat that
    // may be accepted at the coming edge without our knowing. A subframe that
    // could be complete at that edge closes ready, and the gap after the 32nd
    // beat lasts two edges, which leaves the header and CRC beats their slots.
    wire [2:0] count_after  = buffer_count + {2'd0, in_valid} - {2'd0, pop};
    wire       room         = (count_after + {2'd0, host_tx_ready}) <= 3'd3;
    wire       between      = (beat_count == 5'd0) & ~in_valid;
    wire       one_to_go    = ((beat_count == 5'd31) & ~in_valid) | ((beat_count == 5'd30) & in_valid);
    wire       may_complete = one_to_go & host_tx_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            host_tx_ready <= 1'b0;
        end else if (in_final) begin
            host_tx_ready <= 1'b0;
        end else if (between) begin
            host_tx_ready <= tx_new_allowed & ~tx_new_hold & room;
        end else begin
            host_tx_ready <= ~may_complete & room;
        end
    end

    assign agg_host_open = host_tx_ready & between;

endmodule
