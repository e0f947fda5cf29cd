// Four-state reset check of the top RTL with its lanes: no control output may be unknown once the
// resets have acted
`timescale 1ns/1ps
module four_state_top_tb;

  localparam int RESET_CYCLES = 48;
  localparam int CHECK_CYCLES = 400;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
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
  logic         fail_ready = 1'b1;
  logic [63:0]  fail_data;
  logic         global_start = 1'b0;
  logic         rx_clk0 = 1'b0, rx_clk1 = 1'b0, rx_clk2 = 1'b0, rx_clk3 = 1'b0;
  logic         rx_clk4 = 1'b0, rx_clk5 = 1'b0, rx_clk6 = 1'b0, rx_clk7 = 1'b0;
  logic         rx_rst_n0 = 1'b0, rx_rst_n1 = 1'b0, rx_rst_n2 = 1'b0, rx_rst_n3 = 1'b0;
  logic         rx_rst_n4 = 1'b0, rx_rst_n5 = 1'b0, rx_rst_n6 = 1'b0, rx_rst_n7 = 1'b0;
  logic [39:0]  rx_data0 = '0, rx_data1 = '0, rx_data2 = '0, rx_data3 = '0;
  logic [39:0]  rx_data4 = '0, rx_data5 = '0, rx_data6 = '0, rx_data7 = '0;
  logic         tx_fwd0, tx_fwd1, tx_fwd2, tx_fwd3, tx_fwd4, tx_fwd5, tx_fwd6, tx_fwd7;
  logic [39:0]  tx_data0, tx_data1, tx_data2, tx_data3, tx_data4, tx_data5, tx_data6, tx_data7;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  // Core and APB clocks, and receive clocks at both ppm extremes
  always #0.4705 clk_core = ~clk_core;
  always #5 pclk = ~pclk;
  always #0.4704 {rx_clk0, rx_clk2, rx_clk4, rx_clk6} = ~{rx_clk0, rx_clk2, rx_clk4, rx_clk6};
  always #0.4730 {rx_clk1, rx_clk3, rx_clk5, rx_clk7} = ~{rx_clk1, rx_clk3, rx_clk5, rx_clk7};

  pgen_top dut (.*);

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

  // Both phases of every core cycle, so that the forwarded clocks are seen high and low
  task automatic sample();
    check("pready", 32'(pready));
    check("pslverr", 32'(pslverr));
    check("irq", 32'(irq));
    check("fill_ready", 32'(fill_ready));
    check("fail_valid", 32'(fail_valid));
    check("tx_fwd", 32'({tx_fwd7, tx_fwd6, tx_fwd5, tx_fwd4, tx_fwd3, tx_fwd2, tx_fwd1, tx_fwd0}));
    check("scan_out", 32'(scan_out));
    samples++;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
    presetn <= 1'b1;
    {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} <= '1;
    repeat (CHECK_CYCLES) begin
      @(posedge clk_core);
      #0.2 sample();
      @(negedge clk_core);
      #0.2 sample();
    end
    if (unknown != 0) begin
      $display("FAIL four_state pgen_top: %0d unknown control outputs in %0d samples after reset, first %s",
               unknown, samples, first);
      $error("control output unknown after reset");
    end else begin
      $display("PASS four_state pgen_top: pready, pslverr, irq, fill_ready, fail_valid, tx_fwd0 to 7 and scan_out known in all %0d samples of %0d cycles after reset",
               samples, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
