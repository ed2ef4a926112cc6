diff --git a/tb/unit/slice_tb.sv b/tb/unit/slice_tb.sv
index feed6e5..0242b28 100644
--- a/tb/unit/slice_tb.sv
+++ b/tb/unit/slice_tb.sv
@@ -9,6 +9,15 @@ module slice_tb;
   localparam int COMMIT_SPACING = (LANES == 4) ? 6 : 7;
   localparam int RX_LATENCY = 4;
 
+  // RX out parts by the difference from the estimate: -2048, -2049, below -2049, above 2047, and
+  // an RX in of -2048 against a zero estimate
+  localparam int EDGE_CLASSES = 5;
+  localparam int EDGE_AT_MINIMUM = 0;
+  localparam int EDGE_BELOW = 1;
+  localparam int EDGE_FAR_BELOW = 2;
+  localparam int EDGE_ABOVE = 3;
+  localparam int EDGE_ZERO_ESTIMATE = 4;
+
   // set 7 holds coefficients of exactly one half, so that its sums often end
   // in exactly half an LSB and the rounding is seen
   localparam int HALF_SET = 7;
@@ -69,6 +78,7 @@ module slice_tb;
   int          saturated_estimates;
   int          saturated_samples;
   int          halfway_sums;
+  int          edge_count [4][EDGE_CLASSES];
 
   canceller_slice dut (.*);
 
@@ -88,6 +98,17 @@ module slice_tb;
     return value[11:0];
   endfunction
 
+  // RX out is symmetric, so that every output has a negation
+  function automatic logic [11:0] sat_output(longint value);
+    if (value > 2047) begin
+      return 12'h7ff;
+    end
+    if (value < -2047) begin
+      return 12'h801;
+    end
+    return value[11:0];
+  endfunction
+
   function automatic logic [23:0] random_sample(int shift);
     logic [11:0] sample_i;
     logic [11:0] sample_q;
@@ -123,6 +144,36 @@ module slice_tb;
     return {estimate_i, estimate_q};
   endfunction
 
+  // RX in for one part whose difference from the estimate falls in the class, or the
+  // random part where the estimate rules the class out
+  function automatic logic [11:0] edge_part(int class_index, int estimate, logic [11:0] random_part);
+    case (class_index)
+      EDGE_AT_MINIMUM: begin
+        if (estimate >= 0) begin
+          return 12'(estimate - 2048);
+        end
+      end
+      EDGE_BELOW: begin
+        if (estimate >= 1) begin
+          return 12'(estimate - 2049);
+        end
+      end
+      EDGE_FAR_BELOW: begin
+        if (estimate >= 2) begin
+          return 12'h800;
+        end
+      end
+      EDGE_ABOVE: begin
+        if (estimate <= -1) begin
+          return 12'h7ff;
+        end
+      end
+      default: begin
+      end
+    endcase
+    return random_part;
+  endfunction
+
   function automatic stimulus_t idle(logic rst_n);
     stimulus_t s;
     s = '0;
@@ -160,6 +211,7 @@ module slice_tb;
     int          spacing;
     int          final_reset;
     bit          saturated;
+    int          aimed;
     logic [23:0] entry [];
     logic [23:0] coefficient [];
     logic [47:0] sweep_hold;
@@ -265,6 +317,18 @@ module slice_tb;
         estimate_in_cycle[i] = estimate_in_cycle[i - 1];
       end
     end
+
+    // every other RX sample aimed at a difference of -2048, -2049, below or above full scale
+    aimed = 0;
+    for (int i = RESET_CYCLES; i < total_cycles - 1; i++) begin
+      if (plan[i].rx_in_strobe && $urandom_range(1) == 1) begin
+        for (int part = 0; part < 4; part++) begin
+          plan[i].rx_in_data[12*part +: 12] = edge_part((aimed + part) % 4, signed12(estimate_in_cycle[i+1][12*part +: 12]),
+                                                        plan[i].rx_in_data[12*part +: 12]);
+        end
+        aimed++;
+      end
+    end
   endtask
 
   task automatic check_cycle(int t);
@@ -296,8 +360,13 @@ module slice_tb;
 
     for (int part = 0; part < 4; part++) begin
       difference = longint'(signed12(plan[u].rx_in_data[12*part +: 12])) - longint'(signed12(estimate_in_cycle[u+1][12*part +: 12]));
-      expected[12*part +: 12] = sat12(difference);
+      expected[12*part +: 12] = sat_output(difference);
       saturated_samples += int'(difference != longint'(signed12(expected[12*part +: 12])));
+      edge_count[part][EDGE_AT_MINIMUM] += int'(difference == -2048);
+      edge_count[part][EDGE_BELOW] += int'(difference == -2049);
+      edge_count[part][EDGE_FAR_BELOW] += int'(difference < -2049);
+      edge_count[part][EDGE_ABOVE] += int'(difference > 2047);
+      edge_count[part][EDGE_ZERO_ESTIMATE] += int'(estimate_in_cycle[u+1][12*part +: 12] == 12'h0 && plan[u].rx_in_data[12*part +: 12] == 12'h800);
     end
     sample_checks++;
     if (rx_out_data !== expected) begin
@@ -354,6 +423,19 @@ module slice_tb;
              LANES, ORDERS, seed, FRAMES, commits_new, commits_old, commits_zero, saturated_estimates, halfway_sums);
     $display("slice_tb: %0d strobe checks, %0d sample checks (%0d saturated parts), %0d errors",
              strobe_checks, sample_checks, saturated_samples, errors);
