`timescale 1ns/1ps

module rmx_regs_directed_tb;

  import rmx_pkg::*;

  localparam realtime PERIOD = 1.0;
  localparam int SLOT_CYCLES = 12;
  localparam int ISSUE_CYCLE = 4;
  localparam int RESPONSE_TIMEOUT = 20;
  localparam int RUN_LIMIT = 200000;

  // slot cycles 4 to 10 hold an access, from its issue to its return
  localparam int ACCESS_CYCLES = 7;

  localparam int COUNTERS = 15;
  localparam int LANE_COUNTERS = 7;

  localparam bit [15:0] LANE_A_WORD = 16'h1204;
  localparam bit [15:0] LANE_B_WORD = 16'h2204;
  localparam bit [31:0] LANE_A_DATA = 32'h1C3A_5E71;
  localparam bit [31:0] LANE_B_DATA = 32'h2B4D_6F95;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic [3:0] slot_count = '0;
  logic isolated = 1'b0;
  logic command_valid = 1'b0;
  logic command_write = 1'b0;
  logic [13:0] command_address = '0;
  logic [31:0] command_wdata = '0;
  logic response_valid;
  logic [31:0] response_rdata;
  logic response_error;
  logic [5:0] events_a = '0;
  logic [5:0] events_b = '0;
  logic sent_a = 1'b0;
  logic sent_b = 1'b0;
  logic null_sent = 1'b0;
  logic bist_busy_a = 1'b0;
  logic bist_done_a = 1'b0;
  logic bist_fail_a = 1'b0;
  logic bist_busy_b = 1'b0;
  logic bist_done_b = 1'b0;
  logic bist_fail_b = 1'b0;
  logic bist_start_a;
  logic bist_start_b;
  logic cfg_req_a;
  logic cfg_write_a;
  logic [CFG_ADDR_BITS-1:0] cfg_addr_a;
  logic [31:0] cfg_wdata_a;
  logic [31:0] cfg_rdata_a = LANE_A_DATA;
  logic cfg_req_b;
  logic cfg_write_b;
  logic [CFG_ADDR_BITS-1:0] cfg_addr_b;
  logic [31:0] cfg_wdata_b;
  logic [31:0] cfg_rdata_b = LANE_B_DATA;

  rmx_regs dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  longint cycle = 0;
  int errors = 0;
  string section = "";
  int section_errors [string];

  // memory test of the accessed lane, by cycle from the issue cycle
  bit test_lane_b = 1'b0;
  int test_first = 1;
  int test_last = 0;
  longint issue_at = -1000;

  // what the last access saw
  bit [31:0] read_data;
  bit read_error;
  bit lane_requested;

  // the value that a counter is loaded with
  bit [31:0] preload_value;

  function automatic void fail(string text);
    errors++;
    section_errors[section]++;
    if (section_errors[section] <= 10)
      $display("BENCH FAIL cycle %0d: %s: %s", cycle, section, text);
  endfunction

  function automatic void begin_section(string name);
    section = name;
    section_errors[name] = 0;
  endfunction

  function automatic void report(string name, string figures);
    $display("%s  %s: %s, %0d errors", section_errors[name] == 0 ? "PASS" : "FAIL", name, figures,
             section_errors[name]);
  endfunction

  function automatic bit [13:0] word_of(bit [15:0] address);
    return address[15:2];
  endfunction

  function automatic bit [15:0] counter_address(int index);
    if (index < LANE_COUNTERS)
      return 16'(16'h0010 + 4 * index);
    else if (index < 2 * LANE_COUNTERS)
      return 16'(16'h0030 + 4 * (index - LANE_COUNTERS));
    else
      return 16'h0050;
  endfunction

  task automatic tick();
    longint offset;

    @(negedge clk);
    cycle++;
    slot_count = 4'(cycle % SLOT_CYCLES);
    offset = cycle - issue_at;
    bist_busy_a = !test_lane_b && offset >= test_first && offset <= test_last;
    bist_busy_b = test_lane_b && offset >= test_first && offset <= test_last;
  endtask

  // one access, issued in the next issue cycle at least two cycles ahead
  task automatic access(bit [15:0] address, bit write, bit [31:0] data);
    bit responded = 1'b0;

    issue_at = cycle + 2;
    while (issue_at % SLOT_CYCLES != ISSUE_CYCLE)
      issue_at++;
    while (cycle < issue_at - 1)
      tick();
    tick();
    command_valid = 1'b1;
    command_write = write;
    command_address = word_of(address);
    command_wdata = data;
    lane_requested = 1'b0;
    tick();
    command_valid = 1'b0;
    command_write = 1'b0;
    command_address = '0;
    command_wdata = '0;
    while (!responded && cycle < issue_at + RESPONSE_TIMEOUT) begin
      if (cfg_req_a === 1'b1 || cfg_req_b === 1'b1)
        lane_requested = 1'b1;
      if (response_valid === 1'b1) begin
        responded = 1'b1;
        read_data = response_rdata;
        read_error = response_error;
      end
      tick();
    end
    if (!responded)
      fail($sformatf("no response to the access to %04h issued in cycle %0d", address, issue_at));
  endtask

  // an access to a lane whose memory test runs in the cycles [first, last]
  // counted from the issue cycle must end with an error, zero data and, when
  // the test runs at issue, no lane request
  task automatic refused_access(bit lane_b, bit write, int first, int last);
    bit [15:0] address = lane_b ? LANE_B_WORD : LANE_A_WORD;
    string what;

    test_lane_b = lane_b;
    test_first = first;
    test_last = last;
    access(address, write, 32'hA5C3_0F96);
    test_first = 1;
    test_last = 0;
    what = $sformatf("%s %04h with the memory test in cycles %0d to %0d of the access",
                     write ? "write" : "read", address, first, last);
    if (read_error !== 1'b1 || read_data !== 32'h0)
      fail($sformatf("%s returned %08h with error %b, expected 0 with an error", what, read_data, read_error));
    if (first <= 0 && last >= 0 && lane_requested)
      fail($sformatf("%s reached the lane", what));
  endtask

  task automatic allowed_access(bit lane_b, int first, int last);
    bit [15:0] address = lane_b ? LANE_B_WORD : LANE_A_WORD;
    bit [31:0] data = lane_b ? LANE_B_DATA : LANE_A_DATA;

    test_lane_b = lane_b;
    test_first = first;
    test_last = last;
    access(address, 1'b0, 32'h0);
    test_first = 1;
    test_last = 0;
    if (read_error !== 1'b0 || read_data !== data || !lane_requested)
      fail($sformatf("read %04h with the memory test in cycles %0d to %0d returned %08h with error %b and request %b, expected %08h with OKAY from the lane",
                     address, first, last, read_data, read_error, lane_requested, data));
  endtask

  task automatic memory_test_edges();
    int refused = 0;
    int allowed = 0;

    begin_section("lane refused at the end of a memory test");
    for (int lane = 0; lane < 2; lane++) begin
      for (int write = 0; write < 2; write++) begin
        for (int cycle_in = 0; cycle_in < ACCESS_CYCLES; cycle_in++) begin
          // the test ends in that cycle, starts in it, or runs in it alone
          refused_access(lane == 1, write == 1, -40, cycle_in);
          refused_access(lane == 1, write == 1, cycle_in, 40);
          refused_access(lane == 1, write == 1, cycle_in, cycle_in);
          refused += 3;
        end
      end
      allowed_access(lane == 1, -40, -1);
      allowed_access(lane == 1, ACCESS_CYCLES, 40);
      allowed += 2;
    end
    report(section, $sformatf("%0d accesses refused, %0d answered", refused, allowed));
  endtask

  // force needs a constant name, so each counter has its own branch; a
  // variable keeps the forced value after release until its next load
  task automatic preload(int index, bit [31:0] value);
    preload_value = value;
    case (index)
      0: begin force dut.g_counter[0].count = preload_value; release dut.g_counter[0].count; end
      1: begin force dut.g_counter[1].count = preload_value; release dut.g_counter[1].count; end
      2: begin force dut.g_counter[2].count = preload_value; release dut.g_counter[2].count; end
      3: begin force dut.g_counter[3].count = preload_value; release dut.g_counter[3].count; end
      4: begin force dut.g_counter[4].count = preload_value; release dut.g_counter[4].count; end
      5: begin force dut.g_counter[5].count = preload_value; release dut.g_counter[5].count; end
      6: begin force dut.g_counter[6].count = preload_value; release dut.g_counter[6].count; end
      7: begin force dut.g_counter[7].count = preload_value; release dut.g_counter[7].count; end
      8: begin force dut.g_counter[8].count = preload_value; release dut.g_counter[8].count; end
      9: begin force dut.g_counter[9].count = preload_value; release dut.g_counter[9].count; end
      10: begin force dut.g_counter[10].count = preload_value; release dut.g_counter[10].count; end
      11: begin force dut.g_counter[11].count = preload_value; release dut.g_counter[11].count; end
      12: begin force dut.g_counter[12].count = preload_value; release dut.g_counter[12].count; end
      13: begin force dut.g_counter[13].count = preload_value; release dut.g_counter[13].count; end
      14: begin force dut.g_counter[14].count = preload_value; release dut.g_counter[14].count; end
      default: fail($sformatf("no counter %0d", index));
    endcase
  endtask

  // one-cycle event pulses on a counter's input, a cycle apart
  task automatic count_events(int index, int events);
    repeat (events) begin
      {null_sent, sent_b, events_b, sent_a, events_a} = COUNTERS'(1) << index;
      tick();
      {null_sent, sent_b, events_b, sent_a, events_a} = '0;
      tick();
    end
  endtask

  task automatic read_counter(int index, bit [31:0] expected, string when);
    access(counter_address(index), 1'b0, 32'h0);
    if (read_error !== 1'b0 || read_data !== expected)
      fail($sformatf("counter %0d at %04h %s read %08h with error %b, expected %08h", index, counter_address(index),
                     when, read_data, read_error, expected));
  endtask

  // every counter is loaded two below each power of two, counts two real
  // events across the carry and is read back, then the same across the wrap
  task automatic counter_carries();
    int carries = 0;

    begin_section("counters carry and wrap");
    for (int index = 0; index < COUNTERS; index++) begin
      for (int bit_index = 1; bit_index <= 32; bit_index++) begin
        bit [31:0] start = 32'((33'd1 << bit_index) - 33'd2);

        preload(index, start);
        read_counter(index, start, "after the load");
        count_events(index, 2);
        read_counter(index, start + 32'd2, $sformatf("after two events from %08h", start));
        carries++;
      end
      count_events(index, 1);
      read_counter(index, 32'd1, "one event after the wrap");
      access(counter_address(index), 1'b1, 32'hFFFF_FFFF);
      read_counter(index, 32'd0, "after a clearing write");
    end
    report(section, $sformatf("%0d counters, %0d carries read back", COUNTERS, carries));
  endtask

  function automatic bit strobes_quiet();
    return cfg_req_a === 1'b0 && cfg_write_a === 1'b0 && cfg_addr_a === '0 && cfg_wdata_a === '0 &&
           cfg_req_b === 1'b0 && cfg_write_b === 1'b0 && cfg_addr_b === '0 && cfg_wdata_b === '0;
  endfunction

  function automatic string strobes();
    return $sformatf("lane A req %b write %b address %02h data %08h, lane B req %b write %b address %02h data %08h",
                     cfg_req_a, cfg_write_a, cfg_addr_a, cfg_wdata_a, cfg_req_b, cfg_write_b, cfg_addr_b, cfg_wdata_b);
  endfunction

  // the strobes from the first reset edge until a slot after the release,
  // with no access on the bus
  task automatic check_quiet(string when, int cycles);
    for (int i = 0; i < cycles; i++) begin
      if (!strobes_quiet()) begin
        fail($sformatf("%s: %s", when, strobes()));
        return;
      end
      tick();
    end
  endtask

  task automatic lane_strobes_after_reset();
    int resets = 0;

    begin_section("lane strobes after reset");
    check_quiet("during the power-up reset", 4);
    reset = 1'b0;
    check_quiet("after the power-up reset", 2 * SLOT_CYCLES);
    for (int length = 1; length <= 6; length++) begin
      for (int kind = 0; kind < 2; kind++) begin
        access(LANE_A_WORD + 16'(4 * length), kind == 0, 32'h5A3C_96E1 + 32'(length));
        access(LANE_B_WORD + 16'(4 * length), kind == 0, 32'h6B4D_A7F2 + 32'(length));
        if (kind == 0 && (cfg_write_a !== 1'b1 || cfg_write_b !== 1'b1))
          fail($sformatf("lane writes left %s", strobes()));
        reset = 1'b1;
        tick();
        check_quiet($sformatf("a reset of %0d cycles after lane %s", length, kind == 0 ? "writes" : "reads"),
                    length - 1);
        reset = 1'b0;
        check_quiet($sformatf("after a reset of %0d cycles after lane %s", length, kind == 0 ? "writes" : "reads"),
                    2 * SLOT_CYCLES);
        resets++;
      end
    end
    report(section, $sformatf("%0d resets after lane writes and reads", resets));
  endtask

  initial begin
    repeat (2)
      tick();
    lane_strobes_after_reset();
    memory_test_edges();
    counter_carries();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * RUN_LIMIT);
    fail($sformatf("watchdog after %0d cycles", RUN_LIMIT));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
