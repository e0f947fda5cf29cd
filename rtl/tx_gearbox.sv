// 128b/130b sync-header gearbox
// Every cycle sends the next 40 bits of the block stream, laid out as the scheduler has
// already worked it out (window offset, block types, pending and taken payload bits). The
// first stage places the new scrambled word behind the pending bits and expands the window
// into masks: payload in place (first run), payload moved up behind a sync header or
// ordered set (second run), and constant bits. The second stage merges them and keeps the
// rest for the next window.
module tx_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        live,
  input  logic        feed,
  input  logic [39:0] payload,
  input  logic [7:0]  offset,
  input  logic [1:0]  block,
  input  logic [1:0]  next_block,
  input  logic [5:0]  pend_count,
  input  logic [5:0]  take_count,
  input  logic        discard,
  output logic [39:0] line_word
);

  localparam logic [1:0] BLOCK_DATA = 2'd0;
  localparam logic [1:0] BLOCK_SKP = 2'd1;
  localparam logic [7:0] SKP_END = 8'hE1;
  localparam logic [7:0] MARKER_BYTE = 8'h1E;
  localparam int STREAM = 79;

  // Sync header: data 0 then 1, ordered set 1 then 0
  function automatic logic header_bit(input logic [1:0] kind, input logic second);
    return (kind == BLOCK_DATA) ? second : !second;
  endfunction

  // Ordered-set payload bit at body offset 0..127
  function automatic logic os_bit(input logic [1:0] kind, input logic [6:0] body);
    logic bit_value;
    if (kind == BLOCK_SKP) begin
      if (body < 7'd96) begin
        bit_value = body[0];
      end else if (body < 7'd104) begin
        bit_value = SKP_END[body[2:0]];
      end else begin
        bit_value = 1'b0;
      end
    end else begin
      bit_value = MARKER_BYTE[body[2:0]];
    end
    return bit_value;
  endfunction

  logic [39:0]       run1_mask;
  logic [39:0]       run2_mask;
  logic [39:0]       constant_bits;
  logic [5:0]        run2_shift;
  logic [STREAM-1:0] placed;

  // Window layout
  always_comb begin
    logic [8:0] position;
    logic [8:0] beyond;
    logic [6:0] body;
    run1_mask = '0;
    run2_mask = '0;
    constant_bits = '0;
    for (int j = 0; j < 40; j++) begin
      body = '0;
      position = {1'b0, offset} + 9'(j);
      beyond = position - 9'd130;
      if (position < 9'd2) begin
        constant_bits[j] = header_bit(block, position[0]);
      end else if (position < 9'd130) begin
        body = 7'(position - 9'd2);
        if (block != BLOCK_DATA) begin
          constant_bits[j] = os_bit(block, body);
        end else if (offset < 8'd2) begin
          run2_mask[j] = 1'b1;
        end else begin
          run1_mask[j] = 1'b1;
        end
      end else if (beyond < 9'd2) begin
        constant_bits[j] = header_bit(next_block, beyond[0]);
      end else begin
        body = 7'(beyond - 9'd2);
        if (next_block != BLOCK_DATA) begin
          constant_bits[j] = os_bit(next_block, body);
        end else begin
          run2_mask[j] = 1'b1;
        end
      end
    end
  end

  // Shift of the second run
  always_comb begin
    if (offset < 8'd2) begin
      run2_shift = 6'd2 - 6'(offset);
    end else if (block == BLOCK_DATA) begin
      run2_shift = 6'd2;
    end else begin
      run2_shift = 6'(8'd132 - offset);
    end
  end

  assign placed = feed ? ({39'd0, payload} << pend_count) : '0;

  // Layout stage
  logic              live_q;
  logic              discard_q;
  logic [5:0]        take_q;
  logic [5:0]        run2_shift_q;
  logic [39:0]       run1_mask_q;
  logic [39:0]       run2_mask_q;
  logic [39:0]       constant_q;
  logic [STREAM-1:0] placed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      live_q <= live;
      discard_q <= live && discard;
    end
  end

  always_ff @(posedge clk) begin
    take_q <= take_count;
    run2_shift_q <= run2_shift;
    run1_mask_q <= run1_mask;
    run2_mask_q <= run2_mask;
    constant_q <= constant_bits;
    placed_q <= placed;
  end

  // Merge stage
  logic [38:0]       pending_q;
  logic [STREAM-1:0] stream;
  logic [39:0]       moved;
  logic [38:0]       remainder;

  assign stream = {40'd0, pending_q} | placed_q;
  assign moved = stream[39:0] << run2_shift_q;

  always_comb begin
    for (int j = 0; j < 39; j++) begin
      remainder[j] = (7'(j) + 7'(take_q) < 7'(STREAM)) ? stream[7'(j) + 7'(take_q)] : 1'b0;
    end
  end

  assign line_word = (run1_mask_q & stream[39:0]) | (run2_mask_q & moved[39:0]) | constant_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (live_q) begin
      pending_q <= discard_q ? '0 : remainder;
    end
  end

endmodule
