// AXI4-Lite slave and register file on reg_clk. A write is performed in the
// cycle after both its address and its data have been accepted, and a read
// samples its register in the cycle after its address was accepted, so a read
// and a write accepted at the same edge see the value before the write. The
// core's status and counters are read directly because the two clocks are
// synchronous, and the clear command crosses to the core as a toggle.
module mac_regs #(
    parameter WINDOW = 64
) (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             axi_awvalid,
    output reg        axi_awready,
    input      [11:0] axi_awaddr,
    input             axi_wvalid,
    output reg        axi_wready,
    input      [15:0] axi_wdata,
    input      [1:0]  axi_wstrb,
    output reg        axi_bvalid,
    input             axi_bready,
    output     [1:0]  axi_bresp,
    input             axi_arvalid,
    output reg        axi_arready,
    input      [11:0] axi_araddr,
    output reg        axi_rvalid,
    input             axi_rready,
    output reg [31:0] axi_rdata,
    output     [1:0]  axi_rresp,

    output reg        cfg_tx_enable,
    output reg [15:0] cfg_ack_timeout,
    output reg        clear_toggle,
    output reg        reset_active,

    input      [11:0] tx_base,
    input      [11:0] tx_next,
    input             tx_synced,
    input             tx_waiting,
    input      [11:0] rx_head,
    input             rx_fresh,

    input      [31:0] count_tx_subframes,
    input      [31:0] count_tx_retransmits,
    input      [31:0] count_tx_timeouts,
    input      [31:0] count_acks_sent,
    input      [31:0] count_acks_received,
    input      [31:0] count_rx_subframes,
    input      [31:0] count_rx_crc_errors,
    input      [31:0] count_rx_dropped,
    input      [31:0] count_rx_resyncs,
    input      [31:0] count_host_framing
);

    localparam [9:0] WORD_ID             = 10'h000;
    localparam [9:0] WORD_CONTROL        = 10'h001;
    localparam [9:0] WORD_ACK_TIMEOUT    = 10'h002;
    localparam [9:0] WORD_COMMAND        = 10'h003;
    localparam [9:0] WORD_WINDOW         = 10'h004;
    localparam [9:0] WORD_TX_STATUS      = 10'h005;
    localparam [9:0] WORD_RX_STATUS      = 10'h006;
    localparam [9:0] WORD_TX_SUBFRAMES   = 10'h008;
    localparam [9:0] WORD_TX_RETRANSMITS = 10'h009;
    localparam [9:0] WORD_TX_TIMEOUTS    = 10'h00A;
    localparam [9:0] WORD_ACKS_SENT      = 10'h00B;
    localparam [9:0] WORD_ACKS_RECEIVED  = 10'h00C;
    localparam [9:0] WORD_RX_SUBFRAMES   = 10'h00D;
    localparam [9:0] WORD_RX_CRC_ERRORS  = 10'h00E;
    localparam [9:0] WORD_RX_DROPPED     = 10'h00F;
    localparam [9:0] WORD_RX_RESYNCS     = 10'h010;
    localparam [9:0] WORD_HOST_FRAMING   = 10'h011;

    localparam [31:0] ID_VALUE          = 32'h4348_4D41;
    localparam [15:0] ACK_TIMEOUT_RESET = 16'h0200;
    localparam [15:0] ACK_TIMEOUT_FLOOR = 16'd64;
    localparam [6:0]  WINDOW_VALUE      = WINDOW[6:0];

    reg  [11:0] write_address;
    reg         write_address_held;
    reg  [15:0] write_data;
    reg  [1:0]  write_strobe;
    reg         write_data_held;
    reg         write_error;
    reg  [11:0] read_address;
    reg         read_pending;
    reg         read_error;
    reg  [15:0] ack_timeout;
    reg  [31:0] read_value;

    wire        aw_accept;
    wire        w_accept;
    wire        b_accept;
    wire        ar_accept;
    wire        r_accept;
    wire        write_go;
    wire        write_aligned;
    wire        write_address_next;
    wire        write_data_next;
    wire        bvalid_next;
    wire        rvalid_next;
    wire        control_write;
    wire        timeout_write;
    wire        command_write;
    wire [15:0] timeout_merged;
    wire        timeout_clk;
    wire        read_data_clk;

    assign aw_accept = axi_awvalid & axi_awready;
    assign w_accept  = axi_wvalid & axi_wready;
    assign b_accept  = axi_bvalid & axi_bready;
    assign ar_accept = axi_arvalid & axi_arready;
    assign r_accept  = axi_rvalid & axi_rready;

    // Write channel
    assign write_go           = write_address_held & write_data_held;
    assign write_address_next = (write_address_held | aw_accept) & ~write_go;
    assign write_data_next    = (write_data_held | w_accept) & ~write_go;
    assign bvalid_next        = write_go | (axi_bvalid & ~b_accept);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
            axi_awready        <= 1'b0;
            axi_wready         <= 1'b0;
            axi_bvalid         <= 1'b0;
            write_error        <= 1'b0;
        end else begin
            write_address_held <= write_address_next;
            write_data_held    <= write_data_next;
            axi_awready        <= ~(write_address_next | bvalid_next);
            axi_wready         <= ~(write_data_next | bvalid_next);
            axi_bvalid         <= bvalid_next;
            if (write_go) begin
                write_error <= ~write_aligned;
            end
        end
    end

    // Ready is low once a beat is taken, so these hold what was accepted.
    always @(posedge clk) begin
        if (axi_awready) begin
            write_address <= axi_awaddr;
        end
        if (axi_wready) begin
            write_data   <= axi_wdata;
            write_strobe <= axi_wstrb;
        end
        if (axi_arready) begin
            read_address <= axi_araddr;
        end
    end

    assign axi_bresp = {write_error, 1'b0};

    // Register writes
    assign write_aligned = (write_address[1:0] == 2'b00);
    assign control_write = write_go & write_aligned & (write_address[11:2] == WORD_CONTROL) & write_strobe[0];
    assign timeout_write = write_go & write_aligned & (write_address[11:2] == WORD_ACK_TIMEOUT) & (write_strobe[0] | write_strobe[1]);
    assign command_write = write_go & write_aligned & (write_address[11:2] == WORD_COMMAND) & write_strobe[0] & write_data[0];

    assign timeout_merged[7:0]  = write_strobe[0] ? write_data[7:0] : ack_timeout[7:0];
    assign timeout_merged[15:8] = write_strobe[1] ? write_data[15:8] : ack_timeout[15:8];

    always @(posedge clk) begin
        reset_active <= ~rst_n;
        if (!rst_n) begin
            cfg_tx_enable <= 1'b1;
            clear_toggle  <= 1'b0;
        end else begin
            if (control_write) begin
                cfg_tx_enable <= write_data[0];
            end
            if (command_write) begin
                clear_toggle <= ~clear_toggle;
            end
        end
    end

    mac_clock_gate u_timeout_gate (
        .clk     (clk),
        .enable  (timeout_write | ~rst_n),
        .scan_en (scan_en),
        .gclk    (timeout_clk)
    );

    // The core sees the floored value so that its timer needs no compare.
    always @(posedge timeout_clk) begin
        if (!rst_n) begin
            ack_timeout     <= ACK_TIMEOUT_RESET;
            cfg_ack_timeout <= ACK_TIMEOUT_RESET;
        end else begin
            ack_timeout <= timeout_merged;
            if (timeout_merged < ACK_TIMEOUT_FLOOR) begin
                cfg_ack_timeout <= ACK_TIMEOUT_FLOOR;
            end else begin
                cfg_ack_timeout <= timeout_merged;
            end
        end
    end

    // Read channel
    assign rvalid_next = read_pending | (axi_rvalid & ~r_accept);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            axi_arready  <= 1'b0;
            axi_rvalid   <= 1'b0;
            read_error   <= 1'b0;
        end else begin
            read_pending <= ar_accept;
            axi_arready  <= ~(ar_accept | rvalid_next);
            axi_rvalid   <= rvalid_next;
            if (read_pending) begin
                read_error <= (read_address[1:0] != 2'b00);
            end
        end
    end

    assign axi_rresp = {read_error, 1'b0};

    // Read multiplexer
    always @(*) begin
        case (read_address[11:2])
            WORD_ID:             read_value = ID_VALUE;
            WORD_CONTROL:        read_value = {31'd0, cfg_tx_enable};
            WORD_ACK_TIMEOUT:    read_value = {16'd0, ack_timeout};
            WORD_WINDOW:         read_value = {25'd0, WINDOW_VALUE};
            WORD_TX_STATUS:      read_value = {6'd0, tx_waiting, tx_synced, tx_next, tx_base};
            WORD_RX_STATUS:      read_value = {19'd0, rx_fresh, rx_head};
            WORD_TX_SUBFRAMES:   read_value = count_tx_subframes;
            WORD_TX_RETRANSMITS: read_value = count_tx_retransmits;
            WORD_TX_TIMEOUTS:    read_value = count_tx_timeouts;
            WORD_ACKS_SENT:      read_value = count_acks_sent;
            WORD_ACKS_RECEIVED:  read_value = count_acks_received;
            WORD_RX_SUBFRAMES:   read_value = count_rx_subframes;
            WORD_RX_CRC_ERRORS:  read_value = count_rx_crc_errors;
            WORD_RX_DROPPED:     read_value = count_rx_dropped;
            WORD_RX_RESYNCS:     read_value = count_rx_resyncs;
            WORD_HOST_FRAMING:   read_value = count_host_framing;
            default:             read_value = 32'd0;
        endcase
    end

    mac_clock_gate u_read_data_gate (
        .clk     (clk),
        .enable  (read_pending),
        .scan_en (scan_en),
        .gclk    (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        if (read_address[1:0] != 2'b00) begin
            axi_rdata <= 32'd0;
        end else begin
            axi_rdata <= read_value;
        end
    end

endmodule
