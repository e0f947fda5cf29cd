  // Lanes whose PHY never locks, and a lane whose recovered clock stops

  // Three lanes drawn from the seed keep rx_clk still from power-up
  function automatic void rx_idle_settings();
    idle_lanes = '0;
    idle_lanes[seed % LANES] = 1'b1;
    idle_lanes[(seed + 3) % LANES] = 1'b1;
    idle_lanes[(seed + 5) % LANES] = 1'b1;
    rx_clock_held = idle_lanes;
  endfunction

  // Locked must read 0 (not X) on every lane whose receive reset is held
  task automatic check_unlocked(input logic [LANES-1:0] held, input logic [LANES-1:0] running, input string what);
    logic [31:0] data;
    apb_read(REG_LANE_STATUS, data);
    $display("%s: LANE_STATUS %06h", what, data);
    for (int lane = 0; lane < LANES; lane++) begin
      if (held[lane] && data[lane] !== 1'b0) begin
        fail_check($sformatf("%s: LANE_STATUS locked bit %0b for lane %0d, whose receive reset is held", what, data[lane], lane));
      end
      if (running[lane] && data[lane] !== 1'b1) fail_check($sformatf("%s: LANE_STATUS locked bit %0b for lane %0d", what, data[lane], lane));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!held[lane]) continue;
      lane_read(lane, LREG_STATUS, data);
      if (data[ST_LOCKED] !== 1'b0) fail_check($sformatf("%s: lane %0d STATUS %05h reads locked with its receive reset held", what, lane, data));
    end
  endtask

  // A locked lane loses its clock, and its receive reset falls 1 to 40 cycles later
  task automatic stop_lane_clock(input int lane, input logic [LANES-1:0] running);
    int delay;
    delay = 1 + draw(300, 40);
    @(negedge rx_clk[lane]);
    #(rx_period[lane] / 4.0);
    rx_clock_held[lane] = 1'b1;
    repeat (delay) @(negedge clk_core);
    rx_rst_n[lane] = 1'b0;
    repeat (8) @(negedge clk_core);
    $display("rx_idle: lane %0d clock stopped, rx_rst_n low %0d cycles later", lane, delay);
    check_unlocked(idle_lanes | (LANES'(1) << lane), running, "clock stopped, then receive reset");
    repeat (200) @(negedge clk_core);
    check_unlocked(idle_lanes | (LANES'(1) << lane), running, "200 cycles later");
  endtask

  // The lanes held idle since power-up read unlocked while the others lock, and then get
  // their clocks and their transmitters. Their transmitters stay off until then, so that
  // the far ends do not pile up the line while their clocks are stopped.
  task automatic wake_idle_lanes(input logic [31:0] lane_ctrl);
    logic [31:0] data;
    logic [LANES-1:0] woken;
    int began;
    woken = idle_lanes;
    began = cycle;
    do apb_read(REG_LANE_STATUS, data);
    while ((data[7:0] & ~woken) !== ~woken && cycle < began + LOCK_LIMIT);
    check_unlocked(woken, ~woken, "idle lanes after power-up");

    idle_lanes = '0;
    rx_clock_held = '0;
    rx_rst_n = '1;
    for (int lane = 0; lane < LANES; lane++) if (woken[lane]) lane_write(lane, LREG_CTRL, lane_ctrl);
    repeat (40) @(negedge clk_core);
    for (int lane = 0; lane < LANES; lane++) if (woken[lane]) u_tx.enable(lane);
    began = cycle;
    do apb_read(REG_LANE_STATUS, data);
    while (data[7:0] !== 8'hFF && cycle < began + LOCK_LIMIT);
    if (data[7:0] !== 8'hFF) fail_check($sformatf("lanes %02h not locked after their clocks started", ~data[7:0]));
  endtask

  task automatic run_rx_idle();
    logic [LANES-1:0] lanes;
    logic [31:0] data;
    string mode_name;
    if (!$value$plusargs("mode=%s", mode_name)) mode_name = "8";
    prbs_mode = mode_name == "130";
    lanes = ~idle_lanes;
    $display("rx_idle: lanes %02h without rx_clk and with rx_rst_n low from power-up, %s mode", idle_lanes,
             prbs_mode ? "128b/130b" : "8b/10b");

    prbs_bring_up(lanes);
    check_unlocked(idle_lanes, lanes, "after lock");

    // The other lanes compare as usual
    calibrate_prbs(lanes);
    place_expected(bond_middle);
    build_prbs_program(expect_vector, BOND_REPEATS);
    fill_built_all();
    apb_write(REG_BOND_START, bond_middle);
    apb_write(REG_CNT_CTRL, 32'hFF00);
    prbs_start(draw(200, 100));
    check_release(lanes, "rx_idle compare");
    wait_program_sent(lanes, 2000);
    repeat (bond_middle + 60) @(negedge clk_core);
    check_fail_records("rx_idle compare");
    check_prbs_counters(lanes, BOND_REPEATS, "rx_idle compare");
    check_prbs_sticky(lanes, "rx_idle compare");
    check_unlocked(idle_lanes, lanes, "after the compare");

    lanes[(seed + 1) % LANES] = 1'b0;
    stop_lane_clock((seed + 1) % LANES, lanes);
  endtask
