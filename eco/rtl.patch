Release 1.3 RTL change (specification sections 4.1 and 13): a disabled hop loads the unit impulse.
Applied with patch -p1 to a copy of the tree by eco/eco.mk.

--- a/rtl/coef_unit.sv
+++ b/rtl/coef_unit.sv
@@ -749,9 +749,32 @@
     end
   end
 
+  // With engine_busy low the load is a disabled hop's, and the targets are
+  // the unit impulse (65,536 with target_send, then 0) in place of the h
+  // ring, which still turns once. Kit buffers share the select's 20 loads
+  // to keep every net within the fanout limit of 8.
+  logic [2:0]  impulse_select;
+  logic [19:0] target_word;
+
+  for (genvar b = 0; b < 3; b++) begin : g_impulse_select
+    sg13g2_buf_2 select_buffer (
+      .A (engine_busy),
+      .X (impulse_select[b])
+    );
+  end
+
+  always_comb begin
+    for (int i = 0; i < 20; i++) begin
+      if (impulse_select[i / 7])
+        target_word[i] = h_ring[0][i];
+      else
+        target_word[i] = (i == 16) ? target_send : 1'b0;
+    end
+  end
+
   always_ff @(posedge target_clk) begin
     target_index <= target_next;
-    target_value <= h_ring[0];
+    target_value <= target_word;
   end
 
   // ==========================================================================
--- a/rtl/nn_engine.sv
+++ b/rtl/nn_engine.sv
@@ -185,6 +185,9 @@
             hop_state      <= HOP_ANALYSIS;
             engine_busy    <= 1'b1;
             analysis_start <= 1'b1;
+          end else if (hop_sample) begin
+            // disabled hop: impulse load, engine_busy stays low
+            hop_state      <= HOP_WAIT_PASS;
           end
         end
         HOP_ANALYSIS: begin
@@ -211,7 +214,9 @@
           if (tap_load_done) begin
             hop_state   <= HOP_IDLE;
             engine_busy <= 1'b0;
-            hop_slot    <= hop_slot + 3'd1;
+            // a disabled hop's load steps no history slot
+            if (engine_busy)
+              hop_slot  <= hop_slot + 3'd1;
           end
         end
         default: begin
@@ -300,7 +305,8 @@
   end
 
   assign pass_figure = final_state_write;
-  assign ramp_figure = (hop_state == HOP_TAP_LOAD) & tap_load_done & ~stream_paused;
+  // A disabled hop's load (engine_busy low) gives no ramp figure.
+  assign ramp_figure = (hop_state == HOP_TAP_LOAD) & tap_load_done & ~stream_paused & engine_busy;
 
   always_ff @(posedge open_clk or negedge rst_n) begin
     if (!rst_n) begin
