// Compare-start control. The counter starts with the central start pulse and fires the release
// BOND_START cycles later, so that bond_release reaches every lane exactly BOND_START cycles
// after seq_start did; both leave through one register per lane. The lanes' bond_ready is
// sampled in the release cycle for BOND_STATUS.
module bond import pgen_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start_pulse,
  input  logic [15:0]      bond_start,
  input  logic [LANES-1:0] bond_ready,
  output logic [LANES-1:0] bond_release,
  output logic [LANES:0]   bond_status
);

  logic             counting;
  logic [15:0]      count;
  logic             hit;
  logic             release_pulse;
  logic [LANES-1:0] lane_release;
  logic [LANES-1:0] ready_sample;
  logic             released;

  assign hit = (start_pulse && (bond_start == 16'd0)) || (counting && (count == bond_start));

  // Count from the start pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      count <= '0;
      release_pulse <= 1'b0;
      lane_release <= '0;
    end else begin
      if (start_pulse) begin
        counting <= (bond_start != 16'd0);
        count <= 16'd1;
      end else if (hit) begin
        counting <= 1'b0;
      end else if (counting) begin
        count <= count + 16'd1;
      end
      release_pulse <= hit;
      lane_release <= {LANES{release_pulse}};
    end
  end

  assign bond_release = lane_release;

  // Release status, cleared by the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sample <= '0;
      released <= 1'b0;
    end else if (start_pulse) begin
      ready_sample <= '0;
      released <= 1'b0;
    end else if (lane_release[0]) begin
      ready_sample <= bond_ready;
      released <= 1'b1;
    end
  end

  assign bond_status = {released, ready_sample};

endmodule
