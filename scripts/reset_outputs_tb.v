// Control outputs of cheddar_mac known after a minimum-length reset
`timescale 1ns/10ps
module reset_outputs_tb;

    localparam CHECK_CYCLES = 256;

    reg         core_clk = 1'b0;
    reg         reg_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         reg_rst_n = 1'b0;

    wire [7:0]  scan_out;
    wire        phy_tx_valid;
    wire [63:0] phy_tx_data;
    wire        phy_tx_start;
    wire        phy_tx_end;
    wire        host_tx_ready;
    wire        host_rx_valid;
    wire [63:0] host_rx_data;
    wire        host_rx_last;
    wire        axi_awready;
    wire        axi_wready;
    wire        axi_bvalid;
    wire [1:0]  axi_bresp;
    wire        axi_arready;
    wire        axi_rvalid;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    reg         axi_arvalid = 1'b0;
    reg  [11:0] axi_araddr = 12'd0;

    // reg_clk rises with every other rising edge of core_clk
    always #4.35 core_clk = ~core_clk;

    initial begin
        #4.35;
        forever begin
            reg_clk = ~reg_clk;
            #8.7;
        end
    end

    // Every input idle, readies high so that the close beat and SYNC go out
    cheddar_mac dut (
        .core_clk      (core_clk),
        .reg_clk       (reg_clk),
        .core_rst_n    (core_rst_n),
        .reg_rst_n     (reg_rst_n),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .phy_tx_valid  (phy_tx_valid),
        .phy_tx_ready  (1'b1),
        .phy_tx_data   (phy_tx_data),
        .phy_tx_start  (phy_tx_start),
        .phy_tx_end    (phy_tx_end),
        .phy_rx_valid  (1'b0),
        .phy_rx_data   (64'd0),
        .phy_rx_start  (1'b0),
        .phy_rx_end    (1'b0),
        .phy_rx_error  (1'b0),
        .host_tx_valid (1'b0),
        .host_tx_ready (host_tx_ready),
        .host_tx_data  (64'd0),
        .host_tx_last  (1'b0),
        .host_rx_valid (host_rx_valid),
        .host_rx_ready (1'b1),
        .host_rx_data  (host_rx_data),
        .host_rx_last  (host_rx_last),
        .axi_awvalid   (1'b0),
        .axi_awready   (axi_awready),
        .axi_awaddr    (12'd0),
        .axi_wvalid    (1'b0),
        .axi_wready    (axi_wready),
        .axi_wdata     (32'd0),
        .axi_wstrb     (4'd0),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (1'b1),
        .axi_bresp     (axi_bresp),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_araddr    (axi_araddr),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (1'b1),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp)
    );

    integer     cycle;
    integer     unknown_count;
    reg  [13:0] reported;

    // Reports a port once, on the first cycle in which a bit of it is X or Z
    task check_port;
        input [8*16-1:0] name;
        input integer    number;
        input [7:0]      value;
        input integer    width;
        integer          bit_index;
        reg              known;
        begin
            known = 1'b1;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                    known = 1'b0;
                end
            end
            if (!known && !reported[number]) begin
                reported[number] = 1'b1;
                unknown_count = unknown_count + 1;
                case (width)
                    8: $display("UNKNOWN %0s is %b in cycle %0d after reset", name, value, cycle);
                    2: $display("UNKNOWN %0s is %b in cycle %0d after reset", name, value[1:0], cycle);
                    default: $display("UNKNOWN %0s is %b in cycle %0d after reset", name, value[0], cycle);
                endcase
            end
        end
    endtask

    // Every word of the register map up to the last counter is read once
    // after reset, and its data must be known when it is returned.
    localparam READ_WORDS = 19;

    integer     word;
    integer     unknown_reads;

    initial begin
        unknown_reads = 0;
        @(posedge core_rst_n);
        repeat (4) @(posedge reg_clk);
        for (word = 0; word < READ_WORDS; word = word + 1) begin
            @(negedge reg_clk);
            axi_arvalid = 1'b1;
            axi_araddr  = word * 4;
            @(posedge reg_clk);
            while (!axi_arready) begin
                @(posedge reg_clk);
            end
            @(negedge reg_clk);
            axi_arvalid = 1'b0;
            while (axi_rvalid !== 1'b1) begin
                @(negedge reg_clk);
            end
            if ((^axi_rdata) === 1'bx) begin
                unknown_reads = unknown_reads + 1;
                $display("UNKNOWN axi_rdata is %h for address 0x%03h after reset", axi_rdata, word * 4);
            end
        end
    end

    // Both resets at their minimum length, 2 cycles of their own clock, from
    // an all-X start. They end together on a falling edge of core_clk.
    initial begin
        unknown_count = 0;
        reported = 14'd0;
        repeat (2) @(posedge reg_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // Every output but the three data buses and scan_out, which is defined
        // only in shift mode and shows the last flop of its chain
        for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            check_port("phy_tx_valid", 1, phy_tx_valid, 1);
            check_port("phy_tx_start", 2, phy_tx_start, 1);
            check_port("phy_tx_end", 3, phy_tx_end, 1);
            check_port("host_tx_ready", 4, host_tx_ready, 1);
            check_port("host_rx_valid", 5, host_rx_valid, 1);
            check_port("host_rx_last", 6, host_rx_last, 1);
            check_port("axi_awready", 7, axi_awready, 1);
            check_port("axi_wready", 8, axi_wready, 1);
            check_port("axi_bvalid", 9, axi_bvalid, 1);
            check_port("axi_bresp", 10, axi_bresp, 2);
            check_port("axi_arready", 11, axi_arready, 1);
            check_port("axi_rvalid", 12, axi_rvalid, 1);
            check_port("axi_rresp", 13, axi_rresp, 2);
        end

        if (word != READ_WORDS) begin
            $display("RESET OUTPUTS FAIL: only %0d of %0d register reads returned", word, READ_WORDS);
            $error("register reads did not return");
        end else if (unknown_count == 0 && unknown_reads == 0) begin
            $display("RESET OUTPUTS PASS: 13 control ports known for %0d cycles after reset, %0d register reads known",
                     CHECK_CYCLES, READ_WORDS);
        end else begin
            $display("RESET OUTPUTS FAIL: %0d of 13 control ports and %0d of %0d register reads unknown after reset",
                     unknown_count, unknown_reads, READ_WORDS);
            $error("outputs unknown after reset");
        end
        $finish;
    end

endmodule
