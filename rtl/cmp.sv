// Comparator with expect queue, PRBS31 checker, error counters and fail FIFO
//
// In vector mode every received data word is compared with the head of a 20-word queue
// of expected words and masks, filled by the sequencer. In PRBS mode the first 31
// received bits seed a PRBS31 generator, which then predicts every later bit. The masked
// differences are counted over a pipeline (popcount in three stages, then the 48-bit
// counters in three parts with registered carries), and each failing word leaves a record
// in a 4-deep fail FIFO.
module cmp
  import pgen_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic [2:0]           lane_id,
  input  logic                 mode_130b,
  input  logic                 cmp_prbs,

  input  logic                 seq_start,
  input  logic                 compare_start,

  input  logic                 expect_valid,
  input  logic [WORD_BITS-1:0] expect_data,
  input  logic [WORD_BITS-1:0] expect_mask,
  input  logic                 expect_restart,

  input  logic                 word_valid,
  input  logic [WORD_BITS-1:0] word_data,

  input  logic                 cnt_snap,
  input  logic                 cnt_clear,
  input  logic [5:0]           cnt_load,
  input  logic [31:0]          cnt_load_data,
  output logic [47:0]          snap_bits,
  output logic [47:0]          snap_bit_errors,
  output logic [47:0]          snap_word_errors,
  output logic                 snap_overflow,
  output logic [31:0]          fail_lost,

  output logic                 fail_rec_valid,
  input  logic                 fail_rec_ready,
  output logic [FAIL_BITS-1:0] fail_rec_data,

  output logic                 expect_overrun,
  output logic                 expect_underrun,
  output logic                 counter_overflow
);

  localparam int QUEUE_SLOTS = EXPECT_DEPTH;
  localparam int QUEUE_BITS = $clog2(QUEUE_SLOTS);
  localparam int FAIL_SLOTS = 4;
  localparam int PRBS_ORDER = 31;
  localparam int INDEX_BITS = 21;
  localparam int GROUPS = 8;

  // Expect queue
  logic [WORD_BITS-1:0] queue_data [QUEUE_SLOTS];
  logic [WORD_BITS-1:0] queue_mask [QUEUE_SLOTS];
  logic [QUEUE_BITS-1:0] queue_wr;
  logic [QUEUE_BITS-1:0] queue_rd;
  logic [QUEUE_BITS:0]   queue_count;
  logic                 collecting;
  logic                 queue_push;
  logic                 queue_pop;
  logic                 queue_full_hit;
  assign queue_pop = word_valid & ~cmp_prbs & (queue_count != '0);
  assign queue_full_hit = expect_valid & collecting & ~cmp_prbs
                          & (queue_count == (QUEUE_BITS+1)'(QUEUE_SLOTS)) & ~queue_pop;
  assign queue_push = expect_valid & collecting & ~cmp_prbs & ~queue_full_hit;

  // An entry is written once in 20 pushes, so each has a clock gate that opens for its
  // write; scan shift opens every gate.
  for (genvar i = 0; i < QUEUE_SLOTS; i++) begin : g_queue
    logic                 entry_clk;
    logic [WORD_BITS-1:0] data;
    logic [WORD_BITS-1:0] mask;

    clock_gate u_gate (
      .clk     (clk_core),
      .en      (queue_push & (queue_wr == QUEUE_BITS'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= expect_data;
      mask <= expect_mask;
    end

    assign queue_data[i] = data;
    assign queue_mask[i] = mask;
  end

  // A start empties the queue and stops it taking words. It takes them again from the
  // restart mark in the expected stream, which follows the last expected word of the
  // vectors read before the start.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      collecting <= 1'b0;
    end else if (seq_start || expect_restart) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      collecting <= expect_restart;
    end else begin
      if (queue_push) begin
        queue_wr <= (queue_wr == QUEUE_BITS'(QUEUE_SLOTS - 1)) ? '0 : queue_wr + 1'b1;
      end
      if (queue_pop) begin
        queue_rd <= (queue_rd == QUEUE_BITS'(QUEUE_SLOTS - 1)) ? '0 : queue_rd + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  // PRBS31 prediction, oldest history bit first
  logic [PRBS_ORDER-1:0] history;
  logic                  seeded;
  logic                  seeding;
  logic [WORD_BITS-1:0]  prbs_expect;
  logic [PRBS_ORDER-1:0] history_next;

  assign seeding = ~seeded | compare_start;

  always_comb begin
    logic [PRBS_ORDER+WORD_BITS-1:0] sequence_bits;
    sequence_bits = '0;
    sequence_bits[PRBS_ORDER-1:0] = history;
    for (int n = 0; n < WORD_BITS; n++) begin
      if (seeding && n < PRBS_ORDER) begin
        sequence_bits[PRBS_ORDER+n] = word_data[n];
      end else begin
        sequence_bits[PRBS_ORDER+n] = sequence_bits[n+3] ^ sequence_bits[n];
      end
    end
    prbs_expect = sequence_bits[PRBS_ORDER+WORD_BITS-1:PRBS_ORDER];
    if (mode_130b) begin
      history_next = sequence_bits[PRBS_ORDER+WORD_BITS-1:WORD_BITS];
    end else begin
      history_next = sequence_bits[PRBS_ORDER+31:32];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || seq_start) begin
      seeded <= 1'b0;
    end else if (compare_start) begin
      seeded <= word_valid & cmp_prbs;
    end else if (word_valid && cmp_prbs) begin
      seeded <= 1'b1;
    end
  end

  // The history moves only with PRBS words, so it has a clock gate; scan shift opens it
  logic history_clk;

  clock_gate u_history_gate (
    .clk     (clk_core),
    .en      (word_valid & cmp_prbs),
    .test_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= history_next;
  end

  // Compare stage
  logic [WORD_BITS-1:0]  expected;
  logic [WORD_BITS-1:0]  ignored;
  logic                  compared_next;
  logic [WORD_BITS-1:0]  diff;
  logic [WORD_BITS-1:0]  care;
  logic                  compared;
  logic [INDEX_BITS-1:0] word_index;
  logic [INDEX_BITS-1:0] diff_index;

  always_comb begin
    if (cmp_prbs) begin
      expected = prbs_expect;
      ignored = mode_130b ? '0 : {8'hFF, 32'h0};
      if (seeding) begin
        ignored[PRBS_ORDER-1:0] = '1;
      end
    end else begin
      expected = queue_data[queue_rd];
      ignored = queue_mask[queue_rd];
    end
  end

  assign compared_next = word_valid & (cmp_prbs | (queue_count != '0));

  always_ff @(posedge clk_core) begin
    diff <= (word_data ^ expected) & ~ignored;
    care <= ~ignored;
    diff_index <= compare_start ? '0 : word_index;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      compared <= 1'b0;
      expect_underrun <= 1'b0;
      expect_overrun <= 1'b0;
      word_index <= '0;
    end else begin
      compared <= compared_next;
      expect_underrun <= word_valid & ~cmp_prbs & (queue_count == '0);
      expect_overrun <= queue_full_hit;
      if (compare_start) begin
        word_index <= INDEX_BITS'(compared_next);
      end else if (compared_next) begin
        word_index <= word_index + INDEX_BITS'(1);
      end
    end
  end

  // Popcount pipeline: groups of five, then quads, then the total
  function automatic logic [2:0] count_five(input logic [4:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]);
  endfunction

  logic [2:0] care_group [GROUPS];
  logic [2:0] diff_group [GROUPS];
  logic       group_valid;
  logic       group_word_error;
  logic [4:0] care_quad [2];
  logic [4:0] diff_quad [2];
  logic       quad_valid;
  logic       quad_word_error;
  logic [5:0] add_bits;
  logic [5:0] add_bit_errors;
  logic       add_word_error;
  logic       add_valid;
  logic       word_error;

  assign word_error = |diff;

  always_ff @(posedge clk_core) begin
    for (int g = 0; g < GROUPS; g++) begin
      care_group[g] <= count_five(care[5*g +: 5]);
      diff_group[g] <= count_five(diff[5*g +: 5]);
    end
    for (int q = 0; q < 2; q++) begin
      care_quad[q] <= 5'(care_group[4*q]) + 5'(care_group[4*q+1])
                      + 5'(care_group[4*q+2]) + 5'(care_group[4*q+3]);
      diff_quad[q] <= 5'(diff_group[4*q]) + 5'(diff_group[4*q+1])
                      + 5'(diff_group[4*q+2]) + 5'(diff_group[4*q+3]);
    end
    add_bits <= 6'(care_quad[0]) + 6'(care_quad[1]);
    add_bit_errors <= 6'(diff_quad[0]) + 6'(diff_quad[1]);
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
      group_word_error <= 1'b0;
      quad_valid <= 1'b0;
      quad_word_error <= 1'b0;
      add_valid <= 1'b0;
      add_word_error <= 1'b0;
    end else begin
      group_valid <= compared;
      group_word_error <= compared & word_error;
      quad_valid <= group_valid;
      quad_word_error <= group_word_error;
      add_valid <= quad_valid;
      add_word_error <= quad_word_error;
    end
  end

  // Counters
  // Each counter is kept in three parts (6, 21 and 21 bits) with a registered carry into
  // each upper part. An increment is at most 40, so every carry is at most one, and the
  // overflow check needs only equality flags of the upper parts and their pending carries.
  logic [5:0]  count_low [3];
  logic [20:0] count_mid [3];
  logic [20:0] count_high [3];
  logic        carry_mid [3];
  logic        carry_high [3];
  logic [20:0] mid_settled [3];
  logic [20:0] high_settled [3];
  logic        mid_wraps [3];
  logic [6:0]  low_sum [3];
  logic        would_pass [3];
  logic        stopped;
  logic        saturate;
  logic [5:0]  increment [3];

  assign increment[0] = add_bits;
  assign increment[1] = add_bit_errors;
  assign increment[2] = 6'(add_word_error);

  for (genvar k = 0; k < 3; k++) begin : g_counter
    logic load_low;
    logic load_high;
    logic mid_full;
    logic mid_nearly_full;
    logic high_full;
    logic high_nearly_full;

    assign load_low = cnt_load[2*k];
    assign load_high = cnt_load[2*k+1];
    assign mid_full = &count_mid[k];
    assign mid_nearly_full = count_mid[k] == 21'h1FFFFE;
    assign high_full = &count_high[k];
    assign high_nearly_full = count_high[k] == 21'h1FFFFE;
    assign mid_wraps[k] = carry_mid[k] & mid_full;
    assign mid_settled[k] = count_mid[k] + 21'(carry_mid[k]);
    assign high_settled[k] = count_high[k] + 21'(carry_high[k]);
    assign low_sum[k] = {1'b0, count_low[k]} + {1'b0, increment[k]};
    assign would_pass[k] = low_sum[k][6]
                           & (carry_mid[k] ? mid_nearly_full : mid_full)
                           & (carry_high[k] ? high_nearly_full : high_full);

    // The middle and high parts change only with a carry into them, a preset, a clear or
    // reset, so they have a clock gate that opens in those cycles alone; scan shift opens it.
    logic        upper_clk;
    logic [20:0] mid;
    logic [20:0] high;

    clock_gate u_upper_gate (
      .clk     (clk_core),
      .en      (~core_rst_n | cnt_clear | load_low | load_high | carry_mid[k] | carry_high[k]),
      .test_en (scan_en),
      .gclk    (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      if (!core_rst_n || cnt_clear) begin
        mid <= '0;
        high <= '0;
      end else if (load_low || load_high) begin
        if (load_low) begin
          mid <= cnt_load_data[26:6];
          high[4:0] <= cnt_load_data[31:27];
        end else begin
          mid <= mid_settled[k];
          high[4:0] <= high_settled[k][4:0];
        end
        if (load_high) begin
          high[20:5] <= cnt_load_data[15:0];
        end else begin
          high[20:5] <= high_settled[k][20:5];
        end
      end else begin
        mid <= mid_settled[k];
        high <= high_settled[k];
      end
    end

    assign count_mid[k] = mid;
    assign count_high[k] = high;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n || cnt_clear) begin
        count_low[k] <= '0;
        carry_mid[k] <= 1'b0;
        carry_high[k] <= 1'b0;
      end else if (load_low || load_high) begin
        // A preset drops the carry that may be leaving the middle part in this cycle
        if (load_low) begin
          count_low[k] <= cnt_load_data[5:0];
        end
        carry_mid[k] <= 1'b0;
        carry_high[k] <= 1'b0;
      end else begin
        carry_high[k] <= mid_wraps[k];
        if (add_valid && !stopped && !saturate) begin
          count_low[k] <= low_sum[k][5:0];
          carry_mid[k] <= low_sum[k][6];
        end else begin
          carry_mid[k] <= 1'b0;
        end
      end
    end
  end

  assign saturate = add_valid & ~stopped & (would_pass[0] | would_pass[1] | would_pass[2]);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stopped <= 1'b0;
      counter_overflow <= 1'b0;
    end else begin
      if (cnt_clear) begin
        stopped <= 1'b0;
      end else if (saturate) begin
        stopped <= 1'b1;
      end
      counter_overflow <= saturate & ~cnt_clear;
    end
  end

  // Snapshot
  // A carry that leaves the middle part in the snapshot cycle is added to the high part
  // one cycle later, so a snapshot is complete two cycles after cnt_snap. The snapshot
  // registers change only then and at reset, so they have a clock gate that opens in those
  // cycles alone; scan shift opens it.
  logic [2:0] snap_wrap;
  logic       snap_clk;

  clock_gate u_snap_gate (
    .clk     (clk_core),
    .en      (~core_rst_n | cnt_snap | (|snap_wrap)),
    .test_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (!core_rst_n) begin
      snap_bits <= '0;
      snap_bit_errors <= '0;
      snap_word_errors <= '0;
    end else if (cnt_snap) begin
      snap_bits <= {high_settled[0], mid_settled[0], count_low[0]};
      snap_bit_errors <= {high_settled[1], mid_settled[1], count_low[1]};
      snap_word_errors <= {high_settled[2], mid_settled[2], count_low[2]};
    end else begin
      snap_bits[47:27] <= snap_bits[47:27] + 21'(snap_wrap[0]);
      snap_bit_errors[47:27] <= snap_bit_errors[47:27] + 21'(snap_wrap[1]);
      snap_word_errors[47:27] <= snap_word_errors[47:27] + 21'(snap_wrap[2]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      snap_overflow <= 1'b0;
      snap_wrap <= '0;
    end else if (cnt_snap) begin
      snap_overflow <= stopped;
      snap_wrap <= {mid_wraps[2], mid_wraps[1], mid_wraps[0]};
    end else begin
      snap_wrap <= '0;
    end
  end

  // Fail FIFO: the output register holds the head and three slots wait behind it
  // A record that arrives while four are held is dropped, even if the head leaves in that
  // cycle, so that fail_rec_ready only selects the next head.
  localparam int STORE_SLOTS = FAIL_SLOTS - 1;

  logic [FAIL_BITS-1:0] fail_store [STORE_SLOTS];
  logic [FAIL_BITS-1:0] fail_record;
  logic [1:0]           store_wr;
  logic [1:0]           store_rd;
  logic [1:0]           store_count;
  logic                 fail_new;
  logic                 head_free;
  logic                 from_store;
  logic                 store_full;
  logic                 keep_if_free;
  logic                 keep_if_held;
  logic [1:0]           count_if_free;
  logic [1:0]           count_if_held;
  logic [1:0]           wr_advanced;
  logic [1:0]           rd_advanced;
  logic                 fail_dropped;
  logic [FAIL_BITS-1:0] store_head;

  assign fail_new = compared & word_error;
  assign fail_record = {lane_id, diff_index, diff};
  assign head_free = ~fail_rec_valid | fail_rec_ready;
  assign from_store = store_count != 2'd0;
  assign store_full = store_count == 2'(STORE_SLOTS);

  // Both outcomes of fail_rec_ready come from flops, and the port only selects one
  assign keep_if_free = fail_new & ~store_full & fail_rec_valid & from_store;
  assign keep_if_held = fail_new & ~store_full;
  assign count_if_free = store_count + 2'(keep_if_free) - 2'(from_store);
  assign count_if_held = store_count + 2'(keep_if_held);
  assign wr_advanced = (store_wr == 2'(STORE_SLOTS - 1)) ? 2'd0 : store_wr + 2'd1;
  assign rd_advanced = (store_rd == 2'(STORE_SLOTS - 1)) ? 2'd0 : store_rd + 2'd1;

  always_comb begin
    store_head = fail_store[0];
    for (int i = 1; i < STORE_SLOTS; i++) begin
      if (store_rd == 2'(i)) begin
        store_head = fail_store[i];
      end
    end
  end

  // A slot takes a record only when a word fails, so each slot has a clock gate that opens
  // for its write; scan shift opens every gate.
  for (genvar i = 0; i < STORE_SLOTS; i++) begin : g_store
    logic                 slot_clk;
    logic [FAIL_BITS-1:0] record;

    clock_gate u_gate (
      .clk     (clk_core),
      .en      (fail_new & ~store_full & (store_wr == 2'(i))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      record <= fail_record;
    end

    assign fail_store[i] = record;
  end

  always_ff @(posedge clk_core) begin
    if (head_free) begin
      fail_rec_data <= from_store ? store_head : fail_record;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fail_rec_valid <= 1'b0;
      store_wr <= '0;
      store_rd <= '0;
      store_count <= '0;
      fail_dropped <= 1'b0;
    end else begin
      fail_dropped <= fail_new & store_full;
      if (head_free) begin
        fail_rec_valid <= from_store | fail_new;
      end
      if (head_free) begin
        store_wr <= keep_if_free ? wr_advanced : store_wr;
        store_rd <= from_store ? rd_advanced : store_rd;
        store_count <= count_if_free;
      end else begin
        store_wr <= keep_if_held ? wr_advanced : store_wr;
        store_count <= count_if_held;
      end
    end
  end

  // Lost-record count, gated like the counters
  logic lost_clk;

  clock_gate u_lost_gate (
    .clk     (clk_core),
    .en      (~core_rst_n | cnt_clear | fail_dropped),
    .test_en (scan_en),
    .gclk    (lost_clk)
  );

  always_ff @(posedge lost_clk) begin
    if (!core_rst_n || cnt_clear) begin
      fail_lost <= '0;
    end else if (fail_lost != '1) begin
      fail_lost <= fail_lost + 32'd1;
    end
  end

endmodule
