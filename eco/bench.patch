diff --git a/tb/fragaria_model.sv b/tb/fragaria_model.sv
index dc27fe0..8ee5952 100644
--- a/tb/fragaria_model.sv
+++ b/tb/fragaria_model.sv
@@ -7,6 +7,10 @@ package fragaria_model;
   localparam int CHAINS = 8;
   localparam int SET_COUNT = 8;
 
+  // STATUS[15:12], the count of metal-only changes since release 1.1
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [31:0] STATUS_FIELDS = 32'h0000_F137;
+
   typedef logic [COMPLEX_BITS-1:0] complex_t;
   typedef complex_t entry_vector_t [ENTRIES];
   typedef complex_t chain_vector_t [CHAINS];
@@ -23,6 +27,17 @@ package fragaria_model;
     return int'(value);
   endfunction
 
+  // RX out leaves -2048 out, so that every output has a negation
+  function automatic int sat_symmetric(longint value);
+    if (value > 2047) begin
+      return 2047;
+    end
+    if (value < -2047) begin
+      return -2047;
+    end
+    return int'(value);
+  endfunction
+
   function automatic longint round_shift(longint value, int shift);
     longint half;
     half = longint'(1) << (shift - 1);
@@ -101,8 +116,8 @@ package fragaria_model;
   function automatic complex_t cancel(complex_t received, complex_t estimate);
     int out_i;
     int out_q;
