// Scan shift through the eight chains of the cheddar_mac netlist
`timescale 1ns/10ps
module scan_shift_tb;

    localparam CHAINS = 8;
    localparam MAX_LENGTH = 4096;
    localparam PATTERN_EXTRA = 64;

    reg              scan_clk = 1'b0;
    reg  [7:0]       scan_in = 8'd0;
    wire [7:0]       scan_out;

    integer          length [0:CHAINS-1];
    integer          inverted [0:CHAINS-1];
    integer          longest;
    integer          chain;
    integer          cycle;
    integer          mismatches [0:CHAINS-1];
    integer          failed_chains;
    reg              pattern [0:CHAINS*MAX_LENGTH-1];
    reg  [15:0]      lfsr [0:CHAINS-1];
    reg              expected;

    always #20 scan_clk = ~scan_clk;

    // Functional clocks stopped and resets released, so that only the
    // scan path moves
    cheddar_mac dut (
        .core_clk      (1'b0),
        .reg_clk       (1'b0),
        .core_rst_n    (1'b1),
        .reg_rst_n     (1'b1),
        .scan_clk      (scan_clk),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .phy_tx_valid  (),
        .phy_tx_ready  (1'b0),
        .phy_tx_data   (),
        .phy_tx_start  (),
        .phy_tx_end    (),
        .phy_rx_valid  (1'b0),
        .phy_rx_data   (64'd0),
        .phy_rx_start  (1'b0),
        .phy_rx_end    (1'b0),
        .phy_rx_error  (1'b0),
        .host_tx_valid (1'b0),
        .host_tx_ready (),
        .host_tx_data  (64'd0),
        .host_tx_last  (1'b0),
        .host_rx_valid (),
        .host_rx_ready (1'b0),
        .host_rx_data  (),
        .host_rx_last  (),
        .axi_awvalid   (1'b0),
        .axi_awready   (),
        .axi_awaddr    (12'd0),
        .axi_wvalid    (1'b0),
        .axi_wready    (),
        .axi_wdata     (32'd0),
        .axi_wstrb     (4'd0),
        .axi_bvalid    (),
        .axi_bready    (1'b0),
        .axi_bresp     (),
        .axi_arvalid   (1'b0),
        .axi_arready   (),
        .axi_araddr    (12'd0),
        .axi_rvalid    (),
        .axi_rready    (1'b0),
        .axi_rdata     (),
        .axi_rresp     ()
    );

    initial begin
        // Chain lengths and polarities from the layout
        longest = 0;
        failed_chains = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            inverted[chain] = 0;
            mismatches[chain] = 0;
            lfsr[chain] = 16'hACE1 + chain * 16'h1357;
        end
        if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1])
                || !$value$plusargs("length2=%d", length[2]) || !$value$plusargs("length3=%d", length[3])
                || !$value$plusargs("length4=%d", length[4]) || !$value$plusargs("length5=%d", length[5])
                || !$value$plusargs("length6=%d", length[6]) || !$value$plusargs("length7=%d", length[7])) begin
            $display("SCAN SHIFT FAIL: a chain length is missing from the command line");
            $error("chain lengths missing");
            $finish;
        end
        if ($value$plusargs("inverted0=%d", inverted[0])) ;
        if ($value$plusargs("inverted1=%d", inverted[1])) ;
        if ($value$plusargs("inverted2=%d", inverted[2])) ;
        if ($value$plusargs("inverted3=%d", inverted[3])) ;
        if ($value$plusargs("inverted4=%d", inverted[4])) ;
        if ($value$plusargs("inverted5=%d", inverted[5])) ;
        if ($value$plusargs("inverted6=%d", inverted[6])) ;
        if ($value$plusargs("inverted7=%d", inverted[7])) ;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 1 || length[chain] > MAX_LENGTH - PATTERN_EXTRA) begin
                $display("SCAN SHIFT FAIL: chain %0d has length %0d", chain, length[chain]);
                $error("chain length out of range");
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end

        // A pattern per chain, starting with a 1 so that its first bit marks
        // the chain length
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            pattern[chain * MAX_LENGTH] = 1'b1;
            for (cycle = 1; cycle < MAX_LENGTH; cycle = cycle + 1) begin
                lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
                pattern[chain * MAX_LENGTH + cycle] = lfsr[chain][0];
            end
        end

        // Flush with zeros from the all-X start
        scan_in = 8'd0;
        repeat (longest + 4) @(negedge scan_clk);

        // Shift the pattern and compare every cycle. After m rising edges
        // the chain's last flop holds bit m - length, or a flushed zero.
        for (cycle = 0; cycle < longest + PATTERN_EXTRA; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle > 0) begin
                    if (cycle >= length[chain]) begin
                        expected = pattern[chain * MAX_LENGTH + cycle - length[chain]] ^ inverted[chain];
                    end else begin
                        expected = inverted[chain];
                    end
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            $display("MISMATCH chain %0d: scan_out is %b after %0d shifts, expected %b",
                                     chain, scan_out[chain], cycle, expected);
                        end
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
                scan_in[chain] = pattern[chain * MAX_LENGTH + cycle];
            end
            @(negedge scan_clk);
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0) begin
                $display("chain %0d: %0d flops, pattern out after exactly %0d shifts", chain, length[chain], length[chain]);
            end else begin
                $display("chain %0d: %0d flops, %0d bits wrong", chain, length[chain], mismatches[chain]);
                failed_chains = failed_chains + 1;
            end
        end
        if (failed_chains == 0) begin
            $display("SCAN SHIFT PASS: %0d chains shifted through", CHAINS);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", failed_chains, CHAINS);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
