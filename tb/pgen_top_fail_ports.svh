  // Fail records judged at the ports and registers alone, at clock phases drawn from the seed

  logic [39:0] stimulus_errors [LANES][$];
  int stimulus_failing [LANES][$];

  // Whole number below count, drawn from the seed
  function automatic int fail_drawn(input int index, input int count);
    return int'($floor(count * seed_fraction(seed, index)));
  endfunction

  function automatic logic [39:0] fail_compare_mask(input int lane, input int select, input bit masked);
    if (select == 0) return masked ? 40'h00_FFFF_FFFF : '0;
    if (!(mask_lanes() & (1 << lane))) return '0;
    if (select == 1) return mask_value(0);
    if (select == 5) return mask_value(1);
    return '0;
  endfunction

  // Error bits of every compared word of the fail program. The far end returns the driven
  // vectors in play order, and the n-th of them meets the n-th expected word. A lane in
  // masked has bits [31:0] of mask 0 set.
  function automatic void model_fail_words(input logic [LANES-1:0] masked);
    logic [127:0] word;
    logic [39:0] expected [$];
    logic [39:0] masks [$];
    logic [39:0] errors;
    int id;
    for (int lane = 0; lane < LANES; lane++) begin
      id = program_id(KIND_FAIL, lane);
      expected.delete();
      masks.delete();
      stimulus_errors[lane].delete();
      stimulus_failing[lane].delete();
      for (int vector = 0; vector < program_vectors(id); vector++) begin
        word = program_word(id, vector_address(id, vector));
        if (word[83]) begin
          expected.push_back(word[79:40]);
          masks.push_back(fail_compare_mask(lane, int'(word[82:80]), masked[lane]));
        end
      end
      foreach (expected[index]) begin
        word = program_word(id, vector_address(id, index));
        errors = (word[39:0] ^ expected[index]) & ~masks[index];
        stimulus_errors[lane].push_back(errors);
        if (errors != 0) stimulus_failing[lane].push_back(index);
      end
    end
  endfunction

  // Mask 0 covers bits [31:0], where every fail pattern lies
  task automatic set_fail_masks(input logic [LANES-1:0] masked, input logic [LANES-1:0] changed);
    for (int lane = 0; lane < LANES; lane++) begin
      if (changed[lane]) lane_write(lane, LREG_MASK_BASE, masked[lane] ? 32'hFFFF_FFFF : 32'h0);
    end
  endtask

  task automatic take_fail_records(input int count, input string phase);
    int goal;
    goal = u_fail.received + count;
    u_fail.take(count, 200);
    if (u_fail.received != goal) begin
      fail_check($sformatf("fail_ports %s: %0d of %0d records taken in 200 cycles of fail_ready", phase, count - goal + u_fail.received, count));
    end
  endtask

  // The stream must stay quiet for 100 cycles with fail_ready high
  task automatic wait_fail_drained(input string phase);
    int quiet;
    int waited;
    int count;
    quiet = 0;
    waited = 0;
    count = u_fail.received;
    while (quiet < 100 && waited < 3000) begin
      @(negedge clk_core);
      waited++;
      if (u_fail.received != count) begin
        count = u_fail.received;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (quiet < 100) fail_check($sformatf("fail_ports %s: the fail stream still delivered records %0d cycles after the play", phase, waited));
  endtask

  // One phase's records against the stimulus and the registers. With first_lane >= 0 every
  // record of the phase waited in its lane before the logs took any, so the round robin from
  // first_lane fixes the merge order; otherwise only each lane's own order is judged.
  task automatic judge_fail_phase(input string phase, input bit held, input int first_lane,
                                  inout logic [31:0] kept, inout logic [31:0] top_lost,
                                  output int top_delta, output int lanes_lost, output int fewest_lost);
    int seen [LANES];
    int last_index [LANES];
    int left [LANES];
    int pointer;
    int expected_lane;
    int previous;
    int breaks;
    int order_errors;
    int failing;
    int missing;
    int lane;
    int index;
    logic [63:0] record;
    logic [31:0] kept_before;
    logic [31:0] top_before;
    logic [31:0] lane_lost [LANES];

    // Records
    for (int other = 0; other < LANES; other++) begin
      seen[other] = 0;
      last_index[other] = -1;
      left[other] = u_fail.received_lane[other];
    end
    pointer = first_lane;
    previous = -1;
    breaks = 0;
    order_errors = 0;
    foreach (u_fail.kept_records[number]) begin
      record = u_fail.kept_records[number];
      lane = int'(record[63:61]);
      index = int'(record[60:40]);
      if (index >= stimulus_errors[lane].size() || stimulus_errors[lane][index] == 0) begin
        fail_check($sformatf("fail_ports %s: record %0d (cycle %0d) %016h names word %0d of lane %0d, which the stimulus does not fail",
                             phase, number, u_fail.kept_cycles[number], record, index, lane));
      end else if (record[39:0] != stimulus_errors[lane][index]) begin
        fail_check($sformatf("fail_ports %s: record %0d (cycle %0d) of lane %0d word %0d has error bits %010h, the stimulus gives %010h",
                             phase, number, u_fail.kept_cycles[number], lane, index, record[39:0], stimulus_errors[lane][index]));
      end
      // Every phase starts with empty FIFOs and logs, so a lane's first failing word always
      // reaches the stream, and in a held phase the FIFO keeps the first ones
      if (index <= last_index[lane]) begin
        fail_check($sformatf("fail_ports %s: record %0d (cycle %0d) of lane %0d names word %0d after word %0d",
                             phase, number, u_fail.kept_cycles[number], lane, index, last_index[lane]));
      end else if ((held || seen[lane] == 0) && seen[lane] < stimulus_failing[lane].size()
                   && index != stimulus_failing[lane][seen[lane]]) begin
        fail_check($sformatf("fail_ports %s: record %0d of lane %0d names word %0d, the lane's next failing word is %0d",
                             phase, number, lane, index, stimulus_failing[lane][seen[lane]]));
      end

      // Merge order
      if (first_lane >= 0) begin
        expected_lane = -1;
        for (int step = 0; step < LANES && expected_lane < 0; step++) begin
          if (left[(pointer + step) % LANES] > 0) expected_lane = (pointer + step) % LANES;
        end
        if (lane != expected_lane) begin
          if (order_errors < 4) begin
            fail_check($sformatf("fail_ports %s: record %0d came from lane %0d, the round robin from lane %0d gives lane %0d",
                                 phase, number, lane, first_lane, expected_lane));
          end
          order_errors++;
        end
        left[lane]--;
        pointer = (lane + 1) % LANES;
      end else if (previous >= 0 && lane != (previous + 1) % LANES) begin
        breaks++;
      end
      previous = lane;
      last_index[lane] = index;
      seen[lane]++;
    end

    // Counts
    kept_before = kept;
    top_before = top_lost;
    apb_read(REG_FAIL_KEPT, kept);
    apb_read(REG_FAIL_LOST, top_lost);
    for (int other = 0; other < LANES; other++) lane_read(other, LREG_FAIL_LOST, lane_lost[other]);
    top_delta = int'(top_lost - top_before);
    lanes_lost = 0;
    fewest_lost = 1 << 30;
    failing = 0;
    if (kept - kept_before != u_fail.received) begin
      fail_check($sformatf("fail_ports %s: FAIL_KEPT grew by %0d, the fail stream delivered %0d records", phase, kept - kept_before, u_fail.received));
    end
    for (int other = 0; other < LANES; other++) begin
      missing = stimulus_failing[other].size() - u_fail.received_lane[other];
      failing += stimulus_failing[other].size();
      lanes_lost += int'(lane_lost[other]);
      if (int'(lane_lost[other]) < fewest_lost) fewest_lost = int'(lane_lost[other]);
      if (int'(lane_lost[other]) > missing || (top_delta == 0 && int'(lane_lost[other]) != missing)) begin
        fail_check($sformatf("fail_ports %s lane %0d: %0d failing words, %0d records on the fail stream, FAIL_LOST %0d, top FAIL_LOST grew by %0d",
                             phase, other, stimulus_failing[other].size(), u_fail.received_lane[other], lane_lost[other], top_delta));
      end
    end
    $display("fail_ports %s (cycle %0d): %0d failing words, kept %0d, lost at the top %0d, lost in the lanes %0d, delivered %0d, %s",
             phase, cycle, failing, kept - kept_before, top_delta, lanes_lost, u_fail.received,
             first_lane >= 0 ? $sformatf("round robin from lane %0d", first_lane) : $sformatf("%0d round-robin breaks, order free", breaks));
    if (longint'(kept - kept_before) + top_delta + lanes_lost != failing) begin
      fail_check($sformatf("fail_ports %s: kept %0d + top lost %0d + lane lost %0d != %0d failing words of the stimulus",
                           phase, kept - kept_before, top_delta, lanes_lost, failing));
    end
    if (held && top_delta != 0) fail_check($sformatf("fail_ports %s: %0d records lost at the top with the logs far from full", phase, top_delta));
  endtask

  // Every failing lane plays the fail program with fail_enable low, so its FIFO keeps its
  // first records. The logs then take all of them while the stream stalls for a while.
  task automatic held_fail_phase(input string phase, input logic [LANES-1:0] masked, input int first_lane,
                                 inout logic [31:0] kept, inout logic [31:0] top_lost, output int last_lane);
    int top_delta;
    int lanes_lost;
    int fewest_lost;

    model_fail_words(masked);
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_CNT_CTRL, 32'hFF00);
    u_fail.clear();
    u_fail.set_flow(1'b1);
    rearm('1);
    clear_lane_status();
    pulse_start();
    wait_idle(3000);
    repeat (200) @(negedge clk_core);
    if (u_fail.received != 0) fail_check($sformatf("fail_ports %s: %0d records on the fail stream with fail_enable low", phase, u_fail.received));

    u_fail.set_flow(1'b0);
    apb_write(REG_CTRL, 32'h1);
    repeat (60) @(negedge clk_core);
    take_fail_records(1 + fail_drawn(40 + first_lane, 8), phase);
    repeat (30) @(negedge clk_core);
    u_fail.set_flow(1'b1);
    wait_fail_drained(phase);

    judge_fail_phase(phase, 1'b1, first_lane, kept, top_lost, top_delta, lanes_lost, fewest_lost);
    last_lane = u_fail.previous_lane;
  endtask

  task automatic run_fail_ports();
    int lead [LANES];
    logic [LANES-1:0] masked;
    int highest;
    int last_lane;
    int release_edge;
    int spacing;
    int throttle;
    int top_delta;
    int lanes_lost;
    int fewest_lost;
    logic [31:0] kept;
    logic [31:0] top_lost;
    logic [31:0] data;

    bring_up(LCTRL_TX | LCTRL_RX, 1'b0);
    calibrate();
    for (int lane = 0; lane < LANES; lane++) lead[lane] = 3;
    aim(lead);
    fill_all(KIND_FAIL);
    apb_write(REG_BOND_START, release_start);
    u_fail.keep_records = 1'b1;

    model_fail_words('0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (stimulus_failing[lane].size() != expected_count(2, lane, 2)) begin
        fail_check($sformatf("bench: lane %0d fails %0d words of its stimulus, the case file counts %0d",
                             lane, stimulus_failing[lane].size(), expected_count(2, lane, 2)));
      end
    end

    // Held records from reset, of a drawn set of lanes ending below lane 7
    highest = 1 + fail_drawn(20, 6);
    masked = '1;
    masked[highest] = 1'b0;
    for (int lane = 0; lane < highest; lane++) if (fail_drawn(21 + lane, 2) == 0) masked[lane] = 1'b0;
    if ($countones(masked) == LANES - 1) masked[highest - 1] = 1'b0;
    set_fail_masks(masked, masked);
    apb_read(REG_FAIL_KEPT, kept);
    apb_read(REG_FAIL_LOST, top_lost);
    held_fail_phase($sformatf("held from reset, lanes %02h", ~masked), masked, 0, kept, top_lost, last_lane);

    // Held records of every lane, served from the lane after the last one
    set_fail_masks('0, masked);
    held_fail_phase("held, every lane", '0, (last_lane + 1) % LANES, kept, top_lost, last_lane);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h100, "fail_ports: fail record lost at the top before any stall");

    // Stalls while every lane fails every compared word: both logs fill, the lanes and the
    // top lose records, then a throttled stream and a free one drain the rest
    apb_write(REG_CNT_CTRL, 32'hFF00);
    u_fail.clear();
    u_fail.set_flow(1'b0);
    rearm('1);
    clear_lane_status();
    pulse_start();
    release_edge = start_cycle + release_start;
    while (cycle < release_edge + 360 + fail_drawn(30, 240)) @(negedge clk_core);
    take_fail_records(1 + fail_drawn(31, 16), "stalled");
    while (cycle < release_edge + 760 + fail_drawn(32, 160)) @(negedge clk_core);
    spacing = 2 + fail_drawn(33, 2);
    throttle = 120 + fail_drawn(34, 180);
    for (int step = 0; step < throttle; step++) begin
      u_fail.set_flow(step % spacing == 0);
      @(negedge clk_core);
    end
    u_fail.set_flow(1'b1);
    wait_idle(3000);
    repeat (200) @(negedge clk_core);
    wait_fail_drained("stalled");
    judge_fail_phase("stalled", 1'b0, -1, kept, top_lost, top_delta, lanes_lost, fewest_lost);
    if (top_delta == 0 || fewest_lost == 0) begin
      fail_check($sformatf("bench: the stalls lost %0d records at the top and at least %0d in every lane, both must lose some",
                           top_delta, fewest_lost));
    end
    apb_expect(REG_IRQ_STATUS, 32'h100, 32'h100, "fail_ports: fail record lost at the top after the stalls");

    // Word errors against the stimulus, whose counts fit the low register
    apb_write(REG_CNT_CTRL, 32'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read(lane, LREG_CNT_WORDERR_LO, data);
      if (data != stimulus_failing[lane].size()) begin
        fail_check($sformatf("fail_ports lane %0d: %0d word errors counted in the stalled play, the stimulus fails %0d words",
                             lane, data, stimulus_failing[lane].size()));
      end
    end
    u_fail.keep_records = 1'b0;
  endtask
