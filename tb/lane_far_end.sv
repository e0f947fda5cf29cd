// Link partner on rx_clk: a loopback retimer with SKP add and drop, or a free-running PRBS31 source
module lane_far_end
  import lane_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rx_clk,
  input  logic [39:0] tx_data,
  output logic [39:0] rx_data,
  input  logic        enable,
  input  logic        mode,
  input  logic        prbs_source,
  // latency of the loop in bits; SKP add and drop steer the buffer to it
  input  int          target_bits,
  // a change of shift_strobe inserts shift_bits zero bits into the returned stream
  input  logic        shift_strobe,
  input  int          shift_bits,
  input  logic        inject_enable,
  // 128b/130b loopback: with every_word set, bit k % 40 of data word k after a marker is
  // inverted in the descrambled payload, which the far end then scrambles again
  input  logic        every_word,
  // 128b/130b loopback: SKP blocks pass unchanged while keep_skp is set
  input  logic        keep_skp,
  // 128b/130b loopback: each SKP block gets a length of one to five groups at random while
  // vary_skp is set, among those that keep the latency within VARY_BITS of its target
  input  logic        vary_skp,
  input  logic        prbs_go,
  input  int          prbs_words,
  input  logic [30:0] prbs_seed,
  input  int unsigned random_seed,
  // PRBS source, 128b/130b: groups of four 0xAA in every SKP block, or 0 for one to five at random
  input  int          skp_groups,
  // 8b/10b: while comma_hold is set, each COM beyond commas_allowed goes out as a K28.2 of
  // the same disparity; released comma number stray_comma goes out five bits off the grid
  input  logic        comma_hold,
  input  int          commas_allowed,
  input  int          stray_comma,
  // 8b/10b: a change of error_strobe corrupts one symbol in each output word k with error_mask[k]
  input  logic        error_strobe,
  input  logic [31:0] error_mask,
  // 128b/130b: the blocks of train.hex go out ahead of the PRBS start while train_go is set
  input  logic        train_go,
  // 128b/130b: a change of header_strobe gives block k after the next SKP block a bad sync
  // header when header_mask[k] is set and the block is a data block
  input  logic        header_strobe,
  input  logic [95:0] header_mask,
  // 128b/130b: a change of search_strobe inserts search_bits zero bits at the next block and
  // sends data blocks whose line payload is a one and 127 zeros for 64 blocks, with no SKP
  // block, so that only the true header position reads as a valid sync header
  input  logic        search_strobe,
  input  int          search_bits,
  // 128b/130b: a change of probe_strobe sends the probe_length blocks of probe_list next, each
  // a PROBE_* code, with no SKP block of their own
  input  logic        probe_strobe,
  input  logic [31:0][3:0] probe_list,
  input  int          probe_length
);

  localparam int FIFO_BITS = 16384;
  localparam int INPUT_BITS = 4096;
  localparam int HYSTERESIS = 30;
  localparam int VARY_BITS = 64;
  localparam int MAX_INJECTIONS = 64;
  localparam int LOCK_BLOCKS = 16;
  localparam int TRAIN_BLOCKS = 1024;

  // bit buffer toward rx_data
  // Each side publishes its pointer with a non-blocking write, so that edges of the two
  // clocks in the same time step give the same result whichever side runs first.
  bit fifo [0:FIFO_BITS-1];
  longint unsigned written = 0;
  longint unsigned taken = 0;
  longint unsigned written_shown = 0;
  longint unsigned taken_shown = 0;
  logic primed = 1'b0;
  logic shift_seen = 1'b0;
  int underflows = 0;
  int skp_added = 0;
  int skp_dropped = 0;
  // 128b/130b loopback: SKP block lengths sent, in groups
  logic [5:1] groups_sent = '0;

  // Steering at the last SKP set or block: the bench takes one that needed no change as the
  // sign that the latency has reached its target
  int skp_decisions = 0;
  int last_change = 0;

  // blocks of the returned 128b/130b stream, for lock and marker timing
  longint unsigned block_starts [$];
  int block_kinds [$];
  int blocks_in = 0;
  int blocks_out = 0;
  int marker_block_out = -1;
  int markers_out = 0;

  // injection list: [63:40] word or payload-bit index, [39:0] symbol or inverted bits
  logic [63:0] injections [0:MAX_INJECTIONS-1];
  int injection_count = 0;
  int injection_next;

  // 8b/10b comma release and code errors
  int commas_released = 0;
  logic trim_next = 1'b0;
  int symbol_phase = 0;
  longint unsigned comma_ends [$];
  int commas_out = 0;
  logic error_seen = 1'b0;
  int error_word = 32;
  logic [31:0] error_words;
  int errors_injected = 0;
  int comma_errors = 0;

  // 8b/10b retimer state
  logic set_open = 1'b0;
  int set_skips;
  int set_added;
  int set_dropped;
  logic [9:0] last_skip;
  logic after_marker = 1'b0;
  int data_index;

  // 128b/130b retimer state
  // The histories of data payload bits as received and as returned stay equal until a bit is
  // inverted in the descrambled payload
  logic [57:0] received_history = '0;
  logic [57:0] returned_history = '0;
  bit input_bits [0:INPUT_BITS-1];
  longint unsigned input_head = 0;
  longint unsigned input_tail = 0;
  logic block_locked = 1'b0;
  int good_headers = 0;
  longint unsigned payload_index;

  // marker train: [5:4] block kind, [2:0] SKP groups
  logic [7:0] train [0:TRAIN_BLOCKS-1];
  int train_length = 0;
  int train_markers = 0;
  int train_next = 0;

  // sync header errors
  logic header_seen = 1'b0;
  logic header_armed = 1'b0;
  int header_block = 96;
  logic [95:0] header_blocks;
  int headers_broken = 0;

  // slip search
  logic search_seen = 1'b0;
  int search_blocks = 0;
  longint unsigned search_start = 0;
  logic search_pending = 1'b0;
  real search_out_ns = 0.0;

  // probe blocks
  logic probe_seen = 1'b0;
  int probe_next = 32;
  logic [31:0][3:0] probe_blocks;
  int probe_count;
  longint unsigned probe_end = 0;
  logic probe_end_pending = 1'b0;
  real probe_done_ns = 0.0;

  // PRBS source state
  logic [30:0] prbs_state;
  logic source_rd_plus = 1'b0;
  logic [57:0] scrambler = '1;
  int unsigned random_state;
  logic source_started = 1'b0;
  logic marker_sent = 1'b0;
  int words_sent = 0;
  int words_since_skp = 0;
  int blocks_since_skp = 0;
  longint unsigned source_payload = 0;

  initial begin
    string path;
    string case_name;
    case_name = "vectors8";
    void'($value$plusargs("test=%s", case_name));
    void'($value$plusargs("case=%s", case_name));
    path = $sformatf("tests/cases/%s/inj.hex", case_name);
    for (int i = 0; i < MAX_INJECTIONS; i++)
      injections[i] = '1;
    $readmemh(path, injections);
    while (injection_count < MAX_INJECTIONS && injections[injection_count] != '1)
      injection_count++;
    for (int i = 0; i < TRAIN_BLOCKS; i++)
      train[i] = 8'hFF;
    path = $sformatf("tests/cases/%s/train.hex", case_name);
    if (case_name == "prbs130")
      $readmemh(path, train);
    while (train_length < TRAIN_BLOCKS && train[train_length] != 8'hFF) begin
      if (train[train_length][5:4] == 2'(BLOCK_MARKER))
        train_markers++;
      train_length++;
    end
  end

  function automatic int fill();
    return int'(written - taken_shown);
  endfunction

  function automatic int fill_out();
    return int'(written_shown - taken);
  endfunction

  int fill_bits;
  always @(posedge clk_core)
    fill_bits <= fill();

  function automatic void push_bit(bit value);
    fifo[written % FIFO_BITS] = value;
    written++;
  endfunction

  function automatic void push_symbol(logic [9:0] symbol);
    symbol_phase = int'(written % 10);
    if (is_comma(symbol))
      comma_ends.push_back(written + 10);
    for (int i = 0; i < 10; i++)
      push_bit(symbol[i]);
  endfunction

  // The filler around a stray comma holds no comma of its own at any offset
  function automatic void push_filler();
    for (int i = 0; i < 5; i++)
      push_bit(i % 2 == 0);
  endfunction

  // K28.2 keeps the 6b block of the COM and a balanced 4b block, so the disparity is unchanged
  function automatic logic [9:0] neutral_comma(logic [9:0] symbol);
    return {~symbol[9:6], symbol[5:0]};
  endfunction

  // comma control on the loopback COM symbols
  function automatic void push_comma(logic [9:0] symbol);
    if (!comma_hold) begin
      push_symbol(symbol);
    end else if (commas_released >= commas_allowed) begin
      push_symbol(neutral_comma(symbol));
    end else begin
      commas_released++;
      if (commas_released == stray_comma) begin
        push_filler();
        push_symbol(symbol);
        trim_next = 1'b1;
      end else begin
        push_symbol(symbol);
      end
    end
  endfunction

  // the symbol after a stray comma gives way to the second half of its filler
  function automatic void push_data_symbol(logic [9:0] symbol);
    if (trim_next) begin
      trim_next = 1'b0;
      push_filler();
    end else begin
      push_symbol(symbol);
    end
  endfunction

  // A 6b block of weight four becomes 111100 and one of weight two 000011: both illegal, with
  // the weight and so the disparity of the original. Symbol slots of an output word are taken
  // from the symbol grid, so that the error lands in the receive word of this output word.
  function automatic void corrupt_symbol(longint unsigned word_start);
    longint unsigned start;
    logic [9:0] symbol;
    int chosen;
    int ones;
    chosen = -1;
    for (int slot = 3; slot >= 0; slot--) begin
      start = word_start + longint'(symbol_phase + 10 * slot);
      for (int i = 0; i < 10; i++)
        symbol[i] = fifo[(start + i) % FIFO_BITS];
      ones = $countones(symbol[5:0]);
      if (is_comma(symbol) || (chosen < 0 && (ones == 2 || ones == 4)))
        chosen = slot;
      if (is_comma(symbol))
        break;
    end
    if (chosen < 0)
      return;
    start = word_start + longint'(symbol_phase + 10 * chosen);
    for (int i = 0; i < 10; i++)
      symbol[i] = fifo[(start + i) % FIFO_BITS];
    if (is_comma(symbol))
      comma_errors++;
    ones = $countones(symbol[5:0]);
    for (int i = 0; i < 6; i++)
      fifo[(start + i) % FIFO_BITS] = (ones == 4) ? (i < 4) : (i >= 4);
    errors_injected++;
  endfunction

  function automatic void push_byte(logic [7:0] value);
    for (int i = 0; i < 8; i++)
      push_bit(value[i]);
  endfunction

  function automatic void note_block(int kind);
    block_starts.push_back(written);
    block_kinds.push_back(kind);
    blocks_in++;
  endfunction

  // D.x.1 <-> D.x.5 and D.x.2 <-> D.x.6: legal, balanced, and bit 7 of the byte differs
  function automatic logic [9:0] swap_code(logic [9:0] symbol);
    logic [3:0] four;
    four = symbol[9:6];
    if (symbol[5:0] == 6'b111100 || symbol[5:0] == 6'b000011)
      return symbol;
    if (four == 4'b1001 || four == 4'b0101 || four == 4'b1010 || four == 4'b0110)
      return {~symbol[9:8], symbol[7:0]};
    return symbol;
  endfunction

  function automatic logic [9:0] injected_symbol(logic [9:0] symbol, int word_index, int position);
    logic [9:0] result;
    result = symbol;
    while (injection_next < injection_count && int'(injections[injection_next][63:40]) < word_index)
      injection_next++;
    for (int i = injection_next; i < injection_count && int'(injections[i][63:40]) == word_index; i++)
      if (int'(injections[i][7:0]) == position)
        result = swap_code(symbol);
    return result;
  endfunction

  // 8b/10b: SKP sets keep one to five K28.0
  function automatic void retime_8b(logic [39:0] word);
    logic [9:0] symbol;
    logic data_word;
    symbol = word[9:0];
    data_word = 1'b0;
    if (is_marker(symbol)) begin
      after_marker = 1'b1;
      data_index = -1;
      injection_next = 0;
    end else if (!is_comma(symbol) && after_marker) begin
      data_word = 1'b1;
      data_index++;
    end
    for (int s = 0; s < 4; s++) begin
      symbol = word[10 * s +: 10];
      if (set_open && !is_skip(symbol)) begin
        while (set_skips < 5 && set_added < 2 && fill() < target_bits - HYSTERESIS) begin
          push_symbol(last_skip);
          set_skips++;
          set_added++;
          skp_added++;
        end
        set_open = 1'b0;
        last_change = set_added - set_dropped;
        skp_decisions++;
      end
      if (is_comma(symbol)) begin
        set_open = 1'b1;
        set_skips = 0;
        set_added = 0;
        set_dropped = 0;
        push_comma(symbol);
      end else if (set_open && is_skip(symbol)) begin
        last_skip = symbol;
        if (set_skips >= 1 && set_dropped < 2 && fill() > target_bits + HYSTERESIS) begin
          set_dropped++;
          skp_dropped++;
        end else begin
          push_data_symbol(symbol);
          set_skips++;
        end
      end else begin
        if (data_word && inject_enable)
          symbol = injected_symbol(symbol, data_index, s);
        push_data_symbol(symbol);
      end
    end
  endfunction

  function automatic bit input_bit(longint unsigned position);
    return input_bits[position % INPUT_BITS];
  endfunction

  function automatic logic [7:0] input_byte(longint unsigned position);
    logic [7:0] value;
    for (int i = 0; i < 8; i++)
      value[i] = input_bit(position + i);
    return value;
  endfunction

  function automatic void forward_raw(int count);
    for (int i = 0; i < count; i++)
      push_bit(input_bit(input_head + i));
    input_head += count;
  endfunction

  function automatic bit payload_injected(longint unsigned index);
    while (injection_next < injection_count && longint'(injections[injection_next][63:40]) < index)
      injection_next++;
    return injection_next < injection_count && longint'(injections[injection_next][63:40]) == index;
  endfunction

  function automatic bit rescramble(bit value, bit invert);
    bit plain;
    bit out;
    plain = value ^ received_history[38] ^ received_history[57];
    received_history = {received_history[56:0], value};
    out = plain ^ invert ^ returned_history[38] ^ returned_history[57];
    returned_history = {returned_history[56:0], out};
    return out;
  endfunction

  // length of the ordered set starting at input_head, 0 when not yet complete, -1 when bad
  function automatic int ordered_set_bits(output int skip_groups);
    longint unsigned available;
    int bytes;
    available = input_tail - input_head;
    skip_groups = 0;
    if (input_byte(input_head + 2) == 8'h1E)
      return 130;
    if (input_byte(input_head + 2) != 8'hAA)
      return -1;
    bytes = 0;
    while (2 + 8 * (bytes + 1) <= available && input_byte(input_head + 2 + 8 * bytes) == 8'hAA)
      bytes++;
    if (2 + 8 * (bytes + 4) > available)
      return 0;
    if (bytes % 4 != 0 || bytes > 20 || input_byte(input_head + 2 + 8 * bytes) != 8'hE1)
      return -1;
    skip_groups = bytes / 4;
    return 2 + 8 * (bytes + 4);
  endfunction

  // Distance of the fill from the target once a SKP block has changed by this many groups
  function automatic int offset_after(int change);
    int distance;
    distance = fill() + 32 * change - target_bits;
    return distance < 0 ? -distance : distance;
  endfunction

  // Change in groups of a SKP block under vary_skp. A group moves the fill by 32 bits, so
  // near the target every length from one to five groups can be drawn. A fill outside the
  // window takes the length that brings it nearest.
  function automatic int varied_change(int groups);
    int changes [$];
    int nearest;
    nearest = 1 - groups;
    for (int change = 1 - groups; change <= 5 - groups; change++) begin
      if (offset_after(change) <= VARY_BITS)
        changes.push_back(change);
      if (offset_after(change) < offset_after(nearest))
        nearest = change;
    end
    if (changes.size() == 0)
      return nearest;
    return changes[next_random(random_state) % changes.size()];
  endfunction

  // 128b/130b: SKP blocks keep four to twenty 0xAA bytes
  function automatic void retime_130();
    int length;
    int groups;
    int change;
    while (input_tail - input_head >= 200) begin
      // Take output arguments in plain statements: Verilator lost them when the call sat inside
      // an expression.
      length = 130;
      if (input_bit(input_head) == 1'b1 && input_bit(input_head + 1) == 1'b0)
        length = ordered_set_bits(groups);
      else if (input_bit(input_head) == input_bit(input_head + 1))
        length = -1;
      if (!block_locked) begin
        if (length > 0) begin
          good_headers++;
          if (good_headers >= LOCK_BLOCKS)
            block_locked = 1'b1;
          forward_raw(130);
        end else begin
          good_headers = 0;
          forward_raw(1);
        end
        continue;
      end
      if (input_bit(input_head) == 1'b0 && input_bit(input_head + 1) == 1'b1) begin
        note_block(BLOCK_DATA);
        push_bit(1'b0);
        push_bit(1'b1);
        for (int i = 0; i < 128; i++) begin
          bit value;
          value = input_bit(input_head + 2 + i);
          if (after_marker && inject_enable && payload_injected(payload_index))
            value = !value;
          value = rescramble(value, after_marker && every_word
                                    && payload_index % 40 == (payload_index / 40) % 40);
          push_bit(value);
          payload_index++;
        end
        input_head += 130;
        continue;
      end
      if (length <= 0) begin
        block_locked = 1'b0;
        good_headers = 0;
        forward_raw(1);
        continue;
      end
      if (length == 130 && input_byte(input_head + 2) == 8'h1E) begin
        note_block(BLOCK_MARKER);
        forward_raw(130);
        after_marker = 1'b1;
        payload_index = 0;
        injection_next = 0;
        continue;
      end
      change = 0;
      if (!keep_skp && vary_skp)
        change = varied_change(groups);
      else if (!keep_skp && fill() > target_bits + HYSTERESIS)
        change = -((fill() - target_bits) / 32 > 2 ? 2 : (fill() - target_bits) / 32);
      else if (!keep_skp && fill() < target_bits - HYSTERESIS)
        change = (target_bits - fill()) / 32 > 2 ? 2 : (target_bits - fill()) / 32;
      if (groups + change < 1)
        change = 1 - groups;
      if (groups + change > 5)
        change = 5 - groups;
      if (change > 0)
        skp_added += change;
      else
        skp_dropped -= change;
      last_change = change;
      skp_decisions++;
      note_block(BLOCK_SKP);
      groups_sent[groups + change] = 1'b1;
      push_bit(1'b1);
      push_bit(1'b0);
      for (int i = 0; i < 4 * (groups + change); i++)
        push_byte(8'hAA);
      push_byte(8'hE1);
      push_byte(8'h00);
      push_byte(8'h00);
      push_byte(8'h00);
      input_head += length;
    end
  endfunction

  // PRBS source: 8b/10b words and SKP sets
  function automatic void source_symbol(logic [7:0] value, logic control);
    logic [9:0] symbol;
    logic rd_plus;
    rd_plus = source_rd_plus;
    symbol = encode_symbol(value, control, rd_plus);
    source_rd_plus = rd_plus;
    push_symbol(symbol);
  endfunction

  function automatic void source_skip_set(int skips);
    source_symbol(8'hBC, 1'b1);
    for (int i = 0; i < skips; i++)
      source_symbol(8'h1C, 1'b1);
  endfunction

  function automatic logic [39:0] error_bits(int word_index);
    while (injection_next < injection_count && int'(injections[injection_next][63:40]) < word_index)
      injection_next++;
    if (injection_next < injection_count && int'(injections[injection_next][63:40]) == word_index)
      return injections[injection_next][39:0];
    return '0;
  endfunction

  function automatic void source_unit_8b();
    int unsigned draw;
    logic [31:0] data;
    logic [39:0] errors;
    if (!source_started || (prbs_words != 0 && words_sent >= prbs_words)) begin
      source_skip_set(3);
    end else if (!marker_sent) begin
      source_symbol(8'h7C, 1'b1);
      source_symbol(8'h00, 1'b0);
      source_symbol(8'h00, 1'b0);
      source_symbol(8'h00, 1'b0);
      marker_sent = 1'b1;
      words_since_skp = 0;
    end else if (words_since_skp == 46) begin
      draw = next_random(random_state);
      source_skip_set(1 + int'(draw % 5));
      words_since_skp = 0;
    end else begin
      for (int i = 0; i < 32; i++)
        data[i] = prbs_step(prbs_state);
      errors = error_bits(words_sent);
      data ^= errors[31:0];
      for (int s = 0; s < 4; s++)
        source_symbol(data[8 * s +: 8], 1'b0);
      words_sent++;
      words_since_skp++;
    end
  endfunction

  function automatic void source_scrambled(bit value);
    bit out;
    out = value ^ scrambler[38] ^ scrambler[57];
    scrambler = {scrambler[56:0], out};
    push_bit(out);
  endfunction

  // 128b/130b blocks
  function automatic void skp_block(int groups);
    note_block(BLOCK_SKP);
    push_bit(1'b1);
    push_bit(1'b0);
    for (int i = 0; i < 4 * groups; i++)
      push_byte(8'hAA);
    push_byte(8'hE1);
    push_byte(8'h00);
    push_byte(8'h00);
    push_byte(8'h00);
  endfunction

  function automatic void marker_block();
    note_block(BLOCK_MARKER);
    push_bit(1'b1);
    push_bit(1'b0);
    for (int i = 0; i < 16; i++)
      push_byte(8'h1E);
  endfunction

  // A broken header repeats one bit of the good one, alternately 00 and 11
  function automatic void data_header();
    if (header_block < 96 && header_blocks[header_block]) begin
      push_bit(headers_broken % 2 == 1);
      push_bit(headers_broken % 2 == 1);
      headers_broken++;
    end else begin
      push_bit(1'b0);
      push_bit(1'b1);
    end
  endfunction

  function automatic void idle_data_block();
    note_block(BLOCK_DATA);
    data_header();
    for (int i = 0; i < 128; i++)
      source_scrambled(1'b0);
  endfunction

  function automatic void search_block();
    note_block(BLOCK_DATA);
    push_bit(1'b0);
    push_bit(1'b1);
    for (int i = 0; i < 128; i++)
      push_bit(i == 0);
  endfunction

  // Every even bit pair of the block reads 01, the header's too unless it is held at 00
  function automatic void alternating_block(bit header_ok);
    note_block(BLOCK_DATA);
    push_bit(1'b0);
    push_bit(header_ok);
    for (int i = 0; i < 128; i++)
      push_bit(i % 2 == 1);
  endfunction

  function automatic void probe_block(int code);
    case (code)
      PROBE_ZERO: begin
        note_block(BLOCK_DATA);
        for (int i = 0; i < 130; i++)
          push_bit(1'b0);
      end
      PROBE_SEARCH: search_block();
      PROBE_ALTERNATING: alternating_block(1'b1);
      PROBE_ALTERNATING_BAD: alternating_block(1'b0);
      default: skp_block(code - PROBE_SKP);
    endcase
  endfunction

  // PRBS source: 128b/130b blocks
  function automatic void source_block_130();
    logic [39:0] errors;
    int word_index;
    if (search_strobe != search_seen && !source_started) begin
      search_seen = search_strobe;
      search_start = written;
      search_pending = 1'b1;
      for (int i = 0; i < search_bits; i++)
        push_bit(1'b0);
      search_blocks = 64;
    end
    if (search_blocks > 0) begin
      search_block();
      search_blocks--;
      return;
    end
    if (probe_strobe != probe_seen && !source_started) begin
      probe_seen = probe_strobe;
      probe_blocks = probe_list;
      probe_count = probe_length;
      probe_next = 0;
    end
    if (probe_next < probe_count) begin
      probe_block(int'(probe_blocks[probe_next]));
      probe_next++;
      if (probe_next == probe_count) begin
        probe_end = written;
        probe_end_pending = 1'b1;
      end
      return;
    end
    if (header_strobe != header_seen) begin
      header_seen = header_strobe;
      header_blocks = header_mask;
      header_armed = 1'b1;
    end
    if (header_armed && blocks_since_skp == 0 && !train_go) begin
      header_armed = 1'b0;
      header_block = 0;
    end else if (header_block < 96) begin
      header_block++;
    end
    if (train_go && !source_started && train_next < train_length) begin
      case (int'(train[train_next][5:4]))
        BLOCK_SKP: skp_block(int'(train[train_next][2:0]));
        BLOCK_MARKER: marker_block();
        default: idle_data_block();
      endcase
      train_next++;
    end else if (blocks_since_skp == 32) begin
      int unsigned draw;
      draw = next_random(random_state);
      skp_block(skp_groups > 0 ? skp_groups : 1 + int'(draw % 5));
      blocks_since_skp = 0;
    end else if (source_started && !marker_sent) begin
      marker_block();
      marker_sent = 1'b1;
      source_payload = 0;
    end else begin
      note_block(BLOCK_DATA);
      data_header();
      for (int i = 0; i < 128; i++) begin
        bit value;
        value = 1'b0;
        if (marker_sent) begin
          word_index = int'(source_payload / 40);
          errors = error_bits(word_index);
          value = prbs_step(prbs_state);
          value ^= errors[source_payload % 40];
          source_payload++;
        end
        source_scrambled(value);
      end
      words_sent = int'(source_payload / 40);
      blocks_since_skp++;
    end
  endfunction

  // input side, on the lane's transmit clock
  always @(posedge clk_core) begin
    if (enable && !prbs_source) begin
      if (shift_strobe != shift_seen) begin
        shift_seen = shift_strobe;
        for (int i = 0; i < shift_bits; i++)
          push_bit(1'b0);
      end
      if (mode == 1'b0) begin
        retime_8b(tx_data);
      end else begin
        for (int i = 0; i < 40; i++)
          input_bits[(input_tail + i) % INPUT_BITS] = tx_data[i];
        input_tail += 40;
        retime_130();
      end
    end
    written_shown <= written;
  end

  // output side, on rx_clk
  always @(posedge rx_clk) begin
    logic [39:0] word;
    if (!enable) begin
      rx_data <= '0;
    end else begin
      if (prbs_source) begin
        if (!source_started && prbs_go) begin
          source_started = 1'b1;
          injection_next = 0;
        end
        while (int'(written - taken) < 400) begin
          if (mode == 1'b0)
            source_unit_8b();
          else
            source_block_130();
        end
        written_shown = written;
      end
      if (!primed && fill_out() >= target_bits)
        primed = 1'b1;
      if (primed && fill_out() >= 40) begin
        if (error_strobe != error_seen) begin
          error_seen = error_strobe;
          error_words = error_mask;
          error_word = 0;
        end
        if (error_word < 32) begin
          if (error_words[error_word])
            corrupt_symbol(taken);
          error_word++;
        end
        for (int i = 0; i < 40; i++)
          word[i] = fifo[(taken + i) % FIFO_BITS];
        while (comma_ends.size() != 0 && comma_ends[0] <= taken + 40) begin
          void'(comma_ends.pop_front());
          commas_out++;
        end
        while (block_starts.size() != 0 && block_starts[0] < taken + 40) begin
          void'(block_starts.pop_front());
          if (block_kinds.pop_front() == BLOCK_MARKER) begin
            marker_block_out = blocks_out;
            markers_out++;
          end
          blocks_out++;
        end
        if (search_pending && search_start < taken + 40) begin
          search_pending = 1'b0;
          search_out_ns = $realtime;
        end
        if (probe_end_pending && probe_end <= taken + 40) begin
          probe_end_pending = 1'b0;
          probe_done_ns = $realtime;
        end
        taken += 40;
        taken_shown <= taken;
        rx_data <= word;
      end else begin
        if (primed)
          underflows++;
        rx_data <= '0;
      end
    end
  end

  initial begin
    prbs_state = 31'h7FFFFFFF;
    random_state = 32'h1234_5678;
    wait (enable);
    prbs_state = prbs_seed;
    random_state = random_seed | 32'h1;
    for (int i = 0; i < shift_bits; i++)
      push_bit(1'b0);
  end

endmodule
