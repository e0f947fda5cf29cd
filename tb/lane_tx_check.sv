// Transmitted words, program reads and read-to-pin latency against the model's streams, and
// the line as the PHY captures it
module lane_tx_check
  import lane_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        judge,
  input  int unsigned cycle,
  input  logic [39:0] tx_data,
  input  logic        tx_fwd,
  input  logic        core_rst_n,
  input  int          skp_interval,
  // a change of line_strobe marks a write of SKP_INTERVAL
  input  logic        line_strobe,
  input  logic        prog_rd_en,
  input  logic        prog_buf,
  input  logic [7:0]  prog_addr,
  input  logic        mode,
  // a change of arm_strobe loads stream arm_stream (tx_N.hex, rd_N.hex); -1 disarms, and -2
  // stops checking the program that plays now
  input  logic        arm_strobe,
  input  int          arm_stream
);

  localparam int STREAM_ENTRIES = 32768;
  localparam int READ_ENTRIES = 32768;
  localparam int HISTORY_BITS = 4096;
  localparam int MAX_MESSAGES = 12;
  localparam int RECORDED_VECTORS = 256;

  typedef enum int {IDLE, SEARCH, CHECK, DONE, IGNORE} state_t;

  logic [131:0] stream [0:STREAM_ENTRIES-1];
  logic [15:0] reads [0:READ_ENTRIES-1];

  state_t state = IDLE;
  int errors = 0;
  int stream_errors = 0;
  int read_count;
  int read_index;
  int vectors_seen;
  int vector_edge [0:RECORDED_VECTORS-1];
  int latency_first = -1;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int search_edges;
  int entry;
  logic rd_plus_variant;
  int unsigned edge_count = 0;
  string case_dir;
  int read_edges [$];
  logic armed_strobe = 1'b0;
  int checked_words;
  int matched_words;
  real first_check_ns;
  real last_check_ns;

  // 128b/130b line history and descrambler
  bit history [0:HISTORY_BITS-1];
  longint unsigned line_bits = 0;
  longint unsigned check_position;
  longint unsigned candidate;
  logic candidate_found = 1'b0;
  logic [57:0] descrambler;
  int block_offset;
  int payload_count;

  function automatic void report(string text);
    errors++;
    stream_errors++;
    if (stream_errors <= MAX_MESSAGES)
      $display("BENCH FAIL tx: %s", text);
  endfunction

  task automatic load(int index);
    string path;
    path = $sformatf("%s/tx_%0d.hex", case_dir, index);
    for (int i = 0; i < STREAM_ENTRIES; i++)
      stream[i] = {4'(END_OF_LIST), 128'd0};
    $readmemh(path, stream);
    path = $sformatf("%s/rd_%0d.hex", case_dir, index);
    for (int i = 0; i < READ_ENTRIES; i++)
      reads[i] = 16'hFFFF;
    $readmemh(path, reads);
    read_count = 0;
    while (read_count < READ_ENTRIES && reads[read_count] != 16'hFFFF)
      read_count++;
  endtask

  function automatic void vector_at_pin(int edge_index);
    int latency;
    if (read_edges.size() == 0) begin
      report($sformatf("vector %0d at the pin at cycle %0d without a program read", vectors_seen, edge_index));
      return;
    end
    latency = edge_index - 1 - read_edges.pop_front();
    if (vectors_seen < RECORDED_VECTORS)
      vector_edge[vectors_seen] = edge_index;
    if (latency_first < 0)
      latency_first = latency;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency != latency_first)
      report($sformatf("vector %0d reached the pin %0d cycles after its read, vector 0 after %0d",
                       vectors_seen, latency, latency_first));
    if (latency > 9)
      report($sformatf("vector %0d reached the pin %0d cycles after its read, limit 9", vectors_seen, latency));
    vectors_seen++;
  endfunction

  // 8b/10b: one PHY word a cycle
  function automatic void check_word_8b(int edge_index);
    logic [3:0] slot;
    logic [39:0] expected;
    slot = stream[entry][83:80];
    if (slot == 4'(END_OF_LIST)) begin
      state = DONE;
      return;
    end
    expected = rd_plus_variant ? stream[entry][39:0] : stream[entry][79:40];
    checked_words++;
    if (tx_data !== expected)
      report($sformatf("cycle %0d word %0d (slot %0d): expected %010h seen %010h",
                       edge_index, entry, slot, expected, tx_data));
    else
      matched_words++;
    if (slot == 4'(SLOT_VECTOR))
      vector_at_pin(edge_index);
    entry++;
    last_check_ns = $realtime;
  endfunction

  function automatic logic marker_block_at(longint unsigned start);
    logic [7:0] byte_value;
    if (history[start % HISTORY_BITS] != 1'b1 || history[(start + 1) % HISTORY_BITS] != 1'b0)
      return 1'b0;
    for (int i = 0; i < 128; i++) begin
      byte_value = 8'h1E;
      if (history[(start + 2 + i) % HISTORY_BITS] != byte_value[i % 8])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // take the scrambler state from the last data block ahead of the marker
  function automatic logic seed_descrambler(longint unsigned marker);
    longint unsigned start;
    for (int back = 1; back <= 6; back++) begin
      if (marker < 130 * back + 130)
        return 1'b0;
      start = marker - 130 * back;
      if (history[start % HISTORY_BITS] == 1'b0 && history[(start + 1) % HISTORY_BITS] == 1'b1) begin
        for (int k = 0; k < 58; k++)
          descrambler[k] = history[(start + 2 + 127 - k) % HISTORY_BITS];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_bits_130(int edge_index);
    logic [3:0] kind;
    bit line_bit;
    logic plain;
    logic expected_bit;
    int mismatches;
    int first_bad;
    int bad_block;
    mismatches = 0;
    first_bad = -1;
    bad_block = -1;
    while (check_position < line_bits) begin
      kind = stream[entry][131:128];
      if (kind == 4'(END_OF_LIST)) begin
        state = DONE;
        break;
      end
      line_bit = history[check_position % HISTORY_BITS];
      if (block_offset < 2) begin
        expected_bit = (kind == 4'(BLOCK_DATA)) ? (block_offset == 1) : (block_offset == 0);
        plain = line_bit;
      end else begin
        expected_bit = stream[entry][block_offset - 2];
        if (kind == 4'(BLOCK_DATA)) begin
          plain = line_bit ^ descrambler[38] ^ descrambler[57];
          descrambler = {descrambler[56:0], line_bit};
          if (payload_count % 40 == 0 && payload_count / 40 < read_count)
            vector_at_pin(edge_index);
          payload_count++;
        end else begin
          plain = line_bit;
        end
      end
      if (plain !== expected_bit) begin
        mismatches++;
        if (first_bad < 0) begin
          first_bad = block_offset;
          bad_block = entry;
        end
      end
      block_offset++;
      if (block_offset == 130) begin
        block_offset = 0;
        entry++;
      end
      check_position++;
    end
    checked_words++;
    if (mismatches == 0)
      matched_words++;
    else
      report($sformatf("cycle %0d block %0d (kind %0d) bit %0d: %0d bits differ from the model, line word %010h",
                       edge_index, bad_block, stream[bad_block][131:128], first_bad, mismatches, tx_data));
    last_check_ns = $realtime;
  endfunction

  initial begin
    string case_name;
    case_name = "vectors8";
    void'($value$plusargs("test=%s", case_name));
    void'($value$plusargs("case=%s", case_name));
    case_dir = $sformatf("tests/cases/%s", case_name);
  end

  always @(posedge clk_core) begin
    edge_count = cycle;

    if (arm_strobe != armed_strobe) begin
      armed_strobe = arm_strobe;
      read_edges.delete();
      if (arm_stream == -2) begin
        state = IGNORE;
      end else if (arm_stream < 0) begin
        state = IDLE;
      end else begin
        load(arm_stream);
        state = SEARCH;
        candidate_found = 1'b0;
        entry = 0;
        read_index = 0;
        vectors_seen = 0;
        latency_first = -1;
        search_edges = 0;
        checked_words = 0;
        matched_words = 0;
      end
    end

    // program reads
    if (judge && prog_rd_en && state != IGNORE) begin
      if (state == IDLE || state == DONE) begin
        report($sformatf("cycle %0d: program read of %0d:%02h while no program plays", edge_count,
                         prog_buf, prog_addr));
      end else if (read_index >= read_count) begin
        report($sformatf("cycle %0d: read %0d of %0d:%02h after the program's last word", edge_count,
                         read_index, prog_buf, prog_addr));
      end else begin
        if ({7'd0, prog_buf, prog_addr} !== reads[read_index])
          report($sformatf("cycle %0d: read %0d expected %0d:%02h seen %0d:%02h", edge_count, read_index,
                           reads[read_index][8], reads[read_index][7:0], prog_buf, prog_addr));
        read_edges.push_back(edge_count);
        read_index++;
      end
    end

    // line history
    for (int i = 0; i < 40; i++)
      history[(line_bits + i) % HISTORY_BITS] = tx_data[i];
    line_bits += 40;

    case (state)
      SEARCH: begin
        if (mode == 1'b0) begin
          if (tx_data === stream[0][79:40] || tx_data === stream[0][39:0]) begin
            rd_plus_variant = tx_data === stream[0][39:0];
            state = CHECK;
            first_check_ns = $realtime;
            check_word_8b(edge_count);
          end
        end else if (line_bits >= 40 * 8) begin
          // The stream begins at a marker block followed by a data block. Of two starts a few
          // cycles apart, the first can send its marker before the second asks for its own,
          // and then a SKP block follows that marker.
          for (longint unsigned start = line_bits - 40 - 129; start < line_bits - 129; start++) begin
            if (marker_block_at(start)) begin
              candidate = start;
              candidate_found = 1'b1;
            end
          end
          if (candidate_found && line_bits >= candidate + 132) begin
            candidate_found = 1'b0;
            if (history[(candidate + 130) % HISTORY_BITS] == 1'b0 && history[(candidate + 131) % HISTORY_BITS] == 1'b1) begin
              if (!seed_descrambler(candidate))
                report($sformatf("cycle %0d: no data block ahead of the marker", edge_count));
              check_position = candidate;
              block_offset = 0;
              payload_count = 0;
              state = CHECK;
              first_check_ns = $realtime;
              check_bits_130(edge_count);
            end
          end
        end
        if (state == SEARCH) begin
          search_edges++;
          if (search_edges > 400) begin
            report($sformatf("cycle %0d: no marker within 400 cycles of the start", edge_count));
            state = IDLE;
          end
        end
      end
      CHECK: begin
        if (mode == 1'b0)
          check_word_8b(edge_count);
        else
          check_bits_130(edge_count);
        if (state == DONE && read_edges.size() != 0)
          report($sformatf("%0d program reads never reached the pin", read_edges.size()));
        if (state == DONE && vectors_seen != read_count)
          report($sformatf("%0d vectors reached the pin, the program has %0d", vectors_seen, read_count));
      end
      default: ;
    endcase
  end

  // Line words as the PHY takes them
  // The PHY captures at a tx_fwd edge the word launched at the clk_core edge before, which
  // the clk_core process below still sees. Whether tx_fwd rose in a time step is known for sure
  // only after it, so each word is judged at the falling edge.
  localparam int LINE_BITS = 8192;
  localparam int LINE_HOLD_CYCLES = 16;
  localparam int LINE_MESSAGES = 12;
  localparam int FRAME_LOSS_HEADERS = 4;
  // Words launched in the first cycles after a core reset come from the transmit pipeline's
  // reset state. Software cannot enable the transmitter that early through the top's APB
  // slave, so the line check starts after them.
  localparam int RESET_FLUSH_CYCLES = 12;

  int unsigned fwd_edges = 0;
  int reset_age = 0;
  int unsigned fwd_judged = 0;
  logic [39:0] launched;
  logic line_strobe_seen = 1'b0;
  logic line_mode = 1'b0;
  int line_hold = LINE_HOLD_CYCLES;
  logic captured_before = 1'b0;
  int line_errors = 0;
  int openings = 0;
  logic [39:0] opening_word = '0;
  int skp_gap = 0;
  logic gap_known = 1'b0;
  int longest_gap = 0;
  int skps_seen = 0;

  // 8b/10b: running disparities that the words so far allow, bit 0 minus and bit 1 plus
  logic [1:0] disparities = 2'b11;
  bit code_valid [0:1][0:1023];
  bit code_next [0:1][0:1023];

  // 128b/130b: 40 bits a core cycle at their line position, captured or not
  bit line_bit [0:LINE_BITS-1];
  bit line_taken [0:LINE_BITS-1];
  longint unsigned line_end = 0;
  logic framed = 1'b0;
  longint unsigned next_block = 0;
  int bad_headers = 0;
  int last_kind = -1;
  int markers_seen = 0;
  logic marker_after_skp = 1'b0;

  // last marker word (8b/10b) or block: the cycle whose edge loaded its first bit into the
  // port register, and that bit's place in the word
  int marker_word_cycle = -1;
  int marker_word_bit = 0;

  initial begin
    logic rd;
    logic [9:0] code;
    logic [7:0] controls [12];
    controls = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
    for (int start = 0; start < 2; start++) begin
      for (int value = 0; value < 256; value++) begin
        rd = start[0];
        code = encode_symbol(8'(value), 1'b0, rd);
        code_valid[start][code] = 1'b1;
        code_next[start][code] = rd;
      end
      for (int i = 0; i < 12; i++) begin
        rd = start[0];
        code = encode_symbol(controls[i], 1'b1, rd);
        code_valid[start][code] = 1'b1;
        code_next[start][code] = rd;
      end
    end
  end

  function automatic void line_report(string text);
    errors++;
    line_errors++;
    if (line_errors <= LINE_MESSAGES)
      $display("BENCH FAIL line: cycle %0d: %s", cycle, text);
  endfunction

  // The count of words or blocks since the last SKP closes at a SKP or where the captured
  // line breaks off
  function automatic void close_gap(string where);
    if (!gap_known)
      return;
    if (skp_gap > longest_gap)
      longest_gap = skp_gap;
    if (skp_gap > skp_interval)
      line_report($sformatf("%0d %s %s, SKP_INTERVAL %0d", skp_gap,
                            line_mode ? "data and marker blocks" : "non-SKP words", where, skp_interval));
  endfunction

  function automatic void lose_track();
    close_gap("after a SKP until tx_fwd stopped");
    gap_known = 1'b0;
    disparities = 2'b11;
  endfunction

  function automatic void see_skp();
    close_gap("between two SKPs");
    skps_seen++;
    skp_gap = 0;
    gap_known = line_hold == 0;
  endfunction

  function automatic void see_non_skp();
    if (gap_known)
      skp_gap++;
  endfunction

  function automatic void line_word_8b(logic [39:0] word);
    logic [1:0] allowed;
    logic [9:0] symbol;
    logic bad;
    bad = 1'b0;
    for (int s = 0; s < 4; s++) begin
      symbol = word[10 * s +: 10];
      allowed = 2'b00;
      for (int rd = 0; rd < 2; rd++)
        if (disparities[rd] && code_valid[rd][symbol])
          allowed[code_next[rd][symbol]] = 1'b1;
      if (allowed == 2'b00) begin
        bad = 1'b1;
        allowed = 2'b11;
      end
      disparities = allowed;
    end
    if (bad)
      line_report($sformatf("captured word %010h is no valid 8b/10b code at its running disparity", word));
    if (is_comma(word[9:0])) begin
      if (!is_skip(word[19:10]) || !is_skip(word[29:20]) || !is_skip(word[39:30]))
        line_report($sformatf("captured word %010h opens with COM but is no SKP word", word));
      see_skp();
    end else begin
      see_non_skp();
    end
  endfunction

  function automatic logic [7:0] line_byte(longint unsigned position);
    logic [7:0] value;
    for (int i = 0; i < 8; i++)
      value[i] = line_bit[(position + i) % LINE_BITS];
    return value;
  endfunction

  function automatic logic block_captured(longint unsigned start);
    for (longint unsigned i = start; i < start + 130; i++)
      if (!line_taken[i % LINE_BITS])
        return 1'b0;
    return 1'b1;
  endfunction

  // BLOCK_DATA, BLOCK_SKP or BLOCK_MARKER; -1 for a bad sync header, -2 for another ordered set
  function automatic int block_kind(longint unsigned start);
    logic [7:0] value;
    logic skp;
    logic marker;
    if (line_bit[start % LINE_BITS] == 1'b0 && line_bit[(start + 1) % LINE_BITS] == 1'b1)
      return BLOCK_DATA;
    if (line_bit[start % LINE_BITS] != 1'b1 || line_bit[(start + 1) % LINE_BITS] != 1'b0)
      return -1;
    skp = 1'b1;
    marker = 1'b1;
    for (int b = 0; b < 16; b++) begin
      value = line_byte(start + 2 + 8 * b);
      if (value != (b < 12 ? 8'hAA : b == 12 ? 8'hE1 : 8'h00))
        skp = 1'b0;
      if (value != 8'h1E)
        marker = 1'b0;
    end
    return skp ? BLOCK_SKP : marker ? BLOCK_MARKER : -2;
  endfunction

  // The block grid is taken from the first whole SKP block and then held at its line
  // position, across stops of tx_fwd too, since the gearbox runs on while the PHY takes nothing
  function automatic void line_blocks_130();
    int kind;
    if (!framed) begin
      if (line_end < 170)
        return;
      for (longint unsigned start = line_end - 169; start <= line_end - 130; start++)
        if (block_captured(start) && block_kind(start) == BLOCK_SKP) begin
          framed = 1'b1;
          next_block = start;
          bad_headers = 0;
          break;
        end
      if (!framed)
        return;
    end
    while (next_block + 130 <= line_end) begin
      if (!block_captured(next_block)) begin
        close_gap("after a SKP until a block that the PHY did not take whole");
        gap_known = 1'b0;
        last_kind = -1;
      end else begin
        kind = block_kind(next_block);
        if (kind < 0 && line_hold == 0) begin
          line_report($sformatf("block at line bit %0d %s", next_block,
                                kind == -1 ? "has an invalid sync header" : "is an ordered set neither SKP nor marker"));
          bad_headers++;
          if (bad_headers >= FRAME_LOSS_HEADERS) begin
            framed = 1'b0;
            gap_known = 1'b0;
            return;
          end
        end else if (kind == BLOCK_SKP) begin
          see_skp();
        end else begin
          see_non_skp();
        end
        if (kind == BLOCK_MARKER) begin
          markers_seen++;
          marker_after_skp = last_kind == BLOCK_SKP;
          marker_word_bit = int'(next_block % 40);
          marker_word_cycle = int'(cycle) - 2 - int'((line_end - 40 - (next_block - next_block % 40)) / 40);
        end
        last_kind = kind;
      end
      next_block += 130;
    end
  endfunction

  always @(posedge tx_fwd)
    fwd_edges++;

  always @(posedge clk_core)
    launched = tx_data;

  always @(negedge clk_core) begin
    logic captured;
    captured = fwd_edges != fwd_judged;
    fwd_judged = fwd_edges;
    reset_age = core_rst_n ? reset_age + 1 : 0;
    if (reset_age <= RESET_FLUSH_CYCLES)
      captured = 1'b0;
    if (!judge || !core_rst_n || line_strobe != line_strobe_seen || mode != line_mode) begin
      line_strobe_seen = line_strobe;
      line_mode = mode;
      line_hold = LINE_HOLD_CYCLES;
      framed = 1'b0;
      gap_known = 1'b0;
      disparities = 2'b11;
    end else if (line_hold > 0) begin
      line_hold--;
    end

    if (judge && core_rst_n) begin
      if (captured) begin
        if (!captured_before) begin
          openings++;
          opening_word = launched;
          lose_track();
        end
        if (launched === '0)
          line_report($sformatf("the PHY took a zero word at tx_fwd edge %0d of this opening",
                                captured_before ? 2 : 1));
        else if ($isunknown(launched))
          line_report($sformatf("the PHY took %010h", launched));
      end else if (captured_before) begin
        lose_track();
      end

      for (int i = 0; i < 40; i++) begin
        line_bit[(line_end + i) % LINE_BITS] = launched[i];
        line_taken[(line_end + i) % LINE_BITS] = captured;
      end
      line_end += 40;

      if (line_mode == 1'b0) begin
        if (is_marker(launched[9:0])) begin
          markers_seen++;
          marker_word_bit = 0;
          marker_word_cycle = int'(cycle) - 2;
        end
        if (captured && launched !== '0) begin
          if (line_hold > 0)
            disparities = 2'b11;
          else
            line_word_8b(launched);
        end
      end else begin
        line_blocks_130();
      end
    end
    captured_before = captured && judge && core_rst_n;
  end

endmodule
