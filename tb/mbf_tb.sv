// ============================================================================
// mbf_tb.sv : self-checking top-level testbench of mbf_top
// ============================================================================

`timescale 1ns/1ps

module mbf_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int HEIGHT        = 16;
  localparam int LINE          = 2048;
  localparam int ROW_BEATS     = 512;
  localparam int FRAME_BEATS   = HEIGHT * ROW_BEATS;
  localparam int FRAME_SAMPLES = HEIGHT * LINE;
  localparam int GRID_NODES    = 96;
  localparam int LATENCY       = 15;
  localparam int LATENCY_LIMIT = 18;
  localparam int SWEEP_GAP     = 64;
  localparam int PEND          = 512;
  localparam int SWEEPS        = 64;

  // frame plans, as many as the beam_wrap run's 4,097 frames need
  localparam int FRAMES        = 4100;

  // tall frame of the limits run
  localparam int TALL_HEIGHT   = 68;
  localparam int TALL_LINES    = 12;
  localparam int TALL_SAMPLES  = 1024;
  localparam int TALL_NODE     = 448;
  localparam int TALL_NODES    = 64;

  // grid columns rewritten after a restart
  localparam int NEW_COLUMNS   = 3;

  localparam real PCLK_PERIOD  = 20.0;
  localparam real TCK_PERIOD   = 50.0;
  localparam real RST_MIN      = 400.0;
  localparam real PRESET_MIN   = 160.0;
  localparam real TEST_RST_MIN = 400.0;

  // APB registers
  localparam logic [11:0] A_ID        = 12'h000;
  localparam logic [11:0] A_CTRL      = 12'h004;
  localparam logic [11:0] A_EMIT_EN   = 12'h008;
  localparam logic [11:0] A_STATUS    = 12'h00C;
  localparam logic [11:0] A_GRID_ADDR = 12'h010;
  localparam logic [11:0] A_GRID_LO   = 12'h014;
  localparam logic [11:0] A_GRID_HI   = 12'h018;
  localparam logic [11:0] A_GRID_READ = 12'h01C;

  localparam logic [31:0] ID_VALUE    = 32'h4D42_4601;
  localparam logic [31:0] CTRL_RESET  = 32'h0004_0438;
  localparam logic [31:0] EN_RESET    = 32'h0000_0FFF;

  // TAP instructions
  localparam logic [3:0]  IR_IDCODE   = 4'b0001;
  localparam logic [3:0]  IR_RUN      = 4'b1000;
  localparam logic [3:0]  IR_STATUS   = 4'b1001;
  localparam logic [3:0]  IR_BYPASS   = 4'b1111;
  localparam logic [31:0] IDCODE      = 32'h1D4B_F0C3;

  // TAP states
  localparam int TLR = 0, RTI = 1, SELDR = 2, CAPDR = 3, SHDR = 4, EX1DR = 5, PAUDR = 6, EX2DR = 7;
  localparam int UPDDR = 8, SELIR = 9, CAPIR = 10, SHIR = 11, EX1IR = 12, PAUIR = 13, EX2IR = 14, UPDIR = 15;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period = 8.695;
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic tck  = 1'b0;

  // The three clocks start at unrelated phases and never align.
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin end
    #1.371;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #7.113;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // The interface lets tck stop in functional use, so runs that never use
  // the test port, and feed no power run, leave it low to save simulator
  // time steps. A run may also stop it low with tck_stop.
  bit tck_stop = 1'b0;

  initial begin
    string name;
    #13.937;
    if ($value$plusargs("test=%s", name) && !tap_clocked(name)) begin
      $display("tck held low in run %s", name);
    end else begin
      forever begin
        #(TCK_PERIOD / 2.0);
        if (tck || !tck_stop) tck = ~tck;
      end
    end
  end

  function automatic bit tap_clocked(input string name);
    return !(name inside {"latency", "edges", "limits", "enables", "backpressure", "grid", "orders", "order_errors",
                          "jumps", "row_wrap", "beam_wrap", "late_jump", "late_band", "row_switch", "switch_file",
                          "apb_reset",
                          "floor_wrap"});
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_n      = 1'b1;
  logic        presetn    = 1'b1;
  logic        test_rst_n = 1'b1;

  logic        vid_valid  = 1'b0;
  logic        vid_ready;
  logic        vid_sof    = 1'b0;
  logic [63:0] vid_data   = '0;

  logic [11:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [2:0]  apb_pprot   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;

  logic [3:0]  pos_valid = '0;
  logic [3:0]  pos_ready;
  logic [31:0] pos_data [4];
  logic [3:0]  emit_valid;
  logic [3:0]  emit_ready = '1;
  logic [29:0] emit_data [4];

  logic [39:0] scan_out;
  logic        test_mode = 1'b0;

  initial for (int b = 0; b < 4; b++) pos_data[b] = '0;

  mbf_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tck         (tck),
    .test_rst_n  (test_rst_n),
    .vid_valid   (vid_valid),
    .vid_ready   (vid_ready),
    .vid_sof     (vid_sof),
    .vid_data    (vid_data),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .pos0_valid  (pos_valid[0]),
    .pos0_ready  (pos_ready[0]),
    .pos0_data   (pos_data[0]),
    .pos1_valid  (pos_valid[1]),
    .pos1_ready  (pos_ready[1]),
    .pos1_data   (pos_data[1]),
    .pos2_valid  (pos_valid[2]),
    .pos2_ready  (pos_ready[2]),
    .pos2_data   (pos_data[2]),
    .pos3_valid  (pos_valid[3]),
    .pos3_ready  (pos_ready[3]),
    .pos3_data   (pos_data[3]),
    .emit0_valid (emit_valid[0]),
    .emit0_ready (emit_ready[0]),
    .emit0_data  (emit_data[0]),
    .emit1_valid (emit_valid[1]),
    .emit1_ready (emit_ready[1]),
    .emit1_data  (emit_data[1]),
    .emit2_valid (emit_valid[2]),
    .emit2_ready (emit_ready[2]),
    .emit2_data  (emit_data[2]),
    .emit3_valid (emit_valid[3]),
    .emit3_ready (emit_ready[3]),
    .emit3_data  (emit_data[3]),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (40'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [63:0] img0 [0:FRAME_BEATS-1];
  logic [63:0] img1 [0:FRAME_BEATS-1];
  logic [63:0] grid [0:4*GRID_NODES-1];
  logic [31:0] exp0 [0:FRAME_SAMPLES];
  logic [31:0] exp1 [0:FRAME_SAMPLES];

  logic [63:0] grid_new [0:4*GRID_NODES-1];

  logic [63:0] grid_tall [0:4*TALL_NODES-1];
  logic [31:0] exp_tall [0:TALL_LINES*TALL_SAMPLES];
  bit          tall_mode = 1'b0;

  string test_name = "";
  int    seed      = 1;
  int    grid_shift;
  int    frame_height = HEIGHT;

  // Images a and b always; the samples of image b only where the case has
  // them. The last word of each file is preset so that a missing or short
  // file shows in two-state simulators too.
  task automatic load_case(input string grid_name, input int shift, input bit with_b);
    string dir = "tests/cases/";
    grid_shift = shift;
    grid[4*GRID_NODES-1] = '1;
    img0[FRAME_BEATS-1] = '1;
    img1[FRAME_BEATS-1] = '1;
    exp0[FRAME_SAMPLES] = '1;
    exp1[FRAME_SAMPLES] = '1;
    $readmemh({dir, "grid_", grid_name, ".hex"}, grid);
    $readmemh({dir, "img_a.hex"}, img0);
    $readmemh({dir, "img_b.hex"}, img1);
    $readmemh({dir, $sformatf("exp_%s%0d_a.hex", grid_name, shift)}, exp0);
    if (with_b) $readmemh({dir, $sformatf("exp_%s%0d_b.hex", grid_name, shift)}, exp1);
    if (grid[4*GRID_NODES-1] === '1 || $isunknown(grid[4*GRID_NODES-1])
        || img0[FRAME_BEATS-1] === '1 || $isunknown(img0[FRAME_BEATS-1])
        || img1[FRAME_BEATS-1] === '1 || $isunknown(img1[FRAME_BEATS-1])
        || exp0[FRAME_SAMPLES] > 15 || $isunknown(exp0[FRAME_SAMPLES])
        || with_b && (exp1[FRAME_SAMPLES] > 15 || $isunknown(exp1[FRAME_SAMPLES])))
      fail($sformatf("case files of grid %s at shift %0d are missing or short", grid_name, shift));
  endtask

  task automatic load_tall();
    grid_tall[4*TALL_NODES-1] = '1;
    exp_tall[TALL_LINES*TALL_SAMPLES] = '1;
    $readmemh("tests/cases/grid_t.hex", grid_tall);
    $readmemh("tests/cases/exp_t0_a.hex", exp_tall);
    if (grid_tall[4*TALL_NODES-1] === '1 || $isunknown(grid_tall[4*TALL_NODES-1])
        || exp_tall[TALL_LINES*TALL_SAMPLES] > 15 || $isunknown(exp_tall[TALL_LINES*TALL_SAMPLES]))
      fail("case files of the tall frame are missing or short");
  endtask

  // Grid n is grid w with new nodes in columns 0 to 2, and its samples on
  // image a replace those of frame plan 0.
  task automatic load_rewrite();
    grid_new[4*GRID_NODES-1] = '1;
    exp0[FRAME_SAMPLES] = '1;
    $readmemh("tests/cases/grid_n.hex", grid_new);
    $readmemh($sformatf("tests/cases/exp_n%0d_a.hex", grid_shift), exp0);
    if (grid_new[4*GRID_NODES-1] === '1 || $isunknown(grid_new[4*GRID_NODES-1])
        || exp0[FRAME_SAMPLES] > 15 || $isunknown(exp0[FRAME_SAMPLES]))
      fail("case files of grid n are missing or short");
  endtask

  // Lines 0 to 3, 56 to 59 and 64 to 67 of the tall frame
  function automatic int tall_index(input int line, input int x);
    int slot = line < 4 ? line : line >= 56 && line < 60 ? line - 52 : line >= 64 && line < 68 ? line - 56 : -1;
    if (slot < 0 || x >= TALL_SAMPLES) return -1;
    return slot * TALL_SAMPLES + x;
  endfunction

  // ==========================================================================
  // Computed samples
  // ==========================================================================

  // Runs on frame heights and grids without case files compute each sample
  // by the interface specification (section 2.4). Their video carries row r
  // mod 16 of image a in frame row r, and their grids are held in nodes.
  bit          computed = 1'b0;
  logic [63:0] nodes [4][512];

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int node_field(input int b, input int r, input int c, input int lsb);
    logic [63:0] node = nodes[b][32 * r + c];
    logic [9:0]  field = node[lsb +: 10];
    return int'($signed(field));
  endfunction

  function automatic int offset(input int b, input int lsb, input int r0, input int r1, input int c0, input int c1,
                                input int fx, input int fy);
    int top    = node_field(b, r0, c0, lsb) * (64 - fx) + node_field(b, r0, c1, lsb) * fx;
    int bottom = node_field(b, r1, c0, lsb) * (64 - fx) + node_field(b, r1, c1, lsb) * fx;
    return (top * (64 - fy) + bottom * fy) >>> 12;
  endfunction

  function automatic int colour(input int row, input int column, input int e);
    logic [63:0] word = img0[(row % HEIGHT) * ROW_BEATS + column / 2];
    logic [29:0] pixel = column % 2 ? word[61:32] : word[29:0];
    logic [9:0]  value = pixel[20 - 10 * e +: 10];
    return int'(value);
  endfunction

  function automatic logic [29:0] computed_sample(input int b, input int line, input int x);
    int s  = line >> 2;
    int gs = grid_shift > 6 ? 6 : grid_shift;
    int c0 = x >> 6;
    int c1 = c0 < 31 ? c0 + 1 : 31;
    int fx = x & 63;
    int r0 = clamp(s >> gs, 0, 15);
    int r1 = r0 < 15 ? r0 + 1 : 15;
    int fy = (s & ((1 << gs) - 1)) << (6 - gs);
    int dx;
    int dy;
    int xs;
    int ys;
    int wx;
    int wy;
    int pa;
    int pb;
    int ra;
    int rb;
    int value;
    logic [29:0] sample;
    for (int e = 0; e < 3; e++) begin
      dx = offset(b, 10 * e, r0, r1, c0, c1, fx, fy);
      dy = clamp(offset(b, 30 + 10 * e, r0, r1, c0, c1, fx, fy), -256, 255);
      xs = 8 * x + dx;
      ys = 256 * line + dy;
      wx = xs & 15;
      wy = (ys >>> 4) & 15;
      pa = clamp(xs >>> 4, 0, 1023);
      pb = clamp((xs >>> 4) + 1, 0, 1023);
      ra = clamp(ys >>> 8, 0, frame_height - 1);
      rb = clamp((ys >>> 8) + 1, 0, frame_height - 1);
      value = ((colour(ra, pa, e) * (16 - wx) + colour(ra, pb, e) * wx) * (16 - wy)
               + (colour(rb, pa, e) * (16 - wx) + colour(rb, pb, e) * wx) * wy + 128) >> 8;
      sample[20 - 10 * e +: 10] = value[9:0];
    end
    return sample;
  endfunction

  // Grid rows first to last of a beam, from nodes
  task automatic load_nodes(input int b, input int first, input int last);
    apb_write(A_GRID_ADDR, (b << 12) | (32 * first));
    for (int n = 32 * first; n < 32 * (last + 1); n++) begin
      apb_write(A_GRID_LO, nodes[b][n][31:0]);
      apb_write(A_GRID_HI, nodes[b][n][63:32]);
    end
  endtask

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors = 0;
  int max_errors = 20;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t ns [%s] %s", $time, test_name, message);
    if (errors >= max_errors) stop_failed($sformatf("%0d errors, run stopped", errors));
  endfunction

  // A check made every cycle reports its first miss and counts the rest,
  // which +verbose also prints.
  int repeats [string];
  bit verbose = 1'b0;

  function automatic void fail_once(input string key, input string message);
    if (repeats.exists(key)) begin
      repeats[key]++;
      if (verbose) $display("MISS %0t ns [%s] %s", $time, test_name, message);
      return;
    end
    repeats[key] = 0;
    fail({message, " (first of this kind)"});
  endfunction

  // The fatal call gives a non-zero exit status in every simulator.
  function automatic void stop_failed(input string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $fatal(1, "run %s failed", test_name);
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  longint cycle = 0;

  // per beam restart and frame state
  bit          synced      [4];
  int          frame_index [4];
  logic [2:0]  line_en     [4];
  int          frame_plan  [FRAMES];
  bit          vsync_known = 1'b0;
  int          next_line   = 0;

  // enables as written, with the window of a write in progress
  logic [11:0] emit_en_now = 12'hFFF;
  bit          en_write_busy = 1'b0;
  longint      en_write_end  = -1000;

  // last position of each beam in its frame, and order errors
  int          order_line  [4];
  int          order_x     [4];
  bit          order_lost  [4];
  logic [3:0]  order_err   = 4'h0;
  int          order_errors = 0;

  // enables taken at each beam's last line end (x = 2047)
  logic [2:0]  next_en       [4];
  bit          next_en_known [4];
  longint      line_end_cycle = -1000;

  // samples that the DUT owes, oldest first
  logic [29:0] pend_exp   [4][PEND];
  longint      pend_cycle [4][PEND];
  int          pend_sweep [4][PEND];
  int          pend_pos   [4][PEND];
  bit          pend_drop  [4][PEND];
  bit          pend_first [4][PEND];
  logic [2:0]  pend_en    [4][PEND];
  int          pend_head  [4];
  int          pend_tail  [4];
  int          owed_on    [4][3];

  // BIST window: owed samples may be dropped, positions accepted are discarded
  bit          bist_window = 1'b0;

  // statistics
  int          accepted   [4];
  int          discarded  [4];
  int          checked    [4];
  int          lines_off  [4];
  int          lat_min    [4];
  int          lat_max    [4];
  bit          latency_exact = 1'b0;
  int          latency_allowed = LATENCY;
  int          late_count = 0;
  bit          all_ready = 1'b1;
  bit          first_latency_check = 1'b1;
  int          worst_exact = 0;
  int          worst_first = 0;
  int          first_checked = 0;
  int          first_late = 0;

  // sweep records for the line figure
  longint      sweep_first [SWEEPS];
  longint      sweep_last  [SWEEPS];
  int          sweep_owed  [SWEEPS];
  bit          sweep_full  [SWEEPS];
  bit          sweep_gapped[SWEEPS];

  function automatic int pend_count(input int b);
    return pend_tail[b] - pend_head[b];
  endfunction

  function automatic int pend_total();
    return pend_count(0) + pend_count(1) + pend_count(2) + pend_count(3);
  endfunction

  function automatic void purge_owed();
    for (int b = 0; b < 4; b++) begin
      pend_head[b] = pend_tail[b];
      for (int e = 0; e < 3; e++) owed_on[b][e] = 0;
    end
  endfunction

  // Forget every owed sample and every frame; the DUT restarts.
  function automatic void restart_expected();
    purge_owed();
    for (int b = 0; b < 4; b++) begin
      synced[b] = 1'b0;
      frame_index[b] = 0;
      next_en_known[b] = 1'b0;
    end
    vsync_known = 1'b0;
    next_line = 0;
  endfunction

  function automatic logic [29:0] expected_sample(input int b, input int line, input int x);
    int sel;
    int index = line * LINE + x;
    if (computed) return computed_sample(b, line, x);
    if (tall_mode) begin
      index = tall_index(line, x);
      if (index < 0 || frame_index[b] != 0) begin
        fail($sformatf("beam %0d: no expected data for line %0d x %0d of the tall frame", b, line, x));
        return '0;
      end
      return exp_tall[index][29:0];
    end
    if (frame_index[b] >= FRAMES || frame_plan[frame_index[b]] < 0) begin
      fail($sformatf("beam %0d: no expected data for frame %0d", b, frame_index[b]));
      return '0;
    end
    sel = frame_plan[frame_index[b]];
    return sel == 0 ? exp0[index][29:0] : exp1[index][29:0];
  endfunction

  // A position goes back when its nominal floor (row L - 1, word x / 4 - 20,
  // neither below 0) lies below that of the beam's last position, or after
  // a line end below the first row of the beam's next line. Nothing but a
  // position with sof may follow the last line of a frame.
  function automatic bit goes_back(input int b, input int line, input int x);
    int height = frame_height;
    int row = line > 0 ? line - 1 : 0;
    int word = x / 4 > 20 ? x / 4 - 20 : 0;
    int last_row = order_line[b] > 0 ? order_line[b] - 1 : 0;
    int last_word = order_x[b] / 4 > 20 ? order_x[b] / 4 - 20 : 0;
    if (order_x[b] == LINE - 1) begin
      if (order_line[b] + 4 >= height) return 1'b1;
      last_row = order_line[b] + 3;
      last_word = 0;
    end
    return row < last_row || row == last_row && word < last_word;
  endfunction

  function automatic logic [29:0] enable_mask(input logic [2:0] en);
    return {{10{en[0]}}, {10{en[1]}}, {10{en[2]}}};
  endfunction

  // ==========================================================================
  // Position acceptance
  // ==========================================================================

  function automatic void accept_position(input int b, input logic [31:0] word, input int sweep, input bit gapped);
    int  x    = word[10:0];
    int  line = word[21:11];
    bit  sol  = word[22];
    bit  sof  = word[23];
    int  slot;
    logic [29:0] value;

    accepted[b]++;

    if (!synced[b]) begin
      if (sof && vsync_known) begin
        synced[b] = 1'b1;
        frame_index[b] = 0;
      end else begin
        discarded[b]++;
        return;
      end
    end else if (sof) begin
      frame_index[b]++;
    end else if (order_lost[b] || goes_back(b, line, x)) begin
      // Order error: this position and the rest of the frame give no sample,
      // and the next frame takes its enables at its first position.
      if (!order_lost[b]) begin
        order_lost[b] = 1'b1;
        order_err[b] = 1'b1;
        order_errors++;
        next_en_known[b] = 1'b0;
        $display("%0t ns beam %0d: order error at line %0d x %0d after line %0d x %0d",
                 $time, b, line, x, order_line[b], order_x[b]);
      end
      discarded[b]++;
      return;
    end
    order_lost[b] = 1'b0;
    order_line[b] = line;
    order_x[b] = x;

    // A line takes the enables in force when the beam's previous line
    // ended. After a restart, or a line cut short, they are those at sol.
    if (sol) begin
      if (next_en_known[b]) begin
        line_en[b] = next_en[b];
      end else begin
        if (!bist_window && (en_write_busy || cycle - en_write_end < 16))
          fail($sformatf("bench: line %0d of beam %0d started during an EMIT_EN write", line, b));
        line_en[b] = emit_en_now[3*b +: 3];
      end
      next_en_known[b] = 1'b0;
      if (line_en[b] == 3'b000) lines_off[b]++;
    end
    if (x == LINE - 1 && !bist_window) begin
      if (en_write_busy || cycle - en_write_end < 16)
        fail($sformatf("bench: line %0d of beam %0d ended during an EMIT_EN write", line, b));
      next_en[b] = emit_en_now[3*b +: 3];
      next_en_known[b] = 1'b1;
      line_end_cycle = cycle;
    end

    if (line_en[b] == 3'b000) return;

    // Positions taken after a BIST start may still be sampled before the
    // hold; the rest are discarded by the DUT.
    if (pend_count(b) >= PEND) begin
      if (!bist_window) fail($sformatf("beam %0d: more than %0d samples owed", b, PEND));
      return;
    end

    value = expected_sample(b, line, x) & enable_mask(line_en[b]);
    slot = pend_tail[b] % PEND;
    pend_exp[b][slot]   = value;
    pend_cycle[b][slot] = cycle;
    pend_sweep[b][slot] = sweep;
    pend_pos[b][slot]   = (line << 11) | x;
    pend_drop[b][slot]  = bist_window;
    pend_first[b][slot] = sol && gapped;
    pend_en[b][slot]    = line_en[b];
    pend_tail[b]++;
    for (int e = 0; e < 3; e++) owed_on[b][e] += int'(line_en[b][e]);
    if (sweep >= 0) sweep_owed[sweep % SWEEPS]++;
  endfunction

  // ==========================================================================
  // Sample check
  // ==========================================================================

  function automatic void check_sample(input int b, input logic [29:0] data);
    int slot;
    int latency;
    int line;
    int x;
    int sweep;

    if (pend_count(b) == 0) begin
      fail($sformatf("beam %0d: sample %08h with no position owed", b, data));
      return;
    end

    slot  = pend_head[b] % PEND;
    line  = pend_pos[b][slot] >> 11;
    x     = pend_pos[b][slot] & 2047;
    sweep = pend_sweep[b][slot];
    pend_head[b]++;
    for (int e = 0; e < 3; e++) owed_on[b][e] -= int'(pend_en[b][slot][e]);

    if (data !== pend_exp[b][slot])
      fail($sformatf("beam %0d line %0d x %0d frame %0d: sample %08h, expected %08h",
                     b, line, x, frame_index[b], data, pend_exp[b][slot]));

    latency = int'(cycle - pend_cycle[b][slot]);
    if (latency < lat_min[b]) lat_min[b] = latency;
    if (latency > lat_max[b]) lat_max[b] = latency;
    if (latency < LATENCY)
      fail($sformatf("beam %0d line %0d x %0d: latency %0d cycles, below %0d", b, line, x, latency, LATENCY));
    if (latency_exact && latency != LATENCY) begin
      if (latency > worst_exact) worst_exact = latency;
      late_count++;
      if (latency > latency_allowed)
        fail_once("uncontended latency", $sformatf("beam %0d line %0d x %0d: uncontended latency %0d cycles, expected %s%0d",
                                                   b, line, x, latency, latency_allowed > LATENCY ? "at most " : "",
                                                   latency_allowed));
    end
    if (pend_first[b][slot] && all_ready && first_latency_check) begin
      first_checked++;
      if (latency != LATENCY) begin
        first_late++;
        if (latency > worst_first) worst_first = latency;
        fail_once("first latency", $sformatf("beam %0d line %0d: first position after a %0d-cycle gap has latency %0d, expected %0d",
                                             b, line, SWEEP_GAP, latency, LATENCY));
      end
    end

    checked[b]++;
    if (sweep >= 0) begin
      sweep_last[sweep % SWEEPS] = cycle;
      sweep_owed[sweep % SWEEPS]--;
    end
  endfunction

  // ==========================================================================
  // Position engine
  // ==========================================================================

  typedef int path_t [$];

  // command from the test sequence
  int     cmd_seq  = 0;
  int     cmd_done = 0;
  int     cmd_sweep_line;       // line of beam 0
  int     cmd_x0;
  int     cmd_x1;
  bit     cmd_sof;
  int     cmd_gap;
  bit     cmd_measure;
  bit     cmd_late;
  int     cmd_step;
  int     cmd_path [$];
  logic [3:0] cmd_beams = 4'hF;

  bit     eng_run = 1'b0;
  bit     eng_active [4];
  int     eng_x      [4];
  int     eng_index  [4];
  int     eng_sweep  = -1;
  bit     eng_gapped = 1'b0;
  int     sweep_count = 0;
  longint last_accept = 0;
  int     pos_gap_pct = 0;
  bit     rate_check = 1'b0;
  longint line_start [4];

  function automatic logic [31:0] position_word(input int b, input int x);
    logic [31:0] word;
    int line = cmd_sweep_line + b;
    word[10:0]  = x[10:0];
    word[21:11] = line[10:0];
    // A path that starts a line late carries sol on its first position.
    word[22]    = (x == 0) || (cmd_late && eng_index[b] == 0);
    // Every beam marks its own first line of a frame with sof.
    word[23]    = word[22] && cmd_sof;
    word[31:24] = $urandom_range(255);
    return word;
  endfunction

  // A step above one skips positions, and the sweep still ends at x1. A
  // sweep with a path takes its x values from the path instead.
  function automatic int next_x(input int x);
    if (x < cmd_x1 && x + cmd_step > cmd_x1) return cmd_x1;
    return x + cmd_step;
  endfunction

  function automatic void advance(input int b);
    if (cmd_path.size() == 0) begin
      eng_x[b] = next_x(eng_x[b]);
      if (eng_x[b] > cmd_x1) eng_active[b] = 1'b0;
    end else begin
      eng_index[b]++;
      if (eng_index[b] < cmd_path.size()) eng_x[b] = cmd_path[eng_index[b]];
      else eng_active[b] = 1'b0;
    end
  endfunction

  // Position plans

  // A plan gives each beam its own list of spans, and the beams run their
  // lists side by side while plan_on is set. A span is one line from x0 to x1
  // in steps of one, whose first position carries sol, and sof where asked.
  // It starts once its beam has taken no position for gap cycles.
  typedef struct {
    int line;
    int x0;
    int x1;
    bit sof;
    int gap;
  } span_t;

  span_t  plan [4][$];
  bit     plan_on = 1'b0;
  int     plan_x    [4] = '{-1, -1, -1, -1};
  longint plan_last [4] = '{0, 0, 0, 0};

  function automatic void plan_add(input int b, input int line, input int x0, input int x1, input bit sof, input int gap);
    span_t span;
    span.line = line;
    span.x0   = x0;
    span.x1   = x1;
    span.sof  = sof;
    span.gap  = gap;
    plan[b].push_back(span);
  endfunction

  function automatic bit plan_busy();
    return plan_on && plan[0].size() + plan[1].size() + plan[2].size() + plan[3].size() != 0;
  endfunction

  task automatic plan_start();
    for (int b = 0; b < 4; b++) begin
      plan_x[b] = -1;
      plan_last[b] = cycle;
    end
    plan_on = 1'b1;
  endtask

  task automatic plan_wait();
    while (plan_busy()) @(posedge clk);
  endtask

  task automatic plan_step(input int b);
    logic [31:0] word;
    if (pos_valid[b] && pos_ready[b]) begin
      if (in_reset()) fail($sformatf("beam %0d: position taken while rst_n is asserted", b));
      accept_position(b, pos_data[b], -1, 1'b0);
      last_accept = cycle;
      plan_last[b] = cycle;
      if (plan[b].size() != 0 && plan_x[b] < plan[b][0].x1) begin
        plan_x[b]++;
      end else begin
        if (plan[b].size() != 0) void'(plan[b].pop_front());
        plan_x[b] = -1;
      end
    end
    if (!pos_valid[b] || pos_ready[b]) begin
      if (plan[b].size() != 0 && plan_x[b] < 0 && cycle >= plan_last[b] + plan[b][0].gap) plan_x[b] = plan[b][0].x0;
      if (plan[b].size() != 0 && plan_x[b] >= 0) begin
        word[10:0]  = plan_x[b][10:0];
        word[21:11] = plan[b][0].line[10:0];
        word[22]    = plan_x[b] == plan[b][0].x0;
        word[23]    = word[22] && plan[b][0].sof;
        word[31:24] = $urandom_range(255);
        pos_valid[b] <= 1'b1;
        pos_data[b]  <= word;
      end else begin
        pos_valid[b] <= 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin : position_engine
    cycle <= cycle + 1;

    if (!eng_run && cmd_seq != cmd_done && cycle >= last_accept + cmd_gap) begin
      eng_run    = 1'b1;
      eng_sweep  = cmd_measure ? sweep_count % SWEEPS : -1;
      // The first positions of a sweep in the stated order after a full gap
      // must meet the fixed latency.
      eng_gapped = cycle >= last_accept + SWEEP_GAP && cmd_x0 == 0 && cmd_sweep_line == next_line;
      if (cmd_measure) begin
        sweep_first[eng_sweep]  = -1;
        sweep_last[eng_sweep]   = -1;
        sweep_owed[eng_sweep]   = 0;
        sweep_full[eng_sweep]   = cmd_x0 == 0 && cmd_x1 == LINE - 1;
        sweep_gapped[eng_sweep] = eng_gapped;
        sweep_count++;
      end
      for (int b = 0; b < 4; b++) begin
        eng_active[b] = cmd_beams[b];
        eng_index[b] = 0;
        eng_x[b] = cmd_x0;
      end
    end

    for (int b = 0; b < 4; b++) begin
      if (plan_on) begin
        plan_step(b);
        continue;
      end
      if (pos_valid[b] && pos_ready[b]) begin
        if (in_reset()) fail($sformatf("beam %0d: position taken while rst_n is asserted", b));
        accept_position(b, pos_data[b], eng_sweep, eng_gapped);
        if (eng_x[b] == 0) line_start[b] = cycle;

        // A beam takes one position every two cycles at full rate.
        if (rate_check && eng_x[b] == LINE - 1 && cmd_x0 == 0 && cycle - line_start[b] < 2 * (LINE - 1))
          fail_once($sformatf("rate %0d", b), $sformatf("beam %0d took line %0d in %0d cycles, faster than one position every two cycles",
                                                         b, cmd_sweep_line + b, cycle - line_start[b]));
        if (eng_sweep >= 0 && sweep_first[eng_sweep] < 0) sweep_first[eng_sweep] = cycle;
        last_accept = cycle;
        advance(b);
      end
      if (!pos_valid[b] || pos_ready[b]) begin
        if (eng_run && eng_active[b] && $urandom_range(99) >= pos_gap_pct) begin
          pos_valid[b] <= 1'b1;
          pos_data[b]  <= position_word(b, eng_x[b]);
        end else begin
          pos_valid[b] <= 1'b0;
        end
      end
    end

    if (eng_run && !eng_active[0] && !eng_active[1] && !eng_active[2] && !eng_active[3]) begin
      eng_run  = 1'b0;
      if (cmd_x1 == LINE - 1) next_line = (cmd_sweep_line + 4) % frame_height;
      cmd_done = cmd_seq;
    end
  end

  // ==========================================================================
  // Sample monitor and port checks
  // ==========================================================================

  int          ready_pct [4] = '{100, 100, 100, 100};
  bit          port_checks = 1'b0;
  logic [3:0]  held_valid = '0;
  logic [29:0] held_data [4];
  longint      last_progress = 0;
  bit          stall_check = 1'b1;

  // The ports are checked from 1 ns after rst_n falls, because the bench
  // may assert it in the same time step as a clock edge. The time is set
  // before the edge of rst_n, so no process can see the edge without it.
  realtime rst_fall = 0.0;

  function automatic bit in_reset();
    return !rst_n && $realtime - rst_fall >= 1.0;
  endfunction

  // The ready and valid ports stay low for the two edges of the reset
  // synchronizer after rst_n rises.
  int          release_edges = 2;
  logic [3:0]  pos_taken = '0;

  // Ports that were not quiet while a BIST run was watched
  bit          bist_watch = 1'b0;
  longint      bist_busy_first = -1;
  longint      bist_loud [$];
  logic [4:0]  bist_loud_ports [$];

  always @(posedge clk) begin : sample_monitor
    if (port_checks && (in_reset() || release_edges < 2)) begin
      if (vid_ready !== 1'b0 || pos_ready !== 4'h0 || emit_valid !== 4'h0)
        fail_once("rst ports", $sformatf("cycle %0d: vid_ready %b pos_ready %b emit_valid %b %s", cycle, vid_ready,
                                         pos_ready, emit_valid, in_reset() ? "while rst_n is asserted"
                                         : $sformatf("at clk edge %0d after rst_n rose", release_edges + 1)));
    end
    release_edges = !rst_n ? 0 : release_edges < 2 ? release_edges + 1 : 2;

    // at most one position every two cycles
    if (port_checks && |(pos_ready & pos_taken) === 1'b1)
      fail_once("pos_ready after a take", $sformatf("cycle %0d: pos_ready %b in the cycle after a position was taken (%b)",
                                                     cycle, pos_ready, pos_taken));
    pos_taken = pos_valid & pos_ready;

    if (bist_watch && (vid_ready !== 1'b0 || pos_ready !== 4'h0) && bist_loud.size() < 4096) begin
      bist_loud.push_back(cycle);
      bist_loud_ports.push_back({vid_ready, pos_ready});
    end

    for (int b = 0; b < 4; b++) begin
      if (port_checks && rst_n && !bist_window && held_valid[b]) begin
        if (emit_valid[b] !== 1'b1 || emit_data[b] !== held_data[b])
          fail_once($sformatf("held %0d", b), $sformatf("beam %0d: sample withdrawn or changed before it was taken", b));
      end
      held_valid[b] = emit_valid[b] === 1'b1 && !emit_ready[b];
      held_data[b]  = emit_data[b];

      if (rst_n && emit_valid[b] === 1'b1 && emit_ready[b]) begin
        check_sample(b, emit_data[b]);
        last_progress = cycle;
      end
      if (port_checks && rst_n && $isunknown(emit_valid[b]))
        fail_once("unknown emit_valid", $sformatf("beam %0d: emit_valid unknown", b));

      emit_ready[b] <= $urandom_range(99) < ready_pct[b];
    end

    if (|(pos_valid & pos_ready)) last_progress = cycle;
    if (!stall_check || bist_window || (!eng_run && !plan_busy() && pend_total() == 0)) last_progress = cycle;
    // A stall ends the run, which would otherwise wait for the watchdog.
    if (cycle - last_progress > 40000) begin
      for (int b = 0; b < 4; b++) begin
        if (plan_on)
          $display("beam %0d: %0d samples owed, %s, pos_ready %b", b, pend_count(b), plan[b].size() == 0 ? "plan done"
                   : $sformatf("offering line %0d x %0d", plan[b][0].line, plan_x[b]), pos_ready[b]);
        else
          $display("beam %0d: %0d samples owed, %s at line %0d x %0d, pos_ready %b", b, pend_count(b),
                   eng_run && eng_active[b] ? "offering" : "done", cmd_sweep_line + b, eng_x[b], pos_ready[b]);
      end
      fail($sformatf("no position taken and no sample given for 40000 cycles (%0d samples owed)", pend_total()));
      stop_failed("stall");
    end
  end

  // ==========================================================================
  // Video engine
  // ==========================================================================

  // segments of frames to send: image 0, 1, or 2 for random beats
  int     seg_image [16];
  int     seg_first [16];
  int     seg_end   [16];
  int     seg_sof   [16];
  int     seg_head  = 0;
  int     seg_tail  = 0;
  int     vid_beat  = 0;
  bit     vid_on    = 1'b0;
  bit     vid_hold_sof = 1'b0;
  int     vid_stop_beat = -1;
  int     vid_gap_pct = 0;
  int     vid_frame_beats = 0;
  int     vid_frames = 0;
  int     vid_blocked = 0;
  longint vid_count = 0;

  // The beat numbered sof carries vid_sof, and -1 sends none.
  function automatic void video_add(input int image, input int first, input int last, input int sof = 0);
    seg_image[seg_tail % 16] = image;
    seg_first[seg_tail % 16] = first;
    seg_end[seg_tail % 16]   = last;
    seg_sof[seg_tail % 16]   = sof;
    if (seg_head == seg_tail) vid_beat = first;
    seg_tail++;
  endfunction

  function automatic void video_clear();
    seg_head = seg_tail;
  endfunction

  // Frame rows first to first + count - 1 of a computed run, the first beat
  // with sof if asked
  function automatic void video_rows(input int first, input int count, input bit sof);
    int row = first;
    while (row < first + count) begin
      int image_row = row % HEIGHT;
      int rows = first + count - row < HEIGHT - image_row ? first + count - row : HEIGHT - image_row;
      video_add(0, image_row * ROW_BEATS, (image_row + rows) * ROW_BEATS, sof && row == first ? image_row * ROW_BEATS : -1);
      row += rows;
    end
  endfunction

  function automatic logic [63:0] beat_data(input int image, input int beat);
    if (image == 0) return img0[beat];
    if (image == 1) return img1[beat];
    return {$urandom, $urandom};
  endfunction

  always @(posedge clk) begin : video_engine
    int s;
    if (vid_valid && vid_ready) begin
      if (in_reset()) fail("video beat taken while rst_n is asserted");
      vid_count++;
      if (vid_sof) begin
        vid_frame_beats = 1;
        vid_frames++;
      end else begin
        vid_frame_beats++;
      end
      vid_beat++;
      s = seg_head % 16;
      if (seg_head != seg_tail && vid_beat >= seg_end[s]) begin
        seg_head++;
        if (seg_head != seg_tail) vid_beat = seg_first[seg_head % 16];
      end
    end

    vid_blocked = (vid_valid && !vid_ready) ? vid_blocked + 1 : 0;

    if (!vid_valid || vid_ready) begin
      s = seg_head % 16;
      if (vid_on && seg_head != seg_tail && !(vid_hold_sof && vid_beat == seg_sof[s]) && vid_beat != vid_stop_beat
          && $urandom_range(99) >= vid_gap_pct) begin
        vid_valid <= 1'b1;
        vid_sof   <= vid_beat == seg_sof[s];
        vid_data  <= beat_data(seg_image[s], vid_beat);
      end else begin
        vid_valid <= 1'b0;
        vid_sof   <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  longint apb_edges = 0;
  longint apb_last_start = 0;
  longint apb_last_done = 0;
  int     preset_edges = 2;

  // The slave leaves reset at the second pclk edge after presetn rises, so
  // the values sampled at both edges are still those of the reset.
  always @(posedge pclk) begin : apb_monitor
    apb_edges <= apb_edges + 1;
    if (port_checks && (!presetn || preset_edges < 2) && (apb_pready !== 1'b1 || apb_pslverr !== 1'b1))
      fail_once("presetn", $sformatf("pready %b pslverr %b %s", apb_pready, apb_pslverr,
                                     presetn ? $sformatf("at pclk edge %0d after the release of presetn", preset_edges + 1)
                                             : "while presetn is asserted"));
    preset_edges = !presetn ? 0 : preset_edges < 2 ? preset_edges + 1 : 2;
  end

  realtime preset_rise = 0.0;

  always @(posedge presetn) preset_rise = $realtime;

  // Read data, response and wait states at the end of an access whose setup
  // phase the slave took out of reset (interface, sections 5 and 6). The
  // master hands each access over by an event, so that the checks are not
  // copied into every call of the master.
  event        apb_end;
  bit          apb_end_write;
  logic [11:0] apb_end_addr;
  logic [31:0] apb_end_rdata;
  logic        apb_end_error;
  int          apb_end_waits;

  always @(apb_end) apb_check_end(apb_end_write, apb_end_addr, apb_end_rdata, apb_end_error, apb_end_waits);

  function automatic void apb_check_end(input bit write, input logic [11:0] addr, input logic [31:0] rdata,
                                        input logic error, input int waits);
    bit    listed = addr[1:0] == 2'b00 && addr <= A_GRID_READ;
    bit    core = listed && addr != A_ID;
    string access = $sformatf("%s of %03h at pclk edge %0d", write ? "write" : "read", addr, apb_edges);
    if (write && rdata !== 32'd0)
      fail_once("prdata write", $sformatf("apb_prdata %08h at the end of the %s, expected 0", rdata, access));
    if (!write && error === 1'b1 && rdata !== 32'd0)
      fail_once("prdata error", $sformatf("apb_prdata %08h at the end of the %s with PSLVERR, expected 0", rdata, access));
    if (!write && error === 1'b0 && addr == A_ID && rdata !== ID_VALUE)
      fail_once("prdata id", $sformatf("apb_prdata %08h at the end of the %s, expected %08h", rdata, access, ID_VALUE));
    if (!write && error === 1'b0 && addr == A_GRID_READ && rdata !== 32'd0)
      fail_once("prdata grid_read", $sformatf("apb_prdata %08h at the end of the %s, expected 0", rdata, access));
    if (!listed && error !== 1'b1)
      fail_once("pslverr offset", $sformatf("apb_pslverr %b at the end of the %s, expected 1", error, access));
    if (addr == A_ID && error !== 1'b0)
      fail_once("pslverr id", $sformatf("apb_pslverr %b at the end of the %s, expected 0", error, access));
    if (!core && waits != 0)
      fail_once("waits", $sformatf("apb_pready low for %0d pclk edges in the %s, expected none", waits, access));
    if (core && error === 1'b0 && waits == 0)
      fail_once("no waits", $sformatf("apb_pready high at once in the %s, which ended with OKAY", access));
  endfunction

  // One access: setup at the next pclk edge, access until pready. An access
  // is abandoned when presetn falls.
  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, output logic [31:0] rdata, output bit err, output bit lost);
    int waits = 0;
    bit setup_taken;
    @(posedge pclk);
    apb_last_start = apb_edges;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= write ? wdata : $urandom;
    apb_pstrb   <= write ? strb : 4'h0;
    apb_pprot   <= $urandom_range(7);
    @(posedge pclk);
    apb_penable <= 1'b1;
    setup_taken = presetn && $realtime - preset_rise > 2.5 * PCLK_PERIOD;
    lost = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        lost = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 1000) begin
        fail($sformatf("APB access to %03h never completed", addr));
        lost = 1'b1;
        break;
      end
    end
    rdata = apb_prdata;
    err   = apb_pslverr === 1'b1;
    if (!lost && $isunknown({apb_pslverr, err ? 32'd0 : rdata}))
      fail($sformatf("APB access to %03h: unknown response", addr));
    if (port_checks && !lost && setup_taken && presetn) begin
      apb_end_write = write;
      apb_end_addr  = addr;
      apb_end_rdata = rdata;
      apb_end_error = apb_pslverr;
      apb_end_waits = waits;
      -> apb_end;
    end
    apb_last_done = apb_edges;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit lost;
    apb_xfer(1'b1, addr, data, 4'hF, rdata, err, lost);
    if (err || lost) fail($sformatf("APB write %08h to %03h ended with PSLVERR", data, addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    bit lost;
    apb_xfer(1'b0, addr, 32'd0, 4'h0, data, err, lost);
    if (err || lost) fail($sformatf("APB read of %03h ended with PSLVERR", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  // EMIT_EN writes keep the bench's copy and mark the window of the change.
  task automatic set_emit_en(input logic [11:0] value);
    if (cycle - line_end_cycle < 16) fail("bench: EMIT_EN write started as a line ended");
    en_write_busy = 1'b1;
    apb_write(A_EMIT_EN, {20'd0, value});
    emit_en_now = value;
    en_write_end = cycle;
    en_write_busy = 1'b0;
  endtask

  task automatic configure(input logic [11:0] enables);
    apb_write(A_CTRL, {13'd0, grid_shift[2:0], 5'd0, 11'(HEIGHT)});
    set_emit_en(enables);
  endtask

  task automatic grid_write(input int beam, input int node, input logic [63:0] value);
    apb_write(A_GRID_ADDR, (beam << 12) | node);
    apb_write(A_GRID_LO, value[31:0]);
    apb_write(A_GRID_HI, value[63:32]);
  endtask

  task automatic grid_read(input int beam, input int node, output logic [63:0] value);
    apb_write(A_GRID_ADDR, (beam << 12) | node);
    apb_write(A_GRID_READ, 32'd0);
    apb_read(A_GRID_LO, value[31:0]);
    apb_read(A_GRID_HI, value[63:32]);
  endtask

  task automatic load_grids(input int nodes = GRID_NODES);
    for (int b = 0; b < 4; b++) begin
      apb_write(A_GRID_ADDR, b << 12);
      for (int n = 0; n < nodes; n++) begin
        apb_write(A_GRID_LO, grid[b * GRID_NODES + n][31:0]);
        apb_write(A_GRID_HI, grid[b * GRID_NODES + n][63:32]);
      end
    end
  endtask

  // New nodes in grid columns 0 to 2 of every beam, written once the
  // restart has raised VSYNC and each beam has prefetched its first line.
  // Every position of the frame after them must use the new nodes.
  task automatic rewrite_first_columns();
    if (frame_plan[0] != 0) fail("bench: the rewritten grid has samples of image a only");
    load_rewrite();
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < GRID_NODES / 32; r++) begin
        apb_write(A_GRID_ADDR, (b << 12) | (32 * r));
        for (int c = 0; c < NEW_COLUMNS; c++) begin
          int n = b * GRID_NODES + 32 * r + c;
          apb_write(A_GRID_LO, grid_new[n][31:0]);
          apb_write(A_GRID_HI, grid_new[n][63:32]);
          grid[n] = grid_new[n];
        end
      end
    end
  endtask

  // Bits 63:60 of a node are reserved, so a read-back compares 59:0.
  task automatic check_grids(input string what);
    logic [63:0] value;
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < GRID_NODES; n++) begin
        grid_read(b, n, value);
        if (value[59:0] !== grid[b * GRID_NODES + n][59:0])
          fail($sformatf("%s: beam %0d node %0d reads %016h, expected %016h",
                         what, b, n, value, grid[b * GRID_NODES + n]));
      end
    end
  endtask

  // ==========================================================================
  // TAP master
  // ==========================================================================

  int tap_state = TLR;
  bit tap_tdo_check = 1'b0;

  function automatic int tap_next(input int state, input bit tms);
    case (state)
      TLR:   return tms ? TLR   : RTI;
      RTI:   return tms ? SELDR : RTI;
      SELDR: return tms ? SELIR : CAPDR;
      CAPDR: return tms ? EX1DR : SHDR;
      SHDR:  return tms ? EX1DR : SHDR;
      EX1DR: return tms ? UPDDR : PAUDR;
      PAUDR: return tms ? EX2DR : PAUDR;
      EX2DR: return tms ? UPDDR : SHDR;
      UPDDR: return tms ? SELDR : RTI;
      SELIR: return tms ? TLR   : CAPIR;
      CAPIR: return tms ? EX1IR : SHIR;
      SHIR:  return tms ? EX1IR : SHIR;
      EX1IR: return tms ? UPDIR : PAUIR;
      PAUIR: return tms ? EX2IR : PAUIR;
      EX2IR: return tms ? UPDIR : SHIR;
      default: return tms ? SELDR : RTI;
    endcase
  endfunction

  always @(posedge tck) begin : tap_monitor
    if (tap_tdo_check && (!test_rst_n || tap_state != SHDR && tap_state != SHIR) && jtag_tdo !== 1'b0)
      fail_once("tdo", $sformatf("jtag_tdo %b outside Shift-IR and Shift-DR (state %0d, test_rst_n %b)", jtag_tdo,
                                 tap_state, test_rst_n));
    tap_state <= !test_rst_n ? TLR : tap_next(tap_state, jtag_tms);
  end

  // TDO moves only on a falling edge of tck, or as test_rst_n clears it.
  realtime tck_fall = -1.0;

  always @(negedge tck) tck_fall = $realtime;

  always @(jtag_tdo) begin
    if (tap_tdo_check && test_rst_n === 1'b1 && $realtime != tck_fall)
      fail_once("tdo edge", $sformatf("jtag_tdo changed to %b at %0t ns, between falling edges of tck", jtag_tdo,
                                      $realtime));
  end

  // While tap_hold is set (a test reset cut a sequence short) the rest of
  // the sequence shifts TMS low, so the TAP and its model meet in Run-Test/Idle.
  bit tap_hold = 1'b0;

  task automatic tap_cycle(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms = tap_hold ? 1'b0 : tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  // Five edges with TMS high, then Run-Test/Idle.
  task automatic tap_reset();
    bit tdo;
    repeat (5) tap_cycle(1'b1, 1'b0, tdo);
    repeat (2) tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_idle(input int n);
    bit tdo;
    repeat (n) tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  longint tap_capture_cycle = 0;

  task automatic tap_dr(input int length, input logic [63:0] din, output logic [63:0] dout);
    bit tdo;
    dout = '0;
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, din[i], tdo);
      dout[i] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  task automatic check_idcode(input string what);
    logic [63:0] dout;
    tap_dr(32, 64'd0, dout);
    if (dout[31:0] !== IDCODE) fail($sformatf("%s: IDCODE %08h, expected %08h", what, dout[31:0], IDCODE));
  endtask

  task automatic bist_status(output logic [25:0] status);
    logic [63:0] dout;
    tap_dr(26, 64'd0, dout);
    status = dout[25:0];
    if (bist_watch) bist_quiet_check(status[24]);
  endtask

  // Update-DR of MBIST_RUN with 1, which starts a run
  task automatic bist_start();
    logic [63:0] dout;
    bist_loud.delete();
    bist_loud_ports.delete();
    bist_busy_first = -1;
    bist_watch = 1'b1;
    tap_dr(1, 64'd1, dout);
  endtask

  // vid_ready and every pos_ready are low for the whole run (interface,
  // sections 2.1 and 8). A status read shows busy as it was two tck edges
  // before its capture (11.5 clk cycles), so busy was high from 10 cycles
  // before the first capture that showed it to 14 cycles before the latest.
  function automatic void bist_quiet_check(input logic busy);
    if (busy !== 1'b1) begin
      if (bist_busy_first >= 0) bist_watch = 1'b0;
      return;
    end
    if (bist_busy_first < 0) bist_busy_first = tap_capture_cycle;
    foreach (bist_loud[i]) begin
      if (bist_loud[i] >= bist_busy_first - 10 && bist_loud[i] <= tap_capture_cycle - 14) begin
        fail($sformatf("cycle %0d: vid_ready %b pos_ready %b during a BIST run", bist_loud[i], bist_loud_ports[i][4],
                       bist_loud_ports[i][3:0]));
        bist_watch = 1'b0;
        return;
      end
    end
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  // All three resets together, each held for at least its minimum. A short
  // first pulse clears an unknown start, and the main one then falls after
  // every synchronizer has clocked in a 1, so that its assertion is an edge
  // inside the DUT in two-state simulators too.
  task automatic power_up(input bit minimum);
    rst_n = 1'b0;
    presetn = 1'b0;
    test_rst_n = 1'b0;
    #60;
    rst_n = 1'b1;
    presetn = 1'b1;
    test_rst_n = 1'b1;
    #140;
    rst_n = 1'b0;
    presetn = 1'b0;
    test_rst_n = 1'b0;
    #50;
    port_checks = 1'b1;
    if (minimum) begin
      fork
        begin #(PRESET_MIN - 50.0); presetn = 1'b1; end
        begin #(RST_MIN - 50.0); rst_n = 1'b1; end
        begin #(TEST_RST_MIN - 50.0); test_rst_n = 1'b1; end
      join
    end else begin
      #1000;
      presetn = 1'b1;
      #37;
      rst_n = 1'b1;
      #53;
      test_rst_n = 1'b1;
    end
    tap_tdo_check = 1'b1;
    wait_clk(20);
  endtask

  task automatic assert_rst_n();
    rst_fall = $realtime;
    rst_n = 1'b0;
    restart_expected();
    emit_en_now = EN_RESET[11:0];
    order_err = 4'h0;
  endtask

  task automatic wait_vsync();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(A_STATUS, status);
      polls++;
      if (polls > 2000) begin
        fail("STATUS.VSYNC never rose");
        return;
      end
    end while (!status[5]);
    vsync_known = 1'b1;
  endtask

  // Wait until the writer holds eight rows of the frame or is held back.
  task automatic wait_video_ahead();
    int n = 0;
    while (!(vid_frames > 0 && vid_frame_beats >= 8 * ROW_BEATS) && vid_blocked < 64) begin
      @(posedge clk);
      n++;
      if (n > 100000) begin
        fail("video never reached eight rows");
        return;
      end
    end
  endtask

  // Positions of one sweep (lines 4s to 4s+3), x from x0 to x1 in steps.
  task automatic sweep_start(input int s, input int x0, input int x1, input bit sof, input int gap, input bit measure,
                             input int step = 1);
    sweep_wait();
    cmd_sweep_line = 4 * s;
    cmd_x0 = x0;
    cmd_x1 = x1;
    cmd_step = step;
    cmd_path.delete();
    cmd_late = 1'b0;
    cmd_beams = 4'hF;
    cmd_sof = sof;
    cmd_gap = gap;
    cmd_measure = measure;
    cmd_seq++;
  endtask

  // Positions of sweep s at the x values of a path, for the beams of a mask
  // only. Sol is set where x is 0, or on the first position of a late path,
  // and sof with it where sof is asked for.
  task automatic path_start(input int s, input path_t path, input bit sof, input int gap,
                            input logic [3:0] beams = 4'hF, input bit late = 1'b0);
    sweep_wait();
    cmd_sweep_line = 4 * s;
    cmd_path = path;
    cmd_late = late;
    cmd_x0 = path[0];
    cmd_x1 = path[$];
    cmd_step = 1;
    cmd_beams = beams;
    cmd_sof = sof;
    cmd_gap = gap;
    cmd_measure = 1'b0;
    cmd_seq++;
  endtask

  task automatic sweep_wait();
    while (cmd_done != cmd_seq) @(posedge clk);
  endtask

  // Wait until a beam of the running sweep has passed sample x.
  task automatic wait_x(input int b, input int x);
    while (!(eng_run && eng_x[b] > x)) @(posedge clk);
  endtask

  task automatic run_sweeps(input int first, input int last, input int gap, input bit measure);
    for (int s = first; s <= last; s++) begin
      sweep_start(s, 0, LINE - 1, s == 0, gap, measure);
      sweep_wait();
    end
  endtask

  // Wait for every owed sample.
  task automatic drain(input string what);
    int n = 0;
    sweep_wait();
    plan_wait();
    while (pend_total() != 0 && n < 50000) begin
      @(posedge clk);
      n++;
    end
    if (pend_total() != 0)
      fail($sformatf("%s: %0d samples never came (owed per beam %0d %0d %0d %0d)", what, pend_total(),
                     pend_count(0), pend_count(1), pend_count(2), pend_count(3)));
  endtask

  task automatic video_frames(input int first_image, input int count);
    for (int i = 0; i < count; i++) video_add((first_image + i) % 2, 0, FRAME_BEATS);
  endtask

  // Nodes of the grid rows that sweeps 0 to last read (interface, section 2.4)
  function automatic int used_nodes(input int last);
    int shift = grid_shift > 6 ? 6 : grid_shift;
    int nodes = 32 * ((last >> shift) + 2);
    return nodes < GRID_NODES ? nodes : GRID_NODES;
  endfunction

  // Reset, settings, grids, video and restart: the common start of a run.
  // The video starts before the grid load, so the writer fills its first
  // eight rows meanwhile, and only the grid rows that a frame reads are
  // loaded.
  task automatic bring_up(input string grid_name, input int shift, input logic [11:0] enables, input int frames);
    load_case(grid_name, shift, grid_name != "x");
    for (int i = 0; i < FRAMES; i++) frame_plan[i] = i % 2;
    power_up(1'b0);
    configure(enables);
    video_frames(0, frames);
    vid_on = 1'b1;
    load_grids(used_nodes(3));
    wait_vsync();
    wait_video_ahead();
  endtask

  // EMIT_EN as the run leaves it, for the power runs
  task automatic report_enables();
    logic [31:0] data;
    apb_read(A_EMIT_EN, data);
    if (data[11:0] !== emit_en_now)
      fail($sformatf("EMIT_EN reads %03h at the end of the run, expected %03h", data[11:0], emit_en_now));
    $display("FIGURE emit_en %0d", data[11:0]);
  endtask

  task automatic expect_cal_err(input logic [3:0] mask, input string what);
    apb_expect(A_STATUS, 32'h0000_000F, {28'd0, mask}, what);
  endtask

  // ORDER_ERR as the bench expects it, which must also be the mask given
  task automatic expect_order_err(input logic [3:0] mask, input string what);
    if (order_err !== mask)
      fail($sformatf("bench: %s: order errors %b expected, bench model has %b", what, mask, order_err));
    apb_expect(A_STATUS, 32'h0000_0F00, {20'd0, mask, 8'd0}, what);
  endtask

  task automatic write_status(input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] rdata;
    bit err;
    bit lost;
    apb_xfer(1'b1, A_STATUS, data, strb, rdata, err, lost);
    if (err || lost) fail($sformatf("STATUS write %08h with strobes %b ended with PSLVERR", data, strb));
    if (strb[1]) order_err &= ~data[11:8];
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Full load on the worst-case grid, two frames, sweep gap 64.
  task automatic run_workload();
    longint worst = 0;
    longint start_ns;
    bring_up("w", 1, 12'hFFF, 3);
    rate_check = 1'b1;
    start_ns = longint'($time);
    run_sweeps(0, 3, SWEEP_GAP, 1'b1);
    run_sweeps(0, 3, SWEEP_GAP, 1'b1);
    drain("workload");
    $display("FIGURE load_start_ns %0d", start_ns);
    $display("FIGURE load_end_ns %0d", longint'($time));
    for (int s = 0; s < sweep_count; s++) begin
      if (!sweep_full[s] || sweep_last[s] < 0 || sweep_owed[s] != 0) begin
        fail($sformatf("sweep %0d incomplete", s));
      end else begin
        $display("sweep %0d: %0d cycles", s, sweep_last[s] - sweep_first[s]);
        if (sweep_last[s] - sweep_first[s] > worst) worst = sweep_last[s] - sweep_first[s];
      end
    end
    $display("FIGURE line_cycles %0d", worst);
    if (worst > 4300) $display("note: line_cycles %0d is above the 4300 of the specification", worst);
    expect_cal_err(exp0[FRAME_SAMPLES][3:0] | exp1[FRAME_SAMPLES][3:0], "CAL_ERR after the workload");
    report_enables();
  endtask

  // Red beams 0 and 1, green beams 1 and 2, blue beams 2 and 3 off, or
  // with +pattern=beams23 beams 2 and 3 off in every colour.
  task automatic run_partial();
    string       pattern = "plan";
    logic [11:0] enables = 12'h666;
    longint      start_ns;
    if ($value$plusargs("pattern=%s", pattern)) begin end
    if (pattern == "beams23") enables = 12'h03F;
    else if (pattern != "plan") stop_failed($sformatf("unknown pattern %s", pattern));
    $display("partial load, pattern %s, EMIT_EN %03h", pattern, enables);
    bring_up("w", 1, enables, 3);
    start_ns = longint'($time);
    run_sweeps(0, 3, SWEEP_GAP, 1'b0);
    run_sweeps(0, 1, SWEEP_GAP, 1'b0);
    drain("partial");
    $display("FIGURE partial_start_ns %0d", start_ns);
    $display("FIGURE partial_end_ns %0d", longint'($time));
    report_enables();
  endtask

  // Retrace with no positions and no video, then traffic again.
  bit idle_window = 1'b0;
  int idle_windows = 0;

  task automatic run_idle();
    longint start_ns;
    bring_up("w", 1, 12'hFFF, 3);
    run_sweeps(0, 3, SWEEP_GAP, 1'b0);
    drain("before idle");
    // Stop the video only once the next sweep's rows are written, so that no
    // beam's next-line read is left waiting in the idle window.
    wait_video_ahead();
    vid_on = 1'b0;
    wait_clk(200);
    start_ns = longint'($time);
    idle_window = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if (emit_valid !== 4'h0) fail("sample in the idle window");
    end
    idle_window = 1'b0;
    idle_windows++;
    $display("FIGURE idle_start_ns %0d", start_ns);
    $display("FIGURE idle_end_ns %0d", longint'($time));
    vid_on = 1'b1;
    wait_video_ahead();
    other_orders();
    report_enables();
  endtask

  // Positions in orders other than the stated one, which must still give
  // correct samples: every seventh and every fourth position of a line, and
  // a jump to the last position of a grid cell followed by one to the middle
  // of the next cell. The line start drains before the jump, so that its last
  // position and the one at the jump each pass the pipeline alone.
  task automatic other_orders();
    sweep_start(0, 0, LINE - 1, 1'b1, SWEEP_GAP, 1'b0, 7);
    drain("every seventh position");
    sweep_start(1, 0, 99, 1'b0, SWEEP_GAP, 1'b0);
    drain("start of line before the jump");
    sweep_start(1, 703, 703, 1'b0, SWEEP_GAP, 1'b0);
    sweep_start(1, 744, LINE - 1, 1'b0, 0, 1'b0);
    drain("jump into a grid cell");
    for (int s = 2; s <= 3; s++) begin
      sweep_start(s, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0, 4);
      drain("every fourth position");
    end
  endtask

  // Grid reads through APB, back to back, to the grid of the beam whose
  // number is that of the running sweep. A configuration access goes ahead
  // of the grid-cache fills, which must still meet every position.
  bit grid_reads_on = 1'b0;
  bit grid_reads_busy = 1'b0;
  int grid_reads = 0;

  task automatic grid_reads_in_traffic();
    int beam = -1;
    grid_reads_busy = 1'b1;
    while (grid_reads_on) begin
      if (!eng_run) begin
        @(posedge clk);
        continue;
      end
      if (beam != (cmd_sweep_line / 4) % 4) begin
        beam = (cmd_sweep_line / 4) % 4;
        apb_write(A_GRID_ADDR, (beam << 12) | 9);
      end
      apb_write(A_GRID_READ, 32'd0);
      grid_reads++;
    end
    grid_reads_busy = 1'b0;
  endtask

  // Identical beams with dy in [0, 1) and video that never competes for a
  // bank: every position must meet the fixed latency, with grid reads
  // through APB all along.
  task automatic run_latency();
    logic [11:0] single_en [3] = '{12'h492, 12'h249, 12'h924};
    load_case("l", 1, 1'b0);
    for (int i = 0; i < FRAMES; i++) frame_plan[i] = 0;
    power_up(1'b0);
    configure(12'hFFF);
    video_add(0, 0, FRAME_BEATS);
    video_add(0, 0, FRAME_BEATS);
    vid_stop_beat = 8 * ROW_BEATS;
    vid_on = 1'b1;
    load_grids();
    wait_vsync();
    wait_video_ahead();
    latency_exact = 1'b1;
    grid_reads_on = 1'b1;
    fork
      grid_reads_in_traffic();
    join_none

    // Sweep 0 runs with the video held at row 8, because the writer would
    // otherwise share bank 0 with beam 0.
    run_sweeps(0, 0, SWEEP_GAP, 1'b0);
    drain("latency sweep 0");
    vid_stop_beat = -1;
    sweep_start(1, 0, LINE - 1, 1'b0, 700, 1'b0);
    sweep_wait();
    sweep_start(2, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0);
    sweep_start(3, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0);
    wait_x(0, 600);
    grid_reads_on = 1'b0;
    while (grid_reads_busy) @(posedge clk);
    $display("%0d grid reads during traffic", grid_reads);
    if (grid_reads < 400) fail($sformatf("only %0d grid reads during traffic", grid_reads));

    // One emitter alone
    // Sweeps 0 to 2 of the next frame each run one emitter, which then
    // stages every word itself, since no other emitter shares its window,
    // and must still meet the fixed latency. Each change is written in the
    // line before, so that it is in force when that line ends.
    foreach (single_en[i]) begin
      set_emit_en(single_en[i]);
      sweep_start(i, 0, LINE - 1, i == 0, SWEEP_GAP, 1'b0);
      wait_x(0, 900);
    end
    set_emit_en(12'hFFF);
    drain("latency, one emitter at a time");

    // Video late at the end of a frame
    // The last word of row 15 is held back until the last positions have
    // been taken, so only the fetch is left waiting for it while no
    // position arrives. The samples must come once the word is written.
    latency_exact = 1'b0;
    vid_stop_beat = FRAME_BEATS - 1;
    run_sweeps(3, 3, SWEEP_GAP, 1'b0);
    wait_clk(400);
    if (pend_total() == 0) fail("no sample waited for the held video beat");
    vid_stop_beat = -1;
    drain("latency, video late");
    if (first_checked < 16) fail($sformatf("only %0d first positions checked", first_checked));
  endtask

  // dy at -1 and +1 row and dx at +-32 px on the first and last lines, and
  // across the frame boundary.
  task automatic run_edges();
    bring_up("e", 2, 12'hFFF, 3);
    run_sweeps(0, 3, SWEEP_GAP, 1'b0);
    drain("frame 1");
    expect_cal_err(4'h0, "CAL_ERR on legal edge calibration");
    run_sweeps(0, 0, SWEEP_GAP, 1'b0);
    drain("frame 2");
    expect_cal_err(4'h0, "CAL_ERR on legal edge calibration");

    // First position of a frame alone, then an ORDER_ERR clear
    // The sof word stays on the position port, and the clear clocks the
    // position tracker while it is offered no position.
    sweep_start(0, 0, 0, 1'b1, SWEEP_GAP, 1'b0);
    drain("first position of frame 3 alone");
    write_status(32'h0000_0F00, 4'b0010);
    sweep_start(0, 1, LINE - 1, 1'b0, SWEEP_GAP, 1'b0);
    drain("frame 3 after an ORDER_ERR clear");
  endtask

  // Calibration outside its limits: dy beyond one row in every beam, dx
  // spread above 4 px, then a frame taller than the grid.
  task automatic run_limits();
    logic [3:0] mask;
    logic [31:0] data;
    bit err;
    bit lost;
    bring_up("x", 7, 12'hFFF, 2);
    run_sweeps(0, 3, SWEEP_GAP, 1'b0);
    drain("limits");
    mask = exp0[FRAME_SAMPLES][3:0];
    expect_cal_err(mask, "CAL_ERR after clamped dy");
    apb_xfer(1'b1, A_STATUS, 32'h0000_000F, 4'b1110, data, err, lost);
    expect_cal_err(mask, "CAL_ERR after a write of 1 without byte strobe 0");

    // each beam's bit clears alone
    for (int b = 0; b < 4; b++) begin
      apb_write(A_STATUS, 32'(1 << b));
      mask[b] = 1'b0;
      expect_cal_err(mask, $sformatf("CAL_ERR after clearing beam %0d", b));
    end
    apb_write(A_STATUS, 32'h0000_000F);
    expect_cal_err(4'h0, "CAL_ERR after clearing all");
    run_tall();
  endtask

  // Frame of 68 lines at grid shift 0, so that sweep 14 reads grid row 14
  // and sweep 16 reads row 16, which clamps to 15. Positions leave the stated
  // order: lines 0 to 3 start the frame, and the beams then jump to lines 56
  // and 64. Row r of the video is row r mod 16 of image a.
  task automatic run_tall();
    vid_on = 1'b0;
    load_tall();
    assert_rst_n();
    #(RST_MIN);
    rst_n = 1'b1;
    wait_clk(10);

    // grids keep rows 0 and 1 through the reset, and the writer fills its
    // first rows while rows 14 and 15 are loaded
    apb_write(A_CTRL, 32'(TALL_HEIGHT));
    apb_expect(A_CTRL, 32'h0007_07FF, 32'(TALL_HEIGHT), "CTRL of the tall frame");
    tall_mode = 1'b1;
    frame_height = TALL_HEIGHT;
    video_clear();
    for (int i = 0; i < TALL_HEIGHT / HEIGHT; i++) video_add(0, 0, FRAME_BEATS);
    video_add(0, 0, (TALL_HEIGHT % HEIGHT) * ROW_BEATS);
    vid_hold_sof = 1'b0;
    vid_on = 1'b1;
    for (int b = 0; b < 4; b++) begin
      apb_write(A_GRID_ADDR, (b << 12) | TALL_NODE);
      for (int n = 0; n < TALL_NODES; n++) begin
        apb_write(A_GRID_LO, grid_tall[b * TALL_NODES + n][31:0]);
        apb_write(A_GRID_HI, grid_tall[b * TALL_NODES + n][63:32]);
      end
    end
    wait_vsync();
    wait_video_ahead();

    sweep_start(0, 0, TALL_SAMPLES - 1, 1'b1, SWEEP_GAP, 1'b0);
    sweep_start(14, 0, TALL_SAMPLES - 1, 1'b0, SWEEP_GAP, 1'b0);
    sweep_start(16, 0, TALL_SAMPLES - 1, 1'b0, SWEEP_GAP, 1'b0);
    drain("tall frame");
    expect_cal_err(exp_tall[TALL_LINES * TALL_SAMPLES][3:0], "CAL_ERR after the tall frame");
  endtask

  // Each beam off and on in mid-line under full load.
  task automatic run_enables();
    logic [11:0] plan [5] = '{12'hFFF, 12'hFF8, 12'hE07, 12'h1FA, 12'hFFF};
    bring_up("w", 1, plan[0], 3);
    for (int s = 0; s < 5; s++) begin
      sweep_start(s % 4, 0, LINE - 1, s % 4 == 0, SWEEP_GAP, 1'b0);
      if (s < 4) begin
        wait_x(0, 900);
        set_emit_en(plan[s + 1]);
      end
      sweep_wait();
    end

    // Changes in the sweep gap apply one line later, because each beam has
    // staged its next line with the enables in force at its line end. Sweep
    // 1 keeps every emitter and sweep 2 takes 19D, with beam 3 off.
    wait_clk(100);
    set_emit_en(12'h19D);
    wait_clk(20);
    for (int s = 1; s <= 2; s++) begin
      sweep_start(s, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0);
      sweep_wait();
    end

    // Every beam switches an emitter on in the gap. Sweep 3 still runs
    // without them and sweep 0 carries them, both with every first
    // position at the fixed latency.
    wait_clk(100);
    set_emit_en(12'hE62);
    wait_clk(20);
    for (int s = 3; s <= 4; s++) begin
      int seen = first_checked;
      int late = first_late;
      sweep_start(s % 4, 0, LINE - 1, s == 4, SWEEP_GAP, 1'b0);
      drain($sformatf("sweep %0d after the gap write", s % 4));
      if (first_checked - seen != (s == 3 ? 3 : 4))
        fail($sformatf("sweep %0d after emitters were switched on in the gap: %0d first positions checked, expected %0d",
                       s % 4, first_checked - seen, s == 3 ? 3 : 4));
      if (first_late != late)
        fail($sformatf("sweep %0d after emitters were switched on in the gap: %0d first positions missed the fixed latency",
                       s % 4, first_late - late));
    end
    drain("enables");
    enables_after_stall();
  endtask

  // Line start after a stall
  // Sweeps 1 and 2 follow each other without a gap, and only beam 3 changes
  // its enables between them. The video stops before row 12, so beam 3 waits
  // at the start of line 11 while the positions behind its lookup close up,
  // and it then passes them on back to back with the new enables, with no
  // prefetch between the lines.
  task automatic enables_after_stall();
    vid_stop_beat = 12 * ROW_BEATS;
    sweep_start(1, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0);
    wait_x(0, 900);
    set_emit_en(12'h262);
    sweep_start(2, 0, LINE - 1, 1'b0, 0, 1'b0);
    wait_x(3, 0);
    wait_clk(300);
    if (pos_ready[3] || eng_x[3] > 16)
      fail($sformatf("bench: beam 3 is at x %0d and not waiting for row 12 at the start of line 11", eng_x[3]));
    vid_stop_beat = -1;
    drain("enables changed at a line start after a stall");
  endtask

  // Random back-pressure, random gaps in positions and video, no sweep gap,
  // on a grid of random nodes at grid shift 3.
  task automatic run_backpressure();
    load_case("r", 3, 1'b0);
    for (int i = 0; i < FRAMES; i++) frame_plan[i] = 0;
    power_up(1'b0);
    configure(12'hFFF);
    video_add(0, 0, FRAME_BEATS);
    video_add(0, 0, FRAME_BEATS);
    vid_on = 1'b1;
    load_grids(used_nodes(3));
    wait_vsync();
    wait_video_ahead();

    ready_pct = '{30, 55, 80, 95};
    all_ready = 1'b0;
    pos_gap_pct = 10;
    vid_gap_pct = 10;
    run_sweeps(0, 3, 0, 1'b0);
    run_sweeps(0, 0, 0, 1'b0);
    drain("backpressure");
    short_frames(2);
    expect_cal_err(4'h0, "CAL_ERR on a legal random grid");
  endtask

  // Short frames
  // Each ends the frame with the last positions of sweep 3 and starts the
  // next one with sweep 0 up to x = 900. On grid r beam 0 red changes its
  // row pair twice at x = 830 to 834 of line 0, so that spot is met under
  // another pattern of back-pressure in every frame.
  task automatic short_frames(input int count);
    vid_gap_pct = 0;
    for (int f = 0; f < count; f++) begin
      for (int b = 0; b < 4; b++) ready_pct[b] = 40 + 15 * ((f + b) % 4);
      video_add(0, 0, FRAME_BEATS);
      sweep_start(3, LINE - 1, LINE - 1, 1'b0, SWEEP_GAP, 1'b0);
      drain("line ends of a short frame");
      sweep_start(0, 0, 900, 1'b1, SWEEP_GAP, 1'b0);
      drain($sformatf("short frame %0d", f));
    end
  endtask

  // Register map, strobes, errors, grid load with read-back and node wrap.
  task automatic run_grid();
    logic [31:0] data;
    logic [63:0] value;
    bit err;
    bit lost;
    load_case("w", 1, 1'b1);
    power_up(1'b0);

    apb_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_expect(A_CTRL, 32'h0007_07FF, CTRL_RESET, "CTRL reset value");
    apb_expect(A_EMIT_EN, 32'h0000_0FFF, EN_RESET, "EMIT_EN reset value");
    apb_expect(A_STATUS, 32'h0000_003F, 32'd0, "STATUS reset value");

    // ID without wait states, and a write to it has no effect
    apb_xfer(1'b0, A_ID, 32'd0, 4'h0, data, err, lost);
    if (apb_last_done - apb_last_start != 2) fail($sformatf("ID read took %0d pclk edges, expected 2", apb_last_done - apb_last_start));
    apb_xfer(1'b1, A_ID, 32'h1234_5678, 4'hF, data, err, lost);
    if (err) fail("write to ID ended with PSLVERR");
    apb_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    // other offsets, unaligned addresses included, end at once with PSLVERR
    for (int i = 0; i < 6; i++) begin
      logic [11:0] addr = i == 0 ? 12'h020 : i == 1 ? 12'h024 : i == 2 ? 12'h7FC : i == 3 ? 12'hFFC : i == 4 ? 12'h005 : 12'h00E;
      apb_xfer(1'b0, addr, 32'd0, 4'h0, data, err, lost);
      if (!err || data !== 32'd0) fail($sformatf("read of offset %03h: pslverr %b data %08h", addr, err, data));
      if (apb_last_done - apb_last_start != 2)
        fail($sformatf("read of offset %03h took %0d pclk edges, expected 2", addr, apb_last_done - apb_last_start));
      apb_xfer(1'b1, addr, 32'hFFFF_FFFF, 4'hF, data, err, lost);
      if (!err) fail($sformatf("write to offset %03h without PSLVERR", addr));
    end
    apb_expect(A_CTRL, 32'h0007_07FF, CTRL_RESET, "CTRL after writes to other offsets");

    // strobes
    apb_xfer(1'b1, A_CTRL, 32'h0001_0210, 4'b0001, data, err, lost);
    apb_expect(A_CTRL, 32'h0007_07FF, 32'h0004_0410, "CTRL after a byte 0 write");
    apb_xfer(1'b1, A_CTRL, 32'h0001_0210, 4'b0110, data, err, lost);
    apb_expect(A_CTRL, 32'h0007_07FF, 32'h0001_0210, "CTRL after a byte 1 and 2 write");
    apb_xfer(1'b1, A_EMIT_EN, 32'h0000_0A5A, 4'b0010, data, err, lost);
    apb_expect(A_EMIT_EN, 32'h0000_0FFF, 32'h0000_0AFF, "EMIT_EN after a byte 1 write");
    apb_write(A_EMIT_EN, 32'hFFFF_F000);
    apb_expect(A_EMIT_EN, 32'h0000_0FFF, 32'h0000_0000, "EMIT_EN all off");
    apb_write(A_EMIT_EN, 32'h0000_0FFF);

    // node buffer and address
    apb_write(A_GRID_LO, 32'h1234_5678);
    apb_write(A_GRID_ADDR, 32'h0000_21A5);
    apb_expect(A_GRID_LO, 32'hFFFF_FFFF, 32'h1234_5678, "GRID_LO buffer");
    apb_xfer(1'b1, A_GRID_LO, 32'hA5C3_3C5A, 4'b0111, data, err, lost);
    apb_expect(A_GRID_LO, 32'hFFFF_FFFF, 32'h12C3_3C5A, "GRID_LO after a write without byte 3");
    apb_xfer(1'b1, A_GRID_LO, 32'h5A00_0000, 4'b1000, data, err, lost);
    apb_expect(A_GRID_LO, 32'hFFFF_FFFF, 32'h5AC3_3C5A, "GRID_LO after a byte 3 write");
    apb_expect(A_GRID_ADDR, 32'h0000_31FF, 32'h0000_21A5, "GRID_ADDR");

    // grid load, read back at the end of the run
    configure(12'hFFF);
    load_grids();
    apb_expect(A_GRID_ADDR, 32'h0000_31FF, (3 << 12) | GRID_NODES, "GRID_ADDR after the load of beam 3");
    apb_write(A_GRID_ADDR, (2 << 12) | 5);
    apb_write(A_GRID_READ, 32'd0);
    apb_expect(A_GRID_ADDR, 32'h0000_31FF, (2 << 12) | 5, "GRID_ADDR after GRID_READ");
    apb_expect(A_GRID_READ, 32'hFFFF_FFFF, 32'd0, "read of GRID_READ");

    // wrap from node 511 to node 0
    apb_write(A_GRID_ADDR, (1 << 12) | 511);
    apb_write(A_GRID_LO, 32'hA5A5_0001);
    apb_write(A_GRID_HI, 32'h05A5_0511);
    apb_write(A_GRID_LO, grid[GRID_NODES][31:0]);
    apb_write(A_GRID_HI, grid[GRID_NODES][63:32]);
    apb_expect(A_GRID_ADDR, 32'h0000_31FF, (1 << 12) | 1, "GRID_ADDR after the wrap");
    grid_read(1, 511, value);
    if (value[59:0] !== 60'h5A5_0511_A5A5_0001) fail($sformatf("node 511 of beam 1 reads %016h", value));
    grid_read(1, 0, value);
    if (value[59:0] !== grid[GRID_NODES][59:0]) fail($sformatf("node 0 of beam 1 reads %016h after the wrap", value));

    // W1C bits hold their state on a write of 0
    apb_write(A_STATUS, 32'h0000_0000);
    apb_expect(A_STATUS, 32'h0000_001F, 32'd0, "STATUS after a write of 0");

    // test mode without scan, in which every reset comes straight from its
    // port: grid writes and reads of each beam still work
    test_mode = 1'b1;
    wait_clk(4);
    for (int b = 0; b < 4; b++) begin
      logic [63:0] node_value = {4'h0, 60'h5A3_C96E_1F07_B2D4} ^ {4'h0, 15'(b), 45'(b * 3)};
      grid_write(b, 300 + b, node_value);
      grid_read(b, 300 + b, value);
      if (value[59:0] !== node_value[59:0])
        fail($sformatf("test mode: node %0d of beam %0d reads %016h, expected %016h", 300 + b, b, value, node_value));
      grid_read(b, 7, value);
      if (value[59:0] !== grid[b * GRID_NODES + 7][59:0])
        fail($sformatf("test mode: node 7 of beam %0d reads %016h, expected %016h", b, value, grid[b * GRID_NODES + 7]));
    end
    test_mode = 1'b0;
    wait_clk(4);

    // rst_n in the middle cycle of a grid write, then every used node read
    // back while the writer fills its first rows
    measure_grid_write(0, 0);
    reset_in_grid_write(grid_write_edges / 2, 1'b0);
    configure(12'hFFF);
    for (int i = 0; i < FRAMES; i++) frame_plan[i] = i % 2;
    video_frames(0, 2);
    vid_on = 1'b1;
    check_grids("grid read-back after rst_n in a grid write");

    // a frame on the loaded grids, with nodes rewritten after the restart
    wait_vsync();
    wait_video_ahead();
    new_nodes_frame("grid");
  endtask

  // The frame after rewrite_first_columns: samples of the new nodes, and
  // the first position of every line at the fixed latency.
  task automatic new_nodes_frame(input string what, input int sweeps = 4);
    int seen = first_checked;
    int late = first_late;
    rewrite_first_columns();
    run_sweeps(0, sweeps - 1, SWEEP_GAP, 1'b0);
    drain(what);
    if (first_checked - seen != 4 * sweeps)
      fail($sformatf("%s: %0d first positions checked after the grid rewrite, expected %0d", what, first_checked - seen,
                     4 * sweeps));
    if (first_late != late)
      fail($sformatf("%s: %0d first positions after the grid rewrite missed the fixed latency", what, first_late - late));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Length in pclk edges of an undisturbed GRID_HI write.
  int grid_write_edges = 0;

  task automatic measure_grid_write(input int beam, input int node);
    logic [31:0] rdata;
    bit err;
    bit lost;
    apb_write(A_GRID_ADDR, (beam << 12) | node);
    apb_write(A_GRID_LO, grid[beam * GRID_NODES + node][31:0]);
    apb_xfer(1'b1, A_GRID_HI, grid[beam * GRID_NODES + node][63:32], 4'hF, rdata, err, lost);
    grid_write_edges = int'(apb_last_done - apb_last_start);
    if (err) fail("GRID_HI write ended with PSLVERR");
    $display("GRID_HI write takes %0d pclk edges", grid_write_edges);
  endtask

  // A GRID_HI write with the reset(s) asserted in pclk cycle k of it. The
  // node must then hold its old or its new value, and the access must end
  // with PSLVERR unless the reset came within three cycles of its end, which
  // the two-flop reset synchronizer and a registered response need.
  task automatic reset_in_grid_write(input int k, input bit all_resets);
    int beam = k % 4;
    int node = (7 * k + 3) % GRID_NODES;
    logic [63:0] old_value = grid[beam * GRID_NODES + node];
    logic [63:0] new_value = old_value ^ 64'h0AA5_5A5A_A5A5_5A5A;
    logic [63:0] value;
    logic [31:0] rdata;
    real offset = 1.0 + $urandom_range(17);
    bit err;
    bit lost;

    apb_write(A_GRID_ADDR, (beam << 12) | node);
    apb_write(A_GRID_LO, new_value[31:0]);
    fork
      apb_xfer(1'b1, A_GRID_HI, new_value[63:32], 4'hF, rdata, err, lost);
      begin
        @(posedge pclk);
        #(k * PCLK_PERIOD + offset);
        assert_rst_n();
        if (all_resets) begin
          presetn = 1'b0;
          test_rst_n = 1'b0;
        end
      end
    join
    fork
      begin #(RST_MIN); rst_n = 1'b1; end
      begin if (all_resets) begin #(PRESET_MIN); presetn = 1'b1; end end
      begin if (all_resets) begin #(TEST_RST_MIN); test_rst_n = 1'b1; end end
    join
    wait_clk(40);

    if (!all_resets && !lost && !err && k < grid_write_edges - 3)
      fail($sformatf("GRID_HI write with rst_n asserted in pclk cycle %0d of %0d ended without PSLVERR",
                     k, grid_write_edges));

    grid_read(beam, node, value);
    if (!err && !lost && value[59:0] !== new_value[59:0])
      fail($sformatf("cycle %0d: GRID_HI write ended OK but node %0d of beam %0d reads %016h, expected %016h",
                     k, node, beam, value, new_value));
    if (value[59:0] !== old_value[59:0] && value[59:0] !== new_value[59:0])
      fail($sformatf("cycle %0d: node %0d of beam %0d reads %016h, neither old %016h nor new %016h",
                     k, node, beam, value, old_value, new_value));
    for (int d = -1; d <= 1; d += 2) begin
      int other = (node + d + GRID_NODES) % GRID_NODES;
      grid_read(beam, other, value);
      if (value[59:0] !== grid[beam * GRID_NODES + other][59:0])
        fail($sformatf("cycle %0d: neighbour node %0d of beam %0d changed to %016h", k, other, beam, value));
    end
    grid_read((beam + 1) % 4, node, value);
    if (value[59:0] !== grid[((beam + 1) % 4) * GRID_NODES + node][59:0])
      fail($sformatf("cycle %0d: node %0d of beam %0d changed to %016h", k, node, (beam + 1) % 4, value));
    grid_write(beam, node, old_value);
  endtask

  // After a core reset: discard video up to the next sof and positions until
  // VSYNC, then a new frame, or a whole one on rewritten grid columns.
  task automatic restart_traffic(input int sweeps, input string what, input bit rewrite = 1'b0);
    wait_clk(10);
    configure(12'hFFF);
    vid_hold_sof = 1'b0;
    resume_traffic(sweeps, what, rewrite);
  endtask

  // The same once the settings are written and the video runs
  task automatic resume_traffic(input int sweeps, input string what, input bit rewrite = 1'b0);
    wait_vsync();
    wait_video_ahead();
    sweep_wait();
    if (rewrite) begin
      new_nodes_frame(what, sweeps);
    end else begin
      run_sweeps(0, sweeps - 1, SWEEP_GAP, 1'b0);
      drain(what);
    end
  endtask

  // Video: the last rows of the interrupted frame as random beats, then
  // frames from image first.
  task automatic video_after_reset(input int first_image);
    video_clear();
    video_add(2, FRAME_BEATS - 2 * ROW_BEATS + 17, FRAME_BEATS);
    video_frames(first_image, 3);
    for (int i = 0; i < FRAMES; i++) frame_plan[i] = (first_image + i) % 2;
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [63:0] dout;
    bit err;
    bit lost;
    bring_up("w", 1, 12'hFFF, 3);

    // rst_n alone in mid-line, ports offered in the first cycle after it
    run_sweeps(0, 0, SWEEP_GAP, 1'b0);
    sweep_start(1, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0);
    wait_x(0, 1000);
    vid_hold_sof = 1'b1;
    assert_rst_n();
    video_after_reset(1);
    fork
      begin #(RST_MIN); rst_n = 1'b1; end
      begin
        // core register during the reset: PSLVERR and no effect
        #(4 * PCLK_PERIOD);
        apb_xfer(1'b1, A_CTRL, 32'h0002_0010, 4'hF, data, err, lost);
        if (!err) fail("CTRL write during rst_n ended without PSLVERR");
        apb_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during rst_n");
      end
    join
    apb_xfer(1'b1, A_EMIT_EN, 32'h0000_05A5, 4'hF, data, err, lost);
    apb_expect(A_EMIT_EN, 32'h0000_0FFF, err ? EN_RESET : 32'h0000_05A5, "EMIT_EN written in the first cycle after rst_n");
    apb_expect(A_CTRL, 32'h0007_07FF, CTRL_RESET, "CTRL after rst_n");
    apb_expect(A_STATUS, 32'h0000_003F, 32'd0, "STATUS after rst_n");
    sweep_wait();
    // sof positions before VSYNC are discarded
    sweep_start(0, 0, 99, 1'b1, SWEEP_GAP, 1'b0);
    sweep_wait();
    restart_traffic(1, "after rst_n");

    // presetn alone during an access in mid-line, then an access set up in
    // the first pclk cycle after the slave has left reset
    sweep_start(1, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0);
    wait_x(0, 500);
    fork
      apb_xfer(1'b1, A_GRID_ADDR, 32'h0000_1055, 4'hF, data, err, lost);
      begin
        @(posedge pclk);
        #(2 * PCLK_PERIOD + 3.0);
        presetn = 1'b0;
        #(PRESET_MIN);
        presetn = 1'b1;
      end
    join
    @(posedge pclk);
    apb_xfer(1'b1, A_GRID_ADDR, 32'h0000_20AA, 4'hF, data, err, lost);
    if (err || lost) fail("GRID_ADDR write set up as the APB slave left reset ended with PSLVERR");
    else if (apb_last_done - apb_last_start <= 2) fail("GRID_ADDR write after presetn completed without wait states");
    apb_expect(A_GRID_ADDR, 32'h0000_31FF, 32'h0000_20AA, "GRID_ADDR written in the first cycle after presetn");
    apb_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after presetn");
    sweep_wait();

    // test_rst_n alone during a shift in mid-line
    sweep_start(2, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0);
    wait_x(0, 500);
    tap_reset();
    tap_instruction(IR_BYPASS);
    fork
      tap_dr(32, 64'hFFFF_FFFF, dout);
      begin
        #(6 * TCK_PERIOD + 7.0);
        test_rst_n = 1'b0;
        tap_hold = 1'b1;
        #(TEST_RST_MIN);
        test_rst_n = 1'b1;
      end
    join
    tap_hold = 1'b0;
    tap_idle(4);
    check_idcode("after test_rst_n");
    drain("after presetn and test_rst_n");

    // presetn released in the setup phase of a CTRL write: the access phase
    // ends before the slave has left reset, with PSLVERR and no effect
    vid_on = 1'b0;
    presetn = 1'b0;
    #(PRESET_MIN);
    fork
      apb_xfer(1'b1, A_CTRL, 32'h0003_0020, 4'hF, data, err, lost);
      begin
        @(posedge pclk);
        #1.0;
        presetn = 1'b1;
      end
    join
    if (lost || !err) fail("CTRL write whose access phase ended before the APB slave left reset ended without PSLVERR");
    else if (apb_last_done - apb_last_start != 2)
      fail($sformatf("CTRL write in the APB reset took %0d pclk edges, expected 2", apb_last_done - apb_last_start));
    apb_expect(A_CTRL, 32'h0007_07FF, {13'd0, 3'(grid_shift), 5'd0, 11'(HEIGHT)}, "CTRL after a write that ended in the APB reset");

    // rst_n in each cycle of a grid write
    measure_grid_write(0, 0);
    for (int k = 0; k < grid_write_edges; k++)
      reset_in_grid_write(k, 1'b0);

    // grids kept through all of them
    video_after_reset(0);
    vid_hold_sof = 1'b1;
    vid_on = 1'b1;
    restart_traffic(1, "after resets in grid writes", 1'b1);
  endtask

  // Every reset at its minimum length, together, from a random point and in
  // each cycle of a transfer between clocks.
  task automatic run_reset_all();
    logic [63:0] dout;
    load_case("w", 1, 1'b1);
    for (int i = 0; i < FRAMES; i++) frame_plan[i] = i % 2;
    power_up(1'b1);
    configure(12'hFFF);
    video_frames(0, 3);
    vid_on = 1'b1;
    load_grids();
    wait_vsync();
    wait_video_ahead();
    run_sweeps(0, 0, SWEEP_GAP, 1'b0);

    // together at a random point of a line, with a shift in flight
    for (int i = 0; i < 2; i++) begin
      logic [3:0] captured;
      sweep_start(1, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0);
      wait_x(0, 100 + $urandom_range(1800));
      fork
        begin
          tap_reset();
          tap_ir(IR_BYPASS, captured);
          tap_dr(32, 64'h0, dout);
        end
        begin
          #($urandom_range(2000));
          vid_hold_sof = 1'b1;
          assert_rst_n();
          presetn = 1'b0;
          test_rst_n = 1'b0;
          tap_hold = 1'b1;
          video_after_reset(i);
          fork
            begin #(RST_MIN); rst_n = 1'b1; end
            begin #(PRESET_MIN); presetn = 1'b1; end
            begin #(TEST_RST_MIN); test_rst_n = 1'b1; end
          join
        end
      join
      tap_hold = 1'b0;
      tap_idle(4);
      check_idcode("after all resets");
      apb_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after all resets");
      apb_expect(A_CTRL, 32'h0007_07FF, CTRL_RESET, "CTRL after all resets");
      restart_traffic(1, "after all resets");
    end

    // together in each cycle of a grid write
    vid_on = 1'b0;
    measure_grid_write(1, 1);
    for (int k = 0; k < grid_write_edges; k++)
      reset_in_grid_write(k, 1'b1);

    video_after_reset(1);
    vid_hold_sof = 1'b1;
    vid_on = 1'b1;
    restart_traffic(1, "after resets in grid writes");
    tap_reset();
    check_idcode("end of run");
  endtask

  // ==========================================================================
  // Position orders
  // ==========================================================================

  // x0 to x1 in steps, ending at x1
  function automatic path_t span(input int x0, input int x1, input int step);
    path_t path;
    for (int x = x0; x < x1; x += step) path.push_back(x);
    path.push_back(x1);
    return path;
  endfunction

  // A whole line in runs of each step, the first run with step first
  function automatic path_t stepped_path(input int first);
    int    steps [10] = '{2, 3, 5, 6, 7, 8, 16, 37, 64, 300};
    int    x = 0;
    path_t path = {0};
    for (int i = 0; i < 10; i++) begin
      int step = steps[(first + i) % 10];
      int count = step == 300 ? 2 : 150 / step;
      for (int n = 0; n < count && x + step < LINE - 1; n++) begin
        x += step;
        path.push_back(x);
      end
    end
    path.push_back(LINE - 1);
    return path;
  endfunction

  // Legal orders under full load on grid e, whose beams 0 and 1 read at dx
  // = -32 px. Large steps run ahead of the video, so the first position of a
  // line may wait and is not held to the fixed latency.
  task automatic run_orders();
    path_t path;
    bring_up("e", 2, 12'hFFF, 5);
    first_latency_check = 1'b0;

    // Frame 0: steps of 2 to 300 samples, each run straight after the last
    for (int s = 0; s < 4; s++) path_start(s, stepped_path(3 * s), s == 0, SWEEP_GAP);

    // Frame 1: steps back from below x = 84 and within a group of four, and
    // a jump to the next line in mid-line with positions in flight
    path = {0, 20, 40, 83, 7, 60, 81, 2, 90, 91, 88, 89};
    path = {path, span(95, 1003, 8), 1000, 1002, 1001, 1007, 1004, 1006, 1005, 1201};
    path_start(0, path, 1'b1, SWEEP_GAP);
    path_start(1, span(1500, LINE - 1, 3), 1'b0, 0);
    path_start(2, span(0, LINE - 1, 5), 1'b0, SWEEP_GAP);
    path_start(3, span(0, LINE - 1, 4), 1'b0, SWEEP_GAP);

    // Frame 2 in the stated order
    run_sweeps(0, 1, SWEEP_GAP, 1'b0);
    drain("orders");
    if (order_errors != 0) fail($sformatf("bench: %0d legal positions taken as order errors", order_errors));
    expect_cal_err(4'h0, "CAL_ERR after legal orders");
    expect_order_err(4'h0, "ORDER_ERR after legal orders");
  endtask

  // Jumps of eight lines in mid-line, within a frame and to the next frame,
  // with the positions before them still in flight, on grid e under full
  // load.
  task automatic run_jumps();
    bring_up("e", 2, 12'hFFF, 4);
    first_latency_check = 1'b0;

    sweep_start(0, 0, LINE - 1, 1'b1, SWEEP_GAP, 1'b0, 4);
    path_start(1, span(0, 700, 5), 1'b0, SWEEP_GAP);
    path_start(3, span(701, LINE - 1, 4), 1'b0, 0);
    drain("jump of eight lines within a frame");

    sweep_start(0, 0, LINE - 1, 1'b1, SWEEP_GAP, 1'b0, 4);
    sweep_start(1, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0, 4);
    path_start(2, span(0, 700, 5), 1'b0, SWEEP_GAP);
    path_start(0, span(0, LINE - 1, 4), 1'b1, 0);
    sweep_start(1, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0, 4);
    drain("jump of eight lines to the next frame");
    expect_cal_err(4'h0, "CAL_ERR after jumps");
    expect_order_err(4'h0, "ORDER_ERR after jumps");
  endtask

  // Orders that go back, each in one beam while the others go on. Every
  // position of that beam up to the next sof gives no sample, and ORDER_ERR
  // stays set until a write of 1 with the strobe of byte 1.
  task automatic run_order_errors();
    bring_up("e", 2, 12'hFFF, 5);
    first_latency_check = 1'b0;

    // Frame 0: beam 1 back by one word in line 5
    sweep_start(0, 0, LINE - 1, 1'b1, SWEEP_GAP, 1'b0, 4);
    sweep_start(1, 0, 1000, 1'b0, SWEEP_GAP, 1'b0, 4);
    path_start(1, span(1004, LINE - 1, 4), 1'b0, 0, 4'b1101);
    path_start(1, {996, span(1004, LINE - 1, 4)}, 1'b0, 0, 4'b0010);
    sweep_wait();
    expect_order_err(4'b0010, "beam 1 back by one word");
    run_sweeps(2, 3, SWEEP_GAP, 1'b0);
    drain("frame 0, beam 1 out of order");

    // Writes that must leave the bit set: byte 0 alone, the other beams'
    // bits, and every byte but byte 1
    write_status(32'h0000_0F0F, 4'b0001);
    write_status(32'h0000_0D00, 4'b0010);
    write_status(32'hFFFF_FFFF, 4'b1101);
    expect_order_err(4'b0010, "writes without a 1 in bit 9 and the strobe of byte 1");

    // Frame 1: beam 1 served again from sof, and its bit still set
    sweep_start(0, 0, LINE - 1, 1'b1, SWEEP_GAP, 1'b0, 4);
    sweep_start(1, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0, 4);
    sweep_wait();
    expect_order_err(4'b0010, "next frame after the error of beam 1");
    write_status(32'h0000_0200, 4'b0010);
    expect_order_err(4'b0000, "clear of beam 1");

    // Beam 2 back to line 6 after its end, beam 3 from line 11 to line 7
    path_start(1, span(512, 1000, 4), 1'b0, SWEEP_GAP, 4'b0100);
    sweep_wait();
    expect_order_err(4'b0100, "beam 2 back to the line it ended");
    sweep_start(2, 0, 1200, 1'b0, SWEEP_GAP, 1'b0, 4);
    path_start(1, span(1300, LINE - 1, 4), 1'b0, 0, 4'b1000);
    path_start(2, span(1204, LINE - 1, 4), 1'b0, 0, 4'b0111);
    sweep_wait();
    expect_order_err(4'b1100, "beam 3 back to an earlier line");
    run_sweeps(3, 3, SWEEP_GAP, 1'b0);

    // Frame 2: beam 0 from x = 84 back to 80, one word below
    sweep_start(0, 0, 84, 1'b1, SWEEP_GAP, 1'b0, 4);
    path_start(0, span(80, LINE - 1, 4), 1'b0, 0, 4'b0001);
    path_start(0, span(88, LINE - 1, 4), 1'b0, 0, 4'b1110);
    sweep_wait();
    expect_order_err(4'b1101, "beam 0 back from x = 84");
    sweep_start(1, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0, 4);
    drain("frames 1 and 2, beams 0, 2 and 3 out of order");

    // Frame 3: every beam served
    for (int s = 0; s < 4; s++) sweep_start(s, 0, LINE - 1, s == 0, SWEEP_GAP, 1'b0, 2);
    drain("frame 3 after order errors");
    if (order_errors != 4) fail($sformatf("bench: %0d order errors made, expected 4", order_errors));
    expect_order_err(4'b1101, "after the frame that follows the errors");
    write_status(32'h0000_0F00, 4'b0010);
    expect_order_err(4'b0000, "clear of every beam");
    expect_cal_err(4'h0, "CAL_ERR after order errors");
  endtask

  // Full load for one frame at the minimum sweep gap on grid k, whose beams
  // sit in step at every calibration limit of the interface.
  // Only image a has samples of grid k, so the frame plan stays on it.
  localparam int LIMIT_LINE_CYCLES = 4300;

  task automatic run_limit_grid();
    longint worst = 0;
    load_case("k", 1, 1'b0);
    for (int f = 0; f < FRAMES; f++) frame_plan[f] = 0;
    power_up(1'b0);
    configure(12'hFFF);
    video_add(0, 0, FRAME_BEATS);
    video_add(0, 0, FRAME_BEATS);
    vid_on = 1'b1;
    load_grids(used_nodes(3));
    wait_vsync();
    wait_video_ahead();

    rate_check = 1'b1;
    run_sweeps(0, 3, SWEEP_GAP, 1'b1);
    drain("limit grid");
    for (int s = 0; s < sweep_count; s++) begin
      if (!sweep_full[s] || sweep_last[s] < 0 || sweep_owed[s] != 0) begin
        fail($sformatf("sweep %0d incomplete", s));
      end else begin
        $display("sweep %0d: %0d cycles", s, sweep_last[s] - sweep_first[s]);
        if (sweep_last[s] - sweep_first[s] > worst) worst = sweep_last[s] - sweep_first[s];
      end
    end
    $display("line time at the calibration limits: %0d cycles", worst);
    if (worst > LIMIT_LINE_CYCLES)
      fail($sformatf("line time of %0d cycles at the calibration limits, above %0d", worst, LIMIT_LINE_CYCLES));
    expect_cal_err(exp0[FRAME_SAMPLES][3:0], "CAL_ERR after the limit grid");
  endtask

  // Beam 1 stages the first words of its line 1 in frame 0 and stops that
  // line at x = 7. Every beam then has every emitter off for 4,096 frames,
  // exactly 65,536 rows, with positions every two cycles in steps of four
  // samples and the video at full rate, and each frame starts once its video
  // has. Beam 1's line 1 of frame 4096 has the 16-bit global row of its line
  // 1 in frame 0, so a word staged there and still held matches in full.
  // Frames 0 and 4096 carry different images. +off_end=X ends the lines of
  // the gap at X, short of the line end, and the enables are then written
  // in the gap before frame 4096, since such a line passes on none.
  //
  // +gap_feed=sparse keeps beam 1's emitters on through the gap and gives
  // each of its lines one position, at x = +sparse_x, with sol and in line 1
  // with sof. On grid w a position at x = 103 reads words 26 to 28, and
  // each read fills every emitter whose window holds its word, so a line
  // retakes three staging entries of red, two of green and one of blue.
  // Blue then keeps words 4 and 5 of frame 0 through the gap.
  // +gap_feed=red gives beam 1 full lines with red alone on, and
  // +gap_feed=short lines from x = 0 to +short_end (1 by default) with
  // every emitter on.
  // The other beams stay off, and the number of beam 1's samples in the gap
  // is checked as well as each sample.
  //
  // +gap_feed=mark keeps beam 1 off from the start except for line 5 of
  // frame 0, which carries one position at x = +mark_x with sol. A line that
  // ends with beam 1 on prefetches the next, so line 1 stops at x = 7 in
  // frames 0 and 4096 and every line between the two lines 5 is off. Line 5
  // of frame 4096 runs from +mark_x to the line end with every emitter on,
  // in the row and words that the single position staged 65,536 rows before.
  // Its one sample and the 16,383 lines off between are counted.
  localparam int GAP_FRAMES  = 4096;
  localparam int GAP_BEAM    = 1;
  localparam int GAP_STEP    = 4;
  localparam int GAP_REPORT  = 512;
  localparam int SPARSE_X    = 103;
  localparam int SHORT_END   = 1;
  localparam int MARK_X      = 1000;

  task automatic run_beam_wrap();
    logic [3:0]  alone = 4'b0001 << GAP_BEAM;
    logic [11:0] gap_en;
    logic [11:0] frame_en = 12'hFFF;
    int          frames = GAP_FRAMES;
    int          last_x = LINE - 1;
    int          sparse_x = SPARSE_X;
    int          short_end = SHORT_END;
    int          mark_x = MARK_X;
    string       feed = "off";
    path_t       beam_path;
    bit          apart;
    bit          mark;
    int          owed_before;
    int          gap_samples;
    int          gap_owed;
    int          off_from;
    int          gap_lines;
    int          queued;
    if ($value$plusargs("gap_frames=%d", frames)) $display("beam wrap: gap of %0d frames", frames);
    if ($value$plusargs("off_end=%d", last_x)) $display("beam wrap: lines of the gap end at x = %0d", last_x);
    if (frames >= FRAMES) stop_failed($sformatf("a gap of %0d frames needs FRAMES above it", frames));

    // Beam 1 in the gap
    if ($value$plusargs("gap_feed=%s", feed)) begin end
    if ($value$plusargs("sparse_x=%d", sparse_x)) begin end
    if ($value$plusargs("short_end=%d", short_end)) begin end
    if ($value$plusargs("mark_x=%d", mark_x)) begin end
    case (feed)
      "off":    gap_en = 12'h000;
      "sparse": gap_en = 12'h007 << (3 * GAP_BEAM);
      "short":  gap_en = 12'h007 << (3 * GAP_BEAM);
      "red":    gap_en = 12'h001 << (3 * GAP_BEAM);
      "mark":   gap_en = 12'h007 << (3 * GAP_BEAM);
      default:  stop_failed($sformatf("+gap_feed takes off, sparse, short, red or mark, not %s", feed));
    endcase
    apart = feed inside {"sparse", "short"};
    mark = feed == "mark";
    if (feed == "sparse") beam_path = {sparse_x};
    else if (feed == "short") beam_path = span(0, short_end, 1);
    else if (mark) beam_path = {mark_x};
    else beam_path = span(0, last_x, GAP_STEP);
    if ((apart || mark) && (beam_path[0] < 0 || beam_path[$] >= LINE - 1))
      stop_failed($sformatf("beam %0d's lines of the gap must lie in x = 0 to %0d", GAP_BEAM, LINE - 2));
    if (mark) frame_en = ~gap_en;
    if (mark)
      $display("beam wrap: beam %0d on for line 5 of frame 0 alone, one position at x = %0d", GAP_BEAM, mark_x);
    else if (feed != "off")
      $display("beam wrap: beam %0d fed %s in the gap, enables %03h, a path of %0d from x = %0d to %0d", GAP_BEAM,
               feed, gap_en, beam_path.size(), beam_path[0], beam_path[$]);

    load_case("w", 1, 1'b1);
    for (int f = 0; f < FRAMES; f++) frame_plan[f] = (f % 2) ^ int'(f >= frames);
    power_up(1'b0);
    configure(frame_en);
    for (queued = 0; queued < 3; queued++) video_add(frame_plan[queued], 0, FRAME_BEATS);
    vid_on = 1'b1;
    load_grids(used_nodes(3));
    wait_vsync();
    wait_video_ahead();
    first_latency_check = 1'b0;

    // Frame 0, beam 1 stopped after x = 7
    path_start(0, span(0, 7, 1), 1'b1, SWEEP_GAP, alone);
    path_start(0, span(0, LINE - 1, GAP_STEP), 1'b1, 0, ~alone);
    sweep_wait();
    owed_before = checked[GAP_BEAM] + pend_count(GAP_BEAM);
    wait_clk(100);
    set_emit_en(gap_en);
    wait_clk(20);

    // The gap, with the enables back on for the line ends of frame 4095
    for (int f = 0; f < frames; f++) begin
      while (vid_frames < f + 1) @(posedge clk);
      if (f % GAP_REPORT == 0 && f > 0) $display("%0t ns beam wrap: frame %0d", $time, f);
      for (int s = f == 0 ? 1 : 0; s < 4; s++) begin
        if (mark && f == 0 && s == 2) begin
          sweep_wait();
          off_from = lines_off[GAP_BEAM];
          wait_clk(100);
          set_emit_en(12'h000);
          wait_clk(20);
        end
        if (f == frames - 1 && s == 3 && last_x == LINE - 1) begin
          sweep_wait();
          wait_clk(100);
          set_emit_en(frame_en);
          wait_clk(20);
        end
        if (apart || (mark && f == 0 && s == 1)) begin
          path_start(s, beam_path, s == 0, SWEEP_GAP, alone, 1'b1);
          path_start(s, span(0, last_x, GAP_STEP), s == 0, 0, ~alone);
        end else begin
          path_start(s, span(0, last_x, GAP_STEP), s == 0, SWEEP_GAP);
        end
      end
      if (queued <= frames) begin
        video_add(frame_plan[queued], 0, FRAME_BEATS);
        queued++;
      end
    end
    sweep_wait();
    gap_samples = checked[GAP_BEAM] + pend_count(GAP_BEAM) - owed_before;
    gap_owed = mark ? 1 : (4 * frames - 1) * beam_path.size();
    if (feed != "off") begin
      $display("beam wrap: beam %0d owed %0d samples in the gap", GAP_BEAM, gap_samples);
      if (gap_samples != gap_owed)
        fail($sformatf("bench: beam %0d owed %0d samples in the gap, expected %0d", GAP_BEAM, gap_samples,
                       gap_owed));
    end
    if (last_x != LINE - 1) begin
      wait_clk(100);
      set_emit_en(frame_en);
      wait_clk(20);
    end

    // Frame 4096: sweep 0 in the stated order, or for the mark feed beam 1's
    // line 5 after an off line 1
    while (vid_frames < frames + 1) @(posedge clk);
    if (mark) begin
      path_start(0, span(0, 7, 1), 1'b1, SWEEP_GAP, alone);
      path_start(0, span(0, LINE - 1, 1), 1'b1, 0, ~alone);
      sweep_wait();
      gap_lines = lines_off[GAP_BEAM] - off_from;
      $display("beam wrap: beam %0d had %0d lines off between its lines 5 of frames 0 and %0d", GAP_BEAM, gap_lines,
               frames);
      if (gap_lines != 4 * frames - 1)
        fail($sformatf("bench: beam %0d had %0d lines off in the gap, expected %0d", GAP_BEAM, gap_lines,
                       4 * frames - 1));
      wait_clk(100);
      set_emit_en(12'hFFF);
      wait_clk(20);

      // Beam 1's line 5 from the marked position
      path_start(1, span(mark_x, LINE - 1, 1), 1'b0, SWEEP_GAP, alone, 1'b1);
      drain($sformatf("line 5 of frame %0d", frames));
    end else begin
      sweep_start(0, 0, LINE - 1, 1'b1, SWEEP_GAP, 1'b0);
      drain($sformatf("sweep 0 of frame %0d", frames));
    end
    $display("beam wrap: beam %0d in frame %0d, %0d rows after the same line of frame 0", GAP_BEAM, frame_index[GAP_BEAM],
             frames * HEIGHT);
    if (frame_index[GAP_BEAM] != frames)
      fail($sformatf("bench: beam %0d ended in frame %0d, expected %0d", GAP_BEAM, frame_index[GAP_BEAM], frames));
    if (frame_plan[0] == frame_plan[frames])
      fail($sformatf("bench: frames 0 and %0d carry one image, so a stale word gives a right sample", frames));
    expect_cal_err(exp0[FRAME_SAMPLES][3:0] | exp1[FRAME_SAMPLES][3:0], "CAL_ERR after the beam wrap");
    expect_order_err(4'h0, "ORDER_ERR after the beam wrap");
  endtask

  // ==========================================================================
  // Line jumps and row switches
  // ==========================================================================

  function automatic logic [63:0] node_word(input int dx_red, input int dx_green, input int dx_blue, input int dy_red,
                                            input int dy_green, input int dy_blue);
    return {4'd0, 10'(dy_blue), 10'(dy_green), 10'(dy_red), 10'(dx_blue), 10'(dx_green), 10'(dx_red)};
  endfunction

  // Rise and fall from -top to +top in steps of step, starting at phase
  function automatic int triangle(input int c, input int phase, input int top, input int step);
    int period = 4 * top / step;
    int k = (c + phase) % period;
    return k < period / 2 ? -top + step * k : top - step * (k - period / 2);
  endfunction

  // Beam 0 takes line 0 in full, line 16 from x = 1500 and, after 136
  // cycles without a position, line 28, while beams 1 to 3 take every line
  // of the frame. The prefetch of line 20 sets beam 0's floor at row 19 when
  // line 16 ends, and line 28 waits for rows 27 to 29, which the writer may
  // fill only once that floor has moved on. Every position must still give
  // its sample. The grids keep dy of one sign, so no row pair changes
  // within a line. With +jump=frame beam 0 jumps from line 16 to line 0 of
  // the next frame instead, which reads rows 36 and 37.
  localparam int JUMP_HEIGHT = 36;

  task automatic run_late_jump();
    string jump = "line";
    if ($value$plusargs("jump=%s", jump) && !(jump inside {"line", "frame"}))
      stop_failed($sformatf("+jump takes line or frame, not %s", jump));
    load_case("w", 1, 1'b0);
    computed = 1'b1;
    frame_height = JUMP_HEIGHT;
    grid_shift = 1;
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < 192; n++)
        nodes[b][n] = node_word(4 * ((n + 3 * b) % 9) - 32, 4 * ((n + b) % 7), 4 * ((n + 2 * b) % 11) + 24,
                                20 + 9 * ((n + b) % 23), 30 + 7 * ((n + 2 * b) % 29), 10 + 11 * ((n + 3 * b) % 19));
    power_up(1'b0);
    apb_write(A_CTRL, {13'd0, 3'(grid_shift), 5'd0, 11'(JUMP_HEIGHT)});
    set_emit_en(12'hFFF);
    video_rows(0, JUMP_HEIGHT, 1'b1);
    if (jump == "frame") video_rows(0, 8, 1'b1);
    vid_on = 1'b1;
    for (int b = 0; b < 4; b++) load_nodes(b, 0, 5);
    wait_vsync();
    wait_video_ahead();
    first_latency_check = 1'b0;

    plan_add(0, 0, 0, LINE - 1, 1'b1, 0);
    plan_add(0, 16, 1500, LINE - 1, 1'b0, SWEEP_GAP);
    if (jump == "frame") plan_add(0, 0, 0, LINE - 1, 1'b1, 136);
    else plan_add(0, 28, 0, LINE - 1, 1'b0, 136);
    for (int b = 1; b < 4; b++)
      for (int line = b; line < JUMP_HEIGHT; line += 4) plan_add(b, line, 0, LINE - 1, line == b, SWEEP_GAP);
    plan_start();
    drain(jump == "frame" ? "line 0 of frame 1 after a late line 16" : "line 28 after a late line 16");
    plan_on = 1'b0;
    expect_order_err(4'h0, "ORDER_ERR after a late line and a jump");
    expect_cal_err(4'h0, "CAL_ERR after a late line and a jump");
  endtask

  // Beam 0's lines after the first start late at x = 100 (+late_x), right
  // behind their prefetch, after gaps of 0 to 7 cycles (+gap_base adds to
  // them). Its grid has dy of 100/256 row in column 0, where the prefetch
  // reads the upper pair, and 5/256 row elsewhere, inside the band where the
  // lower pair serves too. No read may lie below the floor, which the second
  // testbench's probes check, and every position must give its sample.
  task automatic run_late_band();
    int gap_base = 0;
    int late_x = 100;
    void'($value$plusargs("gap_base=%d", gap_base));
    void'($value$plusargs("late_x=%d", late_x));
    load_case("w", 1, 1'b0);
    computed = 1'b1;
    frame_height = JUMP_HEIGHT;
    grid_shift = 1;
    for (int b = 1; b < 4; b++)
      for (int n = 0; n < 192; n++)
        nodes[b][n] = node_word(4 * ((n + 3 * b) % 9) - 32, 4 * ((n + b) % 7), 4 * ((n + 2 * b) % 11) + 24,
                                20 + 9 * ((n + b) % 23), 30 + 7 * ((n + 2 * b) % 29), 10 + 11 * ((n + 3 * b) % 19));
    for (int n = 0; n < 192; n++) begin
      int dy = (n % 32 == 0) ? 100 : 5;
      nodes[0][n] = node_word(0, 0, 0, dy, dy, dy);
    end
    power_up(1'b0);
    apb_write(A_CTRL, {13'd0, 3'(grid_shift), 5'd0, 11'(JUMP_HEIGHT)});
    set_emit_en(12'hFFF);
    video_rows(0, JUMP_HEIGHT, 1'b1);
    vid_on = 1'b1;
    for (int b = 0; b < 4; b++) load_nodes(b, 0, 5);
    wait_vsync();
    wait_video_ahead();
    first_latency_check = 1'b0;

    plan_add(0, 0, 0, LINE - 1, 1'b1, 0);
    for (int k = 1; k < 9; k++) plan_add(0, 4 * k, late_x, LINE - 1, 1'b0, gap_base + k - 1);
    for (int b = 1; b < 4; b++)
      for (int line = b; line < JUMP_HEIGHT; line += 4) plan_add(b, line, 0, LINE - 1, line == b, SWEEP_GAP);
    plan_start();
    drain("lines that start late behind their prefetch");
    plan_on = 1'b0;
  endtask

  // Beam 0 alone on lines 0 and 4 of an 8-line frame at grid shift 0. The
  // video stops at row 8, where the floors of the idle beams hold the
  // writer, so nothing competes and every position must meet the fixed
  // latency while the emitters change row pair within the line. The grids
  // keep dx of each emitter within 256 of its neighbour in a row, and dy
  // crosses a whole row at most once in two columns:
  // steps    dx -32, 0 and +32, dy +40 in columns 0 to 15 and -40 after
  // smooth   dy rising and falling by 30 a column, each emitter a column on
  // w0, w3   the nodes of beams 0 and 3 of grid w
  // stagger  dy of +100 and -100 changing every four columns, each emitter
  //          a column after the one before, so that the three switch apart
  localparam int SWITCH_HEIGHT = 8;

  task automatic switch_lines(input string grid_name);
    int worst = worst_exact;
    worst_exact = 0;
    for (int n = 0; n < 96; n++) begin
      int c = n % 32;
      int r = n / 32;
      int dx = triangle(c, r, 96, 24);
      case (grid_name)
        "steps":  nodes[0][n] = node_word(-32, 0, 32, c < 16 ? 40 : -40, c < 16 ? 40 : -40, c < 16 ? 40 : -40);
        "smooth": nodes[0][n] = node_word(dx - 32, dx, dx + 32, triangle(c, r, 120, 30), triangle(c, r + 1, 120, 30),
                                          triangle(c, r + 2, 120, 30));
        "w0":     nodes[0][n] = grid[n];
        "w3":     nodes[0][n] = grid[3 * GRID_NODES + n];
        "file":   nodes[0][n] = file_nodes[n];
        "stagger": nodes[0][n] = node_word(-32, 0, 32, (c + 8) / 4 % 2 ? -100 : 100, (c + 7) / 4 % 2 ? -100 : 100,
                                           (c + 6) / 4 % 2 ? -100 : 100);
        default:  stop_failed($sformatf("no row switch grid %s", grid_name));
      endcase
    end

    vid_on = 1'b0;
    assert_rst_n();
    #(RST_MIN);
    rst_n = 1'b1;
    wait_clk(10);
    apb_write(A_CTRL, {13'd0, 3'(grid_shift), 5'd0, 11'(SWITCH_HEIGHT)});
    set_emit_en(12'hFFF);
    video_clear();
    video_rows(0, SWITCH_HEIGHT, 1'b1);
    vid_on = 1'b1;
    load_nodes(0, 0, 2);
    wait_vsync();
    wait_video_ahead();

    latency_exact = 1'b1;
    path_start(0, span(0, LINE - 1, 1), 1'b1, SWEEP_GAP, 4'b0001);
    path_start(1, span(0, LINE - 1, 1), 1'b0, SWEEP_GAP, 4'b0001);
    drain($sformatf("row switches on grid %s", grid_name));
    latency_exact = 1'b0;
    $display("row switch grid %s: worst latency %0d, %0d positions above %0d", grid_name,
             worst_exact > 0 ? worst_exact : LATENCY, late_count, LATENCY);
    late_count = 0;
    if (worst > worst_exact) worst_exact = worst;
  endtask

  // +grid=NAME runs one of the grids alone
  task automatic run_row_switch();
    string only = "";
    load_case("w", 1, 1'b0);
    computed = 1'b1;
    frame_height = SWITCH_HEIGHT;
    grid_shift = 0;
    power_up(1'b0);
    if ($value$plusargs("grid=%s", only)) begin
      switch_lines(only);
    end else begin
      switch_lines("steps");
      switch_lines("smooth");
      switch_lines("w0");
      switch_lines("w3");
      switch_lines("stagger");
    end
  endtask

  // Beam 0 alone as in row_switch, on the first 96 nodes of a grid file
  // (+grid_file, +shift), each position held to +latency_limit cycles
  logic [63:0] file_nodes [GRID_NODES];

  task automatic run_switch_file();
    string name;
    if (!$value$plusargs("grid_file=%s", name)) stop_failed("switch_file needs +grid_file");
    if ($value$plusargs("latency_limit=%d", latency_allowed)) begin end
    $readmemh(name, file_nodes);
    load_case("w", 1, 1'b0);
    computed = 1'b1;
    frame_height = SWITCH_HEIGHT;
    grid_shift = 0;
    if ($value$plusargs("shift=%d", grid_shift)) begin end
    power_up(1'b0);
    switch_lines("file");
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  task automatic check_tap();
    logic [63:0] dout;
    logic [3:0] captured;
    bit tdo;
    tap_reset();
    check_idcode("after five TMS edges");

    // five TMS edges from Shift-DR with BYPASS selected
    tap_instruction(IR_BYPASS);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b1, tdo);
    tap_reset();
    check_idcode("after five TMS edges from Shift-DR");
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_RUN || code == IR_STATUS) continue;
      tap_instruction(code[3:0]);
      tap_dr(10, 64'h2D5, dout);
      if (dout[9:0] !== 10'h1AA)
        fail($sformatf("instruction %b: bypass shifted out %03h, expected 1aa", code[3:0], dout[9:0]));
    end
    tap_instruction(IR_IDCODE);
    check_idcode("selected IDCODE");
  endtask

  task automatic run_bist();
    logic [25:0] status;
    logic [31:0] rdata;
    bit err;
    bit lost;
    logic [31:0] data;
    longint start;
    longint start_ns;
    longint quiet = 0;
    longint quiet_best = 0;
    int polls = 0;
    bit reset_done = 1'b0;

    power_up(1'b0);
    check_tap();

    load_case("w", 1, 1'b1);
    for (int i = 0; i < FRAMES; i++) frame_plan[i] = i % 2;
    configure(12'hFFF);
    video_frames(0, 3);

    // video stops in the middle of row 8, which beam 3 reads in sweep 1
    vid_stop_beat = 8 * ROW_BEATS + 300;
    vid_on = 1'b1;
    load_grids();
    wait_vsync();
    wait_video_ahead();
    run_sweeps(0, 0, SWEEP_GAP, 1'b0);
    sweep_start(1, 0, LINE - 1, 1'b0, SWEEP_GAP, 1'b0);
    wait_x(3, 1100);
    wait_clk(300);
    if (pos_ready[3] || !eng_active[3]) fail("beam 3 is not waiting for video");

    // start under load
    tap_instruction(IR_RUN);
    bist_window = 1'b1;
    for (int b = 0; b < 4; b++) for (int i = pend_head[b]; i < pend_tail[b]; i++) pend_drop[b][i % PEND] = 1'b1;
    vid_stop_beat = -1;
    vid_hold_sof = 1'b1;
    bist_start();
    start = cycle;
    start_ns = longint'($time);
    status = '0;

    fork
      begin
        // grid writes and reads are refused while the run goes on
        wait_clk(2000);
        apb_read(A_GRID_ADDR, data);
        apb_xfer(1'b1, A_GRID_HI, 32'h0123_4567, 4'hF, rdata, err, lost);
        if (!err) fail("GRID_HI write during BIST ended without PSLVERR");
        apb_xfer(1'b1, A_GRID_READ, 32'd0, 4'hF, rdata, err, lost);
        if (!err) fail("GRID_READ write during BIST ended without PSLVERR");
        apb_expect(A_GRID_ADDR, 32'h0000_31FF, data, "GRID_ADDR after grid accesses during BIST");

        // GRIDS_LOST is set from the start of the run, and a clear has no effect in it
        apb_expect(A_STATUS, 32'h0000_0010, 32'h0000_0010, "GRIDS_LOST during BIST");
        apb_write(A_STATUS, 32'h0000_0010);
        apb_expect(A_STATUS, 32'h0000_0010, 32'h0000_0010, "GRIDS_LOST after a clear during BIST");
      end
      begin
        tap_instruction(IR_STATUS);
        do begin
          bist_status(status);
          polls++;
          if (polls == 3 && !reset_done) begin
            // test reset in mid-run: the run goes on
            reset_done = 1'b1;
            test_rst_n = 1'b0;
            #(TEST_RST_MIN);
            test_rst_n = 1'b1;
            tap_idle(4);
            tap_instruction(IR_STATUS);
          end
        end while (!(status[25] && !status[24]) && polls < 400);

        // the status crosses bit by bit, so the read after busy fell is the one checked
        bist_status(status);
      end
      begin
        while (!(status[25] && !status[24]) && polls < 400) begin
          @(posedge clk);
          quiet = (vid_ready || pos_ready != 0 || emit_valid != 0) ? 0 : quiet + 1;
          if (quiet > quiet_best) quiet_best = quiet;
        end
      end
    join

    $display("BIST done after %0d cycles, status %07h, ports quiet for %0d cycles", cycle - start, status, quiet_best);
    $display("FIGURE bist_start_ns %0d", start_ns);
    $display("FIGURE bist_end_ns %0d", longint'($time));
    if (!status[25]) fail("BIST never finished");
    if (status[11:0] !== 12'hFFF) fail($sformatf("BIST done bits %03h, expected fff", status[11:0]));
    if (status[23:12] !== 12'h000) fail($sformatf("BIST fail bits %03h", status[23:12]));
    if (status[24] !== 1'b0) fail("BIST busy after all done");
    if (quiet_best < 3 * 10 * 512)
      fail($sformatf("ready or valid ports active during BIST: quiet for only %0d cycles", quiet_best));

    // grids lost, engine restarted
    sweep_wait();
    bist_window = 1'b0;
    restart_expected();
    apb_expect(A_STATUS, 32'h0000_0010, 32'h0000_0010, "GRIDS_LOST after BIST");
    apb_write(A_STATUS, 32'h0000_0010);
    apb_expect(A_STATUS, 32'h0000_0010, 32'h0000_0000, "GRIDS_LOST after clearing");
    check_grids_zero("after BIST");

    // traffic after the restart, with the rows of sweep 0 reloaded while
    // the writer takes the new frame
    video_after_reset(1);
    vid_hold_sof = 1'b0;
    load_grids(used_nodes(0));
    resume_traffic(1, "after BIST");

    // a core reset clears the status
    vid_on = 1'b0;
    assert_rst_n();
    #(RST_MIN);
    rst_n = 1'b1;
    wait_clk(20);
    tap_instruction(IR_STATUS);
    bist_status(status);
    if (status[11:0] !== 12'h000 || status[25] !== 1'b0)
      fail($sformatf("BIST status %07h after a core reset, expected done bits clear", status));
    bist_core_reset();
  endtask

  // BIST on faulty SRAMs
  // A bench that plants SRAM faults gives the macros that must fail as
  // +fail_mask (bit 0 to 7 for the banks, 8 to 11 for the grids). One sweep
  // runs first, and the BIST starts once it has drained.
  task automatic run_bist_fault();
    logic [11:0] fail_mask;
    logic [25:0] status;
    int polls = 0;
    if (!$value$plusargs("fail_mask=%h", fail_mask)) stop_failed("bist_fault needs +fail_mask");
    bring_up("w", 1, 12'hFFF, 1);
    run_sweeps(0, 0, SWEEP_GAP, 1'b0);
    drain("before BIST");
    vid_on = 1'b0;

    tap_reset();
    tap_instruction(IR_RUN);
    bist_window = 1'b1;
    bist_start();
    tap_instruction(IR_STATUS);
    do begin
      bist_status(status);
      polls++;
    end while (!(status[25] && !status[24]) && polls < 400);
    bist_status(status);
    restart_expected();
    bist_window = 1'b0;

    $display("BIST status %07h, fail bits %03h, expected %03h", status, status[23:12], fail_mask);
    if (!status[25]) fail("BIST never finished");
    if (status[11:0] !== 12'hFFF) fail($sformatf("BIST done bits %03h, expected fff", status[11:0]));
    if (status[23:12] !== fail_mask) fail($sformatf("BIST fail bits %03h, expected %03h", status[23:12], fail_mask));
    if (status[24] !== 1'b0) fail("BIST busy after all done");
  endtask

  // March C- ends with w0 on every address, so after a whole run every node
  // of every grid reads 0.
  task automatic check_grids_zero(input string what);
    int nodes [3] = '{0, 47, GRID_NODES - 1};
    logic [63:0] value;
    for (int b = 0; b < 4; b++) begin
      foreach (nodes[i]) begin
        if (grid[b * GRID_NODES + nodes[i]][59:0] === 60'd0)
          fail($sformatf("bench: node %0d of beam %0d was loaded with 0", nodes[i], b));
        grid_read(b, nodes[i], value);
        if (value[59:0] !== 60'd0)
          fail($sformatf("%s: node %0d of beam %0d reads %016h, expected 0", what, nodes[i], b, value));
      end
    end
  endtask

  // Core reset in a run
  // Once MBIST_STATUS shows busy, a core reset abandons the run, clears
  // MBIST_STATUS and leaves GRIDS_LOST set until software clears it. The
  // engine then restarts on reloaded grids.
  task automatic bist_core_reset();
    logic [25:0] status;
    int polls = 0;
    longint release_cycle;
    tap_instruction(IR_RUN);
    bist_start();
    tap_instruction(IR_STATUS);
    do begin
      bist_status(status);
      polls++;
    end while (status[24] !== 1'b1 && polls < 20);
    if (status[24] !== 1'b1) fail("BIST started after the core reset never showed busy");
    apb_expect(A_STATUS, 32'h0000_0010, 32'h0000_0010, "GRIDS_LOST in a run before a core reset");
    wait_clk(2000);
    assert_rst_n();
    #(RST_MIN);
    rst_n = 1'b1;
    wait_clk(20);
    bist_status(status);
    if (status !== 26'd0) fail($sformatf("BIST status %07h after a core reset in a run, expected 0", status));
    apb_expect(A_STATUS, 32'h0000_003F, 32'h0000_0010, "STATUS after a core reset in a BIST run");

    // The grids are reloaded while a run left going would still refuse the
    // writes, and 16,000 cycles after the reset such a run would be done.
    release_cycle = cycle;
    configure(12'hFFF);
    video_after_reset(0);
    vid_hold_sof = 1'b0;
    vid_on = 1'b1;
    load_grids(used_nodes(0));
    while (cycle - release_cycle < 16000) @(posedge clk);
    bist_status(status);
    if (status !== 26'd0) fail($sformatf("BIST status %07h after an abandoned run, expected 0", status));
    apb_expect(A_STATUS, 32'h0000_0010, 32'h0000_0010, "GRIDS_LOST long after a core reset in a BIST run");
    apb_write(A_STATUS, 32'h0000_0010);
    apb_expect(A_STATUS, 32'h0000_0010, 32'h0000_0000, "GRIDS_LOST cleared after an abandoned run");
    resume_traffic(1, "after a core reset in BIST");
  endtask

  // BIST start held over a core reset
  // The test port may stop tck in Run-Test/Idle, so the start request of a
  // finished run can still be high when rst_n falls. Without traffic only a
  // BIST run holds vid_ready and every pos_ready low for long, so such a
  // stretch out of reset counts as a run, a complete one if it lasts the
  // three groups of March C-.
  localparam int QUIET_RUN   = 1000;
  localparam int MARCH_RUN   = 3 * 10 * 512;
  localparam int RESET_SPELL = 1000;
  localparam int RESET_WATCH = 2000;

  bit     quiet_watch = 1'b0;
  longint quiet_now   = 0;
  longint quiet_runs [$];

  always @(posedge clk) begin : quiet_ports
    if (quiet_watch && rst_n && vid_ready === 1'b0 && pos_ready === 4'h0) begin
      quiet_now++;
    end else begin
      if (quiet_now >= QUIET_RUN) quiet_runs.push_back(quiet_now);
      quiet_now = 0;
    end
  end

  // Nodes 0, 47 and 94 of every beam, which a run leaves at 0 and whose
  // reads a running BIST refuses
  task automatic check_some_nodes(input string what);
    logic [63:0] value;
    logic [31:0] rdata;
    bit          err;
    bit          lost;
    int          refused = 0;
    int          changed = 0;
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < GRID_NODES; n += 47) begin
        apb_write(A_GRID_ADDR, (b << 12) | n);
        apb_xfer(1'b1, A_GRID_READ, 32'd0, 4'hF, rdata, err, lost);
        apb_read(A_GRID_LO, value[31:0]);
        apb_read(A_GRID_HI, value[63:32]);
        if (err || lost) refused++;
        else if (value[59:0] !== grid[b * GRID_NODES + n][59:0]) changed++;
      end
    end
    if (refused + changed != 0)
      fail($sformatf("%s: of 12 nodes, %0d reads refused and %0d nodes changed", what, refused, changed));
  endtask

  // MBIST_RUN with Update-DR, then tck stopped low in Run-Test/Idle
  task automatic start_and_stop_tck();
    tap_instruction(IR_RUN);
    bist_start();
    tck_stop = 1'b1;
  endtask

  task automatic wait_quiet(input int cycles, input string what);
    int n = 0;
    while (quiet_now < cycles && n < 4 * MARCH_RUN) begin
      @(posedge clk);
      n++;
    end
    if (quiet_now < cycles) stop_failed($sformatf("%s: no BIST run started", what));
  endtask

  task automatic wait_quiet_runs(input int count, input string what);
    int n = 0;
    while (quiet_runs.size() < count && n < 4 * MARCH_RUN) begin
      @(posedge clk);
      n++;
    end
    if (quiet_runs.size() < count) fail($sformatf("%s: no BIST run ended within %0d cycles", what, 4 * MARCH_RUN));
  endtask

  // rst_n alone for 1 us. A run would hold the ports low from its first
  // cycle, so a short watch after the release shows one.
  task automatic core_reset_spell(input string what);
    int runs;
    assert_rst_n();
    #(RESET_SPELL);
    runs = quiet_runs.size();
    rst_n = 1'b1;
    wait_clk(RESET_WATCH);
    if (quiet_runs.size() != runs || quiet_now != 0)
      fail($sformatf("%s: a BIST run started after rst_n rose (ports quiet for %0d cycles)", what,
                     quiet_runs.size() != runs ? quiet_runs[$] : quiet_now));
  endtask

  // tck running again, and no run since the reset
  task automatic resume_tap(input string what);
    logic [25:0] status;
    tck_stop = 1'b0;
    tap_idle(4);
    tap_instruction(IR_STATUS);
    bist_status(status);
    if (status !== 26'd0) fail($sformatf("%s: MBIST_STATUS %07h before the next start, expected 0", what, status));
  endtask

  // MBIST_RUN gives exactly one complete run
  task automatic one_more_run(input string what);
    logic [25:0] status;
    int polls = 0;
    int runs;
    resume_tap(what);
    runs = quiet_runs.size();
    tap_instruction(IR_RUN);
    bist_start();
    tap_instruction(IR_STATUS);
    do begin
      bist_status(status);
      polls++;
    end while (!(status[25] && !status[24]) && polls < 400);
    bist_status(status);
    wait_clk(2000);
    if (!status[25]) fail($sformatf("%s: the BIST run started from the test port never finished", what));
    if (status[11:0] !== 12'hFFF || status[23:12] !== 12'h000 || status[24] !== 1'b0)
      fail($sformatf("%s: BIST status %07h after the run, expected done fff and no fail", what, status));
    if (quiet_runs.size() != runs + 1 || quiet_now != 0)
      fail($sformatf("%s: %0d BIST runs after one start, expected one", what, quiet_runs.size() - runs + int'(quiet_now != 0)));
    else if (quiet_runs[$] < MARCH_RUN)
      fail($sformatf("%s: the BIST run held the ports for %0d cycles, less than a whole run", what, quiet_runs[$]));
    $display("%s: %0d BIST runs so far, the last %0d cycles", what, quiet_runs.size(), quiet_runs[$]);
  endtask

  task automatic run_bist_reset();
    int runs;
    load_case("w", 1, 1'b1);
    power_up(1'b0);
    tap_reset();
    quiet_watch = 1'b1;

    // A whole run, then reset
    start_and_stop_tck();
    wait_quiet_runs(1, "run from the test port");
    if (quiet_runs.size() == 1 && quiet_runs[0] < MARCH_RUN)
      fail($sformatf("the first BIST run held the ports for %0d cycles, less than a whole run", quiet_runs[0]));
    load_grids(GRID_NODES);
    apb_write(A_STATUS, 32'h0000_0010);
    apb_expect(A_STATUS, 32'h0000_0010, 32'h0000_0000, "GRIDS_LOST cleared after the grids were reloaded");
    core_reset_spell("rst_n after a run, tck stopped");
    apb_expect(A_STATUS, 32'h0000_0010, 32'h0000_0000, "GRIDS_LOST after rst_n with tck stopped");
    check_some_nodes("grids after rst_n with tck stopped");

    // MBIST_RUN starts a run again, and a reset in it abandons it for good
    resume_tap("after rst_n with tck stopped");
    start_and_stop_tck();
    wait_quiet(4000, "MBIST_RUN after rst_n with tck stopped");
    runs = quiet_runs.size();
    core_reset_spell("rst_n in a run, tck stopped");
    if (quiet_runs.size() <= runs || quiet_runs[runs] >= MARCH_RUN)
      fail("bench: the run cut by rst_n was not seen as a short run");
    apb_expect(A_STATUS, 32'h0000_0010, 32'h0000_0010, "GRIDS_LOST after rst_n in a run");
    one_more_run("after rst_n in a run with tck stopped");

    // Traffic on reloaded grids
    quiet_watch = 1'b0;
    restart_expected();
    for (int i = 0; i < FRAMES; i++) frame_plan[i] = i % 2;
    configure(12'hFFF);
    video_frames(0, 2);
    vid_on = 1'b1;
    load_grids(used_nodes(0));
    resume_traffic(1, "after the BIST runs");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  localparam real LIMIT_US      = 6000.0;
  localparam real LONG_LIMIT_US = 400000.0;

  real limit_us = LIMIT_US;

  // Set by the second testbench at the end of a run that it drives itself
  bit wrapper_done = 1'b0;

  initial begin : main
    $timeformat(-9, 1, "", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("max_errors=%d", max_errors)) begin end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    // bench state, which a gate-level run may start at random values
    for (int b = 0; b < 4; b++) begin
      lat_min[b] = 1 << 30;
      lat_max[b] = 0;
      line_en[b] = 3'b111;
      pend_head[b] = 0;
      pend_tail[b] = 0;
      accepted[b] = 0;
      discarded[b] = 0;
      checked[b] = 0;
      lines_off[b] = 0;
      eng_active[b] = 1'b0;
      eng_x[b] = 0;
      eng_index[b] = 0;
      order_lost[b] = 1'b0;
      order_line[b] = 0;
      order_x[b] = 0;
    end
    for (int i = 0; i < FRAMES; i++) frame_plan[i] = i % 2;
    restart_expected();

    // The beam_wrap run passes 65,536 rows of video, about 300 ms.
    if (test_name == "beam_wrap") limit_us = LONG_LIMIT_US;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run did not end within %0.0f us", limit_us));
        stop_failed("watchdog");
      end
    join_none

    case (test_name)
      "workload":     run_workload();
      "partial":      run_partial();
      "idle":         run_idle();
      "latency":      run_latency();
      "edges":        run_edges();
      "limits":       run_limits();
      "enables":      run_enables();
      "backpressure": run_backpressure();
      "grid":         run_grid();
      "resets":       run_resets();
      "reset_all":    run_reset_all();
      "bist":         run_bist();
      "bist_fault":   run_bist_fault();
      "orders":       run_orders();
      "order_errors": run_order_errors();
      "jumps":        run_jumps();
      "row_wrap":     wait (wrapper_done);
      "apb_reset":    wait (wrapper_done);
      "floor_wrap":   wait (wrapper_done);
      "beam_wrap":    run_beam_wrap();
      "limit_grid":   run_limit_grid();
      "late_jump":    run_late_jump();
      "late_band":    run_late_band();
      "row_switch":   run_row_switch();
      "switch_file":  run_switch_file();
      "bist_reset":   run_bist_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    for (int b = 0; b < 4; b++)
      $display("beam %0d: %0d positions, %0d discarded, %0d samples checked, latency %0d to %0d",
               b, accepted[b], discarded[b], checked[b], lat_min[b], lat_max[b]);
    if (pend_total() != 0) fail($sformatf("%0d samples owed at the end", pend_total()));
    if (checked[0] + checked[1] + checked[2] + checked[3] == 0 && test_name != "unknown")
      fail("no sample checked");
    foreach (repeats[key]) if (repeats[key] > 0) $display("check '%s' missed %0d more times", key, repeats[key]);
    if (worst_first > 0) $display("first positions of a line: worst latency %0d of %0d checked", worst_first, first_checked);
    if (worst_exact > 0) $display("uncontended positions: worst latency %0d", worst_exact);
    $display("run %s seed %0d: %0d errors, %0t ns", test_name, seed, errors, $time);
    if (errors != 0) stop_failed($sformatf("%0d errors", errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule
