// 128b/130b cut of the descrambled payload into lane words at the marker phase.
// Every incoming word yields one outgoing item one word later: the 40 bits that start
// at the cut phase in the previous word, or the marker word in place of the word that
// would straddle the marker. The phase is reloaded from each marker tag.
module rx_cut (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic [39:0] clear_data,
  input  logic        clear_valid,
  input  logic        clear_err,
  input  logic        clear_marker,
  input  logic [4:0]  clear_phase,
  input  logic        clear_skp,
  output logic [39:0] cut_data,
  output logic        cut_valid,
  output logic        cut_err,
  output logic        cut_marker,
  output logic        cut_skp
);

  logic [39:0] previous;
  logic        previous_err;
  logic [19:0] phase;
  logic [79:0] pair;
  logic [39:0] aligned;

  assign pair = {clear_data, previous};

  // The phase is held one-hot, one bit per bit pair.
  always_comb begin
    aligned = '0;
    for (int b = 0; b < 20; b++) begin
      if (phase[b]) begin
        aligned = aligned | pair[2 * b +: 40];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      previous <= '0;
      previous_err <= 1'b0;
      phase <= 20'd1;
    end else if (clear_valid) begin
      previous <= clear_data;
      previous_err <= clear_err;
      if (clear_marker) begin
        for (int b = 0; b < 20; b++) begin
          phase[b] <= (clear_phase == 5'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cut_data <= clear_marker ? 40'd0 : aligned;
    cut_err <= !clear_marker && (previous_err || (clear_err && !phase[0]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      cut_valid <= 1'b0;
      cut_marker <= 1'b0;
      cut_skp <= 1'b0;
    end else begin
      cut_valid <= clear_valid;
      cut_marker <= clear_valid && clear_marker;
      cut_skp <= clear_skp;
    end
  end

endmodule
