diff --git a/rtl/mandola_context.sv b/rtl/mandola_context.sv
index ed791ee..82fc0c2 100644
--- a/rtl/mandola_context.sv
+++ b/rtl/mandola_context.sv
@@ -23,6 +23,7 @@ module mandola_context
   input  logic                           build_empty,
   input  logic                           build_null,
   input  logic                           left_outer,
+  input  logic                           not_exists,
 
   // ENTRY READ
   output logic [NUM_BANKS-1:0]           request_bank,     // one-hot, low when not requesting
@@ -141,7 +142,10 @@ module mandola_context
             end
           end else if (build_empty) begin
             result_next = RESULT_SURVIVOR;
-          end else if (build_null || load_null) begin
+          end else if (!not_exists && (build_null || load_null)) begin
+            // In NOT EXISTS neither null suppresses the row: a null probe
+            // arrives with load_head_valid low (the probe engine masks it),
+            // so it survives below without walking.
             result_next = RESULT_EMPTY;
           end else if (load_head_valid) begin
             state_next = STATE_REQUEST;
diff --git a/rtl/mandola_context_array.sv b/rtl/mandola_context_array.sv
index 48fb5a5..fe209f7 100644
--- a/rtl/mandola_context_array.sv
+++ b/rtl/mandola_context_array.sv
@@ -30,6 +30,7 @@ module mandola_context_array
   input  logic [NUM_CONTEXTS/4-1:0]            group_build_empty,
   input  logic [NUM_CONTEXTS/4-1:0]            group_build_null,
   input  logic [NUM_CONTEXTS/4-1:0]            group_left_outer,
+  input  logic [NUM_CONTEXTS/4-1:0]            group_not_exists,
 
   // ENTRY BANKS
   output logic [NUM_BANKS-1:0]                 bank_read,
@@ -140,6 +141,7 @@ module mandola_context_array
       .build_empty     (group_build_empty[i/4]),
       .build_null      (group_build_null[i/4]),
       .left_outer      (group_left_outer[i/4]),
+      .not_exists      (group_not_exists[i/4]),
       .request_bank    (request_bank[i]),
       .request_address (request_address[i]),
       .granted         (granted[i]),
diff --git a/rtl/mandola_dispatch.sv b/rtl/mandola_dispatch.sv
index 8344ffc..643157d 100644
--- a/rtl/mandola_dispatch.sv
+++ b/rtl/mandola_dispatch.sv
@@ -32,10 +32,12 @@ module mandola_dispatch
   input  logic                sweeping,
   output logic                build_start,
   output logic                build_start_left_outer,
+  output logic                build_start_not_exists,
   input  logic                build_empty,
   input  logic                build_null,
   input  logic                overflow,
   input  logic                left_outer,
+  input  logic                not_exists,
   input  logic                insert,
   input  logic [ENTRY_W-1:0]  entry_index,
 
@@ -100,6 +102,7 @@ module mandola_dispatch
   logic                trailer_build_null;
   logic                trailer_build_empty;
   logic                trailer_left_outer;
+  logic                trailer_not_exists;
   logic                trailer_abort;
 
   // DECODE
@@ -126,7 +129,9 @@ module mandola_dispatch
   assign slot_reserve = probe_go | trailer_issue;
 
   assign build_start            = build_start_go;
+  // Bit 0 selects left outer join whatever bit 1 holds.
   assign build_start_left_outer = head_key[MODE_BIT];
+  assign build_start_not_exists = head_key[NOT_EXISTS_MODE_BIT] & ~head_key[MODE_BIT];
 
   // PROBE PHASE
   always_ff @(posedge clk) begin
@@ -256,6 +261,7 @@ module mandola_dispatch
       trailer_build_null  <= build_null;
       trailer_build_empty <= build_empty;
       trailer_left_outer  <= left_outer;
+      trailer_not_exists  <= not_exists;
       trailer_abort       <= abort_pending | abort_go;
     end
   end
@@ -269,6 +275,7 @@ module mandola_dispatch
     trailer_row[BUILD_EMPTY_BIT]                = trailer_build_empty;
     trailer_row[JOIN_MODE_BIT]                  = trailer_left_outer;
     trailer_row[ABORT_BIT]                      = trailer_abort;
+    trailer_row[NOT_EXISTS_BIT]                 = trailer_not_exists;
   end
 
 endmodule
diff --git a/rtl/mandola_flags.sv b/rtl/mandola_flags.sv
index 642ad55..674c547 100644
--- a/rtl/mandola_flags.sv
+++ b/rtl/mandola_flags.sv
@@ -11,6 +11,7 @@ module mandola_flags
   // COMMANDS
   input  logic                  start,
   input  logic                  start_left_outer,
+  input  logic                  start_not_exists,
   input  logic                  row,
   input  logic                  row_null,
 
@@ -23,9 +24,11 @@ module mandola_flags
   output logic                  build_null,
   output logic                  overflow,
   output logic                  left_outer,
+  output logic                  not_exists,
   output logic [NUM_GROUPS-1:0] group_build_empty,
   output logic [NUM_GROUPS-1:0] group_build_null,
-  output logic [NUM_GROUPS-1:0] group_left_outer
+  output logic [NUM_GROUPS-1:0] group_left_outer,
+  output logic [NUM_GROUPS-1:0] group_not_exists
 );
 
   logic [ENTRY_W:0] entries_used;
