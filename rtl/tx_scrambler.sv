// Self-synchronizing scrambler 1 + x^39 + x^58, 40 payload bits a word
// Only bit 39 of a word depends on a bit of the same word (bit 0), so the whole word is a
// few XOR levels deep. The history holds the last 98 scrambled bits, newest at index 0.
// A rewind takes back the newest bits that were scrambled but will never be sent (payload
// cut off by a marker block), so that the history again matches the bits on the line and
// the far end's descrambler stays in step. It is applied one cycle late, in the marker
// block where no payload is scrambled, to keep the shifter out of the advance path.
module tx_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [39:0] data_in,
  input  logic        rewind,
  input  logic [5:0]  rewind_bits,
  output logic [39:0] data_out
);

  localparam int HISTORY = 98;

  logic [HISTORY-1:0] history_q;
  logic [HISTORY-1:0] history_next;
  logic [39:0]        newest_first;
  logic               rewind_q;
  logic [5:0]         rewind_bits_q;

  // Scramble
  always_comb begin
    for (int j = 0; j < 39; j++) begin
      data_out[j] = data_in[j] ^ history_q[38-j] ^ history_q[57-j];
    end
    data_out[39] = data_in[39] ^ data_out[0] ^ history_q[18];
  end

  always_comb begin
    for (int j = 0; j < 40; j++) begin
      newest_first[j] = data_out[39-j];
    end
  end

  always_comb begin
    if (rewind_q) begin
      history_next = history_q >> rewind_bits_q;
    end else if (advance) begin
      history_next = {history_q[HISTORY-41:0], newest_first};
    end else begin
      history_next = history_q;
    end
  end

  // Seeded all ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_q <= '1;
      rewind_q <= 1'b0;
    end else begin
      history_q <= history_next;
      rewind_q <= rewind;
    end
  end

  always_ff @(posedge clk) begin
    rewind_bits_q <= rewind_bits;
  end

endmodule
