--- a/tb/belluno_tb.sv
+++ b/tb/belluno_tb.sv
@@ -28,6 +28,10 @@
   localparam int  RING_LATENCY_LIMIT = 12;
   localparam int  SNAPSHOT_AGE       = 24;
   localparam int  CONFIG_DELAY       = 16;
+  localparam int  WRITE_DELAY        = 2;
+  localparam int  CONTROL_LOAD_LIMIT = 10;
+  localparam int  DECISION_LEAD      = 5;
+  localparam int  COMMIT_DELAY       = 40;
   localparam int  RING_IDS           = 1024;
   localparam real RING_PERIOD        = 4.0;
   localparam real SAMPLE_LEAD        = 0.1;
@@ -136,6 +140,18 @@
   bit [15:0] control_model     = CONTROL_RESET;
   bit [15:0] am_interval_model = AM_INTERVAL_RESET;
 
+  // CONTROL on its way to the clk shadow
+  bit     control_pending  = 0;
+  bit     control_exact    = 0;
+  bit     pending_enable   = 1;
+  bit     pending_all      = 0;
+  longint load_earliest    = 0;
+  longint load_latest      = 0;
+  longint switch_low       = 0;
+  longint switch_high      = 0;
+  longint first_new_edge   = 0;
+  longint last_old_edge    = 0;
+
   function automatic void fail(string message);
     error_count++;
     if (error_count <= 40)
@@ -579,6 +595,7 @@
   bit     expect_stable       = 0;
   bit     expect_no_align     = 0;
   bit     poison_enable_model = 1;
+  bit     poison_all_model    = 0;
   int     latency_max         = 0;
   int     latency_run_max     = 0;
   bit     measuring           = 0;
@@ -587,10 +604,123 @@
   int     main_reset_cycles   = 0;
   int     mismatch_reports    = 0;
 
-  function automatic bit pair_poisoned(longint pair, int c, output bit known);
+  function automatic bit pair_poisoned(longint pair, int c, bit enable, bit all, output bit known);
     int index = int'(pair % RECORD_PAIRS);
     known = record_pair[index] == pair && record_complete[index];
