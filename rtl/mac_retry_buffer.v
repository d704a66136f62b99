// Retry buffer. Subframe s sits in bank s[1:0] at address {s[5:2], beat}. New
// beats are written as the aggregator passes them, and a retransmission reads
// its 32 beats in order into a four-beat queue that feeds the mux. A read that
// meets a write in its bank waits a cycle, and reads are only issued while the
// queue has room for everything already in flight.
module mac_retry_buffer (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         retry_write_enable,
    input  [5:0]  retry_write_slot,
    input  [4:0]  retry_write_beat,
    input  [63:0] retry_write_data,

    input         retry_read_start,
    input         retry_read_abort,
    input  [5:0]  retry_read_slot,
    output        retry_read_idle,
    output        retry_read_valid,
    output [63:0] retry_read_data,
    output        retry_read_last,
    input         retry_read_ready
);

    localparam [2:0] QUEUE_DEPTH = 3'd4;

    // Read sequencing
    reg       reading;
    reg [5:0] read_slot;
    reg [4:0] read_beat;

    // Reads in flight: bank registers, macro access, capture register
    reg [3:0] issued_select;
    reg [3:0] access_select;
    reg [3:0] capture_select;
    reg [2:0] issued_last;

    // Output queue
    reg  [63:0] queue_data [0:3];
    reg  [3:0]  queue_last;
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;

    wire       pop       = retry_read_valid & retry_read_ready;
    wire [2:0] in_flight = {2'd0, |issued_select} + {2'd0, |access_select} + {2'd0, |capture_select};
    wire [2:0] committed = queue_count + in_flight;
    wire       has_room  = (committed < QUEUE_DEPTH) | pop;
    wire       conflict  = retry_write_enable & (retry_write_slot[1:0] == read_slot[1:0]);
    wire       issue     = reading & has_room & ~conflict;

    always @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
        end else if (retry_read_abort) begin
            reading <= 1'b0;
        end else if (retry_read_start & ~reading) begin
            reading <= 1'b1;
        end else if (issue & (read_beat == 5'd31)) begin
            reading <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (retry_read_start & ~reading) begin
            read_slot <= retry_read_slot;
            read_beat <= 5'd0;
        end else if (issue) begin
            read_beat <= read_beat + 5'd1;
        end
    end

    assign retry_read_idle = ~reading;

    // Bank requests
    // Each bank gets its own enable, write and address flops so that nothing
    // but a wire sits between a flop and the macro pins.
    reg  [3:0]  bank_enable;
    reg  [3:0]  bank_write;
    reg  [8:0]  bank_address [0:3];
    reg  [63:0] write_data;
    wire [63:0] bank_rdata [0:3];

    wire [8:0] write_address = {retry_write_slot[5:2], retry_write_beat};
    wire [8:0] read_address  = {read_slot[5:2], read_beat};

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire write_hit = retry_write_enable & (retry_write_slot[1:0] == b);
            wire read_hit  = issue & (read_slot[1:0] == b);

            always @(posedge clk) begin
                if (!rst_n) begin
                    bank_enable[b] <= 1'b0;
                end else begin
                    bank_enable[b] <= write_hit | read_hit;
                end
            end

            always @(posedge clk) begin
                bank_write[b]   <= write_hit;
                bank_address[b] <= write_hit ? write_address : read_address;
            end

            mac_sram_512x64 u_sram (
                .clk     (clk),
                .scan_en (scan_en),
                .enable  (bank_enable[b]),
                .write   (bank_write[b]),
                .addr    (bank_address[b]),
                .wdata   (write_data),
                .rdata   (bank_rdata[b])
            );
        end
    endgenerate

    always @(posedge clk) begin
        write_data <= retry_write_data;
    end

    // Read pipeline tags
    always @(posedge clk) begin
        if (!rst_n | retry_read_abort) begin
            issued_select  <= 4'd0;
            access_select  <= 4'd0;
            capture_select <= 4'd0;
        end else begin
            issued_select  <= {4{issue}} & (4'd1 << read_slot[1:0]);
            access_select  <= issued_select;
            capture_select <= access_select;
        end
    end

    always @(posedge clk) begin
        issued_last <= {issued_last[1:0], read_beat == 5'd31};
    end

    // Bank mux
    // Only the bank that was read has its select set, so an AND-OR is enough
    // and it can be spread along the channel beside the macros.
    wire [63:0] merged = (bank_rdata[0] & {64{capture_select[0]}}) |
                         (bank_rdata[1] & {64{capture_select[1]}}) |
                         (bank_rdata[2] & {64{capture_select[2]}}) |
                         (bank_rdata[3] & {64{capture_select[3]}});
    wire        arrive = |capture_select;

    always @(posedge clk) begin
        if (arrive) begin
            queue_data[queue_write] <= merged;
            queue_last[queue_write] <= issued_last[2];
        end
    end

    always @(posedge clk) begin
        if (!rst_n | retry_read_abort) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (arrive) begin
                queue_write <= queue_write + 2'd1;
            end
            if (pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, arrive} - {2'd0, pop};
        end
    end

    assign retry_read_valid = queue_count != 3'd0;
    assign retry_read_data  = queue_data[queue_read];
    assign retry_read_last  = queue_last[queue_read];

endmodule
