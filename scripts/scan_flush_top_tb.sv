// Scan flush bench of the top netlist with the lane netlist in every lane: all 18 chains
// shift together on one 10 ns clock
`timescale 1ns/1ps
module scan_flush_top_tb;

  logic         clk_core;
  logic         rst_core_n = 1'b1;
  logic         pclk;
  logic         presetn = 1'b1;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         fill_last = 1'b0;
  logic         fail_valid;
  logic         fail_ready = 1'b0;
  logic [63:0]  fail_data;
  logic         global_start = 1'b0;
  logic         rx_clk0, rx_clk1, rx_clk2, rx_clk3, rx_clk4, rx_clk5, rx_clk6, rx_clk7;
  logic         rx_rst_n0 = 1'b1, rx_rst_n1 = 1'b1, rx_rst_n2 = 1'b1, rx_rst_n3 = 1'b1;
  logic         rx_rst_n4 = 1'b1, rx_rst_n5 = 1'b1, rx_rst_n6 = 1'b1, rx_rst_n7 = 1'b1;
  logic [39:0]  rx_data0 = '0, rx_data1 = '0, rx_data2 = '0, rx_data3 = '0;
  logic [39:0]  rx_data4 = '0, rx_data5 = '0, rx_data6 = '0, rx_data7 = '0;
  logic         tx_fwd0, tx_fwd1, tx_fwd2, tx_fwd3, tx_fwd4, tx_fwd5, tx_fwd6, tx_fwd7;
  logic [39:0]  tx_data0, tx_data1, tx_data2, tx_data3, tx_data4, tx_data5, tx_data6, tx_data7;
  logic         scan_en = 1'b1;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;
  logic         clock;

  assign clk_core = clock;
  assign pclk = clock;
  assign {rx_clk7, rx_clk6, rx_clk5, rx_clk4, rx_clk3, rx_clk2, rx_clk1, rx_clk0} = {8{clock}};

  pgen_top dut (.*);

  scan_flush_driver #(.CHAINS(18)) u_driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
