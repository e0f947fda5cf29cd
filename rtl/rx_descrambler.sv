// Feed-forward descrambler 1 + x^39 + x^58 over the packed data payload
module rx_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic [39:0] payload_data,
  input  logic        payload_valid,
  input  logic        payload_err,
  input  logic        payload_marker,
  input  logic [4:0]  payload_phase,
  input  logic        payload_skp,
  output logic [39:0] clear_data,
  output logic        clear_valid,
  output logic        clear_err,
  output logic        clear_marker,
  output logic [4:0]  clear_phase,
  output logic        clear_skp
);

  logic [39:0]  history_near;
  logic [39:0]  history_far;
  logic [119:0] line;

  // Scrambled bits of the last two words
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      history_near <= '0;
      history_far <= '0;
    end else if (payload_valid) begin
      history_near <= payload_data;
      history_far <= history_near;
    end
  end

  // Each output bit takes the received bits 39 and 58 places earlier.
  assign line = {payload_data, history_near, history_far};

  always_ff @(posedge clk) begin
    for (int j = 0; j < 40; j++) begin
      clear_data[j] <= line[80 + j] ^ line[41 + j] ^ line[22 + j];
    end
    clear_err <= payload_err;
    clear_phase <= payload_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      clear_valid <= 1'b0;
      clear_marker <= 1'b0;
      clear_skp <= 1'b0;
    end else begin
      clear_valid <= payload_valid;
      clear_marker <= payload_marker;
      clear_skp <= payload_skp;
    end
  end

endmodule
