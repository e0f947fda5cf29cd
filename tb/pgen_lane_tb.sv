// Lane testbench: program buffers, far end and the top's side of every lane port
module pgen_lane_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import lane_tb_pkg::*;

  // The program's first expected word enters the expect queue EXPECT_QUEUED - 1 cycles before
  // the edge at which the lane acts on the release, so that the first compare, one cycle
  // after that edge, finds 7 (8b/10b) or 12 (128b/130b) words queued. A vector read at edge
  // E0 puts its expected word into the queue at E0 + 7.
  localparam int READ_TO_QUEUE = 7;
  localparam int EXPECT_QUEUED [2] = '{7, 12};

  // The deskew FIFO holds the marker and seven words, so the marker must reach its head one
  // to seven cycles before the lane acts on the release. The lane acts d = 0 to 6 cycles after
  // it samples bond_release, so with a large d the release is due before the marker arrives.
  // Each start therefore predicts the arrival from its marker word's cycle and the round trip
  // that calibration measured, which the elastic buffer keeps from start to start, and aims
  // at the middle of 1 to 7.
  localparam int READY_LEAD_MIN = 1;
  localparam int READY_LEAD_MAX = 7;
  localparam int READY_LEAD_AIM = 4;
  // the prediction's error seen over seeds and rates, plus one
  localparam int READY_ERROR = 4;

  // starts timed from a SKP block at the pin, or at once with -1
  int start_after_skp = -1;

  // starts at this edge modulo 13, or at once with -1
  int start_phase = -1;

  // EB_LEVELS written as the reset values of the depth in force
  logic levels_from_depth = 1'b0;

  // run settings
  string test_name = "vectors8";
  string case_name;
  string run_name;
  string case_dir;
  int ppm = 0;
  int unsigned seed = 1;
  real period_ns = 0.941;
  real rx_period_ns;
  int unsigned random_state;

  // lane ports
  logic        clk_core = 1'b0;
  logic        rx_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [2:0]  lane_id = '0;
  logic [39:0] rx_data;
  logic [39:0] far_rx_data;
  logic        tx_fwd;
  logic [39:0] tx_data;
  logic        prog_rd_en;
  logic        prog_buf;
  logic [7:0]  prog_addr;
  logic [127:0] prog_data = '0;
  logic        cfg_wr_en = 1'b0;
  logic        cfg_rd_en = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        cnt_snap = 1'b0;
  logic        cnt_clear = 1'b0;
  logic        seq_start = 1'b0;
  logic        seq_swap;
  logic        bond_release = 1'b0;
  logic        bond_ready;
  logic        fail_rec_valid;
  logic        fail_rec_ready;
  logic [63:0] fail_rec_data;
  logic        stat_locked;
  logic        stat_running;
  logic        stat_comparing;
  logic        stat_fault;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  pgen_lane dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .lane_id        (lane_id),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .tx_fwd         (tx_fwd),
    .tx_data        (tx_data),
    .prog_rd_en     (prog_rd_en),
    .prog_buf       (prog_buf),
    .prog_addr      (prog_addr),
    .prog_data      (prog_data),
    .cfg_wr_en      (cfg_wr_en),
    .cfg_rd_en      (cfg_rd_en),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cnt_snap       (cnt_snap),
    .cnt_clear      (cnt_clear),
    .seq_start      (seq_start),
    .seq_swap       (seq_swap),
    .bond_release   (bond_release),
    .bond_ready     (bond_ready),
    .fail_rec_valid (fail_rec_valid),
    .fail_rec_ready (fail_rec_ready),
    .fail_rec_data  (fail_rec_data),
    .stat_locked    (stat_locked),
    .stat_running   (stat_running),
    .stat_comparing (stat_comparing),
    .stat_fault     (stat_fault),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // far end and transmit checker
  logic far_enable = 1'b0;
  logic far_mode = 1'b0;
  logic far_prbs = 1'b0;
  int   far_target_bits = 240;
  logic far_shift_strobe = 1'b0;
  int   far_shift_bits = 0;
  logic far_inject = 1'b0;
  logic far_every_word = 1'b0;
  logic far_keep_skp = 1'b0;
  logic far_vary_skp = 1'b0;
  logic far_go = 1'b0;
  int   far_prbs_words = 0;
  logic [30:0] far_prbs_seed = 31'h7FFFFFFF;
  int unsigned far_random_seed = 1;
  int   far_skp_groups = 0;
  logic far_comma_hold = 1'b0;
  int   far_commas_allowed = 0;
  int   far_stray_comma = 0;
  logic far_error_strobe = 1'b0;
  logic [31:0] far_error_mask = '0;
  logic far_train = 1'b0;
  logic far_header_strobe = 1'b0;
  logic [95:0] far_header_mask = '0;
  logic far_search_strobe = 1'b0;
  int   far_search_bits = 0;
  logic far_probe_strobe = 1'b0;
  logic [31:0][3:0] far_probe_list = '0;
  int   far_probe_length = 0;
  logic check_strobe = 1'b0;
  int   check_stream = -1;
  int unsigned cycle = 0;

  lane_far_end u_far_end (
    .clk_core      (clk_core),
    .rx_clk        (rx_clk),
    .tx_data       (tx_data),
    .rx_data       (far_rx_data),
    .enable        (far_enable),
    .mode          (far_mode),
    .prbs_source   (far_prbs),
    .target_bits   (far_target_bits),
    .shift_strobe  (far_shift_strobe),
    .shift_bits    (far_shift_bits),
    .inject_enable (far_inject),
    .every_word    (far_every_word),
    .keep_skp      (far_keep_skp),
    .vary_skp      (far_vary_skp),
    .prbs_go       (far_go),
    .prbs_words    (far_prbs_words),
    .prbs_seed     (far_prbs_seed),
    .random_seed   (far_random_seed),
    .skp_groups    (far_skp_groups),
    .comma_hold    (far_comma_hold),
    .commas_allowed (far_commas_allowed),
    .stray_comma   (far_stray_comma),
    .error_strobe  (far_error_strobe),
    .error_mask    (far_error_mask),
    .train_go      (far_train),
    .header_strobe (far_header_strobe),
    .header_mask   (far_header_mask),
    .search_strobe (far_search_strobe),
    .search_bits   (far_search_bits),
    .probe_strobe  (far_probe_strobe),
    .probe_list    (far_probe_list),
    .probe_length  (far_probe_length)
  );

  // Receive words from the bench in place of the far end: D21.5 in every symbol, and a K28.5 of
  // alternating disparity in symbol 0 for each comma asked for. Neither pattern, nor any seam
  // between them, holds a comma at another bit offset.
  localparam logic [39:0] PROBE_FILLER = 40'h55_5555_5555;

  logic probe_drive = 1'b0;
  int probe_commas = 0;
  int probe_sent = 0;
  logic probe_rd_plus = 1'b0;
  logic [39:0] probe_data = PROBE_FILLER;

  always @(posedge rx_clk) begin
    if (probe_sent < probe_commas) begin
      probe_data <= {PROBE_FILLER[39:10], probe_rd_plus ? K28_5_PLUS : K28_5_MINUS};
      probe_rd_plus <= !probe_rd_plus;
      probe_sent <= probe_sent + 1;
    end else begin
      probe_data <= PROBE_FILLER;
    end
  end

  assign rx_data = probe_drive ? probe_data : far_rx_data;

  // No output is judged before the reset has acted: a gate-level start may hold anything
  logic outputs_judged = 1'b0;

  // SKP_INTERVAL and mode as last written, for the line check
  int line_skp_interval = SKP_INTERVAL_RESET;
  logic line_strobe = 1'b0;

  lane_tx_check u_tx_check (
    .clk_core   (clk_core),
    .judge      (outputs_judged),
    .cycle      (cycle),
    .tx_data    (tx_data),
    .tx_fwd     (tx_fwd),
    .core_rst_n (core_rst_n),
    .skp_interval (line_skp_interval),
    .line_strobe (line_strobe),
    .prog_rd_en (prog_rd_en),
    .prog_buf   (prog_buf),
    .prog_addr  (prog_addr),
    .mode       (far_mode),
    .arm_strobe (check_strobe),
    .arm_stream (check_stream)
  );

  // case files
  logic [31:0] params [0:31];
  logic [39:0] register_writes [0:63];
  logic [63:0] results [0:8191];
  logic [127:0] image_file [0:255];

  // program buffers, as the top's two SRAMs of this lane
  logic [127:0] bank [0:511];
  logic loaded [0:1] = '{1'b0, 1'b0};
  logic active_buffer = 1'b0;

  // checks
  int failures = 0;
  logic cfg_busy = 1'b0;
  logic [63:0] records [$];
  int record_mark = 0;
  logic [31:0] ctrl_value;
  int mode;
  int expect_offset;
  int eb_low;
  int eb_target;
  int eb_high;
  logic eb_poll = 1'b0;
  int eb_min = 1000;
  int eb_max = -1;
  int eb_samples = 0;
  int marker_round_trip;
  logic ready_at_release;
  int loop_passes_seen = 0;
  int play_starts = 0;
  logic [6:0] own_delays = '0;
  logic [6:0] shared_delays = '0;
  int watchdog_cycles = 20000;
  int lock_block;

  // clocks
  real core_rise_ns = -1.0;

  initial begin
    real next_edge;
    next_edge = period_ns / 2.0;
    forever begin
      #(next_edge - $realtime);
      if (!clk_core)
        core_rise_ns = $realtime;
      clk_core = ~clk_core;
      next_edge += period_ns / 2.0;
    end
  end

  // The receive clock runs while rx_clock_run is set and stops low. It keeps its edges on the
  // grid that it would have had running from time 0, so a late start moves nothing else.
  logic rx_clock_run = 1'b0;
  int unsigned rx_edges = 0;

  initial begin
    real next_edge;
    wait (rx_period_ns > 0.0);
    next_edge = rx_period_ns * real'(random_state % 1000) / 1000.0;
    forever begin
      if (!rx_clock_run && !rx_clk) begin
        wait (rx_clock_run);
        while (next_edge < $realtime)
          next_edge += rx_period_ns;
      end
      #(next_edge - $realtime);
      rx_clk = ~rx_clk;
      next_edge += rx_period_ns / 2.0;
    end
  end

  always @(posedge rx_clk)
    rx_edges++;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Forwarded clock against the core clock
  // tx_fwd must rise in the time step of a clk_core rise, and tx_data may only change in
  // such a step. Where the gate forwards no edge, the port register may still change: to zero
  // after tx_enable clears, and to the first line word one edge before the gate opens.
  real fwd_rise_ns = -1.0;
  real data_change_ns = -1.0;
  real data_checked_ns = -1.0;
  logic tx_enable_written = 1'b0;
  int tx_fwd_edges = 0;
  logic opening_due = 1'b0;
  logic [39:0] opening_word;

  always @(posedge tx_fwd) begin
    tx_fwd_edges++;
    fwd_rise_ns = $realtime;
    if (outputs_judged && (clk_core !== 1'b1 || $realtime != core_rise_ns))
      fail($sformatf("tx_fwd rose at %0.3f ns, clk_core last rose at %0.3f ns and is %b", $realtime,
                     core_rise_ns, clk_core));
  end

  always @(tx_data)
    data_change_ns = $realtime;

  always @(negedge clk_core) begin
    if (opening_due && fwd_rise_ns != core_rise_ns)
      fail($sformatf("tx_data changed to %010h with no tx_fwd rise at that edge or the next", opening_word));
    opening_due = 1'b0;
    if (outputs_judged && data_change_ns > data_checked_ns && data_change_ns != fwd_rise_ns) begin
      if (data_change_ns != core_rise_ns)
        fail($sformatf("tx_data changed to %010h at %0.3f ns, off the clk_core edge at %0.3f ns", tx_data,
                       data_change_ns, core_rise_ns));
      else if (!(tx_data === '0 && !tx_enable_written)) begin
        opening_due = 1'b1;
        opening_word = tx_data;
      end
    end
    data_checked_ns = $realtime;
  end

  // program buffer reads and swaps
  assign seq_swap = loaded[!active_buffer];

  // The read address holds between reads, which keeps the buffer's address pins quiet. A
  // core reset clears it.
  logic [7:0] last_prog_addr = '0;
  logic last_core_rst_n = 1'b0;
  logic prog_addr_moved = 1'b0;
  always @(negedge clk_core) begin
    if (!prog_rd_en && outputs_judged && core_rst_n && last_core_rst_n && prog_addr !== last_prog_addr
        && !prog_addr_moved) begin
      prog_addr_moved = 1'b1;
      fail($sformatf("prog_addr moved from %02h to %02h with no read", last_prog_addr, prog_addr));
    end
    last_prog_addr = prog_addr;
    last_core_rst_n = core_rst_n;
  end

  // Program reads since the last start, by the cycle of their edge E0. A vector's expected
  // word reaches the queue at E0 + 7, where play() counts it with the vector at the pin.
  int read_cycles [$];
  logic own_reads = 1'b0;

  always @(posedge clk_core) begin
    if (prog_rd_en) begin
      read_cycles.push_back(int'(cycle));
      prog_data <= bank[{prog_buf, prog_addr}];
    end
    if (prog_rd_en && prog_buf == 1'b0 && prog_addr == 8'd0)
      loop_passes_seen <= loop_passes_seen + 1;
  end

  // a toggle of prog_buf leaves the old buffer idle and empty
  always @(negedge clk_core)
    if (prog_buf != active_buffer) begin
      loaded[active_buffer] = 1'b0;
      active_buffer = prog_buf;
    end

  // last rise of bond_ready, as the cycle after which it shows
  int ready_rise_cycle = -1;
  logic ready_previous = 1'b0;
  always @(posedge clk_core) begin
    if (bond_ready && !ready_previous)
      ready_rise_cycle <= int'(cycle);
    ready_previous <= bond_ready;
  end

  // fail records taken by the top, in some runs only every other cycle
  logic fail_take = 1'b1;
  logic fail_stutter = 1'b0;
  logic stutter_phase = 1'b0;
  always @(negedge clk_core)
    stutter_phase <= !stutter_phase;
  assign fail_rec_ready = fail_take && (!fail_stutter || stutter_phase);

  int record_cycles [$];
  always @(posedge clk_core)
    if (outputs_judged && fail_rec_valid && fail_rec_ready) begin
      records.push_back(fail_rec_data);
      record_cycles.push_back(int'(cycle));
    end

  // elastic buffer level, polled through the register bus
  initial begin
    logic [31:0] value;
    forever begin
      @(negedge clk_core);
      if (eb_poll && !cfg_busy) begin
        cfg_read(REG_EB_FILL, value);
        eb_samples++;
        if (int'(value[5:0]) < eb_min)
          eb_min = int'(value[5:0]);
        if (int'(value[5:0]) > eb_max)
          eb_max = int'(value[5:0]);
      end
    end
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= 30)
      $display("BENCH FAIL %s: cycle %0d: %s", run_name, cycle, text);
  endfunction

  task automatic tick(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic cfg_write(logic [5:0] address, logic [31:0] data);
    while (cfg_busy)
      @(negedge clk_core);
    cfg_busy = 1'b1;
    @(negedge clk_core);
    if (address == REG_CTRL)
      tx_enable_written = data[3];
    if (address == REG_SKP_INTERVAL) begin
      line_skp_interval = int'(data[11:0]);
      line_strobe = !line_strobe;
    end
    cfg_wr_en = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk_core);
    cfg_wr_en = 1'b0;
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_read(logic [5:0] address, output logic [31:0] data);
    while (cfg_busy)
      @(negedge clk_core);
    cfg_busy = 1'b1;
    @(negedge clk_core);
    cfg_rd_en = 1'b1;
    cfg_addr = address;
    @(negedge clk_core);
    cfg_rd_en = 1'b0;
    data = cfg_rdata;
    cfg_busy = 1'b0;
  endtask

  // seq_start for one edge, or with second_gap for two edges that many cycles apart
  task automatic pulse_start(int second_gap = 0);
    @(negedge clk_core);
    read_cycles.delete();
    seq_start = 1'b1;
    for (int i = 1; i <= second_gap; i++) begin
      @(negedge clk_core);
      seq_start = i == second_gap;
      if (seq_start)
        read_cycles.delete();
    end
    @(negedge clk_core);
    seq_start = 1'b0;
  endtask

  task automatic pulse_snap();
    @(negedge clk_core);
    cnt_snap = 1'b1;
    @(negedge clk_core);
    cnt_snap = 1'b0;
  endtask

  task automatic pulse_clear();
    @(negedge clk_core);
    cnt_clear = 1'b1;
    @(negedge clk_core);
    cnt_clear = 1'b0;
  endtask

  task automatic pulse_release();
    @(negedge clk_core);
    bond_release = 1'b1;
    @(negedge clk_core);
    bond_release = 1'b0;
  endtask

  task automatic load_case();
    string path;
    case_dir = $sformatf("tests/cases/%s", case_name);
    path = $sformatf("%s/params.hex", case_dir);
    $readmemh(path, params);
    for (int i = 0; i < 64; i++)
      register_writes[i] = {8'hFF, 32'd0};
    path = $sformatf("%s/regs.hex", case_dir);
    $readmemh(path, register_writes);
    if (register_writes[0][39:32] == 8'hFF) begin
      $display("BENCH FAIL %s: no case files in %s", run_name, case_dir);
      $finish;
    end
    mode = int'(params[P_MODE]);
    expect_offset = int'(params[P_EXPECT_OFFSET]);
    lane_id = params[P_LANE_ID][2:0];
  endtask

  task automatic load_image(int index, int buffer);
    string path;
    path = $sformatf("%s/img_%0d.hex", case_dir, index);
    $readmemh(path, image_file);
    for (int a = 0; a < 256; a++)
      bank[buffer * 256 + a] = image_file[a];
    loaded[buffer] = 1'b1;
  endtask

  task automatic load_results(int index);
    string path;
    for (int i = 0; i < 8192; i++)
      results[i] = '0;
    path = $sformatf("%s/res_%0d.hex", case_dir, index);
    $readmemh(path, results);
  endtask

  task automatic arm_check(int stream);
    check_stream = stream;
    check_strobe = !check_strobe;
    @(negedge clk_core);
  endtask

  task automatic configure();
    for (int i = 0; i < 64 && register_writes[i][39:32] != 8'hFF; i++) begin
      if (register_writes[i][37:32] == REG_CTRL)
        ctrl_value = register_writes[i][31:0];
      cfg_write(register_writes[i][37:32], register_writes[i][31:0]);
    end
  endtask

  // Fill band of the elastic buffer from the levels in force, written or reset values
  task automatic read_levels();
    logic [31:0] value;
    cfg_read(REG_EB_LEVELS, value);
    eb_low = int'(value[4:0]);
    eb_target = int'(value[12:8]);
    eb_high = int'(value[20:16]);
  endtask

  task automatic check_registers();
    logic [31:0] value;
    for (int i = 0; i < 64 && register_writes[i][39:32] != 8'hFF; i++) begin
      cfg_read(register_writes[i][37:32], value);
      if (value !== register_writes[i][31:0])
        fail($sformatf("register %02h reads %08h, written %08h", register_writes[i][37:32], value,
                       register_writes[i][31:0]));
    end

    // unused addresses read zero
    foreach (UNUSED_ADDRESSES[i]) begin
      cfg_read(UNUSED_ADDRESSES[i], value);
      if (value !== '0)
        fail($sformatf("unused register %02h reads %08h", UNUSED_ADDRESSES[i], value));
    end
  endtask

  task automatic wait_lock(int limit);
    int waited;
    waited = 0;
    while (!stat_locked && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    lock_block = u_far_end.blocks_out;
    if (!stat_locked)
      fail($sformatf("receive side not locked after %0d cycles", limit));
    $display("lock after %0d cycles", waited);
  endtask

  task automatic clear_sticky();
    logic [31:0] status;
    cfg_write(REG_STATUS, STICKY_BITS);
    cfg_read(REG_STATUS, status);
    if ((status & STICKY_BITS) != 0)
      fail($sformatf("sticky STATUS bits %05h still set after the w1c write", status & STICKY_BITS));
    tick(2);
    if (stat_fault)
      fail("stat_fault high with no sticky fault");
  endtask

  // reset, far end, registers and lock
  task automatic setup();
    int edges;
    load_case();
    far_mode = mode[0];
    far_prbs = params[P_FAR_KIND] == 1;
    far_shift_bits = int'(params[P_OFFSET_FIRST]);
    far_prbs_words = int'(params[P_PRBS_WORDS]);
    far_prbs_seed = params[P_PRBS_SEED][30:0];
    far_random_seed = seed * 32'h9E37_79B9 + 1;
    far_target_bits = 240;
    if (levels_from_depth)
      set_depth_levels();
    tick(8);
    core_rst_n = 1'b1;
    check_unlocked_from_power_up();
    rx_clock_run = 1'b1;
    #(rx_period_ns * 3.3);
    rx_rst_n = 1'b1;
    tick(2);
    outputs_judged = 1'b1;
    edges = tx_fwd_edges;
    tick(2);
    if (tx_fwd_edges != edges || tx_data !== '0)
      fail($sformatf("tx_fwd gave %0d edges and tx_data is %010h after reset, with tx_enable clear",
                     tx_fwd_edges - edges, tx_data));
    far_enable = 1'b1;
    configure();
    check_registers();
    read_levels();
    check_tx_gate();

    // forwarded clock runs with the core clock
    edges = tx_fwd_edges;
    tick(100);
    edges = tx_fwd_edges - edges;
    if (edges < 99 || edges > 101)
      fail($sformatf("tx_fwd gave %0d edges in 100 core cycles", edges));

    wait_lock(20000);
    if (mode == 1) begin
      disable_receiver(ctrl_value, "before the lock time");
      measure_lock($sformatf("from the first lock at %0d ppm", ppm), ctrl_value);
    end
    tick(300);
    clear_sticky();
  endtask

  // tx_enable clear stops the forwarded clock and holds tx_data at zero. The line check judges
  // every word that the PHY takes after tx_enable is set again, the first after reset included.
  task automatic check_tx_gate();
    int edges;
    logic nonzero;
    int unsigned draw;
    int gaps [4];
    check_idle_opening("the first tx_enable write after reset");
    cfg_write(REG_CTRL, ctrl_value & ~CTRL_TX_ENABLE);
    tick(2);
    edges = tx_fwd_edges;
    nonzero = 1'b0;
    repeat (24) begin
      @(negedge clk_core);
      nonzero |= tx_data !== '0;
    end
    if (tx_fwd_edges != edges || nonzero)
      fail($sformatf("tx_fwd gave %0d edges in 24 cycles with tx_enable clear, tx_data nonzero %0d",
                     tx_fwd_edges - edges, nonzero));
    cfg_write(REG_CTRL, ctrl_value);
    tick(20);
    check_idle_opening("tx_enable set 26 cycles after it cleared");

    draw = seed * 32'h5BD1_E995 + 32'h6A09_E667;
    gaps[0] = 4;
    gaps[1] = 100;
    gaps[2] = 5 + int'(next_random(draw) % 95);
    gaps[3] = 5 + int'(next_random(draw) % 95);
    foreach (gaps[i]) begin
      toggle_tx_enable(gaps[i]);
      tick(20);
      check_idle_opening($sformatf("tx_enable set %0d cycles after it cleared", gaps[i]));
    end
  endtask

  // tx_enable written 0 and, gap cycles later, 1 again
  task automatic toggle_tx_enable(int gap);
    cfg_write(REG_CTRL, ctrl_value & ~CTRL_TX_ENABLE);
    tick(gap - 2);
    cfg_write(REG_CTRL, ctrl_value);
  endtask

  // Before any start every 8b/10b slot is a SKP word, so the first word of an opening must be one
  task automatic check_idle_opening(string what);
    logic [39:0] word;
    word = u_tx_check.opening_word;
    if (mode == 0 && !(is_comma(word[9:0]) && is_skip(word[19:10]) && is_skip(word[29:20])
                       && is_skip(word[39:30])))
      fail($sformatf("the PHY took %010h first after %s, while every slot is a SKP word", word, what));
  endtask

  // A receive side whose clock has never run and whose reset is held from power-up is not locked
  task automatic check_unlocked_from_power_up();
    logic [31:0] status;
    logic shown;
    tick(6);
    shown = 1'b0;
    repeat (24) begin
      @(negedge clk_core);
      shown |= stat_locked !== 1'b0;
    end
    cfg_read(REG_STATUS, status);
    if (shown || status[ST_LOCKED] !== 1'b0)
      fail($sformatf("locked with rx_clk stopped and rx_rst_n low since power-up: stat_locked %b, STATUS %08h",
                     stat_locked, status));
  endtask

  // Reset levels follow the depth: LOW = TARGET = EB_DEPTH - 6, HIGH = EB_DEPTH - 5
  task automatic set_depth_levels();
    logic [31:0] levels;
    levels = {11'd0, 5'(pgen_pkg::EB_DEPTH - 5), 3'd0, 5'(pgen_pkg::EB_DEPTH - 6), 3'd0, 5'(pgen_pkg::EB_DEPTH - 6)};
    for (int i = 0; i < 64 && register_writes[i][39:32] != 8'hFF; i++)
      if (register_writes[i][37:32] == REG_EB_LEVELS)
        register_writes[i][31:0] = levels;
  endtask

  // Calibration: a short program with no expected words measures the round trip from the
  // marker word at the transmit port to the deskew head, and how far ahead of the edge at
  // which a release placed by the program's expect offset would act the marker arrives. The
  // far end then takes up the difference to the aim, and the start is repeated until it fits.
  task automatic calibrate();
    int start_cycle;
    int markers;
    int delay;
    int slot_cycle;
    int act_cycle;
    int ready_cycle;
    int ready_cycles;
    int shift;
    int previous_bits;
    int waited;
    int fresh_reads [$];
    logic shared;
    load_image(0, 0);
    loaded[1] = 1'b0;
    for (int round = 0; round < 4; round++) begin
      arm_check(0);
      markers = u_tx_check.markers_seen;
      pulse_start();
      start_cycle = int'(cycle);
      find_release_delay(start_cycle - 1, markers, 1'b0, delay, slot_cycle, shared);
      if (delay < 0)
        return;
      waited = 0;
      while (!bond_ready && waited < 2000) begin
        @(negedge clk_core);
        waited++;
      end
      if (!bond_ready) begin
        fail("bond_ready never rose in the calibration start");
        return;
      end
      ready_cycle = int'(cycle);
      ready_cycles = 0;
      while (bond_ready && ready_cycles < 40) begin
        @(negedge clk_core);
        ready_cycles++;
      end
      if (mode == 0 ? ready_cycles != 8 : (ready_cycles < 8 || ready_cycles > 9))
        fail($sformatf("bond_ready held %0d cycles before the deskew FIFO overflowed, eight words fit behind the marker",
                       ready_cycles));
      wait (u_tx_check.state == 3 || u_tx_check.state == 0);
      fresh_reads = read_cycles.find(read_cycle) with (read_cycle >= start_cycle + 3);
      if (fresh_reads.size() <= expect_offset) begin
        fail($sformatf("calibration program read %0d vectors, fewer than the expect offset %0d", fresh_reads.size(),
                       expect_offset));
        return;
      end
      act_cycle = release_act_cycle(fresh_reads[expect_offset]);
      marker_round_trip = ready_cycle - slot_cycle;
      shift = act_cycle - ready_cycle - READY_LEAD_AIM;
      $display("calibration: marker at the deskew head %0d cycles after its word left, %0d cycles before the release would act, far end adds %0d",
               marker_round_trip, act_cycle - ready_cycle, shift);
      tick(20);
      check_sticky_set(ST_DESKEW_OVERFLOW, "deskew overflow after a start with no release");
      if (far_target_bits + 40 * shift < 120)
        fail($sformatf("round trip of %0d cycles is longer than the program's expect offset", marker_round_trip));
      if (shift >= -1 && shift <= 1)
        break;
      previous_bits = far_target_bits;
      far_target_bits = far_target_bits + 40 * shift;
      if (far_target_bits < 120)
        far_target_bits = 120;
      marker_round_trip += (far_target_bits - previous_bits) / 40;
      settle_far_end();
    end
    clear_sticky();
  endtask

  // Edge at which the lane must act on the release for the first expected word read at edge
  // read_cycle, by the program author's rule
  function automatic int release_act_cycle(int read_cycle);
    return read_cycle + READ_TO_QUEUE + EXPECT_QUEUED[mode] - 1;
  endfunction

  // The far end has reached its new latency once it passes a SKP set or block unchanged. Its
  // fill alone does not show that: in 128b/130b it moves by a whole block between writes, and
  // a start taken while it happened to be near the target found the far end up to three
  // cycles off.
  task automatic settle_far_end();
    int waited;
    int decisions;
    logic settled;
    waited = 0;
    settled = 1'b0;
    decisions = u_far_end.skp_decisions;
    while (waited < 8000 && !settled) begin
      @(negedge clk_core);
      waited++;
      if (u_far_end.skp_decisions != decisions) begin
        decisions = u_far_end.skp_decisions;
        settled = u_far_end.last_change == 0;
      end
    end
    if (!settled)
      fail($sformatf("far end did not reach its latency target (%0d bits, holds %0d)", far_target_bits, u_far_end.fill_bits));
    tick(40);
  endtask

  task automatic check_sticky_set(int bit_index, string what);
    logic [31:0] status;
    cfg_read(REG_STATUS, status);
    if (!status[bit_index])
      fail($sformatf("STATUS bit %0d (%s) not set, STATUS %08h", bit_index, what, status));
  endtask

  // set where the checked stream goes on past the program that play() starts
  logic open_stream = 1'b0;

  // The main start. The edge at which the lane must act on the release follows from the read
  // of the first expected word, and the lane acts d cycles after it samples the release, so
  // the release is driven d cycles ahead of that edge, as the top's one BOND_START does. A
  // start whose marker is predicted outside READY_LEAD_MIN to READY_LEAD_MAX cycles ahead of
  // that edge is left to run out unreleased, the far end's latency is corrected by the
  // distance from the aim, and it starts again. With second_gap set, a second start follows
  // the first by that many cycles, and the release is placed for the second start.
  task automatic play(int stream, logic swap, logic inject, int second_gap = 0);
    int start_cycle;
    int slot_cycle;
    int act_cycle;
    int delay;
    int markers;
    int lead;
    int earliest_ready;
    int previous_bits;
    int acted_cycle;
    int fresh_reads [$];
    logic placed;
    logic shared;
    far_inject = inject;
    placed = 1'b0;
    delay = 0;
    for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
      play_starts = attempt + 1;
      record_mark = records.size();
      arm_check(stream);
      if (!swap || attempt > 0)
        loaded[!active_buffer] = 1'b0;
      if (start_after_skp >= 0)
        wait_skp(start_after_skp);
      if (start_phase >= 0)
        wait_phase(start_phase);
      markers = u_tx_check.markers_seen;
      pulse_start(second_gap);
      start_cycle = int'(cycle);
      find_release_delay(start_cycle - 1, markers, second_gap > 0, delay, slot_cycle, shared);
      if (delay < 0)
        return;

      // reads of the old program end by S + 2
      forever begin
        @(negedge clk_core);
        fresh_reads = read_cycles.find(read_cycle) with (read_cycle >= start_cycle + 3);
        if (fresh_reads.size() > expect_offset)
          break;
        if (!stat_running && int'(cycle) > start_cycle + 20) begin
          fail("the program never reached its first expected word");
          return;
        end
      end
      act_cycle = release_act_cycle(fresh_reads[expect_offset]);
      lead = act_cycle - slot_cycle - marker_round_trip;

      // A marker that arrives before the release is due shows whether it came too early. A
      // rise of bond_ready more than READY_ERROR cycles ahead of the prediction is the marker
      // of the first of two starts that did not share it.
      earliest_ready = slot_cycle + marker_round_trip - READY_ERROR;
      if (lead >= READY_LEAD_MIN && lead <= READY_LEAD_MAX && int'(cycle) <= act_cycle - delay) begin
        while (int'(cycle) < act_cycle - delay && !(ready_rise_cycle >= earliest_ready
                                                     && act_cycle - ready_rise_cycle > READY_LEAD_MAX))
          @(negedge clk_core);
        if (ready_rise_cycle >= earliest_ready && act_cycle - ready_rise_cycle > READY_LEAD_MAX)
          lead = act_cycle - ready_rise_cycle;
        else
          placed = 1'b1;
      end
      if (!placed) begin
        $display("start %0d: marker due at the deskew head %0d cycles before the release acts, far end moves %0d cycles",
                 attempt, lead, lead - READY_LEAD_AIM);
        if (open_stream || own_reads) begin
          arm_check(-2);
          wait (!stat_running);
          tick(100);
        end else begin
          wait_done(100);
        end
        previous_bits = far_target_bits;
        far_target_bits = far_target_bits + 40 * (lead - READY_LEAD_AIM);
        if (far_target_bits < 120)
          far_target_bits = 120;
        marker_round_trip += (far_target_bits - previous_bits) / 40;
        settle_far_end();
        clear_sticky();
      end
    end
    if (!placed) begin
      fail("no start put the marker at the deskew head in time for the release");
      return;
    end

    // The lane acts at the edge after the last cycle in which stat_comparing reads low. It
    // must act exactly d edges after the one that samples bond_release.
    bond_release = 1'b1;
    ready_at_release = 1'b0;
    acted_cycle = -1;
    while (int'(cycle) <= act_cycle || (acted_cycle < 0 && int'(cycle) <= act_cycle + 4)) begin
      if (int'(cycle) == act_cycle)
        ready_at_release = bond_ready;
      @(negedge clk_core);
      bond_release = 1'b0;
      if (stat_comparing && acted_cycle < 0)
        acted_cycle = int'(cycle) - 1;
    end
    if (ready_rise_cycle >= earliest_ready)
      marker_round_trip = ready_rise_cycle - slot_cycle;
    if (shared)
      shared_delays[delay] = 1'b1;
    else
      own_delays[delay] = 1'b1;
    if (second_gap > 0 && u_tx_check.markers_seen != markers + (shared ? 1 : 2))
      fail($sformatf("two starts %0d cycles apart sent %0d markers, %0d expected", second_gap,
                     u_tx_check.markers_seen - markers, shared ? 1 : 2));
    $display("release at cycle %0d: driven %0d cycles early (%s start), marker at the deskew head %0d cycles before it acts, %0d predicted",
             act_cycle - delay, delay, shared ? "shared" : "own", act_cycle - ready_rise_cycle, lead);
    if (acted_cycle != act_cycle && (acted_cycle >= 0 || ready_at_release))
      fail($sformatf("%s start with d = %0d: the lane acted on the release sampled at edge R = %0d %s, not at R + %0d",
                     shared ? "shared" : "own", delay, act_cycle - delay,
                     acted_cycle < 0 ? "not by R + d + 4" : $sformatf("at R + %0d", acted_cycle - act_cycle + delay),
                     delay));
    else if (!ready_at_release)
      fail($sformatf("bond_ready low at the edge where the lane must act on bond_release, marker at the deskew head %0d cycles before it",
                     act_cycle - ready_rise_cycle));
    while (int'(cycle) <= act_cycle + 3)
      @(negedge clk_core);
    if (!stat_comparing)
      fail("stat_comparing low after a release with the marker at the deskew head");
    if (!stat_running)
      fail("stat_running low while the program plays");
  endtask

  // The release delay d of a start sampled at edge start_edge, and the cycle whose edge loads
  // its marker word (8b/10b) or marker slot's word into the port register, at start_edge + 9 + d.
  // d is -1 if it cannot be found. A 128b/130b marker slot's word holds the marker block's first
  // bit, unless the block starts on a word boundary, where it is the word before. With pair set,
  // start_edge is the second of two starts: a marker before start_edge + 9 belongs to the first
  // alone, and the second sends its own behind it. shared tells whether the second start's
  // marker is the first start's.
  task automatic find_release_delay(int start_edge, int markers, logic pair, output int delay,
                                    output int slot_cycle, output logic shared);
    int lowest;
    int highest;
    delay = -1;
    slot_cycle = -1;
    shared = pair;
    forever begin
      while (u_tx_check.markers_seen == markers && int'(cycle) < start_edge + 40)
        @(negedge clk_core);
      if (u_tx_check.markers_seen == markers) begin
        fail("no marker on the line within 40 cycles of the start");
        return;
      end
      markers = u_tx_check.markers_seen;
      slot_cycle = u_tx_check.marker_word_cycle - (mode == 1 && u_tx_check.marker_word_bit == 0 ? 1 : 0);
      if (!pair || !shared || slot_cycle >= start_edge + 9)
        break;
      shared = 1'b0;
    end
    delay = slot_cycle - start_edge - 9;

    // An own 128b/130b marker waits w = 0 to 3 cycles for the block phase. A shared one leaves
    // no earlier than S + 9, and no later than S + 14, for a second start one cycle after a
    // first whose marker waited three cycles. In 8b/10b the own marker follows the start's
    // SKP word.
    if (mode == 1) begin
      lowest = shared ? 0 : 3;
      highest = shared ? 5 : 6;
    end else begin
      lowest = shared ? 0 : 1;
      highest = lowest;
    end
    if (delay < lowest || delay > highest) begin
      fail($sformatf("%s loaded %0d cycles after the %s start, so d is %0d, not %0d to %0d",
                     mode ? "marker slot's word" : "marker word", slot_cycle - start_edge, shared ? "shared" : "own",
                     delay, lowest, highest));
      delay = -1;
    end
  endtask

  // Release delay of an own 128b/130b start by its edge modulo 13. The transmit block grid runs
  // from reset and repeats every 13 cycles, so the edge alone sets the marker's wait.
  int phase_delays [13];

  task automatic wait_phase(int phase);
    while ((int'(cycle) + 1) % 13 != phase)
      @(negedge clk_core);
  endtask

  task automatic map_start_phases();
    int markers;
    int delay;
    int slot_cycle;
    logic shared;
    load_image(0, active_buffer);
    loaded[!active_buffer] = 1'b0;
    arm_check(-2);
    for (int phase = 0; phase < 13; phase++) begin
      wait_phase(phase);
      markers = u_tx_check.markers_seen;
      pulse_start();
      find_release_delay(int'(cycle) - 1, markers, 1'b0, delay, slot_cycle, shared);
      phase_delays[phase] = delay;
      wait (!stat_running);
      tick(20);
    end
    $display("release delay by start phase: %p", phase_delays);
    clear_sticky();
  endtask

  task automatic wait_done(int drain);
    wait (u_tx_check.state == 3 || u_tx_check.state == 0);
    tick(drain);
    if (stat_running)
      fail("stat_running still high after the program ended");
  endtask

  task automatic read_counters(output logic [47:0] bits, output logic [47:0] bit_errors,
                               output logic [47:0] word_errors, output logic overflow,
                               output logic [31:0] lost);
    logic [31:0] low;
    logic [31:0] high;
    pulse_snap();
    tick(2);
    cfg_read(REG_CNT_BITS_LO, low);
    cfg_read(REG_CNT_BITS_HI, high);
    bits = {high[15:0], low};
    cfg_read(REG_CNT_BITERR_LO, low);
    cfg_read(REG_CNT_BITERR_HI, high);
    bit_errors = {high[15:0], low};
    cfg_read(REG_CNT_WORDERR_LO, low);
    cfg_read(REG_CNT_WORDERR_HI, high);
    word_errors = {high[15:0], low};
    overflow = high[31];
    cfg_read(REG_FAIL_LOST, lost);
  endtask

  logic [47:0] last_bits;

  task automatic check_results(int index, logic exact_bits);
    logic [47:0] bits;
    logic [47:0] bit_errors;
    logic [47:0] word_errors;
    logic overflow;
    logic [31:0] lost;
    logic [31:0] status;
    int expected_records;
    load_results(index);
    read_counters(bits, bit_errors, word_errors, overflow, lost);
    last_bits = bits;
    if (exact_bits && bits !== results[R_BITS][47:0])
      fail($sformatf("bits compared %0d, model %0d", bits, results[R_BITS][47:0]));
    if (bit_errors !== results[R_BIT_ERRORS][47:0])
      fail($sformatf("bit errors %0d, model %0d", bit_errors, results[R_BIT_ERRORS][47:0]));
    if (word_errors !== results[R_WORD_ERRORS][47:0])
      fail($sformatf("word errors %0d, model %0d", word_errors, results[R_WORD_ERRORS][47:0]));
    if (overflow !== results[R_OVERFLOW][0])
      fail($sformatf("counter overflow bit %0d, model %0d", overflow, results[R_OVERFLOW][0]));
    if (lost !== results[R_FAIL_LOST][31:0])
      fail($sformatf("FAIL_LOST %0d, model %0d", lost, results[R_FAIL_LOST][31:0]));
    expected_records = int'(results[R_RECORDS]);
    if (records.size() - record_mark != expected_records)
      fail($sformatf("%0d fail records taken, model %0d", records.size() - record_mark, expected_records));
    for (int i = 0; i < expected_records && record_mark + i < records.size(); i++)
      if (records[record_mark + i] !== results[R_FIRST_RECORD + i]) begin
        fail($sformatf("fail record %0d taken in cycle %0d is %016h, model %016h", i,
                       record_cycles[record_mark + i], records[record_mark + i], results[R_FIRST_RECORD + i]));
        break;
      end
    cfg_read(REG_STATUS, status);
    if (((status ^ results[R_STICKY_VALUE][31:0]) & results[R_STICKY_MASK][31:0]) != 0)
      fail($sformatf("STATUS %08h, model sticky bits %05h", status, results[R_STICKY_VALUE][31:0]));
    tick(2);
    if (stat_fault !== ((status & STICKY_BITS) != 0))
      fail($sformatf("stat_fault %0d with STATUS %08h", stat_fault, status));
    $display("counters: bits %0d, bit errors %0d, word errors %0d, records %0d, lost %0d",
             bits, bit_errors, word_errors, records.size() - record_mark, lost);
  endtask

  // Sticky STATUS bits in the middle of a start, each read once the named vector has reached
  // the transmit pin
  logic [63:0] status_points [0:15];

  task automatic check_status_points(int index);
    string path;
    int vector;
    logic [31:0] status;
    for (int i = 0; i < 16; i++)
      status_points[i] = '1;
    path = $sformatf("%s/status_%0d.hex", case_dir, index);
    $readmemh(path, status_points);
    for (int i = 0; i < 16 && status_points[i] != '1; i++) begin
      vector = int'(status_points[i][63:32]);
      wait (u_tx_check.vectors_seen > vector || u_tx_check.state == 3 || u_tx_check.state == 0);
      if (u_tx_check.vectors_seen <= vector) begin
        fail($sformatf("program ended after %0d vectors, before the STATUS read at vector %0d",
                       u_tx_check.vectors_seen, vector));
        return;
      end
      cfg_read(REG_STATUS, status);
      if (((status ^ status_points[i][31:0]) & STICKY_BITS) != 0)
        fail($sformatf("STATUS %08h once vector %0d reached the pin, model sticky bits %05h", status, vector,
                       status_points[i][31:0]));
    end
  endtask

  // records taken before an interrupted start must be the model's first ones
  task automatic check_record_prefix(int index);
    load_results(index);
    for (int i = record_mark; i < records.size(); i++)
      if (i - record_mark >= int'(results[R_RECORDS]) || records[i] !== results[R_FIRST_RECORD + i - record_mark])
        fail($sformatf("fail record %0d before the reset is %016h, not the model's", i - record_mark, records[i]));
  endtask

  // Adds start only at a SKP word and refill towards TARGET, at most that set's own write gap
  // and one word, so a run can end a word short of TARGET. Until the next one the fill can
  // lose a 24-byte SKP block (four words of write gap), half a word of -5,300 ppm, a word
  // of read phase and the word still crossing into EB_FILL, so the floor is TARGET - 8.
  // Drops act above HIGH at a SKP word, which leaves two words over HIGH at most.
  task automatic check_eb_band();
    int floor_level;
    int ceiling_level;
    eb_poll = 1'b0;
    tick(4);
    // From a rest three below TARGET, a 24-byte SKP block's six empty write slots behind its
    // SKP word and a read pause take the fill ten below TARGET, or down to the SKP word alone,
    // which the buffer holds at its head
    floor_level = eb_target - 10 > 1 ? eb_target - 10 : 1;
    ceiling_level = eb_high + 2;
    $display("elastic buffer fill %0d..%0d over %0d samples, band %0d..%0d", eb_min, eb_max, eb_samples,
             floor_level, ceiling_level);
    $display("FIGURE eb_fill_min %0d", eb_min);
    $display("FIGURE eb_fill_max %0d", eb_max);
    if (eb_samples < 10 || eb_min < floor_level || eb_max > ceiling_level)
      fail($sformatf("elastic buffer fill %0d..%0d outside %0d..%0d", eb_min, eb_max, floor_level, ceiling_level));
  endtask

  task automatic check_far_end_followed();
    if (ppm > 0 && u_far_end.skp_added == 0)
      fail("far end added no SKP although its clock is fast");
    if (ppm < 0 && u_far_end.skp_dropped == 0)
      fail("far end dropped no SKP although its clock is slow");
    if (u_far_end.underflows != 0)
      fail($sformatf("far end ran dry %0d times", u_far_end.underflows));
    if (far_vary_skp && $countones(u_far_end.groups_sent) < 4)
      fail($sformatf("far end sent SKP blocks of %05b groups, four lengths at least expected", u_far_end.groups_sent));
    $display("far end: %0d SKP added, %0d dropped (%s)%s", u_far_end.skp_added, u_far_end.skp_dropped,
             mode == 0 ? "K28.0 symbols" : "groups of four 0xAA",
             far_vary_skp ? $sformatf(", SKP blocks of %05b groups", u_far_end.groups_sent) : "");
  endtask

  task automatic report_tx();
    real gbps;
    gbps = 40.0 * real'(u_tx_check.matched_words) / (u_tx_check.last_check_ns - u_tx_check.first_check_ns + period_ns);
    $display("transmit: %0d words checked, %0d matched, vector latency %0d..%0d cycles",
             u_tx_check.checked_words, u_tx_check.matched_words, u_tx_check.latency_min, u_tx_check.latency_max);
    $display("FIGURE tx_latency_cycles %0d", u_tx_check.latency_max);
    if (test_name == "workload")
      $display("FIGURE lane_gbps %0.2f", gbps);
  endtask

  // payload the comparator counts, between two snapshots while the long loop plays
  task automatic measure_compare_rate();
    logic [47:0] bits;
    logic [47:0] bit_errors;
    logic [47:0] word_errors;
    logic overflow;
    logic [31:0] lost;
    logic [47:0] first_bits;
    real first_ns;
    tick(2000);
    read_counters(first_bits, bit_errors, word_errors, overflow, lost);
    first_ns = $realtime;
    tick(10000);
    read_counters(bits, bit_errors, word_errors, overflow, lost);
    $display("FIGURE lane_compare_gbps %0.2f", real'(bits - first_bits) / ($realtime - first_ns));
  endtask

  // A snapshot holds while the counters run on, and the next one is larger
  task automatic check_snapshot_holds();
    logic [31:0] first;
    logic [31:0] again;
    logic [31:0] later;
    tick(200);
    pulse_snap();
    tick(2);
    cfg_read(REG_CNT_BITS_LO, first);
    tick(30);
    cfg_read(REG_CNT_BITS_LO, again);
    pulse_snap();
    tick(2);
    cfg_read(REG_CNT_BITS_LO, later);
    if (again !== first || later <= first)
      fail($sformatf("CNT_BITS_LO snapshot read %0d, %0d 30 cycles later, and %0d after the next snapshot",
                     first, again, later));
  endtask

  // loopback programs: literal, repeats, nested loops, PRBS fill
  task automatic run_vectors();
    setup();
    calibrate();
    load_image(1, 1);
    eb_poll = 1'b1;
    play(1, 1'b1, 1'b1);
    check_snapshot_holds();
    if (test_name == "workload")
      measure_compare_rate();
    wait_done(200);
    check_eb_band();
    check_results(1, 1'b1);
    if (test_name == "vectors8") begin
      // a second start one cycle after the first shares its marker
      clear_sticky();
      pulse_clear();
      play(1, 1'b0, 1'b1, 1);
      wait_done(200);
      check_results(1, 1'b1);
    end
    check_far_end_followed();
    if (mode == 0)
      check_unlock_and_lock(ppm < 0);
    report_tx();
    if (test_name == "vectors8") begin
      check_start_cadence();
      check_tx_gate_in_play();
    end
  endtask

  // a program that swaps buffers at its end and then loops on the other buffer
  task automatic run_long();
    int passes;
    setup();
    calibrate();
    passes = int'(params[P_LOOP_PASSES]);
    load_image(1, 1);
    eb_poll = 1'b1;
    open_stream = 1'b1;
    play(1, 1'b1, 1'b1);
    cfg_write(REG_CTRL, ctrl_value | CTRL_LOOP_PROGRAM);
    load_image(2, 0);
    loop_passes_seen = 0;
    wait (loop_passes_seen >= passes || u_tx_check.state != 2);
    cfg_write(REG_CTRL, ctrl_value);
    wait_done(200);
    check_eb_band();
    check_results(1, 1'b1);
    check_far_end_followed();
    report_tx();
    check_lock_rates();
  endtask

  // Each of the five 128b/130b block phases between lock and marker. The far end numbers the
  // transmitted blocks as they reach it, and the marker keeps its number on the way out, so
  // the start is timed by that count. The blocks from a start to its marker are then set by
  // the transmitter alone, whatever latency play() gives the far end in between.
  task automatic run_phases();
    int start_block;
    int blocks_to_marker;
    int residue;
    int wanted;
    logic [4:0] covered;
    int segment;
    int seen_markers;
    int gaps [9];
    int first_delays [9];
    setup();
    calibrate();
    load_image(1, 1);
    covered = '0;
    blocks_to_marker = -1;
    for (segment = 0; segment < 16 && covered != 5'b11111; segment++) begin
      if (segment > 0) begin
        far_shift_bits = 7 + 9 * segment;
        rx_reset(far_shift_bits);
        wait_lock(20000);
        tick(200);
        // the far end still holds the inserted bits until its SKP blocks have taken them out
        settle_far_end();
        clear_sticky();
      end
      pulse_clear();
      wanted = 0;
      while (covered[wanted])
        wanted++;

      // start in the cycle after a block arrives
      start_block = u_far_end.blocks_in;
      forever begin
        @(negedge clk_core);
        if (u_far_end.blocks_in != start_block
            && (blocks_to_marker < 0 || (u_far_end.blocks_in + blocks_to_marker - lock_block) % 5 == wanted))
          break;
        start_block = u_far_end.blocks_in;
      end
      start_block = u_far_end.blocks_in;
      seen_markers = u_far_end.markers_out;
      play(1, segment == 0, 1'b1);
      wait (u_far_end.markers_out != seen_markers);
      residue = (u_far_end.marker_block_out - lock_block) % 5;
      // a start that had to be repeated says nothing about the next first start
      if (play_starts == 1)
        blocks_to_marker = u_far_end.marker_block_out - start_block;
      covered[residue] = 1'b1;
      $display("segment %0d: far-end offset %0d bits, marker %0d blocks after lock (phase %0d)", segment,
               far_shift_bits, u_far_end.marker_block_out - lock_block, residue);
      wait_done(200);
      check_results(1, 1'b1);
    end
    if (covered != 5'b11111)
      fail($sformatf("lock-to-marker phases covered %05b, not all five", covered));

    // Own starts with d = 3 and 6. Second starts 1 to 6 cycles after a first start with d = 6
    // share its marker with d = 5 down to 0. Six cycles after one with d = 3, the first marker
    // has left and the second start sends its own.
    map_start_phases();
    load_image(1, active_buffer);
    gaps = '{0, 0, 1, 2, 3, 4, 5, 6, 6};
    first_delays = '{3, 6, 6, 6, 6, 6, 6, 6, 3};
    foreach (gaps[i]) begin
      start_phase = -1;
      foreach (phase_delays[phase])
        if (phase_delays[phase] == first_delays[i] && start_phase < 0)
          start_phase = phase;
      if (start_phase < 0) begin
        fail($sformatf("no start phase gives d = %0d", first_delays[i]));
        break;
      end
      pulse_clear();
      play(1, 1'b0, 1'b1, gaps[i]);
      wait_done(200);
      check_results(1, 1'b1);
    end
    start_phase = -1;
    $display("release delays seen: own %07b, shared %07b", own_delays, shared_delays);
    if (own_delays != 7'b1111000 || shared_delays != 7'b0111111)
      fail($sformatf("release delays %07b of own and %07b of shared starts, 3 to 6 and 0 to 5 expected", own_delays,
                     shared_delays));
    report_tx();
    check_start_cadence();
    check_tx_gate_in_play();
  endtask

  // Code errors in the 8b/10b receive words, one symbol in each word of the mask
  task automatic inject_code_errors(logic [31:0] mask);
    int injected;
    injected = u_far_end.errors_injected;
    far_error_mask = mask;
    far_error_strobe = !far_error_strobe;
    tick(40);
    if (u_far_end.errors_injected - injected != $countones(mask))
      fail($sformatf("far end corrupted %0d words, mask %08h", u_far_end.errors_injected - injected, mask));
  endtask

  // Three words with code errors within sixteen keep the 8b/10b lock and four drop it. With
  // COM held back at the far end, the lane then locks again on exactly the third comma at one
  // phase, or with a stray comma at another phase as the second, on the fifth.
  task automatic check_unlock_and_lock(logic stray);
    logic [31:0] status;
    logic dropped;
    int commas;
    int waited;
    int needed;
    if (!stat_locked)
      fail("receive side not locked before the code error test");
    clear_sticky();
    dropped = 1'b0;
    fork
      inject_code_errors(32'h0001_0421);
      repeat (40) begin
        @(negedge clk_core);
        dropped |= !stat_locked;
      end
    join
    cfg_read(REG_STATUS, status);
    if (dropped || !status[ST_LOCKED])
      fail($sformatf("lock lost after code errors in words 0, 5, 10 and 16 (STATUS %08h)", status));
    if (u_far_end.comma_errors == 0)
      fail("no COM among the corrupted symbols");
    else if (!status[ST_CODE_ERROR])
      fail($sformatf("STATUS code error bit clear after a corrupted COM (STATUS %08h)", status));
    $display("code errors in words 0, 5, 10 and 16: still locked, STATUS %08h", status);

    far_comma_hold = 1'b1;
    far_commas_allowed = u_far_end.commas_released;
    far_stray_comma = stray ? far_commas_allowed + 2 : 0;
    // let the commas already on the way drain
    commas = u_far_end.commas_out;
    waited = 0;
    for (int i = 0; i < 400 && waited < 16; i++) begin
      @(negedge clk_core);
      waited = u_far_end.commas_out != commas ? 0 : waited + 1;
      commas = u_far_end.commas_out;
    end
    inject_code_errors(32'h0000_8421);
    waited = 0;
    while (stat_locked && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    cfg_read(REG_STATUS, status);
    if (stat_locked || status[ST_LOCKED])
      fail($sformatf("still locked after code errors in words 0, 5, 10 and 15 (STATUS %08h)", status));

    needed = stray ? 5 : 3;
    for (int n = 1; n <= needed; n++) begin
      commas = u_far_end.commas_out;
      far_commas_allowed++;
      waited = 0;
      while (u_far_end.commas_out == commas && waited < 200) begin
        @(negedge clk_core);
        waited++;
      end
      tick(20);
      if (stat_locked !== (n == needed))
        fail($sformatf("stat_locked %0d 20 cycles after comma %0d of %0d, stray comma %0d", stat_locked, n, needed,
                       stray ? 2 : 0));
    end
    cfg_read(REG_STATUS, status);
    if (!status[ST_LOCKED])
      fail($sformatf("STATUS shows no lock after the commas (STATUS %08h)", status));
    far_comma_hold = 1'b0;
    $display("lock: lost on four code errors in 16 words, back on comma %0d", needed);
  endtask

  // EB_FILL in every cycle after an elastic buffer restart. The read side starts empty, no
  // stale word may make it look fuller, and the fill moves by one write and at most two reads
  // a cycle, so by four at most across a double write step.
  task automatic trace_restart(int cycles, string what);
    int previous;
    int level;
    int jumps;
    int highest;
    logic [31:0] status;
    while (cfg_busy)
      @(negedge clk_core);
    cfg_busy = 1'b1;
    cfg_rd_en = 1'b1;
    cfg_addr = REG_EB_FILL;
    @(negedge clk_core);
    previous = int'(cfg_rdata[5:0]);
    jumps = 0;
    highest = previous;
    repeat (cycles) begin
      @(negedge clk_core);
      level = int'(cfg_rdata[5:0]);
      if (level > pgen_pkg::EB_DEPTH || level > previous + 4 || level < previous - 4) begin
        if (jumps == 0)
          fail($sformatf("EB_FILL went from %0d to %0d in one cycle after %s", previous, level, what));
        jumps++;
      end
      if (level > highest)
        highest = level;
      previous = level;
    end
    cfg_rd_en = 1'b0;
    cfg_busy = 1'b0;
    cfg_read(REG_STATUS, status);
    if (status[ST_EB_OVERFLOW] || status[ST_EB_UNDERFLOW])
      fail($sformatf("elastic buffer fault after %s (STATUS %08h)", what, status));
    if (highest < eb_target - 2)
      fail($sformatf("EB_FILL stayed at %0d or below for %0d cycles after %s", highest, cycles, what));
  endtask

  task automatic rx_reset(int shift);
    #(rx_period_ns * real'(random_state % 97) / 97.0);
    rx_rst_n = 1'b0;
    far_shift_bits = shift;
    far_shift_strobe = !far_shift_strobe;
    #(rx_period_ns * 25.3);
    rx_rst_n = 1'b1;
  endtask

  task automatic run_reset_core();
    setup();
    calibrate();
    load_image(1, 1);
    play(1, 1'b1, 1'b1);
    tick(400);

    // reset alone, with a write and a start that must have no effect
    @(negedge clk_core);
    core_rst_n = 1'b0;
    cfg_wr_en = 1'b1;
    cfg_addr = REG_SKP_INTERVAL;
    cfg_wdata = 32'd99;
    seq_start = 1'b1;
    @(negedge clk_core);
    cfg_wr_en = 1'b0;
    seq_start = 1'b0;
    check_stream = -1;
    check_strobe = !check_strobe;
    tick(4);
    check_record_prefix(1);
    records.delete();
    record_cycles.delete();
    record_mark = 0;
    core_rst_n = 1'b1;
    cfg_rd_en = 1'b1;
    cfg_addr = REG_SKP_INTERVAL;
    @(negedge clk_core);
    cfg_rd_en = 1'b0;
    if (cfg_rdata !== 32'd46)
      fail($sformatf("SKP_INTERVAL read in the first cycle after the core reset gives %0d, reset value 46", cfg_rdata));
    if (stat_running || stat_comparing)
      fail("sequencer running or comparing after the core reset");
    loaded[0] = 1'b0;
    loaded[1] = 1'b0;
    active_buffer = 1'b0;

    configure();
    trace_restart(200, "the core reset");
    wait_lock(20000);
    tick(300);
    clear_sticky();
    pulse_clear();
    load_image(1, 0);
    loaded[1] = 1'b0;
    play(2, 1'b0, 1'b1);
    wait_done(200);
    check_results(1, 1'b1);

    // a one-cycle core reset
    tick(31);
    core_rst_n = 1'b0;
    tx_enable_written = 1'b0;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    configure();
    trace_restart(200, "a one-cycle core reset");
    report_tx();
  endtask

  task automatic run_reset_rx();
    setup();
    calibrate();
    load_image(1, 1);
    play(1, 1'b1, 1'b1);
    tick(400);

    rx_reset(int'(params[P_OFFSET_SECOND]));
    @(negedge clk_core);
    cfg_rd_en = 1'b1;
    cfg_addr = REG_STATUS;
    @(negedge clk_core);
    cfg_rd_en = 1'b0;
    if (cfg_rdata[ST_LOCKED] !== 1'b0)
      fail($sformatf("STATUS read in the first cycle after the rx reset shows locked (%08h)", cfg_rdata));
    tick(6);
    if (stat_comparing)
      fail("still comparing after the receive side was reset");
    trace_restart(300, "the rx reset");

    wait_done(100);
    wait_lock(20000);
    tick(300);
    check_sticky_set(ST_EB_RESTART, "EB restart after rx_rst_n");
    check_sticky_set(ST_EXPECT_OVERRUN, "expected words kept arriving while nothing was compared");
    check_record_prefix(1);
    if (bond_ready)
      fail("bond_ready high after the rx reset with no new marker");
    clear_sticky();
    pulse_clear();
    play(1, 1'b0, 1'b1);
    wait_done(200);
    check_results(1, 1'b1);

    // short pulses, each at another point of the read pointer's cycle
    for (int pulse = 0; pulse < 3; pulse++) begin
      tick(20 + 23 * pulse);
      #(rx_period_ns * real'((random_state >> pulse) % 89) / 89.0);
      rx_rst_n = 1'b0;
      #(rx_period_ns * 1.2);
      rx_rst_n = 1'b1;
      tick(2);
      trace_restart(160, $sformatf("short rx reset %0d", pulse));
      check_sticky_set(ST_EB_RESTART, "EB restart after a short rx_rst_n pulse");
      if (bond_ready)
        fail("bond_ready high after a short rx reset with no new marker");
      clear_sticky();
    end
    check_first_comma();
    check_stopped_clock_reset();
    report_tx();
  endtask

  // After an rx reset the lane locks on the third comma at one phase. The bench drives the
  // receive words itself, so the first comma after the reset lands at phase 0, where the
  // aligner's phase starts, and each comma is followed by plain data. The first comma comes
  // 40, 41 and 42 cycles after the reset in three trials, so that it meets a comma count that
  // has seen both an even and an odd number of edges without a comma.
  task automatic check_first_comma();
    logic [31:0] status;
    probe_drive = 1'b1;
    for (int extra = 0; extra < 3; extra++) begin
      rx_rst_n = 1'b0;
      #(rx_period_ns * 25.3);
      rx_rst_n = 1'b1;
      tick(40 + extra);
      cfg_read(REG_STATUS, status);
      if (stat_locked || status[ST_LOCKED])
        fail($sformatf("stat_locked %0d, STATUS %08h after the rx reset with no comma", stat_locked, status));

      for (int n = 1; n <= 3; n++) begin
        probe_commas++;
        tick(20);
        cfg_read(REG_STATUS, status);
        if (stat_locked !== (n == 3) || status[ST_LOCKED] !== (n == 3))
          fail($sformatf("stat_locked %0d, STATUS %08h 20 cycles after comma %0d at phase 0, %0d cycles after the rx reset, lock expected on comma 3",
                         stat_locked, status, n, 40 + extra));
      end
      if (status[ST_CODE_ERROR])
        fail($sformatf("code error on plain data at the locked phase (STATUS %08h)", status));
      $display("first comma %0d cycles after the rx reset at phase 0: locked on comma 3, STATUS %08h", 40 + extra, status);
    end

    // back to the far end
    rx_rst_n = 1'b0;
    probe_drive = 1'b0;
    #(rx_period_ns * 25.3);
    rx_rst_n = 1'b1;
    wait_lock(20000);
    tick(300);
    clear_sticky();
  endtask

  task automatic run_saturate();
    logic [31:0] load_values [0:5];
    logic [47:0] bits;
    logic [47:0] bit_errors;
    logic [47:0] word_errors;
    logic overflow;
    logic [31:0] lost;
    setup();
    calibrate();
    pulse_clear();
    for (int i = 0; i < 6; i++)
      cfg_write(REG_CNT_BITS_LO + 6'(i), params[P_PRESET_BITS_LO + i]);
    read_counters(bits, bit_errors, word_errors, overflow, lost);
    if (bits !== {params[P_PRESET_BITS_LO + 1][15:0], params[P_PRESET_BITS_LO]}
        || bit_errors !== {params[P_PRESET_BITS_LO + 3][15:0], params[P_PRESET_BITS_LO + 2]}
        || word_errors !== {params[P_PRESET_BITS_LO + 5][15:0], params[P_PRESET_BITS_LO + 4]})
      fail($sformatf("counters read %012h %012h %012h after the preset writes", bits, bit_errors, word_errors));
    load_image(1, 1);
    play(1, 1'b1, 1'b1);
    wait_done(200);
    check_results(1, 1'b1);
    check_sticky_set(ST_COUNTER_OVERFLOW, "counter overflow");

    pulse_clear();
    read_counters(bits, bit_errors, word_errors, overflow, lost);
    if (bits != 0 || bit_errors != 0 || word_errors != 0 || overflow)
      fail($sformatf("cnt_clear left %0d %0d %0d overflow %0d", bits, bit_errors, word_errors, overflow));
    for (int i = 0; i < 6; i++) begin
      load_values[i] = 32'h1357_9BDF ^ (32'h1111_1111 * i);
      cfg_write(REG_CNT_BITS_LO + 6'(i), load_values[i]);
    end
    read_counters(bits, bit_errors, word_errors, overflow, lost);
    if (bits !== {load_values[1][15:0], load_values[0]} || bit_errors !== {load_values[3][15:0], load_values[2]}
        || word_errors !== {load_values[5][15:0], load_values[4]})
      fail($sformatf("counters read %012h %012h %012h after the load writes", bits, bit_errors, word_errors));
    report_tx();
  endtask

  task automatic run_fail_lost();
    logic [47:0] bits;
    logic [47:0] bit_errors;
    logic [47:0] word_errors;
    logic overflow;
    logic [31:0] lost;
    setup();
    calibrate();
    load_image(1, 1);
    fail_take = 1'b0;
    play(1, 1'b1, 1'b0);
    check_status_points(1);
    wait_done(200);
    fail_take = 1'b1;
    tick(20);
    check_results(1, 1'b1);

    pulse_clear();
    read_counters(bits, bit_errors, word_errors, overflow, lost);
    if (lost != 0)
      fail($sformatf("FAIL_LOST %0d after cnt_clear", lost));

    // a release with no marker at the deskew head is late
    clear_sticky();
    arm_check(1);
    loaded[!active_buffer] = 1'b0;
    pulse_start();
    pulse_release();
    tick(8);
    check_sticky_set(ST_LATE, "late release");
    if (stat_comparing)
      fail("comparing after a late release");
    wait_done(200);
    read_counters(bits, bit_errors, word_errors, overflow, lost);
    if (bits != 0)
      fail($sformatf("%0d bits compared after a late release", bits));

    // The same program with its expected words ending at block 6, so the queue runs dry there
    // while the program goes on
    clear_sticky();
    pulse_clear();
    load_image(2, 0);
    play(2, 1'b1, 1'b0);
    check_status_points(2);
    wait_done(200);
    check_results(2, 1'b1);
    report_tx();
  endtask

  // Bad sync headers in the given blocks after a SKP block; returns whether the lock dropped
  task automatic inject_bad_headers(logic [95:0] mask, output logic dropped);
    int broken;
    broken = u_far_end.headers_broken;
    far_header_mask = mask;
    far_header_strobe = !far_header_strobe;
    dropped = 1'b0;
    wait (u_far_end.header_seen == far_header_strobe);
    for (int waited = 0; waited < 1200 && (u_far_end.header_armed || u_far_end.header_block < 96); waited++) begin
      @(negedge clk_core);
      dropped |= !stat_locked;
    end
    repeat (60) begin
      @(negedge clk_core);
      dropped |= !stat_locked;
    end
    if (u_far_end.headers_broken - broken != $countones(mask))
      fail($sformatf("far end broke %0d sync headers, mask has %0d", u_far_end.headers_broken - broken,
                     $countones(mask)));
  endtask

  // Three bad sync headers within 64 blocks keep the 128b/130b lock and four lose it
  task automatic check_header_unlock();
    logic dropped;
    logic [31:0] status;
    clear_sticky();
    inject_bad_headers(96'h1 | 96'h1 << 20 | 96'h1 << 40 | 96'h1 << 64, dropped);
    cfg_read(REG_STATUS, status);
    if (dropped || !status[ST_LOCKED] || !status[ST_CODE_ERROR])
      fail($sformatf("bad headers in blocks 0, 20, 40 and 64: lock dropped %0d, STATUS %08h (locked, code error expected)",
                     dropped, status));
    inject_bad_headers(96'h1 | 96'h1 << 20 | 96'h1 << 40 | 96'h1 << 63, dropped);
    cfg_read(REG_STATUS, status);
    if (!dropped)
      fail($sformatf("bad headers in blocks 0, 20, 40 and 63 kept the lock (STATUS %08h)", status));
    wait_lock(20000);
    tick(300);
    $display("sync headers: three bad in 64 kept the lock, four lost it, locked again");
  endtask

  // Shift the far end's stream by a few bits while only true sync headers read as valid. The
  // lane drops its lock on four bad headers and searches every even bit position at once, so
  // after an even shift it is locked again 78 cycles after the shift leaves the far end. An odd
  // shift also waits out the 64-word search, the slip and the 11-cycle hold-off, 75 cycles
  // more. Both within six cycles.
  task automatic check_slip_search(int bits);
    real start_ns;
    int cycles;
    int expected;
    logic dropped;
    far_search_bits = bits;
    far_search_strobe = !far_search_strobe;
    start_ns = u_far_end.search_out_ns;
    wait (u_far_end.search_out_ns != start_ns);
    dropped = 1'b0;
    cycles = 0;
    while (cycles < 1000 && !(dropped && stat_locked)) begin
      @(negedge clk_core);
      dropped |= !stat_locked;
      cycles++;
    end
    expected = bits % 2 == 0 ? 78 : 78 + 75;
    $display("slip search: %0d bits off, locked again after %0d cycles", bits, cycles);
    if (!dropped || cycles < expected - 6 || cycles > expected + 6)
      fail($sformatf("after a %0d-bit shift the lock came back after %0d cycles (dropped %0d), %0d +- 6 expected",
                     bits, cycles, dropped, expected));
    tick(300);
  endtask

  // Probes with no 16 valid headers in a row at any even bit position. In the first, every
  // fourth block is all zero and the others read 01 at every bit pair. In the others, four zero
  // blocks drop the lock, and two search blocks and a SKP block give the true position three
  // headers. Then 13 blocks read 01 at every bit pair but the true header, so a count carried from
  // the SKP block to any other position than its true next header would reach 16 there. Chains
  // that start in the SKP block's 0xAA bytes reach 14, and two search blocks end them.
  task automatic check_lock_probes();
    int blocks [$];
    blocks = {};
    repeat (4)
      blocks.push_back(PROBE_ZERO);
    repeat (6)
      blocks = {blocks, PROBE_ALTERNATING, PROBE_ALTERNATING, PROBE_ALTERNATING, PROBE_ZERO};
    check_no_lock(blocks, "of a zero block in four");
    for (int groups = 3; groups <= 4; groups++) begin
      blocks = {PROBE_ZERO, PROBE_ZERO, PROBE_ZERO, PROBE_ZERO, PROBE_SEARCH, PROBE_SEARCH, PROBE_SKP + groups};
      repeat (13)
        blocks.push_back(PROBE_ALTERNATING_BAD);
      blocks = {blocks, PROBE_SEARCH, PROBE_SEARCH};
      check_no_lock(blocks, $sformatf("of a %0d-byte SKP block before a bad true header", 4 * groups + 4));
    end
  endtask

  // A probe that no bit position can lock on. The lane must drop its lock during the probe and
  // stay unlocked until the probe's last block has passed the search, 20 cycles after it leaves
  // the far end. The lock comes back on the far end's idle blocks behind it.
  task automatic check_no_lock(int blocks [$], string what);
    real start_ns;
    logic dropped;
    logic relocked;
    int cycles;
    far_probe_list = '0;
    foreach (blocks[i])
      far_probe_list[i] = 4'(blocks[i]);
    far_probe_length = blocks.size();
    far_probe_strobe = !far_probe_strobe;
    start_ns = u_far_end.probe_done_ns;
    dropped = 1'b0;
    relocked = 1'b0;
    cycles = 0;
    while (u_far_end.probe_done_ns == start_ns && cycles < 1000) begin
      @(negedge clk_core);
      relocked |= dropped && stat_locked;
      dropped |= !stat_locked;
      cycles++;
    end
    if (u_far_end.probe_done_ns == start_ns)
      fail($sformatf("probe %s not sent within 1000 cycles", what));
    repeat (20) begin
      @(negedge clk_core);
      relocked |= dropped && stat_locked;
      dropped |= !stat_locked;
    end
    $display("probe %s: lock dropped %0d, locked again within the probe %0d", what, dropped, relocked);
    if (!dropped || relocked)
      fail($sformatf("probe %s: lock dropped %0d, locked again within the probe %0d (drop and no lock expected)",
                     what, dropped, relocked));
    wait_lock(20000);
    tick(100);
  endtask

  // Ordered sets at every 128b/130b header position, ahead of the PRBS start. Each marker of the
  // train has at most seven words behind it before the next (data words and one SKP word), so
  // with no SKP add or drop in the elastic buffer bond_ready rises at the first marker and falls
  // only after the last, and SKP blocks of every length parse with no code error. LOW = 0 and
  // HIGH = 31 stop adds and drops. A marker also waits at the buffer's head, with SKP words
  // added in its place, until the fill reaches TARGET, so TARGET is set to 0 as well.
  task automatic check_marker_train();
    int markers;
    int rises;
    int falls;
    int waited;
    int after_last;
    logic previous;
    logic lock_lost;
    logic [31:0] status;
    cfg_write(REG_EB_LEVELS, {11'd0, 5'd31, 16'd0});
    tick(4);
    clear_sticky();
    markers = u_far_end.markers_out;
    previous = bond_ready;
    rises = 0;
    falls = 0;
    lock_lost = 1'b0;
    after_last = 0;
    far_train = 1'b1;
    for (waited = 0; waited < 4000 && after_last < 80; waited++) begin
      @(negedge clk_core);
      rises += int'(bond_ready && !previous);
      falls += int'(!bond_ready && previous);
      lock_lost |= !stat_locked;
      previous = bond_ready;
      if (u_far_end.markers_out - markers >= u_far_end.train_markers)
        after_last++;
    end
    far_train = 1'b0;
    cfg_read(REG_STATUS, status);
    $display("marker train: %0d markers and %0d blocks in %0d cycles, bond_ready rose %0d and fell %0d times, STATUS %08h",
             u_far_end.markers_out - markers, u_far_end.train_length, waited, rises, falls, status);
    if (after_last == 0)
      fail($sformatf("far end sent %0d of %0d train markers", u_far_end.markers_out - markers, u_far_end.train_markers));
    if (rises != 1 || falls != 1 || bond_ready)
      fail($sformatf("bond_ready rose %0d and fell %0d times over the marker train, once each expected", rises, falls));
    if (lock_lost || status[ST_CODE_ERROR] || !status[ST_DESKEW_OVERFLOW])
      fail($sformatf("marker train: lock lost %0d, STATUS %08h (code error clear and deskew overflow after the last marker expected)",
                     lock_lost, status));
    // The train leaves the buffer nearly empty, and adds wait for SKP blocks, a few per 400 cycles
    cfg_write(REG_EB_LEVELS, {11'd0, 5'(eb_high), 3'd0, 5'(eb_target), 3'd0, 5'(eb_low)});
    tick(400);
    clear_sticky();
  endtask

  // a far end that sends its own PRBS31 on its own clock
  task automatic run_prbs();
    logic [47:0] bits;
    logic [47:0] bit_errors;
    logic [47:0] word_errors;
    logic overflow;
    logic [31:0] lost;
    int waited;
    int words_at_snap;
    setup();
    if (mode == 1 && test_name != "skp24") begin
      check_header_unlock();
      check_slip_search(2);
      check_slip_search(6);
      check_slip_search(3);
      check_lock_probes();
      check_marker_train();
    end
    eb_poll = 1'b1;
    far_go = 1'b1;
    waited = 0;
    while (!bond_ready && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!bond_ready)
      fail("no marker from the far end at the deskew head");
    tick(2);
    bond_release = 1'b1;
    @(negedge clk_core);
    bond_release = 1'b0;
    tick(3);
    if (!stat_comparing)
      fail("stat_comparing low after the release");
    if (far_prbs_words != 0) begin
      wait (u_far_end.words_sent >= far_prbs_words);
      tick(300);
      check_eb_band();
      check_results(0, 1'b1);
    end else begin
      wait (u_far_end.words_sent >= 5000);
      check_eb_band();
      words_at_snap = u_far_end.words_sent;
      check_results(0, 1'b0);
      if (last_bits > 48'(40 * words_at_snap) || last_bits < 48'(40 * (words_at_snap - 80)))
        fail($sformatf("%0d bits compared with %0d words sent", last_bits, words_at_snap));
    end
    $display("far end: %0d PRBS words sent", u_far_end.words_sent);
  endtask

  // 128b/130b lock time, from the rx_enable write to STATUS locked, in rx_clk cycles. The bound
  // is the specification's, to stat_locked, and the STATUS read that sees it takes up to three
  // more cycles. Sixteen good headers in a row span 52 words, so a lock shown sooner is false.
  localparam int LOCK_BOUND_RX_CYCLES = 150;
  localparam int LOCK_READ_RX_CYCLES = 3;
  localparam int LOCK_MIN_RX_CYCLES = 52;
  localparam int LOCK_WAIT_RX_CYCLES = 3 * LOCK_BOUND_RX_CYCLES;
  localparam int LOCK_HOLD_CYCLES = 200;
  localparam int LOCK_SETTLE_CYCLES = 100;
  int lock_longest = 0;

  task automatic disable_receiver(logic [31:0] value, string what);
    logic [31:0] status;
    int waited;
    cfg_write(REG_CTRL, value & ~CTRL_RX_ENABLE);
    waited = 0;
    do begin
      cfg_read(REG_STATUS, status);
      waited += 2;
    end while (status[ST_LOCKED] && waited < 200);
    if (status[ST_LOCKED])
      fail($sformatf("STATUS %08h shows locked 200 cycles after rx_enable cleared (%s)", status, what));
    tick(20);
  endtask

  // value sets rx_enable; the receiver must be off before
  task automatic measure_lock(string what, logic [31:0] value);
    logic [31:0] status;
    int unsigned start_edges;
    int cycles;
    logic dropped;
    cfg_write(REG_CTRL, value);
    start_edges = rx_edges;
    do
      cfg_read(REG_STATUS, status);
    while (!status[ST_LOCKED] && int'(rx_edges - start_edges) < LOCK_WAIT_RX_CYCLES);
    cycles = int'(rx_edges - start_edges);
    if (!status[ST_LOCKED]) begin
      fail($sformatf("no lock %0d rx_clk cycles after the rx_enable write (%s), bound %0d", cycles, what,
                     LOCK_BOUND_RX_CYCLES));
      wait_lock(40000);
      return;
    end
    $display("lock %s: %0d rx_clk cycles after the rx_enable write", what, cycles);
    if (cycles > lock_longest)
      lock_longest = cycles;
    if (cycles > LOCK_BOUND_RX_CYCLES + LOCK_READ_RX_CYCLES)
      fail($sformatf("lock %0d rx_clk cycles after the rx_enable write (%s), bound %0d", cycles, what,
                     LOCK_BOUND_RX_CYCLES));
    if (cycles < LOCK_MIN_RX_CYCLES)
      fail($sformatf("STATUS showed locked %0d rx_clk cycles after the rx_enable write (%s), sixteen headers take %0d",
                     cycles, what, LOCK_MIN_RX_CYCLES));

    // A true lock holds with no bad header. Words cut before the lock may still carry code
    // errors through the elastic buffer, so the code error bit is cleared once they have passed.
    // The other sticky bits are left alone: a lane still comparing after its program sets
    // expect underrun on every idle word.
    tick(LOCK_SETTLE_CYCLES);
    cfg_write(REG_STATUS, 32'h1 << ST_CODE_ERROR);
    dropped = 1'b0;
    repeat (LOCK_HOLD_CYCLES) begin
      @(negedge clk_core);
      dropped |= !stat_locked;
    end
    cfg_read(REG_STATUS, status);
    if (dropped || !status[ST_LOCKED] || status[ST_CODE_ERROR])
      fail($sformatf("lock %s did not hold: dropped %0d, STATUS %08h %0d cycles on", what, dropped, status,
                     LOCK_HOLD_CYCLES));
  endtask

  task automatic set_far_rate(int rate);
    rx_period_ns = period_ns / (1.0 + real'(rate) * 1.0e-6);
  endtask

  // The far end follows rx_clk at each rate by adding or dropping groups of four 0xAA, and at
  // 0 ppm, once settled, passes the SKP blocks on unchanged. Last comes a change from 8b/10b.
  task automatic check_lock_rates();
    int rates [5];
    logic [31:0] value_8b;
    rates = '{-4312, -2362, -4375, 300, -5300};
    foreach (rates[i]) begin
      set_far_rate(rates[i]);
      tick(400);
      disable_receiver(ctrl_value, "before the lock time");
      measure_lock($sformatf("with the far end at %0d ppm", rates[i]), ctrl_value);
    end

    set_far_rate(0);
    settle_far_end();
    far_keep_skp = 1'b1;
    disable_receiver(ctrl_value, "before the lock time");
    measure_lock("with the far end at 0 ppm and SKP blocks unchanged", ctrl_value);
    far_keep_skp = 1'b0;

    value_8b = ctrl_value & ~CTRL_MODE_130B;
    disable_receiver(ctrl_value, "before the change to 8b/10b");
    far_mode = 1'b0;
    cfg_write(REG_CTRL, value_8b & ~CTRL_RX_ENABLE);
    cfg_write(REG_SKP_INTERVAL, SKP_INTERVAL_RESET);
    cfg_write(REG_CTRL, value_8b);
    wait_lock(20000);
    tick(300);
    disable_receiver(value_8b, "before the change to 128b/130b");
    cfg_write(REG_SKP_INTERVAL, 32);
    far_mode = 1'b1;
    measure_lock("after a change from 8b/10b", ctrl_value);
    $display("FIGURE lock_rx_cycles_max %0d", lock_longest);
  endtask

  // A locked lane whose rx_clk stops and whose rx_rst_n then falls reads unlocked within a
  // few core cycles, and stays so while the reset is held
  localparam int STOPPED_UNLOCK_CYCLES = 6;

  task automatic check_stopped_clock_reset();
    int delays [3];
    logic [31:0] status;
    int waited;
    logic shown;
    delays = '{1, 9, 40};
    foreach (delays[i]) begin
      if (!stat_locked)
        wait_lock(20000);
      rx_clock_run = 1'b0;
      @(negedge rx_clk);
      tick(delays[i]);
      rx_rst_n = 1'b0;
      waited = 0;
      while (stat_locked !== 1'b0 && waited < STOPPED_UNLOCK_CYCLES) begin
        @(negedge clk_core);
        waited++;
      end
      cfg_read(REG_STATUS, status);
      if (stat_locked !== 1'b0 || status[ST_LOCKED] !== 1'b0)
        fail($sformatf("stat_locked %b, STATUS %08h %0d core cycles after rx_rst_n fell, rx_clk stopped %0d cycles before",
                       stat_locked, status, waited + 2, delays[i]));
      shown = 1'b0;
      repeat (100) begin
        @(negedge clk_core);
        shown |= stat_locked !== 1'b0;
      end
      cfg_read(REG_STATUS, status);
      if (shown || status[ST_LOCKED] !== 1'b0)
        fail($sformatf("locked again while rx_rst_n is held and rx_clk stopped (STATUS %08h)", status));
      rx_clock_run = 1'b1;
      #(rx_period_ns * 3.3);
      rx_rst_n = 1'b1;
      wait_lock(20000);
      tick(300);
      clear_sticky();
    end
    $display("rx_clk stopped, then rx_rst_n low: unlocked within %0d cycles", STOPPED_UNLOCK_CYCLES);
  endtask

  // SKP cadence on the line for starts from idle at many slot and block phases, a start during
  // play, starts 45 cycles apart and starts faster than one a SKP interval. The line check
  // judges each gap between two SKPs; the compare side is not released.
  task automatic check_start_cadence();
    int skps;
    int spacing [14];
    spacing = '{150, 45, 45, 150, 20, 20, 20, 20, 20, 7, 3, 1, 33, 47};
    arm_check(-2);
    for (int k = 0; k < 13; k++) begin
      load_image(0, active_buffer);
      loaded[!active_buffer] = 1'b0;
      skps = u_tx_check.skps_seen;
      wait (u_tx_check.skps_seen != skps);
      tick(1 + 8 * k);
      pulse_start();
      tick(20);
      wait (!stat_running);
      tick(20);
    end

    load_image(1, active_buffer);
    loaded[!active_buffer] = 1'b0;
    pulse_start();
    foreach (spacing[i]) begin
      tick(spacing[i] - 2);
      pulse_start();
    end
    tick(300);
    $display("start cadence: longest run without a SKP %0d %s, SKP_INTERVAL %0d",
             u_tx_check.longest_gap, mode == 0 ? "words" : "blocks", line_skp_interval);
  endtask

  // tx_enable off and on again while a program plays
  task automatic check_tx_gate_in_play();
    int openings;
    int gaps [3];
    gaps = '{4, 23, 100};
    arm_check(-2);
    load_image(1, active_buffer);
    loaded[!active_buffer] = 1'b0;
    pulse_start();
    tick(100);
    openings = u_tx_check.openings;
    foreach (gaps[i]) begin
      toggle_tx_enable(gaps[i]);
      tick(80);
    end
    if (u_tx_check.openings - openings != 3)
      fail($sformatf("the line check saw %0d openings of tx_fwd, three expected", u_tx_check.openings - openings));
    $display("tx_enable off for 4, 23 and 100 cycles while a program played");
  endtask

  // Expect queue over a long 128b/130b compare. A PRBS prologue of expect_offset vectors
  // without expected words is followed by one PRBS word that carries its expected word,
  // repeated. Drive and expect seeds are equal, so received word k meets expected word k. The
  // far end inverts bit k % 40 of received word k, so every compare gives a fail record whose
  // index and error bits name the word, and whose cycle gives the queue level at that compare.
  localparam int QUEUE_REPEATS = 4000;
  // The queue holds 12 words at the first compare, where the elastic buffer's fill is TARGET.
  // A later word reaches the compare earlier or later by the change since then of the
  // buffer's fill, which stays between TARGET - 8 and HIGH + 2 = TARGET + 3, and of the far
  // end's latency, which moves by up to two words with varying SKP block lengths. The queue
  // must stay three words clear of empty and of full at every depth.
  localparam int QUEUE_LOWEST = 3;
  localparam int QUEUE_HIGHEST = pgen_pkg::EXPECT_DEPTH - 3;

  task automatic build_queue_program(int buffer);
    logic [127:0] word;
    for (int a = 0; a < 256; a++)
      bank[buffer * 256 + a] = '0;
    for (int a = 0; a <= expect_offset; a++) begin
      word = '0;
      word[pgen_pkg::INS_DRIVE_PRBS] = 1'b1;
      if (a == expect_offset) begin
        word[pgen_pkg::INS_EXPECT_VALID] = 1'b1;
        word[pgen_pkg::INS_EXPECT_PRBS] = 1'b1;
      end
      if (a == 0) begin
        word[pgen_pkg::INS_LOOP_ARM] = 1'b1;
        word[pgen_pkg::INS_LOOP_START_LSB +: 8] = 8'(expect_offset);
        word[pgen_pkg::INS_LOOP_END_LSB +: 8] = 8'(expect_offset);
        word[pgen_pkg::INS_LOOP_COUNT_LSB +: 12] = 12'(QUEUE_REPEATS - 1);
        word[pgen_pkg::INS_LAST] = 1'b1;
        word[pgen_pkg::INS_LAST_ADDR_LSB +: 8] = 8'(expect_offset);
      end
      bank[buffer * 256 + a] = word;
    end
    loaded[buffer] = 1'b1;
  endtask

  // A word compared at edge c gives a record valid after c + 1, which the bench takes at c + 2,
  // and an expected word enters the queue 7 edges after its read. The level is what the queue
  // holds at c: the expected words entered before c less the words compared before. The last
  // EXPECT_DEPTH words are left out, since the queue drains once no expected word follows.
  task automatic check_queue_records();
    int entered;
    int level;
    int level_min;
    int level_max;
    int min_index;
    logic [63:0] record;
    entered = 0;
    level_min = 1000;
    level_max = -1;
    min_index = -1;
    if (records.size() - record_mark != QUEUE_REPEATS)
      fail($sformatf("%0d fail records for %0d words with one inverted bit each", records.size() - record_mark,
                     QUEUE_REPEATS));
    for (int i = 0; i < QUEUE_REPEATS && record_mark + i < records.size(); i++) begin
      record = records[record_mark + i];
      if (record[60:40] !== 21'(i) || record[39:0] !== 40'h1 << (i % 40)) begin
        fail($sformatf("fail record %0d is %016h: word %0d with error bits %010h, word %0d with bit %0d expected",
                       i, record, record[60:40], record[39:0], i, i % 40));
        break;
      end
      while (entered < QUEUE_REPEATS && expect_offset + entered < read_cycles.size()
             && read_cycles[expect_offset + entered] + 7 < record_cycles[record_mark + i] - 2)
        entered++;
      if (i >= QUEUE_REPEATS - pgen_pkg::EXPECT_DEPTH)
        continue;
      level = entered - i;
      if (level < level_min) begin
        level_min = level;
        min_index = i;
      end
      if (level > level_max)
        level_max = level;
    end
    $display("expect queue %0d..%0d words at the compares, lowest at word %0d (EB_DEPTH %0d)", level_min, level_max,
             min_index, pgen_pkg::EB_DEPTH);
    $display("FIGURE expect_queue_min %0d", level_min);
    $display("FIGURE expect_queue_max %0d", level_max);
    if (level_min < QUEUE_LOWEST || level_max > QUEUE_HIGHEST)
      fail($sformatf("expect queue %0d..%0d words at the compares, %0d..%0d allowed (lowest at word %0d, EB_DEPTH %0d)",
                     level_min, level_max, QUEUE_LOWEST, QUEUE_HIGHEST, min_index, pgen_pkg::EB_DEPTH));
  endtask

  task automatic wait_skp(int delay);
    int skps;
    skps = u_tx_check.skps_seen;
    wait (u_tx_check.skps_seen != skps);
    tick(delay);
  endtask

  // The delay after a SKP block at the pin that makes the next start send its marker block
  // directly behind a SKP block, which is where the elastic buffer's refill is hardest. Short
  // starts of the calibration program try one delay after another.
  task automatic find_marker_behind_skp();
    int markers;
    load_image(0, 0);
    loaded[1] = 1'b0;
    arm_check(-2);
    for (int delay = 86; delay < 110; delay++) begin
      markers = u_tx_check.markers_seen;
      wait_skp(delay);
      pulse_start();
      wait (u_tx_check.markers_seen != markers);
      wait (!stat_running);
      tick(20);
      if (u_tx_check.marker_after_skp) begin
        start_after_skp = delay + 1;
        break;
      end
    end
    if (start_after_skp < 0)
      fail("no start put its marker block directly behind a SKP block");
    clear_sticky();
  endtask

  task automatic run_queue();
    logic [47:0] bits;
    logic [47:0] bit_errors;
    logic [47:0] word_errors;
    logic overflow;
    logic [31:0] lost;
    logic [31:0] status;
    logic [31:0] faults;
    int reads;
    levels_from_depth = 1'b1;
    setup();
    calibrate();
    find_marker_behind_skp();
    cfg_write(REG_MASK0_LO, 32'd0);
    cfg_write(REG_MASK0_HI, 32'd0);
    build_queue_program(1);
    own_reads = 1'b1;
    far_every_word = 1'b1;
    eb_poll = 1'b1;
    pulse_clear();
    play(-2, 1'b1, 1'b0);
    $display("queue: marker block %s a SKP block, start %0d cycles after a SKP block at the pin",
             u_tx_check.marker_after_skp ? "directly behind" : "not behind", start_after_skp);
    reads = expect_offset + 1 + QUEUE_REPEATS;
    faults = 32'h1 << ST_EXPECT_UNDERRUN | 32'h1 << ST_EXPECT_OVERRUN | 32'h1 << ST_EB_OVERFLOW
             | 32'h1 << ST_EB_UNDERFLOW | 32'h1 << ST_CODE_ERROR | 32'h1 << ST_DESKEW_OVERFLOW;
    // Underrun is normal once the received words pass the last expected word, so STATUS is
    // judged only while expected words are still being read
    while (read_cycles.size() < reads - 8 && stat_running) begin
      tick(40);
      cfg_read(REG_STATUS, status);
      if ((status & faults) != 0) begin
        read_counters(bits, bit_errors, word_errors, overflow, lost);
        fail($sformatf("STATUS %08h after about %0d of %0d compared words, %0d of %0d vectors read (EB_DEPTH %0d)", status,
                       bits / 40, QUEUE_REPEATS, read_cycles.size(), reads, pgen_pkg::EB_DEPTH));
        break;
      end
    end
    wait (!stat_running);
    tick(200);
    far_every_word = 1'b0;
    check_eb_band();
    check_far_end_followed();
    read_counters(bits, bit_errors, word_errors, overflow, lost);
    $display("queue: %0d bits compared, %0d word errors, %0d bit errors, %0d expected words, EB_DEPTH %0d", bits,
             word_errors, bit_errors, QUEUE_REPEATS, pgen_pkg::EB_DEPTH);
    if (bits != 48'(40 * QUEUE_REPEATS) || bit_errors != 48'(QUEUE_REPEATS) || word_errors != 48'(QUEUE_REPEATS)
        || lost != 0)
      fail($sformatf("%0d bits compared, %0d word errors, %0d bit errors, FAIL_LOST %0d: %0d words with one bit error each expected",
                     bits, word_errors, bit_errors, lost, QUEUE_REPEATS));
    check_queue_records();
  endtask

  // watchdog
  initial begin
    wait (rx_period_ns > 0.0);
    #1;
    wait (cycle > watchdog_cycles);
    $display("BENCH FAIL %s: watchdog after %0d cycles", run_name, cycle);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    far_vary_skp = $test$plusargs("skp_vary");
    run_name = $sformatf("test=%s,ppm=%0d", test_name, ppm);
    if ($test$plusargs("seed="))
      run_name = $sformatf("%s,seed=%0d", run_name, seed);
    if (far_vary_skp)
      run_name = $sformatf("%s,skp_vary", run_name);
    if (test_name == "queue130")
      run_name = $sformatf("%s,EB_DEPTH=%0d", run_name, pgen_pkg::EB_DEPTH);
    random_state = seed * 32'h2545_F491 + 32'h1234_5677;
    random_state = next_random(random_state);
    fail_stutter = test_name == "vectors8" || test_name == "reset_core" || test_name == "workload";
    case (test_name)
      "workload": watchdog_cycles = 60000;
      "long130": watchdog_cycles = 80000;
      "reset_rx": watchdog_cycles = 30000;
      "phases", "prbs130", "skp24", "queue130": watchdog_cycles = 40000;
      default: watchdog_cycles = 20000;
    endcase
    rx_period_ns = period_ns / (1.0 + real'(ppm) * 1.0e-6);

    case (test_name)
      "vectors8", "workload": run_vectors();
      "long130": run_long();
      "phases": run_phases();
      "reset_core": run_reset_core();
      "reset_rx": run_reset_rx();
      "saturate": run_saturate();
      "fail_lost": run_fail_lost();
      "prbs8", "prbs130": run_prbs();
      "skp24": begin
        far_skp_groups = 5;
        run_prbs();
      end
      "queue130": run_queue();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    failures += u_tx_check.errors;
    tick(4);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", run_name, failures);
    $finish;
  end

endmodule
