--- a/tb/mandola_tb.sv
+++ b/tb/mandola_tb.sv
@@ -123,6 +123,7 @@
 
   // BENCH STATE
   int errors = 0;
+  int error_limit = ERROR_LIMIT;
   longint core_edges = 0;
   longint noc_edges = 0;
   bit checks_armed = 0;
@@ -149,13 +150,14 @@
   int firm_count = 0;
   longint row_times[$];
   longint prev_trailer_ps = 0;
-  int egress_rows = 0;
+  int egress_rows = 0;          // rows taken in the egress phase, kept through a NoC reset alone
   longint lost_beats = 0;
   longint rows_seen = 0;
   longint trailers_seen = 0;
   longint aborts_seen = 0;
   longint ignored_seen = 0;
   longint ignored_open = 0;     // trailers whose bit 54 a reset left open
+  longint beats_seen = 0;       // every beat taken on m_axis, matched or not
 
   bit held = 0;
   logic [127:0] held_data = '0;
@@ -235,7 +237,7 @@
   function automatic void fail(string text);
     errors++;
     $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
-    if (errors >= ERROR_LIMIT) begin
+    if (errors >= error_limit) begin
       $display("BENCH FAIL: stopped after %0d errors", errors);
       $finish;
     end
@@ -512,7 +514,7 @@
 
       // A probe without result rows may still hold a result slot, so any probe since the last
       // trailer seen can leave the egress phase open. A phase that presented rows stays open until its trailer
-      // is presented.
+      // is presented, also through a NoC reset alone.
       foreach (expected[i])
         if (!expected[i].trailer || expected[i].data[23:0] != 0) slots_pending = 1;
 
@@ -572,7 +574,7 @@
       end
       core_abort_allow = 0;
       held = 0;
-      egress_rows = 0;
+      if (together) egress_rows = 0;
       if (!together) begin
         bit unsure = 0;
 
@@ -840,6 +842,8 @@
   endfunction
 
   function automatic void observe(logic [127:0] data);
+    beats_seen++;
+
     // The egress learns of a core reset through a synchronizer, so a beat it presents within
     // CARRY_PS of the reset is taken as read before it. A trailer among them closes the phase and a
     // row after it opens the next. An empty slot read behind the trailer opens one unseen, so after
@@ -1103,6 +1107,9 @@
       end else ahead_edge = core_edges + 1;
     end
 
+    // A trailer ends the egress phase once it is presented, taken or not.
+    if (checks_armed && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) egress_rows = 0;
+
     if (m_axis_tvalid && !was_valid) begin
       present_ps = now_ps();
       if (m_axis_tdata[127:124] != TRAILER) note_shown(m_axis_tdata);
@@ -2189,6 +2196,168 @@
     sweep_end("second core reset on the row held through the first", steps);
   endtask
 
