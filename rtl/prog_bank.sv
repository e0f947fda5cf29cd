// Ping-pong program buffers of one lane. The buffer that the lane's live prog_buf selects
// answers its reads and the other takes the staged fill writes; prog_data is muxed by the
// copy of prog_buf registered with the read. The fill write with last marks the idle buffer
// loaded (seq_swap), and a change of prog_buf empties it again.
module prog_bank import pgen_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      prog_rd_en,
  input  logic                      prog_buf,
  input  logic [PROG_ADDR_BITS-1:0] prog_addr,
  output logic [PROG_BITS-1:0]      prog_data,
  input  logic                      wr_en,
  input  logic [PROG_ADDR_BITS-1:0] wr_addr,
  input  logic [PROG_BITS-1:0]      wr_data,
  input  logic                      wr_last,
  output logic                      loaded,
  output logic                      active,
  output logic                      swapped
);

  logic                           stage_en;
  logic [PROG_ADDR_BITS-1:0]      stage_addr;
  logic [PROG_BITS-1:0]           stage_data;
  logic                           stage_last;
  logic                           stage_clk;
  logic                           toggle;
  logic [1:0]                     ram_ce;
  logic [1:0]                     ram_we;
  logic [1:0][PROG_ADDR_BITS-1:0] ram_addr;
  logic [1:0][PROG_BITS-1:0]      ram_rdata;

  // Fill staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_en <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_en <= wr_en;
      stage_last <= wr_en && wr_last;
    end
  end

  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (wr_en),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_addr <= wr_addr;
    stage_data <= wr_data;
  end

  // Buffer state
  assign toggle = prog_buf != active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      loaded <= 1'b0;
      swapped <= 1'b0;
    end else begin
      active <= prog_buf;
      swapped <= toggle;
      if (stage_last) begin
        loaded <= 1'b1;
      end else if (toggle) begin
        loaded <= 1'b0;
      end
    end
  end

  // Buffer ports
  assign ram_ce[0] = prog_buf ? stage_en : prog_rd_en;
  assign ram_we[0] = prog_buf && stage_en;
  assign ram_addr[0] = prog_buf ? stage_addr : prog_addr;
  assign ram_ce[1] = prog_buf ? prog_rd_en : stage_en;
  assign ram_we[1] = !prog_buf && stage_en;
  assign ram_addr[1] = prog_buf ? prog_addr : stage_addr;

  sram_256x128 u_buffer0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (stage_data),
    .rdata (ram_rdata[0])
  );

  sram_256x128 u_buffer1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (stage_data),
    .rdata (ram_rdata[1])
  );

  assign prog_data = active ? ram_rdata[1] : ram_rdata[0];

endmodule
