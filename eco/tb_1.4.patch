# ============================================================================
# tb_1.4.patch : testbench of release 1.4
# ============================================================================

diff -ruN a/tb/mbf_inside_tb.sv b/tb/mbf_inside_tb.sv
--- a/tb/mbf_inside_tb.sv
+++ b/tb/mbf_inside_tb.sv
@@ -614,8 +614,10 @@
       if (last_cell[b] && sram_read[8 + b] && since_cfg[b] > CFG_READ_CYCLES)
         bench.fail_once($sformatf("grid read %0d", b),
                         $sformatf("grid of beam %0d read after its line reached the last grid column", b));
+      // Positions discarded during a restart or after an order error use no
+      // node, and the restart prefetch reads column 0 while they pass.
       if (bench.pos_valid[b] && bench.pos_ready[b]) begin
-        if (bench.pos_data[b][10:0] == 11'd1984 && last_x[b] == 1983) begin
+        if (bench.pos_data[b][10:0] == 11'd1984 && last_x[b] == 1983 && bench.synced[b] && !bench.order_lost[b]) begin
           last_cell[b] = 1'b1;
           cells[b]++;
         end
@@ -700,14 +702,16 @@
   // ==========================================================================
 
   // A partition's settings change only after a CTRL write or a reset, so its
-  // settings gate passes no edge later than a few cycles after either.
+  // settings gate passes no edge later than a few cycles after either. The
+  // gate is open in reset, and rst_n may assert after the falling edge at
+  // which since_access was counted, so an edge with rst_n low is a reset's.
   localparam int SETTINGS_CYCLES = 16;
 
   int settings_edges = 0;
 
   function automatic void settings_edge(input int b);
     settings_edges++;
-    if (since_access > SETTINGS_CYCLES)
+    if (since_access > SETTINGS_CYCLES && bench.rst_n)
       bench.fail_once($sformatf("settings gate %0d", b),
                       $sformatf("settings gate of beam %0d passed an edge %0d cycles after the last access or reset",
                                 b, since_access));
diff -ruN a/tb/mbf_tb.sv b/tb/mbf_tb.sv
--- a/tb/mbf_tb.sv
+++ b/tb/mbf_tb.sv
@@ -597,6 +597,7 @@
   bit     cmd_sof;
   int     cmd_gap;
   bit     cmd_measure;
+  bit     cmd_late;
   int     cmd_step;
   int     cmd_path [$];
   logic [3:0] cmd_beams = 4'hF;
@@ -618,9 +619,10 @@
     int line = cmd_sweep_line + b;
     word[10:0]  = x[10:0];
     word[21:11] = line[10:0];
-    word[22]    = (x == 0);
+    // A path that starts a line late carries sol on its first position.
+    word[22]    = (x == 0) || (cmd_late && eng_index[b] == 0);
     // Every beam marks its own first line of a frame with sof.
-    word[23]    = (x == 0) && cmd_sof;
+    word[23]    = word[22] && cmd_sof;
     word[31:24] = $urandom_range(255);
     return word;
   endfunction
@@ -1293,6 +1295,7 @@
     cmd_x1 = x1;
     cmd_step = step;
     cmd_path.delete();
+    cmd_late = 1'b0;
     cmd_beams = 4'hF;
     cmd_sof = sof;
     cmd_gap = gap;
@@ -1301,12 +1304,14 @@
   endtask
 
   // Positions of sweep s at the x values of a path, for the beams of a mask
-  // only. Sof is set where x is 0 and sof is asked for.
+  // only. Sol is set where x is 0, or on the first position of a late path,
+  // and sof with it where sof is asked for.
   task automatic path_start(input int s, input path_t path, input bit sof, input int gap,
-                            input logic [3:0] beams = 4'hF);
+                            input logic [3:0] beams = 4'hF, input bit late = 1'b0);
     sweep_wait();
     cmd_sweep_line = 4 * s;
     cmd_path = path;
+    cmd_late = late;
     cmd_x0 = path[0];
     cmd_x1 = path[$];
     cmd_step = 1;
@@ -2332,24 +2337,89 @@
   // Frames 0 and 4096 carry different images. +off_end=X ends the lines of
   // the gap at X, short of the line end, and the enables are then written
   // in the gap before frame 4096, since such a line passes on none.
+  //
+  // +gap_feed=sparse keeps beam 1's emitters on through the gap and gives
+  // each of its lines one position, at x = +sparse_x, with sol and in line 1
+  // with sof. On grid w a position at x = 103 reads words 26 to 28, and
+  // each read fills every emitter whose window holds its word, so a line
+  // retakes three staging entries of red, two of green and one of blue.
+  // Blue then keeps words 4 and 5 of frame 0 through the gap.
+  // +gap_feed=red gives beam 1 full lines with red alone on, and
+  // +gap_feed=short lines from x = 0 to +short_end (1 by default) with
+  // every emitter on.
+  // The other beams stay off, and the number of beam 1's samples in the gap
+  // is checked as well as each sample.
+  //
+  // +gap_feed=mark keeps beam 1 off from the start except for line 5 of
+  // frame 0, which carries one position at x = +mark_x with sol. A line that
+  // ends with beam 1 on prefetches the next, so line 1 stops at x = 7 in
+  // frames 0 and 4096 and every line between the two lines 5 is off. Line 5
+  // of frame 4096 runs from +mark_x to the line end with every emitter on,
+  // in the row and words that the single position staged 65,536 rows before.
+  // Its one sample and the 16,383 lines off between are counted.
   localparam int GAP_FRAMES  = 4096;
   localparam int GAP_BEAM    = 1;
   localparam int GAP_STEP    = 4;
   localparam int GAP_REPORT  = 512;
+  localparam int SPARSE_X    = 103;
+  localparam int SHORT_END   = 1;
+  localparam int MARK_X      = 1000;
 
   task automatic run_beam_wrap();
-    logic [3:0] alone = 4'b0001 << GAP_BEAM;
-    int         frames = GAP_FRAMES;
-    int         last_x = LINE - 1;
-    int         queued;
+    logic [3:0]  alone = 4'b0001 << GAP_BEAM;
+    logic [11:0] gap_en;
+    logic [11:0] frame_en = 12'hFFF;
+    int          frames = GAP_FRAMES;
+    int          last_x = LINE - 1;
+    int          sparse_x = SPARSE_X;
+    int          short_end = SHORT_END;
+    int          mark_x = MARK_X;
+    string       feed = "off";
+    path_t       beam_path;
+    bit          apart;
+    bit          mark;
+    int          owed_before;
+    int          gap_samples;
+    int          gap_owed;
+    int          off_from;
+    int          gap_lines;
+    int          queued;
     if ($value$plusargs("gap_frames=%d", frames)) $display("beam wrap: gap of %0d frames", frames);
     if ($value$plusargs("off_end=%d", last_x)) $display("beam wrap: lines of the gap end at x = %0d", last_x);
     if (frames >= FRAMES) stop_failed($sformatf("a gap of %0d frames needs FRAMES above it", frames));
 
+    // Beam 1 in the gap
+    if ($value$plusargs("gap_feed=%s", feed)) begin end
+    if ($value$plusargs("sparse_x=%d", sparse_x)) begin end
+    if ($value$plusargs("short_end=%d", short_end)) begin end
+    if ($value$plusargs("mark_x=%d", mark_x)) begin end
+    case (feed)
+      "off":    gap_en = 12'h000;
+      "sparse": gap_en = 12'h007 << (3 * GAP_BEAM);
+      "short":  gap_en = 12'h007 << (3 * GAP_BEAM);
+      "red":    gap_en = 12'h001 << (3 * GAP_BEAM);
+      "mark":   gap_en = 12'h007 << (3 * GAP_BEAM);
+      default:  stop_failed($sformatf("+gap_feed takes off, sparse, short, red or mark, not %s", feed));
+    endcase
+    apart = feed inside {"sparse", "short"};
+    mark = feed == "mark";
+    if (feed == "sparse") beam_path = {sparse_x};
+    else if (feed == "short") beam_path = span(0, short_end, 1);
+    else if (mark) beam_path = {mark_x};
+    else beam_path = span(0, last_x, GAP_STEP);
+    if ((apart || mark) && (beam_path[0] < 0 || beam_path[$] >= LINE - 1))
+      stop_failed($sformatf("beam %0d's lines of the gap must lie in x = 0 to %0d", GAP_BEAM, LINE - 2));
+    if (mark) frame_en = ~gap_en;
+    if (mark)
+      $display("beam wrap: beam %0d on for line 5 of frame 0 alone, one position at x = %0d", GAP_BEAM, mark_x);
+    else if (feed != "off")
+      $display("beam wrap: beam %0d fed %s in the gap, enables %03h, a path of %0d from x = %0d to %0d", GAP_BEAM,
+               feed, gap_en, beam_path.size(), beam_path[0], beam_path[$]);
+
     load_case("w", 1, 1'b1);
     for (int f = 0; f < FRAMES; f++) frame_plan[f] = (f % 2) ^ int'(f >= frames);
     power_up(1'b0);
-    configure(12'hFFF);
+    configure(frame_en);
     for (queued = 0; queued < 3; queued++) video_add(frame_plan[queued], 0, FRAME_BEATS);
     vid_on = 1'b1;
     load_grids(used_nodes(3));
@@ -2361,8 +2431,9 @@
     path_start(0, span(0, 7, 1), 1'b1, SWEEP_GAP, alone);
     path_start(0, span(0, LINE - 1, GAP_STEP), 1'b1, 0, ~alone);
     sweep_wait();
+    owed_before = checked[GAP_BEAM] + pend_count(GAP_BEAM);
     wait_clk(100);
-    set_emit_en(12'h000);
+    set_emit_en(gap_en);
     wait_clk(20);
 
     // The gap, with the enables back on for the line ends of frame 4095
@@ -2370,13 +2441,25 @@
       while (vid_frames < f + 1) @(posedge clk);
       if (f % GAP_REPORT == 0 && f > 0) $display("%0t ns beam wrap: frame %0d", $time, f);
       for (int s = f == 0 ? 1 : 0; s < 4; s++) begin
+        if (mark && f == 0 && s == 2) begin
+          sweep_wait();
+          off_from = lines_off[GAP_BEAM];
+          wait_clk(100);
+          set_emit_en(12'h000);
+          wait_clk(20);
+        end
         if (f == frames - 1 && s == 3 && last_x == LINE - 1) begin
           sweep_wait();
           wait_clk(100);
-          set_emit_en(12'hFFF);
+          set_emit_en(frame_en);
           wait_clk(20);
         end
-        path_start(s, span(0, last_x, GAP_STEP), s == 0, SWEEP_GAP);
+        if (apart || (mark && f == 0 && s == 1)) begin
+          path_start(s, beam_path, s == 0, SWEEP_GAP, alone, 1'b1);
+          path_start(s, span(0, last_x, GAP_STEP), s == 0, 0, ~alone);
+        end else begin
+          path_start(s, span(0, last_x, GAP_STEP), s == 0, SWEEP_GAP);
+        end
       end
       if (queued <= frames) begin
         video_add(frame_plan[queued], 0, FRAME_BEATS);
@@ -2384,17 +2467,45 @@
       end
     end
     sweep_wait();
+    gap_samples = checked[GAP_BEAM] + pend_count(GAP_BEAM) - owed_before;
+    gap_owed = mark ? 1 : (4 * frames - 1) * beam_path.size();
+    if (feed != "off") begin
+      $display("beam wrap: beam %0d owed %0d samples in the gap", GAP_BEAM, gap_samples);
+      if (gap_samples != gap_owed)
+        fail($sformatf("bench: beam %0d owed %0d samples in the gap, expected %0d", GAP_BEAM, gap_samples,
+                       gap_owed));
+    end
     if (last_x != LINE - 1) begin
       wait_clk(100);
-      set_emit_en(12'hFFF);
+      set_emit_en(frame_en);
       wait_clk(20);
     end
 
-    // Frame 4096, sweep 0 in the stated order
+    // Frame 4096: sweep 0 in the stated order, or for the mark feed beam 1's
+    // line 5 after an off line 1
     while (vid_frames < frames + 1) @(posedge clk);
-    sweep_start(0, 0, LINE - 1, 1'b1, SWEEP_GAP, 1'b0);
-    drain($sformatf("sweep 0 of frame %0d", frames));
-    $display("beam wrap: beam %0d in frame %0d, %0d rows after its line 1 of frame 0", GAP_BEAM, frame_index[GAP_BEAM],
+    if (mark) begin
+      path_start(0, span(0, 7, 1), 1'b1, SWEEP_GAP, alone);
+      path_start(0, span(0, LINE - 1, 1), 1'b1, 0, ~alone);
+      sweep_wait();
+      gap_lines = lines_off[GAP_BEAM] - off_from;
+      $display("beam wrap: beam %0d had %0d lines off between its lines 5 of frames 0 and %0d", GAP_BEAM, gap_lines,
+               frames);
+      if (gap_lines != 4 * frames - 1)
+        fail($sformatf("bench: beam %0d had %0d lines off in the gap, expected %0d", GAP_BEAM, gap_lines,
+                       4 * frames - 1));
+      wait_clk(100);
+      set_emit_en(12'hFFF);
+      wait_clk(20);
+
+      // Beam 1's line 5 from the marked position
+      path_start(1, span(mark_x, LINE - 1, 1), 1'b0, SWEEP_GAP, alone, 1'b1);
+      drain($sformatf("line 5 of frame %0d", frames));
+    end else begin
+      sweep_start(0, 0, LINE - 1, 1'b1, SWEEP_GAP, 1'b0);
+      drain($sformatf("sweep 0 of frame %0d", frames));
+    end
+    $display("beam wrap: beam %0d in frame %0d, %0d rows after the same line of frame 0", GAP_BEAM, frame_index[GAP_BEAM],
              frames * HEIGHT);
     if (frame_index[GAP_BEAM] != frames)
       fail($sformatf("bench: beam %0d ended in frame %0d, expected %0d", GAP_BEAM, frame_index[GAP_BEAM], frames));