+  // core reset after a NoC reset in an open egress phase, the last row taken or held on m_axis
+  task automatic reset_noc_then_core();
+    logic [127:0] abort = trailer_word(0, 1, 6'd0, 0, 0);
+    int counts [12] = '{1, 13, 4, 7, 2, 10, 5, 12, 3, 9, 6, 11};
+    int delays [12] = '{40, 240, 75, 200, 110, 160, 55, 225, 130, 90, 185, 145};
+    int gaps [12] = '{30, 830, 100, 600, 250, 450, 60, 720, 330, 180, 520, 400};
+    int close_gaps [6] = '{1, 14, 4, 11, 7, 2};
+
+    // Forms 0 and 1 leave 30 core cycles or more between the resets, form 2 less than 20 ns.
+    for (int form = 0; form < 3; form++) begin
+      int steps = form == 2 ? 6 : 12;
+      string what;
+      int missed;
+
+      for (int step = 0; step < steps; step++) begin
+        bit held_last = form == 2 ? 1'(step) : 1'(form);
+        int probes = counts[step];
+        int delay = delays[(step + 5 * form) % 12];
+        int gap = form == 2 ? close_gaps[step] : gaps[(step + 7 * form) % 12];
+        int fresh = 1 + (step + form) % 4;
+        int taken;
+        int waited = 0;
+        longint rows_before;
+        int first;
+        bit good;
+
+        if (held_last && probes < 2) probes = 2;
+        taken = held_last ? probes - 1 : probes;
+        offer(start_beat(2'b00), 0, DRAIN);
+        wait_idle();
+        first = trailer_log.size();
+        rows_before = rows_seen;
+
+        // rows of the open phase, no PROBE_END
+        if (held_last) stall_left = 100000;
+        for (int i = 0; i < probes; i++) offer_probe(40'hb_0000 + 40'(4096 * form) + 40'(256 * step) + 40'(i));
+        wait_taken();
+        if (held_last) begin
+          repeat (60) @(posedge clk_noc);
+          let_through = taken;
+          wait_let_through();
+          repeat (20) @(posedge clk_noc);
+          if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b0) fail("last row of the open phase not held on m_axis");
+        end else begin
+          while (rows_seen < rows_before + taken && waited < 2000) begin
+            @(posedge clk_noc);
+            waited++;
+          end
+          if (rows_seen < rows_before + taken) fail("rows of the open phase not taken");
+        end
+
+        repeat (delay) @(posedge clk_core);
+        pulse_reset(0, 1, min_reset);
+        stall_left = 0;
+        repeat (gap) @(posedge clk_core);
+        pulse_reset(1, 0, min_reset);
+        check_ready(260, "core reset");
+
+        // next epoch
+        offer(start_beat(2'b00));
+        for (int i = 0; i < fresh; i++) offer_probe(40'hc_0000 + 40'(4096 * form) + 40'(256 * step) + 40'(i));
+        offer(command_beat(PROBE_END));
+        wait_idle();
+
+        // The abort trailer must lead every beat of the next epoch, and the held row must not come back. Close
+        // behind the NoC reset, the core reset may discard the abort trailer.
+        wanted = '{abort, trailer_word(0, 0, 6'b000100, fresh, fresh)};
+        good = trailers_are(first, wanted) && trailer_log[first][47:24] == 0 && trailer_log[first + 1] === wanted[1]
+               && trailer_rows[first] == rows_before + taken;
+        if (!good && form == 2) begin
+          wanted = '{trailer_word(0, 0, 6'b000100, fresh, fresh)};
+          good = trailers_are(first, wanted) && trailer_log[first] === wanted[0];
+        end
+        good &= rows_seen == rows_before + taken + fresh;
+        sweep_step(good, $sformatf("%0d probes, NoC reset %0d and core reset %0d core cycles later", probes, delay, gap),
+                   first);
+        wanted.delete();
+      end
+
+      what = form == 0 ? "every row taken" : form == 1 ? "the last row held" : "the resets less than 20 ns apart";
+      missed = sweep_missed;
+      sweep_end({"core reset after a NoC reset in an open phase, ", what}, steps);
+      $display("reset case NoC reset then core reset, %s: %s, wrong trailers at %0d of %0d points", what,
+               missed > 0 ? "FAIL" : "PASS", missed, steps);
+    end
+  endtask
+
+  // core reset asserted shortly before the NoC reset ends, in an open phase with every row taken
+  task automatic reset_core_before_noc_release();
+    int steps = 60;
+    int missed;
+
+    for (int step = 0; step < steps; step++) begin
+      real lead = 0.05 * (step + 1);
+      real phase = 0.005 * ((37 * step) % 60);
+      bit core_again = step % 2 == 1;
+      int probes = 1 + (5 * step) % 8;
+      int fresh = 1 + (3 * step) % 4;
+      int waited = 0;
+      longint rows_before;
+      longint beats_before;
+      int first;
+      bit good;
+      string alone = "";
+
+      offer(start_beat(2'b00), 0, DRAIN);
+      wait_idle();
+
+      // rows of the open phase, no PROBE_END
+      rows_before = rows_seen;
+      for (int i = 0; i < probes; i++) offer_probe(40'hd_0000 + 40'(256 * step) + 40'(i));
+      wait_taken();
+      while (rows_seen < rows_before + probes && waited < 2000) begin
+        @(posedge clk_noc);
+        waited++;
+      end
+      if (rows_seen < rows_before + probes) fail("rows of the open phase not taken");
+
+      // Delays are whole multiples of 5 ps, so every edge stays off the clock edges that off_edge avoids.
+      first = trailer_log.size();
+      rows_before = rows_seen;
+      beats_before = beats_seen;
+      align_clocks();
+      #(phase);
+      off_edge();
+      rst_noc_n = 0;
+      #(min_reset - lead);
+      rst_core_n = 0;
+      #(lead);
+      rst_noc_n = 1;
+      #(min_reset - lead);
+      rst_core_n = 1;
+      check_ready(260, "core reset");
+      repeat (300) @(posedge clk_core);
+
+      // core reset alone, no phase open
+      if (core_again) begin
+        pulse_reset(1, 0, min_reset);
+        check_ready(260, "core reset alone");
+        repeat (100) @(posedge clk_core);
+        alone = ", then a core reset alone";
+      end
+      good = beats_seen == beats_before;
+
+      // next epoch
+      offer(start_beat(2'b00));
+      for (int i = 0; i < fresh; i++) offer_probe(40'he_0000 + 40'(256 * step) + 40'(i));
+      offer(command_beat(PROBE_END));
+      wait_idle();
+
+      good &= trailer_log.size() == first + 1 && trailer_log[first] === trailer_word(0, 0, 6'b000100, fresh, fresh);
+      good &= rows_seen == rows_before + fresh && beats_seen == beats_before + fresh + 1;
+      sweep_step(good, $sformatf("core reset %0.2f ns before the NoC reset ends, %0d probes%s", lead, probes, alone),
+                 first);
+    end
+
+    missed = sweep_missed;
+    sweep_end("core reset asserted just before the NoC reset ends", steps);
+    $display("reset case core reset before the NoC reset ends: %s, wrong trailers at %0d of %0d points",
+             missed > 0 ? "FAIL" : "PASS", missed, steps);
+  endtask
+
   function automatic void start_not_exists();
     $display("NOT EXISTS cases from %0.3f ns, %0d errors before them", $realtime, errors);
   endfunction
@@ -2317,6 +2486,8 @@
     reset_noc_twice();
     reset_noc_on_core_abort();
     reset_noc_on_core_held_trailer();
+    reset_noc_then_core();
+    reset_core_before_noc_release();
 
     // table kept over a NoC reset, a beat waiting as it ends
     offer(start_beat(1));
@@ -2446,6 +2617,7 @@
     core_period = 1.25;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("error_limit=%d", error_limit));
     void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("period_ns=%f", core_period));
     void'($urandom(seed));
