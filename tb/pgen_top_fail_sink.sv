// Fail stream sink: takes records as the bench allows and checks their contents and order
module pgen_top_fail_sink (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  var int      cycle,
  input  var realtime core_period,
  input  logic        fail_valid,
  input  logic [63:0] fail_data,
  output logic        fail_ready
);
  timeunit 1ns;
  timeprecision 1fs;
  import pgen_top_tb_pkg::*;

  bit expect_records = 0;
  bit after_reset = 0;
  bit flow = 0;
  int allowance = 0;
  int received = 0;
  int received_lane [LANES] = '{default: 0};
  int last_index [LANES] = '{default: -1};
  int previous_lane = 0;
  int order_breaks = 0;
  int order_limit = 0;
  int break_at [$];
  int round_size = 0;
  int last_cycle = 0;
  bit held_valid = 0;
  logic [63:0] held_data;

  // Records kept as taken, for tests that judge them after each phase
  bit keep_records = 0;
  logic [63:0] kept_records [$];
  int kept_cycles [$];

  initial begin
    fail_ready = 1'b0;
    clear();
    after_reset = 1'b1;
  end

  // Later records continue the round robin from the lane after the last one served
  function automatic void clear();
    after_reset = 1'b0;
    received = 0;
    previous_lane = -1;
    order_breaks = 0;
    break_at.delete();
    kept_records.delete();
    kept_cycles.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      received_lane[lane] = 0;
      last_index[lane] = -1;
    end
  endfunction

  function automatic void set_flow(input bit value);
    flow = value;
  endfunction

  // Let exactly count more records through, one at a time, waiting at most limit cycles
  // when limit is given
  task automatic take(input int count, input int limit = 0);
    int goal;
    int waited;
    goal = received + count;
    allowance = count;
    waited = 0;
    while (received < goal && (limit == 0 || waited < limit)) begin
      @(negedge clk_core);
      waited++;
    end
    allowance = 0;
  endtask

  function automatic void check_record(input logic [63:0] record);
    int lane;
    int index;
    lane = int'(record[63:61]);
    index = int'(record[60:40]);
    if (!expect_records) begin
      fail_check($sformatf("cycle %0d: fail record %016h from lane %0d (index %0d, error bits %010h) in a clean run",
                           cycle, record, lane, index, record[39:0]));
      return;
    end
    if (record[39:0] != fail_pattern(lane)) begin
      fail_check($sformatf("cycle %0d: record %0d of lane %0d has error bits %010h, expected %010h",
                           cycle, received, lane, record[39:0], fail_pattern(lane)));
    end
    if (round_size == 0 && index <= last_index[lane]) begin
      fail_check($sformatf("cycle %0d: lane %0d record index %0d after %0d", cycle, lane, index, last_index[lane]));
    end
    if (after_reset && received < 2 * LANES && lane != first_record_lane(received)) begin
      fail_check($sformatf("record %0d came from lane %0d, the round robin gives lane %0d", received, lane, first_record_lane(received)));
    end
    if (received_lane[lane] == 0 && index != 0) begin
      fail_check($sformatf("first record of lane %0d has index %0d, expected 0", lane, index));
    end
    // Rounds of held records: each lane's first words since its release, in order
    if (round_size > 0 && index != received_lane[lane] % round_size) begin
      fail_check($sformatf("cycle %0d: record %0d of lane %0d has index %0d, expected %0d", cycle, received, lane, index,
                           received_lane[lane] % round_size));
    end
    last_cycle = cycle;
    if (previous_lane >= 0 && index < order_limit && lane != (previous_lane + 1) % LANES) begin
      order_breaks++;
      break_at.push_back(received);
    end
    previous_lane = lane;
    last_index[lane] = index;
    received_lane[lane]++;
    received++;
  endfunction

  function automatic void keep_record(input logic [63:0] record);
    kept_records.push_back(record);
    kept_cycles.push_back(cycle);
    last_cycle = cycle;
    previous_lane = int'(record[63:61]);
    received_lane[previous_lane]++;
    received++;
  endfunction

  always @(negedge clk_core) begin
    fail_ready <= flow || allowance > 0;
    #(core_period * 0.4);

    // A stalled record stays on the port unchanged
    if (held_valid && rst_core_n && (fail_valid !== 1'b1 || fail_data !== held_data)) begin
      fail_check($sformatf("cycle %0d: fail record %016h offered without fail_ready was withdrawn or changed (valid %0b, data %016h)",
                           cycle, held_data, fail_valid, fail_data));
    end
    // Nothing on the port is judged while the core reset is asserted: a random start may
    // offer anything until the reset has acted, and a reset drops the stream to idle.
    held_valid = fail_valid === 1'b1 && !fail_ready && rst_core_n;
    held_data = fail_data;

    if (fail_ready && fail_valid && rst_core_n) begin
      if (keep_records) keep_record(fail_data);
      else check_record(fail_data);
      if (allowance > 0) allowance--;
    end
  end

endmodule
