// PHY frame tasks for the benches of the scoreboard_pending_2_2 cut, included inside the bench module

    // Subframe CRCs
    reg  [31:0] crc_value;
    reg  [63:0] crc_beat;
    wire [31:0] crc_next;
    reg  [63:8] header_fields;
    wire [7:0]  header_check;

    mac_crc32_d64 u_crc (
        .crc_in  (crc_value),
        .data    (crc_beat),
        .crc_out (crc_next)
    );

    mac_crc8_d56 u_check (
        .header  (header_fields),
        .crc_out (header_check)
    );

    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task next_cycle;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    task send_beat (input [63:0] data, input start, input last, input error);
        begin
            phy_rx_valid = 1'b1;
            phy_rx_data  = data;
            phy_rx_start = start;
            phy_rx_end   = last;
            phy_rx_error = error;
            next_cycle;
            phy_rx_valid = 1'b0;
            phy_rx_start = 1'b0;
            phy_rx_end   = 1'b0;
            phy_rx_error = 1'b0;
        end
    endtask

    // One DATA subframe of 34 beats. A failing one has its fifth beat
    // flagged by the PHY, which fails its CRC beat.
    task subframe (input [11:0] seq, input [11:0] base, input first, input last, input fail);
        integer beat;
        reg [63:0] data;
        begin
            header_fields = {16'h5A3C, 4'h1, seq, base, 1'b0, 11'd0};
            #1;
            data      = {header_fields, header_check};
            crc_value = 32'hFFFFFFFF;
            for (beat = 0; beat < 33; beat = beat + 1) begin
                if (beat > 0) begin
                    data = {seq, base, beat[7:0], 32'hC0DE0000};
                end
                crc_beat = data;
                #1;
                crc_value = crc_next;
                send_beat(data, first & (beat == 0), 1'b0, fail & (beat == 4));
            end
            send_beat({32'd0, ~crc_value}, 1'b0, last, 1'b0);
        end
    endtask

    task idle (input integer cycles);
        integer count;
        begin
            for (count = 0; count < cycles; count = count + 1) begin
                next_cycle;
            end
        end
    endtask
