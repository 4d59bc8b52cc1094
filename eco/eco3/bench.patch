diff -ruN a/tb/mandola_tb.sv b/tb/mandola_tb.sv
--- a/tb/mandola_tb.sv
+++ b/tb/mandola_tb.sv
@@ -12,6 +12,7 @@
   localparam longint CARRY_PS = 5000;       // a beat presented this soon after a core reset may still leave
   localparam longint QUEUE_PS = 40000;      // an ignored beat may wait this long between its handshake and its execution
   localparam longint SWEEP_PS = 400000;     // the BUILD_START sweep, with margin
+  localparam longint CLOSE_PS = 20000;      // a reset this soon after the other domain's may discard its abort trailer
 
   // stimulus markers
   localparam logic [3:0] WINDOW_START = 4'd1;
@@ -170,6 +171,11 @@
   longint core_abort_ps = 0;
   logic [127:0] core_abort_beat = '0;
   bit noc_abort_owed = 0;
+  int noc_abort_phase = NONE;   // phase of the oldest trailer that the NoC reset met unsent
+  int noc_open_phase = NONE;
+  bit trailer_held = 0;         // a trailer presented on m_axis through a core reset, not yet taken
+  logic [127:0] trailer_held_beat = '0;
+  longint trailer_held_taken_ps = -NEVER;
   int core_guard = 0;
   int noc_low_edges = 0;
 
@@ -302,6 +308,7 @@
   longint      last_start_ps = -SWEEP_PS;
   int          noc_credit = NONE;
   logic [127:0] trailer_log [$];
+  longint      trailer_rows [$];     // rows taken when each trailer of the log was taken
 
   function automatic void clear_table();
     for (int b = 0; b < BUCKETS; b++) table_head[b] = NONE;
@@ -395,6 +402,8 @@
       PROBE_ROW: begin
         model_probes++;
         if (phase_ps == NEVER) phase_ps = now_ps();
+        // Taken in a NoC reset alone, the probe may open its phase before the reset reaches the core side.
+        if (!rst_noc_n && noc_credit != NONE) noc_open_phase = phase_number;
         if (!null_key)
           for (int entry = table_head[bucket_of(key)]; entry != NONE; entry = table_next[entry])
             if (table_key[entry] == key) begin
@@ -414,6 +423,15 @@
         expected[expected.size() - 1].ignored_fresh = ignored_fresh;
         expected[expected.size() - 1].ignored_credit = ignored_credit;
         expected[expected.size() - 1].ignored_loose = ignored_loose || (!rst_noc_n && noc_credit != NONE);
+        // Taken in a NoC reset alone, the trailer may be issued before the reset reaches the core side and be lost,
+        // and the abort trailer that follows then carries no ignored beat of it.
+        if (!rst_noc_n && noc_credit != NONE) begin
+          credits[noc_credit].ignored_loose = 1;
+          if (!noc_abort_owed) begin
+            noc_abort_owed = 1;
+            noc_abort_phase = phase_number;
+          end
+        end
         model_probes = 0;
         model_results = 0;
         phase_ps = NEVER;
@@ -459,13 +477,16 @@
     int other = latest_reset(!core);
     bit together = 0;
     bit quiet = 1;
+    int unsent = NONE;
 
-    if (other != NONE && resets[other].release_ps == NEVER && now_ps() - resets[other].assert_ps <= 500) begin
+    // Resets that overlap count as asserted together.
+    if (other != NONE && resets[other].release_ps == NEVER) begin
       together = 1;
       resets[other].together = 1;
     end
-    foreach (resets[i])
-      if (resets[i].release_ps == NEVER || now_ps() - resets[i].release_ps < 50000) quiet = 0;
+    if (other != NONE && now_ps() - resets[other].release_ps < CLOSE_PS) quiet = 0;
+    foreach (expected[i])
+      if (expected[i].trailer && !expected[i].lossable && unsent == NONE) unsent = expected[i].phase;
 
     record.core = core;
     record.together = together;