-    out_i = sat12(longint'(real_part(received)) - real_part(estimate));
-    out_q = sat12(longint'(imag_part(received)) - imag_part(estimate));
+    out_i = sat_symmetric(longint'(real_part(received)) - real_part(estimate));
+    out_q = sat_symmetric(longint'(imag_part(received)) - imag_part(estimate));
     return pack(out_i, out_q);
   endfunction
 
diff --git a/tb/fragaria_tb.sv b/tb/fragaria_tb.sv
index 578e298..a7b0256 100644
--- a/tb/fragaria_tb.sv
+++ b/tb/fragaria_tb.sv
@@ -52,6 +52,19 @@ module fragaria_tb;
   // the bench starts frames a while after a reset
   localparam int TX_SETTLE = 32;
 
+  // stimulus modes at the edges of the RX output range
+  localparam int TX_EDGES = 5;
+  localparam int RX_EDGES = 5;
+
+  // classes of RX output parts: a difference of -2048, -2049, -2050 or below, 2048 or above, and an
+  // RX in of -2048 with the estimate cleared
+  localparam int EDGE_CLASSES = 5;
+  localparam int EDGE_AT_MINIMUM = 0;
+  localparam int EDGE_BELOW = 1;
+  localparam int EDGE_FAR_BELOW = 2;
+  localparam int EDGE_ABOVE = 3;
+  localparam int EDGE_DISABLED = 4;
+
   // register kinds
   localparam int KIND_UNMAPPED = 0;
   localparam int KIND_CONTROL = 1;
@@ -185,6 +198,11 @@ module fragaria_tb;
   int rx_period;
   int rx_mode;
 
+  // output parts counted by edge class, from samples whose estimate is certain
+  int edge_count [CHAINS][2][EDGE_CLASSES];
+  int edge_samples_sent;
+  int edge_frames_sent;
+
   // receive output as last sampled
   logic [BUS_BITS-1:0] previous_rx_out;
 
@@ -338,17 +356,86 @@ module fragaria_tb;
     endcase
   endfunction
 
+  // the negating set turns TX part x into the estimate -x, and -2048 into 2047
+  function automatic int edge_transmit_part(int index);
+    case (index % 7)
+      0: return -2047;
+      1: return -1;
+      2: return 1;
+      3: return -2;
+      4: return 0;
+      5: return 2047;
+      default: return -2048;
+    endcase
+  endfunction
+
   function automatic logic [BUS_BITS-1:0] random_samples(int mode);
     logic [BUS_BITS-1:0] bus;
     int scale;
     scale = random_range(4, 11);
     for (int t = 0; t < STREAMS; t++) begin
-      if (mode == 0) begin
+      if (mode == TX_EDGES) begin
+        bus[t*COMPLEX_BITS +: COMPLEX_BITS] = pack(edge_transmit_part(edge_frames_sent + t), edge_transmit_part(edge_frames_sent + t + 1));
+      end else if (mode == 0) begin
         bus[t*COMPLEX_BITS +: COMPLEX_BITS] = pack(random_range(-(1 << scale), (1 << scale) - 1), random_range(-(1 << scale), (1 << scale) - 1));
       end else begin
         bus[t*COMPLEX_BITS +: COMPLEX_BITS] = pack(random_part(mode), random_part(mode));
       end
     end
+    if (mode == TX_EDGES) begin
+      edge_frames_sent++;
+    end
+    return bus;
+  endfunction
+
+  // RX in for one part that puts the difference from the estimate in an edge class, or at
+  // random where the estimate rules the class out
+  function automatic int edge_receive_part(int class_index, int estimate);
+    case (class_index)
+      EDGE_AT_MINIMUM: begin
+        if (estimate >= 0) begin
+          return estimate - 2048;
+        end
+      end
+      EDGE_BELOW: begin
+        if (estimate >= 1) begin
+          return estimate - 2049;
+        end
+      end
+      EDGE_FAR_BELOW: begin
+        if (estimate >= 2) begin
+          return -2048;
+        end
+      end
+      EDGE_ABOVE: begin
+        if (estimate <= -1) begin
+          return 2047;
+        end
+      end
+      default: begin
+      end
+    endcase
+    return random_range(-2048, 2047);
+  endfunction
+
+  // RX samples aimed at the estimate that the model gives them; the class turns with each
+  // sample and differs between parts
+  function automatic logic [BUS_BITS-1:0] edge_samples();
+    frame_record frame;
+    complex_t estimate;
+    logic [BUS_BITS-1:0] bus;
+    frame = null;
+    foreach (frames[i]) begin
+      if (frames[i].strobe <= cycle - ESTIMATE_DELAY) begin
+        frame = frames[i];
+      end
+    end
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      estimate = (frame != null && frame.count > 0) ? frame.candidate[0][chain] : '0;
+      bus[chain*COMPLEX_BITS +: COMPLEX_BITS] = pack(edge_receive_part((edge_samples_sent + 2 * chain) % EDGE_CLASSES, real_part(estimate)),
+                                                     edge_receive_part((edge_samples_sent + 2 * chain + 1) % EDGE_CLASSES, imag_part(estimate)));
+    end
+    edge_samples_sent++;
     return bus;
   endfunction
 
@@ -583,6 +670,32 @@ module fragaria_tb;
     end
   endfunction
 
+  function automatic void count_edges(logic [BUS_BITS-1:0] received, chain_vector_t estimates, bit enabled);
+    int sample;
+    int difference;
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      for (int part = 0; part < 2; part++) begin
+        sample = (part == 0) ? real_part(stream_of(received, chain)) : imag_part(stream_of(received, chain));
+        difference = sample - ((part == 0) ? real_part(estimates[chain]) : imag_part(estimates[chain]));
+        if (difference == -2048) begin
+          edge_count[chain][part][EDGE_AT_MINIMUM]++;
+        end
+        if (difference == -2049) begin
+          edge_count[chain][part][EDGE_BELOW]++;
+        end
+        if (difference < -2049) begin
+          edge_count[chain][part][EDGE_FAR_BELOW]++;
+        end
+        if (difference > 2047) begin
+          edge_count[chain][part][EDGE_ABOVE]++;
+        end
+        if (!enabled && sample == -2048) begin
+          edge_count[chain][part][EDGE_DISABLED]++;
+        end
+      end
+    end
+  endfunction
+
   // model: receive output of one sample
   function automatic void check_rx_sample(longint input_cycle, logic [BUS_BITS-1:0] received, logic [BUS_BITS-1:0] observed);
     frame_record frame;
@@ -590,6 +703,18 @@ module fragaria_tb;
     bit any_match;
     bit enabled_match;
     complex_t expected;
+    chain_vector_t estimates;
+
+    // -2048 has no negation, so RX out never carries it
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      if (real_part(stream_of(observed, chain)) == -2048) begin
+        report_error($sformatf("rx chain %0d I leaves as -2048 (rx in %h), outside the symmetric range -2047..2047", chain, stream_of(received, chain)));
+      end
+      if (imag_part(stream_of(observed, chain)) == -2048) begin
+        report_error($sformatf("rx chain %0d Q leaves as -2048 (rx in %h), outside the symmetric range -2047..2047", chain, stream_of(received, chain)));
+      end
+    end
+
     frame = null;
     foreach (frames[i]) begin
       if (frames[i].strobe <= input_cycle - ESTIMATE_DELAY) begin
@@ -601,10 +726,12 @@ module fragaria_tb;
     if (frame == null) begin
       for (int chain = 0; chain < CHAINS; chain++) begin
         expected = cancel(stream_of(received, chain), '0);
+        estimates[chain] = '0;
         if (stream_of(observed, chain) !== expected) begin
           report_error($sformatf("rx chain %0d, sample in at cycle %0d with no frame: got %h, expected %h", chain, input_cycle, stream_of(observed, chain), expected));
         end
       end
+      count_edges(received, estimates, 0);
       return;
     end
 
@@ -641,6 +768,12 @@ module fragaria_tb;
         frame.remove(i);
       end
     end
+    if (frame.count == 1) begin
+      for (int chain = 0; chain < CHAINS; chain++) begin
+        estimates[chain] = frame.candidate[0][chain];
+      end
+      count_edges(received, estimates, frame.candidate_set[0] >= 0);
+    end
 
     if (measure_samples && enabled_match) begin
       for (int chain = 0; chain < CHAINS; chain++) begin
@@ -767,9 +900,12 @@ module fragaria_tb;
     longint sampled;
     sampled = read_first + STATUS_DELAY;
     expected = status_history[sampled % STATUS_HISTORY];
-    if ((data & ~32'h0000_0137) != 0) begin
+    if ((data & ~STATUS_FIELDS) != 0) begin
       report_error($sformatf("STATUS reserved bits set: %h", data));
     end
+    if (data[15:12] !== METAL_REVISION) begin
+      report_error($sformatf("STATUS METAL_REVISION reads %0d, expected %0d", data[15:12], METAL_REVISION));
+    end
     if (expected.cycle != sampled) begin
       report_error($sformatf("bench: no STATUS state kept for cycle %0d", sampled));
       return;
@@ -1311,7 +1447,13 @@ module fragaria_tb;
     int slot;
     logic [BUS_BITS-1:0] data;
     strobe = rx_running && cycle >= rx_next;
-    data = strobe ? random_samples(rx_mode) : random_bus();
+    if (!strobe) begin
+      data = random_bus();
+    end else if (rx_mode == RX_EDGES) begin
+      data = edge_samples();
+    end else begin
+      data = random_samples(rx_mode);
+    end
     if (strobe) begin
       rx_next = cycle + rx_period;
       slot = int'((cycle + RX_LATENCY) % SLOTS);
@@ -2271,6 +2413,98 @@ module fragaria_tb;
     drain();
   endtask
 
+  // coefficient -1.0 on entry 3c, the present y of stream c, so that the estimate of chain c
+  // is the negated TX sample of stream c
+  task automatic queue_negating_set(int set);
+    complex_t coefficients [ENTRIES];
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      for (int e = 0; e < ENTRIES; e++) begin
+        coefficients[e] = '0;
+      end
+      coefficients[3 * chain] = pack(-2048, 0);
+      for (int word = 0; word < SET_WORDS; word++) begin
+        coef_words.push_back(coefficient_word(chain, set, word, coefficients[2 * word + 1], coefficients[2 * word]));
+      end
+    end
+  endtask
+
+  function automatic void check_edges();
+    string names [EDGE_CLASSES];
+    int fewest [EDGE_CLASSES];
+    names = '{"a difference of -2048", "a difference of -2049", "a difference below -2049", "a difference above 2047",
+              "an RX in of -2048 with ENABLE 0"};
+    for (int group = 0; group < EDGE_CLASSES; group++) begin
+      fewest[group] = -1;
+    end
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      for (int part = 0; part < 2; part++) begin
+        for (int group = 0; group < EDGE_CLASSES; group++) begin
+          if (edge_count[chain][part][group] == 0) begin
+            report_error($sformatf("rx chain %0d %s never met %s", chain, (part == 0) ? "I" : "Q", names[group]));
+          end
+          if (fewest[group] < 0 || edge_count[chain][part][group] < fewest[group]) begin
+            fewest[group] = edge_count[chain][part][group];
+          end
+        end
+      end
+    end
+    $display("RX out edges, fewest samples of one part: %0d at -2048, %0d at -2049, %0d below -2049, %0d above 2047, %0d at RX in -2048 with ENABLE 0",
+             fewest[EDGE_AT_MINIMUM], fewest[EDGE_BELOW], fewest[EDGE_FAR_BELOW], fewest[EDGE_ABOVE], fewest[EDGE_DISABLED]);
+  endfunction
+
+  task automatic test_metal();
+    logic [31:0] status;
+
+    // METAL_REVISION reads 1 from reset and through writes of ones
+    read_register(12'h008, status);
+    write_register(12'h008, 32'hFFFF_FFFF);
+    read_register(12'h008, status);
+    write_register(12'h008, 32'h0000_F000);
+    read_register(12'h008, status);
+
+    // no frame yet, so the estimate is clear and an RX in of -2048 leaves as -2047
+    rx_mode = RX_EDGES;
+    rx_next = cycle + 3;
+    rx_running = 1;
+    wait_cycles(10 * FRAME_CYCLES);
+
+    // known estimates: the negating set and TX parts that it turns into 2047, 2, 1, 0, -1 and -2047;
+    // RX in is then aimed at differences of -2048, -2049, -2050 and below, and above 2047
+    queue_negating_set(1);
+    wait_coef_idle();
+    tx_mode = TX_EDGES;
+    bring_up(1, 0, 7, 0);
+    wait_cycles(45 * FRAME_CYCLES);
+
+    // a drop sets WRITE_DROPPED beside METAL_REVISION, and a write of ones clears the drop alone
+    coef_words.push_back(coefficient_word(3, 1, 4, random_coefficient(6), random_coefficient(6)));
+    wait_coef_idle();
+    wait_writes_done();
+    read_register(12'h008, status);
+    write_register(12'h008, 32'h0000_F000);
+    read_register(12'h008, status);
+    write_register(12'h008, 32'hFFFF_FFFF);
+    read_register(12'h008, status);
+
+    // ENABLE 0 in traffic clears the estimate
+    write_register(12'h000, 32'h0);
+    wait_cycles(12 * FRAME_CYCLES);
+    write_register(12'h000, 32'h1);
+    wait_cycles(4 * FRAME_CYCLES);
+
+    // random traffic at full scale through the negating set, then through a random set
+    tx_mode = 2;
+    rx_mode = 2;
+    wait_cycles(15 * FRAME_CYCLES);
+    load_set(2, 11);
+    switch_to(2, 400);
+    tx_mode = 1;
+    rx_mode = 1;
+    wait_cycles(15 * FRAME_CYCLES);
+    check_edges();
+    drain();
+  endtask
+
   initial begin
     cycle = 0;
     set_word_total = CHAINS * SET_WORDS;
@@ -2284,7 +2518,14 @@ module fragaria_tb;
       chain_samples[chain] = 0;
       chain_first[chain] = 0;
       chain_last[chain] = 0;
+      for (int part = 0; part < 2; part++) begin
+        for (int group = 0; group < EDGE_CLASSES; group++) begin
+          edge_count[chain][part][group] = 0;
+        end
+      end
     end
+    edge_samples_sent = 0;
+    edge_frames_sent = 0;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
@@ -2392,6 +2633,7 @@ module fragaria_tb;
       "fullscale": test_fullscale();
       "registers": test_registers();
       "backpressure": test_backpressure();
+      "metal": test_metal();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/coefficient_reset_tb.sv b/tb/coefficient_reset_tb.sv
index ca1056e..6b21248 100644
--- a/tb/coefficient_reset_tb.sv
+++ b/tb/coefficient_reset_tb.sv
@@ -541,6 +541,7 @@ module coefficient_reset_tb;
     value[4] = request_active && when >= request_cycle + 2;
     value[5] = writes_pending(when);
     value[8] = write_dropped;
+    value[15:12] = METAL_REVISION;
     return value;
   endfunction
 
@@ -695,9 +696,9 @@ module coefficient_reset_tb;
             last_status = s_axi_rdata;
             status_checks++;
             if (s_axi_rdata !== status_expected) begin
-              report_error($sformatf("STATUS read with handshake in cycle %0d gave %h, expected %h (set %0d, switch pending %0d, writes pending %0d, dropped %0d)",
+              report_error($sformatf("STATUS read with handshake in cycle %0d gave %h, expected %h (set %0d, switch pending %0d, writes pending %0d, dropped %0d, metal revision %0d)",
                                      read.handshake, s_axi_rdata, status_expected, status_expected[2:0], status_expected[4],
-                                     status_expected[5], status_expected[8]));
+                                     status_expected[5], status_expected[8], status_expected[15:12]));
             end
           end else if (read.address == IDENT) begin
             if (s_axi_rdata !== ident_value()) begin
