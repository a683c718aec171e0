diff -ruN a/rtl/vce.sv b/rtl/vce.sv
--- a/rtl/vce.sv
+++ b/rtl/vce.sv
@@ -15,7 +15,7 @@
 
   input  logic [127:0] err_data,
   input  logic [3:0]   err_victim,
-  input  logic [1:0]   err_tone,
+  input  logic [2:0]   err_tone,
   input  logic [4:0]   err_sym,
   input  logic [2:0]   err_scale,
   input  logic         err_last,
@@ -52,7 +52,7 @@
   input  logic         bist_men,
   input  logic         bist_wen,
   input  logic         bist_ren,
-  input  logic [8:0]   bist_addr,
+  input  logic [9:0]   bist_addr,
   input  logic [7:0]   bist_din,
   input  logic [7:0]   bist_bm,
   output logic [63:0]  bist_dout
@@ -64,9 +64,9 @@
   logic [127:0] beat_data;
   logic [2:0]   beat_scale;
   logic [3:0]   beat_victim;
-  logic [1:0]   beat_group;
+  logic [2:0]   beat_group;
   logic [4:0]   beat_sym;
-  logic [9:0]   count;
+  logic [12:0]  count;
   logic         closed;
 
   logic         walk_start;
@@ -76,7 +76,7 @@
 
   logic [7:0]   maint_read;
   logic [7:0]   maint_clear;
-  logic [8:0]   maint_addr;
+  logic [9:0]   maint_addr;
   logic [7:0]   busy;
   logic [63:0]  read_data [8];
   logic [63:0]  pair_data [4];
@@ -106,7 +106,7 @@
   logic [7:0]   bank_men;
   logic [7:0]   bank_wen;
   logic [7:0]   bank_ren;
-  logic [8:0]   bank_addr;
+  logic [9:0]   bank_addr;
   logic [7:0]   bank_din;
   logic [7:0]   bank_bm;
   logic         bist_read;
@@ -115,7 +115,7 @@
   logic         start;
   logic         end_request;
   logic         irq;
-  logic [9:0]   reports;
+  logic [12:0]  reports;
   logic [11:0]  window_start;
   logic [2:0]   window_log2d;
   logic [175:0] seeds;
@@ -497,7 +497,7 @@
     .column1     (column_data[1]),
     .select_data (bist_dout),
     .recips      (recips),
-    .period      (period),
+    .period      (period[0]),
     .est_data    (est_data),
     .est_tag     (est_tag),
     .est_valid   (est_valid),
diff -ruN a/rtl/vce_bank.sv b/rtl/vce_bank.sv
--- a/rtl/vce_bank.sv
+++ b/rtl/vce_bank.sv
@@ -11,18 +11,18 @@
   input  logic [15:0] beat_sample,
   input  logic [2:0]  beat_scale,
   input  logic [3:0]  beat_victim,
-  input  logic [1:0]  beat_group,
+  input  logic [2:0]  beat_group,
   input  logic [3:0]  slot_quadrant,
   input  logic [1:0]  slot_sign,
   input  logic        maint_read,
   input  logic        maint_clear,
-  input  logic [8:0]  maint_addr,
+  input  logic [9:0]  maint_addr,
   input  logic        sram_bist_en,
   input  logic        sram_quiet,
   input  logic        bist_men,
   input  logic        bist_wen,
   input  logic        bist_ren,
-  input  logic [8:0]  bist_addr,
+  input  logic [9:0]  bist_addr,
   input  logic [7:0]  bist_din,
   input  logic [7:0]  bist_bm,
   output logic [63:0] read_data,
@@ -36,7 +36,7 @@
   logic                 sram_enable;
   logic                 sram_write;
   logic                 sram_read;
-  logic [8:0]           sram_address;
+  logic [9:0]           sram_address;
   logic [63:0]          sram_mask;
   logic [63:0]          sram_din;
   logic [63:0]          sram_dout;
@@ -51,7 +51,7 @@
   logic                 bist_access;
   logic                 bist_write;
   logic                 bist_read;
-  logic [8:0]           bist_address;
+  logic [9:0]           bist_address;
   logic [7:0]           bist_data;
   logic [7:0]           bist_mask;
 
