// Formal model of the kit's clock gate for the sequential equivalence runs: the enable (or the
// test enable) is caught by a latch while the clock is low, and the clock passes while it is
// held. The proof then takes every clock edge as a step of its own (clk2fflogic).
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
