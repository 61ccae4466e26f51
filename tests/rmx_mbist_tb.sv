`timescale 1ns/1ps

// runs the memory test of each lane through CTRL and STATUS, one lane after
// the other; +expect_fail=a or b names the lane whose test must fail, and
// every other lane must pass
module rmx_mbist_tb;

  localparam int RESET_CYCLES = 40;
  localparam int APB_TIMEOUT = 200;
  localparam int TEST_TIMEOUT = 20000;

  // march c- over 256 words: ten operations a word
  localparam int MARCH_CYCLES = 2560;

  localparam bit [15:0] CTRL = 16'h0008;
  localparam bit [15:0] STATUS = 16'h000C;
  localparam bit [15:0] ID = 16'h0000;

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

  always #0.588 clk = ~clk;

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

  task automatic run_test(int lane);
    int busy_bit = lane == 0 ? 4 : 8;
    longint limit;
    watching[lane] = 1'b1;
    start_cycle[lane] = clk_cycles;
    apb(1'b1, CTRL, 32'(1 << lane));
    started[lane] = !read_error;
    limit = clk_cycles + TEST_TIMEOUT;
    do begin
      apb(1'b0, STATUS, 32'h0);
      if ($isunknown(read_data[busy_bit +: 3]))
        status_unknown[lane] = 1'b1;
      if (read_data[busy_bit] === 1'b1)
        busy_seen[lane] = 1'b1;
    end while (read_data[busy_bit + 1] !== 1'b1 && clk_cycles < limit);
    done_cycle[lane] = clk_cycles;
    ended[lane] = read_data[busy_bit +: 2] === 2'b10;
    failed[lane] = read_data[busy_bit + 2] === 1'b1;
    while (watching[lane] && clk_cycles < limit)
      @(posedge clk);
  endtask

  string expect_fail = "none";
  bit finished;
  logic [31:0] id_word;

  initial begin
    void'($value$plusargs("expect_fail=%s", expect_fail));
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
    run_test(1);
    apb(1'b0, STATUS, 32'h0);
    status_after[1] = read_data;
    finished = 1'b1;
    $finish;
  end

  initial begin
    #(1.176 * (RESET_CYCLES + 3 * TEST_TIMEOUT));
    $display("mbist: watchdog");
    $finish;
  end

  function automatic void result(string name, bit passed, string figure);
    $display("%s  %s: %s", passed ? "PASS" : "FAIL", name, figure);
  endfunction

  localparam string NAMES [2] = '{"A", "B"};
  localparam string LANES [2] = '{"a", "b"};

  final begin
    result("register access", finished && apb_timeouts == 0 && id_word === 32'h524D5801,
           $sformatf("ID 0x%08h, %0d accesses timed out", id_word, apb_timeouts));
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
    $display("note  clk cycles simulated: %0d", clk_cycles);
  end

endmodule