+
+    // each part of both chains must have met every class
+    for (int part = 0; part < 4; part++) begin
+      $display("slice_tb: chain %s %s: %0d at -2048, %0d at -2049, %0d below -2049, %0d above 2047, %0d at RX in -2048 with a zero estimate",
+               (part < 2) ? "a" : "b", (part % 2 == 0) ? "Q" : "I", edge_count[part][EDGE_AT_MINIMUM], edge_count[part][EDGE_BELOW],
+               edge_count[part][EDGE_FAR_BELOW], edge_count[part][EDGE_ABOVE], edge_count[part][EDGE_ZERO_ESTIMATE]);
+      for (int group = 0; group < EDGE_CLASSES; group++) begin
+        if (edge_count[part][group] == 0) begin
+          errors++;
+          $error("slice_tb: chain %s %s never met edge class %0d", (part < 2) ? "a" : "b", (part % 2 == 0) ? "Q" : "I", group);
+        end
+      end
+    end
     if (errors != 0 || sample_checks < FRAMES || commits_new == 0 || commits_old == 0 || commits_zero == 0 || halfway_sums == 0) begin
       $fatal(1, "slice_tb: FAIL");
     end
diff --git a/tb/unit/top_units_tb.sv b/tb/unit/top_units_tb.sv
index 5c5b603..ed9bae4 100644
--- a/tb/unit/top_units_tb.sv
+++ b/tb/unit/top_units_tb.sv
@@ -17,6 +17,9 @@ module top_units_tb;
   localparam logic [11:0] REF_STATUS = 12'h120;
   localparam logic [11:0] TAP = 12'h200;
 
+  // STATUS[15:12], METAL_REVISION, reads 1 since the first metal-only change
+  localparam logic [31:0] METAL_REVISION_FIELD = 32'h0000_1000;
+
   // clocks with coincident rising edges, axi at half the core rate
   logic core_clk = 1'b1;
   logic axi_clk = 1'b0;
@@ -768,7 +771,9 @@ module top_units_tb;
     expect_read(12'h280, 32'h0, SLVERR);
     expect_write(CONTROL, 32'hFFFF_FFFE, 4'hF, OKAY);
     expect_read(CONTROL, 32'h0, OKAY);
-    expect_read(STATUS, 32'h0, OKAY);
+    expect_read(STATUS, METAL_REVISION_FIELD | 32'h0, OKAY);
+    expect_write(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
+    expect_read(STATUS, METAL_REVISION_FIELD | 32'h0, OKAY);
 
     // register bus
     expect_write(DELAY + 12'h8, 32'hABCD_0055, 4'hF, OKAY);
@@ -793,7 +798,7 @@ module top_units_tb;
       check(memory[k % 4][k % 2][{3'(2 + k / SET_WORDS), 5'(k % SET_WORDS)}] == 48'(k * 48'h10001 + 1),
             $sformatf("coefficient word %0d not in memory", k));
     end
-    expect_read(STATUS, 32'h0, OKAY);
+    expect_read(STATUS, METAL_REVISION_FIELD | 32'h0, OKAY);
 
     // a write to the set in use is dropped; write one to clear
     writes_before = write_count;
@@ -801,9 +806,11 @@ module top_units_tb;
     coef_valid = 1'b0;
     wait_writes_done();
     check(write_count == writes_before, "write to the set in use was not dropped");
-    expect_read(STATUS, 32'h100, OKAY);
+    expect_read(STATUS, METAL_REVISION_FIELD | 32'h100, OKAY);
+    expect_write(STATUS, 32'h0000_F000, 4'hF, OKAY);
+    expect_read(STATUS, METAL_REVISION_FIELD | 32'h100, OKAY);
     expect_write(STATUS, 32'h100, 4'hF, OKAY);
-    expect_read(STATUS, 32'h0, OKAY);
+    expect_read(STATUS, METAL_REVISION_FIELD | 32'h0, OKAY);
 
     // set switch while words for the new set are queued; later words for it are dropped
     while (!op_first) begin
@@ -832,7 +839,7 @@ module top_units_tb;
     end
     check(write_count == writes_before + 4, "words accepted after the request were written");
     wait_core(2 * FRAME_CYCLES);
-    expect_read(STATUS, 32'h101, OKAY);
+    expect_read(STATUS, METAL_REVISION_FIELD | 32'h101, OKAY);
     expect_read(SET_SELECT, 32'h1, OKAY);
     wait_core(2 * FRAME_CYCLES);
     check(sweep_read_set == 1, "sweeps do not read the new set");
@@ -846,7 +853,7 @@ module top_units_tb;
     coef_valid = 1'b0;
     wait_writes_done();
     check(write_count == writes_before + SET_WORDS, "refill of the old set lost words");
-    expect_read(STATUS, 32'h1, OKAY);
+    expect_read(STATUS, METAL_REVISION_FIELD | 32'h1, OKAY);
 
     // a later request replaces a pending one
     while (!op_first) begin
@@ -866,7 +873,7 @@ module top_units_tb;
     join
     wait_writes_done();
     wait_core(2 * FRAME_CYCLES);
-    expect_read(STATUS, 32'h4, OKAY);
+    expect_read(STATUS, METAL_REVISION_FIELD | 32'h4, OKAY);
 
     // register bus access cut by an axi reset at each cycle of the transfer
     register_latency = 20;
@@ -915,7 +922,7 @@ module top_units_tb;
       join
       restart_frames();
       expect_read(DELAY + 12'h1C, 32'h0, OKAY);
-      expect_read(STATUS, 32'h0, OKAY);
+      expect_read(STATUS, METAL_REVISION_FIELD | 32'h0, OKAY);
     end
 
     // a response that is already valid survives a core reset
