// The whole block on the frames of the scoreboard_pending_2_2 bench, seen at the host and PHY ports
`timescale 1ns/1ps

module scoreboard_pending_2_2_block_tb;

    reg        clk = 1'b0;
    reg        reg_clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        phy_rx_valid = 1'b0;
    reg [63:0] phy_rx_data = 64'd0;
    reg        phy_rx_start = 1'b0;
    reg        phy_rx_end = 1'b0;
    reg        phy_rx_error = 1'b0;

    always #4 clk = ~clk;

    always @(posedge clk) begin
        reg_clk <= ~reg_clk;
    end

    wire        phy_tx_valid;
    wire [63:0] phy_tx_data;
    wire        phy_tx_start;
    wire        host_rx_valid;
    wire [63:0] host_rx_data;

    cheddar_mac u_mac (
        .core_clk      (clk),
        .reg_clk       (reg_clk),
        .core_rst_n    (rst_n),
        .reg_rst_n     (rst_n),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (),
        .phy_tx_valid  (phy_tx_valid),
        .phy_tx_ready  (1'b1),
        .phy_tx_data   (phy_tx_data),
        .phy_tx_start  (phy_tx_start),
        .phy_tx_end    (),
        .phy_rx_valid  (phy_rx_valid),
        .phy_rx_data   (phy_rx_data),
        .phy_rx_start  (phy_rx_start),
        .phy_rx_end    (phy_rx_end),
        .phy_rx_error  (phy_rx_error),
        .host_tx_valid (1'b0),
        .host_tx_ready (),
        .host_tx_data  (64'd0),
        .host_tx_last  (1'b0),
        .host_rx_valid (host_rx_valid),
        .host_rx_ready (1'b1),
        .host_rx_data  (host_rx_data),
        .host_rx_last  (),
        .axi_awvalid   (1'b0),
        .axi_awready   (),
        .axi_awaddr    (12'd0),
        .axi_wvalid    (1'b0),
        .axi_wready    (),
        .axi_wdata     (32'd0),
        .axi_wstrb     (4'd0),
        .axi_bvalid    (),
        .axi_bready    (1'b1),
        .axi_bresp     (),
        .axi_arvalid   (1'b0),
        .axi_arready   (),
        .axi_araddr    (12'd0),
        .axi_rvalid    (),
        .axi_rready    (1'b1),
        .axi_rdata     (),
        .axi_rresp     ()
    );

    `include "scoreboard_pending_2_2_frames.vh"

    // Subframes delivered, told by their first data beat
    reg got_130 = 1'b0;

    always @(posedge clk) begin
        if (rst_n & host_rx_valid & (host_rx_data[39:0] == 40'h01_C0DE_0000)) begin
            $display("cycle %0d: host gets subframe %0d", cycle, host_rx_data[63:52]);
            if (host_rx_data[63:52] == 12'd130) begin
                got_130 <= 1'b1;
            end
        end
    end

    // ACK frames, header and bitmap
    reg        ack_next = 1'b0;
    reg [11:0] ack_ssn;

    always @(posedge clk) begin
        if (rst_n & phy_tx_valid) begin
            ack_next <= phy_tx_start & (phy_tx_data[47:44] == 4'h2);
            if (phy_tx_start) begin
                ack_ssn <= phy_tx_data[43:32];
            end
            if (ack_next) begin
                $display("cycle %0d: ACK with SSN %0d, bitmap %h", cycle, ack_ssn, phy_tx_data);
            end
        end
    end

    initial begin
        idle(4);
        rst_n = 1'b1;
        idle(10);

        subframe(12'd0, 12'd0, 1'b1, 1'b1, 1'b0);
        idle(4);

        subframe(12'd200, 12'd64, 1'b1, 1'b0, 1'b0);
        subframe(12'd201, 12'd128, 1'b0, 1'b0, 1'b0);
        subframe(12'd50, 12'd50, 1'b0, 1'b1, 1'b1);
        idle(20);

        subframe(12'd130, 12'd128, 1'b1, 1'b1, 1'b0);
        idle(60);

        // The two numbers below 130, so that it can go to the host
        subframe(12'd128, 12'd128, 1'b1, 1'b0, 1'b0);
        subframe(12'd129, 12'd128, 1'b0, 1'b1, 1'b0);
        idle(100);

        if (!got_130) begin
            $error("the host never gets subframe 130");
        end
        $finish;
    end

endmodule
