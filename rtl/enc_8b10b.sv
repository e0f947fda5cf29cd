// One 8b/10b symbol, coded for both starting disparities
// The code for each starting running disparity is formed in parallel, together with the
// flag that says whether the symbol changes the disparity, so that the caller can chain
// four symbols by selecting codes in the next stage. Code bit a leaves first and sits at
// index 0. A control flag on a byte that is not one of the twelve control codes is coded
// as data.
module enc_8b10b (
  input  logic [7:0] data,
  input  logic       control,
  output logic [9:0] code_neg,
  output logic [9:0] code_pos,
  output logic       flip
);

  logic [4:0] x;
  logic [2:0] y;
  logic       k28;
  logic       kx7;
  logic [5:0] six_neg;
  logic       six_unbalanced;
  logic [5:0] six_pos;
  logic       alt_neg;
  logic       alt_pos;
  logic       four_unbalanced;
  logic       rd4_neg;
  logic       rd4_pos;
  logic [3:0] four_neg;
  logic [3:0] four_pos;

  assign x = data[4:0];
  assign y = data[7:5];

  // Valid control codes
  assign k28 = control && (x == 5'd28);
  assign kx7 = control && (y == 3'd7) && ((x == 5'd23) || (x == 5'd27) || (x == 5'd29) || (x == 5'd30));

  // 5b/6b, written abcdei with a at the left, for running disparity -1
  always_comb begin
    six_unbalanced = 1'b0;
    if (k28) begin
      six_neg = 6'b001111;
      six_unbalanced = 1'b1;
    end else begin
      case (x)
        5'd0:  six_neg = 6'b100111;
        5'd1:  six_neg = 6'b011101;
        5'd2:  six_neg = 6'b101101;
        5'd3:  six_neg = 6'b110001;
        5'd4:  six_neg = 6'b110101;
        5'd5:  six_neg = 6'b101001;
        5'd6:  six_neg = 6'b011001;
        5'd7:  six_neg = 6'b111000;
        5'd8:  six_neg = 6'b111001;
        5'd9:  six_neg = 6'b100101;
        5'd10: six_neg = 6'b010101;
        5'd11: six_neg = 6'b110100;
        5'd12: six_neg = 6'b001101;
        5'd13: six_neg = 6'b101100;
        5'd14: six_neg = 6'b011100;
        5'd15: six_neg = 6'b010111;
        5'd16: six_neg = 6'b011011;
        5'd17: six_neg = 6'b100011;
        5'd18: six_neg = 6'b010011;
        5'd19: six_neg = 6'b110010;
        5'd20: six_neg = 6'b001011;
        5'd21: six_neg = 6'b101010;
        5'd22: six_neg = 6'b011010;
        5'd23: six_neg = 6'b111010;
        5'd24: six_neg = 6'b110011;
        5'd25: six_neg = 6'b100110;
        5'd26: six_neg = 6'b010110;
        5'd27: six_neg = 6'b110110;
        5'd28: six_neg = 6'b001110;
        5'd29: six_neg = 6'b101110;
        5'd30: six_neg = 6'b011110;
        default: six_neg = 6'b101011;
      endcase
      case (x)
        5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
        5'd24, 5'd27, 5'd29, 5'd30, 5'd31: six_unbalanced = 1'b1;
        default: six_unbalanced = 1'b0;
      endcase
    end
  end

  // D.07 is balanced but still has two forms
  assign six_pos = (six_unbalanced || (!k28 && (x == 5'd7))) ? ~six_neg : six_neg;

  // Disparity seen by the 3b/4b block
  assign rd4_neg = six_unbalanced;
  assign rd4_pos = !six_unbalanced;

  // Alternate x.7 keeps runs of five equal bits away from the sub-block edge
  assign alt_neg = kx7 || k28 || (!rd4_neg && ((x == 5'd17) || (x == 5'd18) || (x == 5'd20)))
                   || (rd4_neg && ((x == 5'd11) || (x == 5'd13) || (x == 5'd14)));
  assign alt_pos = kx7 || k28 || (!rd4_pos && ((x == 5'd17) || (x == 5'd18) || (x == 5'd20)))
                   || (rd4_pos && ((x == 5'd11) || (x == 5'd13) || (x == 5'd14)));

  assign four_unbalanced = (y == 3'd0) || (y == 3'd4) || (y == 3'd7);

  // 3b/4b, written fghj with f at the left
  function automatic logic [3:0] four_code(input logic [2:0] sub, input logic rd_pos, input logic alt,
                                           input logic control28);
    logic [3:0] code;
    case (sub)
      3'd0: code = rd_pos ? 4'b0100 : 4'b1011;
      3'd1: code = 4'b1001;
      3'd2: code = 4'b0101;
      3'd3: code = rd_pos ? 4'b0011 : 4'b1100;
      3'd4: code = rd_pos ? 4'b0010 : 4'b1101;
      3'd5: code = 4'b1010;
      3'd6: code = 4'b0110;
      default: code = alt ? (rd_pos ? 4'b1000 : 4'b0111) : (rd_pos ? 4'b0001 : 4'b1110);
    endcase
    // K28 inverts the balanced codes after a negative sub-block disparity
    if (control28 && !rd_pos && ((sub == 3'd1) || (sub == 3'd2) || (sub == 3'd5) || (sub == 3'd6))) begin
      code = ~code;
    end
    return code;
  endfunction

  assign four_neg = four_code(y, rd4_neg, alt_neg, k28);
  assign four_pos = four_code(y, rd4_pos, alt_pos, k28);

  // Bit a at index 0
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      code_neg[i] = six_neg[5-i];
      code_pos[i] = six_pos[5-i];
    end
    for (int i = 0; i < 4; i++) begin
      code_neg[6+i] = four_neg[3-i];
      code_pos[6+i] = four_pos[3-i];
    end
  end

  assign flip = six_unbalanced ^ four_unbalanced;

endmodule
