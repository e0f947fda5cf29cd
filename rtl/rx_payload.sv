// 128b/130b payload gathering: header and ordered-set bits out, data bits packed
// into continuous 40-bit words. The first stage squeezes the data bits of a word to
// the bottom, the second appends them to the partial word through a rotator. A
// marker block tags the next completed word with the fill at which the marker sat,
// which becomes the cut phase downstream. All sizes count bit pairs.
module rx_payload (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic [39:0] block_word,
  input  logic        block_valid,
  input  logic        block_header,
  input  logic [4:0]  block_position,
  input  logic        block_keep_low,
  input  logic        block_keep_high,
  input  logic        block_err_low,
  input  logic        block_err_high,
  input  logic        block_skp,
  input  logic        block_marker,
  output logic [39:0] payload_data,
  output logic        payload_valid,
  output logic        payload_err,
  output logic        payload_marker,
  output logic [4:0]  payload_phase,
  output logic        payload_skp
);

  logic [39:0] squeezed;
  logic [39:0] shifted;
  logic [39:0] chunk;
  logic [4:0]  chunk_pairs;
  logic        chunk_err;
  logic [19:0] below_header;

  logic [39:0] c_chunk;
  logic [4:0]  c_pairs;
  logic        c_err;
  logic        c_skp;
  logic        c_marker;
  logic        c_valid;

  logic [39:0] partial;
  logic [4:0]  fill;
  logic        partial_err;
  logic        marker_pending;
  logic [4:0]  marker_phase;
  logic [19:0] fill_onehot;
  logic [19:0] below_fill;
  logic [19:0] fill_onehot_next;
  logic [19:0] below_fill_next;
  logic [39:0] rotated;
  logic [5:0]  total;
  logic        complete;
  logic [4:0]  fill_next;
  logic [39:0] word;
  logic [39:0] partial_next;

  // Squeeze
  always_comb begin
    for (int b = 0; b < 20; b++) begin
      below_header[b] = (5'(b) < block_position);
    end

    for (int i = 0; i < 40; i++) begin
      if (i < 38) begin
        squeezed[i] = below_header[i / 2] ? block_word[i] : block_word[i + 2];
      end else begin
        squeezed[i] = 1'b0;
      end
    end

    shifted = '0;
    for (int b = 0; b < 19; b++) begin
      if (block_position == 5'(b)) begin
        shifted = block_word >> (2 * b + 2);
      end
    end

    if (!block_header) begin
      chunk = block_word;
    end else if (block_keep_low) begin
      chunk = squeezed;
    end else begin
      chunk = shifted;
    end

    chunk_pairs = 5'd0;
    if (!block_valid) begin
      chunk_pairs = 5'd0;
    end else if (!block_header) begin
      chunk_pairs = block_keep_low ? 5'd20 : 5'd0;
    end else begin
      if (block_keep_low) begin
        chunk_pairs = chunk_pairs + block_position;
      end
      if (block_keep_high) begin
        chunk_pairs = chunk_pairs + 5'd19 - block_position;
      end
    end

    chunk_err = (block_keep_low && block_err_low && (!block_header || (block_position != 5'd0)))
             || (block_header && block_keep_high && block_err_high);
  end

  always_ff @(posedge clk) begin
    c_chunk <= chunk;
    c_pairs <= chunk_pairs;
    c_err <= chunk_err;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      c_valid <= 1'b0;
      c_skp <= 1'b0;
      c_marker <= 1'b0;
    end else begin
      c_valid <= block_valid;
      c_skp <= block_skp;
      c_marker <= block_marker;
    end
  end

  // Pack
  // The fill is also kept one-hot and as a mask of the pairs below it, so that the
  // rotator and the merge select straight from flops.
  always_comb begin
    rotated = '0;
    for (int b = 0; b < 20; b++) begin
      if (fill_onehot[b]) begin
        rotated = rotated | (c_chunk << (2 * b)) | (c_chunk >> (40 - 2 * b));
      end
    end

    total = 6'(fill) + 6'(c_pairs);
    complete = (total >= 6'd20);
    fill_next = complete ? 5'(total - 6'd20) : 5'(total);

    for (int b = 0; b < 20; b++) begin
      fill_onehot_next[b] = (fill_next == 5'(b));
      below_fill_next[b] = (5'(b) < fill_next);
    end

    for (int i = 0; i < 40; i++) begin
      word[i] = below_fill[i / 2] ? partial[i] : rotated[i];
      partial_next[i] = (below_fill[i / 2] && !complete) ? partial[i] : rotated[i];
    end
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active || !c_valid) begin
      fill <= 5'd0;
      fill_onehot <= 20'd1;
      below_fill <= 20'd0;
      partial_err <= 1'b0;
      marker_pending <= 1'b0;
      marker_phase <= 5'd0;
    end else begin
      fill <= fill_next;
      fill_onehot <= fill_onehot_next;
      below_fill <= below_fill_next;
      if (complete) begin
        partial_err <= c_err && (fill_next != 5'd0);
      end else begin
        partial_err <= partial_err || c_err;
      end
      if (c_marker) begin
        marker_pending <= 1'b1;
        marker_phase <= fill_next;
      end else if (complete) begin
        marker_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    payload_data <= word;
    payload_err <= partial_err || c_err;
    payload_phase <= marker_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      payload_valid <= 1'b0;
      payload_marker <= 1'b0;
      payload_skp <= 1'b0;
    end else begin
      payload_valid <= c_valid && complete;
      payload_marker <= c_valid && complete && marker_pending;
      payload_skp <= c_valid && c_skp;
    end
  end

endmodule
