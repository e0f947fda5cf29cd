// Core side of the APB handshake: global registers, the lane register windows, counter
// strobes and the interrupt. A request is taken when the synchronized req is high and is
// answered with ack until req falls, and a lane access drives that lane's cfg bus for one
// cycle and collects cfg_rdata two cycles later, through a register of every lane's read
// data. Each lane has its own copy of the cfg address and data registers. A request that
// is already high when the core leaves reset is refused with ack_error.
module regs import pgen_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sync_rst_n,
  input  logic                   scan_en,
  input  logic                   req,
  input  logic [9:0]             req_addr,
  input  logic                   req_write,
  input  logic [31:0]            req_wdata,
  output logic                   ack,
  output logic                   ack_error,
  output logic [31:0]            ack_rdata,
  output logic                   irq,
  output logic [LANES-1:0]       cfg_wr_en,
  output logic [LANES-1:0]       cfg_rd_en,
  output logic [LANES-1:0][5:0]  cfg_addr,
  output logic [LANES-1:0][31:0] cfg_wdata,
  input  logic [LANES-1:0][31:0] cfg_rdata,
  output logic [LANES-1:0]       cnt_snap,
  output logic [LANES-1:0]       cnt_clear,
  input  logic [LANES-1:0]       stat_locked,
  input  logic [LANES-1:0]       stat_running,
  input  logic [LANES-1:0]       stat_comparing,
  input  logic [LANES-1:0]       stat_fault,
  input  logic [LANES-1:0]       prog_loaded,
  input  logic [LANES-1:0]       prog_active,
  input  logic [LANES:0]         bond_status,
  input  logic [31:0]            fail_kept,
  input  logic [31:0]            fail_lost,
  input  logic                   fail_lost_event,
  output logic                   fail_enable,
  output logic                   start_pulse,
  output logic [2:0]             fill_lane,
  output logic [15:0]            bond_start
);

  typedef enum logic [2:0] {
    REG_FLUSH,
    REG_IDLE,
    REG_ACCESS,
    REG_LANE_WAIT,
    REG_LANE_PIPE,
    REG_LANE_DATA,
    REG_ACK
  } reg_state_t;

  reg_state_t          state;
  logic                req_seen;
  logic [1:0]          flush;
  logic [9:0]          addr;
  logic                write;
  logic [31:0]         wdata;
  logic                lane_access;
  logic [2:0]          lane;
  logic [3:0]          word;
  logic                global_write;
  logic [31:0]         global_rdata;
  logic [LANES-1:0][31:0] lane_rdata;
  logic [31:0]         lane_rdata_any;
  logic [LANES-1:0]    locked;
  logic [LANES-1:0]    running;
  logic [LANES-1:0]    running_last;
  logic [LANES-1:0]    comparing;
  logic [LANES-1:0]    fault;
  logic [LANES-1:0]    loaded;
  logic [LANES-1:0]    active;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;
  logic                request_load;
  logic                copy_load;
  logic                request_clk;
  logic                response_clk;
  logic                lane_data_load;
  logic                status_clk;
  logic                bond_start_clk;
  logic                irq_enable_clk;

  sync_bit u_req (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign lane_access = addr[9];
  assign lane = addr[8:6];
  assign word = addr[3:0];
  assign global_write = (state == REG_ACCESS) && !lane_access && write;
  assign request_load = (state == REG_IDLE) && req_seen;

  // Request sequencing
  // After reset the synchronizer needs two cycles to show the true req. A req that is high
  // then was raised before or during the reset and is answered with ack_error, untouched,
  // because the slave may already have reported it as failed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REG_FLUSH;
      flush <= '0;
      ack <= 1'b0;
      cfg_wr_en <= '0;
      cfg_rd_en <= '0;
    end else begin
      flush <= {flush[0], 1'b1};
      cfg_wr_en <= '0;
      cfg_rd_en <= '0;
      case (state)
        REG_FLUSH: begin
          if (flush[1]) begin
            ack <= req_seen;
            state <= req_seen ? REG_ACK : REG_IDLE;
          end
        end
        REG_IDLE: begin
          if (req_seen) begin
            state <= REG_ACCESS;
          end
        end
        REG_ACCESS: begin
          if (lane_access) begin
            cfg_wr_en[lane] <= write;
            cfg_rd_en[lane] <= !write;
            state <= REG_LANE_WAIT;
          end else begin
            ack <= 1'b1;
            state <= REG_ACK;
          end
        end
        REG_LANE_WAIT: begin
          state <= REG_LANE_PIPE;
        end
        REG_LANE_PIPE: begin
          state <= REG_LANE_DATA;
        end
        REG_LANE_DATA: begin
          ack <= 1'b1;
          state <= REG_ACK;
        end
        default: begin
          if (!req_seen) begin
            ack <= 1'b0;
            state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  // Request payload
  clock_gate u_request_gate (
    .clk     (clk),
    .en      (request_load),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    addr <= req_addr;
    write <= req_write;
    wdata <= req_wdata;
  end

  // Lane cfg bus copies
  // Every lane has its own copy, which stands near the lane. A lane looks at cfg_addr and
  // cfg_wdata only with its cfg_wr_en or cfg_rd_en, which come a cycle after REG_ACCESS, when
  // the copies already hold the request. Like the request registers they carry data only, and
  // take no reset.
  // Each copy's gate opens one cycle after the request registers load, so the copies still
  // equal addr and wdata of the cycle before, as when they loaded in every cycle. The gates
  // are opened by a register (copy_load) and not by a decode of the state, which would run out
  // across the die like the load enable tried before (routed top: -4 ps into lane 7's copy).
  // copy_load takes no reset, so that it follows request_load through a reset as well.
  always_ff @(posedge clk) begin
    copy_load <= request_load;
  end

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_copy
    logic        copy_clk;
    logic [5:0]  copy_addr;
    logic [31:0] copy_wdata;

    clock_gate u_gate (
      .clk     (clk),
      .en      (copy_load),
      .test_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_addr <= addr[5:0];
      copy_wdata <= wdata;
    end

    assign cfg_addr[lane_index] = copy_addr;
    assign cfg_wdata[lane_index] = copy_wdata;
  end

  // Response
  always_ff @(posedge clk) begin
    if (state == REG_FLUSH && flush[1]) begin
      ack_error <= 1'b1;
    end
    if (state == REG_ACCESS || state == REG_LANE_DATA) begin
      ack_error <= 1'b0;
    end
  end

  clock_gate u_response_gate (
    .clk     (clk),
    .en      (state == REG_ACCESS || state == REG_LANE_DATA),
    .test_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    ack_rdata <= (state == REG_LANE_DATA) ? lane_rdata_any : global_rdata;
  end

  // Lane read data, registered before it is combined
  // The far lanes' cfg_rdata crosses most of the die, which leaves no room for the 8:1
  // select in the same cycle (routed top: -33 ps from u_lane7 into ack_rdata). A lane's
  // cfg_rdata is 0 in every cycle but the one after its cfg_rd_en, so the registered read
  // data of all lanes are ORed, and no lane select runs out to the far lanes' registers.
  // Each lane's register has a gate of its own beside it, since one gate would have to reach
  // registers across the whole die.
  assign lane_data_load = state == REG_LANE_PIPE;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic        data_clk;
    logic [31:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .en      (lane_data_load),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= cfg_rdata[i];
    end

    assign lane_rdata[i] = data;
  end

  always_comb begin
    lane_rdata_any = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_rdata_any |= lane_rdata[i];
    end
  end

  // Lane status capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
      running_last <= '0;
      fault <= '0;
    end else begin
      running <= stat_running;
      running_last <= running;
      fault <= stat_fault;
    end
  end

  // The status that is only read back is taken just before REG_ACCESS, the one cycle in which
  // global_rdata is used.
  clock_gate u_status_gate (
    .clk     (clk),
    .en      (!rst_n || request_load),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      locked <= '0;
      comparing <= '0;
      loaded <= '0;
      active <= '0;
    end else begin
      locked <= stat_locked;
      comparing <= stat_comparing;
      loaded <= prog_loaded;
      active <= prog_active;
    end
  end

  // Global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_enable <= 1'b0;
      fill_lane <= '0;
      start_pulse <= 1'b0;
      cnt_snap <= '0;
      cnt_clear <= '0;
    end else begin
      start_pulse <= global_write && (word == TREG_CTRL) && wdata[8];
      cnt_snap <= (global_write && (word == TREG_CNT_CTRL)) ? wdata[7:0] : '0;
      cnt_clear <= (global_write && (word == TREG_CNT_CTRL)) ? wdata[15:8] : '0;
      if (global_write && (word == TREG_CTRL)) begin
        fail_enable <= wdata[0];
      end
      if (global_write && (word == TREG_FILL_LANE)) begin
        fill_lane <= wdata[2:0];
      end
    end
  end

  clock_gate u_bond_start_gate (
    .clk     (clk),
    .en      (!rst_n || (global_write && (word == TREG_BOND_START))),
    .test_en (scan_en),
    .gclk    (bond_start_clk)
  );

  always_ff @(posedge bond_start_clk) begin
    if (!rst_n) begin
      bond_start <= '0;
    end else begin
      bond_start <= wdata[15:0];
    end
  end

  clock_gate u_irq_enable_gate (
    .clk     (clk),
    .en      (!rst_n || (global_write && (word == TREG_IRQ_ENABLE))),
    .test_en (scan_en),
    .gclk    (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= wdata[IRQ_BITS-1:0];
    end
  end

  // Interrupt
  // A lane fault bit is set again in every cycle in which the lane still reports a fault,
  // so the lane's own sticky bits must be cleared before IRQ_STATUS can be cleared.
  assign irq_set = {|(running_last & ~running), fail_lost_event, fault};
  assign irq_clear = (global_write && (word == TREG_IRQ_STATUS)) ? wdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Global read mux
  always_comb begin
    case (word)
      TREG_ID: global_rdata = TOP_ID;
      TREG_CTRL: global_rdata = {31'd0, fail_enable};
      TREG_FILL_LANE: global_rdata = {29'd0, fill_lane};
      TREG_BOND_START: global_rdata = {16'd0, bond_start};
      TREG_BOND_STATUS: global_rdata = {{(31-LANES){1'b0}}, bond_status};
      TREG_IRQ_STATUS: global_rdata = {{(32-IRQ_BITS){1'b0}}, irq_status};
      TREG_IRQ_ENABLE: global_rdata = {{(32-IRQ_BITS){1'b0}}, irq_enable};
      TREG_FAIL_KEPT: global_rdata = fail_kept;
      TREG_FAIL_LOST: global_rdata = fail_lost;
      TREG_PROG_STATUS: global_rdata = {16'd0, active, loaded};
      TREG_LANE_STATUS: global_rdata = {8'd0, comparing, running, locked};
      default: global_rdata = '0;
    endcase
  end

endmodule