-    return known && record_error[index][c] && poison_enable_model;
+    return known && ((record_error[index][c] && enable) || all);
+  endfunction
+
+  // First clk edge after a time, and last edge at or before it; rising edge
+  // n comes half a period before the falling edge that counts cycle n.
+  function automatic longint edge_after(real time_ns);
+    return longint'($floor((time_ns - 0.002) / period_ns + 0.5)) + 1;
+  endfunction
+
+  function automatic longint edge_until(real time_ns);
+    return longint'($floor((time_ns + 0.002) / period_ns + 0.5));
+  endfunction
+
+  // Rising edge that starts the cycle in which a pair in transmission was
+  // decided, from the edge that sends its last word; word_edge sends the
+  // word at tx_bit.
+  function automatic longint decision_edge(longint pair, longint word_edge);
+    longint offset = pair * PAIR_BITS + PAIR_BITS - 1 - tx_bit;
+    if (offset < 0)
+      offset -= WORD_BITS - 1;
+    return word_edge + offset / WORD_BITS - DECISION_LEAD;
+  endfunction
+
+  // A CONTROL value loads into the clk shadow at one edge between the two
+  // times. Pairs decided before it keep the old value, and from the first
+  // pair with the new value on, every pair has it.
+  function automatic void open_control_change(bit [1:0] value, real first_ns, real last_ns, bit exact);
+    longint pair;
+
+    if (control_pending)
+      fail("testbench: CONTROL change while another is on its way");
+    pending_enable  = value[0];
+    pending_all     = value[1];
+    load_earliest   = edge_after(first_ns);
+    load_latest     = edge_until(last_ns);
+    control_exact   = exact && tx_synced;
+    control_pending = 1;
+    switch_high     = 64'h7FFF_FFFF_FFFF_FFFF;
+    switch_low      = 0;
+    first_new_edge  = -1;
+    last_old_edge   = -1;
+    if (tx_synced) begin
+      pair = tx_bit / PAIR_BITS - 1;
+      while (decision_edge(pair, cycle + 1) < load_earliest) begin
+        last_old_edge = decision_edge(pair, cycle + 1);
+        pair++;
+      end
+      switch_low = pair;
+    end
+  endfunction
+
+  // Once the first pair decided after the window has left, at most 28
+  // cycles later, the new value holds for every pair.
+  function automatic void commit_control();
+    string report = $sformatf("CONTROL %b, load window edges %0d to %0d:", {pending_all, pending_enable},
+                              load_earliest, load_latest);
+
+    if (last_old_edge >= 0)
+      report = {report, $sformatf(" last old pair %0d decided at edge %0d", switch_low - 1, last_old_edge)};
+    if (first_new_edge >= 0)
+      report = {report, $sformatf(" first new pair %0d decided at edge %0d", switch_high, first_new_edge)};
+    note(report);
+    if (control_exact && (switch_low != switch_high || last_old_edge < 0 || first_new_edge < 0))
+      fail($sformatf("CONTROL %b: the first pair with it is not seen, it lies in pairs %0d to %0d",
+                     {pending_all, pending_enable}, switch_low, switch_high));
+    poison_enable_model = pending_enable;
+    poison_all_model    = pending_all;
+    control_pending     = 0;
+  endfunction
+
+  // Parity of a pair decided while CONTROL is on its way to clk
+  function automatic logic [399:0] resolve_control(longint pair, logic [399:0] data, logic [399:0] old_word,
+                                                   logic [399:0] new_word);
+    longint decision = decision_edge(pair, cycle);
+    bit     old_seen = (data === old_word);
+    bit     new_seen = (data === new_word);
+    bit     new_value;
+    bit     forced = 1;
+
+    if (decision < load_earliest)
+      new_value = 0;
+    else if (decision >= load_latest)
+      new_value = 1;
+    else if (pair >= switch_high)
+      new_value = 1;
+    else if (pair < switch_low)
+      new_value = 0;
+    else begin
+      forced = 0;
+      if (old_seen == new_seen) begin
+        if (!old_seen)
+          fail($sformatf("parity of pair %0d, decided at edge %0d, has neither the old nor the new CONTROL",
+                         pair, decision));
+        return old_word;
+      end
+      new_value = new_seen;
+    end
+
+    if (forced && old_seen != new_seen && (new_value ? old_seen : new_seen))
+      fail($sformatf("pair %0d, decided at edge %0d (load window %0d to %0d), has the %s CONTROL value", pair,
+                     decision, load_earliest, load_latest, new_value ? "old" : "new"));
+    if (new_value && pair < switch_high) begin
+      if (pair < switch_low)
+        fail($sformatf("pair %0d has the new CONTROL value after pair %0d had the old one", pair, switch_low - 1));
+      switch_high    = pair;
+      first_new_edge = decision;
+    end
+    if (!new_value && pair >= switch_low) begin
+      if (pair >= switch_high)
+        fail($sformatf("pair %0d has the old CONTROL value after pair %0d had the new one", pair, switch_high));
+      switch_low    = pair + 1;
+      last_old_edge = decision;
+    end
+    return new_value ? new_word : old_word;
   endfunction
 
   function automatic void lose_sync(string reason);
@@ -656,12 +786,15 @@
 
   function automatic void check_word(logic [399:0] data);
     logic [399:0] expected;
+    logic [399:0] expected_new;
+    longint       parity_pair = -1;
     longint       pair  = tx_bit / PAIR_BITS;
     int           start = int'(tx_bit % PAIR_BITS);
     int           position;
     longint       word_pair;
     bit           known;
     bit           value;
+    bit           value_new;
     int           latest = latest_delay();
     int           latency;
     longint       last_symbol;
@@ -682,22 +815,29 @@
           position -= PAIR_BITS;
           word_pair++;
         end
