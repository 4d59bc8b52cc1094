--- a/rtl/mandola.sv
+++ b/rtl/mandola.sv
@@ -225,6 +225,7 @@
     .clk           (clk_noc),
     .rst_n         (noc_rst_n),
     .clear         (noc_clear),
+    .core_clear    (core_clear_noc),
     .scan_en       (scan_en),
     .in_valid      (egress_valid),
     .in_ready      (egress_ready),
--- a/rtl/mandola_dispatch.sv
+++ b/rtl/mandola_dispatch.sv
@@ -165,7 +165,8 @@
   end
 
   // ABORT AFTER REORDER CLEAR
-  // The clear seen before a core reset ends is that reset's own, so discard_q leaves reset high.
+  // The clear seen before a core reset ends is that reset's own, so discard_q leaves reset high. A trailer issued in
+  // the cycle before the clear holds no unreleased slot yet in rob_unreleased, so the held trailer counts as unsent.
   assign discard_rise = discard & ~discard_q;
 
   always_ff @(posedge clk) begin
@@ -180,7 +181,7 @@
       end else if (probe_end_go) begin
         abort_pending <= 1'b0;
       end
-      if (discard_rise && !phase_open && rob_unreleased) begin
+      if (discard_rise && !phase_open && (rob_unreleased || trailer_valid)) begin
         abort_trailer_pending <= 1'b1;
       end else if (abort_go) begin
         abort_trailer_pending <= 1'b0;
--- a/rtl/mandola_egress.sv
+++ b/rtl/mandola_egress.sv
@@ -5,6 +5,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             clear,
+  input  logic             core_clear,    // the core reset, carried
   input  logic             scan_en,
 
   // rows in slot order
@@ -40,6 +41,8 @@
 
   logic               phase_open;
   logic               abort_pending;
+  logic               abort_owed;     // a trailer that this side must still send or replace
+  logic               abort_lost;
   logic [COUNT_W-1:0] result_count;
   logic [COUNT_W-1:0] result_count_plus_one;
   logic [COUNT_W-1:0] count_next;
@@ -189,20 +192,37 @@
   end
 
   // PHASE AND ABORT
-  // A clear from the core side with a phase open turns the phase into a pending abort trailer.
+  // A clear from the core side with a phase open, or with a trailer waiting behind the presented beat, turns the phase
+  // into a pending abort trailer. An owed abort trailer that is neither pending nor presented was lost in a NoC reset,
+  // and the clear that follows that reset issues it again, unless the core reset has reached this side by then.
+  assign abort_lost = (skid_valid & skid_last) | (abort_owed & ~out_valid & ~core_clear);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       phase_open    <= 1'b0;
       abort_pending <= 1'b0;
     end else if (clear) begin
       phase_open    <= 1'b0;
-      abort_pending <= phase_open | abort_pending;
+      abort_pending <= phase_open | abort_pending | abort_lost;
     end else begin
       phase_open    <= in_empty_mark | (in_accept & ~in_trailer) | (phase_open & ~in_accept);
       abort_pending <= abort_pending & skid_valid;
     end
   end
 
+  // OWED ABORT TRAILER
+  // Owed while this side's abort trailer is pending, waits in the skid entry or is presented. A clear takes the tag
+  // off the presented beat, so a trailer presented through a core reset is owed too. The debt ends in the cycle after
+  // the take, and a NoC reset in that cycle repeats the trailer, as the specification allows for one sent just before
+  // the reset. A NoC reset alone keeps the debt, and the carried core reset drops it once nothing of it is left here.
+  always_ff @(posedge clk) begin
+    if (core_clear && !out_valid && !abort_pending) begin
+      abort_owed <= 1'b0;
+    end else begin
+      abort_owed <= abort_pending | (skid_valid & ~skid_tagged) | (out_last & ~out_tagged) | (~rst_n & abort_owed);
+    end
+  end
+
   assign hold         = abort_pending;
   assign pending      = (out_valid & out_tagged) | (skid_valid & skid_tagged);
   assign pending_slot = (out_valid & out_tagged) ? out_slot : skid_slot;
