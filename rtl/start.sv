// Global start: port register, rising-edge detect and equal-depth fan-out to the sequencers
module start import pgen_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             global_start,
  input  logic             ctrl_start,
  output logic             start_pulse,
  output logic [LANES-1:0] seq_start
);

  logic             port_start;
  logic             port_start_last;
  logic             start_delay;
  logic [LANES-1:0] lane_start;

  // A level held on global_start starts once, at its rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_start <= 1'b0;
      port_start_last <= 1'b0;
      start_pulse <= 1'b0;
      start_delay <= 1'b0;
      lane_start <= '0;
    end else begin
      port_start <= global_start;
      port_start_last <= port_start;
      start_pulse <= (port_start && !port_start_last) || ctrl_start;
      start_delay <= start_pulse;
      lane_start <= {LANES{start_delay}};
    end
  end

  assign seq_start = lane_start;

endmodule
