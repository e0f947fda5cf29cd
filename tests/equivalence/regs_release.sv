// The register file with its reset release as the top drives it: one register of the
// synchronized core reset feeds both rst_n and sync_rst_n. A lane reads cfg_addr and cfg_wdata
// only in a cycle with its cfg_wr_en or cfg_rd_en (lane_cfg_masked.sv proves that), so the
// copies are shown here only in those cycles.
module regs_release import pgen_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   req,
  input  logic [9:0]             req_addr,
  input  logic                   req_write,
  input  logic [31:0]            req_wdata,
  output logic                   ack,
  output logic                   ack_error,
  output logic [31:0]            ack_rdata,
  output logic                   irq,
  output logic [LANES-1:0]       cfg_wr_en,
  output logic [LANES-1:0]       cfg_rd_en,
  output logic [LANES-1:0][5:0]  cfg_addr_read,
  output logic [LANES-1:0][31:0] cfg_wdata_read,
  input  logic [LANES-1:0][31:0] cfg_rdata,
  output logic [LANES-1:0]       cnt_snap,
  output logic [LANES-1:0]       cnt_clear,
  input  logic [LANES-1:0]       stat_locked,
  input  logic [LANES-1:0]       stat_running,
  input  logic [LANES-1:0]       stat_comparing,
  input  logic [LANES-1:0]       stat_fault,
  input  logic [LANES-1:0]       prog_loaded,
  input  logic [LANES-1:0]       prog_active,
  input  logic [LANES:0]         bond_status,
  input  logic [31:0]            fail_kept,
  input  logic [31:0]            fail_lost,
  input  logic                   fail_lost_event,
  output logic                   fail_enable,
  output logic                   start_pulse,
  output logic [2:0]             fill_lane,
  output logic [15:0]            bond_start
);

  logic                   core_sync_n;
  logic [1:0]             release_copies;
  logic [LANES-1:0][5:0]  cfg_addr;
  logic [LANES-1:0][31:0] cfg_wdata;

  sync_reset u_core_reset (
    .clk    (clk),
    .arst_n (rst_core_n),
    .rst_n  (core_sync_n)
  );

  always_ff @(posedge clk) begin
    release_copies <= {2{core_sync_n}};
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_addr_read[lane] = (cfg_wr_en[lane] || cfg_rd_en[lane]) ? cfg_addr[lane] : '0;
      cfg_wdata_read[lane] = (cfg_wr_en[lane] || cfg_rd_en[lane]) ? cfg_wdata[lane] : '0;
    end
  end

  regs u_regs (
    .clk             (clk),
    .rst_n           (release_copies[0]),
    .sync_rst_n      (release_copies[1]),
    .scan_en         (1'b0),
    .req             (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .irq             (irq),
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
    .prog_loaded     (prog_loaded),
    .prog_active     (prog_active),
    .bond_status     (bond_status),
    .fail_kept       (fail_kept),
    .fail_lost       (fail_lost),
    .fail_lost_event (fail_lost_event),
    .fail_enable     (fail_enable),
    .start_pulse     (start_pulse),
    .fill_lane       (fill_lane),
    .bond_start      (bond_start)
  );

endmodule
