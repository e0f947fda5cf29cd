// Top-level testbench of the pattern engine
module pgen_top_tb;
  timeunit 1ns;
  timeprecision 1fs;
  import pgen_top_tb_pkg::*;

  localparam realtime PCLK_PERIOD = 10.0;
  localparam int APB_TIMEOUT = 200;
  localparam int SETTLE_LIMIT = 3000;
  localparam logic [31:0] LONG_BOND_START = 32'h8155;
  localparam int HELD_ROUNDS = 5;

  // Run settings
  string test;
  string ppm;
  realtime core_period = 0.941;
  realtime rx_period [LANES];
  realtime rx_phase [LANES];
  realtime pclk_phase = 3.3;
  realtime watchdog_ns = 60000.0;
  bit settings_ready = 0;

  // Clocks
  logic clk_core;
  logic pclk;
  logic [LANES-1:0] rx_clk;
  logic [LANES-1:0] rx_clock_held = '0;
  logic [LANES-1:0] idle_lanes = '0;
  int cycle = 0;
  realtime edge_time = 0.0;
  event core_sample;

  // Ports of the design
  logic         rst_core_n;
  logic         presetn;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic         fill_last;
  logic         fail_valid;
  logic         fail_ready;
  logic [63:0]  fail_data;
  logic         global_start;
  logic [LANES-1:0] rx_rst_n;
  logic [39:0]  rx_data [LANES];
  logic [LANES-1:0] tx_fwd;
  logic [7:0][39:0] tx_data;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  // Far ends
  int far_delay [LANES] = '{default: 0};
  int far_slip [LANES] = '{default: 0};
  logic [LANES-1:0] far_mode = '0;
  logic [LANES-1:0] far_settled;
  int far_starved [LANES];
  int far_added [LANES];
  int far_dropped [LANES];

  pgen_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .fill_last    (fill_last),
    .fail_valid   (fail_valid),
    .fail_ready   (fail_ready),
    .fail_data    (fail_data),
    .global_start (global_start),
    .rx_clk0      (rx_clk[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_clk4      (rx_clk[4]),
    .rx_clk5      (rx_clk[5]),
    .rx_clk6      (rx_clk[6]),
    .rx_clk7      (rx_clk[7]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_rst_n3    (rx_rst_n[3]),
    .rx_rst_n4    (rx_rst_n[4]),
    .rx_rst_n5    (rx_rst_n[5]),
    .rx_rst_n6    (rx_rst_n[6]),
    .rx_rst_n7    (rx_rst_n[7]),
    .rx_data0     (rx_data[0]),
    .rx_data1     (rx_data[1]),
    .rx_data2     (rx_data[2]),
    .rx_data3     (rx_data[3]),
    .rx_data4     (rx_data[4]),
    .rx_data5     (rx_data[5]),
    .rx_data6     (rx_data[6]),
    .rx_data7     (rx_data[7]),
    .tx_fwd0      (tx_fwd[0]),
    .tx_fwd1      (tx_fwd[1]),
    .tx_fwd2      (tx_fwd[2]),
    .tx_fwd3      (tx_fwd[3]),
    .tx_fwd4      (tx_fwd[4]),
    .tx_fwd5      (tx_fwd[5]),
    .tx_fwd6      (tx_fwd[6]),
    .tx_fwd7      (tx_fwd[7]),
    .tx_data0     (tx_data[0]),
    .tx_data1     (tx_data[1]),
    .tx_data2     (tx_data[2]),
    .tx_data3     (tx_data[3]),
    .tx_data4     (tx_data[4]),
    .tx_data5     (tx_data[5]),
    .tx_data6     (tx_data[6]),
    .tx_data7     (tx_data[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_far
    pgen_top_far_end u_far (
      .mode        (far_mode[lane]),
      .tx_clk      (tx_fwd[lane]),
      .tx_data     (tx_data[lane]),
      .rx_clk      (rx_clk[lane]),
      .delay_words (far_delay[lane]),
      .bit_slip    (far_slip[lane]),
      .rx_data     (rx_data[lane]),
      .settled     (far_settled[lane]),
      .starved     (far_starved[lane]),
      .added       (far_added[lane]),
      .dropped     (far_dropped[lane])
    );
  end

  pgen_top_tx_checker u_tx (
    .clk_core    (clk_core),
    .cycle       (cycle),
    .edge_time   (edge_time),
    .core_period (core_period),
    .tx_words    (tx_data)
  );

  pgen_top_fail_sink u_fail (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .cycle       (cycle),
    .core_period (core_period),
    .fail_valid  (fail_valid),
    .fail_data   (fail_data),
    .fail_ready  (fail_ready)
  );

  // Clock generation

  initial begin
    clk_core = 1'b0;
    cycle = 0;
    wait (settings_ready);
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      cycle++;
      edge_time = $realtime;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(negedge clk_core) begin
    #(core_period * 0.4);
    ->core_sample;
  end

  initial begin
    pclk = 1'b0;
    wait (settings_ready);
    #(pclk_phase);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_rx_clock
    initial begin
      rx_clk[lane] = 1'b0;
      wait (settings_ready);
      #(rx_phase[lane]);
      // A held clock stops at its present level, as a PHY's does when its CDR drops out
      forever begin
        #(rx_period[lane] / 2.0);
        if (!rx_clock_held[lane]) rx_clk[lane] = ~rx_clk[lane];
      end
    end
  end

  // Watchdog
  initial begin
    wait (settings_ready);
    #(watchdog_ns);
    fail_check("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // APB master

  bit apb_busy = 0;
  bit apb_now = 0;
  int apb_longest = 0;
  int apb_waits = 0;
  int pclk_edges = 0;
  int apb_setup_edge = 0;
  int apb_free_edge = 0;
  int apb_up_edges = 0;
  int apb_down_edges = 0;
  int core_down_edge = 0;

  // pready and pslverr only in the access phase of a transfer
  always @(posedge pclk) begin
    pclk_edges++;
    if (apb_up_edges >= 3 && (pready !== 1'b0 || pslverr !== 1'b0) && !(psel && penable)) begin
      fail_check($sformatf("pclk edge %0d: pready %0b, pslverr %0b outside an access phase (psel %0b, penable %0b)",
                           pclk_edges, pready, pslverr, psel, penable));
    end
    if (apb_up_edges >= 3 && pslverr === 1'b1 && pready !== 1'b1) begin
      fail_check($sformatf("pclk edge %0d: pslverr without pready", pclk_edges));
    end
    if (apb_down_edges >= 3 && (pready !== 1'b0 || pslverr !== 1'b0 || irq !== 1'b0)) begin
      fail_check($sformatf("pclk edge %0d: pready %0b, pslverr %0b, irq %0b while presetn holds the APB side in reset",
                           pclk_edges, pready, pslverr, irq));
    end
    apb_up_edges = presetn ? apb_up_edges + 1 : 0;
    apb_down_edges = presetn ? 0 : apb_down_edges + 1;
    if (core_in_reset) core_down_edge = pclk_edges;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    int setup_up_edges;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    if (!apb_now) @(negedge pclk);
    apb_now = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    apb_setup_edge = pclk_edges + 1;
    setup_up_edges = apb_up_edges;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    forever begin
      #(PCLK_PERIOD * 0.1);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) break;
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail_check($sformatf("APB access to %03h did not complete in %0d pclk cycles", address, APB_TIMEOUT));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      rdata = prdata;
      error = pslverr;
      apb_waits = waited;
      // Three wait states from an idle slave; the handshake of the access before
      // closes four edges after its pready
      if (!error && !core_in_reset && apb_setup_edge > core_down_edge + 12 && setup_up_edges >= 10) begin
        int expected_waits;
        expected_waits = 3 + (apb_free_edge > apb_setup_edge ? apb_free_edge - apb_setup_edge : 0);
        if (waited != expected_waits) begin
          fail_check($sformatf("APB access to %03h set up at pclk edge %0d completed after %0d wait states, expected %0d",
                               address, apb_setup_edge, waited, expected_waits));
        end
      end
      if (waited > 0) apb_free_edge = pclk_edges + 4;
      if (waited + 2 > apb_longest) apb_longest = waited + 2;
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (error || aborted) fail_check($sformatf("APB write %03h = %08h: pslverr %0d, aborted %0d", address, data, error, aborted));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, data, error, aborted);
    if (error || aborted) fail_check($sformatf("APB read %03h: pslverr %0d, aborted %0d", address, error, aborted));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail_check($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  task automatic lane_write(input int lane, input int word, input logic [31:0] data);
    apb_write(lane_reg(lane, word), data);
  endtask

  task automatic lane_read(input int lane, input int word, output logic [31:0] data);
    apb_read(lane_reg(lane, word), data);
  endtask

  // Fill stream

  int fill_lane = 0;
  int last_handshake = 0;
  int first_beat_cycle = 0;
  bit core_in_reset = 0;
  int core_reset_cycle = 0;
  bit fill_abort = 0;
  event first_beat_taken;

  task automatic fill_program(input int lane, input int id, input int pause_after = -1, input int pause_cycles = 0);
    int beats;
    int previous_beat;
    beats = (program_words(id) + 1) / 2;
    if (fill_lane != lane) fail_check($sformatf("bench: burst for lane %0d while FILL_LANE is %0d", lane, fill_lane));
    @(negedge clk_core);
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == pause_after) begin
        fill_valid = 1'b0;
        repeat (pause_cycles) @(negedge clk_core);
      end
      fill_data = program_beat(id, beat);
      fill_last = beat == beats - 1;
      fill_valid = 1'b1;
      do @(core_sample); while (!fill_ready && !fill_abort);
      if (fill_abort) begin
        fill_valid = 1'b0;
        fill_last = 1'b0;
        fill_abort = 1'b0;
        return;
      end
      if (beat == 0) begin
        first_beat_cycle = cycle + 1;
        ->first_beat_taken;
      end else if (beat != pause_after && cycle + 1 != previous_beat + 2) begin
        fail_check($sformatf("lane %0d burst: beat %0d taken at edge %0d, two edges after the one before at %0d expected",
                             lane, beat, cycle + 1, previous_beat));
      end
      previous_beat = cycle + 1;
      @(negedge clk_core);
    end
    fill_valid = 1'b0;
    fill_last = 1'b0;
    u_tx.program_loaded(lane, id, cycle);
  endtask

  // Moves FILL_LANE on while the burst runs, once its first beat has fixed the target
  task automatic fill_next(input int lane, input int id, input int next_lane);
    fork
      fill_program(lane, id);
      begin
        if (next_lane >= 0 && next_lane != lane) begin
          @(first_beat_taken);
          apb_write(REG_FILL_LANE, next_lane);
          fill_lane = next_lane;
        end
      end
    join
  endtask

  task automatic set_fill_lane(input int lane);
    apb_write(REG_FILL_LANE, lane);
    fill_lane = lane;
  endtask

  task automatic fill_all(input int kind);
    if (fill_lane != 0) set_fill_lane(0);
    for (int lane = 0; lane < LANES; lane++) fill_next(lane, program_id(kind, lane), lane < LANES - 1 ? lane + 1 : -1);
  endtask

  // Fill handshakes: at most every second cycle, never while the core is in reset
  always @(core_sample) begin
    if (core_in_reset && cycle > core_reset_cycle + 2 && (fill_ready || fail_valid || tx_data != '0)) begin
      fail_check($sformatf("cycle %0d: fill_ready %0d, fail_valid %0d, tx_data %0s while rst_core_n holds the core in reset",
                           cycle, fill_ready, fail_valid, tx_data != '0 ? "active" : "0"));
    end
    if (fill_valid && fill_ready) begin
      if (cycle + 1 - last_handshake < 2) begin
        fail_check($sformatf("cycle %0d: fill beats taken in consecutive cycles", cycle + 1));
      end
      last_handshake = cycle + 1;
    end
  end

  // Start and resets

  int start_cycle = 0;

  task automatic pulse_start();
    @(negedge clk_core);
    global_start = 1'b1;
    @(negedge clk_core);
    global_start = 1'b0;
    start_cycle = cycle;
    u_tx.note_start(start_cycle);
  endtask

  task automatic assert_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_cycle = cycle;
    u_tx.core_reset();
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    fill_lane = 0;
  endtask

  // Rx resets of the chosen lanes; the lanes then wait for a new release
  task automatic rearm(input logic [LANES-1:0] lanes);
    rx_rst_n = rx_rst_n & ~lanes;
    repeat (4) @(negedge clk_core);
    rx_rst_n = '1;
    repeat (80) @(negedge clk_core);
  endtask

  task automatic wait_play(input int lane, input int id, input int limit, input string what);
    int waited;
    waited = 0;
    while ((u_tx.played[lane].size() == 0 || u_tx.played[lane][$] != id) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) fail_check($sformatf("%s: not seen within %0d cycles", what, limit));
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(negedge clk_core);
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_tx.busy(lane)) busy = 1'b1;
      end
      waited++;
    end while (busy && waited < limit);
    if (busy) fail_check($sformatf("lanes still playing %0d cycles later", limit));
  endtask

  // Bring-up

  task automatic bring_up(input logic [31:0] lane_ctrl, input bit fail_enable);
    logic [39:0] mask;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    rx_rst_n = '0;
    core_in_reset = 1'b1;
    repeat (6) @(negedge pclk);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    rx_rst_n = ~idle_lanes;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);

    apb_expect(REG_ID, ID_VALUE, '1, "ID");
    apb_write(REG_IRQ_ENABLE, 32'h3FF);
    apb_write(REG_CTRL, {31'd0, fail_enable});
    fill_lane = 0;
    u_fail.set_flow(1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write(lane, LREG_CTRL, idle_lanes[lane] ? LCTRL_RX : lane_ctrl);
      u_tx.set_loop(lane, lane_ctrl[2]);
      if (mask_lanes() & (1 << lane)) begin
        mask = mask_value(0);
        lane_write(lane, LREG_MASK_BASE + 2, mask[31:0]);
        mask = mask_value(1);
        lane_write(lane, LREG_MASK_BASE + 10, mask[31:0]);
      end
    end
    repeat (40) @(negedge clk_core);
    for (int lane = 0; lane < LANES; lane++) if (!idle_lanes[lane]) u_tx.enable(lane);
  endtask

  task automatic check_prog_status(input string what);
    logic [31:0] expected;
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane] = u_tx.idle_loaded[lane];
      expected[8 + lane] = u_tx.active_buffer[lane][0];
    end
    apb_expect(REG_PROG_STATUS, {16'd0, expected[15:0]}, 32'hFFFF, what);
  endtask

  task automatic clear_lane_status();
    for (int lane = 0; lane < LANES; lane++) lane_write(lane, LREG_STATUS, 32'h1FF00);
  endtask

  task automatic set_loop(input int lane, input bit value);
    u_tx.loop_changing(lane);
    lane_write(lane, LREG_CTRL, LCTRL_TX | LCTRL_RX | (value ? LCTRL_LOOP : 0));
    u_tx.set_loop(lane, value);
  endtask

  // Bond calibration. arrival[lane] is the smallest BOND_START at which the
  // lane reports its marker at the deskew head, with the far end at no delay.

  int arrival [LANES] = '{default: 0};
  int marker_offset = 0;
  int skp_phase = 0;

  task automatic bond_trial(input int bond_start, output logic [8:0] status);
    logic [31:0] data;
    rearm('1);
    apb_write(REG_BOND_START, bond_start);
    pulse_start();
    while (cycle < start_cycle + bond_start + 24) @(negedge clk_core);
    apb_read(REG_BOND_STATUS, data);
    status = data[8:0];
    if (!status[8]) fail_check($sformatf("BOND_STATUS %03h shows no release %0d cycles after BOND_START %0d", status, 24, bond_start));
  endtask

  task automatic calibrate();
    logic [8:0] status;
    int first_ready [LANES];
    int probe;
    int limit;
    bit all_seen;

    for (int lane = 0; lane < LANES; lane++) begin
      far_delay[lane] = 0;
      first_ready[lane] = -1;
      arrival[lane] = -1;
    end
    fill_all(KIND_CAL);

    // First trial: early enough that no marker can be at a deskew head
    bond_trial(4, status);
    if (status[7:0] != 0) fail_check($sformatf("calibration: BOND_STATUS %03h with BOND_START 4", status));
    // Start edge G: seq_start at G + 4, marker in the TX port register at
    // G + 14, first program read at G + 9
    marker_offset = u_tx.marker_cycle[0] - start_cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_tx.marker_cycle[lane] != start_cycle + 14) begin
        fail_check($sformatf("lane %0d sent its marker %0d cycles after the start edge, expected 14", lane, u_tx.marker_cycle[lane] - start_cycle));
      end
      if (u_tx.played_read[lane].size() == 0 || u_tx.played_read[lane][$] != start_cycle + 9) begin
        fail_check($sformatf("lane %0d: first program read not 9 cycles after the start edge", lane));
      end
    end
    skp_phase = u_tx.skp_phase[0];

    // Coarse steps of four, then halve each lane's interval twice
    probe = marker_offset + 4;
    limit = marker_offset + 120;
    do begin
      bond_trial(probe, status);
      all_seen = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (status[lane] && first_ready[lane] < 0) first_ready[lane] = probe;
        if (first_ready[lane] < 0) all_seen = 1'b0;
      end
      probe += 4;
    end while (!all_seen && probe < limit);
    if (!all_seen) fail_check("calibration: some lane never reported its marker at the deskew head");

    for (int step = 0; step < 2; step++) begin
      int probes [$];
      for (int lane = 0; lane < LANES; lane++) begin
        if (first_ready[lane] < 0) continue;
        if (step == 0) probe = first_ready[lane] - 2;
        else probe = arrival[lane];
        if (!(probe inside {probes})) probes.push_back(probe);
      end
      foreach (probes[i]) begin
        bond_trial(probes[i], status);
        for (int lane = 0; lane < LANES; lane++) begin
          if (first_ready[lane] < 0) continue;
          if (step == 0 && probes[i] == first_ready[lane] - 2) begin
            arrival[lane] = status[lane] ? first_ready[lane] - 3 : first_ready[lane] - 1;
          end else if (step == 1 && probes[i] == arrival[lane]) begin
            if (!status[lane]) arrival[lane] = arrival[lane] + 1;
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("calibration: lane %0d marker at the deskew head from BOND_START %0d (first ready probe %0d)",
               lane, arrival[lane], first_ready[lane]);
    end
    $display("calibration: marker at the pins %0d cycles after the start, first SKP slot %0d", marker_offset, skp_phase);
  endtask

  // Cycle of vector n (counted from 1 after the marker), relative to the start
  function automatic int vector_offset(input int index);
    int slot;
    int vectors;
    slot = 0;
    vectors = 0;
    while (vectors < index) begin
      slot++;
      if (skp_phase < 0 || slot % 47 != skp_phase) vectors++;
    end
    return marker_offset + slot;
  endfunction

  // The first expected word (vector D, counted from 0) is written into the
  // expect queue one edge after it reaches the pin and must be there five
  // edges before the release, which leaves the 16-word queue half full at the
  // first compare. BOND_START counts from seq_start, four edges after the
  // start edge, so it is that vector's pin cycle from the start edge plus 2.
  // Each far end is delayed so that its marker reaches the deskew head
  // target_lead cycles before the release.
  int release_start = 0;

  task automatic aim(input int target_lead [LANES]);
    release_start = vector_offset(period_vectors() + 1) + 2;
    for (int lane = 0; lane < LANES; lane++) begin
      far_delay[lane] = release_start - target_lead[lane] - arrival[lane];
      if (far_delay[lane] < 0) begin
        fail_check($sformatf("lane %0d: marker reaches the deskew head too late for the program's compare offset", lane));
        far_delay[lane] = 0;
      end
    end
    $display("aim: BOND_START %0d, far-end delays %0d %0d %0d %0d %0d %0d %0d %0d", release_start,
             far_delay[0], far_delay[1], far_delay[2], far_delay[3], far_delay[4], far_delay[5], far_delay[6], far_delay[7]);
    wait_far_settled();
  endtask

  task automatic wait_far_settled();
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (far_settled != '1 && waited < SETTLE_LIMIT);
    if (far_settled != '1) fail_check($sformatf("far ends did not reach their delays: %02h", far_settled));
  endtask

  // Counters through the lane windows

  task automatic read_counters(input int lane, output longint bits, output longint bit_errors, output longint word_errors, output bit overflow);
    logic [31:0] low;
    logic [31:0] high;
    lane_read(lane, LREG_CNT_BITS_LO, low);
    lane_read(lane, LREG_CNT_BITS_HI, high);
    bits = {high[15:0], low};
    lane_read(lane, LREG_CNT_BITERR_LO, low);
    lane_read(lane, LREG_CNT_BITERR_HI, high);
    bit_errors = {high[15:0], low};
    lane_read(lane, LREG_CNT_WORDERR_LO, low);
    lane_read(lane, LREG_CNT_WORDERR_HI, high);
    word_errors = {high[15:0], low};
    overflow = high[31];
  endtask

  task automatic check_counters(input int lane, input longint bits, input longint bit_errors, input longint word_errors, input string what);
    longint seen_bits;
    longint seen_bit_errors;
    longint seen_word_errors;
    bit overflow;
    read_counters(lane, seen_bits, seen_bit_errors, seen_word_errors, overflow);
    if (seen_bits != bits || seen_bit_errors != bit_errors || seen_word_errors != word_errors || overflow) begin
      fail_check($sformatf("%s lane %0d: counters bits %0d, bit errors %0d, word errors %0d, overflow %0d; expected %0d, %0d, %0d, 0",
                           what, lane, seen_bits, seen_bit_errors, seen_word_errors, overflow, bits, bit_errors, word_errors));
    end
  endtask

  task automatic check_scenario_counters(input int scenario, input logic [LANES-1:0] lanes, input string what);
    apb_write(REG_CNT_CTRL, {24'd0, lanes});
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        check_counters(lane, expected_count(scenario, lane, 0), expected_count(scenario, lane, 1),
                       expected_count(scenario, lane, 2), what);
      end
    end
  endtask

  task automatic check_sticky(input int lane, input logic [31:0] expected, input string what);
    logic [31:0] status;
    lane_read(lane, LREG_STATUS, status);
    if ((status & 32'h1FF00) != expected) begin
      fail_check($sformatf("%s lane %0d: STATUS sticky bits %05h, expected %05h", what, lane, status & 32'h1FF00, expected));
    end
  endtask

  // Figures of the sustained play

  task automatic report_figures();
    real lowest;
    real rate;
    int latency_low;
    int latency_high;
    lowest = 1.0e9;
    latency_low = 1 << 30;
    latency_high = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      rate = 40.0 * u_tx.window_good[lane] / ((u_tx.window_cycles[lane] + 1.0e-9) * core_period);
      $display("lane %0d: %0d of %0d cycles carried scheduled words, %.2f Gb/s; read to pin %0d..%0d cycles; far end added %0d dropped %0d",
               lane, u_tx.window_good[lane], u_tx.window_cycles[lane], rate, u_tx.latency_min[lane], u_tx.latency_max[lane],
               far_added[lane], far_dropped[lane]);
      if (u_tx.window_cycles[lane] == 0) rate = 0.0;
      if (rate < lowest) lowest = rate;
      if (u_tx.latency_max[lane] > latency_high) latency_high = u_tx.latency_max[lane];
      if (u_tx.latency_min[lane] < latency_low) latency_low = u_tx.latency_min[lane];
    end
    $display("FIGURE lane_gbps %.2f", lowest);
    $display("FIGURE tx_latency_cycles %0d", latency_high);
    $display("FIGURE tx_latency_spread_cycles %0d", latency_high - latency_low);
    $display("FIGURE cycles %0d", cycle);
    if (latency_high > 9) fail_check($sformatf("read-to-pin latency %0d cycles exceeds 9", latency_high));
    if (latency_low != 6 || latency_high != 6) fail_check($sformatf("read-to-pin latency %0d..%0d cycles, the pipeline gives 6", latency_low, latency_high));
    if (latency_high != latency_low) fail_check($sformatf("read-to-pin latency differs between lanes: %0d..%0d", latency_low, latency_high));
    if (lowest < 42.5) fail_check($sformatf("lane throughput %.2f Gb/s is below 42.5", lowest));
  endtask

  // Settings

  int seed = 0;

  // Fraction in [0, 1) from an integer hash of seed and index
  function automatic real seed_fraction(input int value, input int index);
    logic [31:0] mixed;
    mixed = 32'(value) * 32'h9E3779B9 ^ 32'(index + 1) * 32'h7FEB352D;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 13);
    mixed = mixed * 32'hC2B2AE35;
    mixed = mixed ^ (mixed >> 16);
    return real'(mixed % 1000) / 1000.0;
  endfunction

  initial begin
    real period_ns;
    string arg;
    scan_en = 1'b0;
    scan_in = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    fill_valid = 1'b0;
    fill_last = 1'b0;
    fill_data = '0;
    global_start = 1'b0;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    rx_rst_n = '0;
    last_handshake = -10;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("ppm=%s", ppm)) ppm = "mixed";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    core_period = period_ns;
    for (int lane = 0; lane < LANES; lane++) begin
      bit slow;
      slow = ppm == "-5300" || (ppm == "mixed" && lane % 2 == 1);
      rx_period[lane] = slow ? core_period * 1.0053 : core_period * (0.9408 / 0.941);
      if (ppm == "0") rx_period[lane] = core_period;
      rx_phase[lane] = ppm == "mixed" ? 0.113 * lane : 0.2;
      far_delay[lane] = 0;
      far_slip[lane] = test == "skew" ? 13 : (7 * lane + 3) % 40;
    end

    // Clock phases drawn from +seed; the runs without it keep the fixed phases.
    // The skew and fail tests keep them all. Their checks assume what only the lanes'
    // insides could show: that the markers reach the deskew FIFOs exactly as far apart as
    // the far-end delays set (at -5,300 ppm the far end holds its delay only to a word, and
    // the elastic buffers' fills differ by one), and that every lane's first fail record
    // reaches its FIFO in the same cycle. At drawn phases skew 8 failed at 3 of 40 seeds
    // and fail at 2 of 40, both at -5,300 ppm.
    if ($value$plusargs("seed=%d", seed) && test != "skew" && test != "fail") begin
      pclk_phase = 1.0 + 8.0 * seed_fraction(seed, LANES);
      for (int lane = 0; lane < LANES; lane++) rx_phase[lane] = rx_period[lane] * seed_fraction(seed, lane);
      $display("seed %0d: pclk phase %.3f ns, rx phases %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f ns", seed, pclk_phase,
               rx_phase[0], rx_phase[1], rx_phase[2], rx_phase[3], rx_phase[4], rx_phase[5], rx_phase[6], rx_phase[7]);
    end
    $readmemh("tests/cases/top_prog.hex", case_beats);
    $readmemh("tests/cases/top_vec.hex", case_vectors);
    $readmemh("tests/cases/top_info.hex", case_info);
    if (case_info[0] != 32'h544F5031) begin
      $display("BENCH FAIL: tests/cases/top_info.hex not found or not a case file");
      $finish;
    end
    if (test == "bond_prbs" || test == "restart_prbs" || test == "rx_idle") watchdog_ns = 200000.0;
    if (test == "bond_prbs") begin
      int plain;
      int skewed;
      bond_setups(plain, skewed);
      watchdog_ns = 100000.0 * (1 + plain + skewed);
    end
    if (test == "rx_idle" || test == "reset_rx") rx_idle_settings();
    $display("run test=%s ppm=%s period %.4f ns", test, ppm, core_period);
    settings_ready = 1'b1;
  end

  // Runs

  initial begin
    wait (settings_ready);
    case (test)
      "workload": run_workload();
      "skew": run_skew();
      "skew_ports": run_skew_ports();
      "swap": run_swap();
      "fail": run_fail();
      "fail_ports": run_fail_ports();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_rx": run_reset_rx();
      "bond_prbs": run_bond_prbs();
      "restart_prbs": run_restart_prbs();
      "rx_idle": run_rx_idle();
      default: fail_check($sformatf("unknown test %s", test));
    endcase
    for (int lane = 0; lane < LANES; lane++) begin
      if (far_starved[lane] > 0) fail_check($sformatf("far end %0d ran out of symbols %0d times", lane, far_starved[lane]));
    end
    $display("longest APB access %0d pclk cycles; %0d core cycles", apb_longest, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("bench failed");
    end
    $finish;
  end

  // Sustained play: five programs a lane, refilled while they play

  task automatic run_workload();
    int lead [LANES];
    int plays_before [LANES];
    logic [31:0] data;
    bring_up(LCTRL_TX | LCTRL_RX, 1'b1);
    calibrate();
    for (int lane = 0; lane < LANES; lane++) lead[lane] = 3;
    aim(lead);
    fill_all(KIND_W0);
    check_prog_status("all idle buffers loaded before the start");
    rearm('1);
    clear_lane_status();
    apb_write(REG_BOND_START, release_start);
    for (int lane = 0; lane < LANES; lane++) begin
      set_loop(lane, 1'b1);
      u_tx.allow_replay(lane, 1'b0);
      u_tx.open_window(lane, 1'b1);
      plays_before[lane] = u_tx.played[lane].size();
    end
    set_fill_lane(0);
    pulse_start();

    // Refill each lane as soon as its idle buffer is free
    for (int round = 1; round < 5; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fill_next(lane, program_id(KIND_W0 + round, lane), lane < LANES - 1 ? lane + 1 : (round < 4 ? 0 : -1));
      end
      if (round == 2) begin
        apb_expect(REG_BOND_STATUS, 32'h1FF, 32'h1FF, "workload release");
        apb_expect(REG_LANE_STATUS, 32'hFFFFFF, 32'hFFFFFF, "workload lanes locked, running and comparing");
      end
    end

    // Stop after the last program
    while (u_tx.played[0].size() < plays_before[0] + 5) @(negedge clk_core);
    for (int lane = 0; lane < LANES; lane++) set_loop(lane, 1'b0);
    wait_idle(2000);
    for (int lane = 0; lane < LANES; lane++) begin
      u_tx.open_window(lane, 1'b0);
      for (int play = 0; play < 5; play++) begin
        if (u_tx.played[lane].size() != plays_before[lane] + 5 || u_tx.played[lane][plays_before[lane] + play] != program_id(KIND_W0 + play, lane)) begin
          fail_check($sformatf("lane %0d did not play the five programs once each in order", lane));
          break;
        end
      end
    end
    repeat (200) @(negedge clk_core);
    report_figures();

    check_scenario_counters(0, '1, "workload");
    for (int lane = 0; lane < LANES; lane++) check_sticky(lane, 32'h1 << ST_EXPECT_UNDERRUN, "workload");
    apb_read(REG_IRQ_STATUS, data);
    if (data[9:0] != 10'h2FF || !irq) fail_check($sformatf("IRQ_STATUS %03h, irq %0d after the workload, expected 2FF and 1", data[9:0], irq));
    apb_write(REG_IRQ_STATUS, 32'h200);
    apb_expect(REG_IRQ_STATUS, 32'h0FF, 32'h3FF, "program end cleared, lane faults kept");
  endtask

  // Lane skews of 0 and 7 or 0 and 8 words

  task automatic run_skew();
    int which;
    int lead [LANES];
    int expected_status;
    int shift;
    int attempts;
    logic [8:0] status;
    logic [31:0] data;
    bit all_ready_seen;
    bit done;
    int common;
    if (!$value$plusargs("skew=%d", which)) which = 7;
    which = which == 8 ? 1 : 0;
    expected_status = skew_field(which, 8);

    // The lanes differ only in their far ends' delays, so every lane gets the
    // round trip that most lanes measured
    bring_up(LCTRL_TX | LCTRL_RX, 1'b1);
    calibrate();
    common = arrival[0];
    for (int lane = 0; lane < LANES; lane++) begin
      int votes;
      votes = 0;
      for (int other = 0; other < LANES; other++) votes += arrival[other] == arrival[lane];
      if (2 * votes > LANES) common = arrival[lane];
    end
    for (int lane = 0; lane < LANES; lane++) arrival[lane] = common;
    fill_all(KIND_W0);

    // Each attempt is judged on BOND_STATUS and on the lanes that compare.
    // A late skewed lane moves every lane earlier, an overflowed early lane
    // moves every lane later.
    shift = 0;
    attempts = 0;
    all_ready_seen = 1'b0;
    done = 1'b0;
    while (!done && attempts < 3) begin
      int most;
      logic [7:0] comparing;
      logic [7:0] late_lanes;
      most = 0;
      late_lanes = '0;
      for (int lane = 0; lane < LANES; lane++) if (skew_field(which, lane) > most) most = skew_field(which, lane);
      for (int lane = 0; lane < LANES; lane++) begin
        lead[lane] = most - skew_field(which, lane) + shift;
        late_lanes[lane] = skew_field(which, lane) == most;
      end
      aim(lead);
      rearm('1);
      clear_lane_status();
      apb_write(REG_CNT_CTRL, 32'hFF00);

      // Counter preset: lane 3 saturates after 100 compared words
      if (which == 0) begin
        lane_write(3, LREG_CNT_BITS_LO, 32'hFFFF_FFFF - 40 * 100 + 1);
        lane_write(3, LREG_CNT_BITS_HI, 32'h0000_FFFF);
      end
      apb_write(REG_BOND_START, release_start);
      pulse_start();
      while (cycle < start_cycle + release_start + 30) @(negedge clk_core);
      apb_read(REG_BOND_STATUS, data);
      status = data[8:0];
      apb_read(REG_LANE_STATUS, data);
      comparing = data[23:16];
      attempts++;
      $display("skew attempt %0d: markers %0d and %0d cycles ahead of the release, BOND_STATUS %03h, comparing %02h; expected %03h and %02h",
               attempts, shift, most + shift, status, comparing, expected_status, expected_status[7:0]);
      if (status[7:0] == 8'hFF && comparing == 8'hFF) all_ready_seen = 1'b1;
      if (status == 9'(expected_status) && comparing == expected_status[7:0]) begin
        done = 1'b1;
      end else begin
        if ((status[7:0] & late_lanes) != late_lanes) shift++;
        else shift--;
        wait_idle(2000);
      end
    end
    if (which == 0 && !done) fail_check("skew 7: no release found every lane ready in BOND_STATUS and comparing");
    if (which == 1 && all_ready_seen) fail_check("skew 8: a release found every lane ready although the skew exceeds the deskew FIFO");
    if (which == 1 && !done) fail_check($sformatf("skew 8: BOND_STATUS and comparing never showed the late lanes alone (%03h)", expected_status));
    wait_idle(2000);
    repeat (200) @(negedge clk_core);

    // Compared lanes match the model, reported lanes compared nothing
    apb_write(REG_CNT_CTRL, 32'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      int outcome;
      outcome = skew_field(which, 9 + lane);
      if (outcome == 0 && !(which == 0 && lane == 3)) begin
        check_counters(lane, expected_count(1, lane, 0), expected_count(1, lane, 1), expected_count(1, lane, 2), "skew");
        check_sticky(lane, 32'h1 << ST_EXPECT_UNDERRUN, "skew compared");
      end else if (outcome != 0) begin
        check_counters(lane, 0, 0, 0, "skew reported");
        lane_read(lane, LREG_STATUS, data);
        if (!data[outcome == 1 ? ST_LATE : ST_DESKEW_OVERFLOW]) begin
          fail_check($sformatf("skew: lane %0d STATUS %05h lacks its %s bit", lane, data, outcome == 1 ? "late" : "deskew overflow"));
        end
      end
    end

    // Saturation: all three counters stop together
    if (which == 0) begin
      longint bits;
      longint bit_errors;
      longint word_errors;
      bit overflow;
      read_counters(3, bits, bit_errors, word_errors, overflow);
      if (bits != 64'hFFFF_FFFF_FFFF - 39 || bit_errors != 0 || word_errors != 0 || !overflow) begin
        fail_check($sformatf("saturation lane 3: bits %012h, bit errors %0d, word errors %0d, overflow %0d; expected %012h, 0, 0, 1",
                             bits, bit_errors, word_errors, overflow, 64'hFFFF_FFFF_FFFF - 39));
      end
      check_sticky(3, (32'h1 << ST_EXPECT_UNDERRUN) | (32'h1 << ST_COUNTER_OVERFLOW), "saturation");

      // Snapshot and clear in one write: the snapshot keeps the counts
      apb_write(REG_CNT_CTRL, 32'h0808);
      read_counters(3, bits, bit_errors, word_errors, overflow);
      if (bits != 64'hFFFF_FFFF_FFFF - 39 || !overflow) fail_check($sformatf("snapshot taken with the clear: bits %012h, overflow %0d", bits, overflow));
      apb_write(REG_CNT_CTRL, 32'h0008);
      check_counters(3, 0, 0, 0, "after clear");
    end
    apb_read(REG_IRQ_STATUS, data);
    if (data[7:0] != 8'hFF || !irq) fail_check($sformatf("IRQ_STATUS %03h, irq %0d: every lane has a sticky fault", data[9:0], irq));
  endtask

  // Ping-pong corners: swap during play, a swap request during a burst, and a
  // second burst while a loaded buffer waits for its swap

  task automatic run_swap();
    int lane;
    int sb;
    int sc;
    int sd;
    int boundary;
    int second_first_beat;
    int count;
    logic [31:0] data;
    lane = 3;
    sb = program_id(KIND_SA + 1, lane);
    sc = program_id(KIND_SA + 2, lane);
    sd = program_id(KIND_SA + 3, lane);

    bring_up(LCTRL_TX | LCTRL_RX | LCTRL_LOOP, 1'b0);
    apb_write(REG_BOND_START, 32'hFFFF);
    fill_all(KIND_SA);

    // Start through CTRL.start; the marker must follow within the checker's window
    start_cycle = cycle;
    u_tx.note_start(start_cycle);
    apb_write(REG_CTRL, 32'h100);
    apb_expect(REG_CTRL, 32'h0, 32'h100, "CTRL.start reads 0");
    for (int other = 0; other < LANES; other++) u_tx.allow_replay(other, 1'b1);

    // Swap during play
    fill_all(KIND_SA + 1);
    while (u_tx.played[lane].size() == 0 || u_tx.played[lane][$] != sb) @(negedge clk_core);
    count = u_tx.played[lane].size();

    // A burst paused across the end of the play: the program must replay
    boundary = u_tx.play_start_read[lane] + program_vectors(sb) + program_vectors(sb) / 46;
    // FILL_LANE names another lane while the burst pauses and resumes
    set_fill_lane(lane);
    fork
      fill_program(lane, sc, 3, boundary + 40 - cycle);
      begin
        @(negedge fill_valid);
        apb_write(REG_FILL_LANE, lane + 1);
        while (cycle < boundary) @(negedge clk_core);
        apb_expect(REG_PROG_STATUS, 32'h0, 32'h1 << lane, "idle buffer not loaded during the burst");
        wait (fill_valid === 1'b1);
        apb_write(REG_FILL_LANE, lane);
      end
    join
    $display("swap: paused burst done at cycle %0d, the next program end near %0d", cycle, boundary + program_vectors(sb));
    if (cycle > boundary + program_vectors(sb) - 60) fail_check("bench: the paused burst ended too close to the next program end");
    apb_expect(REG_PROG_STATUS, 32'h1 << lane, 32'h1 << lane, "idle buffer loaded after fill_last");

    // A second burst to the same lane waits for the swap
    fill_program(lane, sd);
    second_first_beat = first_beat_cycle;
    while (u_tx.played[lane].size() < count + 3) @(negedge clk_core);
    if (u_tx.played[lane][count] != sb || u_tx.played[lane][count + 1] != sc || u_tx.played[lane][count + 2] != sd) begin
      fail_check($sformatf("lane %0d played %0d, %0d, %0d after the paused burst, expected %0d, %0d, %0d", lane,
                           u_tx.played[lane][count], u_tx.played[lane][count + 1], u_tx.played[lane][count + 2], sb, sc, sd));
    end
    // prog_buf changes after E0 - 1 of the first read, so fill_ready is high after E0 + 2
    if (second_first_beat != u_tx.played_read[lane][count + 1] + 3) begin
      fail_check($sformatf("second burst took its first beat at edge %0d, expected %0d, three edges after lane %0d swapped in the waiting program",
                           second_first_beat, u_tx.played_read[lane][count + 1] + 3, lane));
    end
    $display("swap: second burst first beat at cycle %0d, the waiting program's first read at %0d", second_first_beat,
             u_tx.played_read[lane][count + 1]);
    for (int other = 0; other < LANES; other++) set_loop(other, 1'b0);
    wait_idle(3000);
    apb_expect(REG_PROG_STATUS, 32'h0, 32'hFF, "no idle buffer loaded at the end");
  endtask

  // Every lane fails every compared word while the fail stream stalls

  task automatic run_fail();
    int lead [LANES];
    int previous_lane;
    int first_drained;
    int kept_first;
    int kept_second;
    int lost_top;
    longint failures;
    longint lost_lanes;
    logic [31:0] data;
    logic [31:0] kept;
    longint bits;
    longint bit_errors;
    longint word_errors;
    bit overflow;

    bring_up(LCTRL_TX | LCTRL_RX, 1'b1);
    calibrate();
    for (int lane = 0; lane < LANES; lane++) lead[lane] = 3;
    aim(lead);
    fill_all(KIND_FAIL);
    rearm('1);
    clear_lane_status();
    apb_write(REG_BOND_START, release_start);
    u_fail.expect_records = 1'b1;
    u_fail.order_limit = int'(expected_count(2, 0, 2)) - 64;
    u_fail.set_flow(1'b0);
    pulse_start();

    // First stall: one log fills
    while (cycle < start_cycle + release_start + 320) @(negedge clk_core);
    apb_read(REG_FAIL_KEPT, kept);
    kept_first = int'(kept);
    if (kept_first <= 256 || kept_first > 256 + 16) begin
      fail_check($sformatf("fail log kept %0d records with the stream stalled, expected one full log and a few in the other", kept_first));
    end

    // Drain the few records of the draining log, then stall again so that
    // the full log becomes the draining one and the other fills as well
    u_fail.take(kept_first - 256);
    repeat (300) @(negedge clk_core);
    apb_read(REG_FAIL_KEPT, kept);
    kept_second = int'(kept);
    if (kept_second != kept_first + 256) fail_check($sformatf("fail log kept %0d records after the second stall, expected %0d", kept_second, kept_first + 256));

    // Drain everything
    u_fail.set_flow(1'b1);
    wait_idle(3000);
    repeat (400) @(negedge clk_core);

    apb_read(REG_FAIL_KEPT, kept);
    apb_read(REG_FAIL_LOST, data);
    lost_top = int'(data);
    apb_write(REG_CNT_CTRL, 32'hFF);
    failures = 0;
    lost_lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read(lane, LREG_FAIL_LOST, data);
      lost_lanes += data;
      read_counters(lane, bits, bit_errors, word_errors, overflow);
      failures += word_errors;
      if (bits != expected_count(2, lane, 0) || bit_errors != expected_count(2, lane, 1) || word_errors != expected_count(2, lane, 2)) begin
        fail_check($sformatf("fail lane %0d: counters %0d, %0d, %0d, expected %0d, %0d, %0d", lane, bits, bit_errors, word_errors,
                             expected_count(2, lane, 0), expected_count(2, lane, 1), expected_count(2, lane, 2)));
      end
      if (u_fail.received_lane[lane] == 0) fail_check($sformatf("no record of lane %0d reached the fail stream", lane));
    end
    $display("fail: %0d failures, kept %0d, lost at the top %0d, lost in the lanes %0d, drained %0d, round-robin breaks %0d",
             failures, kept, lost_top, lost_lanes, u_fail.received, u_fail.order_breaks);
    if (longint'(kept) + lost_top + lost_lanes != failures) begin
      fail_check($sformatf("kept %0d + top lost %0d + lane lost %0d != failures %0d", kept, lost_top, lost_lanes, failures));
    end
    if (u_fail.received != int'(kept)) fail_check($sformatf("fail stream delivered %0d records, FAIL_KEPT %0d", u_fail.received, kept));
    // Records are lost at the top only while the collecting log is full, so the
    // kept order may break only where a log of 256 records begins
    foreach (u_fail.break_at[i]) begin
      if (u_fail.break_at[i] < kept_first || (u_fail.break_at[i] - kept_first) % 256 != 0) begin
        fail_check($sformatf("kept record %0d left the round-robin order, away from a log boundary (first log %0d records)",
                             u_fail.break_at[i], kept_first - 256));
      end
    end
    if (u_fail.order_breaks > 0 && lost_top == 0) fail_check("kept records left the round-robin order with none lost at the top");
    apb_read(REG_IRQ_STATUS, data);
    if (data[8] != (lost_top > 0)) fail_check($sformatf("IRQ_STATUS fail log lost bit %0d with %0d records lost at the top", data[8], lost_top));

    // With fail_enable low the logs take nothing: each lane's FIFO keeps its
    // first four records and counts the rest as lost
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_CNT_CTRL, 32'hFF00);
    rearm('1);
    clear_lane_status();
    pulse_start();
    wait_idle(3000);
    repeat (200) @(negedge clk_core);
    apb_expect(REG_FAIL_KEPT, kept, '1, "FAIL_KEPT with fail_enable low");
    apb_write(REG_CNT_CTRL, 32'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read(lane, LREG_FAIL_LOST, data);
      read_counters(lane, bits, bit_errors, word_errors, overflow);
      if (word_errors != expected_count(2, lane, 2) || longint'(data) != word_errors - 4) begin
        fail_check($sformatf("fail_enable low, lane %0d: %0d word errors and FAIL_LOST %0d, expected %0d and %0d", lane, word_errors, data,
                             expected_count(2, lane, 2), expected_count(2, lane, 2) - 4));
      end
    end
    if (u_fail.received != int'(kept)) fail_check($sformatf("records reached the fail stream with fail_enable low (%0d in all)", u_fail.received));

    // Enabled again with the stream stalled, the logs collect the records that
    // waited in the lanes, four a lane in index order. Sixteen of them leave,
    // which swaps the logs, and four more rounds fill the collecting log with
    // exactly 128 records. Once fail_ready rises the rest leave one a cycle,
    // with one cycle for the swap.
    previous_lane = u_fail.previous_lane;
    u_fail.clear();
    u_fail.previous_lane = previous_lane;
    u_fail.round_size = 4;
    u_fail.set_flow(1'b0);
    apb_write(REG_CTRL, 32'h1);
    repeat (200) @(negedge clk_core);
    apb_expect(REG_FAIL_KEPT, kept + 4 * LANES, '1, "FAIL_KEPT after fail_enable returns");
    if (u_fail.received != 0) fail_check($sformatf("%0d records taken with fail_ready low", u_fail.received));
    u_fail.take(16);
    for (int round = 1; round < HELD_ROUNDS; round++) begin
      apb_write(REG_CTRL, 32'h0);
      rearm('1);
      clear_lane_status();
      pulse_start();
      wait_idle(3000);
      repeat (200) @(negedge clk_core);
      apb_write(REG_CTRL, 32'h1);
      repeat (100) @(negedge clk_core);
    end
    apb_expect(REG_FAIL_KEPT, kept + HELD_ROUNDS * 4 * LANES, '1, "FAIL_KEPT after the rounds of held records");
    if (u_fail.received != 16) fail_check($sformatf("%0d records taken with fail_ready low, expected 16", u_fail.received));

    u_fail.set_flow(1'b1);
    while (u_fail.received == 16 && cycle < start_cycle + 20000) @(negedge clk_core);
    first_drained = u_fail.last_cycle;
    repeat (400) @(negedge clk_core);
    if (u_fail.received != HELD_ROUNDS * 4 * LANES) begin
      fail_check($sformatf("%0d held records reached the fail stream, expected %0d", u_fail.received, HELD_ROUNDS * 4 * LANES));
    end
    if (u_fail.order_breaks != 0) fail_check($sformatf("held records left the round-robin order %0d times", u_fail.order_breaks));
    $display("fail: %0d held records, the last %0d drained in cycles %0d to %0d, first lane after %0d", u_fail.received,
             u_fail.received - 16, first_drained, u_fail.last_cycle, previous_lane);
    if (u_fail.last_cycle - first_drained > HELD_ROUNDS * 4 * LANES - 16) begin
      fail_check($sformatf("%0d held records took %0d cycles to drain with fail_ready high, expected one a cycle and one for the swap",
                           HELD_ROUNDS * 4 * LANES - 16, u_fail.last_cycle - first_drained + 1));
    end
    u_fail.round_size = 0;
  endtask

  // Core reset alone in mid-traffic, then the first cycle after it

  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit aborted;
    bit release_error;
    int first_ready;
    int released;

    bring_up(LCTRL_TX | LCTRL_RX | LCTRL_LOOP, 1'b1);
    apb_write(REG_BOND_START, 32'h40);
    fill_all(KIND_HOLD);
    pulse_start();
    for (int lane = 0; lane < LANES; lane++) u_tx.allow_replay(lane, 1'b1);
    fill_all(KIND_HOLD);
    while (u_tx.idle_loaded[0]) @(negedge clk_core);
    set_fill_lane(0);

    // Reset in the middle of a burst and of an APB read
    fork
      fill_program(0, program_id(KIND_W0, 0));
      begin
        repeat (20) @(negedge clk_core);
        fork
          begin
            apb_access(1'b0, REG_ID, '0, data, error, aborted);
            $display("reset_core: APB read in flight at the reset: data %08h, pslverr %0d", data, error);
            if (!error && data != ID_VALUE) fail_check($sformatf("APB read across the core reset returned %08h without pslverr", data));
          end
          begin
            repeat (30) @(negedge clk_core);
            assert_core_reset();
          end
        join
        fill_abort = 1'b1;
      end
    join

    // Access while the core is in reset
    fill_valid = 1'b0;
    repeat (6) @(negedge pclk);
    apb_access(1'b1, REG_BOND_START, 32'h1234, unused, error, aborted);
    if (!error || aborted) fail_check($sformatf("APB write during the core reset: pslverr %0d, aborted %0d", error, aborted));
    apb_access(1'b0, REG_ID, '0, data, error, aborted);
    if (!error || aborted) fail_check($sformatf("APB read during the core reset: pslverr %0d, aborted %0d", error, aborted));

    // A fill beat waits across the release and is taken in the first ready cycle
    @(negedge clk_core);
    fill_data = program_beat(program_id(KIND_HOLD, 0), 0);
    fill_last = 1'b0;
    fill_valid = 1'b1;
    release_core_reset();
    released = cycle;
    first_ready = -1;
    fork
      begin
        apb_access(1'b1, REG_BOND_START, 32'h77, unused, release_error, aborted);
        $display("reset_core: APB write issued at the core release: pslverr %0d", release_error);
        if (aborted) fail_check("APB write issued at the core release did not complete");
      end
      do begin
        @(core_sample);
        if (fill_ready && first_ready < 0) first_ready = cycle + 1 - released;
      end while (first_ready < 0 && cycle < released + 20);
    join
    if (first_ready < 0) fail_check("fill_ready did not rise after the core reset");
    $display("reset_core: first fill beat taken %0d cycles after rst_core_n rose", first_ready);
    @(negedge clk_core);
    for (int beat = 1; beat < (program_words(program_id(KIND_HOLD, 0)) + 1) / 2; beat++) begin
      fill_data = program_beat(program_id(KIND_HOLD, 0), beat);
      fill_last = beat == (program_words(program_id(KIND_HOLD, 0)) + 1) / 2 - 1;
      do @(core_sample); while (!fill_ready);
      @(negedge clk_core);
    end
    fill_valid = 1'b0;
    fill_last = 1'b0;
    if (first_ready != 5) fail_check($sformatf("fill beat waiting across the core reset taken at edge %0d, expected 5", first_ready));
    wait_apb_sees_core();
    apb_expect(REG_PROG_STATUS, 32'h0001, 32'hFFFF, "fill accepted right after the core reset");
    apb_expect(REG_BOND_START, release_error ? 32'h0 : 32'h77, 32'hFFFFFFFF, "BOND_START after writes during and right after the core reset");
    apb_write(REG_BOND_START, 32'h0);

    // global_start sampled at each of the first edges after the release: the
    // core acts on its inputs from edge 4, so edges 1 to 3 start nothing and
    // edge 4 on start every lane, and the bonding count with them
    for (int offset = 1; offset <= 6; offset++) begin
      repeat (40) @(negedge clk_core);
      assert_core_reset();
      repeat (12) @(negedge clk_core);
      release_core_reset();
      released = cycle;
      first_ready = -1;
      fork
        begin
          repeat (offset - 1) @(negedge clk_core);
          global_start = 1'b1;
          @(negedge clk_core);
          global_start = 1'b0;
        end
        begin
          do begin
            @(core_sample);
            if (fill_ready && first_ready < 0) first_ready = cycle + 1 - released;
          end while (cycle < released + 12);
        end
      join
      wait_apb_sees_core();
      apb_read(REG_LANE_STATUS, data);
      $display("reset_core: start sampled at edge %0d after the release (fill_ready first at edge %0d): running lanes %02h",
               offset, first_ready, data[15:8]);
      if (first_ready != 5) fail_check($sformatf("fill_ready first high for edge %0d after the core reset, expected 5", first_ready));
      if (data[15:8] != (offset >= 4 ? 8'hFF : 8'h00)) begin
        fail_check($sformatf("start sampled at edge %0d after the core reset: running lanes %02h, expected %02h",
                             offset, data[15:8], offset >= 4 ? 8'hFF : 8'h00));
      end
      apb_read(REG_BOND_STATUS, data);
      if (data[8] != (offset >= 4)) fail_check($sformatf("start sampled at edge %0d after the core reset: bonding release %0d", offset, data[8]));
    end

    // Core reset asserted at steps across the three pclk cycles before an access
    // starts and held past its end. The APB side sees the reset from the second
    // pclk edge after the assertion, so the access either fails at once or waits
    // until the APB side has seen the core in reset for eight cycles.
    for (int delay = 6; delay <= 34; delay += 4) begin
      bit write;
      int asserted_edge;
      int seen_edge;
      int expected_waits;

      write = delay % 8 == 6;
      @(negedge pclk);
      fork
        begin
          repeat (2) @(negedge pclk);
          apb_access(write, write ? REG_BOND_START : REG_ID, 32'h5A5A, data, error, aborted);
        end
        begin
          #(delay);
          rst_core_n = 1'b0;
          core_in_reset = 1'b1;
          core_reset_cycle = cycle;
          u_tx.core_reset();
          asserted_edge = pclk_edges;
          repeat (16) @(negedge pclk);
        end
      join
      release_core_reset();

      seen_edge = asserted_edge + 3;
      expected_waits = seen_edge <= apb_setup_edge ? 0 : seen_edge - apb_setup_edge + 7;
      $display("reset_core: core reset %0d ns after a negedge, %0d edges before the setup edge: %s with %0d wait states, pslverr %0d",
               delay, apb_setup_edge - asserted_edge, write ? "write" : "read", apb_waits, error);
      if (aborted || !error || data != '0) begin
        fail_check($sformatf("%s set up at pclk edge %0d across a core reset asserted after edge %0d: pslverr %0d, prdata %08h, aborted %0d",
                             write ? "write" : "read", apb_setup_edge, asserted_edge, error, data, aborted));
      end else if (apb_waits != expected_waits) begin
        fail_check($sformatf("%s set up at pclk edge %0d across a core reset asserted after edge %0d: %0d wait states, expected %0d",
                             write ? "write" : "read", apb_setup_edge, asserted_edge, apb_waits, expected_waits));
      end
      wait_apb_sees_core();
    end
    apb_expect(REG_BOND_START, 32'h0, '1, "BOND_START after writes refused across a core reset");

    // Back to traffic
    bring_up_lanes_after_reset();
  endtask

  // The APB side learns the core's release through synchronizers on pclk
  task automatic wait_apb_sees_core();
    repeat (10) @(negedge pclk);
  endtask

  task automatic bring_up_lanes_after_reset();
    for (int lane = 0; lane < LANES; lane++) set_loop(lane, 1'b0);
    repeat (40) @(negedge clk_core);
    for (int lane = 0; lane < LANES; lane++) begin
      u_tx.enable(lane);
      u_tx.allow_replay(lane, 1'b1);
    end
    fill_all(KIND_W0);
    pulse_start();
    wait_idle(2000);
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_tx.played[lane].size() == 0 || u_tx.played[lane][$] != program_id(KIND_W0, lane)) begin
        fail_check($sformatf("lane %0d did not play its program after the core reset", lane));
      end
    end
  endtask

  // Every field of the writable registers reads back, unused bits read 0 and
  // writes to read-only registers change nothing
  task automatic check_register_fields();
    logic [11:0] read_only [6] = '{REG_BOND_STATUS, REG_FAIL_KEPT, REG_FAIL_LOST, REG_PROG_STATUS, REG_LANE_STATUS, REG_ID};
    logic [31:0] kept_value [6];
    logic [31:0] value;

    // No lane has left its program yet
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h200, "program end bit while every lane loops");

    // Writable top registers
    apb_write(REG_CTRL, 32'hFFFF_FEFE);
    apb_expect(REG_CTRL, 32'h0, '1, "CTRL with fail_enable 0");
    apb_write(REG_CTRL, 32'hFFFF_FEFF);
    apb_expect(REG_CTRL, 32'h1, '1, "CTRL with fail_enable 1");
    foreach (FIELD_PATTERNS[i]) begin
      value = FIELD_PATTERNS[i];
      apb_write(REG_FILL_LANE, value);
      apb_write(REG_BOND_START, ~value);
      apb_write(REG_IRQ_ENABLE, value);
      apb_expect(REG_FILL_LANE, value & 32'h7, '1, "FILL_LANE read back");
      apb_expect(REG_BOND_START, ~value & 32'hFFFF, '1, "BOND_START read back");
      apb_expect(REG_IRQ_ENABLE, value & 32'h3FF, '1, "IRQ_ENABLE read back");
    end

    // Read-only registers, with the writable ones holding the last pattern
    foreach (read_only[i]) apb_read(read_only[i], kept_value[i]);
    foreach (read_only[i]) apb_write(read_only[i], ~kept_value[i]);
    foreach (read_only[i]) apb_expect(read_only[i], kept_value[i], '1, "read-only register after a write");
    apb_expect(REG_CTRL, 32'h1, '1, "CTRL after writes to read-only registers");
    apb_expect(REG_FILL_LANE, value & 32'h7, '1, "FILL_LANE after writes to read-only registers");
    apb_expect(REG_BOND_START, ~value & 32'hFFFF, '1, "BOND_START after writes to read-only registers");
    apb_expect(REG_IRQ_ENABLE, value & 32'h3FF, '1, "IRQ_ENABLE after writes to read-only registers");

    // One mask register in every lane window, each lane its own value
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write(lane, LREG_MASK_BASE + 14, 32'h5A00_0000 | (lane << 16) | (~lane & 'hFF));
      lane_write(lane, LREG_MASK_BASE + 15, 32'hFFFF_FF00 | (8'h11 * lane));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      apb_expect(lane_reg(lane, LREG_MASK_BASE + 14), 32'h5A00_0000 | (lane << 16) | (~lane & 'hFF), '1, $sformatf("lane %0d MASK7_LO", lane));
      apb_expect(lane_reg(lane, LREG_MASK_BASE + 15), 8'h11 * lane, '1, $sformatf("lane %0d MASK7_HI", lane));
      lane_write(lane, LREG_MASK_BASE + 14, 32'h0);
      lane_write(lane, LREG_MASK_BASE + 15, 32'h0);
    end

    // Restore the run's settings
    apb_write(REG_FILL_LANE, fill_lane);
    apb_write(REG_BOND_START, LONG_BOND_START);
    apb_write(REG_IRQ_ENABLE, 32'h0F0);
  endtask

  // APB reset alone in mid-traffic

  task automatic run_reset_apb();
    logic [11:0] bad_address [7] = '{12'h002, 12'h030, 12'h7FC, 12'h814, 12'h868, 12'h89C, 12'hFFC};
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit aborted;

    bring_up(LCTRL_TX | LCTRL_RX | LCTRL_LOOP, 1'b1);
    apb_write(REG_BOND_START, LONG_BOND_START);
    apb_write(REG_IRQ_ENABLE, 32'h0F0);
    fill_all(KIND_HOLD);

    // global_start held high for many cycles starts once, at its rising edge
    @(negedge clk_core);
    global_start = 1'b1;
    @(negedge clk_core);
    start_cycle = cycle;
    u_tx.note_start(start_cycle);
    repeat (60) @(negedge clk_core);
    global_start = 1'b0;
    for (int lane = 0; lane < LANES; lane++) u_tx.allow_replay(lane, 1'b1);
    set_fill_lane(5);

    // presetn falls during the access phase of a write
    fork
      apb_access(1'b1, REG_IRQ_ENABLE, 32'h2AA, unused, error, aborted);
      begin
        @(posedge psel);
        @(posedge penable);
        @(negedge pclk);
        presetn = 1'b0;
      end
    join
    if (!aborted) $display("reset_apb: write completed before presetn fell (pslverr %0d)", error);
    repeat (4) @(negedge pclk);

    // First access in the cycle after presetn rises
    presetn = 1'b1;
    apb_now = 1'b1;
    apb_access(1'b0, REG_ID, '0, data, error, aborted);
    if (error || aborted || data != ID_VALUE) fail_check($sformatf("first read after presetn: %08h, pslverr %0d, aborted %0d", data, error, aborted));
    // Set up at the first edge and taken at the sixth, three wait states later
    if (apb_waits != 8) fail_check($sformatf("first read after presetn completed after %0d wait states, expected 8", apb_waits));
    apb_read(REG_IRQ_ENABLE, data);
    if (data[9:0] != 10'h0F0 && data[9:0] != 10'h2AA) fail_check($sformatf("IRQ_ENABLE %03h after a write cut by presetn", data[9:0]));
    apb_expect(REG_BOND_START, LONG_BOND_START, 32'hFFFF, "core register kept across presetn");
    apb_expect(REG_FILL_LANE, 32'h5, 32'h7, "FILL_LANE kept across presetn");

    // Error completions: no wait state, pslverr, prdata 0, no effect
    foreach (bad_address[i]) begin
      repeat (4) @(negedge pclk);
      apb_access(1'b0, bad_address[i], '0, data, error, aborted);
      if (!error || aborted || data != 0 || apb_waits != 0) begin
        fail_check($sformatf("APB read of unmapped %03h: pslverr %0d, prdata %08h, %0d wait states", bad_address[i], error, data, apb_waits));
      end
      repeat (4) @(negedge pclk);
      apb_access(1'b1, bad_address[i], 32'hFFFF_FFFF, data, error, aborted);
      if (!error || aborted || apb_waits != 0) fail_check($sformatf("APB write of unmapped %03h: pslverr %0d, %0d wait states", bad_address[i], error, apb_waits));
    end
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE, '1, "ID after a write to it");
    apb_expect(REG_CNT_CTRL, 32'h0, '1, "CNT_CTRL reads 0");
    check_register_fields();

    // Core traffic went on: the play continues and a fill still lands
    fill_program(5, program_id(KIND_W0, 5));
    wait_play(5, program_id(KIND_W0, 5), 2000, "lane 5 swapping in the program filled after presetn");
    for (int lane = 0; lane < LANES; lane++) set_loop(lane, 1'b0);
    wait_idle(2000);
    check_irq_enables();

    // The bonding count runs through all sixteen bits to its release
    while (cycle < start_cycle + LONG_BOND_START - 100) @(negedge clk_core);
    apb_expect(REG_BOND_STATUS, 32'h0, 32'h100, "no release before BOND_START");
    while (cycle < start_cycle + LONG_BOND_START + 40) @(negedge clk_core);
    apb_expect(REG_BOND_STATUS, 32'h100, 32'h100, "release at BOND_START");
  endtask

  // irq follows each IRQ_STATUS bit through its own enable alone
  task automatic check_irq_enables();
    logic [31:0] status;
    apb_read(REG_IRQ_STATUS, status);
    if (!status[9]) fail_check($sformatf("IRQ_STATUS %03h lacks the program end bit after the lanes stopped", status[9:0]));
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      apb_write(REG_IRQ_ENABLE, 32'h1 << bit_index);
      repeat (4) @(negedge pclk);
      if (irq !== status[bit_index]) begin
        fail_check($sformatf("irq %0b with IRQ_STATUS %03h and only enable bit %0d set", irq, status[9:0], bit_index));
      end
    end
    apb_write(REG_IRQ_ENABLE, ~status);
    repeat (4) @(negedge pclk);
    if (irq !== 1'b0) fail_check($sformatf("irq %0b with every set IRQ_STATUS bit disabled", irq));
    apb_write(REG_IRQ_STATUS, 32'h200);
    apb_expect(REG_IRQ_STATUS, status & 32'h1FF, 32'h3FF, "IRQ_STATUS after clearing the program end bit");
  endtask

  // Rx reset of one lane in mid-traffic

  task automatic run_reset_rx();
    int lead [LANES];
    int lane;
    logic [31:0] data;
    lane = 3;

    bring_up(LCTRL_TX | LCTRL_RX, 1'b1);
    wake_idle_lanes(LCTRL_TX | LCTRL_RX);
    calibrate();
    for (int other = 0; other < LANES; other++) lead[other] = 3;
    aim(lead);
    fill_all(KIND_W0);
    rearm('1);
    clear_lane_status();
    apb_write(REG_BOND_START, release_start);
    for (int other = 0; other < LANES; other++) begin
      set_loop(other, 1'b1);
      u_tx.allow_replay(other, 1'b0);
    end
    pulse_start();
    fill_all(KIND_W0 + 1);
    wait_play(0, program_id(KIND_W0 + 1, 0), 2000, "lane 0 playing its second program");
    for (int other = 0; other < LANES; other++) set_loop(other, 1'b0);

    // Lane 3 alone, in the middle of the second program
    repeat (100) @(negedge clk_core);
    rx_rst_n[lane] = 1'b0;
    repeat (20) @(posedge rx_clk[lane]);
    @(negedge rx_clk[lane]);
    fork
      rx_rst_n[lane] = 1'b1;
      lane_read(lane, LREG_EB_FILL, data);
    join
    repeat (100) @(negedge clk_core);
    apb_read(REG_LANE_STATUS, data);
    if (data[7:0] != 8'hFF || data[23:16] != (8'hFF & ~(8'h1 << lane))) begin
      fail_check($sformatf("LANE_STATUS %06h after the rx reset of lane %0d: expected all locked, all but lane %0d comparing", data, lane, lane));
    end
    wait_idle(3000);
    repeat (200) @(negedge clk_core);

    // The other lanes compared the whole stream; lane 3 stopped without errors
    apb_write(REG_CNT_CTRL, 32'hFF);
    for (int other = 0; other < LANES; other++) begin
      if (other == lane) begin
        longint bits;
        longint bit_errors;
        longint word_errors;
        bit overflow;
        read_counters(lane, bits, bit_errors, word_errors, overflow);
        if (bit_errors != 0 || word_errors != 0 || bits >= expected_count(3, lane, 0) || bits == 0) begin
          fail_check($sformatf("rx reset lane %0d: counters %0d, %0d, %0d", lane, bits, bit_errors, word_errors));
        end
        lane_read(lane, LREG_STATUS, data);
        if (!data[ST_EB_RESTART] || !data[ST_EXPECT_OVERRUN]) begin
          fail_check($sformatf("lane %0d STATUS %05h after its rx reset lacks the EB restart or expect overrun bit", lane, data));
        end
      end else begin
        check_counters(other, expected_count(3, other, 0), expected_count(3, other, 1), expected_count(3, other, 2), "rx reset");
        check_sticky(other, 32'h1 << ST_EXPECT_UNDERRUN, "rx reset, other lane");
      end
    end

    // The lane waits for a new release and compares again, and a second start comes while
    // that run reads vectors with expected words
    apb_write(REG_CNT_CTRL, 32'hFF00);
    fill_all(KIND_W0);
    rearm('1);
    clear_lane_status();
    pulse_start();
    restart_case(program_id(KIND_W0, 0), "after the rx reset");
    wait_idle(2000);
    repeat (200) @(negedge clk_core);
    check_scenario_counters(1, '1, "run after the restart");
    for (int other = 0; other < LANES; other++) check_sticky(other, 32'h1 << ST_EXPECT_UNDERRUN, "run after the restart");

    stop_lane_clock((seed + 1) % LANES, ~(LANES'(1) << ((seed + 1) % LANES)));
  endtask

  // A start RESTART_LEAD cycles into the compare of the run begun at start_cycle. The
  // counters of that run are taken and cleared between the second start and its release,
  // and that run must have compared without an error.
  task automatic restart_case(input int id, input string what);
    int first_start;
    int vector;
    int cleared;
    longint bits;
    longint bit_errors;
    longint word_errors;
    bit overflow;

    // BOND_STATUS is read early enough to see this run's release before the second start
    first_start = start_cycle;
    while (cycle < first_start + release_start + 12) @(negedge clk_core);
    fork
      apb_expect(REG_BOND_STATUS, 32'h1FF, 32'h1FF, {"release ", what});
      begin
        while (cycle < first_start + release_start + RESTART_LEAD - 2) @(negedge clk_core);
        pulse_start();
      end
    join

    // Vector at the pins at the second start, counted from 1; the ten behind it were read
    // before the start took effect and must all carry expected words
    vector = 1;
    while (vector_offset(vector + 1) <= start_cycle - first_start) vector++;
    $display("restart: second start %0d cycles after the first, vector %0d of %0d at the pins", start_cycle - first_start,
             vector, program_vectors(id));
    for (int index = vector; index < vector + 10; index++) begin
      if (index >= program_vectors(id) || !program_word(id, vector_address(id, index))[83]) begin
        fail_check("bench: the second start did not come while vectors with expected words were read");
        break;
      end
    end

    repeat (8) @(negedge clk_core);
    apb_write(REG_CNT_CTRL, 32'hFFFF);
    cleared = cycle;
    if (cleared > start_cycle + release_start - 2) begin
      fail_check($sformatf("bench: the counters' clear ended at cycle %0d, after the release at %0d", cleared, start_cycle + release_start));
    end
    while (cycle < start_cycle + release_start + 30) @(negedge clk_core);
    apb_expect(REG_BOND_STATUS, 32'h1FF, 32'h1FF, "release after the restart");
    for (int lane = 0; lane < LANES; lane++) begin
      read_counters(lane, bits, bit_errors, word_errors, overflow);
      if (bits == 0 || bit_errors != 0 || word_errors != 0 || overflow) begin
        fail_check($sformatf("run cut by the restart, lane %0d: bits %0d, bit errors %0d, word errors %0d, overflow %0d",
                             lane, bits, bit_errors, word_errors, overflow));
      end
    end
  endtask

  // Port-only forms of the skew and fail tests, at phases drawn from the seed
`include "tb/pgen_top_skew_ports.svh"
`include "tb/pgen_top_fail_ports.svh"
`include "tb/pgen_top_prbs_ports.svh"
`include "tb/pgen_top_rx_idle.svh"

endmodule