@@ -480,26 +501,28 @@
       core_abort_next = 0;
       core_abort_may = 0;
       noc_abort_owed = 0;
+      trailer_held = 0;
     end
 
     if (core) begin
       bit presented_row = m_axis_tvalid && m_axis_tdata[127:124] != TRAILER;
       bit presented_trailer = m_axis_tvalid && m_axis_tdata[127:124] == TRAILER;
       bit slots_pending = model_probes > 0;
-      bit next_trailer = 0;
-      int first = 0;
       credit_t credit;
 
       // A probe without result rows may still hold a result slot, so any probe since the last
-      // trailer seen can leave the egress phase open.
+      // trailer seen can leave the egress phase open. A phase that presented rows stays open until its trailer
+      // is presented.
       foreach (expected[i])
         if (!expected[i].trailer || expected[i].data[23:0] != 0) slots_pending = 1;
-      if (m_axis_tvalid && expected.size() > 0 && expected[0].data == m_axis_tdata) first = 1;
-      if (first < expected.size()) next_trailer = expected[first].trailer;
 
       noc_abort_owed = 0;
+      if (!together && rst_noc_n && presented_trailer) begin
+        trailer_held = 1;
+        trailer_held_beat = m_axis_tdata;
+      end
       if (!together && quiet && rst_noc_n && !presented_trailer
-          && (presented_row || (egress_rows > 0 && !next_trailer))) begin
+          && (presented_row || egress_rows > 0)) begin
         core_abort_next = 1;
         core_abort_may = 0;
         core_abort_allow = m_axis_tvalid;
@@ -522,12 +545,32 @@
       egress_rows = 0;
     end else begin
       credit_t credit;
-      bit trailer_pending = 0;
+      int core_reset = latest_reset(1);
 
-      foreach (expected[i]) if (expected[i].trailer && expected[i].data[23:0] != 0) trailer_pending = 1;
-      if (!together && rst_core_n && trailer_pending) noc_abort_owed = 1;
-      core_abort_next = 0;
-      core_abort_may = 0;
+      if (!together && rst_core_n) begin
+        if (unsent != NONE && !noc_abort_owed) begin
+          noc_abort_owed = 1;
+          noc_abort_phase = unsent;
+        end
+        noc_open_phase = phase_ps != NEVER ? phase_number : NONE;
+      end
+
+      // A trailer held on m_axis through a core reset is replaced by an abort trailer of the egress side, which
+      // stands in for any that the core reset's credit allowed. One taken less than 10 ns before this reset may
+      // be repeated in that form.
+      if (trailer_held) begin
+        core_abort_next = 1;
+        foreach (credits[i]) if (credits[i].core) credits[i].active = 0;
+      end else if (!together && now_ps() - trailer_held_taken_ps < 10000) core_abort_may = 1;
+      trailer_held = 0;
+
+      // The egress sends an abort trailer that it owes after a core reset again once this reset ends, ahead of
+      // every other beat. Close behind the core reset, this reset may discard it.
+      if (core_reset != NONE && now_ps() - resets[core_reset].release_ps < CLOSE_PS) begin
+        core_abort_may |= core_abort_next;
+        core_abort_next = 0;
+      end
+      core_abort_allow = 0;
       held = 0;
       egress_rows = 0;
       if (!together) begin
@@ -704,8 +747,20 @@
       end
   endfunction
 
+  // A trailer that a NoC reset alone met unsent is followed by itself or by an abort trailer before any beat of a
+  // later phase. Rows of the phase open at the reset may come first, since its trailer carries the abort flag.
+  function automatic void check_owed(expect_t item, logic [127:0] data);
+    if (!noc_abort_owed || (item.trailer && data[52]) || item.phase < noc_abort_phase) return;
+    if (item.trailer && item.phase == noc_abort_phase) noc_abort_owed = 0;
+    else if (item.phase > noc_abort_phase && (item.trailer || item.phase != noc_open_phase)) begin
+      fail($sformatf("abort trailer due after the NoC reset, seen %032h", data));
+      noc_abort_owed = 0;
+    end
+  endfunction
+
   function automatic void note_trailer(logic [127:0] data);
     trailer_log.push_back(data);
