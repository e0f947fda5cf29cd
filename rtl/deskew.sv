// Lane deskew FIFO and bond release
//
// Before a release we drop every word until the alignment marker arrives, hold the
// marker at the head of an 8-word FIFO and queue the words behind it. A release that
// finds the marker there pops it and the lane starts comparing. From then on a word
// leaves only when a word arrives, so the FIFO keeps the depth it had at the release and
// the lanes stay aligned through the elastic buffer's pauses. A lane that missed its
// release stays idle until the next start. bond_ready shows the marker at the head until
// the release and the release's judgement after it.
module deskew
  import pgen_pkg::*;
(
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       scan_en,
  input  logic       seq_start,
  input  logic       restart,
  input  logic       word_valid,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic       word_skp,
  input  logic       word_marker,
  input  logic       bond_release,
  output logic       bond_ready,
  output logic       data_valid,
  output logic [WORD_BITS-1:0] data,
  output logic       comparing,
  output logic       compare_start,
  output logic       late,
  output logic       overflow
);

  localparam int SLOTS = 8;

  logic [WORD_BITS-1:0] slot_data [SLOTS];
  logic [SLOTS-1:0] slot_compare;
  logic [2:0]       wr_ptr;
  logic [2:0]       rd_ptr;
  logic [3:0]       count;
  logic             overflowed;
  logic             parked;
  logic             ready_state;

  // Push, pop and flush decisions
  logic       release_good;
  logic       release_bad;
  logic       hold_marker;
  logic       push;
  logic       bypass;
  logic       pop;
  logic       full_hit;
  logic       flush;

  assign ready_state = count != 4'd0 && !overflowed;
  assign release_good = bond_release & ~comparing & ~parked & ready_state;
  assign release_bad = bond_release & ~comparing & ~parked & ~ready_state;
  assign hold_marker = ~comparing & ~parked & word_valid & word_marker & ~release_good;
  assign bypass = comparing & (count == 4'd0);
  assign pop = comparing ? (word_valid & (count != 4'd0)) : release_good;
  assign full_hit = ~comparing & ~parked & ~release_good & word_valid & ~word_marker
                    & (count == 4'(SLOTS));
  assign push = word_valid & ~full_hit & ~hold_marker & ~bypass
                & (comparing | (~parked & (count != 4'd0)));
  assign flush = seq_start | restart | hold_marker | full_hit;

  // FIFO storage
  // A slot is written once in eight pushes, so each has a clock gate that opens for its
  // write; scan shift opens every gate.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                 slot_clk;
    logic [WORD_BITS-1:0] word;
    logic                 compare;

    clock_gate u_gate (
      .clk     (clk_core),
      .en      (push & (wr_ptr == 3'(i))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= word_data;
      compare <= ~word_skp & ~word_marker;
    end

    assign slot_data[i] = word;
    assign slot_compare[i] = compare;
  end

  // Pointers and state
  logic [2:0] wr_ptr_next;
  logic [2:0] rd_ptr_next;
  logic [3:0] count_next;
  logic       overflowed_next;
  logic       comparing_next;
  logic       parked_next;

  always_comb begin
    wr_ptr_next = wr_ptr + 3'(push);
    rd_ptr_next = rd_ptr + 3'(pop);
    count_next = count + 4'(push) - 4'(pop);
    overflowed_next = overflowed;
    comparing_next = comparing | release_good;
    parked_next = parked;
    if (seq_start || restart) begin
      wr_ptr_next = '0;
      rd_ptr_next = '0;
      count_next = '0;
      overflowed_next = 1'b0;
      comparing_next = 1'b0;
      parked_next = 1'b0;
    end else if (release_bad) begin
      wr_ptr_next = '0;
      rd_ptr_next = '0;
      count_next = '0;
      parked_next = 1'b1;
    end else if (flush) begin
      wr_ptr_next = {2'b00, hold_marker};
      rd_ptr_next = '0;
      count_next = {3'b000, hold_marker};
      overflowed_next = full_hit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      overflowed <= 1'b0;
      comparing <= 1'b0;
      parked <= 1'b0;
      bond_ready <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr_next;
      rd_ptr <= rd_ptr_next;
      count <= count_next;
      overflowed <= overflowed_next;
      comparing <= comparing_next;
      parked <= parked_next;
      bond_ready <= comparing_next | (~parked_next & (count_next != 4'd0) & ~overflowed_next);
    end
  end

  // Outputs
  // An empty FIFO after the release passes the arriving word straight on.
  assign data_valid = ~seq_start & ~restart & comparing & word_valid
                      & (bypass ? (~word_skp & ~word_marker) : slot_compare[rd_ptr]);
  assign data = bypass ? word_data : slot_data[rd_ptr];
  assign compare_start = release_good & ~seq_start & ~restart;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      late <= 1'b0;
      overflow <= 1'b0;
    end else begin
      late <= release_bad & ~overflowed;
      overflow <= full_hit | (release_bad & overflowed);
    end
  end

endmodule
