// 8b/10b loopback far end: returns the transmitted symbols on its own recovered clock
module pgen_top_far_end (
  input  logic        tx_clk,
  input  logic [39:0] tx_data,
  input  logic        rx_clk,
  input  var int      delay_words,
  input  var int      bit_slip,
  output logic [39:0] rx_data,
  output logic        settled,
  output int          starved,
  output int          added,
  output int          dropped
);
  timeunit 1ns;
  timeprecision 1fs;
  import pgen_top_tb_pkg::*;

  // The queue holds this many symbols beyond the requested delay
  localparam int BASE_SYMBOLS = 12;
  localparam int SLACK_SYMBOLS = 4;
  localparam int MAX_SET = 5;
  localparam logic [9:0] FILLER = 10'b0101010101;

  logic [9:0] symbols [$];
  logic [79:0] line = 0;
  int line_bits = -1;
  int set_length = 0;
  int tx_quiet = 0;
  bit started = 0;

  initial begin
    rx_data = '0;
    settled = 1'b0;
    starved = 0;
    added = 0;
    dropped = 0;
  end

  function automatic int target();
    return BASE_SYMBOLS + 4 * delay_words;
  endfunction

  // The far end may add or drop single K28.0 symbols of a SKP set, which
  // keeps the running disparity since K28.0 is balanced.
  function automatic logic [9:0] next_symbol();
    logic [9:0] symbol;
    if (!started) begin
      if (symbols.size() < target()) return FILLER;
      started = 1'b1;
    end
    // A stopped transmitter (core reset, tx disabled) starves the far end
    // legitimately; it primes again when words come back.
    if (symbols.size() == 0) begin
      if (tx_quiet < 3) starved++;
      else started = 1'b0;
      return FILLER;
    end
    symbol = symbols.pop_front();
    if (is_comma(symbol)) begin
      set_length = 0;
    end else if (is_skip(symbol)) begin
      set_length++;
      while (symbols.size() > target() + SLACK_SYMBOLS && symbols.size() > 0 && is_skip(symbols[0])) begin
        void'(symbols.pop_front());
        dropped++;
      end
      if (symbols.size() < target() - SLACK_SYMBOLS && set_length < MAX_SET
          && !(symbols.size() > 0 && is_skip(symbols[0]))) begin
        symbols.push_front(symbol);
        added++;
      end
    end else begin
      set_length = MAX_SET;
    end
    return symbol;
  endfunction

  // Transmit side, sampled mid-cycle
  always @(negedge tx_clk) begin
    tx_quiet = 0;
    for (int i = 0; i < 4; i++) symbols.push_back(tx_data[10 * i +: 10]);
  end

  // Receive side: the bit slip shifts the whole stream by that many bits
  always @(negedge rx_clk) begin
    tx_quiet++;
    if (line_bits < 0) line_bits = bit_slip;
    while (line_bits < 40) begin
      line[line_bits +: 10] = next_symbol();
      line_bits += 10;
    end
    rx_data <= line[39:0];
    line = line >> 40;
    line_bits -= 40;
    settled <= started && symbols.size() >= target() - SLACK_SYMBOLS - 4
               && symbols.size() <= target() + SLACK_SYMBOLS + 4;
  end

endmodule
