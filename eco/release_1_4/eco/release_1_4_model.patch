--- a/tb/rmx_model.sv
+++ b/tb/rmx_model.sv
@@ -74,8 +74,9 @@
       return bytes[3][5] && bytes[4] >= 8'd1 && bytes[5][7];
     endfunction
 
+    // a set transport error indicator is dropped as a wrong sync byte is
     function bit framing_ok();
-      return beats == BEATS && bytes[0] == 8'h47 && keep_ok;
+      return beats == BEATS && bytes[0] == 8'h47 && !bytes[1][7] && keep_ok;
     endfunction
   endclass
 
@@ -299,6 +300,18 @@
     int edge_lates;
     int isolated_offers;
 
+    // link b power lost (STATUS[1]): the cycles in which the registered
+    // isolation or the core reset sets it, and the cycles in which the last
+    // CTRL[2] write may have been issued
+    longint lost_set_first [$];
+    longint lost_set_last [$];
+    longint lost_clear_first;
+    longint lost_clear_last;
+    int lost_sure_set;
+    int lost_sure_clear;
+    int lost_open [2];
+    int lost_rise_seen;
+
     function new(string name = "model");
       this.name = name;
       for (int i = 0; i < LINKS * PROGRAMS_PER_LINK; i++)
@@ -912,6 +925,14 @@
       time_history[n % HISTORY] = linear(time_count);
       isolate_history[n % HISTORY] = isolate;
 
+      // link b power lost; the reset synchronizer holds the registered
+      // isolation at 1 for a few cycles after rst_n rises
+      if (isolate)
+        lost_set(n + 1);
+      if (reset_low)
+        for (int c = 0; c < 4; c++)
+          lost_set(n + c);
+
       // core reset
       if (reset_low) begin
         if (!in_reset) begin
@@ -1076,10 +1097,114 @@
       end
     endfunction
 
+    function void lost_set(longint c);
+      if (lost_set_last.size() > 0 && lost_set_last[$] >= c - 1) begin
+        if (c > lost_set_last[$])
+          lost_set_last[$] = c;
+      end else begin
+        lost_set_first.push_back(c);
+        lost_set_last.push_back(c);
+      end
+    endfunction
+
+    function bit lost_set_between(longint from, longint to);
+      for (int i = lost_set_first.size() - 1; i >= 0; i--) begin
+        if (lost_set_first[i] <= to && lost_set_last[i] >= from)
+          return 1'b1;
+        if (lost_set_last[i] < from)
+          return 1'b0;
+      end
+      return 1'b0;
+    endfunction
+
+    // An access is issued in slot cycle 5, once its request has left a pclk
+    // register, no earlier than the pclk edge after first, and passed two clk
+    // flops. Its response follows the return in slot cycle 9 and passes two
+    // pclk flops before pready. That puts the issue from first + 10 to
+    // last - 22, here with a cycle of margin at each end. Slot cycle 4 is
+    // accepted too, because the plan does not say whether cycle 5 is the
+    // cycle of the decision or the one in which its register holds the request.
+    function bit issue_cycle(longint c);
+      longint phase;
+      if (!aligned)
+        return 1'b1;
+      phase = (((c - first_slot) % 12) + 12) % 12;
+      return phase == 4 || phase == 5;
+    endfunction
+
+    function bit issue_window(longint first, longint last, output longint low, output longint high);
+      low = first + 9;
+      high = last - 21;
+      while (low <= high && !issue_cycle(low))
+        low++;
+      while (high >= low && !issue_cycle(high))
+        high--;
+      return high >= low;
+    endfunction
+
+    // STATUS is read in one cycle, so bit 0 at 1 beside bit 1 at 0 is allowed
+    // only where the registered isolation rose in a cycle in which the read
+    // may have been issued, and nothing set bit 1 since the last clear
+    function bit lost_rise_allowed(longint first, longint last);
+      longint low;
+      longint high;
+      if (!issue_window(first, last, low, high))
+        return 1'b0;
+      for (longint r = low; r <= high; r++)
+        if (issue_cycle(r) && lost_set_between(r, r) &&
+            !lost_set_between(lost_clear_last, r - 1))
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // 1 or 0 where STATUS[1] is certain, 2 where either value is allowed
+    function int lost_expected(longint first, longint last);
+      longint low;
+      longint high;
+      if (!issue_window(first, last, low, high)) begin
+        fail($sformatf("%s: STATUS read in cycles %0d to %0d has no issue cycle", name, first, last));
+        return 2;
+      end
+      if (lost_set_between(lost_clear_last, low - 1))
+        return 1;
+      if (!lost_set_between(lost_clear_first, high + 4))
+        return 0;
+      return 2;
+    endfunction
+
+    function void lost_clear(longint first, longint last, string what);
+      longint low;
+      longint high;
+      if (!issue_window(first, last, low, high)) begin
+        fail({what, " has no issue cycle"});
+        low = first;
+        high = last;
+      end
+      lost_clear_first = low;
+      lost_clear_last = high;
+    endfunction
+
     function void check_status(bit [31:0] data, longint first, longint last);
       bit ok = 1'b1;
