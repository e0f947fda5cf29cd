// Transmitted words, program reads and read-to-pin latency against the model's streams
module lane_tx_check
  import lane_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        judge,
  input  int unsigned cycle,
  input  logic [39:0] tx_data,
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
  logic [57:0] descrambler;
  int block_offset;
  int payload_count;

  function automatic void report(string text);
    errors++;
    if (errors <= MAX_MESSAGES)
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
          for (longint unsigned start = line_bits - 40 - 129; start < line_bits - 129; start++) begin
            if (marker_block_at(start)) begin
              if (!seed_descrambler(start))
                report($sformatf("cycle %0d: no data block ahead of the marker", edge_count));
              check_position = start;
              block_offset = 0;
              payload_count = 0;
              state = CHECK;
              first_check_ns = $realtime;
              check_bits_130(edge_count);
              break;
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

endmodule