+    trailer_rows.push_back(rows_seen);
     if (data[54]) ignored_seen++;
     row_times.delete();
     prev_trailer_ps = now_ps();
@@ -722,6 +777,7 @@
 
     while (expected.size() > 0) begin
       if (!expected[0].trailer && expected[0].data == data && may_leave(expected[0])) begin
+        check_owed(expected[0], data);
         drop_front(1);
         row_times.push_back(now_ps());
         egress_rows++;
@@ -756,6 +812,7 @@
 
     if (candidate != NONE && fault == "" && !expected[candidate].lossable) begin
       if (expected[candidate].ignored_loose) ignored_open++;
+      check_owed(expected[candidate], data);
       drop_front(candidate + 1);
       foreach (credits[i]) credits[i].active = 0;
       note_trailer(data);
@@ -767,6 +824,7 @@
     end
     if (candidate != NONE && fault == "") begin
       if (expected[candidate].ignored_loose) ignored_open++;
+      check_owed(expected[candidate], data);
       drop_front(candidate + 1);
       note_trailer(data);
       return;
@@ -786,11 +844,18 @@
     // CARRY_PS of the reset is taken as read before it. A trailer among them closes the phase and a
     // row after it opens the next. An empty slot read behind the trailer opens one unseen, so after
     // a trailer the abort trailer may still come.
+    if (trailer_held && data == trailer_held_beat) begin
+      trailer_held = 0;
+      trailer_held_taken_ps = now_ps();
+    end
+
     if (core_abort_next || core_abort_may) begin
       if (abort_form(data, 1, '0, '0)) begin
+        bit owed = noc_abort_owed;    // the NoC reset's own abort trailer still follows
         core_abort_next = 0;
         core_abort_may = 0;
         note_trailer(data);
+        noc_abort_owed = owed;
         return;
       end
       if (core_abort_allow && data == core_abort_beat) core_abort_allow = 0;
@@ -1735,6 +1800,395 @@
     end
   endtask
 
