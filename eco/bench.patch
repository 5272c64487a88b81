Release 1.3 testbench: cases from tests/cases/eco1, the disabled_hop run, the
expected output of each race taken from its weight load's answer, and a
check that unit impulse taps pass the input unchanged. The probe reads the
dropped flag from its new place. The coefficient unit and engine benches
expect a disabled hop's impulse load (specification 4.1), and the configuration
port bench drives its weights_busy input.

--- a/tb/meersburg_se_probe_tb.sv
+++ b/tb/meersburg_se_probe_tb.sv
@@ -62,7 +62,7 @@
       else if (cycles <= real'(CYCLE0_FIRST) || cycles > real'(CYCLE0_LAST) + 0.001)
         bench.fail($sformatf("pass_start %0.2f core cycles after the reference edge, outside %0d to %0d",
                              cycles, CYCLE0_FIRST, CYCLE0_LAST));
-      if (strobe >= 0 && bench.sample[strobe][32])
+      if (strobe >= 0 && bench.sample[strobe][bench.DROPPED_BIT])
         bench.fail($sformatf("sample %0d, which must be dropped, started a pass", strobe));
       fork
         check_output(strobe, strobe_resets);
--- a/tb/meersburg_se_tb.sv
+++ b/tb/meersburg_se_tb.sv
@@ -14,7 +14,7 @@
   localparam int  WINDOW_LAST     = 6;
   localparam int  CUT_LAST        = 4;
   localparam int  CLEAR_CYCLES    = 256;
-  localparam int  MAX_ERRORS      = 8;
+  localparam int  RACES           = 256;
   localparam real AUDIO_PERIOD_NS = 488.28;
 
   // The audio clock starts 13.57 ns late. This keeps every audio edge at
@@ -45,6 +45,11 @@
 
   localparam logic [7:0] CODE_OK   = 8'd0;
   localparam logic [7:0] CODE_BUSY = 8'd5;
+  localparam logic [7:0] NO_RACE   = 8'hFF;
+
+  // Fields of a sample entry
+  localparam int DROPPED_BIT  = 88;
+  localparam int IDENTITY_BIT = 89;
 
   // ==========================================================================
   // Ports
@@ -99,10 +104,11 @@
   string       test_name      = "workload";
   real         core_period_ns = 8.68;
   int          errors         = 0;
+  int          error_limit    = 8;
   bit          checking       = 1'b0;
 
   logic [31:0] command  [COMMAND_WORDS];
-  logic [35:0] sample   [SAMPLE_ENTRIES];
+  logic [91:0] sample   [SAMPLE_ENTRIES];
   logic [67:0] expected [RESPONSE_WORDS];
 
   int          response_total = 0;
@@ -141,6 +147,10 @@
   int          loads_refused       = 0;
   int          loads_accepted      = 0;
 
+  // race outcomes, in the order of the LOAD_RACE commands
+  int          races_answered      = 0;
+  bit          race_disabled [RACES];
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -162,7 +172,7 @@
   task automatic fail(input string message);
     errors++;
     $display("ERROR at %0t ns: %s", $time, message);
-    if (errors >= MAX_ERRORS)
+    if (error_limit > 0 && errors >= error_limit)
       finish_run();
   endtask
 
@@ -225,7 +235,7 @@
     if (samples_strobed < samples_queued && sample_edge[samples_strobed] == audio_edge + 1) begin
       pcm_in_valid = 1'b1;
       pcm_in_data  = sample[samples_strobed][15:0];
-      if (sample[samples_strobed][32]) begin
+      if (sample[samples_strobed][DROPPED_BIT]) begin
         outputs_dropped++;
       end else begin
         optional[samples_strobed]  = 1'b0;
@@ -244,9 +254,27 @@
   // ==========================================================================
   // Sample monitor
   // ==========================================================================
