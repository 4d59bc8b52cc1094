--- a/rtl/mandola_egress.sv
+++ b/rtl/mandola_egress.sv
@@ -40,6 +40,7 @@
   logic               skid_clk;
 
   logic               phase_open;
+  logic               phase_kept;     // an open phase held through a NoC reset
   logic               abort_pending;
   logic               abort_owed;     // a trailer that this side must still send or replace
   logic               abort_lost;
@@ -197,12 +198,21 @@
   // and the clear that follows that reset issues it again, unless the core reset has reached this side by then.
   assign abort_lost = (skid_valid & skid_last) | (abort_owed & ~out_valid & ~core_clear);
 
+  // A NoC reset alone keeps an open phase, and it opens again as the reset's clear ends. Its rows are at the host
+  // already, so only its trailer or an abort trailer can end the packet. phase_kept follows phase_open one cycle late
+  // and holds it through the reset, so a reset that reaches phase_open one edge before phase_kept loses nothing. A core
+  // reset that reaches this side during the NoC reset or its clear counts as asserted together with it, and the phase
+  // is dropped.
+  always_ff @(posedge clk) begin
+    phase_kept <= ~core_clear & (phase_open | (~rst_n & phase_kept));
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       phase_open    <= 1'b0;
       abort_pending <= 1'b0;
     end else if (clear) begin
-      phase_open    <= 1'b0;
+      phase_open    <= phase_kept & ~core_clear;
       abort_pending <= phase_open | abort_pending | abort_lost;
     end else begin
       phase_open    <= in_empty_mark | (in_accept & ~in_trailer) | (phase_open & ~in_accept);
