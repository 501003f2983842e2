# ============================================================================
# tb.patch : testbench runs of release 1.3
# ============================================================================

diff -ruN a/tb/mbf_inside_tb.sv b/tb/mbf_inside_tb.sv
--- a/tb/mbf_inside_tb.sv
+++ b/tb/mbf_inside_tb.sv
@@ -48,18 +48,24 @@
   // powered-up SRAM holds. Left to the simulator, a netlist run would read
   // unknown words from a grid that is not loaded yet and carry them into
   // clock gate enables. A hash is used so that the bench's random sequence
-  // is not disturbed.
-  function automatic logic [63:0] start_word(input int macro, input int word_address);
+  // is not disturbed. +sram_fill=SEED gives another set of words, and seed 0,
+  // the default, gives the words of tests/power/sram_fill.sv.
+  function automatic logic [63:0] start_word(input int macro, input int word_address, input int seed);
     logic [63:0] value;
-    value = {32'(macro + 1), 32'(word_address)} + 64'h9E3779B97F4A7C15;
+    value = {32'(macro + 1), 32'(word_address)} + 64'h9E3779B97F4A7C15 * 64'(seed + 1);
     value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
     value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
     return value ^ (value >> 31);
   endfunction
 
   function automatic void fill();
+    string setting;
+    int    seed;
+    seed = 0;
+    if ($value$plusargs("sram_fill=%s", setting) && setting != "on" && ($sscanf(setting, "%d", seed) != 1 || seed < 0))
+      $fatal(1, "+sram_fill takes a seed in the second testbench, not %s", setting);
     for (int a = 0; a < 512; a++)
-      i_SRAM_1P_behavioral_bm_bist.memory[a] = start_word(index, a);
+      i_SRAM_1P_behavioral_bm_bist.memory[a] = start_word(index, a, seed);
   endfunction
 
   // Faults of +faults=M:KIND:ADDRESS:BIT[:VICTIM],... that name this macro.
@@ -436,19 +442,25 @@
     if (beam >= 0 && beam < 4 && emitter >= 0 && emitter < 3) mbf_inside_tb.stage_bufs++;
   end
 
-  // Oldest entry at each lookup, and entries that differ in the high row bits
+  // Oldest entry at each lookup, and entries that differ in the high row
+  // bits. The entries held are published for the row wrap run.
   always @(negedge mbf_inside_tb.bench.clk) begin
+    if (beam >= 0 && emitter >= 0) mbf_inside_tb.stage_held[beam][emitter] = |held;
     if (look_valid && beam >= 0 && emitter >= 0) begin
+      int oldest;
+      oldest = -1;
       for (int j = 0; j < WORDS; j++) begin
         logic [15:0] age;
         logic [8:0]  distance;
         if (!held[j]) continue;
         age = look_row - tag_row[j];
         distance = tag_word[j] - look_word;
