// One pattern lane: sequencer and encoder toward the PHY, receive path, elastic buffer,
// deskew and comparator back toward the top
module pgen_lane
  import pgen_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic [2:0]           lane_id,

  input  logic                 rx_clk,
  input  logic                 rx_rst_n,
  input  logic [WORD_BITS-1:0] rx_data,

  output logic                 tx_fwd,
  output logic [WORD_BITS-1:0] tx_data,

  output logic                 prog_rd_en,
  output logic                 prog_buf,
  output logic [7:0]           prog_addr,
  input  logic [127:0]         prog_data,

  input  logic                 cfg_wr_en,
  input  logic                 cfg_rd_en,
  input  logic [5:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic [31:0]          cfg_rdata,

  input  logic                 cnt_snap,
  input  logic                 cnt_clear,
  input  logic                 seq_start,
  input  logic                 seq_swap,
  input  logic                 bond_release,
  output logic                 bond_ready,

  output logic                 fail_rec_valid,
  input  logic                 fail_rec_ready,
  output logic [63:0]          fail_rec_data,

  output logic                 stat_locked,
  output logic                 stat_running,
  output logic                 stat_comparing,
  output logic                 stat_fault,

  input  logic                 scan_en,
  // Scan chains are stitched after placement, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           scan_out
);

  assign scan_out = 2'b00;

  // Control inputs for the receive half, registered at the north pins
  // Every lane takes the same extra cycle, so start and counter commands stay aligned across
  // lanes. The release is not registered here, so that the deskew FIFO acts on it in the
  // cycle it arrives, or w cycles later in 128b/130b mode (see the release timing below).
  logic seq_start_q;
  logic cnt_snap_q;
  logic cnt_clear_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      seq_start_q <= 1'b0;
      cnt_snap_q <= 1'b0;
      cnt_clear_q <= 1'b0;
    end else begin
      seq_start_q <= seq_start;
      cnt_snap_q <= cnt_snap;
      cnt_clear_q <= cnt_clear;
    end
  end

  // Lane registers
  logic                         cfg_mode;
  logic                         cfg_cmp_prbs;
  logic                         cfg_loop_program;
  logic                         cfg_tx_enable;
  logic                         cfg_rx_enable;
  logic [11:0]                  cfg_skp_interval;
  logic [4:0]                   cfg_level_low;
  logic [4:0]                   cfg_level_target;
  logic [4:0]                   cfg_level_high;
  logic [30:0]                  cfg_drive_seed;
  logic [30:0]                  cfg_expect_seed;
  logic [7:0][WORD_BITS-1:0]    cfg_masks;
  logic [5:0]                   cnt_load;
  logic [31:0]                  cnt_load_data;
  logic [47:0]                  snap_bits;
  logic [47:0]                  snap_bit_errors;
  logic [47:0]                  snap_word_errors;
  logic                         snap_overflow;
  logic [31:0]                  fail_lost;
  logic [5:0]                   eb_fill;
  logic                         eb_overflow;
  logic                         eb_underflow;
  logic                         eb_restart;
  logic                         deskew_late;
  logic                         deskew_overflow;
  logic                         expect_overrun;
  logic                         expect_underrun;
  logic                         counter_overflow;
  logic                         code_error_seen;

  lane_regs u_regs (
    .clk_core               (clk_core),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .cfg_wr_en              (cfg_wr_en),
    .cfg_rd_en              (cfg_rd_en),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_rdata              (cfg_rdata),
    .cfg_mode               (cfg_mode),
    .cfg_cmp_prbs           (cfg_cmp_prbs),
    .cfg_loop_program       (cfg_loop_program),
    .cfg_tx_enable          (cfg_tx_enable),
    .cfg_rx_enable          (cfg_rx_enable),
    .cfg_skp_interval       (cfg_skp_interval),
    .cfg_level_low          (cfg_level_low),
    .cfg_level_target       (cfg_level_target),
    .cfg_level_high         (cfg_level_high),
    .cfg_drive_seed         (cfg_drive_seed),
    .cfg_expect_seed        (cfg_expect_seed),
    .cfg_masks              (cfg_masks),
    .cnt_load               (cnt_load),
    .cnt_load_data          (cnt_load_data),
    .snap_bits              (snap_bits),
    .snap_bit_errors        (snap_bit_errors),
    .snap_word_errors       (snap_word_errors),
    .snap_overflow          (snap_overflow),
    .fail_lost              (fail_lost),
    .locked                 (stat_locked),
    .bond_ready             (bond_ready),
    .comparing              (stat_comparing),
    .running                (stat_running),
    .eb_fill                (eb_fill),
    .event_late             (deskew_late),
    .event_deskew_overflow  (deskew_overflow),
    .event_eb_overflow      (eb_overflow),
    .event_eb_underflow     (eb_underflow),
    .event_eb_restart       (eb_restart),
    .event_expect_overrun   (expect_overrun),
    .event_expect_underrun  (expect_underrun),
    .event_code_error       (code_error_seen),
    .event_counter_overflow (counter_overflow),
    .stat_fault             (stat_fault)
  );

  // Transmit path
  logic                 enc_live;
  logic [WORD_BITS-1:0] enc_word;
  logic                 enc_feed;
  logic [7:0]           enc_offset;
  logic [1:0]           enc_block;
  logic [1:0]           enc_next;
  logic [5:0]           enc_pend;
  logic [5:0]           enc_take;
  logic                 enc_discard;
  logic                 enc_marker;
  logic [5:0]           enc_rewind;
  logic [WORD_BITS-1:0] line_word;
  logic                 expect_valid;
  logic [WORD_BITS-1:0] expect_data;
  logic [WORD_BITS-1:0] expect_mask;
  logic                 expect_restart;

  seq u_seq (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_mode     (cfg_mode),
    .loop_program (cfg_loop_program),
    .skp_interval (cfg_skp_interval),
    .drive_seed   (cfg_drive_seed),
    .expect_seed  (cfg_expect_seed),
    .masks        (cfg_masks),
    .seq_start    (seq_start),
    .seq_swap     (seq_swap),
    .stat_running (stat_running),
    .prog_rd_en   (prog_rd_en),
    .prog_buf     (prog_buf),
    .prog_addr    (prog_addr),
    .prog_data    (prog_data),
    .enc_live     (enc_live),
    .enc_word     (enc_word),
    .enc_feed     (enc_feed),
    .enc_offset   (enc_offset),
    .enc_block    (enc_block),
    .enc_next     (enc_next),
    .enc_pend     (enc_pend),
    .enc_take     (enc_take),
    .enc_discard  (enc_discard),
    .enc_marker   (enc_marker),
    .enc_rewind   (enc_rewind),
    .exp_valid    (expect_valid),
    .exp_data     (expect_data),
    .exp_mask     (expect_mask),
    .exp_restart  (expect_restart)
  );

  tx_enc u_tx_enc (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .mode        (cfg_mode),
    .live        (enc_live),
    .word        (enc_word),
    .feed        (enc_feed),
    .offset      (enc_offset),
    .block       (enc_block),
    .next_block  (enc_next),
    .pend_count  (enc_pend),
    .take_count  (enc_take),
    .discard     (enc_discard),
    .rewind_bits (enc_rewind),
    .line_word   (line_word)
  );

  tx_phy u_tx_phy (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .tx_enable (cfg_tx_enable),
    .line_word (line_word),
    .tx_data   (tx_data),
    .tx_fwd    (tx_fwd)
  );

  // Receive clock domain
  logic                 rx_side_rst_n;
  logic                 rx_mode;
  logic                 rx_enable;
  logic [WORD_BITS-1:0] align_word;
  logic                 align_valid;
  logic                 align_locked;
  lane_word_t           rx_word;
  logic                 rx_locked;
  logic                 rx_code_error;
  logic                 rx_slip;

  sync_reset u_rx_reset (
    .clk    (rx_clk),
    .arst_n (rx_rst_n),
    .rst_n  (rx_side_rst_n)
  );

  // Quasi-static settings, changed only while the receiver is idle
  sync_bit u_rx_mode_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (cfg_mode),
    .q     (rx_mode)
  );

  sync_bit u_rx_enable_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (cfg_rx_enable),
    .q     (rx_enable)
  );

  rx_align u_rx_align (
    .clk        (rx_clk),
    .rst_n      (rx_side_rst_n),
    .mode       (rx_mode),
    .enable     (rx_enable),
    .rx_data    (rx_data),
    .code_error (rx_code_error),
    .slip       (rx_slip),
    .word       (align_word),
    .word_valid (align_valid),
    .locked     (align_locked)
  );

  rx_dec u_rx_dec (
    .clk          (rx_clk),
    .rst_n        (rx_side_rst_n),
    .scan_en      (scan_en),
    .mode         (rx_mode),
    .enable       (rx_enable),
    .align_word   (align_word),
    .align_valid  (align_valid),
    .align_locked (align_locked),
    .lane_word    (rx_word),
    .locked       (rx_locked),
    .code_error   (rx_code_error),
    .slip         (rx_slip)
  );

  // Lock status into the core clock
  // The receive reset clears the status path without rx_clk, because the decoder's lock
  // flop is reset on rx_clk only and may hold 1 while the PHY stops that clock in reset.
  logic locked_rst_n;
  logic locked_sync;

  sync_reset u_locked_reset (
    .clk    (clk_core),
    .arst_n (rx_rst_n),
    .rst_n  (locked_rst_n)
  );

  sync_bit u_locked_sync (
    .clk   (clk_core),
    .rst_n (locked_rst_n),
    .d     (rx_locked),
    .q     (locked_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !locked_rst_n) begin
      stat_locked <= 1'b0;
    end else begin
      stat_locked <= locked_sync;
    end
  end

  // Release timing
  // A start's marker leaves the encoder at a distance from seq_start_q that varies: in
  // 128b/130b mode it waits for the block phase, and a start that shares an earlier start's
  // SKP and marker blocks finds its marker nearer, up to three cycles before the earliest
  // own marker; in 8b/10b mode a start in the marker slot shares that marker, one cycle
  // before its own would leave. We take the marker's age at the encoder, less the least
  // age a marker of this start can have, as the release delay d (0 to 6 in 128b/130b, 0 or
  // 1 in 8b/10b) and act on the release d cycles after it arrives, so that the release keeps
  // one distance to the marker at every start. A marker younger than the least age belongs
  // to an earlier start. A release that comes before the marker has left acts at once.
  localparam logic [3:0] AGE_FLOOR = 4'd5;

  logic [3:0] marker_age;
  logic       marker_known;
  logic [2:0] marker_delay;
  logic [2:0] release_delay;
  logic [5:0] release_load;
  logic [5:0] release_wait;
  logic       lane_release;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || seq_start_q) begin
      marker_age <= '0;
      marker_known <= 1'b0;
      marker_delay <= '0;
    end else begin
      if (marker_age != '1) begin
        marker_age <= marker_age + 4'd1;
      end
      if (enc_marker && marker_age >= AGE_FLOOR) begin
        marker_known <= 1'b1;
        marker_delay <= 3'(marker_age - AGE_FLOOR);
      end
    end
  end

  assign release_delay = marker_known ? marker_delay : 3'd0;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      release_load[i] = bond_release && release_delay == 3'(i + 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || seq_start_q || eb_restart) begin
      release_wait <= '0;
    end else begin
      release_wait <= {1'b0, release_wait[5:1]} | release_load;
    end
  end

  assign lane_release = (bond_release && release_delay == 3'd0) || release_wait[0];

  // Elastic buffer, deskew and compare
  logic                 eb_valid;
  logic [WORD_BITS-1:0] eb_data;
  logic                 eb_skp;
  logic                 eb_marker;
  logic                 eb_code_err;
  logic                 compare_valid;
  logic [WORD_BITS-1:0] compare_data;
  logic                 compare_start;

  eb u_eb (
    .rx_clk       (rx_clk),
    .rx_arst_n    (rx_rst_n),
    .rx_word      (rx_word),
    .scan_en      (scan_en),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .mode_130b    (cfg_mode),
    .level_low    (cfg_level_low),
    .level_target (cfg_level_target),
    .level_high   (cfg_level_high),
    .out_valid    (eb_valid),
    .out_data     (eb_data),
    .out_skp      (eb_skp),
    .out_marker   (eb_marker),
    .out_code_err (eb_code_err),
    .fill         (eb_fill),
    .overflow     (eb_overflow),
    .underflow    (eb_underflow),
    .restart      (eb_restart)
  );

  assign code_error_seen = eb_valid & eb_code_err;

  deskew u_deskew (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .seq_start     (seq_start_q),
    .restart       (eb_restart),
    .word_valid    (eb_valid),
    .word_data     (eb_data),
    .word_skp      (eb_skp),
    .word_marker   (eb_marker),
    .bond_release  (lane_release),
    .bond_ready    (bond_ready),
    .data_valid    (compare_valid),
    .data          (compare_data),
    .comparing     (stat_comparing),
    .compare_start (compare_start),
    .late          (deskew_late),
    .overflow      (deskew_overflow)
  );

  cmp u_cmp (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .lane_id          (lane_id),
    .mode_130b        (cfg_mode),
    .cmp_prbs         (cfg_cmp_prbs),
    .seq_start        (seq_start_q),
    .compare_start    (compare_start),
    .expect_valid     (expect_valid),
    .expect_data      (expect_data),
    .expect_mask      (expect_mask),
    .expect_restart   (expect_restart),
    .word_valid       (compare_valid),
    .word_data        (compare_data),
    .cnt_snap         (cnt_snap_q),
    .cnt_clear        (cnt_clear_q),
    .cnt_load         (cnt_load),
    .cnt_load_data    (cnt_load_data),
    .snap_bits        (snap_bits),
    .snap_bit_errors  (snap_bit_errors),
    .snap_word_errors (snap_word_errors),
    .snap_overflow    (snap_overflow),
    .fail_lost        (fail_lost),
    .fail_rec_valid   (fail_rec_valid),
    .fail_rec_ready   (fail_rec_ready),
    .fail_rec_data    (fail_rec_data),
    .expect_overrun   (expect_overrun),
    .expect_underrun  (expect_underrun),
    .counter_overflow (counter_overflow)
  );

endmodule
