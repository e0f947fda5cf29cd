// TX port register and forwarded clock, placed at the south edge
module tx_phy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tx_enable,
  input  logic [39:0] line_word,
  output logic [39:0] tx_data,
  output logic        tx_fwd
);

  // The port register holds zero while the transmitter is disabled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= '0;
    end else if (tx_enable) begin
      tx_data <= line_word;
    end else begin
      tx_data <= '0;
    end
  end

  clock_gate u_fwd_gate (
    .clk     (clk),
    .en      (tx_enable),
    .test_en (scan_en),
    .gclk    (tx_fwd)
  );

endmodule
