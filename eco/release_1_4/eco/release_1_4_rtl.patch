--- a/rtl/rmx_ingest.sv
+++ b/rtl/rmx_ingest.sv
@@ -130,6 +130,10 @@
     if (first_beat && rx_data[7:0] != SYNC_BYTE) begin
       beat_bad = 1'b1;
     end
+    // transport error indicator, dropped as a wrong sync byte is
+    if (first_beat && rx_data[15]) begin
+      beat_bad = 1'b1;
+    end
     if (beat_index <= 4'd10 && rx_keep != 16'hFFFF) begin
       beat_bad = 1'b1;
     end
--- a/rtl/rmx_regs.sv
+++ b/rtl/rmx_regs.sv
@@ -52,7 +52,7 @@
 
   // the low byte of ID is the revision, drawn from tie cells
   localparam logic [23:0] IDENTITY = 24'h524D58;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam logic [31:0] BUILD = {16'h0000, 8'(LATENCY), 8'(PROGRAMS_PER_LINK)};
 
   // word addresses within the top space
@@ -92,6 +92,8 @@
   logic                refused_b;
   logic                blocked;
   logic                fault_now;
+  logic                power_lost;
+  logic                power_lost_clear;
 
   logic                in_flight;
   logic                target_a;
@@ -223,6 +225,19 @@
     end
   end
 
+  // link b power lost
+  // no reset term: the registered isolation is 1 through reset, so the bit
+  // reads 1 after it
+  assign power_lost_clear = issue & command_write & top_space & (word == WORD_CTRL) & command_wdata[2];
+
+  always_ff @(posedge clk) begin
+    if (isolated) begin
+      power_lost <= 1'b1;
+    end else if (power_lost_clear) begin
+      power_lost <= 1'b0;
+    end
+  end
+
   // counters, cleared by any write
   assign count_event = {null_sent, sent_b, events_b, sent_a, events_a};
 
@@ -280,6 +295,7 @@
       WORD_BUILD: top_rdata = BUILD;
       WORD_STATUS: begin
         top_rdata[0] = isolated;
+        top_rdata[1] = power_lost;
         top_rdata[4] = bist_busy_a;
         top_rdata[5] = bist_done_a;
         top_rdata[6] = bist_fail_a;
