`timescale 1ns/1ps

module rmx_regs_power_lost_tb;

  import rmx_pkg::*;

  localparam realtime PERIOD = 1.0;
  localparam int SLOT_CYCLES = 12;
  localparam int ISSUE_CYCLE = 4;
  localparam int RESPONSE_TIMEOUT = 40;
  localparam int RUN_LIMIT = 200000;
  localparam int RANDOM_ACCESSES = 600;
  localparam int MIN_STATUS_READS = 400;

  // a lane b access this long after isolation must be answered with data
  localparam int LANE_B_QUIET = 20;

  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] BUILD = 16'h0004;
  localparam bit [15:0] CTRL = 16'h0008;
  localparam bit [15:0] STATUS = 16'h000C;
  localparam bit [15:0] COUNTER_FIRST = 16'h0010;
  localparam bit [15:0] COUNTER_LAST = 16'h0048;
  localparam bit [15:0] NULLS = 16'h0050;
  localparam bit [31:0] CLEAR_LOST = 32'h0000_0004;

  // words that share STATUS's low address bits
  localparam bit [15:0] LANE_A_WORD_3 = 16'h100C;
  localparam bit [15:0] LANE_B_WORD_3 = 16'h200C;
  localparam bit [15:0] UNMAPPED_WORD_3 [2] = '{16'h010C, 16'h300C};

  // writes with bit 2 set that must leave the bit alone
  localparam bit [15:0] NOT_CTRL [9] = '{16'h2008, 16'h1008, 16'h0108, ID, BUILD, STATUS, COUNTER_FIRST,
                                          COUNTER_LAST, NULLS};

  // lane read data with bit 1 low, so that a STATUS bit ORed in shows
  localparam bit [31:0] LANE_A_DATA = 32'h1C3A_5E71;
  localparam bit [31:0] LANE_B_DATA = 32'h2B4D_6F95;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic [3:0] slot_count = '0;
  logic isolated = 1'b1;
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

  integer seed = 1;
  longint cycle = 0;
  int errors = 0;

  // isolation plan: 1 in the cycles [isolation_start, isolation_end), or while held
  bit isolation_held = 1'b1;
  longint isolation_start = 0;
  longint isolation_end = 0;
  longint last_isolated = -1000;

  // reference of STATUS[1]
  bit lost = 1'b0;
  bit lost_known = 1'b0;

  // the access in flight
  bit in_flight = 1'b0;
  bit responded = 1'b0;
  longint issue_cycle;
  bit [15:0] access_address;
  bit access_write;
  bit [31:0] expected_status;
  bit expected_known;
  longint quiet_at_issue;
  bit isolated_in_flight;
  bit [31:0] read_data;

  // what the run saw
  int status_reads = 0;
  int status_set_reads = 0;
  int word_3_reads = 0;
  int clears = 0;
  int clears_refused = 0;
  int other_accesses = 0;
  int resets = 0;

  function automatic int random_below(int limit);
    return int'({1'b0, $random(seed)} % limit);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit window_a(bit [15:0] address);
    return address[15:10] == 6'h04;
  endfunction

  function automatic bit window_b(bit [15:0] address);
    return address[15:10] == 6'h08;
  endfunction

  function automatic bit [13:0] word_of(bit [15:0] address);
    return address[15:2];
  endfunction

  // the bus carries junk between accesses, half of it a CTRL[2] write
  function automatic void idle_bus();
    command_write = random_below(2) == 1;
    command_address = random_below(2) == 1 ? word_of(CTRL) : 14'($random(seed));
    command_wdata = $random(seed) | (random_below(2) == 1 ? CLEAR_LOST : 32'h0);
  endfunction

  function automatic void check_response();
    string what;

    what = $sformatf("read %04h issued in cycle %0d", access_address, issue_cycle);
    if (access_write)
      what = $sformatf("write %04h issued in cycle %0d", access_address, issue_cycle);

    if (access_address == STATUS && !access_write) begin
      status_reads++;
      if (!expected_known)
        fail($sformatf("%s: STATUS[1] read before the bench knows it", what));
      else if (response_error !== 1'b0 || response_rdata !== expected_status)
        fail($sformatf("%s returned %08h with error %b, expected %08h with OKAY", what, response_rdata, response_error,
                       expected_status));
      if (expected_status[1])
        status_set_reads++;
      return;
    end

    if (access_write) begin
      if (!window_b(access_address) && response_error !== 1'b0)
        fail($sformatf("%s ended with error", what));
      return;
    end

    if (access_address[7:0] == 8'h0C)
      word_3_reads++;
    if (window_a(access_address)) begin
      if (response_error !== 1'b0 || response_rdata !== LANE_A_DATA)
        fail($sformatf("%s returned %08h with error %b, expected lane data %08h with OKAY", what, response_rdata,
                       response_error, LANE_A_DATA));
    end else if (window_b(access_address)) begin
      if (response_rdata[1] !== 1'b0 || response_error === 1'bx)
        fail($sformatf("%s returned %08h with error %b, bit 1 set or unknown", what, response_rdata, response_error));
      else if (!response_error && response_rdata !== LANE_B_DATA)
        fail($sformatf("%s returned %08h with OKAY, expected lane data %08h", what, response_rdata, LANE_B_DATA));
      else if (quiet_at_issue >= LANE_B_QUIET && !isolated_in_flight && response_error)
        fail($sformatf("%s ended with error %0d cycles after isolation", what, quiet_at_issue));
      else if (quiet_at_issue == 0 && !response_error)
        fail($sformatf("%s issued while isolated ended with OKAY", what));
    end else if (access_address == CTRL || access_address == UNMAPPED_WORD_3[0] ||
                 access_address == UNMAPPED_WORD_3[1]) begin
      if (response_error !== 1'b0 || response_rdata !== 32'h0)
        fail($sformatf("%s returned %08h with error %b, expected 0 with OKAY", what, response_rdata, response_error));
    end
  endfunction

  // the cycle that the last rising edge closed, then the outputs of the new one
  function automatic void reference_step();
    longint closed = cycle - 1;
    bit issue;

    // reset counts as isolation for lane b's guard, since the top's
    // registered isolation is 1 during reset
    if (isolated || reset)
      last_isolated = closed;
    issue = !reset && command_valid && !in_flight && slot_count == 4'(ISSUE_CYCLE);
    if (issue) begin
      in_flight = 1'b1;
      issue_cycle = closed;
      access_address = {command_address, 2'b00};
      access_write = command_write;
      expected_status = {30'b0, lost, isolated};
      expected_known = lost_known;
      quiet_at_issue = closed - last_isolated;
      isolated_in_flight = 1'b0;
    end else if (in_flight && isolated) begin
      isolated_in_flight = 1'b1;
    end

    // sticky bit
    if (isolated) begin
      lost = 1'b1;
      lost_known = 1'b1;
    end else if (issue && command_write && command_address == word_of(CTRL) && command_wdata[2]) begin
      lost = 1'b0;
      lost_known = 1'b1;
    end
    if (issue && command_write && command_address == word_of(CTRL) && command_wdata[2]) begin
      clears++;
      if (isolated)
        clears_refused++;
    end

    if (response_valid === 1'b1) begin
      if (!in_flight)
        fail("response without an access");
      else
        check_response();
      in_flight = 1'b0;
      responded = 1'b1;
      read_data = response_rdata;
    end else if (response_valid !== 1'b0 && !reset) begin
      fail("response_valid unknown");
    end
  endfunction

  function automatic void drive_isolation();
    isolated = isolation_held || (cycle >= isolation_start && cycle < isolation_end);
  endfunction

  task automatic tick();
    @(negedge clk);
    cycle++;
    reference_step();
    slot_count = 4'(cycle % SLOT_CYCLES);
    drive_isolation();
    if (!command_valid)
      idle_bus();
  endtask

  // the first issue cycle more than margin cycles ahead
  function automatic longint next_issue(int margin);
    longint at = cycle + margin + 1;
    while (at % SLOT_CYCLES != ISSUE_CYCLE)
      at++;
    return at;
  endfunction

  // one access issued in cycle at, requested lead cycles before it
  task automatic access_at(longint at, int lead, bit [15:0] address, bit write, bit [31:0] data);
    longint deadline;

    if (at % SLOT_CYCLES != ISSUE_CYCLE || at - lead < cycle)
      fail($sformatf("access to %04h planned for cycle %0d cannot issue then", address, at));
    while (cycle < at - lead)
      tick();
    command_valid = 1'b1;
    command_write = write;
    command_address = word_of(address);
    command_wdata = data;
    responded = 1'b0;
    deadline = at + RESPONSE_TIMEOUT;
    while (!responded && cycle < deadline)
      tick();
    if (!responded)
      fail($sformatf("no response to the access to %04h planned for cycle %0d", address, at));
    else if (issue_cycle != at)
      fail($sformatf("access to %04h issued in cycle %0d, planned for %0d", address, issue_cycle, at));
    command_valid = 1'b0;
    idle_bus();
    if (!(address == STATUS && !write))
      other_accesses++;
  endtask

  task automatic access(bit [15:0] address, bit write, bit [31:0] data);
    int lead = random_below(4);
    access_at(next_issue(lead), lead, address, write, data);
  endtask

  task automatic read_status();
    access(STATUS, 1'b0, $random(seed));
  endtask

  task automatic clear_lost(bit [31:0] other_bits);
    access(CTRL, 1'b1, other_bits | CLEAR_LOST);
  endtask

  task automatic pulse(longint start, int length);
    if (start <= cycle)
      fail($sformatf("isolation pulse planned for cycle %0d, which has begun", start));
    isolation_start = start;
    isolation_end = start + length;
  endtask

  task automatic wait_isolation_quiet(int cycles);
    while (cycle < isolation_end + cycles)
      tick();
  endtask

  function automatic void expect_reference(bit value, string where);
    if (!lost_known || lost != value)
      fail($sformatf("%s: the reference holds %b, expected %b", where, lost, value));
  endfunction

  // reset for length cycles with the isolation held at the given value, and
  // a STATUS read issued in the first cycle after it
  task automatic reset_then_read(int length, bit isolation);
    longint release_at = next_issue(length + 2);

    while (cycle < release_at - length)
      tick();
    reset = 1'b1;
    isolation_held = isolation;
    drive_isolation();
    while (cycle < release_at - 1)
      tick();
    isolation_held = 1'b0;
    tick();
    reset = 1'b0;
    resets++;
    access_at(release_at, 0, STATUS, 1'b0, $random(seed));
  endtask

  // set the bit with a short pulse that is over well before the next access
  task automatic set_lost();
    pulse(cycle + 2, 1 + random_below(4));
    wait_isolation_quiet(LANE_B_QUIET + 2);
    expect_reference(1'b1, "set by a pulse");
  endtask

  task automatic power_up();
    longint release_at;

    idle_bus();
    repeat (8)
      tick();
    release_at = next_issue(1);
    while (cycle < release_at - 1)
      tick();
    isolation_held = 1'b0;
    tick();
    reset = 1'b0;
    access_at(release_at, 0, STATUS, 1'b0, 32'h0);
    if (read_data[1] !== 1'b1)
      fail("STATUS[1] not set after a reset with the registered isolation at 1");
  endtask

  task automatic pulses_of_each_length();
    for (int length = 1; length <= 40; length++) begin
      clear_lost($random(seed) & ~32'h3);
      read_status();
      expect_reference(1'b0, "after a clear");
      pulse(cycle + 1 + random_below(2 * SLOT_CYCLES), length);
      read_status();
      wait_isolation_quiet(random_below(SLOT_CYCLES));
      read_status();
      if (read_data[1] !== 1'b1)
        fail($sformatf("STATUS[1] not set by an isolation pulse of %0d cycles", length));
    end
  endtask

  // a clear issued from 3 cycles before the registered isolation falls to
  // 3 cycles after it; only those issued at or after the fall clear the bit
  task automatic clears_around_fall();
    for (int lead = 0; lead <= 3; lead += 3) begin
      for (int offset = -3; offset <= 3; offset++) begin
        longint at = next_issue(lead + 45);
        int length = 4 + random_below(12);

        pulse(at - offset - length, length);
        access_at(at, lead, CTRL, 1'b1, CLEAR_LOST);
        expect_reference(offset < 0, $sformatf("clear issued %0d cycles from the fall", offset));
        read_status();
        if (read_data[1] !== (offset < 0))
          fail($sformatf("STATUS[1] read %b after a clear issued %0d cycles from the fall of isolation", read_data[1],
                         offset));
      end
    end
  endtask

  task automatic clears_with_other_bits();
    for (int i = 0; i < 16; i++) begin
      set_lost();
      clear_lost($random(seed));
      read_status();
      if (read_data[1] !== 1'b0)
        fail("STATUS[1] not cleared by a CTRL write with bit 2 and other bits set");
    end
    for (int i = 0; i < 16; i++) begin
      set_lost();
      access(CTRL, 1'b1, $random(seed) & ~CLEAR_LOST);
      read_status();
      if (read_data[1] !== 1'b1)
        fail("STATUS[1] cleared by a CTRL write without bit 2");
    end
  endtask

  task automatic writes_elsewhere();
    foreach (NOT_CTRL[i]) begin
      set_lost();
      access(NOT_CTRL[i], 1'b1, $random(seed) | CLEAR_LOST);
      read_status();
      if (read_data[1] !== 1'b1)
        fail($sformatf("STATUS[1] cleared by a write of bit 2 to %04h", NOT_CTRL[i]));
    end
    set_lost();
    access(CTRL, 1'b0, 32'hFFFF_FFFF);
    read_status();
    if (read_data[1] !== 1'b1)
      fail("STATUS[1] cleared by a read of CTRL with write data bit 2 set");
  endtask

  task automatic lane_words_with_bit_set();
    set_lost();
    access(LANE_A_WORD_3, 1'b0, 32'h0);
    access(LANE_B_WORD_3, 1'b0, 32'h0);
    access(UNMAPPED_WORD_3[0], 1'b0, 32'h0);
    access(UNMAPPED_WORD_3[1], 1'b0, 32'h0);
    access(CTRL, 1'b0, 32'h0);
    read_status();
  endtask

  // a reset with isolated at 0 neither sets nor clears the bit, which only the isolation term sets
  task automatic resets_without_isolation();
    set_lost();
    read_status();
    reset_then_read(6, 1'b0);
    if (read_data[1] !== 1'b1)
      fail("STATUS[1] cleared by a reset with the isolation at 0");
    clear_lost(32'h0);
    read_status();
    reset_then_read(6, 1'b0);
    if (read_data[1] !== 1'b0)
      fail("STATUS[1] set by a reset with the isolation at 0");
    reset_then_read(3, 1'b1);
    if (read_data[1] !== 1'b1)
      fail("STATUS[1] not set by a reset with the isolation at 1");
  endtask

  // random accesses over random isolation pulses and the odd reset
  task automatic random_mix();
    for (int i = 0; i < RANDOM_ACCESSES; i++) begin
      int pick = random_below(20);

      if (cycle >= isolation_end && random_below(3) == 0)
        pulse(cycle + 1 + random_below(2 * SLOT_CYCLES), 1 + random_below(40));
      if (pick < 8)
        read_status();
      else if (pick < 12)
        clear_lost(random_below(2) == 1 ? $random(seed) : 32'h0);
      else if (pick < 14)
        access(CTRL, 1'b1, $random(seed) & ~CLEAR_LOST);
      else if (pick < 16)
        access(NOT_CTRL[random_below(9)], 1'b1, $random(seed) | CLEAR_LOST);
      else if (pick < 18)
        access(random_below(2) == 1 ? LANE_A_WORD_3 : LANE_B_WORD_3, 1'b0, $random(seed));
      else if (pick < 19)
        access(UNMAPPED_WORD_3[random_below(2)], 1'b0, $random(seed));
      else
        reset_then_read(1 + random_below(6), random_below(2) == 1);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    power_up();
    clear_lost(32'h0);
    read_status();
    pulses_of_each_length();
    clears_around_fall();
    clears_with_other_bits();
    writes_elsewhere();
    lane_words_with_bit_set();
    resets_without_isolation();
    random_mix();
    wait_isolation_quiet(2);
    read_status();

    if (status_reads < MIN_STATUS_READS || status_set_reads == 0 || status_set_reads == status_reads ||
        clears_refused == 0)
      fail($sformatf("too few cases: %0d STATUS reads, %0d with the bit set, %0d clears refused", status_reads,
                     status_set_reads, clears_refused));
    $display("%s  link B power lost: %0d STATUS reads (%0d with the bit set), %0d clears (%0d while isolated), %0d other accesses (%0d reads of words ending in 0x0C), %0d resets, %0d cycles, %0d errors",
             errors == 0 ? "PASS" : "FAIL", status_reads, status_set_reads, clears, clears_refused, other_accesses,
             word_3_reads, resets, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * RUN_LIMIT);
    fail($sformatf("watchdog after %0d cycles", RUN_LIMIT));
    $display("FAIL  link B power lost: watchdog after %0d cycles", RUN_LIMIT);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
