// Fail record collection. A registered round-robin grant offers fail_rec_ready to one lane a
// cycle, the record taken is written to the collecting log, and the other log is read out in
// address order into a four-entry queue behind the fail stream's port register. The logs
// swap when every record of the draining log has been read and the collecting log holds one.
module fail_log import pgen_pkg::*; (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            enable,
  input  logic [LANES-1:0]                rec_valid,
  output logic [LANES-1:0]                rec_ready,
  input  logic [LANES-1:0][FAIL_BITS-1:0] rec_data,
  output logic                            fail_valid,
  input  logic                            fail_ready,
  output logic [FAIL_BITS-1:0]            fail_data,
  output logic [31:0]                     kept,
  output logic [31:0]                     lost,
  output logic                            lost_event
);

  localparam int QUEUE_DEPTH = 4;

  logic [LANES-1:0]                      valid_seen;
  logic [LANES-1:0]                      request;
  logic [LANES-1:0]                      after_last;
  logic [LANES-1:0]                      pick_from;
  logic [LANES-1:0]                      grant;
  logic                                  took;
  logic [FAIL_BITS-1:0]                  record_next;
  logic [FAIL_BITS-1:0]                  record;
  logic                                  collect_sel;
  logic [8:0]                            collect_count;
  logic                                  collect_full;
  logic [8:0]                            collect_count_next;
  logic [8:0]                            drain_total;
  logic [8:0]                            drain_ptr;
  logic                                  drain_empty;
  logic                                  swap;
  logic                                  wr_cmd;
  logic                                  wr_log;
  logic [7:0]                            wr_addr;
  logic [FAIL_BITS-1:0]                  wr_data;
  logic                                  rd_cmd;
  logic                                  rd_log;
  logic [7:0]                            rd_addr;
  logic                                  rd_valid;
  logic                                  rd_log_last;
  logic                                  rd_issue;
  logic [1:0]                            log_ce;
  logic [1:0]                            log_we;
  logic [1:0][7:0]                       log_addr;
  logic [1:0][FAIL_BITS-1:0]             log_rdata;
  logic [QUEUE_DEPTH-1:0][FAIL_BITS-1:0] queue;
  logic [1:0]                            queue_wptr;
  logic [1:0]                            queue_rptr;
  logic [2:0]                            queue_count;
  logic                                  queue_pop;
  logic                                  log_write;
  logic                                  grant_clk;
  logic                                  kept_clk;
  logic                                  lost_clk;
  logic                                  total_clk;
  logic                                  drain_clk;

  // Round-robin grant
  // The grant is a register, so it is chosen from the valid flags of the cycle before;
  // a grant that finds the lane's FIFO empty is simply not taken.
  assign request = enable ? valid_seen : '0;
  assign pick_from = |(request & after_last) ? (request & after_last) : request;
  assign grant = pick_from & (~pick_from + LANES'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= '0;
      rec_ready <= '0;
      took <= 1'b0;
    end else begin
      valid_seen <= rec_valid;
      rec_ready <= grant;
      took <= |(rec_ready & rec_valid);
    end
  end

  clock_gate u_grant_gate (
    .clk     (clk),
    .en      (!rst_n || (|grant)),
    .test_en (scan_en),
    .gclk    (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else begin
      after_last <= ~(grant | (grant - LANES'(1)));
    end
  end

  // Record capture
  always_comb begin
    record_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      record_next = record_next | (rec_data[lane] & {FAIL_BITS{rec_ready[lane]}});
    end
  end

  // The record register takes the lanes' fail_rec_data pins, so it stays on the free clock with
  // the other port registers. Behind a gate it lay 52 ps from their mean arrival, over the 5%
  // that the port skew allows.
  always_ff @(posedge clk) begin
    record <= record_next;
  end

  // Collecting log
  assign collect_full = collect_count[8];
  assign log_write = took && !collect_full;
  assign collect_count_next = collect_count + {8'd0, log_write};
  assign drain_empty = drain_ptr == drain_total;
  assign swap = drain_empty && (collect_count_next != 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_cmd <= 1'b0;
      wr_log <= 1'b0;
      collect_sel <= 1'b0;
      collect_count <= '0;
      lost_event <= 1'b0;
    end else begin
      wr_cmd <= log_write;
      wr_log <= collect_sel;
      lost_event <= took && collect_full;
      if (swap) begin
        collect_sel <= !collect_sel;
        collect_count <= '0;
      end else begin
        collect_count <= collect_count_next;
      end
    end
  end

  // The log's write address and data drive the SRAMs' pins, so they stay on the free clock with
  // the other port registers (behind a gate one of them lay 102 ps from their mean arrival)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_addr <= '0;
    end else begin
      wr_addr <= collect_count[7:0];
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= record;
  end

  clock_gate u_total_gate (
    .clk     (clk),
    .en      (!rst_n || swap),
    .test_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (!rst_n) begin
      drain_total <= '0;
    end else begin
      drain_total <= collect_count_next;
    end
  end

  // Record counters, saturating
  clock_gate u_kept_gate (
    .clk     (clk),
    .en      (!rst_n || (log_write && (kept != 32'hFFFF_FFFF))),
    .test_en (scan_en),
    .gclk    (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    if (!rst_n) begin
      kept <= '0;
    end else begin
      kept <= kept + 32'd1;
    end
  end

  clock_gate u_lost_gate (
    .clk     (clk),
    .en      (!rst_n || (took && collect_full && (lost != 32'hFFFF_FFFF))),
    .test_en (scan_en),
    .gclk    (lost_clk)
  );

  always_ff @(posedge lost_clk) begin
    if (!rst_n) begin
      lost <= '0;
    end else begin
      lost <= lost + 32'd1;
    end
  end

  // Draining log
  // A read is issued only while the queue can take it together with the two reads that may
  // still be in flight, so the queue never overflows whatever fail_ready does.
  assign rd_issue = !drain_empty && ((queue_count + {2'd0, rd_cmd} + {2'd0, rd_valid}) < 3'(QUEUE_DEPTH));

  clock_gate u_drain_gate (
    .clk     (clk),
    .en      (!rst_n || swap || rd_issue),
    .test_en (scan_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_n || swap) begin
      drain_ptr <= '0;
    end else begin
      drain_ptr <= drain_ptr + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_cmd <= 1'b0;
      rd_log <= 1'b0;
      rd_addr <= '0;
      rd_valid <= 1'b0;
      rd_log_last <= 1'b0;
    end else begin
      rd_cmd <= rd_issue;
      rd_log <= !collect_sel;
      rd_addr <= drain_ptr[7:0];
      rd_valid <= rd_cmd;
      rd_log_last <= rd_log;
    end
  end

  // Log ports
  // A write and a read never meet in one log. Reads go only to the draining log, and the
  // first read after a swap reaches the log a cycle after the last write to it.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      log_we[k] = wr_cmd && (wr_log == k[0]);
      log_ce[k] = log_we[k] || (rd_cmd && (rd_log == k[0]));
      log_addr[k] = log_we[k] ? wr_addr : rd_addr;
    end
  end

  sram_256x64 u_log0 (
    .clk   (clk),
    .ce    (log_ce[0]),
    .we    (log_we[0]),
    .addr  (log_addr[0]),
    .wdata (wr_data),
    .rdata (log_rdata[0])
  );

  sram_256x64 u_log1 (
    .clk   (clk),
    .ce    (log_ce[1]),
    .we    (log_we[1]),
    .addr  (log_addr[1]),
    .wdata (wr_data),
    .rdata (log_rdata[1])
  );

  // Output queue and port register
  // fail_ready goes straight to the load enable of the port register; every other use of
  // the port is through flops.
  assign queue_pop = (queue_count != 3'd0) && (!fail_valid || fail_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wptr <= '0;
      queue_rptr <= '0;
      queue_count <= '0;
      fail_valid <= 1'b0;
    end else begin
      if (rd_valid) begin
        queue_wptr <= queue_wptr + 2'd1;
      end
      if (queue_pop) begin
        queue_rptr <= queue_rptr + 2'd1;
      end
      queue_count <= queue_count + {2'd0, rd_valid} - {2'd0, queue_pop};
      fail_valid <= queue_pop || (fail_valid && !fail_ready);
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic                 entry_clk;
    logic [FAIL_BITS-1:0] entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (rd_valid && (queue_wptr == 2'(k))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= rd_log_last ? log_rdata[1] : log_rdata[0];
    end

    assign queue[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      fail_data <= queue[queue_rptr];
    end
  end

endmodule
