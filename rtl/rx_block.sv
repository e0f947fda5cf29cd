// 128b/130b block parse, sync-header lock and bit-slip requests.
// Every block length (130 bits, or 66 to 194 for a SKP block) is even, so a header
// can only start at one of twenty even bit positions of a word. Six words are held so
// that, for each of those positions, the header check, the block type and the start
// of the following header are known before the oldest word is parsed. The parser then
// only walks from header to header, and passes each word on with the positions of its
// header and which of its bits belong to data blocks.
module rx_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic [39:0] word,
  input  logic        word_valid,
  output logic [39:0] block_word,
  output logic        block_valid,
  output logic        block_header,
  output logic [4:0]  block_position,
  output logic        block_keep_low,
  output logic        block_keep_high,
  output logic        block_err_low,
  output logic        block_err_high,
  output logic        block_skp,
  output logic        block_marker,
  output logic        slip,
  output logic        locked,
  output logic        code_error
);

  import pgen_pkg::*;

  // A slip takes this many cycles to reach the parse stage, and the look-ahead
  // window about as long to fill after reset, so header checks wait for either. A slip
  // that wraps the shifter from 39 to 0 also leaves one word empty, which takes the
  // eleventh cycle; with ten the check judged a stale header and skipped the alignment.
  localparam int HOLDOFF = 11;
  localparam int LOCK_GOOD = 16;
  localparam int UNLOCK_BAD = 4;
  localparam int UNLOCK_WINDOW = 64;

  logic [5:0][39:0] window;
  logic [239:0]     stream;

  logic [19:0]      code_ok;
  logic [19:0]      code_data;
  logic [19:0]      code_skp;
  logic [19:0]      code_marker;
  logic [19:0][2:0] code_words;
  logic [19:0][4:0] code_next;

  logic [39:0]      q_word;
  logic             q_valid;
  logic [19:0]      q_ok;
  logic [19:0]      q_data;
  logic [19:0]      q_skp;
  logic [19:0]      q_marker;
  logic [19:0][2:0] q_words;
  logic [19:0][4:0] q_next;

  logic [2:0]       count;
  logic [4:0]       position;
  logic [19:0]      position_onehot;
  logic             current_data;
  logic             current_err;
  logic             header_here;
  logic             header_ok;
  logic             header_data;
  logic             header_skp;
  logic             header_marker;
  logic [2:0]       header_words;
  logic [4:0]       header_next;
  logic             header_check;

  logic [3:0]       good_count;
  logic [3:0]       holdoff;
  logic [UNLOCK_WINDOW-1:0] bad_history;
  logic [1:0]       bad_count;
  logic [2:0]       bad_count_next;

  // Look-ahead window
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      window <= '0;
    end else if (word_valid) begin
      window <= {word, window[5:1]};
    end
  end

  assign stream = window;

  // Per-position block codes
  for (genvar b = 0; b < 20; b++) begin : g_code
    localparam int X = 2 * b;
    logic [4:0] e1;
    logic       skp_block;

    for (genvar n = 1; n <= 5; n++) begin : g_end
      assign e1[n-1] = (stream[X + 2 + 32*n +: 8] == OS_SKP_END);
    end

    assign code_ok[b] = stream[X] ^ stream[X + 1];
    assign code_data[b] = !stream[X] && stream[X + 1];
    assign skp_block = code_ok[b] && !code_data[b] && (stream[X + 2 +: 8] == OS_SKP);
    assign code_skp[b] = skp_block;
    assign code_marker[b] = code_ok[b] && !code_data[b] && (stream[X + 2 +: 8] == OS_MARKER);

    // Next header from the first SKP end byte, 130 bits for every other block
    always_comb begin
      if (skp_block && e1[0]) begin
        code_words[b] = 3'((X + 66) / 40);
        code_next[b] = 5'(((X + 66) % 40) / 2);
      end else if (skp_block && e1[1]) begin
        code_words[b] = 3'((X + 98) / 40);
        code_next[b] = 5'(((X + 98) % 40) / 2);
      end else if (skp_block && e1[2]) begin
        code_words[b] = 3'((X + 130) / 40);
        code_next[b] = 5'(((X + 130) % 40) / 2);
      end else if (skp_block && e1[3]) begin
        code_words[b] = 3'((X + 162) / 40);
        code_next[b] = 5'(((X + 162) % 40) / 2);
      end else if (skp_block && e1[4]) begin
        code_words[b] = 3'((X + 194) / 40);
        code_next[b] = 5'(((X + 194) % 40) / 2);
      end else begin
        code_words[b] = 3'((X + 130) / 40);
        code_next[b] = 5'(((X + 130) % 40) / 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    q_word <= window[0];
    q_ok <= code_ok;
    q_data <= code_data;
    q_skp <= code_skp;
    q_marker <= code_marker;
    q_words <= code_words;
    q_next <= code_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= word_valid;
    end
  end

  // Header walk
  // The header position is also kept one-hot to select the block codes quickly.
  assign header_here = q_valid && (count == 3'd0);

  always_comb begin
    header_ok = 1'b0;
    header_data = 1'b0;
    header_skp = 1'b0;
    header_marker = 1'b0;
    header_words = 3'd0;
    header_next = 5'd0;
    for (int b = 0; b < 20; b++) begin
      if (position_onehot[b]) begin
        header_ok = header_ok | q_ok[b];
        header_data = header_data | q_data[b];
        header_skp = header_skp | q_skp[b];
        header_marker = header_marker | q_marker[b];
        header_words = header_words | q_words[b];
        header_next = header_next | q_next[b];
      end
    end
  end

  assign header_check = header_here && (holdoff == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      count <= 3'd0;
      position <= 5'd0;
      position_onehot <= 20'd1;
      current_data <= 1'b0;
      current_err <= 1'b0;
    end else if (header_here) begin
      count <= header_words - 3'd1;
      position <= header_next;
      for (int b = 0; b < 20; b++) begin
        position_onehot[b] <= (header_next == 5'(b));
      end
      current_data <= header_data || !header_ok;
      current_err <= !header_ok;
    end else if (q_valid) begin
      count <= count - 3'd1;
    end
  end

  // Sync-header lock
  assign bad_count_next = 3'(bad_count) + 3'(!header_ok) - 3'(bad_history[UNLOCK_WINDOW-1]);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      locked <= 1'b0;
      good_count <= 4'd0;
      holdoff <= 4'(HOLDOFF);
      slip <= 1'b0;
      bad_history <= '0;
      bad_count <= 2'd0;
    end else begin
      slip <= 1'b0;
      if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end

      if (!locked) begin
        if (header_check && header_ok) begin
          good_count <= good_count + 4'd1;
          if (good_count == 4'(LOCK_GOOD - 1)) begin
            locked <= 1'b1;
          end
        end else if (header_check) begin
          good_count <= 4'd0;
          slip <= 1'b1;
          holdoff <= 4'(HOLDOFF);
        end
      end else if (header_here) begin
        if (bad_count_next >= 3'(UNLOCK_BAD)) begin
          locked <= 1'b0;
          good_count <= 4'd0;
          bad_history <= '0;
          bad_count <= 2'd0;
        end else begin
          bad_history <= {bad_history[UNLOCK_WINDOW-2:0], !header_ok};
          bad_count <= 2'(bad_count_next);
        end
      end
    end
  end

  // Word and segment register
  always_ff @(posedge clk) begin
    block_word <= q_word;
    block_header <= header_here;
    block_position <= position;
    block_keep_low <= current_data;
    block_keep_high <= header_data || !header_ok;
    block_err_low <= current_err;
    block_err_high <= !header_ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      block_valid <= 1'b0;
      block_skp <= 1'b0;
      block_marker <= 1'b0;
      code_error <= 1'b0;
    end else begin
      block_valid <= q_valid && locked;
      block_skp <= q_valid && locked && header_here && header_skp;
      block_marker <= q_valid && locked && header_here && header_marker;
      code_error <= locked && header_here && !header_ok;
    end
  end

endmodule
