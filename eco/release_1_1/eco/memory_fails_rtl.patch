--- a/rtl/rmx_lane.sv
+++ b/rtl/rmx_lane.sv
@@ -75,6 +75,8 @@
   logic [31:0]                  access_wdata;
   logic [31:0]                  cam_read_data;
   logic [31:0]                  clock_read_data;
+  logic                         fails_read;
+  logic [31:0]                  fails_read_data;
 
   // ingest and cam
   logic                         lookup_valid;
@@ -136,6 +138,7 @@
   logic [63:0]                  clock_memory_rdata;
   logic [63:0]                  descriptor_rdata;
   logic [3:0][127:0]            buffer_rdata;
+  logic [6:0]                   bist_fail_map;
 
   always_ff @(posedge clk) begin
     rst_entry <= rst;
@@ -205,12 +208,25 @@
     end
   end
 
+  // memory test results at the window's last word, read in the cycle in
+  // which the clock model answers
+  always_ff @(posedge clk) begin
+    if (lane_reset) begin
+      fails_read <= 1'b0;
+    end
+    else begin
+      fails_read <= access_valid && !access_write && access_space == 2'd3 && access_index == 6'd63;
+    end
+  end
+
+  assign fails_read_data = fails_read ? {25'd0, bist_fail_map} : '0;
+
   always_ff @(posedge clk) begin
     if (lane_reset) begin
       cfg_rdata <= '0;
     end
     else begin
-      cfg_rdata <= cam_read_data | clock_read_data;
+      cfg_rdata <= cam_read_data | clock_read_data | fails_read_data;
     end
   end
 
@@ -391,6 +407,7 @@
     .busy               (bist_busy),
     .done               (bist_done),
     .fail               (bist_fail),
+    .fail_map           (bist_fail_map),
     .bist_select        (bist_select),
     .bist_write         (bist_write),
     .bist_enable_small  (bist_enable_small),
--- a/rtl/rmx_mbist.sv
+++ b/rtl/rmx_mbist.sv
@@ -5,6 +5,7 @@
   output logic              busy,
   output logic              done,
   output logic              fail,
+  output logic [6:0]        fail_map,
 
   output logic              bist_select,
   output logic              bist_write,
@@ -126,11 +127,13 @@
       busy <= 1'b0;
       done <= 1'b0;
       fail <= 1'b0;
+      fail_map <= '0;
     end
     else if (start && !busy) begin
       busy <= 1'b1;
       done <= 1'b0;
       fail <= 1'b0;
+      fail_map <= '0;
     end
     else begin
       if (finishing_late) begin
@@ -140,6 +143,7 @@
       if (|mismatch) begin
         fail <= 1'b1;
       end
+      fail_map <= fail_map | mismatch;
     end
   end
 
