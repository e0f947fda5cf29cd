// Shift clock, pattern and comparison for every scan chain of a level, with scan_en held high
`timescale 1ns/1ps
module scan_flush_driver #(
  parameter int CHAINS = 2,
  parameter int PATTERN_BITS = 256
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Each chain has two copies of one pseudo-random sequence: the one driven into scan_in, and
  // the one that scan_out must repeat once the chain is full
  int          length [CHAINS];
  int          invert [CHAINS];
  int          compared [CHAINS];
  int          wrong [CHAINS];
  logic [31:0] driven [CHAINS];
  logic [31:0] awaited [CHAINS];
  int          longest;
  int          seed;

  function automatic logic [31:0] step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    clock = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "chain %0d: no +length%0d or +invert%0d", chain, chain, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      wrong[chain] = 0;
      driven[chain] = 32'hACE1_0000 ^ 32'(seed * 977 + chain);
      awaited[chain] = driven[chain];
    end

    // Shift: new bits while the clock is low, the chain ends read after each falling edge
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        driven[chain] = step(driven[chain]);
        scan_in[chain] = driven[chain][0];
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain] && compared[chain] < PATTERN_BITS) begin
          awaited[chain] = step(awaited[chain]);
          if (scan_out[chain] !== (awaited[chain][0] ^ invert[chain][0])) begin
            wrong[chain]++;
          end
          compared[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d bits compared, %0d wrong", chain, compared[chain], wrong[chain]);
    end
    $finish;
  end

endmodule
