Release 1.3 RTL change (specification sections 3.3, 4.1, 8 and 13): a disabled hop
loads the unit impulse, STATUS BUSY and the weight load check fall when the
coefficient unit is done, and c_place resets to 32, where every hop leaves it.
Applied with patch -p1 to a copy of the tree by eco/eco.mk.

--- a/rtl/cfg_port.sv
+++ b/rtl/cfg_port.sv
@@ -28,7 +28,7 @@
   output logic [1:0]  release_shift,
 
   // status sources
-  input  logic        engine_busy,
+  input  logic        weights_busy,
   input  logic        sample_dropped,
   input  logic        latency_valid,
   input  logic [7:0]  latency_cycles,
@@ -264,7 +264,7 @@
       check_code = UNKNOWN_TYPE;
     end else if (remaining != 12'd0 && !range_valid) begin
       check_code = BAD_ADDRESS;
-    end else if (packet_type == WEIGHT_LOAD && (engine_enable || engine_busy)) begin
+    end else if (packet_type == WEIGHT_LOAD && (engine_enable || weights_busy)) begin
       check_code = BUSY;
     end else begin
       check_code = OK;
@@ -603,7 +603,7 @@
   end
 
   assign overrun = dropped || pass_late || ramp_late || latency_late;
-  assign status  = {long_packet, latency_late, ramp_late, pass_late, dropped, engine_busy, overrun};
+  assign status  = {long_packet, latency_late, ramp_late, pass_late, dropped, weights_busy, overrun};
 
   // largest figures since the last clear
   assign pass_raise    = pass_cycles_valid && pass_cycles > pass_max;
@@ -735,6 +735,6 @@
     !history_read_ack || history_read_request);
 
   weight_write_idle : assert property (@(posedge clk) disable iff (!rst_n)
-    !write_weight || (!engine_enable && !engine_busy));
+    !write_weight || (!engine_enable && !weights_busy));
 
 endmodule
--- a/rtl/coef_unit.sv
+++ b/rtl/coef_unit.sv
@@ -665,8 +665,10 @@
   end
 
   always_ff @(posedge unit_clk or negedge rst_n) begin
+    // c_place starts where every hop leaves it, so that the first hop's
+    // PHASE_EXP takes as long as the others.
     if (!rst_n) begin
-      c_place      <= '0;
+      c_place      <= 6'd32;
       sum_count    <= '0;
       sum_pending  <= 1'b0;
       diff_pending <= 1'b0;
@@ -749,9 +751,32 @@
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
--- a/rtl/meersburg_se.sv
+++ b/rtl/meersburg_se.sv
@@ -121,6 +121,7 @@
   logic [19:0] target_value;
   logic        tap_load_done;
   logic        engine_busy;
+  logic        weights_busy;
 
   // band analysis access to the state SRAM
   logic        band_request;
@@ -305,6 +306,7 @@
     .target_send          (target_send),
     .tap_load_done        (tap_load_done),
     .engine_busy          (engine_busy),
+    .weights_busy         (weights_busy),
     .band_request         (band_request),
     .band_write           (band_write),
     .band_address         (band_address),
@@ -442,7 +444,7 @@
     .limit_slope           (limit_slope),
     .limit_floor           (limit_floor),
     .release_shift         (release_shift),
-    .engine_busy           (engine_busy),
+    .weights_busy          (weights_busy),
     .sample_dropped        (sample_dropped),
     .latency_valid         (latency_valid),
     .latency_cycles        (latency_cycles),
--- a/rtl/nn_engine.sv
+++ b/rtl/nn_engine.sv
@@ -39,6 +39,7 @@
   output logic        target_send,
   input  logic        tap_load_done,
   output logic        engine_busy,
+  output logic        weights_busy,
 
   // band analysis access to the state SRAM
   input  logic        band_request,
@@ -185,6 +186,9 @@
             hop_state      <= HOP_ANALYSIS;
             engine_busy    <= 1'b1;
             analysis_start <= 1'b1;
+          end else if (hop_sample) begin
+            // disabled hop: impulse load, engine_busy stays low
+            hop_state      <= HOP_WAIT_PASS;
           end
         end
         HOP_ANALYSIS: begin
@@ -211,7 +215,9 @@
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
@@ -221,6 +227,10 @@
     end
   end
 
+  // The weights are free once the coefficient unit is done. The tap load
+  // after it may wait for a sample that never comes, and reads no weight.
+  assign weights_busy = engine_busy & (hop_state < HOP_WAIT_PASS);
+
   // The tap load must follow the pass of the sample after the hop's last
   // sample, whichever of that pass and the coefficient unit ends first.
   always_ff @(posedge open_clk or negedge rst_n) begin
@@ -300,7 +310,8 @@
   end
 
   assign pass_figure = final_state_write;
-  assign ramp_figure = (hop_state == HOP_TAP_LOAD) & tap_load_done & ~stream_paused;
+  // A disabled hop's load (engine_busy low) gives no ramp figure.
+  assign ramp_figure = (hop_state == HOP_TAP_LOAD) & tap_load_done & ~stream_paused & engine_busy;
 
   always_ff @(posedge open_clk or negedge rst_n) begin
     if (!rst_n) begin
