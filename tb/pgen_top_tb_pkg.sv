// Line code, register map and shared state of the top testbench
package pgen_top_tb_pkg;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int LANES = 8;

  // Top registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_FILL_LANE = 12'h008;
  localparam logic [11:0] REG_BOND_START = 12'h00C;
  localparam logic [11:0] REG_BOND_STATUS = 12'h010;
  localparam logic [11:0] REG_CNT_CTRL = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_FAIL_KEPT = 12'h020;
  localparam logic [11:0] REG_FAIL_LOST = 12'h024;
  localparam logic [11:0] REG_PROG_STATUS = 12'h028;
  localparam logic [11:0] REG_LANE_STATUS = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h50474E01;

  // Read-back patterns: alternate bits, their inverse and walking groups
  localparam logic [31:0] FIELD_PATTERNS [4] = '{32'hAAAA_AAAA, 32'h5555_5555, 32'hF0F0_3C3C, 32'h0F0F_C3C3};

  // Lane registers, as word addresses in a lane window
  localparam int LREG_CTRL = 'h00;
  localparam int LREG_SKP_INTERVAL = 'h01;
  localparam int LREG_EB_LEVELS = 'h02;
  localparam int LREG_DRIVE_SEED = 'h03;
  localparam int LREG_EXPECT_SEED = 'h04;
  localparam int LREG_MASK_BASE = 'h08;
  localparam int LREG_STATUS = 'h18;
  localparam int LREG_EB_FILL = 'h19;
  localparam int LREG_CNT_BITS_LO = 'h20;
  localparam int LREG_CNT_BITS_HI = 'h21;
  localparam int LREG_CNT_BITERR_LO = 'h22;
  localparam int LREG_CNT_BITERR_HI = 'h23;
  localparam int LREG_CNT_WORDERR_LO = 'h24;
  localparam int LREG_CNT_WORDERR_HI = 'h25;
  localparam int LREG_FAIL_LOST = 'h26;

  // Lane CTRL bits
  localparam logic [31:0] LCTRL_MODE = 32'h01;
  localparam logic [31:0] LCTRL_CMP_PRBS = 32'h02;
  localparam logic [31:0] LCTRL_LOOP = 32'h04;
  localparam logic [31:0] LCTRL_TX = 32'h08;
  localparam logic [31:0] LCTRL_RX = 32'h10;

  // Lane STATUS: locked, then the sticky bits
  localparam int ST_LOCKED = 0;
  localparam int ST_LATE = 8;
  localparam int ST_DESKEW_OVERFLOW = 9;
  localparam int ST_EB_OVERFLOW = 10;
  localparam int ST_EB_UNDERFLOW = 11;
  localparam int ST_EB_RESTART = 12;
  localparam int ST_EXPECT_OVERRUN = 13;
  localparam int ST_EXPECT_UNDERRUN = 14;
  localparam int ST_CODE_ERROR = 15;
  localparam int ST_COUNTER_OVERFLOW = 16;

  function automatic logic [11:0] lane_reg(input int lane, input int word);
    return 12'h800 + 12'(lane * 'h100) + 12'(word * 4);
  endfunction

  // 8b/10b sub-block codes, written abcdei and fghj with 'a' and 'f' as the
  // leftmost digit; index by the running disparity ahead of the sub-block.
  localparam logic [5:0] CODE6_NEG [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };
  localparam logic [5:0] CODE6_POS [32] = '{
    6'b011000, 6'b100010, 6'b010010, 6'b110001, 6'b001010, 6'b101001, 6'b011001, 6'b000111,
    6'b000110, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b101000,
    6'b100100, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b000101,
    6'b001100, 6'b100110, 6'b010110, 6'b001001, 6'b001110, 6'b010001, 6'b100001, 6'b010100
  };
  localparam logic [3:0] CODE4_NEG [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] CODE4_POS [8] = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b0001};
  localparam logic [3:0] K28_4_NEG [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
  localparam logic [3:0] K28_4_POS [8] = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b1000};

  function automatic logic disparity_after(input logic rd_positive, input logic [5:0] code, input int width);
    int ones;
    ones = $countones(code);
    if (2 * ones > width) return 1'b1;
    if (2 * ones < width) return 1'b0;
    return rd_positive;
  endfunction

  // Returns {rd_out, code[9:0]} with code bit 0 = 'a', the first bit on the line
  function automatic logic [10:0] encode_symbol(input logic [7:0] value, input logic k, input logic rd_positive);
    logic [5:0] six;
    logic [3:0] four;
    logic rd;
    logic [9:0] line;
    int x;
    int y;
    x = int'(value[4:0]);
    y = int'(value[7:5]);
    six = rd_positive ? CODE6_POS[x] : CODE6_NEG[x];
    if (k) six = rd_positive ? 6'b110000 : 6'b001111;
    rd = disparity_after(rd_positive, six, 6);
    if (k) begin
      four = rd ? K28_4_POS[y] : K28_4_NEG[y];
    end else if (y == 7 && ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14)))) begin
      four = rd ? 4'b1000 : 4'b0111;
    end else begin
      four = rd ? CODE4_POS[y] : CODE4_NEG[y];
    end
    rd = disparity_after(rd, {2'b00, four}, 4);
    for (int i = 0; i < 6; i++) line[i] = six[5 - i];
    for (int i = 0; i < 4; i++) line[6 + i] = four[3 - i];
    return {rd, line};
  endfunction

  localparam logic [9:0] K28_5_NEG = 10'b0101111100;
  localparam logic [9:0] K28_5_POS = 10'b1010000011;
  localparam logic [9:0] K28_0_NEG = 10'b0010111100;
  localparam logic [9:0] K28_0_POS = 10'b1101000011;

  function automatic logic is_comma(input logic [9:0] code);
    return code == K28_5_NEG || code == K28_5_POS;
  endfunction

  function automatic logic is_skip(input logic [9:0] code);
    return code == K28_0_NEG || code == K28_0_POS;
  endfunction

  // K28.0 (SKP), K28.3 (marker) and K28.5 (comma)
  localparam logic [7:0] K_SYMBOLS [3] = '{8'h1C, 8'h7C, 8'hBC};

  // Decode table: {valid, rd_out, k, value} for each running disparity and code
  logic [10:0] decode_table [2][1024];
  bit decode_ready = 0;

  function automatic void build_decode_table();
    logic [10:0] coded;
    if (decode_ready) return;
    for (int rd = 0; rd < 2; rd++) begin
      for (int code = 0; code < 1024; code++) decode_table[rd][code] = '0;
      for (int value = 0; value < 256; value++) begin
        coded = encode_symbol(8'(value), 1'b0, rd[0]);
        decode_table[rd][coded[9:0]] = {1'b1, coded[10], 1'b0, 8'(value)};
      end
      foreach (K_SYMBOLS[i]) begin
        coded = encode_symbol(K_SYMBOLS[i], 1'b1, rd[0]);
        decode_table[rd][coded[9:0]] = {1'b1, coded[10], 1'b1, K_SYMBOLS[i]};
      end
    end
    decode_ready = 1'b1;
  endfunction

  // Cases written by model/make_top_cases.py
  localparam int MAX_BEATS = 4096;
  localparam int MAX_VECTORS = 65536;
  localparam int MAX_INFO = 1024;

  logic [255:0] case_beats [MAX_BEATS];
  logic [7:0] case_vectors [MAX_VECTORS];
  logic [31:0] case_info [MAX_INFO];

  // Program kinds, id = kind * 8 + lane
  localparam int KIND_CAL = 0;
  localparam int KIND_HOLD = 1;
  localparam int KIND_W0 = 2;
  localparam int KIND_SA = 7;
  localparam int KIND_FAIL = 11;

  function automatic int program_id(input int kind, input int lane);
    return kind * LANES + lane;
  endfunction

  function automatic int program_field(input int id, input int field);
    return int'(case_info[case_info[4] + 4 * id + field]);
  endfunction

  function automatic int program_words(input int id);
    return program_field(id, 1);
  endfunction

  function automatic int program_vectors(input int id);
    return program_field(id, 3);
  endfunction

  function automatic logic [127:0] program_word(input int id, input int address);
    int word;
    word = program_field(id, 0) + address;
    return word[0] ? case_beats[word / 2][255:128] : case_beats[word / 2][127:0];
  endfunction

  function automatic int vector_address(input int id, input int index);
    return int'(case_vectors[program_field(id, 2) + index]);
  endfunction

  function automatic logic [255:0] program_beat(input int id, input int beat);
    return case_beats[program_field(id, 0) / 2 + beat];
  endfunction

  function automatic int period_vectors();
    return int'(case_info[3]);
  endfunction

  // Expected counts of a scenario (0 workload, 1 skew, 2 fail, 3 w0 and w1): bits, bit errors, word errors, underrun
  function automatic longint expected_count(input int scenario, input int lane, input int which);
    int base;
    base = case_info[5] + (scenario * LANES + lane) * 7;
    if (which == 3) return longint'(case_info[base + 6]);
    return {case_info[base + 2 * which + 1], case_info[base + 2 * which]};
  endfunction

  // Masks, fail patterns and the expected lane order of the first records
  function automatic int mask_lanes();
    return int'(case_info[case_info[6]]);
  endfunction

  function automatic logic [39:0] mask_value(input int which);
    int base;
    base = case_info[6] + 1 + 2 * which;
    return {case_info[base + 1][7:0], case_info[base]};
  endfunction

  function automatic logic [39:0] fail_pattern(input int lane);
    int base;
    base = case_info[6] + 5 + 2 * lane;
    return {case_info[base + 1][7:0], case_info[base]};
  endfunction

  function automatic int first_record_lane(input int index);
    return int'(case_info[case_info[6] + 21 + index]);
  endfunction

  // Skew cases (0 skew7, 1 skew8): per-lane skew, expected status, per-lane outcome
  function automatic int skew_field(input int which, input int field);
    return int'(case_info[case_info[7] + 17 * which + field]);
  endfunction

  // Checks
  int errors = 0;
  int messages = 0;

  function automatic void fail_check(input string text);
    errors++;
    if (messages < 60) begin
      $display("[%0.1f ns] MISMATCH %s", $realtime, text);
      messages++;
    end else if (messages == 60) begin
      $display("MISMATCH further messages suppressed");
      messages++;
    end
  endfunction

endpackage
