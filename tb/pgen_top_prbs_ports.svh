  // PRBS programs through the ports: bonding found by steps, and starts from idle, in play and sharing a marker

  localparam int TRACKED_VECTORS = 256;
  localparam int LINE_BITS_KEPT = 2080;
  localparam int CAL_VECTORS = 240;
  localparam int LOCK_LIMIT = 40000;
  localparam int RELEASE_READ = 40;
  localparam int BOND_STARTS = 12;
  localparam int BOND_REPEATS = 200;
  localparam int RESTART_REPEATS = 500;
  localparam int RESTART_DELAY = 70;
  localparam int RESTART_LEAD = 60;
  localparam int FAULT_WATCH = 460;
  localparam int SKEW_WORDS = 2;
  localparam int SHARED_GAPS = 6;
  localparam int SWAP_BEAT = 10;

  // Line monitor: pin cycles of each lane's marker and of the vectors behind it. In
  // 128b/130b mode vector n begins at payload bit 40n after the marker block, and the
  // slot that carries that bit is the one that took the vector.
  logic [LANES-1:0] line_on = '0;
  logic [LANES-1:0] line_mode = '0;
  bit line_after_marker [LANES] = '{default: 0};
  int line_marker [LANES] = '{default: -1};
  int line_markers [LANES] = '{default: 0};
  int line_vectors [LANES] = '{default: 0};
  int line_vector_cycle [LANES][TRACKED_VECTORS];
  bit line_history [LANES][LINE_BITS_KEPT];
  int line_word_cycle [LANES][LINE_BITS_KEPT / 40];
  longint line_bits [LANES] = '{default: 0};
  bit line_aligned [LANES] = '{default: 0};
  longint line_next_block [LANES] = '{default: 0};
  longint line_payload [LANES] = '{default: 0};

  localparam logic [9:0] K28_3_NEG = 10'b1100111100;
  localparam logic [9:0] K28_3_POS = 10'b0011000011;

  function automatic void line_vector(input int lane, input int at);
    if (line_vectors[lane] < TRACKED_VECTORS) line_vector_cycle[lane][line_vectors[lane]] = at;
    line_vectors[lane]++;
  endfunction

  function automatic void line_marker_seen(input int lane, input int at);
    line_marker[lane] = at;
    line_markers[lane]++;
    line_vectors[lane] = 0;
    line_payload[lane] = 0;
    line_after_marker[lane] = 1'b1;
  endfunction

  function automatic void line_word_8b(input int lane, input logic [39:0] word);
    if (word[9:0] == K28_3_NEG || word[9:0] == K28_3_POS) line_marker_seen(lane, cycle);
    else if (!is_comma(word[9:0]) && line_after_marker[lane]) line_vector(lane, cycle);
  endfunction

  function automatic bit line_bit(input int lane, input longint position);
    return line_history[lane][int'(position % LINE_BITS_KEPT)];
  endfunction

  function automatic logic [7:0] line_byte(input int lane, input longint position);
    logic [7:0] value;
    for (int i = 0; i < 8; i++) value[i] = line_bit(lane, position + i);
    return value;
  endfunction

  function automatic int line_cycle_of(input int lane, input longint position);
    return line_word_cycle[lane][int'((position / 40) % (LINE_BITS_KEPT / 40))];
  endfunction

  // 0 data block, 1 SKP block, 2 marker block, -1 no block starts there
  function automatic int line_block(input int lane, input longint start);
    if (line_bit(lane, start) == 1'b0 && line_bit(lane, start + 1) == 1'b1) return 0;
    if (line_bit(lane, start) != 1'b1 || line_bit(lane, start + 1) != 1'b0) return -1;
    if (line_byte(lane, start + 2) == 8'h1E) begin
      for (int i = 1; i < 16; i++) if (line_byte(lane, start + 2 + 8 * i) != 8'h1E) return -1;
      return 2;
    end
    for (int i = 0; i < 12; i++) if (line_byte(lane, start + 2 + 8 * i) != 8'hAA) return -1;
    return line_byte(lane, start + 98) == 8'hE1 ? 1 : -1;
  endfunction

  function automatic void line_word_130(input int lane, input logic [39:0] word);
    int kind;
    for (int i = 0; i < 40; i++) line_history[lane][int'((line_bits[lane] + i) % LINE_BITS_KEPT)] = word[i];
    line_word_cycle[lane][int'((line_bits[lane] / 40) % (LINE_BITS_KEPT / 40))] = cycle;
    line_bits[lane] += 40;

    // Ordered sets are sent in the clear, so the first one found fixes the block grid
    if (!line_aligned[lane]) begin
      for (longint start = line_bits[lane] - 169; start <= line_bits[lane] - 130; start++) begin
        if (start < 0) continue;
        kind = line_block(lane, start);
        if (kind == 1 || kind == 2) begin
          line_aligned[lane] = 1'b1;
          line_next_block[lane] = start;
          break;
        end
      end
    end

    while (line_aligned[lane] && line_next_block[lane] + 130 <= line_bits[lane]) begin
      kind = line_block(lane, line_next_block[lane]);
      if (kind < 0) begin
        fail_check($sformatf("lane %0d: cycle %0d no sync header where the block grid puts one", lane, cycle));
        line_aligned[lane] = 1'b0;
      end else if (kind == 2) begin
        line_marker_seen(lane, line_cycle_of(lane, line_next_block[lane]));
      end else if (kind == 0 && line_after_marker[lane]) begin
        for (int i = 0; i < 128; i++) begin
          if (line_payload[lane] % 40 == 0) line_vector(lane, line_cycle_of(lane, line_next_block[lane] + 2 + i));
          line_payload[lane]++;
        end
      end
      line_next_block[lane] += 130;
    end
  endfunction

  // A core reset stops the line, so the monitor looks for the block grid again afterwards
  function automatic void line_restart();
    for (int lane = 0; lane < LANES; lane++) begin
      line_on[lane] = 1'b0;
      line_aligned[lane] = 1'b0;
      line_bits[lane] = 0;
      line_marker[lane] = -1;
      line_markers[lane] = 0;
      line_vectors[lane] = 0;
      line_after_marker[lane] = 1'b0;
    end
  endfunction

  always @(negedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!line_on[lane]) continue;
      if (line_mode[lane]) line_word_130(lane, tx_data[lane]);
      else line_word_8b(lane, tx_data[lane]);
    end
  end

  // Programs built here. Every vector drives the PRBS. The expect generator, loaded with
  // the same seed, advances only on the repeated word, so that its k-th expected word is
  // the k-th drive word, which is what the k-th received data word carries.

  logic [127:0] built [$];
  int built_vectors = 0;
  int built_first_beat = 0;

  function automatic logic [127:0] prbs_word(input bit expected);
    logic [127:0] word;
    word = '0;
    word[84] = 1'b1;
    if (expected) begin
      word[83] = 1'b1;
      word[85] = 1'b1;
    end
    return word;
  endfunction

  function automatic logic [127:0] with_last(input logic [127:0] word, input int address);
    word[117] = 1'b1;
    word[125:118] = 8'(address);
    return word;
  endfunction

  function automatic logic [127:0] with_loop(input logic [127:0] word, input int first, input int last, input int passes);
    word[86] = 1'b1;
    word[88:87] = 2'd0;
    word[96:89] = 8'(first);
    word[104:97] = 8'(last);
    word[116:105] = 12'(passes - 1);
    return word;
  endfunction

  // Drive-only words 0 to prologue - 1, then word prologue repeated
  function automatic void build_prbs_program(input int prologue, input int repeats);
    built.delete();
    for (int address = 0; address <= prologue; address++) built.push_back(prbs_word(address == prologue));
    built[0] = with_last(built[0], prologue);
    built[1] = with_loop(built[1], prologue, prologue, repeats);
    built_vectors = prologue + repeats;
  endfunction

  // Drive-only words, the last one repeated
  function automatic void build_calibration_program(input int vectors);
    built.delete();
    for (int address = 0; address < 4; address++) built.push_back(prbs_word(1'b0));
    built[0] = with_loop(with_last(built[0], 3), 3, 3, vectors - 3);
    built_vectors = vectors;
  endfunction

  task automatic fill_built(input int lane);
    int beats;
    int waited;
    beats = (built.size() + 1) / 2;
    if (fill_lane != lane) set_fill_lane(lane);
    @(negedge clk_core);
    for (int beat = 0; beat < beats; beat++) begin
      fill_data = {2 * beat + 1 < built.size() ? built[2 * beat + 1] : 128'd0, built[2 * beat]};
      fill_last = beat == beats - 1;
      fill_valid = 1'b1;
      waited = 0;
      do begin
        @(core_sample);
        waited++;
      end while (!fill_ready && waited < 5000);
      if (!fill_ready) begin
        fail_check($sformatf("lane %0d: fill beat %0d not taken in 5000 cycles", lane, beat));
        break;
      end
      if (beat == 0) built_first_beat = cycle + 1;
      @(negedge clk_core);
    end
    fill_valid = 1'b0;
    fill_last = 1'b0;
  endtask

  task automatic fill_built_all();
    for (int lane = 0; lane < LANES; lane++) fill_built(lane);
    repeat (8) @(negedge clk_core);
    apb_expect(REG_PROG_STATUS, 32'hFF, 32'hFF, "idle buffers loaded by the fill");
  endtask

  // Settings and bring-up

  bit prbs_mode = 0;
  int bond_middle = 0;
  int bond_low = 0;
  int bond_high = 0;
  int marker_lead = 0;
  int vector_lag [CAL_VECTORS];
  int expect_vector = 0;

  function automatic void prbs_settings();
    string mode_name;
    if (!$value$plusargs("mode=%s", mode_name)) mode_name = "130";
    prbs_mode = mode_name == "130";
    $display("%s mode", prbs_mode ? "128b/130b" : "8b/10b");
  endfunction

  function automatic logic [31:0] prbs_seed(input int lane);
    logic [30:0] value;
    value = 31'(32'h2545_F491 * 32'(seed * LANES + lane + 1));
    return {1'b0, value == 0 ? 31'h1 : value};
  endfunction

  int draw_offset = 0;

  function automatic int draw(input int index, input int range);
    return int'(seed_fraction(seed, 100 + draw_offset + index) * range);
  endfunction

  function automatic int first_lane(input logic [LANES-1:0] lanes);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) return lane;
    return 0;
  endfunction

  // Receive resets of the lanes outside lanes stay asserted
  task automatic prbs_bring_up(input logic [LANES-1:0] lanes);
    logic [31:0] data;
    int began;
    line_restart();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    rx_rst_n = '0;
    core_in_reset = 1'b1;
    core_reset_cycle = cycle;
    repeat (6) @(negedge pclk);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    rx_rst_n = lanes;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);

    apb_expect(REG_ID, ID_VALUE, '1, "ID");
    apb_write(REG_IRQ_ENABLE, 32'h0FF);
    apb_write(REG_CTRL, 32'h1);
    fill_lane = 0;
    u_fail.keep_records = 1'b1;
    u_fail.set_flow(1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      far_mode[lane] = prbs_mode;
      line_mode[lane] = prbs_mode;
      if (prbs_mode) lane_write(lane, LREG_SKP_INTERVAL, 32);
      lane_write(lane, LREG_DRIVE_SEED, prbs_seed(lane));
      lane_write(lane, LREG_EXPECT_SEED, prbs_seed(lane));
      lane_write(lane, LREG_CTRL, LCTRL_TX | LCTRL_RX | (prbs_mode ? LCTRL_MODE : 0));
      line_on[lane] = 1'b1;
    end

    began = cycle;
    do apb_read(REG_LANE_STATUS, data);
    while ((data[7:0] & lanes) !== lanes && cycle < began + LOCK_LIMIT);
    $display("lanes %02h locked %0d cycles after the CTRL writes (LANE_STATUS %06h)", lanes, cycle - began, data);
    if ((data[7:0] & lanes) !== lanes) fail_check($sformatf("lanes %02h not locked after %0d cycles", ~data[7:0] & lanes, LOCK_LIMIT));
    wait_lanes_settled(lanes);
    clear_lane_status();
    apb_write(REG_IRQ_STATUS, 32'h3FF);
  endtask

  task automatic wait_lanes_settled(input logic [LANES-1:0] lanes);
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while ((far_settled & lanes) != lanes && waited < SETTLE_LIMIT);
    if ((far_settled & lanes) != lanes) fail_check($sformatf("far ends did not reach their delays: %02h", far_settled));
  endtask

  // Starts

  // Vectors of the old program that still go out after a start are not counted
  function automatic void forget_line();
    for (int lane = 0; lane < LANES; lane++) begin
      line_marker[lane] = -1;
      line_markers[lane] = 0;
      line_vectors[lane] = 0;
      line_after_marker[lane] = 1'b0;
    end
  endfunction

  task automatic prbs_start(input int wait_cycles);
    repeat (wait_cycles) @(negedge clk_core);
    forget_line();
    pulse_start();
  endtask

  // One start with BOND_START at bond_start; status as BOND_STATUS shows it
  task automatic bond_step(input int bond_start, input logic [LANES-1:0] lanes, input int index, output logic [8:0] status);
    logic [31:0] data;
    int lane;
    apb_write(REG_BOND_START, bond_start);
    prbs_start(draw(index, 16));
    while (cycle < start_cycle + 4 + bond_start + RELEASE_READ) @(negedge clk_core);
    apb_read(REG_BOND_STATUS, data);
    status = data[8:0];
    if (!status[8]) fail_check($sformatf("BOND_STATUS %03h shows no release %0d cycles after BOND_START %0d", status, RELEASE_READ, bond_start));
    lane = first_lane(lanes);
    if (line_marker[lane] < 0) fail_check($sformatf("lane %0d sent no marker after the start at cycle %0d", lane, start_cycle));
    else if (line_marker[lane] - start_cycle - 4 < marker_lead) marker_lead = line_marker[lane] - start_cycle - 4;
  endtask

  // BOND_START is stepped by one over the whole range in which every lane shows its
  // marker at the deskew head, after steps of four to the first ready lane. A lane is
  // ready over eight values, fewer when its marker moves from one start to the next.
  task automatic calibrate_prbs(input logic [LANES-1:0] lanes);
    logic [8:0] status;
    bit all_ready [int];
    int probe;
    int first_any;
    int run_low;
    int last_all;
    int trials;
    int lane;
    int nearest;

    marker_lead = 1 << 30;
    build_calibration_program(CAL_VECTORS);
    fill_built_all();
    bond_step(4, lanes, 0, status);
    if ((status[7:0] & lanes) != 0) fail_check($sformatf("BOND_STATUS %03h with BOND_START 4, before any marker can arrive", status));
    trials = 1;

    // No marker reaches a deskew head before it has crossed the nearest far end's delay
    first_any = -1;
    nearest = 1 << 30;
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane] && far_delay[lane] < nearest) nearest = far_delay[lane];
    probe = marker_lead + nearest + 8;
    while (first_any < 0 && probe < marker_lead + 600) begin
      bond_step(probe, lanes, trials++, status);
      if ((status[7:0] & lanes) != 0) first_any = probe;
      probe += 4;
    end
    if (first_any < 0) begin
      fail_check("calibration: no lane showed its marker at the deskew head");
      return;
    end

    last_all = -1;
    probe = first_any > 4 ? first_any - 4 : 1;
    while (probe <= first_any + 40 && !(last_all >= 0 && probe > last_all + 3)) begin
      bond_step(probe, lanes, trials++, status);
      all_ready[probe] = (status[7:0] & lanes) == lanes;
      if (all_ready[probe]) last_all = probe;
      $display("calibration: BOND_START %0d, BOND_STATUS %03h", probe, status);
      probe++;
    end

    // Longest run of values at which every lane was ready
    bond_low = 0;
    bond_high = -1;
    run_low = -1;
    foreach (all_ready[value]) begin
      if (!all_ready[value]) begin
        run_low = -1;
        continue;
      end
      if (run_low < 0) run_low = value;
      if (value - run_low > bond_high - bond_low) begin
        bond_low = run_low;
        bond_high = value;
      end
    end
    if (bond_high < bond_low) begin
      fail_check("calibration: no BOND_START found every lane ready");
      bond_low = first_any;
      bond_high = first_any;
    end
    bond_middle = (bond_low + bond_high) / 2;
    $display("calibration: every lane ready from BOND_START %0d to %0d, %0d values wide, middle %0d (%0d starts)",
             bond_low, bond_high, bond_high - bond_low + 1, bond_middle, trials);

    // Pin cycles of the vectors behind the marker
    park(lanes);
    lane = first_lane(lanes);
    for (int n = 0; n < CAL_VECTORS; n++) vector_lag[n] = line_vector_cycle[lane][n] - line_marker[lane];
    $display("calibration: marker at the pins %0d cycles after seq_start at the earliest, vector 0 %0d cycles after the marker",
             marker_lead, vector_lag[0]);
  endtask

  // A lane acts on the release at R + d, and the marker's word (in 128b/130b mode the marker
  // slot's word) is at the pins at S + 9 + d, so the release acts BOND_START - 9 cycles after
  // that word at every start. The first expected word enters the queue at R + d - 6 in
  // 8b/10b mode and at R + d - 11 in 128b/130b mode, one cycle after its vector is at the pins.
  task automatic place_expected(input int bond_start);
    int goal;
    goal = bond_start - 9 - (prbs_mode ? 12 : 7);
    expect_vector = -1;
    for (int n = 0; n < CAL_VECTORS; n++) if (vector_lag[n] <= goal) expect_vector = n;
    $display("placement: first expected word on vector %0d, at the pins %0d cycles after the marker for a release acting %0d cycles after it",
             expect_vector, expect_vector >= 0 ? vector_lag[expect_vector] : 0, bond_start - 9);
    if (expect_vector < 3) begin
      fail_check($sformatf("bench: the release at BOND_START %0d leaves no room for a prologue", bond_start));
      expect_vector = 3;
    end
  endtask

  // A start without a release stops every compare, so that the sticky STATUS bits can be
  // cleared. In 128b/130b mode a released lane goes on comparing idle words with an empty
  // expect queue until the next start, which sets expect underrun in every cycle.
  task automatic park(input logic [LANES-1:0] lanes);
    apb_write(REG_BOND_START, 32'hFFFF);
    prbs_start(0);
    wait_program_sent(lanes, 2000);
    clear_faults();
  endtask

  // Waits

  task automatic wait_program_sent(input logic [LANES-1:0] lanes, input int limit);
    int lane;
    lane = first_lane(lanes);
    while (line_vectors[lane] < built_vectors && cycle < start_cycle + limit) @(negedge clk_core);
    if (line_vectors[lane] < built_vectors) fail_check($sformatf("lane %0d sent %0d of %0d vectors", lane, line_vectors[lane], built_vectors));
  endtask

  // irq follows the lanes' fault bits alone (IRQ_ENABLE 0x0FF), so it stays low while no
  // lane sets a sticky STATUS bit
  task automatic watch_faults(input int end_cycle, input string what);
    logic [31:0] data;
    while (cycle < end_cycle) begin
      @(posedge pclk);
      if (irq !== 1'b0) begin
        apb_read(REG_IRQ_STATUS, data);
        fail_check($sformatf("%s: a lane fault at cycle %0d, %0d cycles before the end of the compare window (IRQ_STATUS %03h)",
                             what, cycle, end_cycle - cycle, data[9:0]));
        break;
      end
    end
  endtask

  task automatic clear_faults();
    clear_lane_status();
    apb_write(REG_IRQ_STATUS, 32'h0FF);
  endtask

  // Checks

  task automatic check_release(input logic [LANES-1:0] lanes, input string what);
    logic [31:0] data;
    logic [31:0] running;
    while (cycle < start_cycle + 4 + bond_middle + RELEASE_READ) @(negedge clk_core);
    apb_read(REG_BOND_STATUS, data);
    apb_read(REG_LANE_STATUS, running);
    $display("%s: start at cycle %0d, marker at the pins %0d cycles after seq_start, BOND_STATUS %03h, comparing %02h", what,
             start_cycle, line_marker[first_lane(lanes)] - start_cycle - 4, data[8:0], running[23:16]);
    if (!data[8] || (data[7:0] & lanes) != lanes) fail_check($sformatf("%s: BOND_STATUS %03h, lanes %02h not ready at the release", what, data[8:0], ~data[7:0] & lanes));
    if ((running[23:16] & lanes) != lanes) fail_check($sformatf("%s: lanes %02h not comparing after the release", what, ~running[23:16] & lanes));
  endtask

  // Every fail record is a word that did not compare cleanly
  task automatic check_fail_records(input string what);
    int per_lane [LANES];
    logic [63:0] first;
    if (u_fail.kept_records.size() == 0) return;
    per_lane = '{default: 0};
    foreach (u_fail.kept_records[i]) per_lane[u_fail.kept_records[i][63:61]]++;
    first = u_fail.kept_records[0];
    fail_check($sformatf("%s: %0d fail records (by lane %0d %0d %0d %0d %0d %0d %0d %0d), the first at cycle %0d from lane %0d, word %0d, error bits %010h",
                         what, u_fail.kept_records.size(), per_lane[0], per_lane[1], per_lane[2], per_lane[3], per_lane[4], per_lane[5],
                         per_lane[6], per_lane[7], u_fail.kept_cycles[0], first[63:61], first[60:40], first[39:0]));
    u_fail.clear();
  endtask

  task automatic check_prbs_counters(input logic [LANES-1:0] lanes, input longint words, input string what);
    apb_write(REG_CNT_CTRL, {24'd0, lanes});
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) check_counters(lane, 40 * words, 0, 0, what);
  endtask

  // Expect underrun is set by the received words that follow the last expected one
  task automatic check_prbs_sticky(input logic [LANES-1:0] lanes, input string what);
    logic [31:0] status;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) continue;
      lane_read(lane, LREG_STATUS, status);
      if ((status & 32'h1FF00 & ~(32'h1 << ST_EXPECT_UNDERRUN)) != 0) begin
        fail_check($sformatf("%s lane %0d: STATUS sticky bits %05h, expected none but expect underrun", what, lane, status & 32'h1FF00));
      end
    end
  endtask

  // Starts that share a marker. A pair is a start and a second one gap cycles later, of which
  // only the second is released. Gaps of 2 and more come from global_start alone, and a gap
  // of 1 from a CTRL.start write with a global_start edge one cycle behind it. Lane 0 has a
  // burst waiting on its loaded idle buffer at every pair, and the first start's swap lets
  // its first beat in at G + 10 (the swap after S + 2 opens fill_ready after S + 5), which
  // dates that start at the ports.

  int ctrl_latency = 0;

  // A CTRL.start write, and for a gap above 0 a global_start edge that many cycles after the
  // write takes effect. The write takes effect a fixed number of core edges after the first
  // edge that follows its setup pclk edge, which a write alone measures (ctrl_latency).
  task automatic ctrl_start(input int gap, output int first_edge);
    fork
      begin
        repeat (4) @(negedge pclk);
        apb_write(REG_CTRL, 32'h101);
      end
      begin
        @(posedge psel);
        @(posedge pclk);
        @(posedge clk_core);
        @(negedge clk_core);
        first_edge = cycle;
        if (gap > 0) begin
          while (cycle < first_edge + ctrl_latency + gap - 1) @(negedge clk_core);
          global_start = 1'b1;
          @(negedge clk_core);
          global_start = 1'b0;
          start_cycle = cycle;
        end
      end
    join
  endtask

  // Gap 0 is a CTRL.start write alone
  task automatic shared_pair(input logic [LANES-1:0] lanes, input int gap, input int index, input string what);
    int first_start;
    int first_edge;
    int marker_due;
    repeat (draw(500 + index, 100)) @(negedge clk_core);
    forget_line();
    fork
      fill_built(0);
      begin
        if (gap <= 1) begin
          ctrl_start(gap, first_edge);
        end else begin
          pulse_start();
          first_start = start_cycle;
          repeat (gap - 2) @(negedge clk_core);
          pulse_start();
        end
      end
    join
    if (gap == 0) begin
      start_cycle = built_first_beat - SWAP_BEAT;
      ctrl_latency = start_cycle - first_edge;
      $display("%s: took effect at edge %0d, %0d edges after the first core edge behind its setup edge", what, start_cycle,
               ctrl_latency);
    end
    if (gap <= 1) first_start = start_cycle - gap;
    if (built_first_beat != first_start + SWAP_BEAT) begin
      fail_check($sformatf("%s: lane 0's waiting burst took its first beat at edge %0d, expected %0d for a first start sampled at %0d",
                           what, built_first_beat, first_start + SWAP_BEAT, first_start));
    end
    $display("%s: start edges %0d and %0d, %0d markers at the pins, the last %0d cycles after the later seq_start",
             what, first_start, start_cycle, line_markers[0], line_marker[0] - start_cycle - 4);

    // An 8b/10b start shares the marker of a start one cycle ahead of it, which left at S + 9
    marker_due = start_cycle + 4 + (gap == 1 ? 9 : 10);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!prbs_mode && (line_marker[lane] != marker_due || (gap == 1 && line_markers[lane] != 1))) begin
        fail_check($sformatf("%s: lane %0d sent %0d markers, the last at cycle %0d, expected %s at %0d", what, lane, line_markers[lane],
                             line_marker[lane], gap == 1 ? "one" : "the later start's own", marker_due));
      end
    end

    check_release(lanes, what);
    wait_program_sent(lanes, 2000);
    repeat (bond_middle + 60) @(negedge clk_core);
    check_fail_records(what);
  endtask

  // Every pair and the start through CTRL.start compare the program once each
  task automatic shared_starts(input logic [LANES-1:0] lanes, input string what, output int count);
    fill_built(0);
    count = 0;
    for (int gap = 2; gap <= SHARED_GAPS; gap++) begin
      shared_pair(lanes, gap, count++, $sformatf("%s, starts %0d cycles apart", what, gap));
    end
    shared_pair(lanes, 0, count++, {what, ", CTRL.start alone"});
    shared_pair(lanes, 1, count++, {what, ", starts 1 cycle apart"});
  endtask

  // One BOND_START for a setup: found once by steps, then starts at drawn cycles, each
  // with every lane ready at the release and every word compared. The plain setups of a run
  // come first, then the skewed ones, whose odd lanes have two words (80 bits) more channel
  // delay. Every setup after the first brings the engine up again, with the far ends' bit
  // slips drawn anew.

  function automatic void bond_setups(output int plain, output int skewed);
    if (!$value$plusargs("plain_setups=%d", plain)) plain = 1;
    if (!$value$plusargs("skewed_setups=%d", skewed)) skewed = 0;
  endfunction

  task automatic run_bond_prbs();
    int plain;
    int skewed;
    prbs_settings();
    bond_setups(plain, skewed);
    for (int setup = 0; setup < plain + skewed; setup++) bond_setup(setup, setup >= plain);
  endtask

  task automatic bond_setup(input int setup, input bit skewed);
    logic [LANES-1:0] lanes;
    int width;
    int least;
    int count;
    string what;
    lanes = '1;
    what = $sformatf("setup %0d", setup + 1);
    draw_offset = 1000 * setup;
    for (int lane = 0; lane < LANES; lane++) begin
      if (setup > 0) far_slip[lane] = draw(400 + lane, 40);
      far_delay[lane] = skewed && lane % 2 == 1 ? SKEW_WORDS : 0;
    end
    $display("%s: %s, far-end delays %0d %0d %0d %0d %0d %0d %0d %0d words, bit slips %0d %0d %0d %0d %0d %0d %0d %0d", what,
             skewed ? "skewed" : "plain", far_delay[0], far_delay[1], far_delay[2], far_delay[3], far_delay[4], far_delay[5],
             far_delay[6], far_delay[7], far_slip[0], far_slip[1], far_slip[2], far_slip[3], far_slip[4], far_slip[5], far_slip[6],
             far_slip[7]);
    prbs_bring_up(lanes);
    calibrate_prbs(lanes);

    // A lane is ready while its marker leads the release by 0 to 7 words, so the lanes share
    // eight values less the words between the earliest and the latest marker: one for own
    // delays within a word, three with the skew. A marker that moves by a word from one
    // start to the next can take one more value off each end.
    width = bond_high - bond_low + 1;
    least = 8 - (skewed ? 1 + SKEW_WORDS : 1) - 2;
    $display("%s: every lane ready over %0d values of BOND_START", what, width);
    if (ppm == "0" && width < least) fail_check($sformatf("%s: every lane ready over %0d values of BOND_START, fewer than %0d", what, width, least));

    place_expected(bond_middle);
    build_prbs_program(expect_vector, BOND_REPEATS);
    fill_built_all();
    apb_write(REG_BOND_START, bond_middle);
    apb_write(REG_CNT_CTRL, 32'hFF00);
    for (int index = 0; index < BOND_STARTS; index++) begin
      prbs_start(draw(200 + index, 200));
      check_release(lanes, $sformatf("%s, start %0d of %0d", what, index + 1, BOND_STARTS));
      wait_program_sent(lanes, 2000);
      repeat (bond_middle + 60) @(negedge clk_core);
      check_fail_records($sformatf("%s, start %0d of %0d", what, index + 1, BOND_STARTS));
    end
    shared_starts(lanes, what, count);
    check_prbs_counters(lanes, (BOND_STARTS + count) * BOND_REPEATS, {what, " starts"});
    check_prbs_sticky(lanes, {what, " starts"});
  endtask

  // A start in mid-compare: the second run must compare as one from idle

  task automatic run_restart_prbs();
    logic [LANES-1:0] lanes;
    logic [31:0] data;
    int first_start;
    int second_seq_start;
    int cleared;
    lanes = '1;
    prbs_settings();
    // A long round trip leaves time for the counters' clear between the second start and its release
    for (int lane = 0; lane < LANES; lane++) far_delay[lane] = RESTART_DELAY;
    prbs_bring_up(lanes);
    calibrate_prbs(lanes);
    place_expected(bond_middle);
    build_prbs_program(expect_vector, RESTART_REPEATS);
    fill_built_all();
    apb_write(REG_BOND_START, bond_middle);
    apb_write(REG_CNT_CTRL, 32'hFF00);

    // From idle
    prbs_start(draw(200, 100));
    fork
      watch_faults(start_cycle + 4 + bond_middle + FAULT_WATCH, "start from idle");
      check_release(lanes, "start from idle");
    join
    wait_program_sent(lanes, 3000);
    repeat (bond_middle + 60) @(negedge clk_core);
    check_fail_records("start from idle");
    check_prbs_counters(lanes, RESTART_REPEATS, "start from idle");
    check_prbs_sticky(lanes, "start from idle");
    park(lanes);
    apb_write(REG_BOND_START, bond_middle);
    apb_write(REG_CNT_CTRL, 32'hFF00);

    // A start, BOND_START + 60 cycles, and a second start while the repeated word plays
    prbs_start(draw(201, 100));
    first_start = start_cycle;
    fork
      watch_faults(first_start + bond_middle + RESTART_LEAD + 4 + bond_middle + FAULT_WATCH, "restart");
      begin
        while (cycle < first_start + bond_middle + RESTART_LEAD - 1) @(negedge clk_core);
        global_start = 1'b1;
        @(negedge clk_core);
        global_start = 1'b0;
        start_cycle = cycle;
        second_seq_start = start_cycle + 4;
        $display("restart: second start at cycle %0d, %0d cycles after the first, vector %0d of %0d at the pins",
                 start_cycle, start_cycle - first_start, line_vectors[0], built_vectors);
        if (line_vectors[0] <= expect_vector + 8 || line_vectors[0] >= built_vectors - 20) begin
          fail_check("bench: the second start did not come while the repeated word was being read");
        end
        forget_line();

        // Snapshot of the first run and a clear, between the second start and its release
        repeat (8) @(negedge clk_core);
        apb_write(REG_CNT_CTRL, 32'hFFFF);
        cleared = cycle;
        $display("restart: counters cleared by cycle %0d, %0d cycles after the second seq_start", cleared, cleared - second_seq_start);
        if (cleared > second_seq_start + bond_middle - 2) begin
          fail_check($sformatf("bench: the counters' clear ended at cycle %0d, after the release at %0d", cleared, second_seq_start + bond_middle));
        end
        check_release(lanes, "restart");
      end
    join
    wait_program_sent(lanes, 3000);
    repeat (bond_middle + 60) @(negedge clk_core);
    check_fail_records("runs around the restart");

    // The first run compared cleanly until the second start
    for (int lane = 0; lane < LANES; lane++) begin
      longint bits;
      longint bit_errors;
      longint word_errors;
      bit overflow;
      read_counters(lane, bits, bit_errors, word_errors, overflow);
      if (bits == 0 || bit_errors != 0 || word_errors != 0) begin
        fail_check($sformatf("run cut by the restart, lane %0d: bits %0d, bit errors %0d, word errors %0d", lane, bits, bit_errors, word_errors));
      end
    end
    check_prbs_counters(lanes, RESTART_REPEATS, "run after the restart");
    check_prbs_sticky(lanes, "run after the restart");
  endtask
