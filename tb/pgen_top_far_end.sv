// Loopback far end: returns the transmitted line on its own recovered clock, in either mode
module pgen_top_far_end (
  input  logic        mode,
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

  // 128b/130b: a bit pipe that keeps every block and steers its fill with the SKP blocks.
  // Blocks are forwarded whole, so the pipe must hold a block and a word beyond the fill
  // that the receive side draws on.
  localparam int BLOCK_BITS = 130;
  localparam int BASE_BITS = 320;
  localparam int HOLD_BITS = 48;
  localparam int MIN_GROUPS = 2;
  localparam int MAX_GROUPS = 6;

  logic [9:0] symbols [$];
  bit incoming [$];
  bit outgoing [$];
  bit aligned = 0;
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

  function automatic int target_bits();
    return BASE_BITS + 40 * delay_words + bit_slip;
  endfunction

  function automatic int held_bits();
    return incoming.size() + outgoing.size();
  endfunction

  function automatic logic [7:0] incoming_byte(input int position);
    logic [7:0] value;
    for (int i = 0; i < 8; i++) value[i] = incoming[position + i];
    return value;
  endfunction

  // 1 SKP block, 2 marker block, 0 anything else, at bit position of the incoming bits
  function automatic int ordered_set_at(input int position);
    if (incoming[position] != 1'b1 || incoming[position + 1] != 1'b0) return 0;
    if (incoming_byte(position + 2) == 8'h1E) begin
      for (int i = 1; i < 16; i++) if (incoming_byte(position + 2 + 8 * i) != 8'h1E) return 0;
      return 2;
    end
    for (int i = 0; i < 12; i++) if (incoming_byte(position + 2 + 8 * i) != 8'hAA) return 0;
    return incoming_byte(position + 98) == 8'hE1 ? 1 : 0;
  endfunction

  function automatic void pass_bits(input int count);
    for (int i = 0; i < count; i++) outgoing.push_back(incoming.pop_front());
  endfunction

  function automatic void push_byte(input logic [7:0] value);
    for (int i = 0; i < 8; i++) outgoing.push_back(value[i]);
  endfunction

  // A SKP block leaves with one group of four 0xAA more or less when the fill has strayed
  function automatic void pass_skp_block();
    int groups;
    groups = 3;
    if (held_bits() > target_bits() + HOLD_BITS && groups > MIN_GROUPS) begin
      groups--;
      dropped++;
    end else if (held_bits() < target_bits() - HOLD_BITS && groups < MAX_GROUPS) begin
      groups++;
      added++;
    end
    repeat (BLOCK_BITS) void'(incoming.pop_front());
    outgoing.push_back(1'b1);
    outgoing.push_back(1'b0);
    repeat (4 * groups) push_byte(8'hAA);
    push_byte(8'hE1);
    repeat (3) push_byte(8'h00);
  endfunction

  // The transmitter sends whole blocks, so one ordered set fixes the block grid while it runs
  function automatic void take_blocks();
    while (incoming.size() >= BLOCK_BITS) begin
      if (!aligned) begin
        int found;
        found = -1;
        for (int position = 0; position + BLOCK_BITS <= incoming.size(); position++) begin
          if (ordered_set_at(position) != 0) begin
            found = position;
            break;
          end
        end
        if (found < 0) begin
          pass_bits(incoming.size() - BLOCK_BITS + 1);
          return;
        end
        pass_bits(found);
        aligned = 1'b1;
      end else if (incoming[0] == 1'b0 && incoming[1] == 1'b1) begin
        pass_bits(BLOCK_BITS);
      end else begin
        case (ordered_set_at(0))
          1: pass_skp_block();
          2: pass_bits(BLOCK_BITS);
          default: begin
            aligned = 1'b0;
            pass_bits(1);
          end
        endcase
      end
    end
  endfunction

  // Transmit side, sampled mid-cycle
  always @(negedge tx_clk) begin
    tx_quiet = 0;
    if (mode) begin
      for (int i = 0; i < 40; i++) incoming.push_back(tx_data[i]);
      take_blocks();
    end else begin
      for (int i = 0; i < 4; i++) symbols.push_back(tx_data[10 * i +: 10]);
    end
  end

  function automatic logic [39:0] next_bits();
    logic [39:0] word;
    if (!started) begin
      if (held_bits() < target_bits()) return '0;
      started = 1'b1;
    end
    if (outgoing.size() < 40) begin
      if (tx_quiet < 3) starved++;
      else started = 1'b0;
      return '0;
    end
    for (int i = 0; i < 40; i++) word[i] = outgoing.pop_front();
    return word;
  endfunction

  // Receive side: the bit slip shifts the whole 8b/10b stream by that many bits
  always @(negedge rx_clk) begin
    tx_quiet++;
    if (mode) begin
      rx_data <= next_bits();
      settled <= started && held_bits() >= target_bits() - HOLD_BITS - 80 && held_bits() <= target_bits() + HOLD_BITS + 80;
    end else begin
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
  end

endmodule
