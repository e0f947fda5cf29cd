// The lane's register block with cnt_load_data shown only in a cycle with a cnt_load bit
// (lane_regs_load_view), and the comparator with cnt_load_data zeroed in every other cycle
// (cmp_load_masked). Since 1.2 the write data register holds between writes, so cnt_load_data
// no longer follows cfg_wdata, and the first module compares the block with 1.1 where the
// counters can see it. The second shows that they see it nowhere else. The blocks are connected
// by name, so the view also wraps the block of 1.1, which has no scan_en.
module lane_regs_load_view
  import pgen_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             core_rst_n,
  input  logic                             cfg_wr_en,
  input  logic                             cfg_rd_en,
  input  logic [5:0]                       cfg_addr,
  input  logic [31:0]                      cfg_wdata,
  output logic [31:0]                      cfg_rdata,
  output logic                             cfg_mode,
  output logic                             cfg_cmp_prbs,
  output logic                             cfg_loop_program,
  output logic                             cfg_tx_enable,
  output logic                             cfg_rx_enable,
  output logic [11:0]                      cfg_skp_interval,
  output logic [4:0]                       cfg_level_low,
  output logic [4:0]                       cfg_level_target,
  output logic [4:0]                       cfg_level_high,
  output logic [30:0]                      cfg_drive_seed,
  output logic [30:0]                      cfg_expect_seed,
  output logic [7:0][WORD_BITS-1:0]        cfg_masks,
  output logic [5:0]                       cnt_load,
  output logic [31:0]                      cnt_load_data_read,
  input  logic [47:0]                      snap_bits,
  input  logic [47:0]                      snap_bit_errors,
  input  logic [47:0]                      snap_word_errors,
  input  logic                             snap_overflow,
  input  logic [31:0]                      fail_lost,
  input  logic                             locked,
  input  logic                             bond_ready,
  input  logic                             comparing,
  input  logic                             running,
  input  logic [5:0]                       eb_fill,
  input  logic                             event_late,
  input  logic                             event_deskew_overflow,
  input  logic                             event_eb_overflow,
  input  logic                             event_eb_underflow,
  input  logic                             event_eb_restart,
  input  logic                             event_expect_overrun,
  input  logic                             event_expect_underrun,
  input  logic                             event_code_error,
  input  logic                             event_counter_overflow,
  output logic                             stat_fault
);

  logic        scan_en;
  logic [31:0] cnt_load_data;

  assign scan_en = 1'b0;
  assign cnt_load_data_read = (cnt_load != '0) ? cnt_load_data : '0;

  lane_regs u_regs (.*);

endmodule

module cmp_load_masked
  import pgen_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic [2:0]           lane_id,
  input  logic                 mode_130b,
  input  logic                 cmp_prbs,
  input  logic                 seq_start,
  input  logic                 compare_start,
  input  logic                 expect_valid,
  input  logic [WORD_BITS-1:0] expect_data,
  input  logic [WORD_BITS-1:0] expect_mask,
  input  logic                 word_valid,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic                 cnt_snap,
  input  logic                 cnt_clear,
  input  logic [5:0]           cnt_load,
  input  logic [31:0]          cnt_load_data,
  output logic [47:0]          snap_bits,
  output logic [47:0]          snap_bit_errors,
  output logic [47:0]          snap_word_errors,
  output logic                 snap_overflow,
  output logic [31:0]          fail_lost,
  output logic                 fail_rec_valid,
  input  logic                 fail_rec_ready,
  output logic [FAIL_BITS-1:0] fail_rec_data,
  output logic                 expect_overrun,
  output logic                 expect_underrun,
  output logic                 counter_overflow
);

  logic [31:0] cnt_load_data_read;

  assign cnt_load_data_read = (cnt_load != '0) ? cnt_load_data : '0;

  cmp u_cmp (
    .cnt_load_data (cnt_load_data_read),
    .*
  );

endmodule
