// Transmit encoder, two stages after the sequencer's expand stage
// In 8b/10b mode the first stage codes the four symbols for both starting disparities, and
// the second walks the running disparity through them and picks the codes. In 128b/130b
// mode the first stage scrambles the payload word and the second lays out the block stream.
// Both paths run every cycle, the mode picks one, and what each cycle carries was decided
// by the sequencer's scheduler.
module tx_enc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode,
  input  logic        live,
  input  logic [39:0] word,
  input  logic        feed,
  input  logic [7:0]  offset,
  input  logic [1:0]  block,
  input  logic [1:0]  next_block,
  input  logic [5:0]  pend_count,
  input  logic [5:0]  take_count,
  input  logic        discard,
  input  logic [5:0]  rewind_bits,
  output logic [39:0] line_word
);

  // Symbol codes
  logic [3:0][9:0] code_neg;
  logic [3:0][9:0] code_pos;
  logic [3:0]      flip;

  for (genvar i = 0; i < 4; i++) begin : g_symbol
    enc_8b10b u_enc (
      .data     (word[8*i +: 8]),
      .control  (word[32+i]),
      .code_neg (code_neg[i]),
      .code_pos (code_pos[i]),
      .flip     (flip[i])
    );
  end

  logic            code_live_q;
  logic [3:0][9:0] code_neg_q;
  logic [3:0][9:0] code_pos_q;
  logic [3:0]      flip_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_live_q <= 1'b0;
    end else begin
      code_live_q <= live;
    end
  end

  always_ff @(posedge clk) begin
    code_neg_q <= code_neg;
    code_pos_q <= code_pos;
    flip_q <= flip;
  end

  // Running disparity, 1 = positive
  logic        disparity_q;
  logic [4:0]  disparity;
  logic [39:0] code_word;

  assign disparity[0] = disparity_q;
  assign disparity[1] = disparity_q ^ flip_q[0];
  assign disparity[2] = disparity_q ^ flip_q[0] ^ flip_q[1];
  assign disparity[3] = disparity_q ^ flip_q[0] ^ flip_q[1] ^ flip_q[2];
  assign disparity[4] = disparity_q ^ (^flip_q);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      code_word[10*i +: 10] = disparity[i] ? code_pos_q[i] : code_neg_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disparity_q <= 1'b0;
    end else if (code_live_q) begin
      disparity_q <= disparity[4];
    end
  end

  // Payload scrambling
  logic [39:0] scrambled;
  logic [39:0] block_word;

  tx_scrambler u_scrambler (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (live && feed),
    .data_in     (word),
    .rewind      (live && discard),
    .rewind_bits (rewind_bits),
    .data_out    (scrambled)
  );

  tx_gearbox u_gearbox (
    .clk        (clk),
    .rst_n      (rst_n),
    .live       (live),
    .feed       (feed),
    .payload    (scrambled),
    .offset     (offset),
    .block      (block),
    .next_block (next_block),
    .pend_count (pend_count),
    .take_count (take_count),
    .discard    (discard),
    .line_word  (block_word)
  );

  // Line word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_word <= '0;
    end else if (!code_live_q) begin
      line_word <= '0;
    end else if (mode) begin
      line_word <= block_word;
    end else begin
      line_word <= code_word;
    end
  end

endmodule
