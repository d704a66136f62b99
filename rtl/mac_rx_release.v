// In-order delivery to the host. A release takes the head slot from the
// scoreboard and reads its 32 beats from the reorder buffer, one a cycle while
// credits last. The beats return three cycles later into a four-entry buffer
// in front of the host_rx output register, and a credit comes back with each
// beat the host takes. The slot stays excluded from writes until its last beat
// has been taken, so while the next release runs the previous slot is kept as
// the draining one.
module mac_rx_release (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             release_start,
    input      [5:0]  head_slot,
    output            release_ready,
    output reg        release_active,
    output reg [5:0]  release_slot,
    output reg        drain_active,
    output reg [5:0]  drain_slot,

    output            read_valid,
    output     [5:0]  read_slot,
    output     [4:0]  read_beat,
    input             read_grant,
    input             read_data_valid,
    input      [63:0] read_data,

    output reg        host_rx_valid,
    input             host_rx_ready,
    output reg [63:0] host_rx_data,
    output reg        host_rx_last
);

    // One credit for the output register and one for each buffer entry
    localparam [2:0] CREDITS = 3'd5;

    reg       issue_active;
    reg [4:0] issue_beat;
    reg [2:0] credits;

    wire take       = host_rx_valid & host_rx_ready;
    wire last_taken = take & host_rx_last;
    wire last_issue = read_grant & (issue_beat == 5'd31);

    assign read_valid    = issue_active & (credits != 3'd0);
    assign read_slot     = release_slot;
    assign read_beat     = issue_beat;
    assign release_ready = ~drain_active & (~issue_active | last_issue);

    // Issue
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
        end else if (release_start) begin
            issue_active <= 1'b1;
        end else if (last_issue) begin
            issue_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (release_start) begin
            issue_beat <= 5'd0;
        end else if (read_grant) begin
            issue_beat <= issue_beat + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= CREDITS;
        end else begin
            credits <= credits - {2'd0, read_grant} + {2'd0, take};
        end
    end

    // Excluded slots
    always @(posedge clk) begin
        if (!rst_n) begin
            release_active <= 1'b0;
            drain_active   <= 1'b0;
        end else if (release_start) begin
            release_active <= 1'b1;
            drain_active   <= release_active & ~last_taken;
        end else if (last_taken) begin
            if (drain_active) begin
                drain_active   <= 1'b0;
            end else begin
                release_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (release_start) begin
            release_slot <= head_slot;
            drain_slot   <= release_slot;
        end
    end

    // Return buffer
    wire [255:0] buffer_data;
    reg [1:0]  buffer_write;
    reg [1:0]  buffer_read;
    reg [2:0]  buffer_count;

    wire output_free = ~host_rx_valid | host_rx_ready;
    wire from_buffer = output_free & (buffer_count != 3'd0);
    wire from_read   = output_free & (buffer_count == 3'd0) & read_data_valid;
    wire push        = read_data_valid & ~from_read;
    wire load        = from_buffer | from_read;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_entry
            wire       entry_clk;
            reg [63:0] entry;

            mac_clock_gate u_entry_gate (
                .clk     (clk),
                .enable  (push & (buffer_write == k)),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= read_data;
            end

            assign buffer_data[64*k +: 64] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_write <= 2'd0;
            buffer_read  <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (push) begin
                buffer_write <= buffer_write + 2'd1;
            end
            if (from_buffer) begin
                buffer_read <= buffer_read + 2'd1;
            end
            buffer_count <= buffer_count + {2'd0, push} - {2'd0, from_buffer};
        end
    end

    // Host output register
    reg [4:0] output_beat;
    wire      output_clk;

    mac_clock_gate u_output_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (output_clk)
    );

    always @(posedge output_clk) begin
        if (from_buffer) begin
            host_rx_data <= buffer_data[64*buffer_read +: 64];
        end else begin
            host_rx_data <= read_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            host_rx_valid <= 1'b0;
            host_rx_last  <= 1'b0;
            output_beat   <= 5'd0;
        end else if (output_free) begin
            host_rx_valid <= load;
            host_rx_last  <= load & (output_beat == 5'd31);
            if (load) begin
                output_beat <= output_beat + 5'd1;
            end
        end
    end

endmodule
