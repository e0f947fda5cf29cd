// Transmit slot scheduler
// We decide here, one cycle ahead of the fetch unit, what each transmit cycle carries, so
// that every program word reaches the pin a fixed number of cycles after its read. In
// 8b/10b mode one SKP word goes out after every skp_interval other slots. In 128b/130b mode
// we replay the gearbox's bit accounting (window offset in the 130-bit block, block types,
// pending payload bits), and a cycle takes a new payload word only when its window needs
// more payload than is pending. A start sends a SKP ahead of its marker in both modes, and
// the SKP count runs on through starts with the marker counted, so that no stretch between
// two SKPs is longer than skp_interval whenever the starts come.
module tx_sched
  import pgen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode,
  input  logic        start,
  input  logic [11:0] skp_interval,
  output logic        slot_start,
  output logic        slot_feed,
  output slot_t       slot_kind,
  output logic        slot_marker,
  output logic        block_feed,
  output logic [7:0]  block_offset,
  output logic [1:0]  block_type,
  output logic [1:0]  block_next,
  output logic [5:0]  block_pend,
  output logic [5:0]  block_take,
  output logic        block_discard
);

  localparam logic [1:0] BLOCK_DATA = 2'd0;
  localparam logic [1:0] BLOCK_SKP = 2'd1;
  localparam logic [1:0] BLOCK_MARKER = 2'd2;

  // 8b/10b slots
  // A start takes a SKP slot and the marker the slot after it. A second start in the marker
  // slot shares that marker.
  logic [11:0] word_count_q;
  logic [11:0] word_count_next;
  logic        code_marker_q;
  slot_t       code_kind;

  always_comb begin
    if (code_marker_q) begin
      code_kind = SLOT_MARKER;
      word_count_next = word_count_q + 12'd1;
    end else if (start || word_count_q >= skp_interval) begin
      code_kind = SLOT_SKP;
      word_count_next = '0;
    end else begin
      code_kind = SLOT_VECTOR;
      word_count_next = word_count_q + 12'd1;
    end
  end

  // 128b/130b block accounting
  // The block phase runs from reset in both modes, so lanes released from reset together
  // keep equal phases whatever their configuration history. The window offset takes only
  // 13 values, and its decoded forms are registered with it.
  logic [7:0]  offset_q;
  logic [1:0]  type_q;
  logic [11:0] data_blocks_q;
  logic        skp_due_q;
  logic [5:0]  pend_q;
  logic        skp_wait_q;
  logic        marker_wait_q;
  logic        at_end_q;
  logic        at_start_q;
  logic [5:0]  start_take_q;
  logic [5:0]  head_bits_q;
  logic [5:0]  tail_bits_q;

  logic [7:0]  offset_next;
  logic [11:0] data_blocks_next;
  logic [5:0]  head_bits_next;
  logic        skp_request;
  logic [1:0]  new_type;
  logic [5:0]  take;
  logic        feed;
  logic [5:0]  rest;
  logic        discard;
  slot_t       block_kind;

  // A start asks for a SKP block at the next boundary and the marker block at the one after.
  // A start that finds either still waiting shares them.
  assign skp_request = skp_wait_q || start;

  always_comb begin
    if (marker_wait_q) begin
      new_type = BLOCK_MARKER;
    end else if (skp_request || skp_due_q) begin
      new_type = BLOCK_SKP;
    end else begin
      new_type = BLOCK_DATA;
    end
  end

  // Payload bits in the window: head_bits up to the block end, tail_bits of the next block.
  // Both outcomes of the next block's type are worked out before the type is known.
  logic [5:0]  take_base;
  logic [5:0]  take_with_tail;
  logic [6:0]  short_base;
  logic [6:0]  short_with_tail;
  logic        tail_taken;
  logic [6:0]  short;

  always_comb begin
    if (type_q != BLOCK_DATA) begin
      take_base = 6'd0;
    end else if (at_start_q) begin
      take_base = start_take_q;
    end else if (!at_end_q) begin
      take_base = 6'd40;
    end else begin
      take_base = head_bits_q;
    end
  end

  assign take_with_tail = take_base + tail_bits_q;
  assign short_base = {1'b0, pend_q} - {1'b0, take_base};
  assign short_with_tail = {1'b0, pend_q} - {1'b0, take_with_tail};
  assign tail_taken = at_end_q && (new_type == BLOCK_DATA);
  assign take = tail_taken ? take_with_tail : take_base;
  assign short = tail_taken ? short_with_tail : short_base;

  // A negative balance means the window needs a new word
  assign feed = short[6];
  assign rest = feed ? (short[5:0] + 6'd40) : short[5:0];
  assign discard = at_end_q && (new_type == BLOCK_MARKER);

  always_comb begin
    if (type_q == BLOCK_MARKER || (at_end_q && new_type == BLOCK_MARKER)) begin
      block_kind = SLOT_MARKER;
    end else if (type_q == BLOCK_SKP || (at_end_q && new_type == BLOCK_SKP)) begin
      block_kind = SLOT_SKP;
    end else if (feed) begin
      block_kind = SLOT_VECTOR;
    end else begin
      block_kind = SLOT_PAUSE;
    end
  end

  // Next window
  always_comb begin
    offset_next = at_end_q ? (offset_q - 8'd90) : (offset_q + 8'd40);
    head_bits_next = 6'(8'd130 - offset_next);
    if (!at_end_q) begin
      data_blocks_next = data_blocks_q;
    end else if (new_type == BLOCK_SKP) begin
      data_blocks_next = '0;
    end else if (data_blocks_q != '1) begin
      data_blocks_next = data_blocks_q + 12'd1;
    end else begin
      data_blocks_next = data_blocks_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count_q <= '0;
      code_marker_q <= 1'b0;
      offset_q <= '0;
      type_q <= BLOCK_DATA;
      data_blocks_q <= 12'd1;
      skp_due_q <= 1'b0;
      pend_q <= '0;
      skp_wait_q <= 1'b0;
      marker_wait_q <= 1'b0;
      at_end_q <= 1'b0;
      at_start_q <= 1'b1;
      start_take_q <= 6'd38;
      head_bits_q <= '0;
      tail_bits_q <= '0;
    end else begin
      word_count_q <= word_count_next;
      code_marker_q <= start && !code_marker_q;
      pend_q <= discard ? 6'd0 : rest;
      offset_q <= offset_next;
      data_blocks_q <= data_blocks_next;
      skp_due_q <= data_blocks_next >= skp_interval;
      if (at_end_q) begin
        skp_wait_q <= 1'b0;
        marker_wait_q <= !marker_wait_q && skp_request;
      end else begin
        skp_wait_q <= !marker_wait_q && skp_request;
      end
      at_end_q <= offset_next >= 8'd90;
      at_start_q <= offset_next < 8'd2;
      start_take_q <= 6'd38 + 6'(offset_next);
      head_bits_q <= head_bits_next;
      tail_bits_q <= (head_bits_next < 6'd38) ? (6'd38 - head_bits_next) : 6'd0;
      if (at_end_q) begin
        type_q <= new_type;
      end
    end
  end

  // Slot of the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_feed <= 1'b0;
      slot_kind <= SLOT_IDLE;
      slot_marker <= 1'b0;
      block_feed <= 1'b0;
      block_offset <= '0;
      block_type <= BLOCK_DATA;
      block_next <= BLOCK_DATA;
      block_pend <= '0;
      block_take <= '0;
      block_discard <= 1'b0;
    end else begin
      slot_start <= start;
      slot_feed <= mode ? feed : (code_kind == SLOT_VECTOR);
      slot_kind <= mode ? block_kind : code_kind;
      slot_marker <= mode ? discard : code_marker_q;
      block_feed <= feed;
      block_offset <= offset_q;
      block_type <= type_q;
      block_next <= new_type;
      block_pend <= pend_q;
      block_take <= take;
      block_discard <= discard;
    end
  end

endmodule
