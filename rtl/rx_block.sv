// 128b/130b block parse, sync-header lock and bit-slip requests.
// Every block length (130 bits, or 66 to 194 for a SKP block) is even, so a header
// can only start at one of twenty even bit positions of a word. Six words are held so
// that, for each of those positions, the header check, the block type and the start
// of the following header are known before the oldest word is parsed. The parser then
// only walks from header to header, and passes each word on with the positions of its
// header and which of its bits belong to data blocks.
// While unlocked, every even position of a 130-bit frame counts the headers in a row
// that read as a data, SKP or marker header, and a SKP block carries its count on to the
// header behind it. The first count to reach 16 gives the lock, and when none does within
// 64 words, one slip of the aligner changes the bit parity.
module rx_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  // window about as long to fill after reset, so the search waits for either. A slip
  // that wraps the shifter from 39 to 0 also leaves one word empty, which takes the
  // eleventh cycle; with ten the check judged a stale header and skipped the alignment.
  localparam int HOLDOFF = 11;
  localparam int LOCK_GOOD = 16;
  localparam int UNLOCK_BAD = 4;
  localparam int UNLOCK_WINDOW = 64;

  // At the right parity the true position reaches 16 headers within 54 words, even with
  // a 194-bit SKP block among them, so 64 words without a lock mean the wrong parity.
  localparam int SEARCH_WORDS = 64;
  localparam int FRAME_PAIRS = 65;
  localparam logic [3:0] SCORE_TOP = 4'(LOCK_GOOD - 1);

  logic [5:0][39:0] window;
  logic [239:0]     stream;

  logic [19:0]      code_ok;
  logic [19:0]      code_data;
  logic [19:0]      code_skp;
  logic [19:0]      code_marker;
  logic [19:0][2:0] code_words;
  logic [19:0][4:0] code_next;
  logic [19:0]      code_valid;
  logic [19:0]      code_skp_end;
  logic [19:0][19:0] code_slot;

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

  logic [19:0]      header_select;

  logic             score_clk;
  logic             score_held;
  logic             score_clear;
  logic             score_run;
  logic [FRAME_PAIRS-1:0][3:0] score;
  logic [19:0][3:0] score_new;
  logic [19:0][3:0] score_kept;
  logic [19:0]      candidate;
  logic [1:0][19:0] skp_pick;
  logic [1:0][19:0] carry_hit;
  logic [1:0]       carry_top;
  logic [1:0][3:0]  carry_up;
  logic [3:0]       carry_up_both;
  logic [19:0][3:0] own_up;
  logic [19:0][3:0] carried_up;
  logic [19:0][3:0] merged_up;
  logic [1:0]       carry_valid;
  logic [1:0]       carry_due;
  logic [1:0][2:0]  carry_words;
  logic [1:0][19:0] carry_slot;
  logic [1:0][3:0]  carry_score;
  logic [1:0][2:0]  skp_words;
  logic [1:0][19:0] skp_slot;
  logic [1:0][3:0]  skp_own;
  logic [1:0][3:0]  skp_score;
  logic [19:0]      take_onehot;
  logic             take;
  logic [5:0]       search_count;
  logic             search_done;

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
    assign code_valid[b] = code_data[b] || skp_block || code_marker[b];
    assign code_skp_end[b] = skp_block && (e1 != 5'd0);

    // The same for the search, one-hot and for SKP blocks only
    always_comb begin
      code_slot[b] = 20'd0;
      for (int n = 4; n >= 0; n--) begin
        if (e1[n]) begin
          code_slot[b] = 20'd1 << (((X + 66 + 32 * n) % 40) / 2);
        end
      end
    end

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

  // Header scores
  // Frame pair f of word m sits in slot (f - 20 m) mod 65, so the twenty pairs of the
  // oldest window word are always slots 0 to 19 and the array turns by twenty a word.
  // It counts only while searching, and its clock stops once it is cleared behind a lock.
  assign score_clear = !rst_n || !active || locked || (holdoff != 4'd0);
  assign score_run = !score_held && !score_clear && word_valid;

  always_ff @(posedge clk) begin
    score_held <= rst_n && (locked || !active);
  end

  clock_gate u_score_gate (
    .clk     (clk),
    .en      (!score_held && (score_clear || word_valid)),
    .test_en (scan_en),
    .gclk    (score_clk)
  );

  function automatic logic [3:0] count_up(input logic [3:0] count);
    return (count == SCORE_TOP) ? SCORE_TOP : count + 4'd1;
  endfunction

  // A carry is merged after the increment, slot by slot, which keeps it to a short path.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      carry_up[k] = count_up(carry_score[k]);
      carry_top[k] = (carry_score[k] == SCORE_TOP);
      for (int b = 0; b < 20; b++) begin
        carry_hit[k][b] = carry_due[k] && carry_slot[k][b];
      end
    end

    carry_up_both = (carry_up[0] > carry_up[1]) ? carry_up[0] : carry_up[1];

    for (int b = 0; b < 20; b++) begin
      own_up[b] = count_up(score[b]);
      if (carry_hit[0][b] && carry_hit[1][b]) begin
        carried_up[b] = carry_up_both;
      end else if (carry_hit[0][b]) begin
        carried_up[b] = carry_up[0];
      end else begin
        carried_up[b] = carry_up[1];
      end
      if ((carry_hit[0][b] || carry_hit[1][b]) && (carried_up[b] > own_up[b])) begin
        merged_up[b] = carried_up[b];
      end else begin
        merged_up[b] = own_up[b];
      end
      candidate[b] = code_valid[b] && ((score[b] == SCORE_TOP) || (carry_hit[0][b] && carry_top[0])
                                       || (carry_hit[1][b] && carry_top[1]));
      score_new[b] = code_valid[b] ? merged_up[b] : 4'd0;
      score_kept[b] = code_skp_end[b] ? 4'd0 : score_new[b];
    end

    // First and last SKP header of the word
    skp_pick = '0;
    for (int b = 19; b >= 0; b--) begin
      if (code_skp_end[b]) begin
        skp_pick[0] = 20'd1 << b;
      end
    end
    for (int b = 0; b < 20; b++) begin
      if (code_skp_end[b]) begin
        skp_pick[1] = 20'd1 << b;
      end
    end

    // A SKP header that a carry reaches passes the carried count on, for SKP blocks in a
    // row. It is taken without comparing it to the slot's own count, to keep the loop
    // through the carry short.
    for (int k = 0; k < 2; k++) begin
      skp_words[k] = 3'd0;
      skp_slot[k] = 20'd0;
      skp_own[k] = 4'd0;
      for (int b = 0; b < 20; b++) begin
        if (skp_pick[k][b]) begin
          skp_words[k] = skp_words[k] | code_words[b];
          skp_slot[k] = skp_slot[k] | code_slot[b];
          skp_own[k] = skp_own[k] | own_up[b];
        end
      end
      if ((carry_hit[0] & skp_pick[k]) != 20'd0) begin
        skp_score[k] = carry_up[0];
      end else if ((carry_hit[1] & skp_pick[k]) != 20'd0) begin
        skp_score[k] = carry_up[1];
      end else begin
        skp_score[k] = skp_own[k];
      end
    end
  end

  always_ff @(posedge score_clk) begin
    if (score_clear) begin
      score <= '0;
    end else begin
      for (int s = 0; s < FRAME_PAIRS; s++) begin
        if ((s + 20) % FRAME_PAIRS < 20) begin
          score[s] <= score_kept[(s + 20) % FRAME_PAIRS];
        end else begin
          score[s] <= score[(s + 20) % FRAME_PAIRS];
        end
      end
    end
  end

  // SKP carry
  // A received SKP block moves the following headers by its length less 130 bits, so
  // the count read at its header continues at the header that its 0xE1 byte points to.
  // The header's own slot restarts from zero, because 130 bits on it may fall on the
  // block's 0xAA bytes, which read as data headers at every even position. A word can
  // hold a false SKP header besides the true one: random data reads as one about once in
  // 50,000 positions, and 32 bits ahead of a true header once in 1,024, because there it
  // finds the true 0xE1 byte and points to the same header. So the first and the last SKP
  // header of a word are both carried, and where both carries meet the larger count holds.
  for (genvar k = 0; k < 2; k++) begin : g_carry
    always_ff @(posedge clk) begin
      if (score_clear) begin
        carry_valid[k] <= 1'b0;
        carry_due[k] <= 1'b0;
        carry_words[k] <= 3'd0;
        carry_slot[k] <= 20'd0;
        carry_score[k] <= 4'd0;
      end else if (score_run) begin
        if (code_skp_end != 20'd0) begin
          carry_valid[k] <= 1'b1;
          carry_due[k] <= (skp_words[k] == 3'd1);
          carry_words[k] <= skp_words[k];
          carry_slot[k] <= skp_slot[k];
          carry_score[k] <= skp_score[k];
        end else if (carry_valid[k]) begin
          carry_valid[k] <= (carry_words[k] != 3'd1);
          carry_due[k] <= (carry_words[k] == 3'd2);
          carry_words[k] <= carry_words[k] - 3'd1;
        end
      end
    end
  end

  // Search result and parity timeout
  assign search_done = score_run && !take && (search_count == 6'(SEARCH_WORDS - 1));

  always_ff @(posedge clk) begin
    if (score_clear) begin
      take <= 1'b0;
      take_onehot <= 20'd0;
      search_count <= 6'd0;
    end else begin
      take <= score_run && !take && !search_done && (candidate != 20'd0);
      take_onehot <= (score_run && !take && !search_done) ? (candidate & (~candidate + 20'd1)) : 20'd0;
      if (score_run) begin
        search_count <= search_count + 6'd1;
      end
    end
  end

  // Header walk
  // The header position is also kept one-hot to select the block codes quickly. A lock
  // takes its header from the search, one stage behind it on the same word.
  assign header_select = take ? take_onehot : position_onehot;
  assign header_here = q_valid && (take || (count == 3'd0));

  always_comb begin
    header_ok = 1'b0;
    header_data = 1'b0;
    header_skp = 1'b0;
    header_marker = 1'b0;
    header_words = 3'd0;
    header_next = 5'd0;
    for (int b = 0; b < 20; b++) begin
      if (header_select[b]) begin
        header_ok = header_ok | q_ok[b];
        header_data = header_data | q_data[b];
        header_skp = header_skp | q_skp[b];
        header_marker = header_marker | q_marker[b];
        header_words = header_words | q_words[b];
        header_next = header_next | q_next[b];
      end
    end
  end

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
        if (take) begin
          locked <= 1'b1;
        end else if (search_done) begin
          slip <= 1'b1;
          holdoff <= 4'(HOLDOFF);
        end
      end else if (header_here) begin
        if (bad_count_next >= 3'(UNLOCK_BAD)) begin
          locked <= 1'b0;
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
