// Featherfoil-PGEN top: eight lanes, their program buffers, fill, fail logs, registers,
// start and bonding. The core reset is released through a synchronizer and one more stage,
// copied once per lane and per top unit, so that every lane and the top's own logic leave
// reset in the same cycle.
module pgen_top import pgen_pkg::*; (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic         fill_last,
  output logic         fail_valid,
  input  logic         fail_ready,
  output logic [63:0]  fail_data,
  input  logic         global_start,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_clk4,
  input  logic         rx_clk5,
  input  logic         rx_clk6,
  input  logic         rx_clk7,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         rx_rst_n4,
  input  logic         rx_rst_n5,
  input  logic         rx_rst_n6,
  input  logic         rx_rst_n7,
  input  logic [39:0]  rx_data0,
  input  logic [39:0]  rx_data1,
  input  logic [39:0]  rx_data2,
  input  logic [39:0]  rx_data3,
  input  logic [39:0]  rx_data4,
  input  logic [39:0]  rx_data5,
  input  logic [39:0]  rx_data6,
  input  logic [39:0]  rx_data7,
  output logic         tx_fwd0,
  output logic         tx_fwd1,
  output logic         tx_fwd2,
  output logic         tx_fwd3,
  output logic         tx_fwd4,
  output logic         tx_fwd5,
  output logic         tx_fwd6,
  output logic         tx_fwd7,
  output logic [39:0]  tx_data0,
  output logic [39:0]  tx_data1,
  output logic [39:0]  tx_data2,
  output logic [39:0]  tx_data3,
  output logic [39:0]  tx_data4,
  output logic [39:0]  tx_data5,
  output logic [39:0]  tx_data6,
  output logic [39:0]  tx_data7,
  input  logic         scan_en,
  // Chains 0 and 1 of the top are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  localparam int RELEASE_REGS = LANES;
  localparam int RELEASE_FILL = LANES + 1;
  localparam int RELEASE_START = LANES + 2;
  localparam int RELEASE_FAIL = LANES + 3;
  // The synchronizers of u_regs and u_apb are cleared from copies of their own, so that no
  // net serves as both a synchronous reset and an asynchronous clear.
  localparam int RELEASE_SYNC = LANES + 4;
  localparam int RELEASE_COPIES = LANES + 5;

  logic                                 core_sync_n;
  logic [RELEASE_COPIES-1:0]            core_release;
  logic                                 apb_sync_n;
  logic [1:0]                           apb_release;

  logic                                 req;
  logic [9:0]                           req_addr;
  logic                                 req_write;
  logic [31:0]                          req_wdata;
  logic                                 ack;
  logic                                 ack_error;
  logic [31:0]                          ack_rdata;
  logic                                 core_irq;

  logic                                 fail_enable;
  logic                                 ctrl_start;
  logic [2:0]                           fill_lane;
  logic [15:0]                          bond_start;
  logic [LANES:0]                       bond_status;
  logic                                 start_pulse;
  logic [31:0]                          fail_kept;
  logic [31:0]                          fail_lost;
  logic                                 fail_lost_event;

  logic [LANES-1:0]                     fill_wr_en;
  logic [PROG_ADDR_BITS-1:0]            fill_wr_addr;
  logic [PROG_BITS-1:0]                 fill_wr_data;
  logic                                 fill_wr_last;
  logic [LANES-1:0]                     prog_active;
  logic [LANES-1:0]                     prog_swapped;

  logic [LANES-1:0]                     prog_rd_en;
  logic [LANES-1:0]                     prog_buf;
  logic [LANES-1:0][PROG_ADDR_BITS-1:0] prog_addr;
  logic [LANES-1:0][PROG_BITS-1:0]      prog_data;
  logic [LANES-1:0]                     cfg_wr_en;
  logic [LANES-1:0]                     cfg_rd_en;
  logic [LANES-1:0][5:0]                cfg_addr;
  logic [LANES-1:0][31:0]               cfg_wdata;
  logic [LANES-1:0][31:0]               cfg_rdata;
  logic [LANES-1:0]                     cnt_snap;
  logic [LANES-1:0]                     cnt_clear;
  logic [LANES-1:0]                     seq_start;
  logic [LANES-1:0]                     seq_swap;
  logic [LANES-1:0]                     bond_release;
  logic [LANES-1:0]                     bond_ready;
  logic [LANES-1:0]                     fail_rec_valid;
  logic [LANES-1:0]                     fail_rec_ready;
  logic [LANES-1:0][FAIL_BITS-1:0]      fail_rec_data;
  logic [LANES-1:0]                     stat_locked;
  logic [LANES-1:0]                     stat_running;
  logic [LANES-1:0]                     stat_comparing;
  logic [LANES-1:0]                     stat_fault;

  // Core reset release
  sync_reset u_core_reset (
    .clk    (clk_core),
    .arst_n (rst_core_n),
    .rst_n  (core_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_release <= {RELEASE_COPIES{core_sync_n}};
  end

  // APB reset release
  sync_reset u_apb_reset (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (apb_sync_n)
  );

  always_ff @(posedge pclk) begin
    apb_release <= {2{apb_sync_n}};
  end

  // Register access
  apb_slave u_apb (
    .pclk        (pclk),
    .rst_n       (apb_release[0]),
    .sync_rst_n  (apb_release[1]),
    .core_arst_n (rst_core_n),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_error   (ack_error),
    .ack_rdata   (ack_rdata),
    .core_irq    (core_irq)
  );

  regs u_regs (
    .clk             (clk_core),
    .rst_n           (core_release[RELEASE_REGS]),
    .scan_en         (scan_en),
    .sync_rst_n      (core_release[RELEASE_SYNC]),
    .req             (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .irq             (core_irq),
    .cfg_wr_en       (cfg_wr_en),
    .cfg_rd_en       (cfg_rd_en),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cnt_snap        (cnt_snap),
    .cnt_clear       (cnt_clear),
    .stat_locked     (stat_locked),
    .stat_running    (stat_running),
    .stat_comparing  (stat_comparing),
    .stat_fault      (stat_fault),
    .prog_loaded     (seq_swap),
    .prog_active     (prog_active),
    .bond_status     (bond_status),
    .fail_kept       (fail_kept),
    .fail_lost       (fail_lost),
    .fail_lost_event (fail_lost_event),
    .fail_enable     (fail_enable),
    .start_pulse     (ctrl_start),
    .fill_lane       (fill_lane),
    .bond_start      (bond_start)
  );

  // Start and bonding
  start u_start (
    .clk          (clk_core),
    .rst_n        (core_release[RELEASE_START]),
    .global_start (global_start),
    .ctrl_start   (ctrl_start),
    .start_pulse  (start_pulse),
    .seq_start    (seq_start)
  );

  bond u_bond (
    .clk          (clk_core),
    .rst_n        (core_release[RELEASE_START]),
    .scan_en      (scan_en),
    .start_pulse  (start_pulse),
    .bond_start   (bond_start),
    .bond_ready   (bond_ready),
    .bond_release (bond_release),
    .bond_status  (bond_status)
  );

  // Program fill
  fill u_fill (
    .clk        (clk_core),
    .rst_n      (core_release[RELEASE_FILL]),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .fill_last  (fill_last),
    .fill_lane  (fill_lane),
    .swapped    (prog_swapped),
    .wr_en      (fill_wr_en),
    .wr_addr    (fill_wr_addr),
    .wr_data    (fill_wr_data),
    .wr_last    (fill_wr_last)
  );

  // Fail logs
  fail_log u_fail_log (
    .clk        (clk_core),
    .rst_n      (core_release[RELEASE_FAIL]),
    .scan_en    (scan_en),
    .enable     (fail_enable),
    .rec_valid  (fail_rec_valid),
    .rec_ready  (fail_rec_ready),
    .rec_data   (fail_rec_data),
    .fail_valid (fail_valid),
    .fail_ready (fail_ready),
    .fail_data  (fail_data),
    .kept       (fail_kept),
    .lost       (fail_lost),
    .lost_event (fail_lost_event)
  );

  // Own scan chains, stitched after placement
  assign scan_out[1:0] = 2'b00;

  // Lane 0
  prog_bank u_bank0 (
    .clk        (clk_core),
    .rst_n      (core_release[0]),
    .scan_en    (scan_en),
    .prog_rd_en (prog_rd_en[0]),
    .prog_buf   (prog_buf[0]),
    .prog_addr  (prog_addr[0]),
    .prog_data  (prog_data[0]),
    .wr_en      (fill_wr_en[0]),
    .wr_addr    (fill_wr_addr),
    .wr_data    (fill_wr_data),
    .wr_last    (fill_wr_last),
    .loaded     (seq_swap[0]),
    .active     (prog_active[0]),
    .swapped    (prog_swapped[0])
  );

  pgen_lane u_lane0 (
    .clk_core       (clk_core),
    .core_rst_n     (core_release[0]),
    .lane_id        (3'd0),
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst_n0),
    .rx_data        (rx_data0),
    .tx_fwd         (tx_fwd0),
    .tx_data        (tx_data0),
    .prog_rd_en     (prog_rd_en[0]),
    .prog_buf       (prog_buf[0]),
    .prog_addr      (prog_addr[0]),
    .prog_data      (prog_data[0]),
    .cfg_wr_en      (cfg_wr_en[0]),
    .cfg_rd_en      (cfg_rd_en[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_wdata      (cfg_wdata[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .cnt_snap       (cnt_snap[0]),
    .cnt_clear      (cnt_clear[0]),
    .seq_start      (seq_start[0]),
    .seq_swap       (seq_swap[0]),
    .bond_release   (bond_release[0]),
    .bond_ready     (bond_ready[0]),
    .fail_rec_valid (fail_rec_valid[0]),
    .fail_rec_ready (fail_rec_ready[0]),
    .fail_rec_data  (fail_rec_data[0]),
    .stat_locked    (stat_locked[0]),
    .stat_running   (stat_running[0]),
    .stat_comparing (stat_comparing[0]),
    .stat_fault     (stat_fault[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  // Lane 1
  prog_bank u_bank1 (
    .clk        (clk_core),
    .rst_n      (core_release[1]),
    .scan_en    (scan_en),
    .prog_rd_en (prog_rd_en[1]),
    .prog_buf   (prog_buf[1]),
    .prog_addr  (prog_addr[1]),
    .prog_data  (prog_data[1]),
    .wr_en      (fill_wr_en[1]),
    .wr_addr    (fill_wr_addr),
    .wr_data    (fill_wr_data),
    .wr_last    (fill_wr_last),
    .loaded     (seq_swap[1]),
    .active     (prog_active[1]),
    .swapped    (prog_swapped[1])
  );

  pgen_lane u_lane1 (
    .clk_core       (clk_core),
    .core_rst_n     (core_release[1]),
    .lane_id        (3'd1),
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst_n1),
    .rx_data        (rx_data1),
    .tx_fwd         (tx_fwd1),
    .tx_data        (tx_data1),
    .prog_rd_en     (prog_rd_en[1]),
    .prog_buf       (prog_buf[1]),
    .prog_addr      (prog_addr[1]),
    .prog_data      (prog_data[1]),
    .cfg_wr_en      (cfg_wr_en[1]),
    .cfg_rd_en      (cfg_rd_en[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_wdata      (cfg_wdata[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .cnt_snap       (cnt_snap[1]),
    .cnt_clear      (cnt_clear[1]),
    .seq_start      (seq_start[1]),
    .seq_swap       (seq_swap[1]),
    .bond_release   (bond_release[1]),
    .bond_ready     (bond_ready[1]),
    .fail_rec_valid (fail_rec_valid[1]),
    .fail_rec_ready (fail_rec_ready[1]),
    .fail_rec_data  (fail_rec_data[1]),
    .stat_locked    (stat_locked[1]),
    .stat_running   (stat_running[1]),
    .stat_comparing (stat_comparing[1]),
    .stat_fault     (stat_fault[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  // Lane 2
  prog_bank u_bank2 (
    .clk        (clk_core),
    .rst_n      (core_release[2]),
    .scan_en    (scan_en),
    .prog_rd_en (prog_rd_en[2]),
    .prog_buf   (prog_buf[2]),
    .prog_addr  (prog_addr[2]),
    .prog_data  (prog_data[2]),
    .wr_en      (fill_wr_en[2]),
    .wr_addr    (fill_wr_addr),
    .wr_data    (fill_wr_data),
    .wr_last    (fill_wr_last),
    .loaded     (seq_swap[2]),
    .active     (prog_active[2]),
    .swapped    (prog_swapped[2])
  );

  pgen_lane u_lane2 (
    .clk_core       (clk_core),
    .core_rst_n     (core_release[2]),
    .lane_id        (3'd2),
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst_n2),
    .rx_data        (rx_data2),
    .tx_fwd         (tx_fwd2),
    .tx_data        (tx_data2),
    .prog_rd_en     (prog_rd_en[2]),
    .prog_buf       (prog_buf[2]),
    .prog_addr      (prog_addr[2]),
    .prog_data      (prog_data[2]),
    .cfg_wr_en      (cfg_wr_en[2]),
    .cfg_rd_en      (cfg_rd_en[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_wdata      (cfg_wdata[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .cnt_snap       (cnt_snap[2]),
    .cnt_clear      (cnt_clear[2]),
    .seq_start      (seq_start[2]),
    .seq_swap       (seq_swap[2]),
    .bond_release   (bond_release[2]),
    .bond_ready     (bond_ready[2]),
    .fail_rec_valid (fail_rec_valid[2]),
    .fail_rec_ready (fail_rec_ready[2]),
    .fail_rec_data  (fail_rec_data[2]),
    .stat_locked    (stat_locked[2]),
    .stat_running   (stat_running[2]),
    .stat_comparing (stat_comparing[2]),
    .stat_fault     (stat_fault[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // Lane 3
  prog_bank u_bank3 (
    .clk        (clk_core),
    .rst_n      (core_release[3]),
    .scan_en    (scan_en),
    .prog_rd_en (prog_rd_en[3]),
    .prog_buf   (prog_buf[3]),
    .prog_addr  (prog_addr[3]),
    .prog_data  (prog_data[3]),
    .wr_en      (fill_wr_en[3]),
    .wr_addr    (fill_wr_addr),
    .wr_data    (fill_wr_data),
    .wr_last    (fill_wr_last),
    .loaded     (seq_swap[3]),
    .active     (prog_active[3]),
    .swapped    (prog_swapped[3])
  );

  pgen_lane u_lane3 (
    .clk_core       (clk_core),
    .core_rst_n     (core_release[3]),
    .lane_id        (3'd3),
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst_n3),
    .rx_data        (rx_data3),
    .tx_fwd         (tx_fwd3),
    .tx_data        (tx_data3),
    .prog_rd_en     (prog_rd_en[3]),
    .prog_buf       (prog_buf[3]),
    .prog_addr      (prog_addr[3]),
    .prog_data      (prog_data[3]),
    .cfg_wr_en      (cfg_wr_en[3]),
    .cfg_rd_en      (cfg_rd_en[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_wdata      (cfg_wdata[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .cnt_snap       (cnt_snap[3]),
    .cnt_clear      (cnt_clear[3]),
    .seq_start      (seq_start[3]),
    .seq_swap       (seq_swap[3]),
    .bond_release   (bond_release[3]),
    .bond_ready     (bond_ready[3]),
    .fail_rec_valid (fail_rec_valid[3]),
    .fail_rec_ready (fail_rec_ready[3]),
    .fail_rec_data  (fail_rec_data[3]),
    .stat_locked    (stat_locked[3]),
    .stat_running   (stat_running[3]),
    .stat_comparing (stat_comparing[3]),
    .stat_fault     (stat_fault[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  // Lane 4
  prog_bank u_bank4 (
    .clk        (clk_core),
    .rst_n      (core_release[4]),
    .scan_en    (scan_en),
    .prog_rd_en (prog_rd_en[4]),
    .prog_buf   (prog_buf[4]),
    .prog_addr  (prog_addr[4]),
    .prog_data  (prog_data[4]),
    .wr_en      (fill_wr_en[4]),
    .wr_addr    (fill_wr_addr),
    .wr_data    (fill_wr_data),
    .wr_last    (fill_wr_last),
    .loaded     (seq_swap[4]),
    .active     (prog_active[4]),
    .swapped    (prog_swapped[4])
  );

  pgen_lane u_lane4 (
    .clk_core       (clk_core),
    .core_rst_n     (core_release[4]),
    .lane_id        (3'd4),
    .rx_clk         (rx_clk4),
    .rx_rst_n       (rx_rst_n4),
    .rx_data        (rx_data4),
    .tx_fwd         (tx_fwd4),
    .tx_data        (tx_data4),
    .prog_rd_en     (prog_rd_en[4]),
    .prog_buf       (prog_buf[4]),
    .prog_addr      (prog_addr[4]),
    .prog_data      (prog_data[4]),
    .cfg_wr_en      (cfg_wr_en[4]),
    .cfg_rd_en      (cfg_rd_en[4]),
    .cfg_addr       (cfg_addr[4]),
    .cfg_wdata      (cfg_wdata[4]),
    .cfg_rdata      (cfg_rdata[4]),
    .cnt_snap       (cnt_snap[4]),
    .cnt_clear      (cnt_clear[4]),
    .seq_start      (seq_start[4]),
    .seq_swap       (seq_swap[4]),
    .bond_release   (bond_release[4]),
    .bond_ready     (bond_ready[4]),
    .fail_rec_valid (fail_rec_valid[4]),
    .fail_rec_ready (fail_rec_ready[4]),
    .fail_rec_data  (fail_rec_data[4]),
    .stat_locked    (stat_locked[4]),
    .stat_running   (stat_running[4]),
    .stat_comparing (stat_comparing[4]),
    .stat_fault     (stat_fault[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  // Lane 5
  prog_bank u_bank5 (
    .clk        (clk_core),
    .rst_n      (core_release[5]),
    .scan_en    (scan_en),
    .prog_rd_en (prog_rd_en[5]),
    .prog_buf   (prog_buf[5]),
    .prog_addr  (prog_addr[5]),
    .prog_data  (prog_data[5]),
    .wr_en      (fill_wr_en[5]),
    .wr_addr    (fill_wr_addr),
    .wr_data    (fill_wr_data),
    .wr_last    (fill_wr_last),
    .loaded     (seq_swap[5]),
    .active     (prog_active[5]),
    .swapped    (prog_swapped[5])
  );

  pgen_lane u_lane5 (
    .clk_core       (clk_core),
    .core_rst_n     (core_release[5]),
    .lane_id        (3'd5),
    .rx_clk         (rx_clk5),
    .rx_rst_n       (rx_rst_n5),
    .rx_data        (rx_data5),
    .tx_fwd         (tx_fwd5),
    .tx_data        (tx_data5),
    .prog_rd_en     (prog_rd_en[5]),
    .prog_buf       (prog_buf[5]),
    .prog_addr      (prog_addr[5]),
    .prog_data      (prog_data[5]),
    .cfg_wr_en      (cfg_wr_en[5]),
    .cfg_rd_en      (cfg_rd_en[5]),
    .cfg_addr       (cfg_addr[5]),
    .cfg_wdata      (cfg_wdata[5]),
    .cfg_rdata      (cfg_rdata[5]),
    .cnt_snap       (cnt_snap[5]),
    .cnt_clear      (cnt_clear[5]),
    .seq_start      (seq_start[5]),
    .seq_swap       (seq_swap[5]),
    .bond_release   (bond_release[5]),
    .bond_ready     (bond_ready[5]),
    .fail_rec_valid (fail_rec_valid[5]),
    .fail_rec_ready (fail_rec_ready[5]),
    .fail_rec_data  (fail_rec_data[5]),
    .stat_locked    (stat_locked[5]),
    .stat_running   (stat_running[5]),
    .stat_comparing (stat_comparing[5]),
    .stat_fault     (stat_fault[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  // Lane 6
  prog_bank u_bank6 (
    .clk        (clk_core),
    .rst_n      (core_release[6]),
    .scan_en    (scan_en),
    .prog_rd_en (prog_rd_en[6]),
    .prog_buf   (prog_buf[6]),
    .prog_addr  (prog_addr[6]),
    .prog_data  (prog_data[6]),
    .wr_en      (fill_wr_en[6]),
    .wr_addr    (fill_wr_addr),
    .wr_data    (fill_wr_data),
    .wr_last    (fill_wr_last),
    .loaded     (seq_swap[6]),
    .active     (prog_active[6]),
    .swapped    (prog_swapped[6])
  );

  pgen_lane u_lane6 (
    .clk_core       (clk_core),
    .core_rst_n     (core_release[6]),
    .lane_id        (3'd6),
    .rx_clk         (rx_clk6),
    .rx_rst_n       (rx_rst_n6),
    .rx_data        (rx_data6),
    .tx_fwd         (tx_fwd6),
    .tx_data        (tx_data6),
    .prog_rd_en     (prog_rd_en[6]),
    .prog_buf       (prog_buf[6]),
    .prog_addr      (prog_addr[6]),
    .prog_data      (prog_data[6]),
    .cfg_wr_en      (cfg_wr_en[6]),
    .cfg_rd_en      (cfg_rd_en[6]),
    .cfg_addr       (cfg_addr[6]),
    .cfg_wdata      (cfg_wdata[6]),
    .cfg_rdata      (cfg_rdata[6]),
    .cnt_snap       (cnt_snap[6]),
    .cnt_clear      (cnt_clear[6]),
    .seq_start      (seq_start[6]),
    .seq_swap       (seq_swap[6]),
    .bond_release   (bond_release[6]),
    .bond_ready     (bond_ready[6]),
    .fail_rec_valid (fail_rec_valid[6]),
    .fail_rec_ready (fail_rec_ready[6]),
    .fail_rec_data  (fail_rec_data[6]),
    .stat_locked    (stat_locked[6]),
    .stat_running   (stat_running[6]),
    .stat_comparing (stat_comparing[6]),
    .stat_fault     (stat_fault[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  // Lane 7
  prog_bank u_bank7 (
    .clk        (clk_core),
    .rst_n      (core_release[7]),
    .scan_en    (scan_en),
    .prog_rd_en (prog_rd_en[7]),
    .prog_buf   (prog_buf[7]),
    .prog_addr  (prog_addr[7]),
    .prog_data  (prog_data[7]),
    .wr_en      (fill_wr_en[7]),
    .wr_addr    (fill_wr_addr),
    .wr_data    (fill_wr_data),
    .wr_last    (fill_wr_last),
    .loaded     (seq_swap[7]),
    .active     (prog_active[7]),
    .swapped    (prog_swapped[7])
  );

  pgen_lane u_lane7 (
    .clk_core       (clk_core),
    .core_rst_n     (core_release[7]),
    .lane_id        (3'd7),
    .rx_clk         (rx_clk7),
    .rx_rst_n       (rx_rst_n7),
    .rx_data        (rx_data7),
    .tx_fwd         (tx_fwd7),
    .tx_data        (tx_data7),
    .prog_rd_en     (prog_rd_en[7]),
    .prog_buf       (prog_buf[7]),
    .prog_addr      (prog_addr[7]),
    .prog_data      (prog_data[7]),
    .cfg_wr_en      (cfg_wr_en[7]),
    .cfg_rd_en      (cfg_rd_en[7]),
    .cfg_addr       (cfg_addr[7]),
    .cfg_wdata      (cfg_wdata[7]),
    .cfg_rdata      (cfg_rdata[7]),
    .cnt_snap       (cnt_snap[7]),
    .cnt_clear      (cnt_clear[7]),
    .seq_start      (seq_start[7]),
    .seq_swap       (seq_swap[7]),
    .bond_release   (bond_release[7]),
    .bond_ready     (bond_ready[7]),
    .fail_rec_valid (fail_rec_valid[7]),
    .fail_rec_ready (fail_rec_ready[7]),
    .fail_rec_data  (fail_rec_data[7]),
    .stat_locked    (stat_locked[7]),
    .stat_running   (stat_running[7]),
    .stat_comparing (stat_comparing[7]),
    .stat_fault     (stat_fault[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:16]),
    .scan_out       (scan_out[17:16])
  );

endmodule
