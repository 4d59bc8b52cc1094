diff -ruN a/rtl/mandola_dispatch.sv b/rtl/mandola_dispatch.sv
--- a/rtl/mandola_dispatch.sv
+++ b/rtl/mandola_dispatch.sv
@@ -85,6 +85,7 @@
   logic                discard_rise;
   logic                abort_pending;        // the open phase lost rows in a reorder clear
   logic                abort_trailer_pending;
+  logic                ignored_seen;         // an ignored beat since the last trailer issued
 
   logic                stage2_probe;
   logic                stage2_clk;
@@ -104,6 +105,7 @@
   logic                trailer_left_outer;
   logic                trailer_not_exists;
   logic                trailer_abort;
+  logic                trailer_ignored;
 
   // DECODE
   assign is_probe       = head_opcode == OP_PROBE_ROW;
@@ -152,6 +154,16 @@
     end
   end
 
+  // IGNORED BEATS
+  // An ignored beat never pops in the cycle of a trailer issue, so the clear and the set cannot meet.
+  always_ff @(posedge clk) begin
+    if (!rst_n || trailer_issue) begin
+      ignored_seen <= 1'b0;
+    end else if (ignored_go) begin
+      ignored_seen <= 1'b1;
+    end
+  end
+
   // ABORT AFTER REORDER CLEAR
   // The clear seen before a core reset ends is that reset's own, so discard_q leaves reset high.
   assign discard_rise = discard & ~discard_q;
@@ -266,6 +278,15 @@
     end
   end
 
+  // The flag's copy clears in a core reset unless a trailer is issued in that cycle, as the spare cells build it.
+  always_ff @(posedge clk) begin
+    if (trailer_issue) begin
+      trailer_ignored <= ignored_seen;
+    end else if (!rst_n) begin
+      trailer_ignored <= 1'b0;
+    end
+  end
+
   always_comb begin
     trailer_row                                 = '0;
     trailer_row[KIND_LSB +: 4]                  = KIND_TRAILER;
@@ -276,6 +297,7 @@
     trailer_row[JOIN_MODE_BIT]                  = trailer_left_outer;
     trailer_row[ABORT_BIT]                      = trailer_abort;
     trailer_row[NOT_EXISTS_BIT]                 = trailer_not_exists;
+    trailer_row[IGNORED_BIT]                    = trailer_ignored;
   end
 
 endmodule
diff -ruN a/rtl/mandola_pkg.sv b/rtl/mandola_pkg.sv
--- a/rtl/mandola_pkg.sv
+++ b/rtl/mandola_pkg.sv
@@ -49,6 +49,7 @@
   localparam int JOIN_MODE_BIT     = 51;
   localparam int ABORT_BIT         = 52;
   localparam int NOT_EXISTS_BIT    = 53;
+  localparam int IGNORED_BIT       = 54;
 
   // ENTRY WORD
   localparam int ENTRY_KEY_LSB    = 0;