+
+  // The expected output of a sample that follows a race depends on whether
+  // the hops of race r and race r - 1 ran, which their weight loads showed.
+  task automatic expected_output(input int index, output logic [15:0] value);
+    int race;
+    int selection;
+    race      = int'(sample[index][87:80]);
+    selection = 0;
+    if (race != int'(NO_RACE)) begin
+      if (race >= races_answered)
+        fail($sformatf("sample %0d: output depends on race %0d, whose weight load has not been answered", index, race));
+      else
+        selection = (race > 0 && race_disabled[race - 1] ? 2 : 0) + (race_disabled[race] ? 1 : 0);
+    end
+    value = sample[index][16 * selection + 16 +: 16];
+  endtask
+
   always @(negedge audio_clk) begin
-    int     index;
-    longint delay;
+    int          index;
+    longint      delay;
+    logic [15:0] expected_value;
 
     if (!audio_rst_n) begin
       audio_reset_negedges++;
@@ -266,8 +294,12 @@
           delay = audio_edge - sample_edge[index];
           if (delay < WINDOW_FIRST || delay > WINDOW_LAST)
             fail($sformatf("sample %0d: output %0d audio cycles after its reference edge", index, delay));
-          if (pcm_out_data !== sample[index][31:16])
-            fail($sformatf("sample %0d: output expected %h got %h", index, sample[index][31:16], pcm_out_data));
+          expected_output(index, expected_value);
+          if (pcm_out_data !== expected_value)
+            fail($sformatf("sample %0d: output expected %h got %h", index, expected_value, pcm_out_data));
+          if (sample[index][IDENTITY_BIT] && pcm_out_data !== sample[index][15:0])
+            fail($sformatf("sample %0d: output %h differs from its input %h under unit impulse taps",
+                           index, pcm_out_data, sample[index][15:0]));
           window_low  = (delay < window_low)  ? int'(delay) : window_low;
           window_high = (delay > window_high) ? int'(delay) : window_high;
           outputs_checked++;
@@ -427,7 +459,8 @@
   endtask
 
   // A weight load sent right after ENABLE was cleared near a sampling point
-  // must be refused exactly when the hop has started.
+  // must be refused exactly when the hop has started. Its answer is the
+  // race's outcome.
   task automatic check_load_race(input int index);
     logic [31:0] load_status;
     logic [31:0] status_value;
@@ -443,6 +476,11 @@
     else
       fail($sformatf("weight load at the sampling point answered with code %0d while STATUS reads %h",
                      load_status[7:0], status_value));
+    if (races_answered >= RACES)
+      fail("more races than the bench can hold");
+    else
+      race_disabled[races_answered] = load_status[7:0] != CODE_BUSY;
+    races_answered++;
   endtask
 
   task automatic check_reset_start(input int first);
@@ -651,6 +689,10 @@
     $timeformat(-9, 0, "", 0);
     void'($value$plusargs("test=%s", test_name));
 
+    // A limit of 0 runs to the end whatever fails, so that a trace run of
+    // another release covers every cycle.
+    void'($value$plusargs("error_limit=%d", error_limit));
+
     // Vectors
     for (int i = 0; i < COMMAND_WORDS; i++)
       command[i] = '0;
@@ -658,9 +700,9 @@
       sample[i] = '0;
     for (int i = 0; i < RESPONSE_WORDS; i++)
       expected[i] = '0;
-    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, command);
-    $readmemh({"tests/cases/", test_name, ".pcm.hex"}, sample);
-    $readmemh({"tests/cases/", test_name, ".rsp.hex"}, expected);
+    $readmemh({"tests/cases/eco1/", test_name, ".cmd.hex"}, command);
+    $readmemh({"tests/cases/eco1/", test_name, ".pcm.hex"}, sample);
+    $readmemh({"tests/cases/eco1/", test_name, ".rsp.hex"}, expected);
     if (command[0] == '0) begin
       fail({"no command script for test ", test_name});
       finish_run();
@@ -679,7 +721,8 @@
       "parameters":  $display("parameters: WARP written during a pass, hop parameters and ENABLE written around hop ends, in a network pass and in a coefficient unit, a knee below the floor");
       "overrun":     $display("overrun: a second strobe one audio cycle after the first, at an 18 ns core clock, is dropped and sets DROPPED");
       "crossings":   $display("crossings: resets of one domain timed inside the other's clock cycle, drop windows after each release and after short core resets, outputs cut by core resets, the delay line kept over audio resets");
-      "sampling_point": $display("sampling_point: ENABLE cleared around hop sampling points and a weight load sent at once");
+      "sampling_point": $display("sampling_point: ENABLE cleared around hop sampling points and a weight load sent at once, outputs taken by the outcome that each load shows");
+      "disabled_hop": $display("disabled_hop: shaped taps, then hops with ENABLE clear ramping to the unit impulse, a weight load and readback during that load, each reset alone in the ramp, ENABLE set again");
       "saturation":  $display("saturation: full-scale square waves and a worst-case pattern at WARP 127, square waves at WARP -128, extreme gains and features, WARP changed on every sample");
       default:       $display("%s: command script from tests/cases", test_name);
     endcase
--- a/tb/unit/cfg_port_tb.sv
+++ b/tb/unit/cfg_port_tb.sv
@@ -30,7 +30,7 @@
   logic [7:0]  limit_slope;
   logic [7:0]  limit_floor;
   logic [1:0]  release_shift;
-  logic        engine_busy = 1'b0;
+  logic        weights_busy = 1'b0;
   logic        sample_dropped = 1'b0;
   logic        latency_valid = 1'b0;
   logic [7:0]  latency_cycles = '0;
@@ -74,7 +74,7 @@
     .limit_slope           (limit_slope),
     .limit_floor           (limit_floor),
     .release_shift         (release_shift),
-    .engine_busy           (engine_busy),
+    .weights_busy           (weights_busy),
     .sample_dropped        (sample_dropped),
     .latency_valid         (latency_valid),
     .latency_cycles        (latency_cycles),
@@ -326,7 +326,7 @@
     rst_n <= 1'b0;
     armed <= 1'b1;
     clear_done <= 1'b0;
-    engine_busy <= 1'b0;
+    weights_busy <= 1'b0;
     resets++;
     repeat (3) @(negedge clk);
     for (int address = 0; address < 256; address++) begin
@@ -458,7 +458,7 @@
           void'($sscanf(line, "B %d", first));
           wait_quiet();
           @(negedge clk);
-          engine_busy <= 1'(first);
+          weights_busy <= 1'(first);
         end
         "D": begin
           wait_quiet();
--- a/tb/unit/coef_unit_tb.sv
+++ b/tb/unit/coef_unit_tb.sv
@@ -178,16 +178,20 @@
     gain_valid = 1'b0;
   endtask
 
+  // With engine_busy low the load is a disabled hop's, whose targets are the
+  // unit impulse (release 1.3).
   task automatic check_targets();
+    logic [19:0] expected;
     @(negedge clk);
     target_send = 1'b1;
     @(negedge clk);
     target_send = 1'b0;
     for (int n = 0; n < TARGETS; n++) begin
+      expected = engine_busy ? targets[n] : (n == 0 ? 20'h10000 : 20'h00000);
       if (!target_valid || target_index != 6'(n)) begin
         report_error($sformatf("hop %0d: target %0d not valid in its cycle", hops, n));
-      end else if (target_value !== targets[n]) begin
-        report_error($sformatf("hop %0d: h_%0d is %05h, expected %05h", hops, n, target_value, targets[n]));
+      end else if (target_value !== expected) begin
+        report_error($sformatf("hop %0d: h_%0d is %05h, expected %05h", hops, n, target_value, expected));
       end
       @(negedge clk);
     end
--- a/tb/unit/nn_engine_tb.sv
+++ b/tb/unit/nn_engine_tb.sv
@@ -588,9 +588,12 @@
     write_h = 0;
   endtask
 
-  // A hop with the engine disabled samples its parameters and does nothing.
+  // A hop with the engine disabled samples its parameters and runs no work.
+  // From release 1.3 it sends the targets after the next pass, with
+  // engine_busy low, and gives no figure.
   task automatic disabled_hop();
     logic [2:0] slot_before;
+    int         waited;
 
     slot_before   = hop_slot;
     engine_enable = 1'b0;
@@ -598,8 +601,21 @@
     clear_hop_events();
     sample_pass(1'b1);
     repeat (200) @(negedge clk);
+    sample_pass(1'b0);
+    waited = 0;
+    while (tap_load_done_cycle < 0 && waited < HOP_TIMEOUT) begin
+      if (engine_busy)
+        report_error("engine_busy high in a disabled hop");
+      @(negedge clk);
+      waited++;
+    end
+    repeat (4) @(negedge clk);
     if (engine_busy || analysis_done_cycle >= 0 || gains_seen != 0)
       report_error("hop work ran with the engine disabled");
+    if (target_send_cycle <= next_pass_done_cycle || tap_load_done_cycle < 0)
+      report_error("no target load after the pass that follows a disabled hop");
+    if (pass_figures != 0 || ramp_figures != 0)
+      report_error($sformatf("%0d pass and %0d ramp figures in a disabled hop", pass_figures, ramp_figures));
     if (hop_slot != slot_before || hop_norm_shift != 3'd5)
       report_error("disabled hop changed the slot or missed its parameters");
   endtask
