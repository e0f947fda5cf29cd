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

  // The PHY captures at each tx_fwd edge the word launched one edge earlier, so the gate
  // follows tx_enable one cycle after the port register does. It then passes exactly the
  // edges that capture words loaded while tx_enable was set.
  logic fwd_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_enable <= 1'b0;
    end else begin
      fwd_enable <= tx_enable;
    end
  end

  clock_gate u_fwd_gate (
    .clk     (clk),
    .en      (fwd_enable),
    .test_en (scan_en),
    .gclk    (tx_fwd)
  );

endmodule