-      if (data[31:11] != 0 || data[7] || data[3:1] != 0)
+      int lost;
+      string lost_text;
+      if (data[31:11] != 0 || data[7] || data[3:2] != 0)
+        ok = 1'b0;
+      lost = lost_expected(first, last);
+      if (lost == 2)
+        lost_open[data[1]]++;
+      else if (lost == 1)
+        lost_sure_set++;
+      else
+        lost_sure_clear++;
+      if (lost != 2 && data[1] != lost[0])
         ok = 1'b0;
+      if (data[0] && !data[1]) begin
+        if (lost_rise_allowed(first, last))
+          lost_rise_seen++;
+        else
+          ok = 1'b0;
+      end
       if (!isolation_between(first, last + 1) && data[0])
         ok = 1'b0;
       if (isolation_throughout(first, last + 1) && !data[0])
@@ -1100,9 +1225,10 @@
           default: if (bits != {memory_fails[lane] != 0, 2'b10}) ok = 1'b0;
         endcase
       end
+      lost_text = lost == 2 ? "either" : $sformatf("%0d", lost);
       if (!ok)
-        fail($sformatf("%s: STATUS read %08h in cycles %0d to %0d, memory test states %0d %0d", name, data, first, last,
-                       bist_state[0], bist_state[1]));
+        fail($sformatf("%s: STATUS read %08h in cycles %0d to %0d, memory test states %0d %0d, power lost %s", name, data,
+                       first, last, bist_state[0], bist_state[1], lost_text));
     endfunction
 
     // an access seen by the requester: start and end are clk cycles of its first and last pclk edge
@@ -1155,6 +1281,10 @@
       if (reset_between(first - 10, last)) begin
         if (write && reset_ends.size() > 0 && first > reset_ends[$] && lane >= 0)
           lane_write(lane, word, wdata);
+        if (write && address == 16'h0008 && wdata[2]) begin
+          lost_clear_first = first;
+          lost_clear_last = last;
+        end
         return;
       end
 
@@ -1165,7 +1295,7 @@
         if (address[15:12] != 4'h0) begin
           expect_data = 32'h0;
         end else if (address[11:0] == 12'h000) begin
-          expect_data = 32'h524D_5801;
+          expect_data = 32'h524D_5802;
         end else if (address[11:0] == 12'h004) begin
           expect_data = {16'h0, 8'(LATENCY), 8'(PROGRAMS_PER_LINK)};
         end else if (address[11:0] == 12'h008) begin
@@ -1173,6 +1303,8 @@
             for (int l = 0; l < LINKS; l++)
               if (wdata[l])
                 start_bist(l, last);
+            if (wdata[2])
+              lost_clear(first, last, what);
           end
         end else if (address[11:0] == 12'h00C) begin
           checked = 1'b0;
