--- a/tb/oeta_rmx_tb.sv
+++ b/tb/oeta_rmx_tb.sv
@@ -59,6 +59,7 @@
         build[i] = 8'($urandom);
       build[0] = 8'h47;
       build[1] = {3'($urandom), pid[12:8]};
+      build[1][7] = 1'b0;
       build[2] = pid[7:0];
       build[3] = {2'b00, 2'b01, counter};
       if ($urandom_range(0, 7) == 0) begin
@@ -965,6 +966,148 @@
       bench_fail("every-entry pass with disabled keys did not drop every packet as unknown pid");
   endtask
 
+  // transport error indicator
+  task automatic indicator_packet(int link, bit [12:0] pid, bit [3:0] tid, bit [3:0] counter);
+    stim.build_packet(pid, counter);
+    stim.build[1][7] = 1'b1;
+    stim.push_built(link, tid, 0);
+  endtask
+
+  task automatic indicator_counts(string when, int framing_a, int framing_b, int accepted_a, int accepted_b,
+                                  longint framing [2], longint accepted [2]);
+    int expect_framing [2] = '{framing_a, framing_b};
+    int expect_accepted [2] = '{accepted_a, accepted_b};
+    for (int lane = 0; lane < 2; lane++)
+      if (model.counter_total(7 * lane + COUNT_FRAMING) - framing[lane] != expect_framing[lane] ||
+          model.counter_total(7 * lane + COUNT_ACCEPTED) - accepted[lane] != expect_accepted[lane])
+        bench_fail($sformatf("%s: lane %0d counted %0d framing errors and %0d accepted, expected %0d and %0d", when, lane,
+                             model.counter_total(7 * lane + COUNT_FRAMING) - framing[lane],
+                             model.counter_total(7 * lane + COUNT_ACCEPTED) - accepted[lane], expect_framing[lane],
+                             expect_accepted[lane]));
+  endtask
+
+  // programs 0 to 3 and an entry of an unconfigured program, so that every
+  // drop counter but the late one holds events at the end of the run
+  task automatic indicator_config(int lane);
+    configure_lane(lane, 4, 1, 2000, 100);
+    write_result(lane, 14, 1'b1, 1'b0, 40, 13'h0123);
+    write_key(lane, 14, 1'b1, 4'h4, 13'h0666);
+  endtask
+
+  task automatic error_indicator();
+    longint framing [2];
+    longint accepted [2];
+    wait_quiet();
+    clear_counters();
+    for (int lane = 0; lane < 2; lane++) begin
+      framing[lane] = model.counter_total(7 * lane + COUNT_FRAMING);
+      accepted[lane] = model.counter_total(7 * lane + COUNT_ACCEPTED);
+    end
+
+    // back to back with good packets, and with other drop reasons
+    for (int link = 0; link < 2; link++) begin
+      for (int p = 0; p < 4; p++) begin
+        stim.build_packet(stim.lane_pid(link, p, 0), 4'(p));
+        stim.push_built(link, 4'(p), 0);
+        indicator_packet(link, stim.lane_pid(link, p, 0), 4'(p), 4'(p + 1));
+      end
+      stim.build_packet(stim.lane_pid(link, 2, 0), 4'h8);
+      stim.push_built(link, 4'h2, 0);
+      indicator_packet(link, 13'h0999, 4'h2, 4'h9);
+      indicator_packet(link, 13'h0666, 4'h4, 4'hA);
+      indicator_packet(link, 13'h0555, 4'h3, 4'hB);
+      for (int fault = 0; fault < 3; fault++) begin
+        stim.build_packet(stim.lane_pid(link, 1, 0), 4'(12 + fault));
+        stim.build[1][7] = 1'b1;
+        stim.push_faulty(link, 4'h1, fault);
+      end
+      stim.build_packet(stim.lane_pid(link, 3, 0), 4'hF);
+      stim.push_built(link, 4'h3, 0);
+    end
+    wait_quiet();
+    indicator_counts("indicator packets", 10, 10, 6, 6, framing, accepted);
+    check_counters();
+
+    // pcr packets of a program with the pcr pid flag: the indicator loads no
+    // clock state, sets no drift and clears no count
+    for (int link = 0; link < 2; link++) begin
+      bit [12:0] pid = stim.lane_pid(link, 1, 0);
+      read_clock(link, 1);
+      pcr_indicator = 1'b1;
+      send_pcr(link, 1, pid, 0, 1'b0, 1'b1);
+      pcr_indicator = 1'b0;
+      wait_cycles(60);
+      read_clock(link, 1);
+      send_pcr(link, 1, pid, 0, 1'b0, 1'b1);
+      wait_cycles(60);
+      read_clock(link, 1);
+      stim.time_jump = 1000000;
+      wait_cycles(40);
+      pcr_indicator = 1'b1;
+      send_pcr(link, 1, pid, 40, 1'b0, 1'b1);
+      pcr_indicator = 1'b0;
+      wait_cycles(60);
+      read_clock(link, 1);
+      stim.time_jump = 1000000;
+      wait_cycles(40);
+      send_pcr(link, 1, pid, 45, 1'b0, 1'b1);
+      wait_cycles(60);
+      read_clock(link, 1);
+      pcr_indicator = 1'b1;
+      send_pcr(link, 1, pid, 0, 1'b1, 1'b0);
+      send_pcr(link, 1, pid, -30, 1'b1, 1'b1);
+      pcr_indicator = 1'b0;
+      wait_cycles(60);
+      read_clock(link, 1);
+      if (model.clock_count[link][1] != 2 || model.clock_drift[link][1] == 0)
+        bench_fail($sformatf("indicator pcr packets left lane %0d program 1 at count %0d drift %0d", link,
+                             model.clock_count[link][1], model.clock_drift[link][1]));
+    end
+    wait_quiet();
+    indicator_counts("indicator pcr packets", 14, 14, 8, 8, framing, accepted);
+    check_counters();
+
+    // first packet after a core reset, and on link b after isolation; they
+    // are offered while the lanes are in reset, so each lane's first
+    // accepted beat is theirs
+    fork
+      core_reset(8);
+      begin
+        wait_cycles(4);
+        for (int link = 0; link < 2; link++)
+          indicator_packet(link, stim.lane_pid(link, 0, 0), 4'h0, 4'h0);
+      end
+    join
+    wait_aligned();
+    wait_sources();
+    for (int lane = 0; lane < 2; lane++) begin
+      framing[lane] = 0;
+      accepted[lane] = 0;
+    end
+    indicator_counts("first packet after a core reset", 1, 1, 0, 0, framing, accepted);
+    for (int lane = 0; lane < 2; lane++)
+      indicator_config(lane);
+    isolate_request = 1'b1;
+    wait_cycles(8);
+    indicator_packet(1, stim.lane_pid(1, 2, 0), 4'h2, 4'h1);
+    wait_cycles(32);
+    isolate_request = 1'b0;
+    wait_source(1);
+    indicator_counts("first packet after isolation", 1, 2, 0, 0, framing, accepted);
+    indicator_config(1);
+    for (int link = 0; link < 2; link++) begin
+      for (int p = 0; p < 4; p++) begin
+        stim.build_packet(stim.lane_pid(link, p, 0), 4'(p));
+        stim.push_built(link, 4'(p), 0);
+      end
+      stim.build_packet(13'h0666, 4'h4);
+      stim.push_built(link, 4'h4, 0);
+    end
+    wait_quiet();
+    indicator_counts("packets after the indicator", 1, 2, 4, 4, framing, accepted);
+    check_counters();
+  endtask
+
   // framing errors, cam misses, disabled entries and unconfigured programs
   task automatic test_framing();
     watchdog_cycles = 90000;
@@ -1038,6 +1181,7 @@
         endcase
       end
     wait_sources();
+    error_indicator();
     free_slot_check();
     every_entry();
 
@@ -1187,6 +1331,7 @@
 
   // program clock and restamp
   longint pcr_value [2];
+  bit pcr_indicator = 1'b0;
 
   task automatic send_pcr(int link, int program_id, bit [12:0] pid, int error, bit discontinuity, bit pcr_present);
     longint arrival;
@@ -1200,6 +1345,7 @@
     end else if (discontinuity) begin
       stim.add_discontinuity();
     end
+    stim.build[1][7] = pcr_indicator;
     stim.push_built(link, 4'(program_id), cycle + 19);
     wait_source(link);
   endtask
@@ -1653,8 +1799,72 @@
       apb_write_until_okay(16'h2000 + 4 * 0, 32'h8000_E555);
   endtask
 
+  // a CTRL[2] write whose first pclk edge comes offset cycles before the last
+  // cycle of isolation, then a read of STATUS
+  task automatic clear_at_fall(int offset);
+    realtime target;
+    longint planned;
+    int length = 40;
+    int lead = 8;
+    int sure_set;
+    int sure_clear;
+    bit [31:0] status;
+    @(negedge pclk);
+    target = $realtime + 5.0 + 10.0 * lead;
+    planned = cycle + longint'($floor((target - clk_edge_time) / period_ns));
+    fork
+      begin
+        repeat (lead) @(posedge pclk);
+        apb_write(16'h0008, 32'h0000_0004);
+      end
+      begin
+        wait_cycle(planned + offset - 1 - length);
+        isolate_request = 1'b1;
+        wait_cycles(length);
+        isolate_request = 1'b0;
+      end
+    join
+    sure_set = model.lost_sure_set;
+    sure_clear = model.lost_sure_clear;
+    apb_read(16'h000C, status);
+    $display("bench: isolation ends at offset %0d, CTRL[2] write in cycles %0d to %0d, STATUS %08h, bit 1 %s", offset,
+             apb_last_first, apb_last_last, status, model.lost_sure_set > sure_set ? "must be 1" :
+             (model.lost_sure_clear > sure_clear ? "must be 0" : "may be either"));
+  endtask
+
+  // a STATUS read whose first pclk edge comes offset cycles before the first
+  // cycle of isolation, with link b power lost cleared before it
+  task automatic read_at_rise(int offset);
+    realtime target;
+    longint planned;
+    int lead = 4;
+    bit [31:0] status;
+    apb_write(16'h0008, 32'h0000_0004);
+    @(negedge pclk);
+    target = $realtime + 5.0 + 10.0 * lead;
+    planned = cycle + longint'($floor((target - clk_edge_time) / period_ns));
+    fork
+      begin
+        repeat (lead) @(posedge pclk);
+        apb_read(16'h000C, status);
+      end
+      begin
+        wait_cycle(planned + offset - 2);
+        isolate_request = 1'b1;
+        wait_cycles(32);
+        isolate_request = 1'b0;
+      end
+    join
+    $display("bench: isolation starts at offset %0d, STATUS read in cycles %0d to %0d: %08h", offset, apb_last_first,
+             apb_last_last, status);
+  endtask
+
   task automatic test_isolate_apb();
-    watchdog_cycles = 100000;
+    int sure_set;
+    int sure_clear;
+    int open [2];
+    int rise_seen;
+    watchdog_cycles = 160000;
     void'($value$plusargs("step=%d", sweep_step));
     power_up();
     configure_lane(0, 4, 1, 2000, 40);
@@ -1665,6 +1875,27 @@
       isolation_access(1'b1, offset, offset % 2 != 0);
     for (int offset = -30; offset <= 84; offset += sweep_step)
       isolation_access(1'b0, offset, offset % 2 == 0);
+
+    // link b power lost cleared around the end of isolation: 1 where the
+    // write is surely issued inside it, 0 where surely after, else either
+    sure_set = model.lost_sure_set;
+    sure_clear = model.lost_sure_clear;
+    open = model.lost_open;
+    for (int offset = -8; offset <= 76; offset += sweep_step)
+      clear_at_fall(offset);
+    $display("bench: STATUS[1] after clears around the end of isolation: %0d sure 1, %0d sure 0, %0d either (%0d read 0, %0d read 1)",
+             model.lost_sure_set - sure_set, model.lost_sure_clear - sure_clear,
+             model.lost_open[0] + model.lost_open[1] - open[0] - open[1], model.lost_open[0] - open[0],
+             model.lost_open[1] - open[1]);
+    if (model.lost_sure_set - sure_set < 8 / sweep_step || model.lost_sure_clear - sure_clear < 8 / sweep_step)
+      bench_fail("clears around the end of isolation reached too few certain outcomes");
+
+    // STATUS reads around the start of isolation: bit 0 set beside bit 1
+    // clear only when the read is issued in the first cycle of isolation
+    rise_seen = model.lost_rise_seen;
+    for (int offset = 0; offset <= 64; offset += sweep_step)
+      read_at_rise(offset);
+    $display("bench: %0d STATUS reads in the first cycle of isolation", model.lost_rise_seen - rise_seen);
     stim.stream_on[0] = 1'b0;
     wait_quiet();
     configure_lane(1, 2, 1, 1500, 100);
@@ -1673,6 +1904,62 @@
     end_of_run();
   endtask
 
+  // link b power lost
+  task automatic check_power_lost(bit lost, string when);
+    bit [31:0] status;
+    apb_read(16'h000C, status);
+    if (status[1] != lost)
+      bench_fail($sformatf("STATUS read %08h %s, expected bit 1 at %0b", status, when, lost));
+  endtask
+
+  // bit 1 shows in STATUS alone, not in the other words at offset 0x0C
+  task automatic offset_0c_reads();
+    bit [15:0] words [9] = '{16'h000C, 16'h100C, 16'h200C, 16'h110C, 16'h210C, 16'h120C, 16'h010C, 16'h300C, 16'h800C};
+    foreach (words[i])
+      apb_check(words[i]);
+  endtask
+
+  task automatic power_lost_registers();
+    bit [31:0] status;
+    check_power_lost(1'b1, "after reset");
+    offset_0c_reads();
+    write_key(0, 3, 1'b1, 4'h5, 13'h1FFD);
+    write_key(1, 3, 1'b1, 4'hA, 13'h0FF9);
+    write_program(0, 3, 1'b1, 22'h3FFFFD);
+    offset_0c_reads();
+
+    // writes that are not a CTRL[2] write leave it set
+    apb_write(16'h1008, 32'h0000_0004);
+    apb_write(16'h2008, 32'hFFFF_FFFF);
+    apb_write(16'h0108, 32'h0000_0004);
+    apb_write(16'h3008, 32'h0000_0004);
+    apb_write(16'h8008, 32'hFFFF_FFFF);
+    apb_write(16'h000C, 32'h0000_0004);
+    apb_write(16'h0000, 32'h0000_0004);
+    apb_write(16'h0008, 32'h0000_0000);
+    apb_write(16'h0008, 32'hFFFF_FFF8);
+    check_power_lost(1'b1, "after writes other than CTRL[2]");
+
+    // cleared by CTRL[2], which reads 0
+    apb_write(16'h0008, 32'h0000_0004);
+    apb_check(16'h0008);
+    check_power_lost(1'b0, "after a CTRL[2] write");
+    offset_0c_reads();
+
+    // a pulse between two polls of STATUS[0] still sets it
+    apb_read(16'h000C, status);
+    isolate_request = 1'b1;
+    wait_cycles(32);
+    isolate_request = 1'b0;
+    wait_cycles(20);
+    apb_read(16'h000C, status);
+    if (status[0] || !status[1])
+      bench_fail($sformatf("STATUS read %08h after a 32-cycle isolation pulse, expected bit 0 clear and bit 1 set", status));
+    offset_0c_reads();
+    write_key(1, 3, 1'b1, 4'hA, 13'h0FF9);
+    apb_check(16'h200C);
+  endtask
+
   // every register kind, and the memory test of both lanes
   task automatic memory_test(int lanes);
     bit [31:0] status;
@@ -1737,7 +2024,7 @@
     bit [15:0] unmapped [18] = '{16'h002C, 16'h004C, 16'h0054, 16'h0100, 16'h0FFC, 16'h1280, 16'h12FC, 16'h1380,
                                  16'h13FC, 16'h1400, 16'h1FFC, 16'h2280, 16'h2380, 16'h2400, 16'h3000, 16'h8000,
                                  16'hFFFC, 16'h23FC};
-    watchdog_cycles = 90000;
+    watchdog_cycles = 100000;
     power_up();
     check_memory_fails_both("after reset");
     apb_check(16'h0000);
@@ -1754,6 +2041,7 @@
     apb_check(16'h0000);
     apb_check(16'h0004);
     apb_check(16'h000C);
+    power_lost_registers();
 
     for (int lane = 0; lane < 2; lane++) begin
       int entries [6] = '{0, 63, 1, 31, 32, $urandom_range(2, 62)};
@@ -1829,10 +2117,13 @@
     check_memory_fails(1, "after power returns");
     test_mode_keys();
 
-    // memory test: lane a, lane b, then both
+    // memory test: lane a, lane b, then both, then both with the power lost clear
     memory_test(1);
     memory_test(2);
     memory_test(3);
+    check_power_lost(1'b1, "after the memory tests");
+    memory_test(7);
+    check_power_lost(1'b0, "after a CTRL write of 7");
     apb_write(16'h0008, 32'h0);
     apb_check(16'h000C);
     configure_lane(0, 2, 1, 1000, 10);
@@ -1844,6 +2135,13 @@
     end_of_run();
   endtask
 
+  task automatic apb_reset();
+    presetn = 1'b0;
+    #17.0;
+    @(negedge pclk);
+    presetn = 1'b1;
+  endtask
+
   // memory test results through resets and isolation. With a stuck bit
   // planted in the SRAM models, +memory_fails_a and +memory_fails_b give the
   // map that each lane's test must leave.
@@ -1861,14 +2159,14 @@
     memory_test(2);
     memory_test(1);
 
-    // an apb reset keeps them
-    presetn = 1'b0;
-    #17.0;
-    @(negedge pclk);
-    presetn = 1'b1;
+    // an apb reset keeps them, and keeps link b power lost clear
+    apb_write(16'h0008, 32'h0000_0004);
+    check_power_lost(1'b0, "after a CTRL[2] write");
+    apb_reset();
     check_memory_fails_both("after an apb reset");
+    check_power_lost(1'b0, "after an apb reset");
 
-    // isolation clears link b's alone
+    // isolation clears link b's alone, and sets link b power lost
     isolate_request = 1'b1;
     wait_cycles(40);
     memory_fails_isolated();
@@ -1876,13 +2174,19 @@
     isolate_request = 1'b0;
     wait_cycles(40);
     check_memory_fails_both("after power returns");
+    check_power_lost(1'b1, "after power returns");
+    apb_reset();
+    check_power_lost(1'b1, "after power returns and an apb reset");
 
-    // a core reset clears both
+    // a core reset clears both, and sets link b power lost
     memory_test(3);
+    apb_write(16'h0008, 32'h0000_0004);
+    check_power_lost(1'b0, "before a core reset");
     core_reset(8);
     wait_aligned();
     wait_cycles(30);
     check_memory_fails_both("after a core reset");
+    check_power_lost(1'b1, "after a core reset");
     end_of_run();
   endtask
 
