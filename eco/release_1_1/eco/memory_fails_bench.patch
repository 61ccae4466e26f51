--- a/tb/oeta_rmx_tb.sv
+++ b/tb/oeta_rmx_tb.sv
@@ -652,6 +652,50 @@
     apb_check(lane_base(lane) + 16'h300 + 16'(4 * program_id));
   endtask
 
+  // memory test results
+  localparam bit [15:0] MEMORY_FAILS = 16'h03FC;
+
+  task automatic check_memory_fails(int lane, string when);
+    bit [31:0] data;
+    bit error;
+    bit [31:0] expect_data;
+    expect_data = {25'b0, model.memory_fails[lane]};
+    apb_access(1'b0, lane_base(lane) + MEMORY_FAILS, 32'h0, data, error);
+    if (error || data != expect_data)
+      bench_fail($sformatf("MEMORY FAILS of lane %0d %s read %08h with %s, expected %08h with OKAY", lane, when, data,
+                           error ? "PSLVERR" : "OKAY", expect_data));
+  endtask
+
+  task automatic check_memory_fails_both(string when);
+    for (int lane = 0; lane < 2; lane++)
+      check_memory_fails(lane, when);
+  endtask
+
+  // a read between two STATUS reads that show the lane's test busy
+  task automatic memory_fails_during_test(int lane);
+    bit [31:0] status_before;
+    bit [31:0] status_after;
+    bit [31:0] data;
+    bit error;
+    apb_read(16'h000C, status_before);
+    apb_access(1'b0, lane_base(lane) + MEMORY_FAILS, 32'h0, data, error);
+    apb_read(16'h000C, status_after);
+    if (!status_before[4 + 4 * lane] || !status_after[4 + 4 * lane])
+      bench_fail($sformatf("MEMORY FAILS of lane %0d not read inside its memory test: STATUS %08h before, %08h after", lane,
+                           status_before, status_after));
+    else if (!error || data != 0)
+      bench_fail($sformatf("MEMORY FAILS of lane %0d read %08h with %s during its memory test, expected 0 with PSLVERR", lane,
+                           data, error ? "PSLVERR" : "OKAY"));
+  endtask
+
+  task automatic memory_fails_isolated();
+    bit [31:0] data;
+    bit error;
+    apb_access(1'b0, lane_base(1) + MEMORY_FAILS, 32'h0, data, error);
+    if (!error)
+      bench_fail($sformatf("MEMORY FAILS of lane 1 read %08h with OKAY while isolated", data));
+  endtask
+
   task automatic configure_lane(int lane, int programs, int pids, int budget_base, int budget_step);
     for (int p = 0; p < programs; p++)
       write_program(lane, p, 1'b1, budget_base + budget_step * p);
@@ -1642,6 +1686,9 @@
         apb_check(lane_base(lane) + 16'h0004);
         apb_check(lane_base(lane) + 16'h0204);
       end
+    for (int lane = 0; lane < 2; lane++)
+      if (lanes[lane])
+        memory_fails_during_test(lane);
     wait_cycles(20);
     for (int lane = 0; lane < 2; lane++)
       if (lanes[lane]) begin
@@ -1658,8 +1705,9 @@
     if (polls >= 100)
       bench_fail("memory test never finished");
     for (int lane = 0; lane < 2; lane++)
-      if (lanes[lane] && (!status[5 + 4 * lane] || status[6 + 4 * lane]))
+      if (lanes[lane] && (!status[5 + 4 * lane] || status[6 + 4 * lane] != (model.planted_fails[lane] != 0)))
         bench_fail($sformatf("memory test of lane %0d: STATUS %08h", lane, status));
+    check_memory_fails_both($sformatf("after the memory test of lanes %0d", lanes));
     wait_sources();
     apb_check(lane_base(0) + 16'h0000);
     apb_check(lane_base(1) + 16'h0100);
@@ -1691,6 +1739,7 @@
                                  16'hFFFC, 16'h23FC};
     watchdog_cycles = 90000;
     power_up();
+    check_memory_fails_both("after reset");
     apb_check(16'h0000);
     apb_check(16'h0004);
     apb_check(16'h0008);
@@ -1771,10 +1820,13 @@
     apb_access(1'b0, 16'h2000, 32'h0, build_word, build_error);
     if (!build_error)
       bench_fail("lane b read while isolated ended with OKAY");
+    memory_fails_isolated();
+    check_memory_fails(0, "while link b is isolated");
     isolate_request = 1'b0;
     wait_cycles(40);
     apb_check(16'h000C);
     apb_check(16'h2000);
+    check_memory_fails(1, "after power returns");
     test_mode_keys();
 
     // memory test: lane a, lane b, then both
@@ -1792,6 +1844,48 @@
     end_of_run();
   endtask
 
+  // memory test results through resets and isolation. With a stuck bit
+  // planted in the SRAM models, +memory_fails_a and +memory_fails_b give the
+  // map that each lane's test must leave.
+  task automatic test_memory_fails();
+    int map;
+    watchdog_cycles = 40000;
+    for (int lane = 0; lane < 2; lane++)
+      if ($value$plusargs(lane == 0 ? "memory_fails_a=%d" : "memory_fails_b=%d", map))
+        model.planted_fails[lane] = 7'(map);
+    power_up();
+    check_memory_fails_both("after reset");
+
+    // each lane's results stay through the other lane's test
+    memory_test(1);
+    memory_test(2);
+    memory_test(1);
+
+    // an apb reset keeps them
+    presetn = 1'b0;
+    #17.0;
+    @(negedge pclk);
+    presetn = 1'b1;
+    check_memory_fails_both("after an apb reset");
+
+    // isolation clears link b's alone
+    isolate_request = 1'b1;
+    wait_cycles(40);
+    memory_fails_isolated();
+    check_memory_fails(0, "while link b is isolated");
+    isolate_request = 1'b0;
+    wait_cycles(40);
+    check_memory_fails_both("after power returns");
+
+    // a core reset clears both
+    memory_test(3);
+    core_reset(8);
+    wait_aligned();
+    wait_cycles(30);
+    check_memory_fails_both("after a core reset");
+    end_of_run();
+  endtask
+
   task automatic run_test();
     case (test)
       "workload": test_workload();
@@ -1805,6 +1899,7 @@
       "isolate": test_isolate();
       "isolate_apb": test_isolate_apb();
       "registers": test_registers();
+      "memory_fails": test_memory_fails();
       default: begin
         bench_fail($sformatf("unknown test %s", test));
         finish_run();
--- a/tb/rmx_model.sv
+++ b/tb/rmx_model.sv
@@ -7,6 +7,7 @@
   localparam int HISTORY = 4096;
   localparam int COUNTERS = 15;
   localparam int COUNTER_SLACK = 24;
+  localparam int MEMORY_FAILS_WORD = 255;
 
   // drop reasons, in counting order
   localparam int KEPT = 0;
@@ -277,6 +278,12 @@
     int bist_state [LINKS];
     longint bist_start [LINKS];
 
+    // memory test results: the map that a test leaves, which is 0 unless the
+    // bench plants a stuck bit in the SRAM models
+    bit [6:0] planted_fails [LINKS];
+    bit [6:0] memory_fails [LINKS];
+    bit [6:0] saved_fails;
+
     // counters
     rmx_counter counters [COUNTERS];
 
@@ -361,6 +368,7 @@
         clock_arrival[lane][p] = '0;
         queue[lane * PROGRAMS_PER_LINK + p].clear();
       end
+      memory_fails[lane] = '0;
       free_slots[lane] = PACKET_SLOTS;
       free_at[lane].clear();
       receiving[lane] = null;
@@ -392,6 +400,7 @@
         saved_count[p] = clock_count[1][p];
         saved_drift[p] = clock_drift[1][p];
       end
+      saved_fails = memory_fails[1];
     endfunction
 
     // lane b's events near a rising isolation may be lost on the way to the counters
@@ -1047,6 +1056,8 @@
         drift_bits = 11'(saved ? saved_drift[i] : clock_drift[lane][i]);
         return {14'b0, count_bits, 5'b0, drift_bits};
       end
+      if (word == MEMORY_FAILS_WORD)
+        return {25'b0, saved ? saved_fails : memory_fails[lane]};
       return 32'h0;
     endfunction
 
@@ -1079,12 +1090,14 @@
         case (bist_state[lane])
           0: if (bits != 0 && !(lane == 1 && isolation_between(first - 2, last + 2))) ok = 1'b0;
           1: begin
-            if (bits == 3'b010)
+            if (bits == {planted_fails[lane] != 0, 2'b10}) begin
               bist_state[lane] = 2;
-            else if (bits != 3'b001)
+              memory_fails[lane] = planted_fails[lane];
+            end
+            else if (bits != 3'b001 && !(bits == 3'b101 && planted_fails[lane] != 0))
               ok = 1'b0;
           end
-          default: if (bits != 3'b010) ok = 1'b0;
+          default: if (bits != {memory_fails[lane] != 0, 2'b10}) ok = 1'b0;
         endcase
       end
       if (!ok)
--- a/tests/rmx_mbist_tb.sv
+++ b/tests/rmx_mbist_tb.sv
@@ -2,7 +2,10 @@
 
 // runs the memory test of each lane through CTRL and STATUS, one lane after
 // the other; +expect_fail=a or b names the lane whose test must fail, and
-// every other lane must pass
+// every other lane must pass. MEMORY FAILS of both lanes is read after each
+// test, and must hold bit +fail_bit in the failing lane's word alone. With
+// +retest the failing lane is tested once more with its fault taken away,
+// and the start of that test must clear its word.
 module rmx_mbist_tb;
 
   localparam int RESET_CYCLES = 40;
@@ -15,6 +18,7 @@
   localparam bit [15:0] CTRL = 16'h0008;
   localparam bit [15:0] STATUS = 16'h000C;
   localparam bit [15:0] ID = 16'h0000;
+  localparam bit [15:0] MEMORY_FAILS [2] = '{16'h13FC, 16'h23FC};
 
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -135,9 +139,17 @@
   longint done_cycle [2];
   logic [31:0] status_after [2];
 
+  // the lane's MEMORY FAILS read once between two STATUS reads that show
+  // its test busy
+  bit during_read [2];
+  bit during_inside [2];
+  bit during_error [2];
+  logic [31:0] during_data [2];
+
   task automatic run_test(int lane);
     int busy_bit = lane == 0 ? 4 : 8;
     longint limit;
+    logic [31:0] status;
     watching[lane] = 1'b1;
     start_cycle[lane] = clk_cycles;
     apb(1'b1, CTRL, 32'(1 << lane));
@@ -145,24 +157,95 @@
     limit = clk_cycles + TEST_TIMEOUT;
     do begin
       apb(1'b0, STATUS, 32'h0);
-      if ($isunknown(read_data[busy_bit +: 3]))
+      status = read_data;
+      if ($isunknown(status[busy_bit +: 3]))
         status_unknown[lane] = 1'b1;
-      if (read_data[busy_bit] === 1'b1)
+      if (status[busy_bit] === 1'b1)
         busy_seen[lane] = 1'b1;
-    end while (read_data[busy_bit + 1] !== 1'b1 && clk_cycles < limit);
+      if (during_read[lane] && !during_inside[lane])
+        during_inside[lane] = status[busy_bit] === 1'b1;
+      if (status[busy_bit] === 1'b1 && !during_read[lane]) begin
+        apb(1'b0, MEMORY_FAILS[lane], 32'h0);
+        during_read[lane] = 1'b1;
+        during_error[lane] = read_error;
+        during_data[lane] = read_data;
+      end
+    end while (status[busy_bit + 1] !== 1'b1 && clk_cycles < limit);
     done_cycle[lane] = clk_cycles;
-    ended[lane] = read_data[busy_bit +: 2] === 2'b10;
-    failed[lane] = read_data[busy_bit + 2] === 1'b1;
+    ended[lane] = status[busy_bit +: 2] === 2'b10;
+    failed[lane] = status[busy_bit + 2] === 1'b1;
     while (watching[lane] && clk_cycles < limit)
       @(posedge clk);
   endtask
 
+  // both lanes' MEMORY FAILS after one lane's test
+  logic [31:0] fails_after [2][2];
+  bit fails_error [2][2];
+
+  task automatic read_fails(int tested);
+    for (int lane = 0; lane < 2; lane++) begin
+      apb(1'b0, MEMORY_FAILS[lane], 32'h0);
+      fails_after[tested][lane] = read_data;
+      fails_error[tested][lane] = read_error;
+    end
+  endtask
+
+  // the failing lane's second test, after its planted fault is switched off
+  bit fault_enable = 1'b1;
+  bit retest_started;
+  bit retest_busy_seen;
+  bit retest_error;
+  logic [31:0] retest_before;
+  logic [31:0] retest_status;
+  logic [31:0] retest_fails [2];
+
+`ifdef RMX_STUCK_BIT
+  // bind finds every SRAM model by its module name, which is the same in the
+  // rtl and in the netlists
+  bind fakeram7_64x21 rmx_mbist_fault_switch u_fault_switch (.enable(rmx_mbist_tb.fault_enable), .stuck_enable(stuck_enable));
+  bind fakeram7_128x64 rmx_mbist_fault_switch u_fault_switch (.enable(rmx_mbist_tb.fault_enable), .stuck_enable(stuck_enable));
+  bind fakeram_256x64 rmx_mbist_fault_switch u_fault_switch (.enable(rmx_mbist_tb.fault_enable), .stuck_enable(stuck_enable));
+  bind fakeram_256x128 rmx_mbist_fault_switch u_fault_switch (.enable(rmx_mbist_tb.fault_enable), .stuck_enable(stuck_enable));
+`endif
+
+  // busy must be seen before done, because done still holds from the first
+  // test until the start reaches the lane
+  task automatic run_retest(int lane);
+    int busy_bit = lane == 0 ? 4 : 8;
+    longint limit;
+    fault_enable = 1'b0;
+    apb(1'b0, MEMORY_FAILS[lane], 32'h0);
+    retest_before = read_data;
+    retest_error = read_error;
+    apb(1'b1, CTRL, 32'(1 << lane));
+    retest_started = !read_error;
+    limit = clk_cycles + TEST_TIMEOUT;
+    do begin
+      apb(1'b0, STATUS, 32'h0);
+      retest_status = read_data;
+      if (retest_status[busy_bit] === 1'b1)
+        retest_busy_seen = 1'b1;
+    end while (!(retest_busy_seen && retest_status[busy_bit +: 2] === 2'b10) && clk_cycles < limit);
+    for (int other = 0; other < 2; other++) begin
+      apb(1'b0, MEMORY_FAILS[other], 32'h0);
+      retest_fails[other] = read_data;
+      retest_error |= read_error;
+    end
+  endtask
+
   string expect_fail = "none";
+  int fail_bit = -1;
+  bit retest;
+  int retest_lane = -1;
   bit finished;
   logic [31:0] id_word;
 
   initial begin
     void'($value$plusargs("expect_fail=%s", expect_fail));
+    void'($value$plusargs("fail_bit=%d", fail_bit));
+    retest = $test$plusargs("retest");
+    if (expect_fail == "a" || expect_fail == "b")
+      retest_lane = expect_fail == "a" ? 0 : 1;
     repeat (4) @(negedge pclk);
     presetn = 1'b1;
     repeat (RESET_CYCLES) @(negedge clk);
@@ -176,9 +259,13 @@
     run_test(0);
     apb(1'b0, STATUS, 32'h0);
     status_after[0] = read_data;
+    read_fails(0);
     run_test(1);
     apb(1'b0, STATUS, 32'h0);
     status_after[1] = read_data;
+    read_fails(1);
+    if (retest && retest_lane >= 0)
+      run_retest(retest_lane);
     finished = 1'b1;
     $finish;
   end
@@ -216,7 +303,55 @@
            status_after[1][5] === 1'b1 && status_after[1][9] === 1'b1,
            $sformatf("STATUS 0x%03h after lane A's test, 0x%03h after lane B's: A failed %b, B failed %b",
                      status_after[0][11:0], status_after[1][11:0], status_after[1][6], status_after[1][10]));
+
+    // a lane's word holds the fault's bit once its own test has run, and
+    // STATUS's failed bit is the OR of the word
+    for (int tested = 0; tested < 2; tested++) begin
+      automatic logic [31:0] expected [2];
+      automatic bit map_known = expect_fail == "none" || (fail_bit >= 0 && fail_bit < 7);
+      automatic bit words_ok = 1'b1;
+      for (int lane = 0; lane < 2; lane++) begin
+        expected[lane] = lane <= tested && expect_fail == LANES[lane] ? 32'(1) << fail_bit : 32'h0;
+        if (fails_error[tested][lane] || fails_after[tested][lane] !== expected[lane] ||
+            status_after[tested][6 + 4 * lane] !== (fails_after[tested][lane] != 0))
+          words_ok = 1'b0;
+      end
+      result($sformatf("memory fails during lane %s test", NAMES[tested]),
+             finished && during_read[tested] && during_inside[tested] && during_error[tested] && during_data[tested] === 32'h0,
+             $sformatf("%s, data 0x%08h, %s STATUS reads that show the test busy", !during_read[tested] ? "not read" :
+                       during_error[tested] ? "PSLVERR" : "OKAY", during_data[tested], during_inside[tested] ? "between" : "not between"));
+      result($sformatf("memory fails after lane %s test", NAMES[tested]), finished && map_known && words_ok,
+             $sformatf("A 0x%08h%s, B 0x%08h%s, expected A 0x%08h, B 0x%08h%s; STATUS 0x%03h", fails_after[tested][0],
+                       fails_error[tested][0] ? " with PSLVERR" : "", fails_after[tested][1], fails_error[tested][1] ? " with PSLVERR" : "",
+                       expected[0], expected[1], map_known ? "" : " (no +fail_bit for the failing lane)", status_after[tested][11:0]));
+    end
+
+    // the word holds the first test's bit until the next start, which must
+    // clear it with STATUS's failed bit
+    if (retest) begin
+      automatic bit lane_known = retest_lane >= 0 && fail_bit >= 0 && fail_bit < 7;
+      automatic int busy_bit = retest_lane == 1 ? 8 : 4;
+      result("memory fails cleared at the next start",
+             finished && lane_known && retest_started && retest_busy_seen && !retest_error &&
+             retest_before === 32'(1) << fail_bit && retest_status[busy_bit +: 2] === 2'b10 &&
+             retest_status[6] === 1'b0 && retest_status[10] === 1'b0 && retest_fails[0] === 32'h0 && retest_fails[1] === 32'h0,
+             !lane_known ? "no failing lane and bit to test again" :
+             $sformatf("lane %s 0x%08h before its second test, expected 0x%08h; after it A 0x%08h, B 0x%08h%s; STATUS 0x%03h, busy seen %0d",
+                       NAMES[retest_lane], retest_before, 32'(1) << fail_bit, retest_fails[0], retest_fails[1],
+                       retest_error ? ", a read with PSLVERR" : "", retest_status[11:0], retest_busy_seen));
+    end
     $display("note  clk cycles simulated: %0d", clk_cycles);
   end
 
 endmodule
+
+// switches a planted fault off in the SRAM model that it is bound into
+module rmx_mbist_fault_switch (
+  input  bit enable,
+  ref    bit stuck_enable
+);
+
+  always @(enable)
+    stuck_enable = enable;
+
+endmodule
