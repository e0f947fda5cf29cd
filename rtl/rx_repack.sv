// 8b/10b SKP set removal and repacking of the remaining symbols into lane words.
// A set is a COM followed by any number of K28.0. The first stage finds the set
// bounds in the word and gathers the data before its first COM and the data after
// its last set symbol. The second stage packs four symbols a lane word and restarts
// the word at the first symbol after each set, dropping any partial word in front of
// it. Words before the first set after lock are not written, since framing is unknown.
module rx_repack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic [31:0] sym_data,
  input  logic [3:0]  sym_k,
  input  logic [3:0]  sym_err,
  input  logic [3:0]  sym_com,
  input  logic [3:0]  sym_skp,
  input  logic        sym_valid,
  output logic [39:0] pack_data,
  output logic        pack_err,
  output logic        pack_valid,
  output logic        pack_skp
);

  // Symbol entries are {err, k, byte}
  logic [3:0][9:0] entry;
  logic [2:0]      leading_skp;
  logic [2:0]      last_com;
  logic [2:0]      set_end;
  logic            set_carry;
  logic            set_last;
  logic            has_com;
  logic [2:0]      first_com;
  logic [2:0]      lead;
  logic [2:0]      after_set;
  logic [3:0][9:0] head;
  logic [2:0]      head_count;
  logic [2:0][9:0] tail;
  logic [1:0]      tail_count;

  logic [3:0][9:0] a_head;
  logic [2:0]      a_head_count;
  logic [2:0][9:0] a_tail;
  logic [1:0]      a_tail_count;
  logic            a_has_com;
  logic            a_valid;

  logic [2:0][9:0] held;
  logic [1:0]      held_count;
  logic            framed;
  logic [2:0]      total;
  logic            complete;
  logic [3:0][9:0] word;
  logic [2:0][9:0] held_next;
  logic [1:0]      held_count_next;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign entry[i] = {sym_err[i], sym_k[i], sym_data[8*i +: 8]};
  end

  // Set bounds
  // Set symbols ahead of the first COM can only be K28.0 continuing the set of
  // the previous word, so they are the leading K28.0 run when a set is open.
  always_comb begin
    leading_skp = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (sym_skp[i] && (3'(i) == leading_skp)) begin
        leading_skp = leading_skp + 3'd1;
      end
    end

    has_com = 1'b0;
    first_com = 3'd4;
    last_com = 3'd0;
    for (int i = 3; i >= 0; i--) begin
      if (sym_com[i]) begin
        has_com = 1'b1;
        first_com = 3'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (sym_com[i]) begin
        last_com = 3'(i);
      end
    end

    set_end = last_com + 3'd1;
    for (int i = 1; i < 4; i++) begin
      if (sym_skp[i] && (3'(i) == set_end)) begin
        set_end = set_end + 3'd1;
      end
    end
  end

  assign lead = set_carry ? leading_skp : 3'd0;
  assign after_set = has_com ? set_end : lead;
  assign set_last = has_com ? (set_end == 3'd4) : (set_carry && (leading_skp == 3'd4));

  always_ff @(posedge clk) begin
    if (!rst_n || !active || !sym_valid) begin
      set_carry <= 1'b0;
    end else begin
      set_carry <= set_last;
    end
  end

  assign head_count = first_com - lead;
  assign tail_count = 2'(3'd4 - after_set);

  // Segment compaction
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      head[j] = '0;
      for (int i = 0; i < 4; i++) begin
        if (3'(i) == lead + 3'(j)) begin
          head[j] = entry[i];
        end
      end
    end
    for (int j = 0; j < 3; j++) begin
      tail[j] = '0;
      for (int i = 1; i < 4; i++) begin
        if (3'(i) == after_set + 3'(j)) begin
          tail[j] = entry[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    a_head <= head;
    a_head_count <= head_count;
    a_tail <= tail;
    a_tail_count <= tail_count;
    a_has_com <= has_com;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= sym_valid;
    end
  end

  // Packer
  assign total = 3'(held_count) + a_head_count;
  assign complete = (total >= 3'd4);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word[j] = '0;
      if (2'(j) < held_count && j < 3) begin
        word[j] = held[j];
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (3'(i) + 3'(held_count) == 3'(j)) begin
            word[j] = a_head[i];
          end
        end
      end
    end

    held_next = '0;
    held_count_next = 2'd0;
    if (a_has_com) begin
      held_next = a_tail;
      held_count_next = a_tail_count;
    end else if (complete) begin
      held_count_next = 2'(total - 3'd4);
      for (int j = 0; j < 3; j++) begin
        for (int i = 0; i < 4; i++) begin
          if (3'(i) + 3'(held_count) == 3'(j + 4)) begin
            held_next[j] = a_head[i];
          end
        end
      end
    end else begin
      held_count_next = 2'(total);
      for (int j = 0; j < 3; j++) begin
        if (2'(j) < held_count) begin
          held_next[j] = held[j];
        end else begin
          for (int i = 0; i < 4; i++) begin
            if (3'(i) + 3'(held_count) == 3'(j)) begin
              held_next[j] = a_head[i];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    held <= held_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active || !a_valid) begin
      held_count <= 2'd0;
      framed <= 1'b0;
    end else begin
      held_count <= held_count_next;
      framed <= framed || a_has_com;
    end
  end

  // Lane word register
  always_ff @(posedge clk) begin
    pack_data <= {4'd0, word[3][8], word[2][8], word[1][8], word[0][8],
                  word[3][7:0], word[2][7:0], word[1][7:0], word[0][7:0]};
    pack_err <= word[0][9] || word[1][9] || word[2][9] || word[3][9];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      pack_valid <= 1'b0;
      pack_skp <= 1'b0;
    end else begin
      pack_valid <= a_valid && framed && complete;
      pack_skp <= a_valid && a_has_com;
    end
  end

endmodule
