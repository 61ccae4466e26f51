`timescale 1ns/1ps

// each SRAM's accesses as its own pins see them, against March C-
package rmx_march_pkg;

  int    passes[string];
  int    operations[string];
  string problem[string];

endpackage

// runs the memory test of each lane through CTRL and STATUS, one lane after
// the other; +expect_fail=a or b names the lane whose test must fail, and
// every other lane must pass. MEMORY FAILS of both lanes is read after each
// test, and must hold bit +fail_bit in the failing lane's word alone. With
// +retest the failing lane is tested once more with its fault taken away,
// and the start of that test must clear its word. ID must end in the byte
// of +revision. Every SRAM's pins must show each of its lane's tests as one
// whole March C- in order.
module rmx_mbist_tb;

  localparam int RESET_CYCLES = 40;
  localparam int APB_TIMEOUT = 200;
  localparam int TEST_TIMEOUT = 20000;

  // march c- over 256 words: ten operations a word
  localparam int MARCH_CYCLES = 2560;

  localparam bit [15:0] CTRL = 16'h0008;
  localparam bit [15:0] STATUS = 16'h000C;
  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] MEMORY_FAILS [2] = '{16'h13FC, 16'h23FC};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [127:0] rxa_tdata = '0;
  logic [15:0] rxa_tkeep = '0;
  logic [3:0] rxa_tid = '0;
  logic rxa_tlast = 1'b0;
  logic rxa_tvalid = 1'b0;
  logic rxa_tready;
  logic [127:0] rxb_tdata = '0;
  logic [15:0] rxb_tkeep = '0;
  logic [3:0] rxb_tid = '0;
  logic rxb_tlast = 1'b0;
  logic rxb_tvalid = 1'b0;
  logic rxb_tready;
  logic [41:0] time_count = '0;
  logic [127:0] tx_tdata;
  logic [15:0] tx_tkeep;
  logic tx_tlast;
  logic tx_tvalid;
  logic tx_tuser;
  logic b_isolate = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  oeta_rmx dut (.*);

  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5.0 pclk = ~pclk;
  end

  longint ticks = 64'd1200000000;

  always @(posedge clk) begin
    if ($urandom_range(0, 30) == 0)
      ticks++;
    time_count <= {33'(ticks / 300), 9'(ticks % 300)};
  end

  longint clk_cycles;

  always @(posedge clk)
    clk_cycles++;

  // apb master
  logic [31:0] read_data;
  bit read_error;
  int apb_timeouts;

  task automatic apb(input bit write, input bit [15:0] address, input bit [31:0] data);
    int waits = 0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < APB_TIMEOUT) begin
      waits++;
      @(posedge pclk);
    end
    if (pready !== 1'b1)
      apb_timeouts++;
    read_data = prdata;
    read_error = pslverr === 1'b1;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // the lane's ready input is 0 while its test runs, so the test's length is
  // counted at the port; the other lane's ready must stay 1 meanwhile
  bit watching [2];
  bit fell [2];
  int test_cycles [2];
  int other_lane_low [2];

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (watching[lane]) begin
        if ((lane == 0 ? rxa_tready : rxb_tready) !== 1'b1) begin
          fell[lane] = 1'b1;
          test_cycles[lane]++;
          if ((lane == 0 ? rxb_tready : rxa_tready) !== 1'b1)
            other_lane_low[lane]++;
        end
        else if (fell[lane]) begin
          watching[lane] = 1'b0;
        end
      end
    end
  end

  // one lane's test
  bit started [2];
  bit busy_seen [2];
  bit ended [2];
  bit failed [2];
  bit status_unknown [2];
  longint start_cycle [2];
  longint done_cycle [2];
  logic [31:0] status_after [2];

  // the lane's MEMORY FAILS read once between two STATUS reads that show
  // its test busy
  bit during_read [2];
  bit during_inside [2];
  bit during_error [2];
  logic [31:0] during_data [2];

  task automatic run_test(int lane);
    int busy_bit = lane == 0 ? 4 : 8;
    longint limit;
    logic [31:0] status;
    watching[lane] = 1'b1;
    start_cycle[lane] = clk_cycles;
    apb(1'b1, CTRL, 32'(1 << lane));
    started[lane] = !read_error;
    limit = clk_cycles + TEST_TIMEOUT;
    do begin
      apb(1'b0, STATUS, 32'h0);
      status = read_data;
      if ($isunknown(status[busy_bit +: 3]))
        status_unknown[lane] = 1'b1;
      if (status[busy_bit] === 1'b1)
        busy_seen[lane] = 1'b1;
      if (during_read[lane] && !during_inside[lane])
        during_inside[lane] = status[busy_bit] === 1'b1;
      if (status[busy_bit] === 1'b1 && !during_read[lane]) begin
        apb(1'b0, MEMORY_FAILS[lane], 32'h0);
        during_read[lane] = 1'b1;
        during_error[lane] = read_error;
        during_data[lane] = read_data;
      end
    end while (status[busy_bit + 1] !== 1'b1 && clk_cycles < limit);
    done_cycle[lane] = clk_cycles;
    ended[lane] = status[busy_bit +: 2] === 2'b10;
    failed[lane] = status[busy_bit + 2] === 1'b1;
    while (watching[lane] && clk_cycles < limit)
      @(posedge clk);
  endtask

  // both lanes' MEMORY FAILS after one lane's test
  logic [31:0] fails_after [2][2];
  bit fails_error [2][2];

  task automatic read_fails(int tested);
    for (int lane = 0; lane < 2; lane++) begin
      apb(1'b0, MEMORY_FAILS[lane], 32'h0);
      fails_after[tested][lane] = read_data;
      fails_error[tested][lane] = read_error;
    end
  endtask

  // the failing lane's second test, after its planted fault is switched off
  bit fault_enable = 1'b1;
  bit retest_started;
  bit retest_busy_seen;
  bit retest_error;
  logic [31:0] retest_before;
  logic [31:0] retest_status;
  logic [31:0] retest_fails [2];

  // the memory test's order on each macro's pins, in the rtl and in the
  // netlists alike
  bind fakeram7_64x21 rmx_march_probe #(.DEPTH(64)) u_march (.clk(clk), .enable(ce_in), .write(we_in), .address(8'(addr_in)),
                                                           .ones(&wd_in), .zeros(~|wd_in));
  bind fakeram7_128x64 rmx_march_probe #(.DEPTH(128)) u_march (.clk(clk), .enable(ce_in), .write(we_in), .address(8'(addr_in)),
                                                             .ones(&wd_in), .zeros(~|wd_in));
  bind fakeram_256x64 rmx_march_probe #(.DEPTH(256)) u_march (.clk(clk), .enable(ce_in), .write(we_in), .address(8'(addr_in)),
                                                            .ones(&wd_in), .zeros(~|wd_in));
  bind fakeram_256x128 rmx_march_probe #(.DEPTH(256)) u_march (.clk(clk), .enable(ce_in), .write(we_in), .address(8'(addr_in)),
                                                             .ones(&wd_in), .zeros(~|wd_in));

`ifdef RMX_STUCK_BIT
  // bind finds every SRAM model by its module name, which is the same in the
  // rtl and in the netlists
  bind fakeram7_64x21 rmx_mbist_fault_switch u_fault_switch (.enable(rmx_mbist_tb.fault_enable), .stuck_enable(stuck_enable));
  bind fakeram7_128x64 rmx_mbist_fault_switch u_fault_switch (.enable(rmx_mbist_tb.fault_enable), .stuck_enable(stuck_enable));
  bind fakeram_256x64 rmx_mbist_fault_switch u_fault_switch (.enable(rmx_mbist_tb.fault_enable), .stuck_enable(stuck_enable));
  bind fakeram_256x128 rmx_mbist_fault_switch u_fault_switch (.enable(rmx_mbist_tb.fault_enable), .stuck_enable(stuck_enable));
