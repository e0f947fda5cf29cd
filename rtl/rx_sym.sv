// 8b/10b decode of the four symbols of a receive word.
// The first stage decodes each symbol on its own. The second chains the running
// disparity through the four symbols and on into the next word, and marks COM and
// SKP symbols. After lock the disparity is unknown until the first sub-block of
// non-zero disparity fixes it, so no disparity error is raised before that.
module rx_sym (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic [39:0] word,
  input  logic        word_valid,
  output logic [31:0] sym_data,
  output logic [3:0]  sym_k,
  output logic [3:0]  sym_err,
  output logic [3:0]  sym_com,
  output logic [3:0]  sym_skp,
  output logic        sym_valid,
  output logic        code_error
);

  import pgen_pkg::*;

  logic [3:0][7:0] dec_data;
  logic [3:0] dec_k;
  logic [3:0] dec_invalid;
  logic [3:0] dec_six_pos;
  logic [3:0] dec_six_neg;
  logic [3:0] dec_six_need_pos;
  logic [3:0] dec_six_need_neg;
  logic [3:0] dec_four_pos;
  logic [3:0] dec_four_neg;
  logic [3:0] dec_four_need_pos;
  logic [3:0] dec_four_need_neg;

  logic [3:0][7:0] s1_data;
  logic [3:0] s1_k;
  logic [3:0] s1_invalid;
  logic [3:0] s1_six_pos;
  logic [3:0] s1_six_neg;
  logic [3:0] s1_six_need_pos;
  logic [3:0] s1_six_need_neg;
  logic [3:0] s1_four_pos;
  logic [3:0] s1_four_neg;
  logic [3:0] s1_four_need_pos;
  logic [3:0] s1_four_need_neg;
  logic       s1_valid;

  logic       disparity;
  logic       disparity_known;
  logic       chain_disparity;
  logic       chain_known;
  logic [3:0] chain_err;

  // Symbol decoders
  for (genvar i = 0; i < 4; i++) begin : g_dec
    dec_8b10b u_dec (
      .code          (word[10*i +: 10]),
      .data          (dec_data[i]),
      .k             (dec_k[i]),
      .invalid       (dec_invalid[i]),
      .six_pos       (dec_six_pos[i]),
      .six_neg       (dec_six_neg[i]),
      .six_need_pos  (dec_six_need_pos[i]),
      .six_need_neg  (dec_six_need_neg[i]),
      .four_pos      (dec_four_pos[i]),
      .four_neg      (dec_four_neg[i]),
      .four_need_pos (dec_four_need_pos[i]),
      .four_need_neg (dec_four_need_neg[i])
    );
  end

  always_ff @(posedge clk) begin
    s1_data <= dec_data;
    s1_k <= dec_k;
    s1_invalid <= dec_invalid;
    s1_six_pos <= dec_six_pos;
    s1_six_neg <= dec_six_neg;
    s1_six_need_pos <= dec_six_need_pos;
    s1_six_need_neg <= dec_six_need_neg;
    s1_four_pos <= dec_four_pos;
    s1_four_neg <= dec_four_neg;
    s1_four_need_pos <= dec_four_need_pos;
    s1_four_need_neg <= dec_four_need_neg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= word_valid;
    end
  end

  // Running disparity chain
  always_comb begin
    chain_disparity = disparity;
    chain_known = disparity_known;
    chain_err = '0;
    for (int i = 0; i < 4; i++) begin
      if (chain_known && ((chain_disparity && s1_six_need_neg[i]) || (!chain_disparity && s1_six_need_pos[i]))) begin
        chain_err[i] = 1'b1;
      end
      if (s1_six_pos[i]) begin
        chain_disparity = 1'b1;
      end else if (s1_six_neg[i]) begin
        chain_disparity = 1'b0;
      end
      chain_known = chain_known || s1_six_pos[i] || s1_six_neg[i];

      if (chain_known && ((chain_disparity && s1_four_need_neg[i]) || (!chain_disparity && s1_four_need_pos[i]))) begin
        chain_err[i] = 1'b1;
      end
      if (s1_four_pos[i]) begin
        chain_disparity = 1'b1;
      end else if (s1_four_neg[i]) begin
        chain_disparity = 1'b0;
      end
      chain_known = chain_known || s1_four_pos[i] || s1_four_neg[i];

      if (s1_invalid[i]) begin
        chain_err[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active || !s1_valid) begin
      disparity <= 1'b0;
      disparity_known <= 1'b0;
    end else begin
      disparity <= chain_disparity;
      disparity_known <= chain_known;
    end
  end

  // Symbol register
  // A symbol with a code or disparity error decodes as D0.0 so that it can never
  // pass for COM or SKP.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      sym_data[8*i +: 8] <= chain_err[i] ? 8'h00 : s1_data[i];
      sym_k[i] <= s1_k[i] && !chain_err[i];
      sym_com[i] <= s1_k[i] && !chain_err[i] && (s1_data[i] == K28_5);
      sym_skp[i] <= s1_k[i] && !chain_err[i] && (s1_data[i] == K28_0);
    end
    sym_err <= chain_err;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      sym_valid <= 1'b0;
      code_error <= 1'b0;
    end else begin
      sym_valid <= s1_valid;
      code_error <= s1_valid && (chain_err != 4'd0);
    end
  end

endmodule
