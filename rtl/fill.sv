// Program fill stream. Beats are taken into port registers and written as two 128-bit words
// in consecutive cycles to the idle buffer of the burst's target lane, so fill_ready is
// raised at most every second cycle. The target is FILL_LANE when ready is raised for a
// burst's first beat and stays fixed until the beat with fill_last, which marks the lane
// held until the lane swaps that buffer in.
module fill import pgen_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [2*PROG_BITS-1:0] fill_data,
  input  logic                   fill_last,
  input  logic [2:0]             fill_lane,
  input  logic [LANES-1:0]       swapped,
  output logic [LANES-1:0]       wr_en,
  output logic [7:0]             wr_addr,
  output logic [PROG_BITS-1:0]   wr_data,
  output logic                   wr_last
);

  logic                   port_valid;
  logic [2*PROG_BITS-1:0] port_data;
  logic                   port_last;
  logic                   ready_last;
  logic                   beat;
  logic [2:0]             target;
  logic [2:0]             target_next;
  logic                   in_burst;
  logic                   in_burst_next;
  logic [6:0]             beat_index;
  logic                   second;
  logic [LANES-1:0]       swap_seen;
  logic [LANES-1:0]       held;
  logic [LANES-1:0]       held_next;
  logic                   ready_next;
  logic                   address_clk;
  logic                   data_clk;

  // Port registers
  // Data and last load only in cycles where fill_ready is high, so they still hold the
  // beat while its upper word is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_ready) begin
      port_data <= fill_data;
      port_last <= fill_last;
    end
  end

  assign beat = port_valid && ready_last;

  // Burst target and held lanes
  always_comb begin
    held_next = held & ~swap_seen;
    if (beat && port_last) begin
      held_next[target] = 1'b1;
    end
  end

  assign in_burst_next = beat ? !port_last : in_burst;
  assign target_next = in_burst_next ? target : fill_lane;
  assign ready_next = !fill_ready && !held_next[target_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      ready_last <= 1'b0;
      target <= '0;
      in_burst <= 1'b0;
      beat_index <= '0;
      swap_seen <= '0;
      held <= '0;
    end else begin
      fill_ready <= ready_next;
      ready_last <= fill_ready;
      if (ready_next) begin
        target <= target_next;
      end
      in_burst <= in_burst_next;
      if (beat) begin
        beat_index <= port_last ? 7'd0 : beat_index + 7'd1;
      end
      swap_seen <= swapped;
      held <= held_next;
    end
  end

  // Word writes
  // The lane select of the first word is kept for the second, because target may move on
  // to the next burst's lane in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= '0;
      wr_last <= 1'b0;
      second <= 1'b0;
    end else if (beat) begin
      wr_en <= LANES'(1) << target;
      wr_last <= 1'b0;
      second <= 1'b1;
    end else if (second) begin
      wr_last <= port_last;
      second <= 1'b0;
    end else begin
      wr_en <= '0;
      wr_last <= 1'b0;
    end
  end

  clock_gate u_address_gate (
    .clk     (clk),
    .en      (!rst_n || beat || second),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      wr_addr <= '0;
    end else if (beat) begin
      wr_addr <= {beat_index, 1'b0};
    end else begin
      wr_addr[0] <= 1'b1;
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .en      (beat || second),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data <= beat ? port_data[PROG_BITS-1:0] : port_data[2*PROG_BITS-1:PROG_BITS];
  end

endmodule
