// Compare-start control. The counter starts with the central start pulse and fires the release
// BOND_START cycles later, so that bond_release reaches every lane exactly BOND_START cycles
// after seq_start did; both leave through one register per lane. A lane acts on the release
// up to six cycles later and then holds its judgement on bond_ready, so we sample BOND_STATUS
// seven cycles after the release.
module bond import pgen_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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
  logic [6:0]       release_age;
  logic [LANES-1:0] ready_sample;
  logic             released;
  logic             count_clk;
  logic             status_clk;

  assign hit = (start_pulse && (bond_start == 16'd0)) || (counting && (count == bond_start));

  // Count from the start pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      release_pulse <= 1'b0;
      lane_release <= '0;
    end else begin
      if (start_pulse) begin
        counting <= (bond_start != 16'd0);
      end else if (hit) begin
        counting <= 1'b0;
      end
      release_pulse <= hit;
      lane_release <= {LANES{release_pulse}};
    end
  end

  clock_gate u_count_gate (
    .clk     (clk),
    .en      (!rst_n || start_pulse || (counting && !hit)),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start_pulse) begin
      count <= 16'd1;
    end else begin
      count <= count + 16'd1;
    end
  end

  assign bond_release = lane_release;

  // Release status, cleared by the next start
  always_ff @(posedge clk) begin
    if (!rst_n || start_pulse) begin
      release_age <= '0;
    end else begin
      release_age <= {release_age[5:0], lane_release[0]};
    end
  end

  clock_gate u_status_gate (
    .clk     (clk),
    .en      (!rst_n || start_pulse || release_age[6]),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n || start_pulse) begin
      ready_sample <= '0;
      released <= 1'b0;
    end else begin
      ready_sample <= bond_ready;
      released <= 1'b1;
    end
  end

  assign bond_status = {released, ready_sample};

endmodule
