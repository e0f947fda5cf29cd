// Scan flush bench of the lane netlist: both chains shift together on one 10 ns clock
`timescale 1ns/1ps
module scan_flush_lane_tb;

  logic         clk_core;
  logic         core_rst_n = 1'b1;
  logic [2:0]   lane_id = '0;
  logic         rx_clk;
  logic         rx_rst_n = 1'b1;
  logic [39:0]  rx_data = '0;
  logic         tx_fwd;
  logic [39:0]  tx_data;
  logic         prog_rd_en;
  logic         prog_buf;
  logic [7:0]   prog_addr;
  logic [127:0] prog_data = '0;
  logic         cfg_wr_en = 1'b0;
  logic         cfg_rd_en = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         cnt_snap = 1'b0;
  logic         cnt_clear = 1'b0;
  logic         seq_start = 1'b0;
  logic         seq_swap = 1'b0;
  logic         bond_release = 1'b0;
  logic         bond_ready;
  logic         fail_rec_valid;
  logic         fail_rec_ready = 1'b0;
  logic [63:0]  fail_rec_data;
  logic         stat_locked;
  logic         stat_running;
  logic         stat_comparing;
  logic         stat_fault;
  logic         scan_en = 1'b1;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         clock;

  assign clk_core = clock;
  assign rx_clk = clock;

  pgen_lane dut (.*);

  scan_flush_driver #(.CHAINS(2)) u_driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
