diff -ruN a/rtl/vce.sv b/rtl/vce.sv
--- a/rtl/vce.sv
+++ b/rtl/vce.sv
@@ -118,6 +118,7 @@
   logic [9:0]   reports;
   logic [11:0]  window_start;
   logic [2:0]   window_log2d;
+  logic         qmap;
   logic [175:0] seeds;
   logic [79:0]  rows;
   logic [255:0] recips;
@@ -181,6 +182,7 @@
     .walk_start    (walk_start),
     .window_start  (window_start),
     .window_log2d  (window_log2d),
+    .qmap          (qmap),
     .seeds         (seeds),
     .rows          (rows),
     .walk_done     (walk_done),
@@ -596,6 +598,7 @@
     .reports            (reports),
     .window_start       (window_start),
     .window_log2d       (window_log2d),
+    .qmap               (qmap),
     .seeds              (seeds),
     .rows               (rows),
     .recips             (recips)
diff -ruN a/rtl/vce_pilot.sv b/rtl/vce_pilot.sv
--- a/rtl/vce_pilot.sv
+++ b/rtl/vce_pilot.sv
@@ -9,6 +9,7 @@
   input  logic             walk_start,
   input  logic [11:0]      window_start,
   input  logic [2:0]       window_log2d,
+  input  logic             qmap,
   input  logic [16*11-1:0] seeds,
   input  logic [16*5-1:0]  rows,
   output logic             walk_done,
@@ -120,9 +121,12 @@
   end
 
   // Shift each window tone's quadrants into the table
+  // With qmap set the low bit is b1 ^ b0, which gives the quarter turns in Gray order.
   always_comb begin
-    for (int line = 0; line < 16; line++)
-      tone_quadrants[2*line +: 2] = lfsr[line][1:0];
+    for (int line = 0; line < 16; line++) begin
+      tone_quadrants[2*line+1] = lfsr[line][1];
+      tone_quadrants[2*line] = lfsr[line][0] ^ (qmap & lfsr[line][1]);
+    end
   end
 
   vce_clock_gate u_table_gate (
diff -ruN a/rtl/vce_regs.sv b/rtl/vce_regs.sv
--- a/rtl/vce_regs.sv
+++ b/rtl/vce_regs.sv
@@ -30,6 +30,7 @@
   output logic [9:0]   reports,
   output logic [11:0]  window_start,
   output logic [2:0]   window_log2d,
+  output logic         qmap,
   output logic [175:0] seeds,
   output logic [79:0]  rows,
   output logic [255:0] recips
@@ -104,7 +105,7 @@
           IRQ_STATUS: read_value = {30'd0, irq_status};
           IRQ_ENABLE: read_value = {30'd0, irq_enable};
           REPORTS: read_value = {22'd0, reports};
-          WINDOW: read_value = {13'd0, window_log2d, 4'd0, window_start};
+          WINDOW: read_value = {13'd0, window_log2d, qmap, 3'd0, window_start};
           COUNT: read_value = {14'd0, period, 6'd0, count};
           default: read_value = 32'd0;
         endcase
@@ -145,6 +146,7 @@
       reports <= 10'h200;
       window_start <= 12'd0;
       window_log2d <= 3'd0;
+      qmap <= 1'b0;
     end else begin
       if (write && bridge_address == REPORTS) begin
         reports <= bridge_wdata[9:0];
@@ -152,6 +154,7 @@
       if (write && bridge_address == WINDOW) begin
         window_start <= bridge_wdata[11:0];
         window_log2d <= bridge_wdata[18:16];
+        qmap <= bridge_wdata[15];
       end
     end
   end