-        if (!age[15] && int'(age) > mbf_inside_tb.oldest_tag[beam]) mbf_inside_tb.oldest_tag[beam] = age;
+        if (!age[15] && int'(age) > oldest) oldest = int'(age);
         if (tag_same[j] == look_same && age != 16'd0 && age[8:0] == 9'd0 && distance < 9'(WINDOW))
           mbf_inside_tb.wrap_meeting(beam, emitter, tag_row[j], look_row, tag_word[j]);
       end
+      if (oldest > mbf_inside_tb.oldest_tag[beam]) mbf_inside_tb.oldest_tag[beam] = oldest;
+      mbf_inside_tb.wrap_lookup(beam, emitter, look_row, oldest);
     end
   end
 
@@ -805,24 +817,48 @@
   // ==========================================================================
 
   // Beam 1 stages the first words of its line 1 in frame 0 and stops that
-  // line early. Its later lines have every emitter off, so they never reach
-  // the lookup that releases entries, and the entries stay held. Its line 1
-  // of frame 32 comes 512 rows later, and its prefetch looks up the same
-  // words and clamp bit on a row that differs in bit 9 alone. Frames 0 and
-  // 32 carry different images, so a staged word taken for the new row gives
-  // a wrong sample. The other beams run every frame in steps of four samples,
-  // and the video runs at full rate, so the time is that of 512 rows of beats.
+  // line early. Its later lines have every emitter off and look nothing up,
+  // so the entries are still held when its line 1 of frame 32 starts, 512
+  // rows later, with the same words and clamp bit on a row that differs in
+  // bit 9 alone. The beam must release them before that line's first lookup.
+  // Frames 0 and 32 carry different images, so a staged word taken for the
+  // new row gives a wrong sample. The other beams run every frame in steps
+  // of four samples, and the video runs at full rate, so the time is that of
+  // 512 rows of beats.
+  //
+  // The lines of the gap stop at x = 2044 and the enables are written after
+  // the last of them, so the first entry after the gap is a position and not
+  // a line end's prefetch. The beam wrap run of the testbench covers the
+  // prefetch.
   localparam int WRAP_BEAM   = 1;
   localparam int WRAP_FRAMES = 32;
   localparam int WRAP_STEP   = 4;
   localparam int WRAP_QUEUE  = 3;
+  localparam int WRAP_END    = 2044;
 
   int          stage_bufs = 0;
   int          meetings   = 0;
   int          met [4][3];
   int          oldest_tag [4] = '{0, 0, 0, 0};
+  bit          stage_held [4][3];
+  bit          gap_held      [3] = '{1'b0, 1'b0, 1'b0};
+  bit          gap_ended         = 1'b0;
+  int          gap_lookups   [3] = '{0, 0, 0};
+  int          stale_lookups [3] = '{0, 0, 0};
 
   initial foreach (met[b, e]) met[b][e] = 0;
+  initial foreach (stage_held[b, e]) stage_held[b][e] = 1'b0;
+
+  // Beam 1 looks nothing up from frame 1 to frame 31, so an entry more than
+  // a frame older than a lookup after the gap was staged before it.
+  function automatic void wrap_lookup(input int b, input int e, input logic [15:0] row, input int oldest);
+    if (b != WRAP_BEAM || !gap_ended) return;
+    if (gap_lookups[e] == 0)
+      $display("%0t ns beam %0d emitter %0d: first lookup after the gap, row %0d, %s", $time, b, e, row,
+               oldest < 0 ? "no entry held" : $sformatf("oldest entry held %0d rows", oldest));
+    gap_lookups[e]++;
+    if (oldest > bench.HEIGHT) stale_lookups[e]++;
+  endfunction
 
   function automatic void wrap_meeting(input int b, input int e, input logic [15:0] tag, input logic [15:0] row,
                                        input logic [8:0] word);
@@ -860,40 +896,53 @@
     bench.set_emit_en(beam_off);
     bench.wait_clk(20);
 
-    // Beam 1 off to the end of frame 31, and on again for its last line end
+    // Beam 1 off to the end of frame 31, and on again in the gap after it
     for (int f = 0; f < WRAP_FRAMES; f++) begin
       for (int s = f == 0 ? 1 : 0; s < 4; s++) begin
-        if (f == WRAP_FRAMES - 1 && s == 3) begin
-          bench.sweep_wait();
-          bench.wait_clk(100);
-          bench.set_emit_en(all_on);
-          bench.wait_clk(20);
-        end
-        bench.sweep_start(s, 0, bench.LINE - 1, s == 0, bench.SWEEP_GAP, 1'b0, WRAP_STEP);
+        bench.path_start(s, bench.span(0, WRAP_END, WRAP_STEP), s == 0, bench.SWEEP_GAP, alone);
+        bench.path_start(s, bench.span(0, bench.LINE - 1, WRAP_STEP), s == 0, 0, ~alone);
       end
       if (queued <= WRAP_FRAMES) begin
         bench.video_add(bench.frame_plan[queued], 0, bench.FRAME_BEATS);
         queued++;
       end
     end
+    bench.sweep_wait();
+    foreach (gap_held[e]) gap_held[e] = stage_held[WRAP_BEAM][e];
+    gap_ended = 1'b1;
+    bench.wait_clk(100);
+    bench.set_emit_en(all_on);
+    bench.wait_clk(20);
 
     // Frame 32, sweep 0 in the stated order
     bench.sweep_start(0, 0, bench.LINE - 1, 1'b1, bench.SWEEP_GAP, 1'b0);
     bench.drain("sweep 0 of frame 32");
 
-    $display("row wrap: beam %0d in frame %0d, %0d stage buffers probed, %0d lookups met an entry of a row 512 x k away (%0d %0d %0d in beam %0d)",
-             WRAP_BEAM, bench.frame_index[WRAP_BEAM], stage_bufs, meetings, met[WRAP_BEAM][0], met[WRAP_BEAM][1],
-             met[WRAP_BEAM][2], WRAP_BEAM);
+    $display("row wrap: beam %0d in frame %0d, %0d stage buffers probed, entries held at the end of the gap in emitters %b",
+             WRAP_BEAM, bench.frame_index[WRAP_BEAM], stage_bufs, {gap_held[2], gap_held[1], gap_held[0]});
+    $display("row wrap: beam %0d made %0d %0d %0d lookups after the gap, %0d %0d %0d of them with an entry from before it held",
+             WRAP_BEAM, gap_lookups[0], gap_lookups[1], gap_lookups[2], stale_lookups[0], stale_lookups[1],
+             stale_lookups[2]);
+    $display("row wrap: %0d lookups met an entry of a row 512 x k away (%0d %0d %0d in beam %0d)", meetings,
+             met[WRAP_BEAM][0], met[WRAP_BEAM][1], met[WRAP_BEAM][2], WRAP_BEAM);
     for (int b = 0; b < 4; b++) $display("beam %0d: oldest staged entry at a lookup %0d rows", b, oldest_tag[b]);
     if (bench.frame_index[WRAP_BEAM] != WRAP_FRAMES)
       bench.fail($sformatf("bench: beam %0d ended in frame %0d, expected %0d", WRAP_BEAM, bench.frame_index[WRAP_BEAM],
                            WRAP_FRAMES));
     if (bench.frame_plan[0] == bench.frame_plan[WRAP_FRAMES])
       bench.fail("bench: frames 0 and 32 carry one image, so a stale word gives a right sample");
-    if (stage_bufs != 12)
+    if (stage_bufs != 12) begin
       bench.fail($sformatf("%0d of 12 stage buffers found, the row wrap needs the RTL", stage_bufs));
-    else if (met[WRAP_BEAM][0] == 0 || met[WRAP_BEAM][1] == 0 || met[WRAP_BEAM][2] == 0)
-      bench.fail($sformatf("beam %0d: an emitter's lookups never met its entries of 512 rows before", WRAP_BEAM));
+    end else begin
+      if (!(gap_held[0] && gap_held[1] && gap_held[2]))
+        bench.fail($sformatf("bench: beam %0d held no entry of frame 0 in emitters %b at the end of the gap", WRAP_BEAM,
+                             ~{gap_held[2], gap_held[1], gap_held[0]}));
+      if (gap_lookups[0] == 0 || gap_lookups[1] == 0 || gap_lookups[2] == 0)
+        bench.fail($sformatf("bench: an emitter of beam %0d made no lookup after the gap", WRAP_BEAM));
+      if (stale_lookups[0] != 0 || stale_lookups[1] != 0 || stale_lookups[2] != 0)
+        bench.fail($sformatf("beam %0d: lookups after the gap found entries staged before it still held (%0d %0d %0d)",
+                             WRAP_BEAM, stale_lookups[0], stale_lookups[1], stale_lookups[2]));
+    end
     bench.expect_cal_err(bench.exp0[bench.FRAME_SAMPLES][3:0] | bench.exp1[bench.FRAME_SAMPLES][3:0],
                          "CAL_ERR after the row wrap");
     bench.expect_order_err(4'h0, "ORDER_ERR after the row wrap");
diff -ruN a/tb/mbf_tb.sv b/tb/mbf_tb.sv
--- a/tb/mbf_tb.sv
+++ b/tb/mbf_tb.sv
@@ -21,7 +21,9 @@
   localparam int SWEEP_GAP     = 64;
   localparam int PEND          = 512;
   localparam int SWEEPS        = 64;
-  localparam int FRAMES        = 40;
+
+  // frame plans, as many as the beam_wrap run's 4,097 frames need
+  localparam int FRAMES        = 4100;
 
   // tall frame of the limits run
   localparam int TALL_HEIGHT   = 68;
@@ -100,7 +102,7 @@
 
   function automatic bit tap_clocked(input string name);
     return !(name inside {"latency", "edges", "limits", "enables", "backpressure", "grid", "orders", "order_errors",
-                          "jumps", "row_wrap"});
+                          "jumps", "row_wrap", "beam_wrap"});
   endfunction
 
   // ==========================================================================
@@ -2321,6 +2323,87 @@
     expect_cal_err(4'h0, "CAL_ERR after order errors");
   endtask
 
+  // Beam 1 stages the first words of its line 1 in frame 0 and stops that
+  // line at x = 7. Every beam then has every emitter off for 4,096 frames,
+  // exactly 65,536 rows, with positions every two cycles in steps of four
+  // samples and the video at full rate, and each frame starts once its video
+  // has. Beam 1's line 1 of frame 4096 has the 16-bit global row of its line
+  // 1 in frame 0, so a word staged there and still held matches in full.
+  // Frames 0 and 4096 carry different images. +off_end=X ends the lines of
+  // the gap at X, short of the line end, and the enables are then written
+  // in the gap before frame 4096, since such a line passes on none.
+  localparam int GAP_FRAMES  = 4096;
+  localparam int GAP_BEAM    = 1;
+  localparam int GAP_STEP    = 4;
+  localparam int GAP_REPORT  = 512;
+
+  task automatic run_beam_wrap();
+    logic [3:0] alone = 4'b0001 << GAP_BEAM;
+    int         frames = GAP_FRAMES;
+    int         last_x = LINE - 1;
+    int         queued;
+    if ($value$plusargs("gap_frames=%d", frames)) $display("beam wrap: gap of %0d frames", frames);
+    if ($value$plusargs("off_end=%d", last_x)) $display("beam wrap: lines of the gap end at x = %0d", last_x);
+    if (frames >= FRAMES) stop_failed($sformatf("a gap of %0d frames needs FRAMES above it", frames));
+
+    load_case("w", 1, 1'b1);
+    for (int f = 0; f < FRAMES; f++) frame_plan[f] = (f % 2) ^ int'(f >= frames);
+    power_up(1'b0);
+    configure(12'hFFF);
+    for (queued = 0; queued < 3; queued++) video_add(frame_plan[queued], 0, FRAME_BEATS);
+    vid_on = 1'b1;
+    load_grids(used_nodes(3));
+    wait_vsync();
+    wait_video_ahead();
+    first_latency_check = 1'b0;
+
+    // Frame 0, beam 1 stopped after x = 7
+    path_start(0, span(0, 7, 1), 1'b1, SWEEP_GAP, alone);
+    path_start(0, span(0, LINE - 1, GAP_STEP), 1'b1, 0, ~alone);
+    sweep_wait();
+    wait_clk(100);
+    set_emit_en(12'h000);
+    wait_clk(20);
+
+    // The gap, with the enables back on for the line ends of frame 4095
+    for (int f = 0; f < frames; f++) begin
+      while (vid_frames < f + 1) @(posedge clk);
+      if (f % GAP_REPORT == 0 && f > 0) $display("%0t ns beam wrap: frame %0d", $time, f);
+      for (int s = f == 0 ? 1 : 0; s < 4; s++) begin
+        if (f == frames - 1 && s == 3 && last_x == LINE - 1) begin
+          sweep_wait();
+          wait_clk(100);
+          set_emit_en(12'hFFF);
+          wait_clk(20);
+        end
+        path_start(s, span(0, last_x, GAP_STEP), s == 0, SWEEP_GAP);
+      end
+      if (queued <= frames) begin
+        video_add(frame_plan[queued], 0, FRAME_BEATS);
+        queued++;
+      end
+    end
+    sweep_wait();
+    if (last_x != LINE - 1) begin
+      wait_clk(100);
+      set_emit_en(12'hFFF);
+      wait_clk(20);
+    end
+
+    // Frame 4096, sweep 0 in the stated order
+    while (vid_frames < frames + 1) @(posedge clk);
+    sweep_start(0, 0, LINE - 1, 1'b1, SWEEP_GAP, 1'b0);
+    drain($sformatf("sweep 0 of frame %0d", frames));
+    $display("beam wrap: beam %0d in frame %0d, %0d rows after its line 1 of frame 0", GAP_BEAM, frame_index[GAP_BEAM],
+             frames * HEIGHT);
+    if (frame_index[GAP_BEAM] != frames)
+      fail($sformatf("bench: beam %0d ended in frame %0d, expected %0d", GAP_BEAM, frame_index[GAP_BEAM], frames));
+    if (frame_plan[0] == frame_plan[frames])
+      fail($sformatf("bench: frames 0 and %0d carry one image, so a stale word gives a right sample", frames));
+    expect_cal_err(exp0[FRAME_SAMPLES][3:0] | exp1[FRAME_SAMPLES][3:0], "CAL_ERR after the beam wrap");
+    expect_order_err(4'h0, "ORDER_ERR after the beam wrap");
+  endtask
+
   // ==========================================================================
   // Memory BIST
   // ==========================================================================
@@ -2575,7 +2658,10 @@
   // Main
   // ==========================================================================
 
-  localparam real LIMIT_US = 6000.0;
+  localparam real LIMIT_US      = 6000.0;
+  localparam real LONG_LIMIT_US = 400000.0;
+
+  real limit_us = LIMIT_US;
 
   // Set by the second testbench at the end of a run that it drives itself
   bit wrapper_done = 1'b0;
@@ -2609,10 +2695,12 @@
     for (int i = 0; i < FRAMES; i++) frame_plan[i] = i % 2;
     restart_expected();
 
+    // The beam_wrap run passes 65,536 rows of video, about 300 ms.
+    if (test_name == "beam_wrap") limit_us = LONG_LIMIT_US;
     fork
       begin
-        #(LIMIT_US * 1000.0);
-        fail($sformatf("watchdog: run did not end within %0.0f us", LIMIT_US));
+        #(limit_us * 1000.0);
+        fail($sformatf("watchdog: run did not end within %0.0f us", limit_us));
         stop_failed("watchdog");
       end
     join_none
@@ -2635,6 +2723,7 @@
       "order_errors": run_order_errors();
       "jumps":        run_jumps();
       "row_wrap":     wait (wrapper_done);
+      "beam_wrap":    run_beam_wrap();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
