diff -ruN a/rtl/vce.sv b/rtl/vce.sv
--- a/rtl/vce.sv
+++ b/rtl/vce.sv
@@ -510,6 +510,7 @@
   vce_sequencer u_sequencer (
     .clk               (clk_core),
     .rst_n             (rst_n),
+    .scan_en           (scan_en),
     .start             (start),
     .state             (state),
     .period            (period),
@@ -546,6 +547,7 @@
   vce_bist u_bist (
     .clk          (clk_core),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .bist_en      (bist_en),
     .bist_sel     (bist_sel),
     .bist_men     (bist_men),
@@ -576,6 +578,7 @@
   ) u_regs (
     .clk                (clk_core),
     .rst_n              (rst_n),
+    .scan_en            (scan_en),
     .bridge_request     (bridge_request),
     .bridge_address     (bridge_address),
     .bridge_write       (bridge_write),
diff -ruN a/rtl/vce_bist.sv b/rtl/vce_bist.sv
--- a/rtl/vce_bist.sv
+++ b/rtl/vce_bist.sv
@@ -3,6 +3,7 @@
 module vce_bist (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       scan_en,
 
   input  logic       bist_en,
   input  logic [2:0] bist_sel,
@@ -32,6 +33,8 @@
 
   logic leaving;
   logic entered;
+  logic port_change;
+  logic port_clk;
 
   // First stage of bist_en
   always_ff @(posedge clk or negedge rst_n) begin
@@ -80,8 +83,23 @@
     end
   end
 
+  // Clock the west-edge registers in reset, while BIST is ready, while a request is still set
+  // and when an input differs from its register. The data registers have no enable of their
+  // own, so only the comparison keeps them cycle-exact. The reset term lets a reset that is low
+  // from power-up, and so has no falling edge in simulation, load the requests.
+  assign port_change = !rst_n || bist_ready || read_valid ||
+                       (bank_men != 8'd0) || (bank_wen != 8'd0) || (bank_ren != 8'd0) ||
+                       ({bist_addr, bist_din, bist_bm, bist_sel} != {bank_addr, bank_din, bank_bm, read_bank});
+
+  vce_clock_gate u_port_gate (
+    .clk       (clk),
+    .enable    (port_change),
+    .scan_en   (scan_en),
+    .gated_clk (port_clk)
+  );
+
   // Register the requests at the west edge, one bank each
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge port_clk or negedge rst_n) begin
     if (!rst_n) begin
       bank_men <= 8'd0;
       bank_wen <= 8'd0;
@@ -97,7 +115,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge port_clk) begin
     bank_addr <= bist_addr;
     bank_din <= bist_din;
     bank_bm <= bist_bm;
diff -ruN a/rtl/vce_ingress.sv b/rtl/vce_ingress.sv
--- a/rtl/vce_ingress.sv
+++ b/rtl/vce_ingress.sv
@@ -47,6 +47,7 @@
   logic       close_by_count;
   logic       close_by_end;
   logic       ready_allowed;
+  logic       count_clk;
 
   // Capture the offered beat whenever err_ready is high
   vce_clock_gate u_beat_gate (
@@ -78,7 +79,6 @@
       closed <= 1'b0;
       in_report <= 1'b0;
       end_pending <= 1'b0;
-      count <= 10'd0;
     end else begin
       open <= open_next;
       closed <= open && (close_by_count || close_by_end);
@@ -96,12 +96,25 @@
       end else if (accum_start || close_by_end) begin
         end_pending <= 1'b0;
       end
+    end
+  end
 
-      if (abort || accum_start) begin
-        count <= 10'd0;
-      end else if (report_done) begin
-        count <= count + 10'd1;
-      end
+  // Count reports, clocked only when the count changes and in reset, so that a reset that is low
+  // from power-up loads the count in simulation
+  vce_clock_gate u_count_gate (
+    .clk       (clk),
+    .enable    (!rst_n || abort || accum_start || report_done),
+    .scan_en   (scan_en),
+    .gated_clk (count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count <= 10'd0;
+    end else if (abort || accum_start) begin
+      count <= 10'd0;
+    end else begin
+      count <= count + 10'd1;
     end
   end
 
diff -ruN a/rtl/vce_normalizer.sv b/rtl/vce_normalizer.sv
--- a/rtl/vce_normalizer.sv
+++ b/rtl/vce_normalizer.sv
@@ -48,6 +48,7 @@
   logic [63:0]       head_beat;
   logic [63:0]       egress;
   logic              take;
+  logic              take_clk;
 
   // Select between the two columns
   vce_clock_gate u_select_gate (
@@ -155,25 +156,38 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      est_data <= 48'd0;
-      est_tag <= 16'd0;
       est_valid <= 1'b0;
-      read_pointer <= 4'd0;
-      index <= 12'd0;
       beat_sent <= 1'b0;
       last_sent <= 1'b0;
     end else begin
       est_valid <= est_valid ? !est_ready : head_valid;
-      if (take) begin
-        {est_tag, est_data} <= head_beat;
-        read_pointer <= read_pointer + 4'd1;
-        index <= index + 12'd1;
-      end
       beat_sent <= est_valid && est_ready;
       last_sent <= est_valid && est_ready && est_tag[14];
     end
   end
 
+  // Clock the egress beat, its index and the read pointer only on a take, and in reset so that
+  // a reset that is low from power-up loads them in simulation
+  vce_clock_gate u_take_gate (
+    .clk       (clk),
+    .enable    (!rst_n || take),
+    .scan_en   (scan_en),
+    .gated_clk (take_clk)
+  );
+
+  always_ff @(posedge take_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      est_data <= 48'd0;
+      est_tag <= 16'd0;
+      read_pointer <= 4'd0;
+      index <= 12'd0;
+    end else begin
+      {est_tag, est_data} <= head_beat;
+      read_pointer <= read_pointer + 4'd1;
+      index <= index + 12'd1;
+    end
+  end
+
   // Egress rules, checked in simulation only
 `ifndef SYNTHESIS
   logic        checking;
diff -ruN a/rtl/vce_pilot.sv b/rtl/vce_pilot.sv
--- a/rtl/vce_pilot.sv
+++ b/rtl/vce_pilot.sv
@@ -57,6 +57,7 @@
   logic                   walking;
   logic                   far;
   logic                   arrived;
+  logic                   walk_clk;
   logic                   lfsr_clk;
   logic                   table_clk;
   logic [31:0]            quadrants [32];
@@ -86,15 +87,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  vce_clock_gate u_walk_gate (
+    .clk       (clk),
+    .enable    (walk_start | walking),
+    .scan_en   (scan_en),
+    .gated_clk (walk_clk)
+  );
+
+  always_ff @(posedge walk_clk) begin
     if (walk_start) begin
       distance <= window_start;
       tone <= 5'd0;
-    end else if (walking && far) begin
+    end else if (far) begin
       distance <= distance - 12'd16;
-    end else if (walking && !arrived) begin
+    end else if (!arrived) begin
       distance <= distance - 12'd1;
-    end else if (walking) begin
+    end else begin
       distance <= 12'd1 << window_log2d;
       tone <= tone + 5'd1;
     end
diff -ruN a/rtl/vce_regs.sv b/rtl/vce_regs.sv
--- a/rtl/vce_regs.sv
+++ b/rtl/vce_regs.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic         bridge_request,
   input  logic [9:0]   bridge_address,
@@ -57,6 +58,10 @@
   logic [1:0]  irq_status;
   logic [1:0]  irq_enable;
   logic [3:0]  line;
+  logic        in_reset;
+  logic        response_clk;
+  logic        reports_clk;
+  logic        window_clk;
 
   // Synchronize the request and take each access once
   vce_sync u_request_sync (
@@ -86,11 +91,16 @@
   end
 
   // Hold the response for the hclk side, without reset
-  always_ff @(posedge clk) begin
-    if (access) begin
-      bridge_rdata <= read_value;
-      bridge_error <= refused;
-    end
+  vce_clock_gate u_response_gate (
+    .clk       (clk),
+    .enable    (access),
+    .scan_en   (scan_en),
+    .gated_clk (response_clk)
+  );
+
+  always_ff @(posedge response_clk) begin
+    bridge_rdata <= read_value;
+    bridge_error <= refused;
   end
 
   // Read multiplexer
@@ -139,43 +149,98 @@
     end
   end
 
-  // Datapath registers
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Hold the gates of registers with a reset open while it is asserted. A reset that is low
+  // from power-up has no falling edge, so in simulation they take their reset values on clock
+  // edges, as they do ungated.
+  assign in_reset = !rst_n;
+
+  // Datapath registers, each clocked only by its own write
+  vce_clock_gate u_reports_gate (
+    .clk       (clk),
+    .enable    (in_reset || (write && bridge_address == REPORTS)),
+    .scan_en   (scan_en),
+    .gated_clk (reports_clk)
+  );
+
+  always_ff @(posedge reports_clk or negedge rst_n) begin
     if (!rst_n) begin
       reports <= 10'h200;
+    end else begin
+      reports <= bridge_wdata[9:0];
+    end
+  end
+
+  vce_clock_gate u_window_gate (
+    .clk       (clk),
+    .enable    (in_reset || (write && bridge_address == WINDOW)),
+    .scan_en   (scan_en),
+    .gated_clk (window_clk)
+  );
+
+  always_ff @(posedge window_clk or negedge rst_n) begin
+    if (!rst_n) begin
       window_start <= 12'd0;
       window_log2d <= 3'd0;
     end else begin
-      if (write && bridge_address == REPORTS) begin
-        reports <= bridge_wdata[9:0];
-      end
-      if (write && bridge_address == WINDOW) begin
-        window_start <= bridge_wdata[11:0];
-        window_log2d <= bridge_wdata[18:16];
-      end
+      window_start <= bridge_wdata[11:0];
+      window_log2d <= bridge_wdata[18:16];
     end
   end
 
+  // Line table, one clock gate per field of each line
   for (genvar index = 0; index < 16; index++) begin : g_line
     logic [10:0] seed;
     logic [4:0]  row;
     logic [15:0] recip;
+    logic        selected;
+    logic        seed_clk;
+    logic        row_clk;
+    logic        recip_clk;
+
+    assign selected = write && line == 4'(index);
+
+    vce_clock_gate u_seed_gate (
+      .clk       (clk),
+      .enable    (in_reset || (selected && bridge_address[9:4] == SEED)),
+      .scan_en   (scan_en),
+      .gated_clk (seed_clk)
+    );
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge seed_clk or negedge rst_n) begin
       if (!rst_n) begin
         seed <= 11'(index + 1);
+      end else begin
+        seed <= bridge_wdata[10:0];
+      end
+    end
+
+    vce_clock_gate u_row_gate (
+      .clk       (clk),
+      .enable    (in_reset || (selected && bridge_address[9:4] == ROW)),
+      .scan_en   (scan_en),
+      .gated_clk (row_clk)
+    );
+
+    always_ff @(posedge row_clk or negedge rst_n) begin
+      if (!rst_n) begin
         row <= 5'(index);
+      end else begin
+        row <= bridge_wdata[4:0];
+      end
+    end
+
+    vce_clock_gate u_recip_gate (
+      .clk       (clk),
+      .enable    (in_reset || (selected && bridge_address[9:4] == RECIP)),
+      .scan_en   (scan_en),
+      .gated_clk (recip_clk)
+    );
+
+    always_ff @(posedge recip_clk or negedge rst_n) begin
+      if (!rst_n) begin
         recip <= 16'h0080;
-      end else if (write && line == 4'(index)) begin
-        if (bridge_address[9:4] == SEED) begin
-          seed <= bridge_wdata[10:0];
-        end
-        if (bridge_address[9:4] == ROW) begin
-          row <= bridge_wdata[4:0];
-        end
-        if (bridge_address[9:4] == RECIP) begin
-          recip <= bridge_wdata[15:0];
-        end
+      end else begin
+        recip <= bridge_wdata[15:0];
       end
     end
 
diff -ruN a/rtl/vce_sequencer.sv b/rtl/vce_sequencer.sv
--- a/rtl/vce_sequencer.sv
+++ b/rtl/vce_sequencer.sv
@@ -3,6 +3,7 @@
 module vce_sequencer (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       scan_en,
 
   input  logic       start,
   output logic [2:0] state,
@@ -66,6 +67,13 @@
   logic        issue_clear;
   logic        handed;
   logic        bist_leave;
+  logic        in_reset;
+  logic        sweep_clk;
+  logic        word_clk;
+  logic        maint_change;
+  logic        maint_clk;
+  logic        stage_change;
+  logic        stage_clk;
 
   logic        pass_read;
   logic [2:0]  pass_bank;
@@ -177,19 +185,37 @@
     end
   end
 
+  // Hold the gates of registers with a reset open while it is asserted. A reset that is low
+  // from power-up has no falling edge, so in simulation they take their reset values on clock
+  // edges, as they do ungated.
+  assign in_reset = !rst_n;
+
   // Clear sweep after reset, on START and after BIST
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sweeping <= 1'b1;
-      sweep_addr <= 9'd0;
     end else if (issue_sweep) begin
       sweeping <= sweep_addr != 9'd511;
-      sweep_addr <= sweep_addr + 9'd1;
     end else if ((state == IDLE && start) || (state == BIST && bist_leave)) begin
       sweeping <= 1'b1;
     end
   end
 
+  vce_clock_gate u_sweep_gate (
+    .clk       (clk),
+    .enable    (in_reset || issue_sweep),
+    .scan_en   (scan_en),
+    .gated_clk (sweep_clk)
+  );
+
+  always_ff @(posedge sweep_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sweep_addr <= 9'd0;
+    end else begin
+      sweep_addr <= sweep_addr + 9'd1;
+    end
+  end
+
   // Pilot walk and table state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -208,21 +234,44 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clear_phase <= 1'b0;
-      pass_word <= 12'd0;
       credit <= CREDITS;
     end else begin
       if (issue_read) begin
         clear_phase <= 1'b1;
       end else if (issue_clear) begin
         clear_phase <= 1'b0;
-        pass_word <= pass_word + 12'd1;
       end
       credit <= credit - 4'(issue_read) + 4'(beat_sent);
     end
   end
 
-  // Maintenance requests to the banks
-  always_ff @(posedge clk or negedge rst_n) begin
+  vce_clock_gate u_word_gate (
+    .clk       (clk),
+    .enable    (in_reset || issue_clear),
+    .scan_en   (scan_en),
+    .gated_clk (word_clk)
+  );
+
+  always_ff @(posedge word_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_word <= 12'd0;
+    end else begin
+      pass_word <= pass_word + 12'd1;
+    end
+  end
+
+  // Maintenance requests to the banks, clocked on every issue and once more to clear them
+  assign maint_change = in_reset || issue_sweep || issue_read || issue_clear ||
+                        pass_read || (maint_clear != 8'd0);
+
+  vce_clock_gate u_maint_gate (
+    .clk       (clk),
+    .enable    (maint_change),
+    .scan_en   (scan_en),
+    .gated_clk (maint_clk)
+  );
+
+  always_ff @(posedge maint_clk or negedge rst_n) begin
     if (!rst_n) begin
       maint_read <= 8'd0;
       maint_clear <= 8'd0;
@@ -254,6 +303,18 @@
   // Steer the read-out selects behind every pass or BIST read
   assign pass_read = maint_read != 8'd0;
 
+  // Clock the read-out valids while a read enters or any of them is still set
+  assign stage_change = in_reset || pass_read || bist_read ||
+                        stage1_valid || stage2_valid || stage3_valid || stage4_valid ||
+                        (pair_load != 4'd0) || (column_load != 2'd0) || normalizer_load;
+
+  vce_clock_gate u_stage_gate (
+    .clk       (clk),
+    .enable    (stage_change),
+    .scan_en   (scan_en),
+    .gated_clk (stage_clk)
+  );
+
   always_comb begin
     pass_bank = 3'd0;
     for (int bank = 0; bank < 8; bank++) begin
@@ -263,7 +324,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge stage_clk or negedge rst_n) begin
     if (!rst_n) begin
       stage1_valid <= 1'b0;
       stage2_valid <= 1'b0;
