  // Lane skews within and beyond the deskew FIFO's reach

  // One start with each lane's marker aimed lead[lane] words ahead of the release
  task automatic skew_ports_start(input int lead [LANES], input string what, output logic [8:0] status, output logic [7:0] comparing);
    logic [31:0] data;
    aim(lead);
    rearm('1);
    clear_lane_status();
    apb_write(REG_CNT_CTRL, 32'hFF00);
    apb_write(REG_BOND_START, release_start);
    pulse_start();
    while (cycle < start_cycle + release_start + 30) @(negedge clk_core);
    apb_read(REG_BOND_STATUS, data);
    status = data[8:0];
    apb_read(REG_LANE_STATUS, data);
    comparing = data[23:16];
    $display("%s: leads %0d %0d %0d %0d %0d %0d %0d %0d words, BOND_STATUS %03h, comparing %02h", what,
             lead[0], lead[1], lead[2], lead[3], lead[4], lead[5], lead[6], lead[7], status, comparing);
  endtask

  task automatic run_skew_ports();
    int lead [LANES];
    logic [8:0] status;
    logic [7:0] comparing;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;

    // A lane bonds when its marker leads the release by 0 to 7 words, counted from the
    // first BOND_START that calibration saw it ready at. The far end holds a delay only to
    // within a word, in the calibration trials and again at the start, so a marker can land
    // up to two words off its aim. Lanes that must bond are aimed at 2 to 5 words and lanes
    // that must not at -4 or 11, so every lane stays two words clear of the window's edges.
    bring_up(LCTRL_TX | LCTRL_RX, 1'b1);
    calibrate();
    fill_all(KIND_W0);

    // Within reach: a spread of 3 words, and every lane compares the whole program
    for (int lane = 0; lane < LANES; lane++) lead[lane] = 2 + (lane + seed) % 4;
    skew_ports_start(lead, "skew within reach", status, comparing);
    if (status != 9'h1FF || comparing != 8'hFF) begin
      fail_check($sformatf("skew within reach: BOND_STATUS %03h, comparing %02h, expected 1ff and ff", status, comparing));
    end
    wait_idle(2000);
    repeat (200) @(negedge clk_core);
    apb_write(REG_CNT_CTRL, 32'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      check_counters(lane, expected_count(1, lane, 0), expected_count(1, lane, 1), expected_count(1, lane, 2), "skew within reach");
      check_sticky(lane, expected_count(1, lane, 3) != 0 ? 32'h1 << ST_EXPECT_UNDERRUN : 32'h0, "skew within reach");
    end

    // Beyond reach: two lanes late, two overflowed and four ready, 15 words from the
    // latest marker to the earliest. A parked lane pops no expected word, so its expect
    // queue overruns. The program still plays on the ready lanes, whose queues may run
    // empty at its end.
    for (int lane = 0; lane < LANES; lane++) begin
      case ((lane + seed) % 4)
        0: lead[lane] = -4;
        1: lead[lane] = 11;
        default: lead[lane] = 1 + (lane + seed) % 4;
      endcase
    end
    skew_ports_start(lead, "skew beyond reach", status, comparing);
    if (!status[8]) fail_check($sformatf("skew beyond reach: BOND_STATUS %03h shows no release", status));
    if (status[7:0] == 8'hFF || comparing == 8'hFF) begin
      fail_check($sformatf("skew beyond reach: BOND_STATUS %03h, comparing %02h, a joint release although the markers lie 15 words apart",
                           status, comparing));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      bit ready;
      ready = lead[lane] >= 0 && lead[lane] <= 7;
      if (status[lane] != ready || comparing[lane] != ready) begin
        fail_check($sformatf("skew beyond reach lane %0d: marker aimed %0d words ahead, BOND_STATUS bit %0d, comparing %0d, expected %0d",
                             lane, lead[lane], status[lane], comparing[lane], ready));
      end
      if (ready) begin
        expected = 32'h0;
        mask = 32'h1FF00 & ~(32'h1 << ST_EXPECT_UNDERRUN);
      end else begin
        expected = (32'h1 << (lead[lane] < 0 ? ST_LATE : ST_DESKEW_OVERFLOW)) | (32'h1 << ST_EXPECT_OVERRUN);
        mask = 32'h1FF00;
      end
      lane_read(lane, LREG_STATUS, data);
      if ((data & mask) != expected) begin
        fail_check($sformatf("skew beyond reach lane %0d: marker aimed %0d words ahead, STATUS sticky bits %05h, expected %05h",
                             lane, lead[lane], data & 32'h1FF00, expected));
      end
    end
  endtask
