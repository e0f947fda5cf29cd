// Shared sizes, word formats and codes of the pattern engine
package pgen_pkg;

  // Elastic buffer depth in lane words (even, 12 to 24). The benches set other depths by
  // the define PGEN_EB_DEPTH.
`ifdef PGEN_EB_DEPTH
  localparam int EB_DEPTH = `PGEN_EB_DEPTH;
`else
  localparam int EB_DEPTH = 16;
`endif

  // Expect queue depth in words. The first expected word enters the queue 7 cycles before the
  // lane acts on the release in 8b/10b mode and 12 in 128b/130b mode, so the queue holds 7 or 12
  // words at the first compare.
  localparam int EXPECT_DEPTH = 20;

  localparam int WORD_BITS = 40;
  localparam int PROG_BITS = 128;
  localparam int PROG_ADDR_BITS = 8;
  localparam int FAIL_BITS = 64;
  localparam int LANES = 8;

  // Lane word between the receive decoder, elastic buffer, deskew and comparator
  typedef struct packed {
    logic [WORD_BITS-1:0] data;
    logic                 valid;
    logic                 skp;
    logic                 skp_point;
    logic                 marker;
    logic                 code_err;
  } lane_word_t;

  localparam int LANE_WORD_BITS = $bits(lane_word_t);

  // Program instruction fields
  localparam int INS_DRIVE_LSB = 0;
  localparam int INS_EXPECT_LSB = 40;
  localparam int INS_MASK_SEL_LSB = 80;
  localparam int INS_EXPECT_VALID = 83;
  localparam int INS_DRIVE_PRBS = 84;
  localparam int INS_EXPECT_PRBS = 85;
  localparam int INS_LOOP_ARM = 86;
  localparam int INS_LOOP_LEVEL_LSB = 87;
  localparam int INS_LOOP_START_LSB = 89;
  localparam int INS_LOOP_END_LSB = 97;
  localparam int INS_LOOP_COUNT_LSB = 105;
  localparam int INS_LAST = 117;
  localparam int INS_LAST_ADDR_LSB = 118;

  localparam int LOOP_LEVELS = 4;
  localparam int LOOP_COUNT_BITS = 12;

  // Transmit slot types, decided at fetch and carried with the vector
  typedef enum logic [2:0] {
    SLOT_IDLE   = 3'd0,
    SLOT_VECTOR = 3'd1,
    SLOT_SKP    = 3'd2,
    SLOT_MARKER = 3'd3,
    SLOT_PAUSE  = 3'd4
  } slot_t;

  // 8b/10b control characters (byte values, K flag set)
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;

  // 128b/130b ordered-set bytes
  localparam logic [7:0] OS_SKP = 8'hAA;
  localparam logic [7:0] OS_SKP_END = 8'hE1;
  localparam logic [7:0] OS_MARKER = 8'h1E;

  // Lane register addresses
  localparam logic [5:0] LREG_CTRL = 6'h00;
  localparam logic [5:0] LREG_SKP_INTERVAL = 6'h01;
  localparam logic [5:0] LREG_EB_LEVELS = 6'h02;
  localparam logic [5:0] LREG_DRIVE_SEED = 6'h03;
  localparam logic [5:0] LREG_EXPECT_SEED = 6'h04;
  localparam logic [5:0] LREG_MASK_BASE = 6'h08;
  localparam logic [5:0] LREG_STATUS = 6'h18;
  localparam logic [5:0] LREG_EB_FILL = 6'h19;
  localparam logic [5:0] LREG_CNT_BITS_LO = 6'h20;
  localparam logic [5:0] LREG_CNT_BITS_HI = 6'h21;
  localparam logic [5:0] LREG_CNT_BITERR_LO = 6'h22;
  localparam logic [5:0] LREG_CNT_BITERR_HI = 6'h23;
  localparam logic [5:0] LREG_CNT_WORDERR_LO = 6'h24;
  localparam logic [5:0] LREG_CNT_WORDERR_HI = 6'h25;
  localparam logic [5:0] LREG_FAIL_LOST = 6'h26;

  // Top registers, word address paddr[5:2]
  localparam logic [31:0] TOP_ID = 32'h50474E01;
  localparam logic [3:0] TREG_ID = 4'h0;
  localparam logic [3:0] TREG_CTRL = 4'h1;
  localparam logic [3:0] TREG_FILL_LANE = 4'h2;
  localparam logic [3:0] TREG_BOND_START = 4'h3;
  localparam logic [3:0] TREG_BOND_STATUS = 4'h4;
  localparam logic [3:0] TREG_CNT_CTRL = 4'h5;
  localparam logic [3:0] TREG_IRQ_STATUS = 4'h6;
  localparam logic [3:0] TREG_IRQ_ENABLE = 4'h7;
  localparam logic [3:0] TREG_FAIL_KEPT = 4'h8;
  localparam logic [3:0] TREG_FAIL_LOST = 4'h9;
  localparam logic [3:0] TREG_PROG_STATUS = 4'hA;
  localparam logic [3:0] TREG_LANE_STATUS = 4'hB;
  localparam int IRQ_BITS = 10;

endpackage