-        value = lane_store[lane][int'((tx_bit + i) & STORE_MASK)];
+        value     = lane_store[lane][int'((tx_bit + i) & STORE_MASK)];
+        value_new = value;
         if (position >= parity_start(lane)) begin
-          if (pair_poisoned(word_pair, lane & 1, known))
+          parity_pair = word_pair;
+          if (pair_poisoned(word_pair, lane & 1, poison_enable_model, poison_all_model, known))
             value = ~value;
+          if (pair_poisoned(word_pair, lane & 1, pending_enable, pending_all, known))
+            value_new = ~value_new;
           if (!known) begin
             fail($sformatf("parity of pair %0d left before the pair was received", word_pair));
             tx_sync_failed = 1;
             return;
           end
         end
-        expected[100 * (lane >> 2) + 4 * i + (lane & 3)] = value;
+        expected[100 * (lane >> 2) + 4 * i + (lane & 3)]     = value;
+        expected_new[100 * (lane >> 2) + 4 * i + (lane & 3)] = value_new;
         if (vector_mode && poison_enable_model &&
             value !== vector_pairs[VECTOR_WORDS * (word_pair % VECTOR_PAIRS) + 16 + lane][position])
           fail($sformatf("testbench and model expect different bits at lane %0d of model pair %0d bit %0d",
                          lane, word_pair % VECTOR_PAIRS, position));
       end
+    if (control_pending && parity_pair >= 0)
+      expected = resolve_control(parity_pair, data, expected, expected_new);
 
     if (data !== expected) begin
       bad_lanes = 0;
@@ -816,6 +956,8 @@
     if (main_reset_cycles > 0 && tx_synced)
       lose_sync("main reset");
     check_transmit();
+    if (control_pending && cycle > load_latest + COMMIT_DELAY)
+      commit_control();
     drive_receive();
     if (error_count > 400)
       finish_run();
@@ -832,6 +974,7 @@
   bit        request_lost    [RING_IDS];
   bit        request_entered [RING_IDS];
   longint    request_cycle   [RING_IDS];
+  real       request_time    [RING_IDS];
   int        next_request       = 0;
   int        pending_q       [$];
   bit [15:0] send_word_q     [$];
@@ -988,8 +1131,10 @@
         if (reset_low)
           fail("ring word taken in ring reset");
         request_entered[offer_id % RING_IDS] = 1;
-        if (offer_last)
+        if (offer_last) begin
           request_cycle[offer_id % RING_IDS] = ring_cycle;
+          request_time[offer_id % RING_IDS]  = $realtime;
+        end
         offer_active = 0;
       end
       if (out_take && !reset_low && checks_on)
@@ -1112,10 +1257,13 @@
     ring_flush();
   endtask
 
+  // The first handshake after the ring reset carries the reset values to
+  // the clk shadows.
   task automatic ring_reset_release();
     ring_rst_n         = 1;
     ring_release_cycle = ring_cycle;
     awaiting_ready     = 1;
+    open_control_change(CONTROL_RESET[1:0], $realtime, $realtime + CONFIG_DELAY * RING_PERIOD, 0);
   endtask
 
   task automatic ring_reset(int length);
@@ -1149,8 +1297,11 @@
         ring_reset_release();
       end
     join
-    control_model     = CONTROL_RESET;
-    am_interval_model = AM_INTERVAL_RESET;
+    control_model       = CONTROL_RESET;
+    am_interval_model   = AM_INTERVAL_RESET;
+    control_pending     = 0;
+    poison_enable_model = CONTROL_RESET[0];
+    poison_all_model    = CONTROL_RESET[1];
   endtask
 
   // ==========================================================================
@@ -1164,15 +1315,32 @@
   endtask
 
   // A write makes the shadows differ from the ring for one handshake, and the
-  // block may drop lock meanwhile; it must then align again.
-  task automatic set_poison_enable(bit enable);
-    bit stable = expect_stable;
-    expect_stable = 0;
-    ring_write(SPINE, REG_CONTROL, {15'b0, enable});
-    control_model = {15'b0, enable};
-    ring_cycles(CONFIG_DELAY + 2);
-    poison_enable_model = enable;
-    if (!tx_synced) begin
+  // block may drop lock meanwhile; it must then align again. An exact write
+  // must keep alignment, and the first pair with the new value must show.
+  task automatic set_control(bit [1:0] value, bit exact = 0);
+    int  id;
+    int  slot;
+    bit  stable = expect_stable;
+    bit  synced = tx_synced;
+    real performed;
+
+    while (control_pending)
+      @(negedge clk);
+    if (!exact)
+      expect_stable = 0;
+    id   = ring_post(OP_WRITE, SPINE, REG_CONTROL, {14'b0, value});
+    slot = id % RING_IDS;
+    while (request_cycle[slot] == 0 && !request_lost[slot])
+      @(posedge ring_clk);
+    performed = request_time[slot] + WRITE_DELAY * RING_PERIOD;
+    open_control_change(value, performed, performed + CONTROL_LOAD_LIMIT * RING_PERIOD, exact);
+    ring_wait(id);
+    if (request_lost[slot])
+      fail("CONTROL write lost");
+    control_model = {14'b0, value};
+    while (control_pending)
+      @(negedge clk);
+    if (synced && !tx_synced) begin
       note("alignment lost on a CONTROL write");
       wait_aligned(align_limit(), "after a CONTROL write");
     end
@@ -1515,17 +1683,42 @@
     // Poison disabled: codewords in error are counted and not inverted
     error_mode = ERRORS_NONE;
     run_pairs(10);
-    set_poison_enable(0);
+    set_control(2'b00);
     error_mode    = ERRORS_RANDOM;
     error_percent = 60;
     run_pairs(25);
     error_mode = ERRORS_NONE;
     run_pairs(10);
-    set_poison_enable(1);
+    set_control(2'b01);
     error_mode    = ERRORS_RANDOM;
     error_percent = 40;
     run_pairs(20);
 
+    // Forced poison set and cleared in clean traffic, at random points of a
+    // superframe
+    error_mode = ERRORS_NONE;
+    run_pairs(8);
+    for (int round = 0; round < 6; round++) begin
+      clk_cycles(random_below(136));
+      set_control(2'b11, 1);
+      run_pairs(2);
+      clk_cycles(random_below(136));
+      set_control(2'b01, 1);
+      run_pairs(1);
+    end
+
+    // Forced poison over codewords in error, with and without poison_enable
+    set_control(2'b11, 1);
+    error_mode    = ERRORS_RANDOM;
+    error_percent = 40;
+    run_pairs(15);
+    set_control(2'b10);
+    run_pairs(20);
+    error_mode = ERRORS_NONE;
+    run_pairs(8);
+    set_control(2'b01, 1);
+    run_pairs(4);
+
     // Counters against the pairs that left
     expect_stable = 0;
     stop_cleanly();
@@ -1535,10 +1728,16 @@
                    losses_since_reset));
     lock_losses = '{4 * losses_since_reset, 4 * losses_since_reset, 4 * losses_since_reset, 4 * losses_since_reset};
     check_counters(int'(tx_error_codewords), int'(2 * tx_pairs), losses_since_reset, lock_losses);
+
+    // Forced poison written while no pair is decided holds from the first
+    // pair after alignment
+    set_control(2'b11);
     rx_valid = 4'hF;
     error_mode = ERRORS_NONE;
     wait_aligned(align_limit(), "errors restart");
     run_pairs(6);
+    set_control(2'b01);
+    run_pairs(6);
 
     // Loss of alignment inside parity: an undecided pair must not leave
     error_mode = ERRORS_ODD;
@@ -1754,6 +1953,11 @@
     wait_aligned(align_limit(), "resets");
     run_pairs(8);
 
+    // Forced poison stays in the ring register over a main reset and holds
+    // from the first pair after alignment
+    set_control(2'b11);
+    run_pairs(4);
+
     // Main reset alone, ending inside the skew window of a marker
     marker = next_marker_pair;
     while (marker * PAIR_BITS - earliest_delay() < (cycle + 80) * WORD_BITS)
@@ -1781,8 +1985,11 @@
     check_aligned_status();
     run_pairs(8);
 
-    // Ring reset alone, with a message in the ring and one offered in reset
+    // Ring reset alone, with a message in the ring and one offered in reset.
+    // Forced poison holds until the handshake after the reset, which also
+    // brings back the reset interval and ends alignment.
     error_mode = ERRORS_NONE;
+    run_pairs(8);
     id = ring_post(OP_READ, 2, REG_LOCK, 16'h1234);
     ring_cycles(2);
     ring_reset_assert();
@@ -2050,9 +2257,17 @@
 
     // Read and write
     ring_write(SPINE, REG_CONTROL, 16'hFFFF);
-    ring_expect(SPINE, REG_CONTROL, 16'h0001, "CONTROL after writing FFFF");
+    ring_expect(SPINE, REG_CONTROL, 16'h0003, "CONTROL after writing FFFF");
     ring_write(SPINE, REG_CONTROL, 16'hFFFE);
-    ring_expect(SPINE, REG_CONTROL, 16'h0000, "CONTROL after writing FFFE");
+    ring_expect(SPINE, REG_CONTROL, 16'h0002, "CONTROL after writing FFFE");
+    ring_write(SPINE, REG_CONTROL, 16'hFFFD);
+    ring_expect(SPINE, REG_CONTROL, 16'h0001, "CONTROL after writing FFFD");
+    ring_write(SPINE, REG_CONTROL, 16'hFFFC);
+    ring_expect(SPINE, REG_CONTROL, 16'h0000, "CONTROL after writing FFFC");
+    ring_write(SPINE, REG_CONTROL, 16'h0002);
+    ring_expect(SPINE, REG_CONTROL, 16'h0002, "CONTROL after writing 2");
+    ring_write(SPINE, REG_CONTROL, 16'h0003);
+    ring_expect(SPINE, REG_CONTROL, 16'h0003, "CONTROL after writing 3");
     ring_write(SPINE, REG_CONTROL, 16'h0001);
     ring_expect(SPINE, REG_CONTROL, 16'h0001, "CONTROL after writing 1");
     foreach (refused[i]) begin
