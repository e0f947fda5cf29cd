// Elastic buffer from the receive clock into the core clock
//
// The receive side writes every valid lane word into a flop array and sends its write
// pointer across as a cyclic Gray code. The core side outputs one word a cycle and keeps
// the fill near its target by dropping or repeating SKP words, deciding in the cycle that
// reads the word. Every word carries the lap bit of its write pointer, so an overwritten
// word is seen at the read and no read pointer has to cross back.
module eb
  import pgen_pkg::*;
#(
  parameter int DEPTH = EB_DEPTH
) (
  input  logic                 rx_clk,
  input  logic                 rx_arst_n,
  input  lane_word_t           rx_word,
  input  logic                 scan_en,

  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 mode_130b,
  input  logic [4:0]           level_low,
  input  logic [4:0]           level_target,
  input  logic [4:0]           level_high,
  output logic                 out_valid,
  output logic [WORD_BITS-1:0] out_data,
  output logic                 out_skp,
  output logic                 out_marker,
  output logic                 out_code_err,
  output logic [5:0]           fill,
  output logic                 overflow,
  output logic                 underflow,
  output logic                 restart
);

  localparam int COUNT = 2 * DEPTH;
  localparam int PTR_BITS = $clog2(COUNT);
  localparam int CODE_OFFSET = ((1 << PTR_BITS) - COUNT) / 2;
  localparam int PAUSE_PERIOD = 65;
  localparam int GAP_BITS = 3;

  typedef logic [PTR_BITS-1:0] pointer_t;

  // Stored entry: lap bit, empty write slots in front of the word and the lane word
  // without its valid bit
  typedef struct packed {
    logic                 lap;
    logic [GAP_BITS-1:0]  gap;
    logic [WORD_BITS-1:0] data;
    logic                 skp;
    logic                 skp_point;
    logic                 marker;
    logic                 code_err;
  } entry_t;

  // Cyclic Gray code of length COUNT: the middle COUNT codes of the reflected code of
  // the next power of two, whose first and last codes differ only in the top bit
  function automatic pointer_t gray_encode(input pointer_t count);
    pointer_t shifted;
    shifted = count + pointer_t'(CODE_OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic pointer_t gray_decode(input pointer_t code);
    pointer_t binary;
    binary[PTR_BITS-1] = code[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    return binary - pointer_t'(CODE_OFFSET);
  endfunction

  function automatic pointer_t count_step(input pointer_t count, input logic [1:0] step);
    logic [PTR_BITS:0] sum;
    sum = {1'b0, count} + {{(PTR_BITS-1){1'b0}}, step};
    if (sum >= (PTR_BITS+1)'(COUNT)) begin
      sum = sum - (PTR_BITS+1)'(COUNT);
    end
    return sum[PTR_BITS-1:0];
  endfunction

  function automatic pointer_t count_distance(input pointer_t ahead, input pointer_t behind);
    logic [PTR_BITS:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (difference[PTR_BITS]) begin
      difference = difference + (PTR_BITS+1)'(COUNT);
    end
    return difference[PTR_BITS-1:0];
  endfunction

  // Reset of both halves
  // The core reset enters both reset synchronizers from a local flop, so that the crossing
  // starts at a register and the late core_rst_n pin stays off the read decision. The core
  // half keeps five stages, so that the cleared write pointer has crossed and been decoded
  // before the core half leaves reset, even after a very short reset pulse.
  logic core_rst_copy_n;
  logic reset_source_n;
  logic rx_side_rst_n;
  logic core_side_rst_n;
  logic core_side_was_up;

  always_ff @(posedge clk_core) begin
    core_rst_copy_n <= core_rst_n;
  end

  assign reset_source_n = rx_arst_n & core_rst_copy_n;

  sync_reset #(.STAGES(2)) u_rx_side_reset (
    .clk    (rx_clk),
    .arst_n (reset_source_n),
    .rst_n  (rx_side_rst_n)
  );

  sync_reset #(.STAGES(5)) u_core_side_reset (
    .clk    (clk_core),
    .arst_n (reset_source_n),
    .rst_n  (core_side_rst_n)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_side_was_up <= 1'b0;
      restart <= 1'b0;
    end else begin
      core_side_was_up <= core_side_rst_n;
      restart <= core_side_was_up & ~core_side_rst_n;
    end
  end

  // Write side
  entry_t              array [DEPTH];
  logic [DEPTH-1:0]    wr_select;
  logic                wr_lap;
  logic [GAP_BITS-1:0] wr_gap;
  pointer_t            wr_count;
  pointer_t            wr_count_next;
  pointer_t            wr_gray;

  assign wr_count_next = count_step(wr_count, 2'd1);

  always_ff @(posedge rx_clk) begin
    if (!rx_side_rst_n) begin
      wr_select <= DEPTH'(1);
      wr_lap <= 1'b0;
      wr_gap <= '0;
      wr_count <= '0;
      wr_gray <= gray_encode('0);
    end else if (rx_word.valid) begin
      wr_select <= {wr_select[DEPTH-2:0], wr_select[DEPTH-1]};
      wr_lap <= wr_lap ^ wr_select[DEPTH-1];
      wr_gap <= '0;
      wr_count <= wr_count_next;
      wr_gray <= gray_encode(wr_count_next);
    end else if (wr_gap != '1) begin
      wr_gap <= wr_gap + 1'b1;
    end
  end

  // Each entry is written once in DEPTH valid words, so each has a clock gate of its own
  // that opens for its write; scan shift opens every gate.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    clock_gate u_gate (
      .clk     (rx_clk),
      .en      (rx_word.valid & wr_select[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {wr_lap, wr_gap, rx_word.data, rx_word.skp, rx_word.skp_point, rx_word.marker,
                rx_word.code_err};
    end

    assign array[i] = entry;
  end

  // Write pointer into the core clock
  pointer_t wr_gray_sync;
  pointer_t wr_seen;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_wr_sync
    sync_bit u_sync (
      .clk   (clk_core),
      .rst_n (1'b1),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  always_ff @(posedge clk_core) begin
    wr_seen <= gray_decode(wr_gray_sync);
  end

  // Read pointer, one-hot select and its two successors
  logic [DEPTH-1:0] rd_select;
  logic             rd_lap;
  pointer_t         rd_count [3];
  pointer_t         rd_count_far [2];
  logic [5:0]       level;
  logic             started;
  logic             adding;
  logic [5:0]       adds_left;
  logic [6:0]       pause_count;

  assign rd_count_far[0] = count_step(rd_count[2], 2'd1);
  assign rd_count_far[1] = count_step(rd_count[2], 2'd2);

  // Read muxes into the head registers
  // The array is read into core registers a cycle ahead, so the crossing path ends at
  // these registers and the drop and add decision works from core flops alone. All four
  // candidates are read again every cycle, so a word that was still being written when
  // first read is replaced before its fill count allows its use.
  entry_t array_ahead [4];
  entry_t head;
  logic   after_lap;

  // The word after the head is only output on a drop, where its skp_point tag is moot. Its
  // gap is the one left behind the head word.
  typedef struct packed {
    logic                 lap;
    logic [GAP_BITS-1:0]  gap;
    logic [WORD_BITS-1:0] data;
    logic                 skp;
    logic                 marker;
    logic                 code_err;
  } after_t;

  after_t after_head;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      array_ahead[j] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        array_ahead[j] = array_ahead[j]
                         | (array[(i + j) % DEPTH] & {$bits(entry_t){rd_select[i]}});
      end
    end
  end

  assign after_lap = rd_lap ^ rd_select[DEPTH-1];

  // Level flags from the registered fill
  // The fill seen here misses the three or four words written while the write pointer
  // crosses. We compare the three levels with the seen fill plus one, which keeps the true
  // fill clear of both ends of a 16-word buffer at +300 and -5,300 ppm. Reads still need a
  // word that the seen fill shows, so the offset never makes an unwritten word readable.
  localparam int FILL_LAG = 1;

  logic [5:0] seen_low;
  logic [5:0] seen_target;
  logic [5:0] seen_high;
  logic       has_one;
  logic       has_two;
  logic       below_low;
  logic       below_target;
  logic       above_high;

  always_ff @(posedge clk_core) begin
    seen_low <= (level_low > 5'(FILL_LAG)) ? 6'(level_low - 5'(FILL_LAG)) : 6'd0;
    seen_target <= (level_target > 5'(FILL_LAG)) ? 6'(level_target - 5'(FILL_LAG)) : 6'd0;
    seen_high <= (level_high > 5'(FILL_LAG)) ? 6'(level_high - 5'(FILL_LAG)) : 6'd0;
  end

  assign has_one = level != '0;
  assign has_two = level >= 6'd2;
  assign below_low = level < seen_low;
  assign below_target = level < seen_target;
  assign above_high = level > seen_high;

  // Same-cycle read decision
  // An add run outputs the deficit seen at its first add and then stops, even if the fill
  // is still short. At a SKP word whose next word is there, the run is also held to the
  // write slots left empty between the two plus one for the drift. The fill seen at the head
  // can already hold the gaps of the sets written behind it, and those gaps are made up at
  // their own add points.
  // A SKP word with nothing behind it stays at the head and is output again while the fill
  // is below LOW, since the word that follows can still be crossing. This holds the buffer
  // over the write gaps of a start's SKP and marker blocks, which follow each other directly.
  // A SKP word whose next word is a marker is no add point: an add run there ends on its
  // count with the fill above TARGET, since the words written during the run count as well,
  // and the marker would then reach the head a cycle or two after the fill reached TARGET.
  // A marker waits at the head, with a SKP word output in its place every cycle, until the
  // fill reaches TARGET. The marker then always leaves with TARGET words behind it, so its
  // time through the buffer does not depend on the fill that the SKP and marker gaps in
  // front of it left, and no SKP word follows it to refill them. The deskew FIFO drops the
  // words added in front of the marker.
  logic pause;
  logic read_due;
  logic marker_wait;
  logic marker_next;
  logic skp_add;
  logic skp_hold;
  logic take_add;
  logic take_drop;
  logic take_head;
  logic empty_read;
  logic [5:0] deficit;
  logic [5:0] own_gap;

  assign pause = mode_130b && pause_count == 7'(PAUSE_PERIOD - 1);
  assign read_due = started & ~pause;
  assign empty_read = read_due & ~has_one & ~take_add;
  assign marker_wait = has_one & head.marker & below_target;
  assign marker_next = has_two & after_head.marker;
  assign skp_add = has_one & (head.skp | head.skp_point) & ~marker_next
                   & (adding ? adds_left != '0 : below_low);
  assign skp_hold = has_one & head.skp & ~has_two & below_low;
  assign take_add = read_due & (marker_wait | skp_add | skp_hold);
  assign take_drop = read_due & has_one & ~take_add & head.skp & above_high & has_two;
  assign take_head = read_due & has_one & ~take_add & ~take_drop;

  // Length of an add run after its first add
  assign deficit = (level + 6'd1 < seen_target) ? seen_target - level - 6'd1 : '0;
  assign own_gap = ~has_two ? '1 : 6'(after_head.gap);

  // Output word, a bare SKP word when adding
  logic [WORD_BITS-1:0] source_data;
  logic                 source_skp;
  logic                 source_marker;
  logic                 source_code_err;

  assign source_data = take_drop ? after_head.data : head.data;
  assign source_skp = take_drop ? after_head.skp : head.skp;
  assign source_marker = take_drop ? after_head.marker : head.marker;
  assign source_code_err = take_drop ? after_head.code_err : head.code_err;

  logic [1:0] advance;

  assign advance = {take_drop, take_head};

  always_ff @(posedge clk_core) begin
    head <= array_ahead[advance];
    after_head <= {array_ahead[advance + 2'd1].lap, array_ahead[advance + 2'd1].gap,
                   array_ahead[advance + 2'd1].data,
                   array_ahead[advance + 2'd1].skp, array_ahead[advance + 2'd1].marker,
                   array_ahead[advance + 2'd1].code_err};
  end

  // Read state
  always_ff @(posedge clk_core) begin
    if (!core_side_rst_n) begin
      rd_select <= DEPTH'(1);
      rd_lap <= 1'b0;
      rd_count[0] <= '0;
      rd_count[1] <= count_step('0, 2'd1);
      rd_count[2] <= count_step('0, 2'd2);
      level <= '0;
      started <= 1'b0;
      adding <= 1'b0;
      adds_left <= '0;
      pause_count <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_skp <= 1'b0;
      out_marker <= 1'b0;
      out_code_err <= 1'b0;
      overflow <= 1'b0;
      underflow <= 1'b0;
    end else begin
      if (take_drop) begin
        rd_select <= {rd_select[DEPTH-3:0], rd_select[DEPTH-1:DEPTH-2]};
        rd_lap <= rd_lap ^ (|rd_select[DEPTH-1:DEPTH-2]);
        rd_count[0] <= rd_count[2];
        rd_count[1] <= rd_count_far[0];
        rd_count[2] <= rd_count_far[1];
        level <= 6'(count_distance(wr_seen, rd_count[2]));
      end else if (take_head) begin
        rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
        rd_lap <= rd_lap ^ rd_select[DEPTH-1];
        rd_count[0] <= rd_count[1];
        rd_count[1] <= rd_count[2];
        rd_count[2] <= rd_count_far[0];
        level <= 6'(count_distance(wr_seen, rd_count[1]));
      end else begin
        level <= 6'(count_distance(wr_seen, rd_count[0]));
      end

      if (!started) begin
        started <= ~below_target;
      end else if (empty_read) begin
        started <= 1'b0;
      end

      adding <= (read_due & skp_add) | (adding & pause);

      if (read_due & skp_add) begin
        if (adding) begin
          adds_left <= adds_left - 6'd1;
        end else begin
          adds_left <= (own_gap < deficit) ? own_gap : deficit;
        end
      end

      if (!mode_130b || pause) begin
        pause_count <= '0;
      end else begin
        pause_count <= pause_count + 7'd1;
      end

      out_valid <= take_add | take_drop | take_head;
      out_data <= (take_drop | take_head) ? source_data : '0;
      out_skp <= take_add | ((take_drop | take_head) & source_skp);
      out_marker <= (take_drop | take_head) & source_marker;
      out_code_err <= (take_drop | take_head) & source_code_err;
      overflow <= (take_head & (head.lap != rd_lap))
                  | (take_drop & ((head.lap != rd_lap) | (after_head.lap != after_lap)));
      underflow <= empty_read;
    end
  end

  assign fill = level;

endmodule
