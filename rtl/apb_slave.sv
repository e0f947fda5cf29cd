// APB3 slave on pclk. A mapped access raises req to the core side and holds address,
// direction and write data in registers until the synchronized ack returns, then drops req
// and completes; the next access waits until ack has fallen again (four-phase handshake).
// Unmapped addresses, and any access while the core domain is in reset, complete at once
// with pslverr and have no effect. An access that meets a core reset on its way completes
// with the core's refusal, or with pslverr once the core has stayed in reset for a while.
module apb_slave import pgen_pkg::*; (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        core_arst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_irq
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_ACK,
    APB_WAIT_RELEASE
  } apb_state_t;

  apb_state_t state;
  logic       ack_seen;
  logic       core_seen_n;
  logic       core_up;
  logic [1:0] wake;
  logic [2:0] down_count;
  logic       global_hit;
  logic       lane_hit;
  logic       mapped;

  // Core reset as seen on pclk
  // The raw core reset clears a pclk reset synchronizer, so that even a short core reset
  // stays visible here for at least one pclk cycle; a second synchronizer then makes it a
  // clean pclk level.
  sync_reset u_core_seen (
    .clk    (pclk),
    .arst_n (core_arst_n),
    .rst_n  (core_seen_n)
  );

  sync_bit u_core_up (
    .clk   (pclk),
    .rst_n (sync_rst_n),
    .d     (core_seen_n),
    .q     (core_up)
  );

  sync_bit u_ack (
    .clk   (pclk),
    .rst_n (sync_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_bit u_irq (
    .clk   (pclk),
    .rst_n (sync_rst_n),
    .d     (core_irq),
    .q     (irq)
  );

  // Address map
  assign global_hit = (paddr[11:6] == 6'd0) && (paddr[5:2] <= TREG_LANE_STATUS);
  assign lane_hit = paddr[11] && ((paddr[7:2] <= LREG_EXPECT_SEED)
                                  || ((paddr[7:2] >= LREG_MASK_BASE) && (paddr[7:2] <= LREG_EB_FILL))
                                  || ((paddr[7:2] >= LREG_CNT_BITS_LO) && (paddr[7:2] <= LREG_FAIL_LOST)));
  assign mapped = (paddr[1:0] == 2'd0) && (global_hit || lane_hit);

  // Handshake and completion
  // A transfer starts on psel alone, in its setup phase when the slave is idle, or in its
  // access phase when the previous handshake was still closing, so penable is not needed.
  // wake holds off new accesses for two cycles after reset, until core_up is valid.
  // A waiting access gives up only after core_up has been low for eight cycles. core_up
  // lags the core reset by up to six cycles at its two edges, so a short core reset that
  // ended before req rose cannot hold it low that long; such a request may already have
  // been carried out by the core and must wait for its ack.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= APB_IDLE;
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      wake <= '0;
      down_count <= '0;
    end else begin
      wake <= {wake[0], 1'b1};
      pready <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        APB_IDLE: begin
          if (psel && !pready && wake[1]) begin
            if (mapped && core_up) begin
              req <= 1'b1;
              down_count <= '0;
              state <= APB_WAIT_ACK;
            end else begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= '0;
            end
          end
        end
        APB_WAIT_ACK: begin
          down_count <= core_up ? 3'd0 : down_count + 3'd1;
          if (ack_seen) begin
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= ack_error;
            prdata <= (req_write || ack_error) ? '0 : ack_rdata;
            state <= APB_WAIT_RELEASE;
          end else if (!core_up && (down_count == 3'd7)) begin
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= APB_WAIT_RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // Request payload, held while req is high
  always_ff @(posedge pclk) begin
    if (state == APB_IDLE) begin
      req_addr <= paddr[11:2];
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

endmodule
