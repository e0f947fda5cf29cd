// Receive decoder: aligned PHY words in, lane words toward the elastic buffer out.
// 8b/10b words go through symbol decode and SKP set repacking, 128b/130b words
// through block parse, payload packing, descrambling and the marker-phase cut. Both
// paths deliver at most one word a cycle and flag each removed SKP ordered set. The
// last stage writes one SKP word for it in the first cycle without a word, or tags
// the next data word with skp_point when a data word takes that slot first.
module rx_dec (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   mode,
  input  logic                   enable,
  input  logic [39:0]            align_word,
  input  logic                   align_valid,
  input  logic                   align_locked,
  output pgen_pkg::lane_word_t   lane_word,
  output logic                   locked,
  output logic                   code_error,
  output logic                   slip
);

  import pgen_pkg::*;

  localparam logic [39:0] MARKER_WORD = {4'd0, 4'b0001, 24'd0, K28_3};

  logic        run_8b10b;
  logic        run_128b130b;

  logic [31:0] sym_data;
  logic [3:0]  sym_k;
  logic [3:0]  sym_err;
  logic [3:0]  sym_com;
  logic [3:0]  sym_skp;
  logic        sym_valid;
  logic        sym_code_error;

  logic [39:0] pack_data;
  logic        pack_err;
  logic        pack_valid;
  logic        pack_skp;

  logic [39:0] block_word;
  logic        block_valid;
  logic        block_header;
  logic [4:0]  block_position;
  logic        block_keep_low;
  logic        block_keep_high;
  logic        block_err_low;
  logic        block_err_high;
  logic        block_skp;
  logic        block_marker;
  logic        block_locked;
  logic        block_code_error;

  logic [39:0] payload_data;
  logic        payload_valid;
  logic        payload_err;
  logic        payload_marker;
  logic [4:0]  payload_phase;
  logic        payload_skp;

  logic [39:0] clear_data;
  logic        clear_valid;
  logic        clear_err;
  logic        clear_marker;
  logic [4:0]  clear_phase;
  logic        clear_skp;

  logic [39:0] cut_data;
  logic        cut_valid;
  logic        cut_err;
  logic        cut_marker;
  logic        cut_skp;

  logic [39:0] item_data;
  logic        item_valid;
  logic        item_err;
  logic        item_marker;
  logic        item_skp;
  logic        skp_pending;

  assign run_8b10b = enable && !mode;
  assign run_128b130b = enable && mode;

  // 8b/10b path
  rx_sym u_sym (
    .clk        (clk),
    .rst_n      (rst_n),
    .active     (run_8b10b),
    .word       (align_word),
    .word_valid (align_valid),
    .sym_data   (sym_data),
    .sym_k      (sym_k),
    .sym_err    (sym_err),
    .sym_com    (sym_com),
    .sym_skp    (sym_skp),
    .sym_valid  (sym_valid),
    .code_error (sym_code_error)
  );

  rx_repack u_repack (
    .clk        (clk),
    .rst_n      (rst_n),
    .active     (run_8b10b),
    .sym_data   (sym_data),
    .sym_k      (sym_k),
    .sym_err    (sym_err),
    .sym_com    (sym_com),
    .sym_skp    (sym_skp),
    .sym_valid  (sym_valid),
    .pack_data  (pack_data),
    .pack_err   (pack_err),
    .pack_valid (pack_valid),
    .pack_skp   (pack_skp)
  );

  // 128b/130b path
  rx_block u_block (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .active          (run_128b130b),
    .word            (align_word),
    .word_valid      (align_valid),
    .block_word      (block_word),
    .block_valid     (block_valid),
    .block_header    (block_header),
    .block_position  (block_position),
    .block_keep_low  (block_keep_low),
    .block_keep_high (block_keep_high),
    .block_err_low   (block_err_low),
    .block_err_high  (block_err_high),
    .block_skp       (block_skp),
    .block_marker    (block_marker),
    .slip            (slip),
    .locked          (block_locked),
    .code_error      (block_code_error)
  );

  rx_payload u_payload (
    .clk             (clk),
    .rst_n           (rst_n),
    .active          (run_128b130b),
    .block_word      (block_word),
    .block_valid     (block_valid),
    .block_header    (block_header),
    .block_position  (block_position),
    .block_keep_low  (block_keep_low),
    .block_keep_high (block_keep_high),
    .block_err_low   (block_err_low),
    .block_err_high  (block_err_high),
    .block_skp       (block_skp),
    .block_marker    (block_marker),
    .payload_data    (payload_data),
    .payload_valid   (payload_valid),
    .payload_err     (payload_err),
    .payload_marker  (payload_marker),
    .payload_phase   (payload_phase),
    .payload_skp     (payload_skp)
  );

  rx_descrambler u_descrambler (
    .clk            (clk),
    .rst_n          (rst_n),
    .active         (run_128b130b),
    .payload_data   (payload_data),
    .payload_valid  (payload_valid),
    .payload_err    (payload_err),
    .payload_marker (payload_marker),
    .payload_phase  (payload_phase),
    .payload_skp    (payload_skp),
    .clear_data     (clear_data),
    .clear_valid    (clear_valid),
    .clear_err      (clear_err),
    .clear_marker   (clear_marker),
    .clear_phase    (clear_phase),
    .clear_skp      (clear_skp)
  );

  rx_cut u_cut (
    .clk          (clk),
    .rst_n        (rst_n),
    .active       (run_128b130b),
    .clear_data   (clear_data),
    .clear_valid  (clear_valid),
    .clear_err    (clear_err),
    .clear_marker (clear_marker),
    .clear_phase  (clear_phase),
    .clear_skp    (clear_skp),
    .cut_data     (cut_data),
    .cut_valid    (cut_valid),
    .cut_err      (cut_err),
    .cut_marker   (cut_marker),
    .cut_skp      (cut_skp)
  );

  // Path select
  always_comb begin
    if (mode) begin
      item_data = cut_data;
      item_valid = cut_valid;
      item_err = cut_err;
      item_marker = cut_marker;
      item_skp = cut_skp;
    end else begin
      item_data = pack_data;
      item_valid = pack_valid;
      item_err = pack_err;
      item_marker = !pack_err && (pack_data == MARKER_WORD);
      item_skp = pack_skp;
    end
  end

  // Lane word write
  // A SKP set flagged in the cycle of a word always follows that word, so the word
  // itself never carries skp_point for it.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      lane_word <= '0;
      skp_pending <= 1'b0;
    end else if (item_valid) begin
      lane_word.data <= item_data;
      lane_word.valid <= 1'b1;
      lane_word.skp <= 1'b0;
      lane_word.skp_point <= skp_pending && !item_marker;
      lane_word.marker <= item_marker;
      lane_word.code_err <= item_err;
      skp_pending <= item_skp || (skp_pending && item_marker);
    end else if (skp_pending || item_skp) begin
      lane_word.data <= '0;
      lane_word.valid <= 1'b1;
      lane_word.skp <= 1'b1;
      lane_word.skp_point <= 1'b0;
      lane_word.marker <= 1'b0;
      lane_word.code_err <= 1'b0;
      skp_pending <= 1'b0;
    end else begin
      lane_word <= '0;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      locked <= 1'b0;
      code_error <= 1'b0;
    end else begin
      locked <= mode ? block_locked : align_locked;
      code_error <= mode ? block_code_error : sym_code_error;
    end
  end

endmodule
