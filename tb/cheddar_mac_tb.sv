// Self-checking top-level testbench of cheddar_mac
`timescale 1ns / 1ps

module cheddar_mac_tb;
  import mac_model_pkg::*;
  import cheddar_tb_pkg::*;

  // Clocks and resets

  real period_ns;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      reg_clk = !reg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // DUT ports

  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  wire phy_tx_valid;
  logic phy_tx_ready = 0;
  wire [63:0] phy_tx_data;
  wire phy_tx_start;
  wire phy_tx_end;
  logic phy_rx_valid = 0;
  logic [63:0] phy_rx_data = 0;
  logic phy_rx_start = 0;
  logic phy_rx_end = 0;
  logic phy_rx_error = 0;
  logic host_tx_valid = 0;
  wire host_tx_ready;
  logic [63:0] host_tx_data = 0;
  logic host_tx_last = 0;
  wire host_rx_valid;
  logic host_rx_ready = 0;
  wire [63:0] host_rx_data;
  wire host_rx_last;
  logic axi_awvalid = 0;
  wire axi_awready;
  logic [11:0] axi_awaddr = 0;
  logic axi_wvalid = 0;
  wire axi_wready;
  logic [31:0] axi_wdata = 0;
  logic [3:0] axi_wstrb = 0;
  wire axi_bvalid;
  logic axi_bready = 0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 0;
  wire axi_arready;
  logic [11:0] axi_araddr = 0;
  wire axi_rvalid;
  logic axi_rready = 0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  cheddar_mac dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_ready(phy_tx_ready),
    .phy_tx_data(phy_tx_data),
    .phy_tx_start(phy_tx_start),
    .phy_tx_end(phy_tx_end),
    .phy_rx_valid(phy_rx_valid),
    .phy_rx_data(phy_rx_data),
    .phy_rx_start(phy_rx_start),
    .phy_rx_end(phy_rx_end),
    .phy_rx_error(phy_rx_error),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready),
    .host_tx_data(host_tx_data),
    .host_tx_last(host_tx_last),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_rx_data(host_rx_data),
    .host_rx_last(host_rx_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

`include "tb_agents.svh"
`include "tb_axi.svh"
`include "tb_tests.svh"

endmodule
