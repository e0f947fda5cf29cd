// Read-to-pin latency of every lane: one short program a lane, played once after a global start
`timescale 1ns/1ps
module tx_latency_tb;

  localparam int LANES = 8;
  localparam int WORDS = 8;
  // The cell models carry no delays, so the periods only order the events
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int APB_TIMEOUT = 64;
  localparam int PLAY_CYCLES = 200;

  // Lane CTRL with transmit on, 8b/10b, no loop
  localparam logic [31:0] LANE_CTRL = 32'h08;
  localparam logic [11:0] REG_FILL_LANE = 12'h008;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         fill_last = 1'b0;
  logic         fail_valid;
  logic         fail_ready = 1'b1;
  logic [63:0]  fail_data;
  logic         global_start = 1'b0;
  logic         rx_clk0, rx_clk1, rx_clk2, rx_clk3, rx_clk4, rx_clk5, rx_clk6, rx_clk7;
  logic         rx_rst_n0 = 1'b0, rx_rst_n1 = 1'b0, rx_rst_n2 = 1'b0, rx_rst_n3 = 1'b0;
  logic         rx_rst_n4 = 1'b0, rx_rst_n5 = 1'b0, rx_rst_n6 = 1'b0, rx_rst_n7 = 1'b0;
  logic [39:0]  rx_data0 = '0, rx_data1 = '0, rx_data2 = '0, rx_data3 = '0;
  logic [39:0]  rx_data4 = '0, rx_data5 = '0, rx_data6 = '0, rx_data7 = '0;
  logic         tx_fwd0, tx_fwd1, tx_fwd2, tx_fwd3, tx_fwd4, tx_fwd5, tx_fwd6, tx_fwd7;
  logic [39:0]  tx_data0, tx_data1, tx_data2, tx_data3, tx_data4, tx_data5, tx_data6, tx_data7;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(PCLK_PERIOD / 2) pclk = !pclk;
  assign {rx_clk7, rx_clk6, rx_clk5, rx_clk4, rx_clk3, rx_clk2, rx_clk1, rx_clk0} = {8{clk_core}};

  pgen_top dut (.*);

  logic [7:0][39:0] tx_words;
  assign tx_words = {tx_data7, tx_data6, tx_data5, tx_data4, tx_data3, tx_data2, tx_data1, tx_data0};

  int cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // Program words: lane tag and address in the data bytes, no control flags
  function automatic logic [39:0] drive_word(input int lane, input int address);
    return {8'h00, 8'(8'hA0 + lane), 8'(address), 8'h3C, 8'(8'hC5 ^ address)};
  endfunction

  function automatic logic [127:0] program_word(input int lane, input int address);
    logic [127:0] word;
    word = '0;
    word[39:0] = drive_word(lane, address);
    // The first word arms the program end at the last address
    if (address == 0) begin
      word[117] = 1'b1;
      word[118 +: 8] = 8'(WORDS - 1);
    end
    return word;
  endfunction

  // 8b/10b data characters, abcdei and fghj with a leftmost, by running disparity
  localparam logic [5:0] SIX_NEG [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };
  localparam logic [5:0] SIX_POS [32] = '{
    6'b011000, 6'b100010, 6'b010010, 6'b110001, 6'b001010, 6'b101001, 6'b011001, 6'b000111,
    6'b000110, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b101000,
    6'b100100, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b000101,
    6'b001100, 6'b100110, 6'b010110, 6'b001001, 6'b001110, 6'b010001, 6'b100001, 6'b010100
  };
  localparam logic [3:0] FOUR_NEG [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] FOUR_POS [8] = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b0001};

  // Code bit a lands at index 0, as at the pins
  function automatic logic [9:0] code_of(input logic [7:0] value, input bit positive);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] line;
    int x;
    int y;
    bit after;
    x = int'(value[4:0]);
    y = int'(value[7:5]);
    six = positive ? SIX_POS[x] : SIX_NEG[x];
    after = $countones(six) == 3 ? positive : $countones(six) > 3;
    if (y == 7 && ((!after && (x == 17 || x == 18 || x == 20)) || (after && (x == 11 || x == 13 || x == 14)))) begin
      four = after ? 4'b1000 : 4'b0111;
    end else begin
      four = after ? FOUR_POS[y] : FOUR_NEG[y];
    end
    for (int i = 0; i < 6; i++) line[i] = six[5 - i];
    for (int i = 0; i < 4; i++) line[6 + i] = four[3 - i];
    return line;
  endfunction

  // Decode by lookup: a valid code of either disparity names one byte
  int decode [1024];

  initial begin
    for (int code = 0; code < 1024; code++) decode[code] = -1;
    for (int value = 0; value < 256; value++) begin
      decode[code_of(8'(value), 1'b0)] = value;
      decode[code_of(8'(value), 1'b1)] = value;
    end
  end

  function automatic bit decode_word(input logic [39:0] word, output logic [31:0] bytes);
    int value;
    bytes = '0;
    if ($isunknown(word)) return 1'b0;
    for (int i = 0; i < 4; i++) begin
      value = decode[word[10 * i +: 10]];
      if (value < 0) return 1'b0;
      bytes[8 * i +: 8] = 8'(value);
    end
    return 1'b1;
  endfunction

  // Program reads from the SRAM models' trace, and the words at the pins
  int read_cycle [LANES][WORDS];
  int pin_cycle [LANES][WORDS];
  int strays = 0;
  bit started = 1'b0;

  function automatic int path_lane(input string path);
    int lane;
    int buffer;
    lane = -1;
    buffer = -1;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank") lane = int'(path[i + 6]) - 48;
      if (path.substr(i, i + 7) == "u_buffer" && i + 8 < path.len()) buffer = int'(path[i + 8]) - 48;
    end
    if (lane < 0 || lane >= LANES || buffer < 0 || buffer > 1) return -1;
    return lane;
  endfunction

  // Sampled half a cycle after each edge: a read traced there was made at that edge, and the
  // pins hold the word launched by it
  always @(negedge clk_core) begin
    pgen_tb_trace_pkg::sram_read_t entry;
    logic [31:0] bytes;
    int lane;
    int address;
    while (pgen_tb_trace_pkg::reads.size() > 0) begin
      entry = pgen_tb_trace_pkg::reads.pop_front();
      lane = path_lane(entry.path);
      if (lane < 0 || !started) continue;
      address = int'(entry.address);
      if (address < WORDS && read_cycle[lane][address] < 0) read_cycle[lane][address] = cycle;
    end
    if (started) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!decode_word(tx_words[lane], bytes)) continue;
        if (bytes[31:24] != 8'(8'hA0 + lane) || bytes[15:8] != 8'h3C) begin
          if (bytes[31:28] == 4'hA) strays++;
          continue;
        end
        address = int'(bytes[23:16]);
        if (address >= WORDS || bytes[7:0] != 8'(8'hC5 ^ address)) continue;
        if (pin_cycle[lane][address] < 0) pin_cycle[lane][address] = cycle;
      end
    end
  end

  // APB and fill

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        $display("FAIL tx_latency: APB write %03h = %08h not completed in %0d pclk cycles", address, data, APB_TIMEOUT);
        $finish;
      end
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // A beat offered at a falling edge with fill_ready high is taken at the next rising edge
  task automatic fill_program(input int lane);
    int waited;
    apb_write(REG_FILL_LANE, 32'(lane));
    repeat (4) @(negedge clk_core);
    for (int beat = 0; beat < WORDS / 2; beat++) begin
      fill_data = {program_word(lane, 2 * beat + 1), program_word(lane, 2 * beat)};
      fill_last = beat == WORDS / 2 - 1;
      fill_valid = 1'b1;
      waited = 0;
      while (fill_ready !== 1'b1) begin
        @(negedge clk_core);
        waited++;
        if (waited > 64) begin
          $display("FAIL tx_latency: lane %0d fill beat %0d not taken", lane, beat);
          $finish;
        end
      end
      @(negedge clk_core);
    end
    fill_valid = 1'b0;
    fill_last = 1'b0;
  endtask

  initial begin
    int start_cycle;
    int measured [LANES];
    int failures;
    int high;
    int low;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int address = 0; address < WORDS; address++) begin
        read_cycle[lane][address] = -1;
        pin_cycle[lane][address] = -1;
      end
    end

    // Resets; the receive side stays in reset throughout
    repeat (6) @(negedge pclk);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);

    for (int lane = 0; lane < LANES; lane++) apb_write(12'h800 + 12'(lane * 'h100), LANE_CTRL);
    for (int lane = 0; lane < LANES; lane++) fill_program(lane);
    repeat (20) @(negedge clk_core);

    global_start = 1'b1;
    @(negedge clk_core);
    global_start = 1'b0;
    start_cycle = cycle;
    started = 1'b1;
    repeat (PLAY_CYCLES) @(negedge clk_core);

    // Every word of a lane must leave the same number of cycles after its read
    failures = 0;
    high = -1;
    low = 1 << 30;
    for (int lane = 0; lane < LANES; lane++) begin
      measured[lane] = -1;
      for (int address = 0; address < WORDS; address++) begin
        if (read_cycle[lane][address] < 0 || pin_cycle[lane][address] < 0) begin
          $display("lane %0d: word %0d read at %0d, at the pins at %0d", lane, address,
                   read_cycle[lane][address] - start_cycle, pin_cycle[lane][address] - start_cycle);
          measured[lane] = -1;
          break;
        end
        if (address == 0) begin
          measured[lane] = pin_cycle[lane][0] - read_cycle[lane][0];
        end else if (pin_cycle[lane][address] - read_cycle[lane][address] != measured[lane]) begin
          $display("lane %0d: word %0d took %0d cycles, word 0 %0d", lane, address,
                   pin_cycle[lane][address] - read_cycle[lane][address], measured[lane]);
          failures++;
        end
      end
      if (measured[lane] < 0) begin
        failures++;
        $display("LANE %0d none", lane);
      end else begin
        $display("LANE %0d %0d read %0d pin %0d", lane, measured[lane], read_cycle[lane][0] - start_cycle,
                 pin_cycle[lane][0] - start_cycle);
        if (measured[lane] > high) high = measured[lane];
        if (measured[lane] < low) low = measured[lane];
      end
    end
    if (strays > 0) begin
      $display("%0d words of one lane seen at another lane's pins", strays);
      failures++;
    end
    $display("DONE tx_latency %0d lanes measured, %0d..%0d cycles, %0d faults", LANES, low, high, failures);
    $finish;
  end

endmodule
