# ============================================================================
# rtl.patch : release of staged words after a line with every emitter off
# ============================================================================

diff -ruN a/rtl/beam/fetch_ctrl.sv b/rtl/beam/fetch_ctrl.sv
--- a/rtl/beam/fetch_ctrl.sv
+++ b/rtl/beam/fetch_ctrl.sv
@@ -41,6 +41,8 @@
   input  logic [2:0][IDX_BITS-1:0]          room_ahead_idx,
   input  logic [2:0]                        holds_any,
   output logic [2:0]                        clear_go,
+  input  logic                              line_skipped,
+  output logic [2:0]                        release_go,
   // Staging allocation
   output logic [2:0]                        alloc_go,
   output logic [2:0][IDX_BITS-1:0]          alloc_idx,
@@ -423,6 +425,11 @@
     assign clear_go[g]     = s_valid && !s_en[g] && holds_any[g] && !flush;
   end
 
+  // Only a lookup with the emitter off clears its entries, and a line with every emitter off has none.
+  // The first such line end with nothing in flight releases every entry, so no word staged before a
+  // long gap can meet a row number that has wrapped.
+  assign release_go = {3{line_skipped && !busy}} & holds_any;
+
   logic [15:0] pick_row;
   logic        pick_same;
   logic [8:0]  pick_word;
@@ -877,7 +884,7 @@
 
   always_comb begin
     for (int e = 0; e < 3; e++) begin
-      busy_emit[e] = flush || (s_valid && (s_en[e] || holds_any[e])) || (skid_valid && skid_en[e])
+      busy_emit[e] = flush || release_go[e] || (s_valid && (s_en[e] || holds_any[e])) || (skid_valid && skid_en[e])
                   || (sel_valid && sel_en[e]) || (ret_upper_valid && ret_upper_alloc[e])
                   || (ret_lower_valid && ret_lower_alloc[e]);
       for (int i = 0; i < DELAY; i++) begin
diff -ruN a/rtl/beam/mbf_beam.sv b/rtl/beam/mbf_beam.sv
--- a/rtl/beam/mbf_beam.sv
+++ b/rtl/beam/mbf_beam.sv
@@ -151,6 +151,7 @@
 
   logic        credit_ok;
   logic        keep;
+  logic        line_skipped;
   logic        grid_written;
   logic        cell_ready;
   logic        front_hold;
@@ -222,6 +223,7 @@
     .row_floor    (row_floor),
     .order_clr    (cfg_order_clr),
     .order_err    (cfg_order_err),
+    .line_skipped (line_skipped),
     .busy         (pos_busy),
     .busy_emit    (pos_busy_emit)
   );
@@ -387,6 +389,7 @@
   logic [2:0][IDX_BITS-1:0]     room_ahead_idx;
   logic [2:0]                   holds_any;
   logic [2:0]                   clear_go;
+  logic [2:0]                   release_go;
   logic [2:0]                   alloc_go;
   logic [2:0][IDX_BITS-1:0]     alloc_idx;
   logic [2:0][15:0]             alloc_row;
@@ -449,6 +452,8 @@
     .room_ahead_idx  (room_ahead_idx),
     .holds_any       (holds_any),
     .clear_go        (clear_go),
+    .line_skipped    (line_skipped),
+    .release_go      (release_go),
     .alloc_go        (alloc_go),
     .alloc_idx       (alloc_idx),
     .alloc_row       (alloc_row),
@@ -525,6 +530,7 @@
       .room_ahead_idx  (room_ahead_idx[e]),
       .holds_any       (holds_any[e]),
       .clear_go        (clear_go[e]),
+      .release_all     (release_go[e]),
       .alloc_go        (alloc_go[e]),
       .alloc_idx       (alloc_idx[e]),
       .alloc_row       (alloc_row[e]),
diff -ruN a/rtl/beam/pos_in.sv b/rtl/beam/pos_in.sv
--- a/rtl/beam/pos_in.sv
+++ b/rtl/beam/pos_in.sv
@@ -52,6 +52,7 @@
   output logic [25:0] row_floor,
   input  logic        order_clr,
   output logic        order_err,
+  output logic        line_skipped,
   output logic        busy,
   output logic [2:0]  busy_emit
 );
@@ -835,6 +836,9 @@
   // Activity
   // ---------------------------------------------------------------------------
 
+  // A line with every emitter off has ended, for the release of staged words
+  assign line_skipped = skip_end;
+
   assign busy = head_valid || skid_valid || prefetch_want || restart_wait || phantom_valid || !pos_ready;
 
   for (genvar e = 0; e < 3; e++) begin : g_busy
diff -ruN a/rtl/beam/stage_buf.sv b/rtl/beam/stage_buf.sv
--- a/rtl/beam/stage_buf.sv
+++ b/rtl/beam/stage_buf.sv
@@ -27,6 +27,7 @@
   output logic [IDX_BITS-1:0]    room_ahead_idx,
   output logic                   holds_any,
   input  logic                   clear_go,
+  input  logic                   release_all,
   // Allocation
   input  logic                   alloc_go,
   input  logic [IDX_BITS-1:0]    alloc_idx,
@@ -162,6 +163,9 @@
       if (lower_go) begin
         lower_valid[lower_idx] <= 1'b1;
       end
+      if (release_all) begin
+        held <= '0;
+      end
     end
   end
 
