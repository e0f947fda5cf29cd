// Line codes, register map and case-file layout shared by the lane testbench modules
package lane_tb_pkg;

  // lane registers
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_SKP_INTERVAL = 6'h01;
  localparam logic [5:0] REG_EB_LEVELS = 6'h02;
  localparam logic [5:0] REG_MASK0_LO = 6'h08;
  localparam logic [5:0] REG_MASK0_HI = 6'h09;
  localparam logic [5:0] REG_STATUS = 6'h18;
  localparam logic [5:0] REG_EB_FILL = 6'h19;
  localparam logic [5:0] REG_CNT_BITS_LO = 6'h20;
  localparam logic [5:0] REG_CNT_BITS_HI = 6'h21;
  localparam logic [5:0] REG_CNT_BITERR_LO = 6'h22;
  localparam logic [5:0] REG_CNT_BITERR_HI = 6'h23;
  localparam logic [5:0] REG_CNT_WORDERR_LO = 6'h24;
  localparam logic [5:0] REG_CNT_WORDERR_HI = 6'h25;
  localparam logic [5:0] REG_FAIL_LOST = 6'h26;
  localparam logic [5:0] UNUSED_ADDRESSES [3] = '{6'h05, 6'h1A, 6'h3F};
  localparam int SKP_INTERVAL_RESET = 46;

  localparam logic [31:0] CTRL_MODE_130B = 32'h1;
  localparam logic [31:0] CTRL_LOOP_PROGRAM = 32'h4;
  localparam logic [31:0] CTRL_TX_ENABLE = 32'h8;
  localparam logic [31:0] CTRL_RX_ENABLE = 32'h10;
  localparam logic [31:0] STICKY_BITS = 32'h1FF00;
  localparam int ST_LOCKED = 0;
  localparam int ST_BOND_READY = 1;
  localparam int ST_COMPARING = 2;
  localparam int ST_RUNNING = 3;
  localparam int ST_LATE = 8;
  localparam int ST_DESKEW_OVERFLOW = 9;
  localparam int ST_EB_OVERFLOW = 10;
  localparam int ST_EB_UNDERFLOW = 11;
  localparam int ST_EB_RESTART = 12;
  localparam int ST_EXPECT_OVERRUN = 13;
  localparam int ST_EXPECT_UNDERRUN = 14;
  localparam int ST_CODE_ERROR = 15;
  localparam int ST_COUNTER_OVERFLOW = 16;

  // params.hex slots, as written by the case generator
  localparam int P_MODE = 0;
  localparam int P_LANE_ID = 1;
  localparam int P_EXPECT_OFFSET = 2;
  localparam int P_FAR_KIND = 3;
  localparam int P_OFFSET_FIRST = 4;
  localparam int P_OFFSET_SECOND = 5;
  localparam int P_PRBS_WORDS = 6;
  localparam int P_PRBS_SEED = 7;
  localparam int P_LOOP_PASSES = 8;
  localparam int P_PRESET_BITS_LO = 16;

  // res_N.hex slots
  localparam int R_BITS = 0;
  localparam int R_BIT_ERRORS = 1;
  localparam int R_WORD_ERRORS = 2;
  localparam int R_OVERFLOW = 3;
  localparam int R_FAIL_LOST = 4;
  localparam int R_STICKY_VALUE = 5;
  localparam int R_STICKY_MASK = 6;
  localparam int R_RECORDS = 7;
  localparam int R_COMPARED = 8;
  localparam int R_FIRST_RECORD = 9;

  localparam int SLOT_MARKER = 1;
  localparam int SLOT_VECTOR = 2;
  localparam int SLOT_SKP = 3;
  localparam int BLOCK_DATA = 0;
  localparam int BLOCK_SKP = 1;
  localparam int BLOCK_MARKER = 2;

  // far-end probe blocks: all zero, a search block, every bit pair 01 with the header good or 00,
  // and PROBE_SKP + n for a SKP block of n groups of four 0xAA
  localparam int PROBE_ZERO = 0;
  localparam int PROBE_SEARCH = 1;
  localparam int PROBE_ALTERNATING = 2;
  localparam int PROBE_ALTERNATING_BAD = 3;
  localparam int PROBE_SKP = 8;
  localparam int END_OF_LIST = 15;

  // 8b/10b symbols, code bit a in bit 0
  localparam logic [9:0] K28_5_MINUS = 10'b0101111100;
  localparam logic [9:0] K28_5_PLUS = 10'b1010000011;
  localparam logic [9:0] K28_0_MINUS = 10'b0010111100;
  localparam logic [9:0] K28_0_PLUS = 10'b1101000011;
  localparam logic [9:0] K28_3_MINUS = 10'b1100111100;
  localparam logic [9:0] K28_3_PLUS = 10'b0011000011;

  function automatic logic is_comma(logic [9:0] symbol);
    return symbol == K28_5_MINUS || symbol == K28_5_PLUS;
  endfunction

  function automatic logic is_skip(logic [9:0] symbol);
    return symbol == K28_0_MINUS || symbol == K28_0_PLUS;
  endfunction

  function automatic logic is_marker(logic [9:0] symbol);
    return symbol == K28_3_MINUS || symbol == K28_3_PLUS;
  endfunction

  // abcdei of D.x (and K.28) for running disparity minus; bit 0 = a
  function automatic logic [5:0] code_6b_minus(logic [4:0] x, logic control);
    logic [5:0] code;
    if (control && x == 5'd28)
      return 6'b111100;
    case (x)
      5'd0: code = 6'b111001;
      5'd1: code = 6'b101110;
      5'd2: code = 6'b101101;
      5'd3: code = 6'b100011;
      5'd4: code = 6'b101011;
      5'd5: code = 6'b100101;
      5'd6: code = 6'b100110;
      5'd7: code = 6'b000111;
      5'd8: code = 6'b100111;
      5'd9: code = 6'b101001;
      5'd10: code = 6'b101010;
      5'd11: code = 6'b001011;
      5'd12: code = 6'b101100;
      5'd13: code = 6'b001101;
      5'd14: code = 6'b001110;
      5'd15: code = 6'b111010;
      5'd16: code = 6'b110110;
      5'd17: code = 6'b110001;
      5'd18: code = 6'b110010;
      5'd19: code = 6'b010011;
      5'd20: code = 6'b110100;
      5'd21: code = 6'b010101;
      5'd22: code = 6'b010110;
      5'd23: code = 6'b010111;
      5'd24: code = 6'b110011;
      5'd25: code = 6'b011001;
      5'd26: code = 6'b011010;
      5'd27: code = 6'b011011;
      5'd28: code = 6'b011100;
      5'd29: code = 6'b011101;
      5'd30: code = 6'b011110;
      default: code = 6'b110101;
    endcase
    return code;
  endfunction

  // fghj of D.x.y / K.x.y for running disparity minus; bit 0 = f
  function automatic logic [3:0] code_4b_minus(logic [2:0] y, logic control);
    if (control) begin
      case (y)
        3'd0: return 4'b1101;
        3'd1: return 4'b0110;
        3'd2: return 4'b0101;
        3'd3: return 4'b0011;
        3'd4: return 4'b1011;
        3'd5: return 4'b1010;
        3'd6: return 4'b1001;
        default: return 4'b1110;
      endcase
    end
    case (y)
      3'd0: return 4'b1101;
      3'd1: return 4'b1001;
      3'd2: return 4'b1010;
      3'd3: return 4'b0011;
      3'd4: return 4'b1011;
      3'd5: return 4'b0101;
      3'd6: return 4'b0110;
      default: return 4'b0111;
    endcase
  endfunction

  function automatic logic unbalanced_6b(logic [5:0] code);
    return $countones(code) != 3;
  endfunction

  function automatic logic unbalanced_4b(logic [3:0] code);
    return $countones(code) != 2;
  endfunction

  // One symbol; rd_plus is the running disparity before it and after it
  function automatic logic [9:0] encode_symbol(logic [7:0] value, logic control, inout logic rd_plus);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    x = value[4:0];
    y = value[7:5];
    six = code_6b_minus(x, control);
    if (rd_plus && (unbalanced_6b(six) || six == 6'b000111))
      six = ~six;
    if (unbalanced_6b(six))
      rd_plus = !rd_plus;
    if (!control && y == 3'd7
        && ((!rd_plus && (x == 5'd17 || x == 5'd18 || x == 5'd20))
            || (rd_plus && (x == 5'd11 || x == 5'd13 || x == 5'd14))))
      four = 4'b1110;
    else
      four = code_4b_minus(y, control);
    // the balanced control codes K.x.1, 2, 5 and 6 also invert at disparity plus
    if (rd_plus && (unbalanced_4b(four) || four == 4'b0011
                    || (control && (y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6))))
      four = ~four;
    if (unbalanced_4b(four))
      rd_plus = !rd_plus;
    return {four, six};
  endfunction

  // PRBS31, 1 + x^28 + x^31, state bit 0 the newest bit
  function automatic logic prbs_step(inout logic [30:0] state);
    logic next;
    next = state[30] ^ state[27];
    state = {state[29:0], next};
    return next;
  endfunction

  // xorshift32 for the bench's own random choices
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
