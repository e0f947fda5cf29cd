// Four-state reset check of the lane RTL: no control output may be unknown once the resets have acted
`timescale 1ns/1ps
module four_state_lane_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;

  logic         clk_core = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [2:0]   lane_id = 3'd5;
  logic         rx_clk = 1'b0;
  logic         rx_rst_n = 1'b0;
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
  logic         fail_rec_ready = 1'b1;
  logic [63:0]  fail_rec_data;
  logic         stat_locked;
  logic         stat_running;
  logic         stat_comparing;
  logic         stat_fault;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  always #0.4705 clk_core = ~clk_core;
  always #0.4704 rx_clk = ~rx_clk;

  pgen_lane dut (.*);

  int samples = 0;
  int unknown = 0;
  string first = "";

  task automatic check(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (first == "") begin
        first = $sformatf("%s at %0t", name, $time);
      end
    end
  endtask

  // Both phases of every core cycle, so that the forwarded clock is seen high and low
  task automatic sample();
    check("prog_rd_en", 32'(prog_rd_en));
    check("prog_buf", 32'(prog_buf));
    check("fail_rec_valid", 32'(fail_rec_valid));
    check("bond_ready", 32'(bond_ready));
    check("stat_locked", 32'(stat_locked));
    check("stat_running", 32'(stat_running));
    check("stat_comparing", 32'(stat_comparing));
    check("stat_fault", 32'(stat_fault));
    check("tx_fwd", 32'(tx_fwd));
    check("cfg_rdata", cfg_rdata);
    check("scan_out", 32'(scan_out));
    samples++;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    repeat (CHECK_CYCLES) begin
      @(posedge clk_core);
      #0.2 sample();
      @(negedge clk_core);
      #0.2 sample();
    end
    if (unknown != 0) begin
      $display("FAIL four_state pgen_lane: %0d unknown control outputs in %0d samples after reset, first %s",
               unknown, samples, first);
      $error("control output unknown after reset");
    end else begin
      $display("PASS four_state pgen_lane: 11 control outputs known in all %0d samples of %0d cycles after reset",
               samples, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
