// Receive port register, word alignment and the 80-to-40 realignment shifter.
// In 8b/10b mode K28.5 is searched at all 40 bit positions of the two newest words,
// folded into ten symbol phases. The shifter takes a phase after three commas there
// with no comma at another phase in between, and drops it after four words with code
// errors within sixteen. Word framing is left to the decoder, which restarts words
// after every SKP set. In 128b/130b mode the offset steps one bit a slip request.
module rx_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode,
  input  logic        enable,
  input  logic [39:0] rx_data,
  input  logic        code_error,
  input  logic        slip,
  output logic [39:0] word,
  output logic        word_valid,
  output logic        locked
);

  localparam int LOCK_COMMAS = 3;
  localparam int UNLOCK_ERRORS = 4;
  localparam int UNLOCK_WINDOW = 16;

  // K28.5 with bit 0 = a: 0011111010 at negative disparity and its complement
  localparam logic [9:0] COMMA_NEG = 10'b0101111100;
  localparam logic [9:0] COMMA_POS = 10'b1010000011;

  logic [39:0] port_q;
  logic [39:0] port_last;
  logic [79:0] window;

  logic [9:0]  comma_at;
  logic [9:0]  comma_q;
  logic [9:0]  phase_onehot;
  logic [9:0]  comma_other;
  logic [3:0]  other_phase;
  logic [3:0]  phase;
  logic [1:0]  comma_count;

  logic [UNLOCK_WINDOW-1:0] error_history;
  logic [1:0]  error_count;
  logic [2:0]  error_count_next;

  logic [5:0]  slip_offset;
  logic        slip_gap;
  logic [5:0]  offset;
  logic        search_valid;

  logic [47:0] coarse;
  logic [2:0]  coarse_fine;
  logic        coarse_valid;

  logic        run_8b10b;
  logic        run_128b130b;

  assign run_8b10b = enable && !mode;
  assign run_128b130b = enable && mode;

  // Port register
  // Nothing may sit in front of these flops: the PHY leaves only a third of the
  // period between the pin and their D input.
  always_ff @(posedge clk) begin
    port_q <= rx_data;
  end

  always_ff @(posedge clk) begin
    port_last <= port_q;
  end

  assign window = {port_q, port_last};

  // Comma search
  always_comb begin
    comma_at = '0;
    for (int i = 0; i < 40; i++) begin
      if ((window[i +: 10] == COMMA_NEG) || (window[i +: 10] == COMMA_POS)) begin
        comma_at[i % 10] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run_8b10b) begin
      comma_q <= '0;
    end else begin
      comma_q <= comma_at;
    end
  end

  // Comma lock
  always_comb begin
    for (int c = 0; c < 10; c++) begin
      phase_onehot[c] = (phase == 4'(c));
    end
    comma_other = comma_q & ~phase_onehot;
    other_phase = 4'd0;
    for (int c = 9; c >= 0; c--) begin
      if (comma_other[c]) begin
        other_phase = 4'(c);
      end
    end
  end

  assign error_count_next = 3'(error_count) + 3'(code_error) - 3'(error_history[UNLOCK_WINDOW-1]);

  always_ff @(posedge clk) begin
    if (!rst_n || !run_8b10b) begin
      phase <= 4'd0;
      comma_count <= 2'd0;
      locked <= 1'b0;
      error_history <= '0;
      error_count <= 2'd0;
    end else if (!locked) begin
      if (comma_other != 10'd0) begin
        phase <= other_phase;
        comma_count <= 2'd1;
      end else if (comma_q != 10'd0) begin
        if (comma_count == 2'(LOCK_COMMAS - 1)) begin
          locked <= 1'b1;
          comma_count <= 2'd0;
        end else begin
          comma_count <= comma_count + 2'd1;
        end
      end
    end else begin
      if (error_count_next >= 3'(UNLOCK_ERRORS)) begin
        locked <= 1'b0;
        error_history <= '0;
        error_count <= 2'd0;
      end else begin
        error_history <= {error_history[UNLOCK_WINDOW-2:0], code_error};
        error_count <= 2'(error_count_next);
      end
    end
  end

  // Bit slip
  always_ff @(posedge clk) begin
    if (!rst_n || !run_128b130b) begin
      slip_offset <= 6'd0;
      slip_gap <= 1'b0;
    end else if (slip) begin
      slip_offset <= (slip_offset == 6'd39) ? 6'd0 : slip_offset + 6'd1;
      slip_gap <= (slip_offset == 6'd39);
    end else begin
      slip_gap <= 1'b0;
    end
  end

  // A wrap from offset 39 to 0 would repeat 39 bits, so the first word after it is
  // marked empty, which drops exactly one bit from the stream.
  assign offset = mode ? slip_offset : {2'd0, phase};
  assign search_valid = mode ? (run_128b130b && !slip_gap) : locked;

  // Shifter, coarse step of 8 bits then fine step
  always_ff @(posedge clk) begin
    case (offset[5:3])
      3'd0:    coarse <= window[47:0];
      3'd1:    coarse <= window[55:8];
      3'd2:    coarse <= window[63:16];
      3'd3:    coarse <= window[71:24];
      default: coarse <= window[79:32];
    endcase
    coarse_fine <= offset[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= coarse[{3'd0, coarse_fine} +: 40];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= coarse_valid && enable;
    end
  end

endmodule
