# ============================================================================
# rtl_1.4.patch : release of staged words behind the row floor
# ============================================================================

diff -ruN a/rtl/beam/mbf_beam.sv b/rtl/beam/mbf_beam.sv
--- a/rtl/beam/mbf_beam.sv
+++ b/rtl/beam/mbf_beam.sv
@@ -532,6 +532,7 @@
       .holds_any       (holds_any[e]),
       .clear_go        (clear_go[e]),
       .release_all     (release_go[e]),
+      .floor_block     (row_floor[23:21]),
       .alloc_go        (alloc_go[e]),
       .alloc_idx       (alloc_idx[e]),
       .alloc_row       (alloc_row[e]),
diff -ruN a/rtl/beam/pos_in.sv b/rtl/beam/pos_in.sv
--- a/rtl/beam/pos_in.sv
+++ b/rtl/beam/pos_in.sv
@@ -591,12 +591,14 @@
 
   // The first entry after a line with every emitter off, which includes the
   // first after a reset, and every prefetch until the next line starts. A
-  // position after a released entry keeps the words that its prefetch staged.
+  // position right after a released prefetch keeps the words that the
+  // prefetch staged. A released position may be followed by lines that never
+  // reach the head, so the entry after it is marked again.
   always_ff @(posedge head_clk or negedge rst_n) begin
     if (!rst_n) begin
       head_fresh <= 1'b0;
     end else begin
-      head_fresh <= (line_en == 3'b000) && (head_next.phantom || !head_fresh);
+      head_fresh <= (line_en == 3'b000) && (head_next.phantom || !head_fresh || !head_pos_phantom);
     end
   end
 
diff -ruN a/rtl/beam/stage_buf.sv b/rtl/beam/stage_buf.sv
--- a/rtl/beam/stage_buf.sv
+++ b/rtl/beam/stage_buf.sv
@@ -28,6 +28,7 @@
   output logic                   holds_any,
   input  logic                   clear_go,
   input  logic                   release_all,
+  input  logic [2:0]             floor_block,
   // Allocation
   input  logic                   alloc_go,
   input  logic [IDX_BITS-1:0]    alloc_idx,
@@ -131,6 +132,23 @@
     end
   end
 
+  // Entries behind the row floor
+  // Nothing reads below the floor, so such an entry would be met again only
+  // once its 16-bit row comes round. Tags and floor are compared by 2,048-row
+  // block modulo 8. A live entry lies less than 4,096 rows above the floor, at
+  // most two blocks on, and an entry one to four blocks behind is released.
+  logic [STAGE_WORDS-1:0] behind;
+  logic [STAGE_WORDS-1:0] kept;
+
+  for (genvar j = 0; j < STAGE_WORDS; j++) begin : g_behind
+    logic [2:0] block_gap;
+
+    assign block_gap = tag_row[j][13:11] - floor_block;
+    assign behind[j] = block_gap[2];
+  end
+
+  assign kept = held & ~behind;
+
   assign room_needed = |free_needed;
   assign room_ahead  = |free_ahead;
   assign holds_any   = |held;
@@ -149,8 +167,9 @@
       upper_valid <= '0;
       lower_valid <= '0;
     end else begin
+      held <= kept;
       if (clear_go) begin
-        held <= held & (pending | in_use);
+        held <= kept & (pending | in_use);
       end
       if (alloc_go) begin
         held[alloc_idx]        <= 1'b1;