`endif

  // busy must be seen before done, because done still holds from the first
  // test until the start reaches the lane
  task automatic run_retest(int lane);
    int busy_bit = lane == 0 ? 4 : 8;
    longint limit;
    fault_enable = 1'b0;
    apb(1'b0, MEMORY_FAILS[lane], 32'h0);
    retest_before = read_data;
    retest_error = read_error;
    apb(1'b1, CTRL, 32'(1 << lane));
    retest_started = !read_error;
    limit = clk_cycles + TEST_TIMEOUT;
    do begin
      apb(1'b0, STATUS, 32'h0);
      retest_status = read_data;
      if (retest_status[busy_bit] === 1'b1)
        retest_busy_seen = 1'b1;
    end while (!(retest_busy_seen && retest_status[busy_bit +: 2] === 2'b10) && clk_cycles < limit);
    for (int other = 0; other < 2; other++) begin
      apb(1'b0, MEMORY_FAILS[other], 32'h0);
      retest_fails[other] = read_data;
      retest_error |= read_error;
    end
  endtask

  string expect_fail = "none";
  int fail_bit = -1;
  bit retest;
  int retest_lane = -1;
  bit finished;
  logic [31:0] id_word;

  initial begin
    void'($value$plusargs("expect_fail=%s", expect_fail));
    void'($value$plusargs("fail_bit=%d", fail_bit));
    retest = $test$plusargs("retest");
    if (expect_fail == "a" || expect_fail == "b")
      retest_lane = expect_fail == "a" ? 0 : 1;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    apb(1'b0, ID, 32'h0);
    id_word = read_data;
    wait (rxa_tready === 1'b1 && rxb_tready === 1'b1);
    repeat (20) @(negedge clk);

    run_test(0);
    apb(1'b0, STATUS, 32'h0);
    status_after[0] = read_data;
    read_fails(0);
    run_test(1);
    apb(1'b0, STATUS, 32'h0);
    status_after[1] = read_data;
    read_fails(1);
    if (retest && retest_lane >= 0)
      run_retest(retest_lane);
    finished = 1'b1;
    $finish;
  end

  initial begin
    #(1.0 * (RESET_CYCLES + 3 * TEST_TIMEOUT));
    $display("mbist: watchdog");
    $finish;
  end

  // lane of an SRAM from its instance path, -1 outside both
  function automatic int lane_of(string macro);
    for (int i = 0; i + 8 <= macro.len(); i++) begin
      if (macro.substr(i, i + 7) == "u_lane_a")
        return 0;
      if (macro.substr(i, i + 7) == "u_lane_b")
        return 1;
    end
    return -1;
  endfunction

  function automatic void result(string name, bit passed, string figure);
    $display("%s  %s: %s", passed ? "PASS" : "FAIL", name, figure);
  endfunction

  localparam string NAMES [2] = '{"A", "B"};
  localparam string LANES [2] = '{"a", "b"};

  final begin
    result("register access", finished && apb_timeouts == 0 && rmx_revision_pkg::id_problem(id_word) == "",
           $sformatf("ID 0x%08h, %0d accesses timed out%s", id_word, apb_timeouts, rmx_revision_pkg::id_problem(id_word)));
    for (int lane = 0; lane < 2; lane++) begin
      automatic bit fail_expected = expect_fail == LANES[lane];
      result($sformatf("lane %s memory test", NAMES[lane]),
             finished && expect_fail inside {"none", "a", "b"} && started[lane] && busy_seen[lane] && ended[lane] && !status_unknown[lane] &&
             failed[lane] == fail_expected && test_cycles[lane] >= MARCH_CYCLES && other_lane_low[lane] == 0,
             $sformatf("%s, expected %s; busy seen %0d, done after %0d cycles from the CTRL write, rx%s_tready low %0d cycles, other lane's ready low %0d",
                       !ended[lane] ? "not done" : failed[lane] ? "failed" : "passed",
                       fail_expected ? "to fail" : "to pass", busy_seen[lane], done_cycle[lane] - start_cycle[lane],
                       LANES[lane], test_cycles[lane], other_lane_low[lane]));
    end

    // the fail flags hold, so both lanes' flags are read once more at the end
    result("status at the end", finished &&
           status_after[1][6] === (expect_fail == "a") && status_after[1][10] === (expect_fail == "b") &&
           status_after[1][5] === 1'b1 && status_after[1][9] === 1'b1,
           $sformatf("STATUS 0x%03h after lane A's test, 0x%03h after lane B's: A failed %b, B failed %b",
                     status_after[0][11:0], status_after[1][11:0], status_after[1][6], status_after[1][10]));

    // a lane's word holds the fault's bit once its own test has run, and
    // STATUS's failed bit is the OR of the word
    for (int tested = 0; tested < 2; tested++) begin
      automatic logic [31:0] expected [2];
      automatic bit map_known = expect_fail == "none" || (fail_bit >= 0 && fail_bit < 7);
      automatic bit words_ok = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        expected[lane] = lane <= tested && expect_fail == LANES[lane] ? 32'(1) << fail_bit : 32'h0;
        if (fails_error[tested][lane] || fails_after[tested][lane] !== expected[lane] ||
            status_after[tested][6 + 4 * lane] !== (fails_after[tested][lane] != 0))
          words_ok = 1'b0;
      end
      result($sformatf("memory fails during lane %s test", NAMES[tested]),
             finished && during_read[tested] && during_inside[tested] && during_error[tested] && during_data[tested] === 32'h0,
             $sformatf("%s, data 0x%08h, %s STATUS reads that show the test busy", !during_read[tested] ? "not read" :
                       during_error[tested] ? "PSLVERR" : "OKAY", during_data[tested], during_inside[tested] ? "between" : "not between"));
      result($sformatf("memory fails after lane %s test", NAMES[tested]), finished && map_known && words_ok,
             $sformatf("A 0x%08h%s, B 0x%08h%s, expected A 0x%08h, B 0x%08h%s; STATUS 0x%03h", fails_after[tested][0],
                       fails_error[tested][0] ? " with PSLVERR" : "", fails_after[tested][1], fails_error[tested][1] ? " with PSLVERR" : "",
                       expected[0], expected[1], map_known ? "" : " (no +fail_bit for the failing lane)", status_after[tested][11:0]));
    end

    // the word holds the first test's bit until the next start, which must
    // clear it with STATUS's failed bit
    if (retest) begin
      automatic bit lane_known = retest_lane >= 0 && fail_bit >= 0 && fail_bit < 7;
      automatic int busy_bit = retest_lane == 1 ? 8 : 4;
      result("memory fails cleared at the next start",
             finished && lane_known && retest_started && retest_busy_seen && !retest_error &&
             retest_before === 32'(1) << fail_bit && retest_status[busy_bit +: 2] === 2'b10 &&
             retest_status[6] === 1'b0 && retest_status[10] === 1'b0 && retest_fails[0] === 32'h0 && retest_fails[1] === 32'h0,
             !lane_known ? "no failing lane and bit to test again" :
             $sformatf("lane %s 0x%08h before its second test, expected 0x%08h; after it A 0x%08h, B 0x%08h%s; STATUS 0x%03h, busy seen %0d",
                       NAMES[retest_lane], retest_before, 32'(1) << fail_bit, retest_fails[0], retest_fails[1],
                       retest_error ? ", a read with PSLVERR" : "", retest_status[11:0], retest_busy_seen));
    end

    // every SRAM of a lane must have seen each of the lane's tests as one
    // whole March C- in order, and nothing else
    for (int lane = 0; lane < 2; lane++) begin
      automatic int tests = 1 + (retest && retest_lane == lane);
      automatic int macros = 0;
      automatic int whole = 0;
      automatic string first_problem = "";
      foreach (rmx_march_pkg::passes[macro]) begin
        if (lane_of(macro) == lane) begin
          macros++;
          if (rmx_march_pkg::problem[macro] == "" && rmx_march_pkg::passes[macro] == tests && rmx_march_pkg::operations[macro] == 0)
            whole++;
          else if (first_problem == "")
            first_problem = rmx_march_pkg::problem[macro] != "" ? rmx_march_pkg::problem[macro] :
                            $sformatf("%s: %0d whole passes and %0d operations more", macro,
                                      rmx_march_pkg::passes[macro], rmx_march_pkg::operations[macro]);
        end
      end
      result($sformatf("march order in lane %s", NAMES[lane]), finished && macros == 7 && whole == 7,
             $sformatf("%0d of %0d SRAMs saw each of the lane's tests (%0d) as one whole March C- in order, expected 7 of 7%s%s", whole, macros, tests,
                       first_problem == "" ? "" : "; ", first_problem));
    end
    $display("note  clk cycles simulated: %0d", clk_cycles);
  end

endmodule

// switches a planted fault off in the SRAM model that it is bound into
module rmx_mbist_fault_switch (
  input  bit enable,
  ref    bit stuck_enable
);

  always @(enable)
    stuck_enable = enable;

endmodule

// March C- on one macro, checked on its pins at each clock edge with the chip
// enable high: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
// The first and last elements may run either way, since the algorithm leaves
// their order free. The ascending and descending elements must visit the
// addresses in that order on the pins, word 0 to the last word
module rmx_march_probe #(
  parameter int DEPTH = 64
) (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] address,
  input logic       ones,
  input logic       zeros
);

  string macro;
  int    operation;
  bit    down_first;
  bit    down_last;

  initial begin
    string scope;
    scope = $sformatf("%m");
    for (int i = 0; i < scope.len(); i++) begin
      if (scope[i] != "\\" && scope[i] != " ")
        macro = {macro, scope.substr(i, i)};
    end
    rmx_march_pkg::passes[macro] = 0;
    rmx_march_pkg::operations[macro] = 0;
    rmx_march_pkg::problem[macro] = "";
  end

  always @(posedge clk) begin
    if (enable === 1'b1 && rmx_march_pkg::problem[macro] == "") begin
      int element;
      int step;
      bit expected_write;
      bit expected_value;
      bit descending;
      int expected_address;

      // element and position of this operation
      if (operation < DEPTH) begin
        element = 0;
        step = operation;
      end
      else if (operation < 9 * DEPTH) begin
        element = 1 + (operation - DEPTH) / (2 * DEPTH);
        step = ((operation - DEPTH) % (2 * DEPTH)) / 2;
      end
      else begin
        element = 5;
        step = operation - 9 * DEPTH;
      end

      if (element == 0 || element == 5) begin
        expected_write = element == 0;
        expected_value = 1'b0;
      end
      else begin
        expected_write = (operation - DEPTH) % 2 == 1;
        expected_value = expected_write ? element == 1 || element == 3 : element == 2 || element == 4;
      end

      if (step == 0 && element == 0)
        down_first = 32'(address) == DEPTH - 1;
      if (step == 0 && element == 5)
        down_last = 32'(address) == DEPTH - 1;
      descending = element == 3 || element == 4 || (element == 0 && down_first) || (element == 5 && down_last);
      expected_address = descending ? DEPTH - 1 - step : step;

      if (write !== expected_write || address !== 8'(expected_address) ||
          (expected_write && !(expected_value ? ones === 1'b1 : zeros === 1'b1))) begin
        rmx_march_pkg::problem[macro] = $sformatf("%s: operation %0d (element %0d) %s word %0d, expected %s%0d word %0d", macro,
                                                  operation, element, write === 1'b1 ? "wrote" : write === 1'b0 ? "read" : "unknown access to",
                                                  address, expected_write ? "a write of " : "a read of ", expected_value, expected_address);
      end
      else if (operation == 10 * DEPTH - 1) begin
        operation = 0;
        rmx_march_pkg::passes[macro]++;
      end
      else begin
        operation++;
      end
      rmx_march_pkg::operations[macro] = operation;
    end
  end

endmodule