@@ -34,6 +37,7 @@ module mandola_flags
   (* keep *) logic [NUM_GROUPS-1:0] group_build_empty_q;
   (* keep *) logic [NUM_GROUPS-1:0] group_build_null_q;
   (* keep *) logic [NUM_GROUPS-1:0] group_left_outer_q;
+  (* keep *) logic [NUM_GROUPS-1:0] group_not_exists_q;
 
   // INSERT DECISION
   assign table_full  = entries_used[ENTRY_W];
@@ -62,8 +66,10 @@ module mandola_flags
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       left_outer <= 1'b0;
+      not_exists <= 1'b0;
     end else if (start) begin
       left_outer <= start_left_outer;
+      not_exists <= start_not_exists;
     end
   end
 
@@ -73,15 +79,18 @@ module mandola_flags
       group_build_empty_q <= '1;
       group_build_null_q  <= '0;
       group_left_outer_q  <= '0;
+      group_not_exists_q  <= '0;
     end else begin
       group_build_empty_q <= {NUM_GROUPS{build_empty}};
       group_build_null_q  <= {NUM_GROUPS{build_null}};
       group_left_outer_q  <= {NUM_GROUPS{left_outer}};
+      group_not_exists_q  <= {NUM_GROUPS{not_exists}};
     end
   end
 
   assign group_build_empty = group_build_empty_q;
   assign group_build_null  = group_build_null_q;
   assign group_left_outer  = group_left_outer_q;
+  assign group_not_exists  = group_not_exists_q;
 
 endmodule
diff --git a/rtl/mandola_pkg.sv b/rtl/mandola_pkg.sv
index cb02bb7..bb7ad2c 100644
--- a/rtl/mandola_pkg.sv
+++ b/rtl/mandola_pkg.sv
@@ -22,11 +22,12 @@ package mandola_pkg;
   localparam logic [3:0] OP_PROBE_END   = 4'd4;
 
   // INGRESS FIELDS
-  localparam int OPCODE_LSB = 124;
-  localparam int KEY_LSB    = 0;
-  localparam int ROW_ID_LSB = 64;
-  localparam int NULL_BIT   = 104;
-  localparam int MODE_BIT   = 0;
+  localparam int OPCODE_LSB          = 124;
+  localparam int KEY_LSB             = 0;
+  localparam int ROW_ID_LSB          = 64;
+  localparam int NULL_BIT            = 104;
+  localparam int MODE_BIT            = 0;
+  localparam int NOT_EXISTS_MODE_BIT = 1;
 
   // EGRESS ROW KINDS
   localparam logic [3:0] KIND_SURVIVOR    = 4'd1;
@@ -47,6 +48,7 @@ package mandola_pkg;
   localparam int BUILD_EMPTY_BIT   = 50;
   localparam int JOIN_MODE_BIT     = 51;
   localparam int ABORT_BIT         = 52;
+  localparam int NOT_EXISTS_BIT    = 53;
 
   // ENTRY WORD
   localparam int ENTRY_KEY_LSB    = 0;
diff --git a/rtl/mandola_probe_engine.sv b/rtl/mandola_probe_engine.sv
index 972fde7..025095c 100644
--- a/rtl/mandola_probe_engine.sv
+++ b/rtl/mandola_probe_engine.sv
@@ -66,13 +66,16 @@ module mandola_probe_engine
   logic                           sweep_hold;
   logic                           build_start;
   logic                           build_start_left_outer;
+  logic                           build_start_not_exists;
   logic                           build_empty;
   logic                           build_null;
   logic                           overflow;
   logic                           left_outer;
+  logic                           not_exists;
   logic [NUM_GROUPS-1:0]          group_build_empty;
   logic [NUM_GROUPS-1:0]          group_build_null;
   logic [NUM_GROUPS-1:0]          group_left_outer;
+  logic [NUM_GROUPS-1:0]          group_not_exists;
   logic                           insert;
   logic [ENTRY_W-1:0]             entry_index;
 
@@ -157,10 +160,12 @@ module mandola_probe_engine
     .sweeping               (sweeping),
     .build_start            (build_start),
     .build_start_left_outer (build_start_left_outer),
+    .build_start_not_exists (build_start_not_exists),
     .build_empty            (build_empty),
     .build_null             (build_null),
     .overflow               (overflow),
     .left_outer             (left_outer),
+    .not_exists             (not_exists),
     .insert                 (insert),
     .entry_index            (entry_index),
     .stage2_build           (stage2_build),
@@ -190,6 +195,7 @@ module mandola_probe_engine
     .rst_n             (rst_n),
     .start             (build_start),
     .start_left_outer  (build_start_left_outer),
+    .start_not_exists  (build_start_not_exists),
     .row               (stage2_build),
     .row_null          (stage2_null),
     .insert            (insert),
@@ -198,9 +204,11 @@ module mandola_probe_engine
     .build_null        (build_null),
     .overflow          (overflow),
     .left_outer        (left_outer),
+    .not_exists        (not_exists),
     .group_build_empty (group_build_empty),
     .group_build_null  (group_build_null),
-    .group_left_outer  (group_left_outer)
+    .group_left_outer  (group_left_outer),
+    .group_not_exists  (group_not_exists)
   );
 
   mandola_loader u_loader (
@@ -299,6 +307,7 @@ module mandola_probe_engine
     .group_build_empty (group_build_empty),
     .group_build_null  (group_build_null),
     .group_left_outer  (group_left_outer),
+    .group_not_exists  (group_not_exists),
     .bank_read         (bank_read),
     .bank_read_address (bank_read_address),
     .bank_read_data    (bank_read_data),
