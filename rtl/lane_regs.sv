// Lane configuration and status registers on the cfg bus
module lane_regs
  import pgen_pkg::*;
#(
  parameter int DEPTH = EB_DEPTH
) (
  input  logic                             clk_core,
  input  logic                             core_rst_n,
  input  logic                             scan_en,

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
  output logic [31:0]                      cnt_load_data,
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

  localparam int STICKY_BITS = 9;

  logic [STICKY_BITS-1:0] sticky;
  logic [STICKY_BITS-1:0] sticky_set;
  logic                   write_status;
  logic                   write_counter;
  logic                   mask_hit;
  logic [2:0]             mask_index;

  // Write port registered at the pins
  logic        write_q;
  logic [5:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= cfg_wr_en;
    end
  end

  // The address and data are used only in the cycle after a write, so their flops take a
  // new value only with a write.
  logic write_clk;

  clock_gate u_write_gate (
    .clk     (clk_core),
    .en      (cfg_wr_en),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_wdata;
  end

  assign sticky_set = {event_counter_overflow, event_code_error, event_expect_underrun,
                       event_expect_overrun, event_eb_restart, event_eb_underflow,
                       event_eb_overflow, event_deskew_overflow, event_late};
  assign mask_hit = write_addr >= LREG_MASK_BASE && write_addr < LREG_MASK_BASE + 6'd16;
  assign mask_index = {~write_addr[3], write_addr[2:1]};
  assign write_status = write_q && write_addr == LREG_STATUS;
  assign write_counter = write_q && write_addr[5:3] == 3'b100 && write_addr[2:0] <= 3'd5;

  // Configuration registers
  // They change only on a write to their address and at reset, so each group has a clock
  // gate that opens in those cycles alone: CTRL, SKP_INTERVAL and EB_LEVELS share one, each
  // seed and each mask has its own. Scan shift opens every gate.
  logic       ctrl_clk;
  logic       drive_seed_clk;
  logic       expect_seed_clk;
  logic [7:0] mask_clk;

  clock_gate u_ctrl_gate (
    .clk     (clk_core),
    .en      (~core_rst_n | (write_q & (write_addr == LREG_CTRL
                                        || write_addr == LREG_SKP_INTERVAL
                                        || write_addr == LREG_EB_LEVELS))),
    .test_en (scan_en),
    .gclk    (ctrl_clk)
  );

  clock_gate u_drive_seed_gate (
    .clk     (clk_core),
    .en      (~core_rst_n | (write_q & write_addr == LREG_DRIVE_SEED)),
    .test_en (scan_en),
    .gclk    (drive_seed_clk)
  );

  clock_gate u_expect_seed_gate (
    .clk     (clk_core),
    .en      (~core_rst_n | (write_q & write_addr == LREG_EXPECT_SEED)),
    .test_en (scan_en),
    .gclk    (expect_seed_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!core_rst_n) begin
      cfg_mode <= 1'b0;
      cfg_cmp_prbs <= 1'b0;
      cfg_loop_program <= 1'b0;
      cfg_tx_enable <= 1'b0;
      cfg_rx_enable <= 1'b0;
      cfg_skp_interval <= 12'd46;
      // The recovered clock is at most 300 ppm fast but up to 5,300 ppm slow, so the levels
      // sit near the top. HIGH leaves five words for the crossing lag and a write burst, and
      // LOW equals TARGET, so that any add point below TARGET refills the buffer.
      cfg_level_low <= 5'(DEPTH - 6);
      cfg_level_target <= 5'(DEPTH - 6);
      cfg_level_high <= 5'(DEPTH - 5);
    end else if (write_q) begin
      case (write_addr)
        LREG_CTRL: begin
          cfg_mode <= write_data[0];
          cfg_cmp_prbs <= write_data[1];
          cfg_loop_program <= write_data[2];
          cfg_tx_enable <= write_data[3];
          cfg_rx_enable <= write_data[4];
        end
        LREG_SKP_INTERVAL: cfg_skp_interval <= write_data[11:0];
        LREG_EB_LEVELS: begin
          cfg_level_low <= write_data[4:0];
          cfg_level_target <= write_data[12:8];
          cfg_level_high <= write_data[20:16];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge drive_seed_clk) begin
    if (!core_rst_n) begin
      cfg_drive_seed <= '1;
    end else begin
      cfg_drive_seed <= write_data[30:0];
    end
  end

  always_ff @(posedge expect_seed_clk) begin
    if (!core_rst_n) begin
      cfg_expect_seed <= '1;
    end else begin
      cfg_expect_seed <= write_data[30:0];
    end
  end

  // A mask is written in two halves: the upper eight bits at the odd address
  for (genvar k = 0; k < 8; k++) begin : g_mask
    logic [WORD_BITS-1:0] mask;

    clock_gate u_gate (
      .clk     (clk_core),
      .en      (~core_rst_n | (write_q & mask_hit & mask_index == 3'(k))),
      .test_en (scan_en),
      .gclk    (mask_clk[k])
    );

    always_ff @(posedge mask_clk[k]) begin
      if (!core_rst_n) begin
        mask <= '0;
      end else if (write_addr[0]) begin
        mask[39:32] <= write_data[7:0];
      end else begin
        mask[31:0] <= write_data;
      end
    end

    assign cfg_masks[k] = mask;
  end

  // Counter loads pass straight to the comparator
  always_comb begin
    cnt_load = '0;
    if (write_counter) begin
      cnt_load[write_addr[2:0]] = 1'b1;
    end
  end

  assign cnt_load_data = write_data;

  // Sticky status, a hardware set wins over a clear in the same cycle
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sticky <= '0;
    end else if (write_status) begin
      sticky <= (sticky & ~write_data[8 +: STICKY_BITS]) | sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stat_fault <= 1'b0;
    end else begin
      stat_fault <= |sticky;
    end
  end

  // Read data
  logic [31:0] read_value;
  logic        read_mask_hit;
  logic [2:0]  read_mask_index;

  assign read_mask_hit = cfg_addr >= LREG_MASK_BASE && cfg_addr < LREG_MASK_BASE + 6'd16;
  assign read_mask_index = {~cfg_addr[3], cfg_addr[2:1]};

  always_comb begin
    read_value = '0;
    case (cfg_addr)
      LREG_CTRL: read_value[4:0] = {cfg_rx_enable, cfg_tx_enable, cfg_loop_program,
                                    cfg_cmp_prbs, cfg_mode};
      LREG_SKP_INTERVAL: read_value[11:0] = cfg_skp_interval;
      LREG_EB_LEVELS: begin
        read_value[4:0] = cfg_level_low;
        read_value[12:8] = cfg_level_target;
        read_value[20:16] = cfg_level_high;
      end
      LREG_DRIVE_SEED: read_value[30:0] = cfg_drive_seed;
      LREG_EXPECT_SEED: read_value[30:0] = cfg_expect_seed;
      LREG_STATUS: begin
        read_value[3:0] = {running, comparing, bond_ready, locked};
        read_value[8 +: STICKY_BITS] = sticky;
      end
      LREG_EB_FILL: read_value[5:0] = eb_fill;
      LREG_CNT_BITS_LO: read_value = snap_bits[31:0];
      LREG_CNT_BITS_HI: read_value[15:0] = snap_bits[47:32];
      LREG_CNT_BITERR_LO: read_value = snap_bit_errors[31:0];
      LREG_CNT_BITERR_HI: read_value[15:0] = snap_bit_errors[47:32];
      LREG_CNT_WORDERR_LO: read_value = snap_word_errors[31:0];
      LREG_CNT_WORDERR_HI: begin
        read_value[15:0] = snap_word_errors[47:32];
        read_value[31] = snap_overflow;
      end
      LREG_FAIL_LOST: read_value = fail_lost;
      default: begin
        if (read_mask_hit && cfg_addr[0]) begin
          read_value[7:0] = cfg_masks[read_mask_index][39:32];
        end else if (read_mask_hit) begin
          read_value = cfg_masks[read_mask_index][31:0];
        end
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= cfg_rd_en ? read_value : '0;
    end
  end

endmodule
