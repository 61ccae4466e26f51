`timescale 1ns/1ps

module rmx_config_reset_tb;

  localparam int RESET_CYCLES = 40;
  localparam int APB_TIMEOUT = 200;
  localparam int TEST_TIMEOUT = 20000;
  localparam int RUN_LIMIT = 200000;

  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] BUILD = 16'h0004;
  localparam bit [15:0] CTRL = 16'h0008;
  localparam bit [15:0] STATUS = 16'h000C;
  localparam bit [15:0] COUNTERS [2] = '{16'h0010, 16'h0030};
  localparam int COUNTER_WORDS = 7;
  localparam bit [15:0] WINDOW [2] = '{16'h1000, 16'h2000};
  localparam bit [15:0] KEYS = 16'h000;
  localparam bit [15:0] RESULTS = 16'h100;
  localparam bit [15:0] PROGRAMS = 16'h200;
  localparam bit [15:0] MEMORY_FAILS = 16'h3FC;
  localparam int ENTRIES = 64;

  // the defined fields of each word, so that every value written reads back whole
  localparam bit [31:0] KEY_FIELDS = 32'h8001_FFFF;
  localparam bit [31:0] RESULT_FIELDS = 32'h001F_FFFF;
  localparam bit [31:0] PROGRAM_FIELDS = 32'h803F_FFFF;
  localparam bit [31:0] KEY_VALID = 32'h8000_0000;
  localparam bit [31:0] PROGRAM_CONFIGURED = 32'h8000_0000;

  // STATUS bits that the interface defines
  localparam bit [31:0] STATUS_FIELDS = 32'h0000_0771;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;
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

  // apb requester
  logic [31:0] read_data;
  bit read_error;
  int accesses;
  int apb_timeouts;
  int apb_errors;
  string first_error;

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
    accesses++;
    if (pready !== 1'b1)
      apb_timeouts++;
    read_data = prdata;
    read_error = pslverr !== 1'b0;
    if (read_error && apb_errors++ == 0)
      first_error = $sformatf("%s 0x%04h", write ? "write" : "read", address);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic write_word(input bit [15:0] address, input bit [31:0] data);
    apb(1'b1, address, data);
  endtask

  task automatic read_word(input bit [15:0] address, output logic [31:0] data);
    apb(1'b0, address, 32'h0);
    data = read_error ? 'x : read_data;
  endtask

  // configuration values from a seeded lfsr, distinct within each kind of
  // word, non-zero, and never equal to the word's reset value
  bit [31:0] lfsr = 32'h1;
  bit used [string][bit [31:0]];

  function automatic bit [31:0] next_value(string kind, bit [31:0] fields, bit [31:0] forced, logic [31:0] avoid);
    bit [31:0] value;
    do begin
      for (int step = 0; step < 32; step++)
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
      value = (lfsr & fields) | forced;
    end while (value == 0 || (value & ~forced) == 0 || (used.exists(kind) && used[kind].exists(value)) || value === avoid);
    used[kind][value] = 1'b1;
    return value;
  endfunction

  // what each register must read, kept by address
  logic [31:0] expected [bit [15:0]];
  logic [31:0] key_reset [2][ENTRIES];
  int programs;

  // one named comparison: every address against its expected word, with
  // the wrong words counted by kind and the first of each kind shown
  localparam string KINDS [5] = '{"keys", "results", "programs", "memory fails", "top registers"};

  function automatic int kind_of(bit [15:0] address);
    if (address[15:12] == 4'h0)
      return 4;
    return address[9:0] == MEMORY_FAILS ? 3 : int'(address[9:8]);
  endfunction

  int mismatches [string];
  int kind_mismatches [string][5];
  string shown [string][5];

  function automatic void compare(string name, bit [15:0] address, logic [31:0] data, logic [31:0] want, string wanted);
    int kind = kind_of(address);
    if (!mismatches.exists(name))
      mismatches[name] = 0;
    if (data !== want || $isunknown(data)) begin
      if (kind_mismatches[name][kind] == 0)
        shown[name][kind] = $sformatf("first 0x%04h read 0x%08h, expected %s", address, data, wanted == "" ? $sformatf("0x%08h", want) : wanted);
      kind_mismatches[name][kind]++;
      mismatches[name]++;
    end
  endfunction

  task automatic check_word(string name, bit [15:0] address, logic [31:0] want);
    logic [31:0] data;
    read_word(address, data);
    compare(name, address, data, want, "");
  endtask

  int checked [string];

  task automatic check_expected(string name, bit [15:0] addresses [$]);
    foreach (addresses[index]) begin
      check_word(name, addresses[index], expected[addresses[index]]);
      checked[name]++;
    end
  endtask

  // address lists
  function automatic bit [15:0] lane_word(int lane, bit [15:0] offset);
    return WINDOW[lane] + offset;
  endfunction

  function automatic void lane_words(int lane, ref bit [15:0] addresses [$]);
    for (int entry = 0; entry < ENTRIES; entry++)
      addresses.push_back(lane_word(lane, KEYS + 16'(4 * entry)));
    for (int entry = 0; entry < ENTRIES; entry++)
      addresses.push_back(lane_word(lane, RESULTS + 16'(4 * entry)));
    for (int number = 0; number < programs; number++)
      addresses.push_back(lane_word(lane, PROGRAMS + 16'(4 * number)));
    addresses.push_back(lane_word(lane, MEMORY_FAILS));
  endfunction

  function automatic void top_words(ref bit [15:0] addresses [$]);
    addresses.push_back(ID);
    addresses.push_back(BUILD);
    addresses.push_back(CTRL);
    for (int lane = 0; lane < 2; lane++)
      for (int word = 0; word < COUNTER_WORDS; word++)
        addresses.push_back(COUNTERS[lane] + 16'(4 * word));
  endfunction

  // a lane as reset leaves it: results and programs 0 until written, no
  // memory failure, and each key as it read after rst_n, because the
  // register map gives no reset value for a key
  function automatic void expect_reset(int lane);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      expected[lane_word(lane, KEYS + 16'(4 * entry))] = key_reset[lane][entry];
      expected[lane_word(lane, RESULTS + 16'(4 * entry))] = 32'h0;
    end
    for (int number = 0; number < programs; number++)
      expected[lane_word(lane, PROGRAMS + 16'(4 * number))] = 32'h0;
    expected[lane_word(lane, MEMORY_FAILS)] = 32'h0;
  endfunction

  // every read/write word of a lane's window gets a new value; counters
  // are cleared by the write
  task automatic configure_lane(int lane);
    bit [31:0] value;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      value = next_value("key", KEY_FIELDS, KEY_VALID, key_reset[lane][entry]);
      write_word(lane_word(lane, KEYS + 16'(4 * entry)), value);
      expected[lane_word(lane, KEYS + 16'(4 * entry))] = value;
      value = next_value("result", RESULT_FIELDS, 32'h0, 32'h0);
      write_word(lane_word(lane, RESULTS + 16'(4 * entry)), value);
      expected[lane_word(lane, RESULTS + 16'(4 * entry))] = value;
    end
    for (int number = 0; number < programs; number++) begin
      value = next_value("program", PROGRAM_FIELDS, PROGRAM_CONFIGURED, 32'h0);
      write_word(lane_word(lane, PROGRAMS + 16'(4 * number)), value);
      expected[lane_word(lane, PROGRAMS + 16'(4 * number))] = value;
    end
  endtask

  task automatic clear_counters();
    for (int lane = 0; lane < 2; lane++)
      for (int word = 0; word < COUNTER_WORDS; word++)
        write_word(COUNTERS[lane] + 16'(4 * word), next_value("counter", 32'hFFFF_FFFF, 32'h0, 32'h0));
  endtask

  // one lane's memory test, polled through STATUS until busy has been seen
  // and done is set
  bit test_started [2];
  bit test_busy_seen [2];
  bit test_done [2];
  longint test_cycles [2];
  logic [31:0] status_after [2];

  task automatic run_test(int lane);
    int busy_bit = lane == 0 ? 4 : 8;
    longint start = clk_cycles;
    logic [31:0] status;
    write_word(CTRL, 32'(1 << lane));
    test_started[lane] = !read_error;
    do begin
      read_word(STATUS, status);
      if (status[busy_bit] === 1'b1)
        test_busy_seen[lane] = 1'b1;
    end while (!(test_busy_seen[lane] && status[busy_bit +: 2] === 2'b10) && clk_cycles < start + TEST_TIMEOUT);
    test_done[lane] = status[busy_bit +: 2] === 2'b10;
    test_cycles[lane] = clk_cycles - start;
    read_word(STATUS, status_after[lane]);
  endtask

  bit [15:0] top_addresses [$];
  bit [15:0] window_addresses [2][$];
  logic [31:0] id_word;
  logic [31:0] build_word;
  bit finished;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    lfsr = 32'(seed) ^ 32'h5A5A_0001;

    // both resets fall from unknown, so that their synchronizers see an edge
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait (rxa_tready === 1'b1 && rxb_tready === 1'b1);
    repeat (20) @(negedge clk);

    // reset values
    read_word(ID, id_word);
    read_word(BUILD, build_word);
    programs = $isunknown(build_word[7:0]) ? 0 : int'(build_word[7:0]);
    if (programs > ENTRIES)
      programs = 0;
    top_words(top_addresses);
    expected[ID] = rmx_revision_pkg::expected_id();
    expected[BUILD] = build_word;
    expected[CTRL] = 32'h0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int word = 0; word < COUNTER_WORDS; word++)
        expected[COUNTERS[lane] + 16'(4 * word)] = 32'h0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        read_word(lane_word(lane, KEYS + 16'(4 * entry)), key_reset[lane][entry]);
        compare("key reset values", lane_word(lane, KEYS + 16'(4 * entry)), key_reset[lane][entry], key_reset[lane][entry], "a known word");
        checked["key reset values"]++;
      end
      lane_words(lane, window_addresses[lane]);
      expected[lane_word(lane, MEMORY_FAILS)] = 32'h0;
    end

    // configuration of both lanes
    configure_lane(0);
    configure_lane(1);
    clear_counters();
    check_expected("configure", top_addresses);
    check_expected("configure", window_addresses[0]);
    check_expected("configure", window_addresses[1]);

    // lane a's test, then lane a configured again
    run_test(0);
    expect_reset(0);
    check_expected("lane A test readback", window_addresses[0]);
    check_expected("lane A test readback", window_addresses[1]);
    check_expected("lane A test readback", top_addresses);
    configure_lane(0);

    // lane b's test
    run_test(1);
    expect_reset(1);
    check_expected("lane B test readback", window_addresses[1]);
    check_expected("lane B test readback", window_addresses[0]);
    check_expected("lane B test readback", top_addresses);
    finished = 1'b1;
    $finish;
  end

  initial begin
    #(1.0 * RUN_LIMIT);
    $display("config reset: watchdog after %0d cycles", RUN_LIMIT);
    $finish;
  end

  function automatic void result(string name, bit passed, string figure);
    $display("%s  %s: %s", passed ? "PASS" : "FAIL", name, figure);
  endfunction

  function automatic void compare_result(string name);
    automatic int words = checked.exists(name) ? checked[name] : 0;
    automatic int wrong = mismatches.exists(name) ? mismatches[name] : 0;
    automatic string listed = "";
    for (int kind = 0; kind < 5; kind++)
      if (wrong > 0 && kind_mismatches[name][kind] > 0)
        listed = {listed, listed == "" ? "" : "; ", $sformatf("%s %0d, %s", KINDS[kind], kind_mismatches[name][kind], shown[name][kind])};
    result(name, finished && words > 0 && wrong == 0,
           !finished || words == 0 ? $sformatf("not reached, %0d words read", words) :
           wrong == 0 ? $sformatf("%0d words as expected", words) :
           $sformatf("%0d of %0d words wrong: %s", wrong, words, listed));
  endfunction

  final begin
    automatic string key_words = "";
    result("register access", finished && apb_timeouts == 0 && apb_errors == 0 && programs > 0 && build_word[15:8] === 8'd8 &&
           rmx_revision_pkg::revision_problem() == "",
           $sformatf("%0d accesses, %0d timed out, %0d with PSLVERR%s; ID 0x%08h, BUILD 0x%08h, %0d programs per link%s",
                     accesses, apb_timeouts, apb_errors, apb_errors ? {", first ", first_error} : "", id_word, build_word, programs,
                     rmx_revision_pkg::revision_problem()));
    for (int lane = 0; lane < 2; lane++) begin
      automatic bit same = 1'b1;
      for (int entry = 1; entry < ENTRIES; entry++)
        same &= key_reset[lane][entry] === key_reset[lane][0];
      key_words = {key_words, $sformatf("%slane %s keys after reset %s0x%08h", lane ? ", " : "", lane ? "B" : "A",
                                        same ? "all " : "differ, entry 0 ", key_reset[lane][0])};
    end
    compare_result("key reset values");
    $display("note  %s", key_words);
    compare_result("configure");
    compare_result("lane A test readback");
    compare_result("lane B test readback");

    // a healthy part: each test done without a failure, MEMORY FAILS 0
    // (part of the readbacks), and done holding until the next start
    result("memory test status",
           finished && test_started[0] && test_started[1] && test_busy_seen[0] && test_busy_seen[1] && test_done[0] && test_done[1] &&
           (status_after[0] & STATUS_FIELDS) === 32'h020 && (status_after[1] & STATUS_FIELDS) === 32'h220,
           $sformatf("STATUS 0x%03h after lane A's test in %0d cycles, 0x%03h after lane B's in %0d, expected 0x020 and 0x220; busy seen %0d and %0d",
                     status_after[0][11:0], test_cycles[0], status_after[1][11:0], test_cycles[1], test_busy_seen[0], test_busy_seen[1]));
    $display("note  clk cycles simulated: %0d", clk_cycles);
  end

endmodule
