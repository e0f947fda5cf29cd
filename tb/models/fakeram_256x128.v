// Behavioural model of the 256x128 SRAM macro: a write replaces the word, rd_out holds while ce_in is low
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  // A write also returns the old word, as the macro does
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        pgen_tb_trace_pkg::record_read($realtime, $sformatf("%m"), {24'd0, addr_in});
      end
    end
  end

endmodule
