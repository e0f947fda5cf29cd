// Sequencer: program fetch, loop control, vector expansion and the expected-word stream
// The fetch unit reads one program word in every slot that the scheduler gives to a vector
// and takes loop-backs and the program end from stored addresses, so reads never wait for
// the words they depend on. Loop and end fields arm at decode; the fetch decision also
// looks at the word in the input register, which is why an arming word needs only two
// cycles of lead. Each word then passes decode (PRBS31 fill, mask choice) and expand (the
// 40-bit word that the encoder codes), and its expected word leaves in the cycle the
// vector reaches the TX port register.
module seq
  import pgen_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                cfg_mode,
  input  logic                                loop_program,
  input  logic [11:0]                         skp_interval,
  input  logic [30:0]                         drive_seed,
  input  logic [30:0]                         expect_seed,
  input  logic [7:0][WORD_BITS-1:0]           masks,
  input  logic                                seq_start,
  input  logic                                seq_swap,
  output logic                                stat_running,
  output logic                                prog_rd_en,
  output logic                                prog_buf,
  output logic [PROG_ADDR_BITS-1:0]           prog_addr,
  input  logic [PROG_BITS-1:0]                prog_data,
  output logic                                enc_live,
  output logic [WORD_BITS-1:0]                enc_word,
  output logic                                enc_feed,
  output logic [7:0]                          enc_offset,
  output logic [1:0]                          enc_block,
  output logic [1:0]                          enc_next,
  output logic [5:0]                          enc_pend,
  output logic [5:0]                          enc_take,
  output logic                                enc_discard,
  output logic                                enc_marker,
  output logic [5:0]                          enc_rewind,
  output logic                                exp_valid,
  output logic [WORD_BITS-1:0]                exp_data,
  output logic [WORD_BITS-1:0]                exp_mask,
  output logic                                exp_restart
);

  localparam logic [WORD_BITS-1:0] SKP_WORD = {4'h0, 4'hF, K28_0, K28_0, K28_0, K28_5};
  localparam logic [WORD_BITS-1:0] MARKER_WORD = {4'h0, 4'h1, 8'h00, 8'h00, 8'h00, K28_3};
  localparam int SWAP_HOLD = 4;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_WAIT,
    FETCH_RUN
  } fetch_t;

  // Slot travelling with each word
  typedef struct packed {
    logic       live;
    slot_t      kind;
    logic       feed;
    logic [7:0] offset;
    logic [1:0] block;
    logic [1:0] next_block;
    logic [5:0] pend;
    logic [5:0] take;
    logic       discard;
  } slot_desc_t;

  localparam slot_desc_t SLOT_NONE = '{kind: SLOT_IDLE, default: '0};

  // Control inputs
  logic start_q;
  logic swap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      swap_q <= 1'b0;
    end else begin
      start_q <= seq_start;
      swap_q <= seq_swap;
    end
  end

  // Scheduler
  logic       sched_start;
  logic       sched_feed;
  slot_t      sched_kind;
  logic       sched_marker;
  logic       sched_block_feed;
  logic [7:0] sched_offset;
  logic [1:0] sched_block;
  logic [1:0] sched_next;
  logic [5:0] sched_pend;
  logic [5:0] sched_take;
  logic       sched_discard;

  tx_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .mode          (cfg_mode),
    .start         (start_q),
    .skp_interval  (skp_interval),
    .slot_start    (sched_start),
    .slot_feed     (sched_feed),
    .slot_kind     (sched_kind),
    .slot_marker   (sched_marker),
    .block_feed    (sched_block_feed),
    .block_offset  (sched_offset),
    .block_type    (sched_block),
    .block_next    (sched_next),
    .block_pend    (sched_pend),
    .block_take    (sched_take),
    .block_discard (sched_discard)
  );

  // The scheduler's first slot comes one edge after reset
  logic sched_live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_live_q <= 1'b0;
    end else begin
      sched_live_q <= 1'b1;
    end
  end

  // Pipeline registers
  slot_desc_t                  fetch_slot_q;
  slot_desc_t                  read_slot_q;
  slot_desc_t                  input_slot_q;
  logic                        read_arm_q;
  logic                        input_arm_q;
  logic                        fetch_reseed_q;
  logic                        read_reseed_q;
  logic                        input_reseed_q;
  logic [PROG_BITS-1:0]        input_word_q;

  // Loop and end registers
  logic [LOOP_LEVELS-1:0]                      loop_armed_q;
  logic [LOOP_LEVELS-1:0][PROG_ADDR_BITS-1:0]  loop_start_q;
  logic [LOOP_LEVELS-1:0][PROG_ADDR_BITS-1:0]  loop_end_q;
  logic [LOOP_LEVELS-1:0][LOOP_COUNT_BITS-1:0] loop_count_q;
  logic [LOOP_LEVELS-1:0]                      loop_zero_q;
  logic                                        last_armed_q;
  logic [PROG_ADDR_BITS-1:0]                   last_addr_q;

  // Fields armed by the word in the input register
  logic                        input_arms_loop;
  logic                        input_arms_last;
  logic [1:0]                  input_level;
  logic [LOOP_LEVELS-1:0]      forward_level;

  assign input_arms_loop = input_arm_q && input_word_q[INS_LOOP_ARM];
  assign input_arms_last = input_arm_q && input_word_q[INS_LAST];
  assign input_level = input_word_q[INS_LOOP_LEVEL_LSB +: 2];

  always_comb begin
    for (int l = 0; l < LOOP_LEVELS; l++) begin
      forward_level[l] = input_arms_loop && (input_level == 2'(l));
    end
  end

  logic [LOOP_LEVELS-1:0]                      eff_armed;
  logic [LOOP_LEVELS-1:0][PROG_ADDR_BITS-1:0]  eff_start;
  logic [LOOP_LEVELS-1:0][PROG_ADDR_BITS-1:0]  eff_end;
  logic [LOOP_LEVELS-1:0][LOOP_COUNT_BITS-1:0] eff_count;
  logic                                        eff_last_armed;
  logic [PROG_ADDR_BITS-1:0]                   eff_last_addr;

  always_comb begin
    for (int l = 0; l < LOOP_LEVELS; l++) begin
      if (forward_level[l]) begin
        eff_armed[l] = 1'b1;
        eff_start[l] = input_word_q[INS_LOOP_START_LSB +: PROG_ADDR_BITS];
        eff_end[l] = input_word_q[INS_LOOP_END_LSB +: PROG_ADDR_BITS];
        eff_count[l] = input_word_q[INS_LOOP_COUNT_LSB +: LOOP_COUNT_BITS];
      end else begin
        eff_armed[l] = loop_armed_q[l];
        eff_start[l] = loop_start_q[l];
        eff_end[l] = loop_end_q[l];
        eff_count[l] = loop_count_q[l];
      end
    end
    eff_last_armed = input_arms_last || last_armed_q;
    eff_last_addr = input_arms_last ? input_word_q[INS_LAST_ADDR_LSB +: PROG_ADDR_BITS] : last_addr_q;
  end

  // Next address after the last read one: innermost armed loop first. The compares run on
  // the stored and the forwarded fields side by side, and the forward decode only selects.
  logic [LOOP_LEVELS:0]        loop_pass;
  logic [LOOP_LEVELS-1:0]      loop_hit;
  logic [LOOP_LEVELS-1:0]      loop_zero;
  logic [LOOP_LEVELS-1:0]      loop_jump;
  logic [LOOP_LEVELS-1:0]      loop_drop;
  logic                        any_jump;
  logic [PROG_ADDR_BITS-1:0]   jump_addr;
  logic                        at_last;
  logic                        input_end_hit;
  logic                        input_count_zero;
  logic                        input_last_hit;

  // A copy of prog_addr for the compares keeps the port's load off this path
  logic [PROG_ADDR_BITS-1:0]   last_read_q;

  assign input_end_hit = input_word_q[INS_LOOP_END_LSB +: PROG_ADDR_BITS] == last_read_q;
  assign input_count_zero = input_word_q[INS_LOOP_COUNT_LSB +: LOOP_COUNT_BITS] == '0;
  assign input_last_hit = input_word_q[INS_LAST_ADDR_LSB +: PROG_ADDR_BITS] == last_read_q;

  always_comb begin
    loop_pass[LOOP_LEVELS] = 1'b1;
    jump_addr = '0;
    for (int l = LOOP_LEVELS - 1; l >= 0; l--) begin
      if (forward_level[l]) begin
        loop_hit[l] = input_end_hit;
        loop_zero[l] = input_count_zero;
      end else begin
        loop_hit[l] = loop_armed_q[l] && (loop_end_q[l] == last_read_q);
        loop_zero[l] = loop_zero_q[l];
      end
      loop_jump[l] = loop_pass[l+1] && loop_hit[l] && !loop_zero[l];
      loop_drop[l] = loop_pass[l+1] && loop_hit[l] && loop_zero[l];
      loop_pass[l] = loop_pass[l+1] && (!eff_armed[l] || loop_drop[l]);
      if (loop_jump[l]) begin
        jump_addr = eff_start[l];
      end
    end
    any_jump = |loop_jump;
    if (input_arms_last) begin
      at_last = !any_jump && input_last_hit;
    end else begin
      at_last = !any_jump && last_armed_q && (last_addr_q == last_read_q);
    end
  end

  // Fetch decision
  fetch_t                      state_q;
  logic                        restart_q;
  logic [2:0]                  swap_hold_q;
  logic                        can_read;
  logic                        follow;
  logic                        program_end;
  logic                        wrap;
  logic                        do_read;
  logic                        boundary;
  logic                        toggle;
  logic [PROG_ADDR_BITS-1:0]   read_addr;
  fetch_t                      state_next;
  slot_desc_t                  fetch_slot;

  assign can_read = (state_q == FETCH_RUN) && sched_feed && !sched_start;
  assign follow = can_read && !restart_q;
  assign program_end = follow && at_last;
  assign wrap = program_end && loop_program;
  assign do_read = can_read && !(program_end && !loop_program);
  assign boundary = sched_start || program_end;
  assign toggle = (sched_start || wrap) && swap_q && (swap_hold_q == '0);

  always_comb begin
    if (restart_q || wrap) begin
      read_addr = '0;
    end else if (any_jump) begin
      read_addr = jump_addr;
    end else begin
      read_addr = last_read_q + 1'b1;
    end
  end

  always_comb begin
    state_next = state_q;
    if (sched_start) begin
      state_next = sched_marker ? FETCH_RUN : FETCH_WAIT;
    end else if (state_q == FETCH_WAIT && sched_marker) begin
      state_next = FETCH_RUN;
    end else if (program_end && !loop_program) begin
      state_next = FETCH_IDLE;
    end
  end

  always_comb begin
    fetch_slot.live = sched_live_q;
    fetch_slot.feed = sched_block_feed;
    fetch_slot.offset = sched_offset;
    fetch_slot.block = sched_block;
    fetch_slot.next_block = sched_next;
    fetch_slot.pend = sched_pend;
    fetch_slot.take = sched_take;
    fetch_slot.discard = sched_discard;
    if (do_read) begin
      fetch_slot.kind = SLOT_VECTOR;
    end else if (sched_feed) begin
      fetch_slot.kind = cfg_mode ? SLOT_IDLE : SLOT_SKP;
    end else begin
      fetch_slot.kind = sched_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= FETCH_IDLE;
      restart_q <= 1'b0;
      swap_hold_q <= '0;
      prog_rd_en <= 1'b0;
      prog_buf <= 1'b0;
      prog_addr <= '0;
      last_read_q <= '0;
      fetch_slot_q <= SLOT_NONE;
    end else begin
      state_q <= state_next;
      prog_rd_en <= do_read;
      fetch_slot_q <= fetch_slot;
      if (sched_start) begin
        restart_q <= 1'b1;
      end else if (do_read) begin
        restart_q <= 1'b0;
      end
      if (do_read) begin
        prog_addr <= read_addr;
        last_read_q <= read_addr;
      end
      if (toggle) begin
        prog_buf <= !prog_buf;
        swap_hold_q <= 3'(SWAP_HOLD);
      end else if (swap_hold_q != '0) begin
        swap_hold_q <= swap_hold_q - 3'd1;
      end
    end
  end

  assign stat_running = state_q != FETCH_IDLE;

  // Loop registers; a program boundary clears them and disowns words still in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_armed_q <= '0;
      last_armed_q <= 1'b0;
    end else if (boundary) begin
      loop_armed_q <= '0;
      last_armed_q <= 1'b0;
    end else begin
      loop_armed_q <= eff_armed & ~(follow ? loop_drop : '0);
      last_armed_q <= eff_last_armed;
    end
  end

  // Both decrements, and whether they reach zero, are formed ahead of the jump decision,
  // which only selects
  logic [LOOP_COUNT_BITS-1:0]                  input_count;
  logic [LOOP_COUNT_BITS-1:0]                  input_count_less;
  logic                                        input_count_one;
  logic [LOOP_LEVELS-1:0][LOOP_COUNT_BITS-1:0] loop_count_less;
  logic [LOOP_LEVELS-1:0]                      loop_count_one;

  assign input_count = input_word_q[INS_LOOP_COUNT_LSB +: LOOP_COUNT_BITS];
  assign input_count_less = input_count - 1'b1;
  assign input_count_one = input_count == LOOP_COUNT_BITS'(1);

  always_comb begin
    for (int l = 0; l < LOOP_LEVELS; l++) begin
      loop_count_less[l] = loop_count_q[l] - 1'b1;
      loop_count_one[l] = loop_count_q[l] == LOOP_COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    loop_start_q <= eff_start;
    loop_end_q <= eff_end;
    last_addr_q <= eff_last_addr;
    for (int l = 0; l < LOOP_LEVELS; l++) begin
      if (!(follow && loop_jump[l])) begin
        loop_count_q[l] <= eff_count[l];
        loop_zero_q[l] <= loop_zero[l];
      end else if (forward_level[l]) begin
        loop_count_q[l] <= input_count_less;
        loop_zero_q[l] <= input_count_one;
      end else begin
        loop_count_q[l] <= loop_count_less[l];
        loop_zero_q[l] <= loop_count_one[l];
      end
    end
  end

  // Buffer read (E0) and input register (E1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot_q <= SLOT_NONE;
      input_slot_q <= SLOT_NONE;
      read_arm_q <= 1'b0;
      input_arm_q <= 1'b0;
      fetch_reseed_q <= 1'b0;
      read_reseed_q <= 1'b0;
      input_reseed_q <= 1'b0;
    end else begin
      fetch_reseed_q <= sched_start;
      read_reseed_q <= fetch_reseed_q;
      input_reseed_q <= read_reseed_q;
      read_slot_q <= fetch_slot_q;
      input_slot_q <= read_slot_q;
      read_arm_q <= prog_rd_en && !boundary;
      input_arm_q <= read_arm_q && !boundary;
    end
  end

  always_ff @(posedge clk) begin
    input_word_q <= prog_data;
  end

  // Decode (E2): PRBS31 fill and mask choice
  logic [30:0] drive_prbs_q;
  logic [30:0] expect_prbs_q;
  logic [39:0] drive_run;
  logic [39:0] expect_run;

  // Next 40 bits, oldest first, after the 31 held in the state
  function automatic logic [39:0] prbs_run(input logic [30:0] state);
    logic [70:0] bits;
    bits[30:0] = state;
    for (int n = 31; n < 71; n++) begin
      bits[n] = bits[n-28] ^ bits[n-31];
    end
    return bits[70:31];
  endfunction

  assign drive_run = prbs_run(drive_prbs_q);
  assign expect_run = prbs_run(expect_prbs_q);

  logic                   decode_vector;
  logic                   use_drive_prbs;
  logic                   use_expect_prbs;
  logic [WORD_BITS-1:0]   prbs_keep;
  logic [WORD_BITS-1:0]   drive_word;
  logic [WORD_BITS-1:0]   expect_word;

  assign decode_vector = input_slot_q.kind == SLOT_VECTOR;
  assign use_drive_prbs = input_word_q[INS_DRIVE_PRBS];
  assign use_expect_prbs = input_word_q[INS_EXPECT_PRBS];

  // In 8b/10b mode fill covers the four data bytes only, never K flags
  assign prbs_keep = cfg_mode ? '1 : {8'h00, 32'hFFFF_FFFF};
  assign drive_word = use_drive_prbs ? (drive_run & prbs_keep) : input_word_q[INS_DRIVE_LSB +: WORD_BITS];
  assign expect_word = use_expect_prbs ? (expect_run & prbs_keep) : input_word_q[INS_EXPECT_LSB +: WORD_BITS];

  // Both generators move only on reseed and on vectors that take fill, so each has a clock
  // gate; scan shift opens them
  logic drive_prbs_clk;
  logic expect_prbs_clk;

  clock_gate u_drive_prbs_gate (
    .clk     (clk),
    .en      (~rst_n | input_reseed_q | (decode_vector & use_drive_prbs)),
    .test_en (scan_en),
    .gclk    (drive_prbs_clk)
  );

  clock_gate u_expect_prbs_gate (
    .clk     (clk),
    .en      (~rst_n | input_reseed_q | (decode_vector & use_expect_prbs)),
    .test_en (scan_en),
    .gclk    (expect_prbs_clk)
  );

  always_ff @(posedge drive_prbs_clk) begin
    if (!rst_n) begin
      drive_prbs_q <= '1;
    end else if (input_reseed_q) begin
      drive_prbs_q <= drive_seed;
    end else begin
      drive_prbs_q <= drive_run[39:9];
    end
  end

  always_ff @(posedge expect_prbs_clk) begin
    if (!rst_n) begin
      expect_prbs_q <= '1;
    end else if (input_reseed_q) begin
      expect_prbs_q <= expect_seed;
    end else begin
      expect_prbs_q <= expect_run[39:9];
    end
  end

  slot_desc_t              decode_slot_q;
  logic [WORD_BITS-1:0]    decode_drive_q;
  logic [WORD_BITS-1:0]    decode_expect_q;
  logic [2:0]              decode_mask_sel_q;
  logic                    decode_expect_valid_q;
  logic                    decode_restart_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_slot_q <= SLOT_NONE;
      decode_expect_valid_q <= 1'b0;
      decode_restart_q <= 1'b0;
    end else begin
      decode_slot_q <= input_slot_q;
      decode_expect_valid_q <= decode_vector && input_word_q[INS_EXPECT_VALID];
      decode_restart_q <= input_reseed_q;
    end
  end

  always_ff @(posedge clk) begin
    decode_drive_q <= drive_word;
    decode_expect_q <= expect_word;
    decode_mask_sel_q <= input_word_q[INS_MASK_SEL_LSB +: 3];
  end

  // Expand (E3): the word the encoder codes
  logic [WORD_BITS-1:0] expand_word;

  always_comb begin
    if (decode_slot_q.kind == SLOT_VECTOR) begin
      expand_word = decode_drive_q;
    end else if (!cfg_mode && (decode_slot_q.kind == SLOT_MARKER)) begin
      expand_word = MARKER_WORD;
    end else if (!cfg_mode) begin
      expand_word = SKP_WORD;
    end else begin
      expand_word = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_live <= 1'b0;
      enc_feed <= 1'b0;
      enc_discard <= 1'b0;
      enc_marker <= 1'b0;
    end else begin
      enc_live <= decode_slot_q.live;
      enc_feed <= decode_slot_q.feed;
      enc_discard <= decode_slot_q.discard;
      enc_marker <= cfg_mode ? decode_slot_q.discard : (decode_slot_q.kind == SLOT_MARKER);
    end
  end

  // Payload bits cut off when a marker block follows, for the scrambler to take back
  logic [5:0] expand_rewind;

  assign expand_rewind = decode_slot_q.feed ? (decode_slot_q.pend + 6'd40 - decode_slot_q.take)
                                            : (decode_slot_q.pend - decode_slot_q.take);

  always_ff @(posedge clk) begin
    enc_word <= expand_word;
    enc_rewind <= expand_rewind;
    enc_offset <= decode_slot_q.offset;
    enc_block <= decode_slot_q.block;
    enc_next <= decode_slot_q.next_block;
    enc_pend <= decode_slot_q.pend;
    enc_take <= decode_slot_q.take;
  end

  // Expected words follow the vector through the encoder stages (E3 to E5)
  // The start's slot carries exp_restart down the same stages, so the comparator sees the
  // expected words of vectors read before a start ahead of it and those of the new program
  // after it, whatever the latency.
  logic [2:0]                expect_valid_q;
  logic [2:0]                expect_restart_q;
  logic [2:0][WORD_BITS-1:0] expect_data_q;
  logic [2:0][2:0]           expect_mask_sel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid_q <= '0;
      expect_restart_q <= '0;
    end else begin
      expect_valid_q <= {expect_valid_q[1:0], decode_expect_valid_q};
      expect_restart_q <= {expect_restart_q[1:0], decode_restart_q};
    end
  end

  always_ff @(posedge clk) begin
    expect_data_q <= {expect_data_q[1:0], decode_expect_q};
    expect_mask_sel_q <= {expect_mask_sel_q[1:0], decode_mask_sel_q};
  end

  // To the comparator with the TX port register (E6)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_valid <= 1'b0;
      exp_restart <= 1'b0;
      exp_data <= '0;
      exp_mask <= '0;
    end else begin
      exp_valid <= expect_valid_q[2];
      exp_restart <= expect_restart_q[2];
      exp_data <= expect_data_q[2];
      exp_mask <= masks[expect_mask_sel_q[2]];
    end
  end

endmodule