+  // TRAILERS ACROSS RESETS
+  int sweep_missed = 0;
+  string sweep_note = "";
+
+  // Result counts are left to the egress matching.
+  function automatic bit trailers_are(int first, logic [127:0] words [$]);
+    if (trailer_log.size() - first != words.size()) return 0;
+    foreach (words[i])
+      if ({trailer_log[first + i][127:48], trailer_log[first + i][23:0]} !== {words[i][127:48], words[i][23:0]})
+        return 0;
+    return 1;
+  endfunction
+
+  function automatic void sweep_step(bit good, string offset, int first);
+    if (good) return;
+    if (sweep_missed == 0) begin
+      sweep_note = {offset, ", trailers"};
+      for (int i = first; i < trailer_log.size(); i++) sweep_note = {sweep_note, $sformatf(" %032h", trailer_log[i])};
+      if (trailer_log.size() == first) sweep_note = {sweep_note, " none"};
+    end
+    sweep_missed++;
+  endfunction
+
+  function automatic void sweep_end(string what, int steps);
+    if (sweep_missed > 0)
+      fail($sformatf("%s: wrong trailers at %0d of %0d offsets, the first at %s", what, sweep_missed, steps, sweep_note));
+    sweep_missed = 0;
+  endfunction
+
+  // The two clocks line up every 5 ns, so a sweep whose steps start there meets the same phases on every run.
+  task automatic align_clocks();
+    @(posedge clk_core);
+    for (int i = 0; i < 3 && now_ps() % 5000 != 625; i++) @(posedge clk_core);
+  endtask
+
+  task automatic check_ready(int cycles, string what);
+    int waited = 0;
+    while (s_axis_tready !== 1'b1) begin
+      @(negedge clk_core);
+      waited++;
+      if (waited > cycles) begin
+        fail($sformatf("s_axis_tready still low %0d core cycles after the %s ended", cycles, what));
+        return;
+      end
+    end
+  endtask
+
+  // NoC reset reaching the core in the cycle after a PROBE_END
+  task automatic reset_noc_at_probe_end();
+    logic [5:0] kept = 6'b100010;       // NOT EXISTS, build held a null key
+    logic [127:0] alone;
+    int steps = 18;
+
+    offer(start_beat(2'b10), 0, DRAIN);
+    offer(row_beat(BUILD_ROW, {$urandom, $urandom}, 40'h4_e000, 0));
+    offer(row_beat(BUILD_ROW, {$urandom, $urandom}, 40'h4_e001, 1));
+    offer(command_beat(PROBE_END));
+    wait_idle();
+
+    for (int preceding = 0; preceding < 3; preceding++) begin
+      int hits = 0;
+
+      // after a finished phase, an ignored beat or probes whose rows have left
+      alone = preceding == 2 ? trailer_word(0, 1, kept, 0, 2) : trailer_word(preceding == 1, 0, kept, 0, 0);
+
+      for (int step = 0; step < steps; step++) begin
+        real lead = 2.0 - step * 0.1;     // the reset ahead of the edge that takes the PROBE_END
+        longint edge_ps;
+        int first;
+
+        if (preceding == 1) offer_ignored();
+        if (preceding == 2) begin
+          offer_probe(40'h4_e010);
+          offer_probe(40'h4_e011);
+        end
+        wait_idle();
+        repeat (100) @(posedge clk_core);
+        first = trailer_log.size();
+        mark_seen = 0;
+        align_clocks();
+        edge_ps = now_ps() + longint'(3.0 * core_period * 1000.0);
+        fork
+          begin
+            #(3.0 * core_period - lead);
+            pulse_reset(0, 1, min_reset);
+          end
+          begin
+            #(2.0 * core_period + 0.1);
+            offer(command_beat(PROBE_END), 0, MARK);
+          end
+        join
+        check_ready(10, "NoC reset");
+        if (mark_seen && mark_ps == edge_ps) hits++;
+        offer_probe(40'h4_e100 + 40'(step));
+        offer(command_beat(PROBE_END));
+        wait_idle();
+
+        // the trailer, or an abort trailer in its place
+        wanted = '{alone, trailer_word(0, 0, kept, 1, 1)};
+        if (!trailers_are(first, wanted)) wanted[0] = trailer_word(0, 1, kept, 0, 0);
+        sweep_step(trailers_are(first, wanted), $sformatf("%0.1f ns ahead", lead), first);
+        wanted.delete();
+      end
+
+      sweep_end(preceding == 0 ? "NoC reset at a PROBE_END after a finished phase"
+                : preceding == 1 ? "NoC reset at a PROBE_END after an ignored beat"
+                : "NoC reset at a PROBE_END after probes whose rows have left", steps);
+      if (hits == 0) fail("NoC reset sweep: no PROBE_END taken at the edge planned for it");
+    end
+  endtask
+
+  // second NoC reset as the first one's abort trailer is issued
+  task automatic reset_noc_twice();
+    logic [5:0] cleared = 6'b000100;    // NOT IN, build empty
+    int steps = 26;
+
+    offer(start_beat(2'b00), 0, DRAIN);
+    wait_idle();
+    for (int step = 0; step < steps; step++) begin
+      real gap = 3.0 + step * 0.1;
+      int first = trailer_log.size();
+
+      stall_left = 100000;
+      for (int i = 0; i < 8; i++) offer_probe(40'h5_e000 + 40'(i));
+      offer(command_beat(PROBE_END));
+      wait_taken();
+      repeat (60) @(posedge clk_noc);
+      if (m_axis_tvalid !== 1'b1) fail("rows not held on m_axis before the NoC resets");
+      align_clocks();
+      pulse_reset(0, 1, min_reset);
+      #(gap);
+      pulse_reset(0, 1, min_reset);
+      stall_left = 0;
+      check_ready(10, "second NoC reset");
+      offer_probe(40'h5_e100 + 40'(step));
+      offer(command_beat(PROBE_END));
+      wait_idle();
+
+      wanted = '{trailer_word(0, 1, cleared, 0, 0), trailer_word(0, 0, cleared, 1, 1)};
+      sweep_step(trailers_are(first, wanted), $sformatf("%0.1f ns after the first", gap), first);
+      wanted.delete();
+    end
+    sweep_end("second NoC reset as the first one's abort trailer is issued", steps);
+  endtask
+
+  // NoC reset on the held abort trailer of a core reset, after a held row or with every row sent
+  task automatic reset_noc_on_core_abort();
+    int steps = 16;
+
+    for (int sent = 0; sent < 2; sent++) begin
+      for (int step = 0; step < steps; step++) begin
+        int cycles = 2 + 7 * step;
+        longint rows_before;
+        int first;
+
+        offer(start_beat(2'b01), 0, DRAIN);
+        wait_idle();
+        if (sent) begin
+          for (int i = 0; i < 3; i++) offer_probe(40'h8_e000 + 40'(i));
+          wait_idle();
+          stall_left = 100000;
+        end else begin
+          stall_left = 100000;
+          for (int i = 0; i < 20; i++) offer_probe(40'h8_e000 + 40'(i));
+          offer(command_beat(PROBE_END));
+          wait_taken();
+          repeat (60) @(posedge clk_noc);
+          let_through = 3;
+          wait_let_through();
+        end
+        first = trailer_log.size();
+        rows_before = rows_seen;
+        pulse_reset(1, 0, min_reset);
+        repeat (30) @(posedge clk_noc);
+
+        // the held row and any row carried past the reset
+        for (int i = 0; i < 4 && !(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1); i++) begin
+          let_through = 1;
+          wait_let_through();
+          repeat (8) @(posedge clk_noc);
+        end
+        if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1 || m_axis_tdata[52] !== 1'b1)
+          fail("abort trailer of the core reset not held on m_axis");
+        repeat (cycles) @(posedge clk_noc);
+        #(0.1 * (step % 10));
+        pulse_reset(0, 1, min_reset);
+        stall_left = 0;
+        offer_probe(40'h8_e100 + 40'(step));
+        offer(command_beat(PROBE_END));
+        wait_idle();
+
+        wanted = '{trailer_word(0, 1, 6'd0, 0, 0), trailer_word(0, 0, 6'b000100, 1, 1)};
+        sweep_step(trailers_are(first, wanted) && trailer_log[first][47:24] == 0
+                   && trailer_rows[first] == rows_before + (sent ? 0 : 1), $sformatf("%0d NoC cycles", cycles), first);
+        wanted.delete();
+      end
+      sweep_end(sent ? "NoC reset on the core reset's held abort trailer, every row sent before it"
+                     : "NoC reset on the core reset's held abort trailer, a row held ahead of it", steps);
+    end
+  endtask
+
+  // NoC reset on a trailer held through a core reset, taken before the NoC reset on the control steps
+  task automatic reset_noc_on_core_held_trailer();
+    logic [5:0] cleared = 6'b000100;    // NOT IN, build empty
+    logic [127:0] abort = trailer_word(0, 1, 6'd0, 0, 0);
+    logic [127:0] closing = trailer_word(0, 0, cleared, 1, 1);
+    int spacings [4] = '{2, 6, 15, 40};
+    int steps = 12;
+
+    for (int form = 0; form < 2; form++) begin
+      for (int step = 0; step < steps; step++) begin
+        bit control = step >= 8;
+        int cycles = control ? spacings[step - 8] : 10 + 20 * step;
+        logic [127:0] beat;
+        longint rows_before;
+        longint since;
+        int waited = 0;
+        int first;
+        bit good;
+
+        offer(start_beat(2'b00), 0, DRAIN);
+        wait_idle();
+        stall_left = 100000;
+        offer_probe(40'h9_e000 + 40'(step));
+        offer(command_beat(PROBE_END));
+        wait_taken();
+        repeat (60) @(posedge clk_noc);
+        let_through = 1;
+        wait_let_through();
+        repeat (20) @(posedge clk_noc);
+        if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1) fail("trailer not held alone on m_axis");
+        first = trailer_log.size();
+        rows_before = rows_seen;
+
+        // the NoC reset's abort trailer in the trailer's place
+        if (form == 1) begin
+          pulse_reset(0, 1, min_reset);
+          while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) && waited < 200) begin
+            @(posedge clk_noc);
+            waited++;
+          end
+          repeat (20) @(posedge clk_noc);
+          if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1 || m_axis_tdata[52] !== 1'b1)
+            fail("abort trailer of the NoC reset not held on m_axis");
+        end
+        beat = m_axis_tdata;
+
+        pulse_reset(1, 0, min_reset);
+        if (control) begin
+          repeat (100) @(posedge clk_noc);
+          let_through = 1;
+          wait_let_through();
+        end
+        repeat (cycles) @(posedge clk_noc);
+        #(0.1 * (step % 8));
+        if (!control && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== beat))
+          fail("trailer not held on m_axis through the core reset");
+        since = now_ps() - (control ? prev_trailer_ps : resets[latest_reset(1)].release_ps);
+        pulse_reset(0, 1, min_reset);
+        stall_left = 0;
+        offer_probe(40'h9_e100 + 40'(step));
+        offer(command_beat(PROBE_END));
+        wait_idle();
+
+        // Close behind the core reset, the NoC reset may discard the abort trailer. A trailer taken less than 10 ns
+        // before the NoC reset may be repeated.
+        if (!control) begin
+          wanted = '{abort, closing};
+          good = trailers_are(first, wanted) && trailer_log[first][47:24] == 0 && trailer_rows[first] == rows_before;
+          wanted = '{closing};
+          if (!good && since < CLOSE_PS) good = trailers_are(first, wanted);
+          sweep_step(good, $sformatf("%0d NoC cycles after the core reset", cycles), first);
+        end else begin
+          wanted = '{beat, closing};
+          good = trailers_are(first, wanted);
+          wanted = '{beat, abort, closing};
+          if (!good && since < 10000) good = trailers_are(first, wanted);
+          wanted[1] = trailer_word(0, 1, cleared, 0, 0);
+          if (!good && since < 10000) good = trailers_are(first, wanted);
+          if (good) good = trailer_rows[trailer_log.size() - 2] == rows_before;
+          sweep_step(good, $sformatf("taken %0.3f ns before the NoC reset", real'(since) / 1000.0), first);
+        end
+        wanted.delete();
+        if (step == 7 || step == steps - 1) begin
+          string what = "NoC reset on the trailer held through a core reset";
+          if (form) what = "NoC reset on the NoC reset's abort trailer held through a core reset";
+          sweep_end(control ? {what, " and taken"} : what, control ? steps - 8 : 8);
+        end
+      end
+    end
+  endtask
+
+  // core reset on the held last row of a phase, its trailer read behind it
+  task automatic reset_core_on_last_row();
+    int steps = 21;
+
+    for (int step = 0; step < steps; step++) begin
+      real hold = 3.0 + step * 0.1;
+      real presented;
+      longint rows_before;
+      int waited = 0;
+      int first;
+
+      offer(start_beat(2'b01), 0, DRAIN);
+      wait_idle();
+      stall_left = 100000;
+      for (int i = 0; i < 7; i++) offer_probe(40'h6_e000 + 40'(i));
+      offer(command_beat(PROBE_END));
+      for (int i = 0; i < 3; i++) offer_probe(40'h6_e010 + 40'(i));
+      wait_taken();
+      repeat (60) @(posedge clk_noc);
+      first = trailer_log.size();
+      rows_before = rows_seen;
+
+      // A beat is presented at a rising NoC edge, so the falling edge that first shows the last row dates it.
+      let_through = 6;
+      while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b0 && m_axis_tdata[39:0] == 40'h6_e006) && waited < 1000) begin
+        @(negedge clk_noc);
+        waited++;
+      end
+      presented = now_ns() - noc_period / 2.0;
+      #(presented + hold - now_ns());
+      if (m_axis_tvalid !== 1'b1 || m_axis_tdata[39:0] != 40'h6_e006) fail("last row of the phase not held on m_axis");
+      pulse_reset(1, 0, min_reset);
+      repeat (20) @(posedge clk_noc);
+      stall_left = 0;
+      check_ready(260, "core reset");
+      offer_probe(40'h6_e100 + 40'(step));
+      offer(command_beat(PROBE_END));
+      wait_idle();
+
+      wanted = '{trailer_word(0, 1, 6'd0, 0, 0), trailer_word(0, 0, 6'b000100, 1, 1)};
+      sweep_step(trailers_are(first, wanted) && trailer_rows[first] == rows_before + 7,
+                 $sformatf("%0.1f ns after the row", hold), first);
+      wanted.delete();
+    end
+    sweep_end("core reset on the held last row with its trailer behind it", steps);
+  endtask
+
+  // second core reset on the row held through the first, new beats between on odd steps
+  task automatic reset_core_twice();
+    logic [127:0] abort = trailer_word(0, 1, 6'd0, 0, 0);
+    int steps = 16;
+
+    for (int step = 0; step < steps; step++) begin
+      int cycles = 10 + 34 * step;
+      bit traffic = step % 2 == 1;
+      logic [127:0] row;
+      longint rows_before;
+      int first;
+
+      offer(start_beat(2'b01), 0, DRAIN);
+      wait_idle();
+      stall_left = 100000;
+      for (int i = 0; i < 7; i++) offer_probe(40'h7_e000 + 40'(i));
+      offer(command_beat(PROBE_END));
+      wait_taken();
+      repeat (60) @(posedge clk_noc);
+      first = trailer_log.size();
+      rows_before = rows_seen;
+      row = m_axis_tdata;
+      if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b0) fail("row not held on m_axis before the core resets");
+      pulse_reset(1, 0, min_reset);
+      if (traffic) begin
+        offer_probe(40'h7_e010);
+        offer_probe(40'h7_e011);
+        offer(command_beat(PROBE_END));
+      end
+      repeat (cycles) @(posedge clk_core);
+      #(0.1 * step);
+      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== row) fail("row not held on m_axis through the first core reset");
+      pulse_reset(1, 0, min_reset);
+      repeat (20) @(posedge clk_noc);
+      stall_left = 0;
+      check_ready(260, "second core reset");
+      wait_idle();
+      offer_probe(40'h7_e100 + 40'(step));
+      offer(command_beat(PROBE_END));
+      wait_idle();
+
+      wanted = '{abort, trailer_word(0, 0, 6'b000100, 1, 1)};
+      sweep_step(trailer_log.size() > first && trailer_rows[first] == rows_before + 1
+                 && (traffic ? {trailer_log[first][127:48], trailer_log[first][23:0]} == {abort[127:48], abort[23:0]}
+                             : trailers_are(first, wanted)), $sformatf("%0d core cycles", cycles), first);
+      wanted.delete();
+    end
+    sweep_end("second core reset on the row held through the first", steps);
+  endtask
+
   function automatic void start_not_exists();
     $display("NOT EXISTS cases from %0.3f ns, %0d errors before them", $realtime, errors);
   endfunction
@@ -1812,6 +2266,8 @@
     logic [63:0] key = pool[0];
 
     reset_core_ignored();
+    reset_core_on_last_row();
+    reset_core_twice();
 
     // table empty after a core reset, a beat waiting as it ends
     offer(start_beat(1));
@@ -1857,6 +2313,10 @@
     logic [63:0] key = pool[1];
 
     reset_noc_ignored();
+    reset_noc_at_probe_end();
+    reset_noc_twice();
+    reset_noc_on_core_abort();
+    reset_noc_on_core_held_trailer();
 
     // table kept over a NoC reset, a beat waiting as it ends
     offer(start_beat(1));
