// 8b/10b symbol decoder, running disparity left to the caller
module dec_8b10b (
  input  logic [9:0] code,
  output logic [7:0] data,
  output logic       k,
  output logic       invalid,
  output logic       six_pos,
  output logic       six_neg,
  output logic       six_need_pos,
  output logic       six_need_neg,
  output logic       four_pos,
  output logic       four_neg,
  output logic       four_need_pos,
  output logic       four_need_neg
);

  // Sub-blocks are reordered so that literals read abcdei and fghj, because code
  // bit a is received first and sits at bit 0.
  logic [5:0] six;
  logic [3:0] four;
  logic [2:0] high_plain;
  logic [2:0] high_inverted;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic [4:0] low;
  logic [2:0] high;
  logic       six_legal;
  logic       four_legal;
  logic       is_k28;
  logic       is_k28_pos;
  logic       is_kx7;
  logic       alt7;
  logic       primary7;
  logic       alt7_legal;
  logic       primary7_illegal;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  assign six_ones = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]) + 3'(code[4]) + 3'(code[5]);
  assign four_ones = 3'(code[6]) + 3'(code[7]) + 3'(code[8]) + 3'(code[9]);

  // 5b/6b decode
  always_comb begin
    low = 5'd0;
    case (six)
      6'b100111, 6'b011000: low = 5'd0;
      6'b011101, 6'b100010: low = 5'd1;
      6'b101101, 6'b010010: low = 5'd2;
      6'b110001:            low = 5'd3;
      6'b110101, 6'b001010: low = 5'd4;
      6'b101001:            low = 5'd5;
      6'b011001:            low = 5'd6;
      6'b111000, 6'b000111: low = 5'd7;
      6'b111001, 6'b000110: low = 5'd8;
      6'b100101:            low = 5'd9;
      6'b010101:            low = 5'd10;
      6'b110100:            low = 5'd11;
      6'b001101:            low = 5'd12;
      6'b101100:            low = 5'd13;
      6'b011100:            low = 5'd14;
      6'b010111, 6'b101000: low = 5'd15;
      6'b011011, 6'b100100: low = 5'd16;
      6'b100011:            low = 5'd17;
      6'b010011:            low = 5'd18;
      6'b110010:            low = 5'd19;
      6'b001011:            low = 5'd20;
      6'b101010:            low = 5'd21;
      6'b011010:            low = 5'd22;
      6'b111010, 6'b000101: low = 5'd23;
      6'b110011, 6'b001100: low = 5'd24;
      6'b100110:            low = 5'd25;
      6'b010110:            low = 5'd26;
      6'b110110, 6'b001001: low = 5'd27;
      6'b001110:            low = 5'd28;
      6'b001111, 6'b110000: low = 5'd28;
      6'b101110, 6'b010001: low = 5'd29;
      6'b011110, 6'b100001: low = 5'd30;
      6'b101011, 6'b010100: low = 5'd31;
      default:              low = 5'd0;
    endcase
  end

  // 3b/4b decode
  // K28 at positive disparity is the complement of its negative form, so its
  // balanced fghj values are decoded inverted. Both decodes run side by side.
  assign is_k28 = (six == 6'b001111) || (six == 6'b110000);
  assign is_k28_pos = (six == 6'b110000);

  always_comb begin
    high_plain = 3'd0;
    case (four)
      4'b1011, 4'b0100:                     high_plain = 3'd0;
      4'b1001:                              high_plain = 3'd1;
      4'b0101:                              high_plain = 3'd2;
      4'b1100, 4'b0011:                     high_plain = 3'd3;
      4'b1101, 4'b0010:                     high_plain = 3'd4;
      4'b1010:                              high_plain = 3'd5;
      4'b0110:                              high_plain = 3'd6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000:   high_plain = 3'd7;
      default:                              high_plain = 3'd0;
    endcase
  end

  always_comb begin
    high_inverted = 3'd0;
    case (four)
      4'b0100, 4'b1011:                     high_inverted = 3'd0;
      4'b0110:                              high_inverted = 3'd1;
      4'b1010:                              high_inverted = 3'd2;
      4'b0011, 4'b1100:                     high_inverted = 3'd3;
      4'b0010, 4'b1101:                     high_inverted = 3'd4;
      4'b0101:                              high_inverted = 3'd5;
      4'b1001:                              high_inverted = 3'd6;
      4'b0001, 4'b1110, 4'b1000, 4'b0111:   high_inverted = 3'd7;
      default:                              high_inverted = 3'd0;
    endcase
  end

  assign high = is_k28_pos ? high_inverted : high_plain;

  // Code-group checks
  // The only unused sub-blocks of legal weight are 111100 and 000011.
  assign six_legal = (six_ones >= 3'd2) && (six_ones <= 3'd4) && (six != 6'b111100) && (six != 6'b000011);
  assign four_legal = (four_ones >= 3'd1) && (four_ones <= 3'd3);

  assign is_kx7 = (six == 6'b111010) || (six == 6'b000101)
               || (six == 6'b110110) || (six == 6'b001001)
               || (six == 6'b101110) || (six == 6'b010001)
               || (six == 6'b011110) || (six == 6'b100001);

  assign alt7 = (four == 4'b0111) || (four == 4'b1000);
  assign primary7 = (four == 4'b1110) || (four == 4'b0001);

  // Alternate x.7 only after D17, D18, D20 at negative disparity, D11, D13, D14 at
  // positive disparity, K28 and the four K x.7 sub-blocks. Primary x.7 there would
  // give a run of five.
  always_comb begin
    alt7_legal = 1'b0;
    if (four == 4'b0111) begin
      alt7_legal = (six == 6'b100011) || (six == 6'b010011) || (six == 6'b001011)
                || (six == 6'b110000) || (six == 6'b000101) || (six == 6'b001001)
                || (six == 6'b010001) || (six == 6'b100001);
    end else if (four == 4'b1000) begin
      alt7_legal = (six == 6'b110100) || (six == 6'b101100) || (six == 6'b011100)
                || (six == 6'b001111) || (six == 6'b111010) || (six == 6'b110110)
                || (six == 6'b101110) || (six == 6'b011110);
    end
  end

  assign primary7_illegal = primary7
                         && (is_k28
                          || ((four == 4'b1110) && ((six == 6'b100011) || (six == 6'b010011) || (six == 6'b001011)))
                          || ((four == 4'b0001) && ((six == 6'b110100) || (six == 6'b101100) || (six == 6'b011100))));

  assign invalid = !six_legal || !four_legal || (alt7 && !alt7_legal) || primary7_illegal;

  assign k = is_k28 || (is_kx7 && alt7);
  assign data = {high, low};

  // Disparity of each sub-block
  assign six_pos = (six_ones > 3'd3) || (six == 6'b000111);
  assign six_neg = (six_ones < 3'd3) || (six == 6'b111000);
  assign six_need_neg = (six_ones > 3'd3) || (six == 6'b111000);
  assign six_need_pos = (six_ones < 3'd3) || (six == 6'b000111);
  assign four_pos = (four_ones > 3'd2) || (four == 4'b0011);
  assign four_neg = (four_ones < 3'd2) || (four == 4'b1100);
  assign four_need_neg = (four_ones > 3'd2) || (four == 4'b1100);
  assign four_need_pos = (four_ones < 3'd2) || (four == 4'b0011);

endmodule
