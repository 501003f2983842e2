# ============================================================================
# rtl.patch : release of staged words after a line with every emitter off
# ============================================================================

diff -ruN a/rtl/beam/fetch_ctrl.sv b/rtl/beam/fetch_ctrl.sv
--- a/rtl/beam/fetch_ctrl.sv
+++ b/rtl/beam/fetch_ctrl.sv
@@ -41,6 +41,9 @@
   input  logic [2:0][IDX_BITS-1:0]          room_ahead_idx,
   input  logic [2:0]                        holds_any,
   output logic [2:0]                        clear_go,
+  input  logic                              release_due,
+  input  logic [2:0]                        release_en,
+  output logic [2:0]                        release_go,
   // Staging allocation
   output logic [2:0]                        alloc_go,
   output logic [2:0][IDX_BITS-1:0]          alloc_idx,
@@ -423,6 +426,13 @@
     assign clear_go[g]     = s_valid && !s_en[g] && holds_any[g] && !flush;
   end
 
+  // A beam with every emitter off looks nothing up, so its entries would wait
+  // for as long as it stays off and could meet a row number that has wrapped.
+  // They are released while its first entry after that waits at the head,
+  // where the gates of the entry's emitters are already open, once nothing is
+  // in flight here.
+  assign release_go = {3{release_due && !busy}} & release_en & holds_any;
+
   logic [15:0] pick_row;
   logic        pick_same;
   logic [8:0]  pick_word;
diff -ruN a/rtl/beam/mbf_beam.sv b/rtl/beam/mbf_beam.sv
--- a/rtl/beam/mbf_beam.sv
+++ b/rtl/beam/mbf_beam.sv
@@ -151,6 +151,7 @@
 
   logic        credit_ok;
   logic        keep;
+  logic        release_due;
   logic        grid_written;
   logic        cell_ready;
   logic        front_hold;
@@ -222,6 +223,7 @@
     .row_floor    (row_floor),
     .order_clr    (cfg_order_clr),
     .order_err    (cfg_order_err),
+    .release_due  (release_due),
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
@@ -449,6 +452,9 @@
     .room_ahead_idx  (room_ahead_idx),
     .holds_any       (holds_any),
     .clear_go        (clear_go),
+    .release_due     (release_due),
+    .release_en      (head_en),
+    .release_go      (release_go),
     .alloc_go        (alloc_go),
     .alloc_idx       (alloc_idx),
     .alloc_row       (alloc_row),
@@ -525,6 +531,7 @@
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
+  output logic        release_due,
   output logic        busy,
   output logic [2:0]  busy_emit
 );
@@ -514,6 +515,7 @@
   logic   head_free;
   logic   head_valid_next;
   logic   skid_valid_next;
+  logic   head_fresh;
 
   assign head_advance = head_valid && cell_ready && !front_hold;
   assign head_free    = !head_valid || head_advance;
@@ -587,12 +589,25 @@
     head_info        <= head_next.info;
   end
 
+  // The first entry after a line with every emitter off, which includes the
+  // first after a reset, and every prefetch until the next line starts. A
+  // position after a released entry keeps the words that its prefetch staged.
+  always_ff @(posedge head_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      head_fresh <= 1'b0;
+    end else begin
+      head_fresh <= (line_en == 3'b000) && (head_next.phantom || !head_fresh);
+    end
+  end
+
   assign head = {head_pos_x, head_pos_eol, head_pos_phantom, head_info};
 
   always_ff @(posedge skid_clk) begin
     skid <= in_entry;
   end
 
+  assign release_due  = head_valid && head_fresh;
+
   assign head_x       = head.x;
   assign head_line    = head.info.line;
   assign head_eol     = head.eol;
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
 