@@ -258,7 +258,7 @@
   // Beat tracking for the checks, in simulation only
 `ifndef SYNTHESIS
   logic [1:0] pending_valid;
-  logic [8:0] pending_address [2];
+  logic [9:0] pending_address [2];
   logic [1:0] pending_half [2];
   logic [5:0] beat_age;
   logic [4:0] writes_left;
diff -ruN a/rtl/vce_bist.sv b/rtl/vce_bist.sv
--- a/rtl/vce_bist.sv
+++ b/rtl/vce_bist.sv
@@ -10,7 +10,7 @@
   input  logic       bist_men,
   input  logic       bist_wen,
   input  logic       bist_ren,
-  input  logic [8:0] bist_addr,
+  input  logic [9:0] bist_addr,
   input  logic [7:0] bist_din,
   input  logic [7:0] bist_bm,
   output logic       bist_ready,
@@ -24,7 +24,7 @@
   output logic [7:0] bank_men,
   output logic [7:0] bank_wen,
   output logic [7:0] bank_ren,
-  output logic [8:0] bank_addr,
+  output logic [9:0] bank_addr,
   output logic [7:0] bank_din,
   output logic [7:0] bank_bm,
   output logic       read_valid,
diff -ruN a/rtl/vce_ingress.sv b/rtl/vce_ingress.sv
--- a/rtl/vce_ingress.sv
+++ b/rtl/vce_ingress.sv
@@ -9,7 +9,7 @@
 
   input  logic [127:0] err_data,
   input  logic [3:0]   err_victim,
-  input  logic [1:0]   err_tone,
+  input  logic [2:0]   err_tone,
   input  logic [4:0]   err_sym,
   input  logic [2:0]   err_scale,
   input  logic         err_last,
@@ -20,15 +20,15 @@
   input  logic         end_request,
   input  logic         abort,
   input  logic         bist_request,
-  input  logic [9:0]   reports,
+  input  logic [12:0]  reports,
 
   output logic         beat_go,
   output logic [127:0] beat_data,
   output logic [2:0]   beat_scale,
   output logic [3:0]   beat_victim,
-  output logic [1:0]   beat_group,
+  output logic [2:0]   beat_group,
   output logic [4:0]   beat_sym,
-  output logic [9:0]   count,
+  output logic [12:0]  count,
   output logic         closed
 );
 
@@ -69,7 +69,7 @@
   // Report bookkeeping one edge after the acceptance
   assign report_done = beat_go && beat_last;
   assign in_report_next = beat_go ? !beat_last : in_report;
-  assign close_by_count = report_done && (reports != 10'd0) && (count + 10'd1 == reports);
+  assign close_by_count = report_done && (reports != 13'd0) && (count + 13'd1 == reports);
   assign close_by_end = end_pending && !in_report_next;
   assign open_next = !bist_request && !abort && (accum_start || (open && !close_by_count && !close_by_end));
 
@@ -110,11 +110,11 @@
 
   always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
-      count <= 10'd0;
+      count <= 13'd0;
     end else if (abort || accum_start) begin
-      count <= 10'd0;
+      count <= 13'd0;
     end else begin
-      count <= count + 10'd1;
+      count <= count + 13'd1;
     end
   end
 
diff -ruN a/rtl/vce_normalizer.sv b/rtl/vce_normalizer.sv
--- a/rtl/vce_normalizer.sv
+++ b/rtl/vce_normalizer.sv
@@ -13,7 +13,7 @@
   output logic [63:0]  select_data,
 
   input  logic [255:0] recips,
-  input  logic [1:0]   period,
+  input  logic         period,
 
   output logic [47:0]  est_data,
   output logic [15:0]  est_tag,
@@ -44,7 +44,7 @@
   logic [3:0]        read_pointer;
   logic              head_valid;
   logic [48:0]       head;
-  logic [11:0]       index;
+  logic [12:0]       index;
   logic [63:0]       head_beat;
   logic [63:0]       egress;
   logic              take;
@@ -147,7 +147,7 @@
   // Form the egress beat and its tag from the beat index
   assign head_valid = write_pointer != read_pointer;
   assign head = queue[read_pointer[2:0]];
-  assign head_beat = {head[48], index == 12'hFFF, period, index[6:3], index[8:7], index[11:9], index[2:0], head[47:0]};
+  assign head_beat = {head[48], index == 13'h1FFF, period, index[6:3], index[9:7], index[12:10], index[2:0], head[47:0]};
   assign egress = {est_tag, est_data};
 
   // Load the egress register only while est_valid is low. The pass sends at
@@ -180,11 +180,11 @@
       est_data <= 48'd0;
       est_tag <= 16'd0;
       read_pointer <= 4'd0;
-      index <= 12'd0;
+      index <= 13'd0;
     end else begin
       {est_tag, est_data} <= head_beat;
       read_pointer <= read_pointer + 4'd1;
-      index <= index + 12'd1;
+      index <= index + 13'd1;
     end
   end
 
diff -ruN a/rtl/vce_pilot.sv b/rtl/vce_pilot.sv
--- a/rtl/vce_pilot.sv
+++ b/rtl/vce_pilot.sv
@@ -13,7 +13,7 @@
   input  logic [16*5-1:0]  rows,
   output logic             walk_done,
   input  logic             beat_go,
-  input  logic [1:0]       beat_group,
+  input  logic [2:0]       beat_group,
   input  logic [4:0]       beat_sym,
   output logic [8*4-1:0]   slot_quadrant,
   output logic [1:0]       slot_sign
@@ -53,19 +53,19 @@
 
   logic [10:0]            lfsr [16];
   logic [11:0]            distance;
-  logic [4:0]             tone;
+  logic [5:0]             tone;
   logic                   walking;
   logic                   far;
   logic                   arrived;
   logic                   walk_clk;
   logic                   lfsr_clk;
   logic                   table_clk;
-  logic [31:0]            quadrants [32];
+  logic [31:0]            quadrants [64];
   logic [31:0]            tone_quadrants;
 
   logic [STEP_BITS-1:0]   step;
   logic [UPDATE_BITS-1:0] update_index;
-  logic [1:0]             group;
+  logic [2:0]             group;
   logic [4:0]             symbol;
   logic [2*LANES-1:0]     bank_quadrants [8];
   logic [LANES-1:0]       signs;
@@ -81,7 +81,7 @@
     end else if (walk_start) begin
       walking <= 1'b1;
       walk_done <= 1'b0;
-    end else if (walking && arrived && tone == 5'd31) begin
+    end else if (walking && arrived && tone == 6'd63) begin
       walking <= 1'b0;
       walk_done <= 1'b1;
     end
@@ -97,14 +97,14 @@
   always_ff @(posedge walk_clk) begin
     if (walk_start) begin
       distance <= window_start;
-      tone <= 5'd0;
+      tone <= 6'd0;
     end else if (far) begin
       distance <= distance - 12'd16;
     end else if (!arrived) begin
       distance <= distance - 12'd1;
     end else begin
       distance <= 12'd1 << window_log2d;
-      tone <= tone + 5'd1;
+      tone <= tone + 6'd1;
     end
   end
 
@@ -141,9 +141,9 @@
   );
 
   always_ff @(posedge table_clk) begin
-    for (int index = 0; index < 31; index++)
+    for (int index = 0; index < 63; index++)
       quadrants[index] <= quadrants[index+1];
-    quadrants[31] <= tone_quadrants;
+    quadrants[63] <= tone_quadrants;
   end
 
   // Follow the bank schedule of the beat
diff -ruN a/rtl/vce_regs.sv b/rtl/vce_regs.sv
--- a/rtl/vce_regs.sv
+++ b/rtl/vce_regs.sv
@@ -20,7 +20,7 @@
   input  logic [2:0]   state,
   input  logic         pilot_valid,
   input  logic         bist_ready,
-  input  logic [9:0]   count,
+  input  logic [12:0]  count,
   input  logic [1:0]   period,
   input  logic         pass_done,
   input  logic         abort,
@@ -28,7 +28,7 @@
   output logic         start,
   output logic         end_request,
   output logic         irq,
-  output logic [9:0]   reports,
+  output logic [12:0]  reports,
   output logic [11:0]  window_start,
   output logic [2:0]   window_log2d,
   output logic [175:0] seeds,
@@ -109,13 +109,13 @@
     case (bridge_address[9:4])
       6'h00: begin
         case (bridge_address)
-          CAP: read_value = {19'd0, 5'd16, 4'd8, 4'(LANES)};
+          CAP: read_value = {9'd0, 7'd64, 3'd0, 5'd16, 4'd8, 4'(LANES)};
           STATUS: read_value = {27'd0, bist_ready, pilot_valid, state};
           IRQ_STATUS: read_value = {30'd0, irq_status};
           IRQ_ENABLE: read_value = {30'd0, irq_enable};
-          REPORTS: read_value = {22'd0, reports};
+          REPORTS: read_value = {19'd0, reports};
           WINDOW: read_value = {13'd0, window_log2d, 4'd0, window_start};
-          COUNT: read_value = {14'd0, period, 6'd0, count};
+          COUNT: read_value = {14'd0, period, 3'd0, count};
           default: read_value = 32'd0;
         endcase
       end
@@ -164,9 +164,9 @@
 
   always_ff @(posedge reports_clk or negedge rst_n) begin
     if (!rst_n) begin
-      reports <= 10'h200;
+      reports <= 13'h200;
     end else begin
-      reports <= bridge_wdata[9:0];
+      reports <= bridge_wdata[12:0];
     end
   end
 
diff -ruN a/rtl/vce_sequencer.sv b/rtl/vce_sequencer.sv
--- a/rtl/vce_sequencer.sv
+++ b/rtl/vce_sequencer.sv
@@ -23,7 +23,7 @@
 
   output logic [7:0] maint_read,
   output logic [7:0] maint_clear,
-  output logic [8:0] maint_addr,
+  output logic [9:0] maint_addr,
 
   input  logic       beat_sent,
   input  logic       last_sent,
@@ -55,12 +55,12 @@
 
   logic        started;
   logic        sweeping;
-  logic [8:0]  sweep_addr;
+  logic [9:0]  sweep_addr;
   logic        walking;
   logic        banks_idle;
   logic        issuing;
   logic        clear_phase;
-  logic [11:0] pass_word;
+  logic [12:0] pass_word;
   logic [3:0]  credit;
   logic        issue_sweep;
   logic        issue_read;
@@ -162,7 +162,7 @@
         end
 
         PASS: begin
-          if (issue_clear && pass_word == 12'hFFF) begin
+          if (issue_clear && pass_word == 13'h1FFF) begin
             issuing <= 1'b0;
           end
           if (last_sent) begin
@@ -195,7 +195,7 @@
     if (!rst_n) begin
       sweeping <= 1'b1;
     end else if (issue_sweep) begin
-      sweeping <= sweep_addr != 9'd511;
+      sweeping <= sweep_addr != 10'd1023;
     end else if ((state == IDLE && start) || (state == BIST && bist_leave)) begin
       sweeping <= 1'b1;
     end
@@ -210,9 +210,9 @@
 
   always_ff @(posedge sweep_clk or negedge rst_n) begin
     if (!rst_n) begin
-      sweep_addr <= 9'd0;
+      sweep_addr <= 10'd0;
     end else begin
-      sweep_addr <= sweep_addr + 9'd1;
+      sweep_addr <= sweep_addr + 10'd1;
     end
   end
 
@@ -254,9 +254,9 @@
 
   always_ff @(posedge word_clk or negedge rst_n) begin
     if (!rst_n) begin
-      pass_word <= 12'd0;
+      pass_word <= 13'd0;
     end else begin
-      pass_word <= pass_word + 12'd1;
+      pass_word <= pass_word + 13'd1;
     end
   end
 
@@ -275,16 +275,16 @@
     if (!rst_n) begin
       maint_read <= 8'd0;
       maint_clear <= 8'd0;
-      maint_addr <= 9'd0;
+      maint_addr <= 10'd0;
     end else begin
       for (int bank = 0; bank < 8; bank++) begin
-        maint_read[bank] <= issue_read && (pass_word[11:9] == 3'(bank));
-        maint_clear[bank] <= issue_sweep || (issue_clear && (pass_word[11:9] == 3'(bank)));
+        maint_read[bank] <= issue_read && (pass_word[12:10] == 3'(bank));
+        maint_clear[bank] <= issue_sweep || (issue_clear && (pass_word[12:10] == 3'(bank)));
       end
       if (issue_sweep) begin
         maint_addr <= sweep_addr;
       end else if (issue_read || issue_clear) begin
-        maint_addr <= pass_word[8:0];
+        maint_addr <= pass_word[9:0];
       end
     end
   end
diff -ruN a/rtl/vce_sram.sv b/rtl/vce_sram.sv
--- a/rtl/vce_sram.sv
+++ b/rtl/vce_sram.sv
@@ -7,14 +7,14 @@
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
-  input  logic [8:0]  addr,
+  input  logic [9:0]  addr,
   input  logic [63:0] din,
   input  logic [63:0] bm,
   input  logic        bist_en,
   input  logic        bist_men,
   input  logic        bist_wen,
   input  logic        bist_ren,
-  input  logic [8:0]  bist_addr,
+  input  logic [9:0]  bist_addr,
   input  logic [63:0] bist_din,
   input  logic [63:0] bist_bm,
   output logic [63:0] dout
@@ -27,7 +27,7 @@
   assign enable = men & ~quiet & ~scan_mode;
   assign bist_enable = bist_men & ~quiet & ~scan_mode;
 
-  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
+  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable),
     .A_WEN       (wen),
