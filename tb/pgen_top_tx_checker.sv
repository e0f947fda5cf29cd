// Transmit checks of all lanes: line code, slot schedule, program order and read-to-pin latency
module pgen_top_tx_checker (
  input  logic                clk_core,
  input  var int              cycle,
  input  var realtime         edge_time,
  input  var realtime         core_period,
  input  logic [7:0][39:0]    tx_words
);
  timeunit 1ns;
  timeprecision 1fs;
  import pgen_top_tb_pkg::*;

  typedef enum int {OFF, IDLE, WAIT_MARKER, PLAY} state_t;
  typedef enum int {WORD_SKP, WORD_MARKER, WORD_DATA, WORD_BAD} word_t;

  typedef struct {
    int cycle;
    int address;
    int buffer;
  } read_t;

  localparam int SKP_PERIOD = 47;
  localparam int MARKER_TIMEOUT = 40;

  // Lane state
  state_t state [LANES] = '{default: OFF};
  bit rd_known [LANES] = '{default: 0};
  logic rd [LANES] = '{default: 0};
  int slot [LANES] = '{default: 0};
  int skp_phase [LANES] = '{default: -1};
  bit start_pending [LANES] = '{default: 0};
  bit start_skp_seen [LANES] = '{default: 0};
  int start_cycle [LANES] = '{default: 0};
  int marker_cycle [LANES] = '{default: 0};
  bit loop_mode [LANES] = '{default: 0};
  bit loop_pending [LANES] = '{default: 0};
  int loop_changed [LANES] = '{default: 0};
  bit end_open [LANES] = '{default: 0};
  bit replay_allowed [LANES] = '{default: 0};
  read_t reads [LANES][$];

  // Buffers as the fill and swaps left them
  int buffer_program [LANES][2] = '{default: '{-1, -1}};
  int active_buffer [LANES] = '{default: 0};
  bit idle_loaded [LANES] = '{default: 0};
  int idle_loaded_cycle [LANES] = '{default: 0};

  // Current play
  int play_program [LANES] = '{default: -1};
  int play_index [LANES] = '{default: 0};
  int play_count [LANES] = '{default: 0};
  int play_start_read [LANES] = '{default: 0};
  int played [LANES][$];
  int played_read [LANES][$];
  int vectors_since_marker [LANES] = '{default: 0};

  // Latency and throughput
  int latency [LANES] = '{default: -1};
  int latency_min [LANES] = '{default: 1 << 30};
  int latency_max [LANES] = '{default: -1};
  bit window_open [LANES] = '{default: 0};
  int window_cycles [LANES] = '{default: 0};
  int window_good [LANES] = '{default: 0};
  int path_code [string];
  bit verbose = 0;

  initial begin
    verbose = $test$plusargs("verbose");
    build_decode_table();
  end

  // Bench interface

  function automatic void enable(input int lane);
    state[lane] = IDLE;
    rd_known[lane] = 1'b0;
    reads[lane].delete();
  endfunction

  function automatic void core_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      active_buffer[lane] = 0;
      idle_loaded[lane] = 1'b0;
      start_pending[lane] = 1'b0;
      loop_mode[lane] = 1'b0;
      state[lane] = OFF;
      reads[lane].delete();
    end
  endfunction

  function automatic void note_start(input int start);
    for (int lane = 0; lane < LANES; lane++) begin
      if (state[lane] != OFF) begin
        start_pending[lane] = 1'b1;
        start_skp_seen[lane] = 1'b0;
        start_cycle[lane] = start;
        if (state[lane] == IDLE) state[lane] = WAIT_MARKER;
      end
    end
  endfunction

  function automatic void program_loaded(input int lane, input int id, input int at);
    if (idle_loaded[lane]) fail_check($sformatf("lane %0d: fill_last accepted while the idle buffer was still loaded", lane));
    buffer_program[lane][1 - active_buffer[lane]] = id;
    idle_loaded[lane] = 1'b1;
    idle_loaded_cycle[lane] = at;
  endfunction

  // The core applies a CTRL write some time before its APB transfer completes
  function automatic void loop_changing(input int lane);
    loop_pending[lane] = 1'b1;
  endfunction

  function automatic void set_loop(input int lane, input bit value);
    loop_mode[lane] = value;
    loop_pending[lane] = 1'b0;
    loop_changed[lane] = cycle;
  endfunction

  function automatic void allow_replay(input int lane, input bit value);
    replay_allowed[lane] = value;
  endfunction

  function automatic bit busy(input int lane);
    return state[lane] == PLAY || state[lane] == WAIT_MARKER;
  endfunction

  function automatic void open_window(input int lane, input bit value);
    window_open[lane] = value;
  endfunction

  // Word decode and classification

  function automatic word_t classify(input int lane, input logic [39:0] word, output logic [35:0] value);
    logic [10:0] entry;
    logic [9:0] code;
    logic running;
    if (!rd_known[lane]) begin
      code = word[9:0];
      if (code == K28_5_NEG) running = 1'b0;
      else if (code == K28_5_POS) running = 1'b1;
      else return WORD_BAD;
      rd_known[lane] = 1'b1;
      rd[lane] = running;
    end
    running = rd[lane];
    for (int i = 0; i < 4; i++) begin
      entry = decode_table[running][word[10 * i +: 10]];
      if (!entry[10]) begin
        rd_known[lane] = 1'b0;
        return WORD_BAD;
      end
      running = entry[9];
      value[32 + i] = entry[8];
      value[8 * i +: 8] = entry[7:0];
    end
    rd[lane] = running;
    if (value == 36'hF_1C1C1CBC) return WORD_SKP;
    if (value == 36'h1_0000007C) return WORD_MARKER;
    return WORD_DATA;
  endfunction

  // Reads from the trace of the SRAM models

  function automatic int decode_path(input string path);
    int lane;
    int buffer;
    lane = -1;
    buffer = -1;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank") lane = int'(path[i + 6]) - 48;
      if (path.substr(i, i + 7) == "u_buffer" && i + 8 < path.len()) buffer = int'(path[i + 8]) - 48;
    end
    if (lane < 0 || lane >= LANES || buffer < 0 || buffer > 1) return -1;
    return lane * 2 + buffer;
  endfunction

  function automatic void collect_reads();
    pgen_tb_trace_pkg::sram_read_t entry;
    read_t item;
    int code;
    while (pgen_tb_trace_pkg::reads.size() > 0) begin
      entry = pgen_tb_trace_pkg::reads.pop_front();
      if (!path_code.exists(entry.path)) path_code[entry.path] = decode_path(entry.path);
      code = path_code[entry.path];
      if (code < 0) continue;
      item.cycle = cycle - int'((edge_time - entry.stamp) / core_period);
      item.address = int'(entry.address);
      item.buffer = code % 2;
      if (state[code / 2] != OFF) reads[code / 2].push_back(item);
    end
  endfunction

  // Play of programs

  function automatic void begin_play(input int lane, input logic [35:0] value, input read_t read, input bit at_start);
    int swap_candidate;
    int replay_candidate;
    bit loaded_in_time;
    logic [127:0] swap_first;
    logic [127:0] replay_first;
    replay_candidate = buffer_program[lane][active_buffer[lane]];
    swap_candidate = idle_loaded[lane] ? buffer_program[lane][1 - active_buffer[lane]] : -1;
    loaded_in_time = idle_loaded[lane] && idle_loaded_cycle[lane] < read.cycle;
    swap_first = swap_candidate >= 0 ? program_word(swap_candidate, 0) : '0;
    replay_first = replay_candidate >= 0 ? program_word(replay_candidate, 0) : '0;

    if (swap_candidate >= 0 && value == swap_first[35:0]) begin
      if (!loaded_in_time) begin
        fail_check($sformatf("lane %0d: program %0d started at read cycle %0d before its fill_last (cycle %0d) had marked it loaded",
                             lane, swap_candidate, read.cycle, idle_loaded_cycle[lane]));
      end
      active_buffer[lane] = 1 - active_buffer[lane];
      idle_loaded[lane] = 1'b0;
      play_program[lane] = swap_candidate;
    end else if (replay_candidate >= 0 && value == replay_first[35:0]) begin
      if (idle_loaded[lane] && idle_loaded_cycle[lane] + 4 < read.cycle) begin
        fail_check($sformatf("lane %0d: replayed program %0d although program %0d was loaded at cycle %0d, before the read at %0d",
                             lane, replay_candidate, swap_candidate, idle_loaded_cycle[lane], read.cycle));
      end else if (!replay_allowed[lane] && !at_start) begin
        fail_check($sformatf("lane %0d: program %0d replayed at cycle %0d because the next program was not loaded in time",
                             lane, replay_candidate, cycle));
      end
      play_program[lane] = replay_candidate;
    end else begin
      fail_check($sformatf("lane %0d: first vector %09h of a play at cycle %0d matches neither program %0d nor %0d",
                           lane, value, cycle, swap_candidate, replay_candidate));
      play_program[lane] = -1;
    end
    play_index[lane] = 0;
    play_count[lane] = play_program[lane] >= 0 ? program_vectors(play_program[lane]) : 0;
    play_start_read[lane] = read.cycle;
    if (verbose) $display("lane %0d: cycle %0d play of program %0d read from cycle %0d (buffer %0d, loaded %0d at %0d)",
                          lane, cycle, play_program[lane], read.cycle, read.buffer, idle_loaded[lane], idle_loaded_cycle[lane]);
    played[lane].push_back(play_program[lane]);
    played_read[lane].push_back(read.cycle);
  endfunction

  function automatic void check_vector(input int lane, input logic [35:0] value, input bit at_start);
    read_t read;
    int address;
    int measured;
    logic [127:0] word;

    if (reads[lane].size() == 0) begin
      fail_check($sformatf("lane %0d: vector %09h at cycle %0d with no program read before it", lane, value, cycle));
      read.cycle = cycle;
      read.address = -1;
      read.buffer = -1;
    end else begin
      read = reads[lane].pop_front();
    end

    if (play_index[lane] == 0) begin
      begin_play(lane, value, read, at_start);
    end
    if (play_program[lane] < 0) return;

    address = vector_address(play_program[lane], play_index[lane]);
    word = program_word(play_program[lane], address);
    if (value != word[35:0]) begin
      fail_check($sformatf("lane %0d: cycle %0d vector %0d of program %0d is %09h, expected %09h (address %0d)",
                           lane, cycle, play_index[lane], play_program[lane], value, word[35:0], address));
    end else if (window_open[lane]) begin
      window_good[lane]++;
    end
    if (read.address >= 0 && (read.address != address || read.buffer != active_buffer[lane])) begin
      fail_check($sformatf("lane %0d: vector %0d of program %0d came from buffer %0d address %0d, expected buffer %0d address %0d",
                           lane, play_index[lane], play_program[lane], read.buffer, read.address, active_buffer[lane], address));
    end

    // Read to pin, in core cycles
    measured = cycle - read.cycle;
    if (latency[lane] < 0) latency[lane] = measured;
    if (measured != latency[lane]) begin
      fail_check($sformatf("lane %0d: vector %0d at cycle %0d left the pin %0d cycles after its read, earlier ones %0d",
                           lane, play_index[lane], cycle, measured, latency[lane]));
    end
    if (measured < latency_min[lane]) latency_min[lane] = measured;
    if (measured > latency_max[lane]) latency_max[lane] = measured;

    vectors_since_marker[lane]++;

    // A loop setting that changed within the pipeline's reach of the end may
    // or may not have been seen by the sequencer; the next slot tells.
    play_index[lane]++;
    if (play_index[lane] == play_count[lane]) begin
      play_index[lane] = 0;
      end_open[lane] = loop_pending[lane] || cycle - loop_changed[lane] < 24;
      if (!loop_mode[lane] && !end_open[lane]) state[lane] = IDLE;
    end
  endfunction

  // Reads made before the marker's slot belong to a play that the start cut short
  function automatic void take_marker(input int lane);
    while (latency[lane] >= 0 && reads[lane].size() > 0 && reads[lane][0].cycle < cycle - latency[lane]) begin
      void'(reads[lane].pop_front());
    end
    state[lane] = PLAY;
    start_pending[lane] = 1'b0;
    marker_cycle[lane] = cycle;
    slot[lane] = 0;
    skp_phase[lane] = -1;
    play_index[lane] = 0;
    vectors_since_marker[lane] = 0;
    if (window_open[lane]) begin
      window_cycles[lane]++;
      window_good[lane]++;
    end
  endfunction

  function automatic void lane_word(input int lane);
    logic [35:0] value;
    word_t kind;
    bit at_start;
    kind = classify(lane, tx_words[lane], value);
    if (kind == WORD_BAD) begin
      fail_check($sformatf("lane %0d: cycle %0d word %010h is not a valid 8b/10b word", lane, cycle, tx_words[lane]));
      return;
    end

    case (state[lane])
      IDLE: begin
        if (kind != WORD_SKP) fail_check($sformatf("lane %0d: cycle %0d idle stream carries %09h", lane, cycle, value));
      end
      WAIT_MARKER: begin
        if (kind == WORD_MARKER) begin
          take_marker(lane);
        end else if (kind != WORD_SKP) begin
          fail_check($sformatf("lane %0d: cycle %0d word %09h before the marker", lane, cycle, value));
        end else if (cycle - start_cycle[lane] > MARKER_TIMEOUT) begin
          fail_check($sformatf("lane %0d: no marker within %0d cycles of the start at %0d", lane, MARKER_TIMEOUT, start_cycle[lane]));
          start_cycle[lane] = cycle;
        end
      end
      PLAY: begin
        if (kind == WORD_MARKER && start_pending[lane]) begin
          take_marker(lane);
          return;
        end
        // A start in play sends one SKP slot ahead of its marker, off the old schedule
        if (kind == WORD_SKP && start_pending[lane] && !start_skp_seen[lane]) begin
          start_skp_seen[lane] = 1'b1;
          return;
        end
        slot[lane]++;
        if (window_open[lane]) window_cycles[lane]++;
        if (kind == WORD_MARKER) begin
          fail_check($sformatf("lane %0d: cycle %0d marker without a start", lane, cycle));
        end else if (kind == WORD_SKP && end_open[lane] && play_index[lane] == 0
                     && !(skp_phase[lane] >= 0 && slot[lane] % SKP_PERIOD == skp_phase[lane])) begin
          end_open[lane] = 1'b0;
          state[lane] = IDLE;
        end else if (kind == WORD_SKP) begin
          if (skp_phase[lane] < 0) begin
            skp_phase[lane] = slot[lane] % SKP_PERIOD;
            if (slot[lane] > SKP_PERIOD) fail_check($sformatf("lane %0d: first SKP %0d slots after the marker", lane, slot[lane]));
            if (window_open[lane]) window_good[lane]++;
          end else if (slot[lane] % SKP_PERIOD != skp_phase[lane]) begin
            fail_check($sformatf("lane %0d: cycle %0d SKP at slot %0d off the schedule (a gap in the vector stream)", lane, cycle, slot[lane]));
          end else if (window_open[lane]) begin
            window_good[lane]++;
          end
        end else begin
          if (skp_phase[lane] >= 0 && slot[lane] % SKP_PERIOD == skp_phase[lane]) begin
            fail_check($sformatf("lane %0d: cycle %0d vector in the SKP slot %0d", lane, cycle, slot[lane]));
          end
          at_start = vectors_since_marker[lane] == 0;
          end_open[lane] = 1'b0;
          check_vector(lane, value, at_start);
        end
      end
      default: ;
    endcase
  endfunction

  always @(negedge clk_core) begin
    collect_reads();
    for (int lane = 0; lane < LANES; lane++) begin
      if (state[lane] != OFF) lane_word(lane);
    end
  end

endmodule
