// ============================================================================
// mbf_beam.sv : one beam partition, three emitters
// ============================================================================

module mbf_beam #(
  parameter int STAGE_DEPTH = mbf_pkg::STAGE_WORDS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pin_rst_n,
  // Scan positions
  input  logic                    pos_valid,
  output logic                    pos_ready,
  input  logic [31:0]             pos_data,
  // Samples
  output logic                    smp_valid,
  input  logic                    smp_ready,
  output logic [mbf_pkg::SAMPLE_BITS-1:0]  smp_data,
  // Line buffer
  output logic                    xb_req_valid,
  output logic [mbf_pkg::ROW_BITS-1:0]     xb_req_row0,
  output logic [mbf_pkg::ROW_BITS-1:0]     xb_req_row1,
  output logic [mbf_pkg::WORD_BITS-1:0]    xb_req_word,
  input  logic                    xb_rsp0_valid,
  input  logic [63:0]             xb_rsp0_data,
  input  logic                    xb_rsp1_valid,
  input  logic [63:0]             xb_rsp1_data,
  output logic [mbf_pkg::FLOOR_BITS-1:0]   row_floor,
  // Configuration
  input  logic                    cfg_req,
  input  logic                    cfg_we,
  input  logic [8:0]              cfg_addr,
  input  logic [63:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [63:0]             cfg_rdata,
  input  logic [10:0]             cfg_height,
  input  logic [2:0]              cfg_grid_shift,
  input  logic [2:0]              cfg_emit_en,
  input  logic                    cfg_vsync,
  input  logic [1:0]               cfg_beam,
  input  logic                    cfg_err_clr,
  output logic                    cfg_cal_err,
  input  logic                    cfg_order_clr,
  output logic                    cfg_order_err,
  // Memory test
  input  logic                    bist_hold,
  output logic                    bist_idle,
  input  logic                    bist_en,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic                    bist_fail,
  // Scan
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    test_mode,
  input  logic [mbf_pkg::BEAM_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [mbf_pkg::BEAM_CHAINS-1:0]  scan_out
);

  // Words looked up ahead of a position. The entries beyond the window hold
  // the words that positions in flight still read and those of the other
  // row pair at a row switch.
  localparam int WINDOW   = 3;
  localparam int IDX_BITS = $clog2(STAGE_DEPTH);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The top's pin reset asserts only at a clock edge and releases with rst_n
  logic beam_rst_n;
  logic beam_pin_rst_n;

  assign beam_rst_n     = rst_n;
  assign beam_pin_rst_n = pin_rst_n;



  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic       clk_root;
  logic [2:0] clk_emit;
  logic       flush;
  logic       pos_wake;
  logic       work;
  logic [2:0] emit_work;
  logic       bist_active;
  logic       bist_busy;
  logic       bist_selected;

  assign flush       = bist_hold;
  assign bist_active = bist_hold || bist_en || bist_selected || bist_start || bist_busy || bist_idle;

  beam_clk u_clk (
    .clk         (clk),
    .rst_n       (beam_rst_n),
    .pin_rst_n   (beam_pin_rst_n),
    .scan_en     (scan_en),
    .pos_wake    (pos_wake),
    .cfg_access  (cfg_req || cfg_err_clr),
    .bist_active (bist_active),
    .work        (work),
    .emit_work   (emit_work),
    .clk_root    (clk_root),
    .clk_emit    (clk_emit)
  );

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  logic        grid_go;
  logic        grid_we;
  logic [8:0]  grid_addr;
  logic [63:0] grid_wdata;
  logic [10:0] height;
  logic [10:0] last_row;
  logic [2:0]  grid_shift;
  logic        cal_err_set;

  beam_cfg u_cfg (
    .clk            (clk_root),
    .clk_free       (clk),
    .rst_n          (beam_rst_n),
    .pin_rst_n      (beam_pin_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_height     (cfg_height),
    .cfg_grid_shift (cfg_grid_shift),
    .cfg_err_clr    (cfg_err_clr),
    .cfg_cal_err    (cfg_cal_err),
    .cal_err_set    (cal_err_set),
    .grid_go        (grid_go),
    .grid_we        (grid_we),
    .grid_addr      (grid_addr),
    .grid_wdata     (grid_wdata),
    .height         (height),
    .last_row       (last_row),
    .grid_shift     (grid_shift)
  );

  // ---------------------------------------------------------------------------
  // Position input (t+1)
  // ---------------------------------------------------------------------------

  logic        credit_ok;
  logic        keep;
  logic        release_due;
  logic        grid_written;
  logic        cell_ready;
  logic        front_hold;
  logic        line_done;
  logic        line_looked;
  logic        phantom_exit;
  logic        selected;
  logic        head_valid;
  logic        head_advance;
  logic [10:0] head_x;
  logic [10:0] head_line;
  logic        head_eol;
  logic        head_phantom;
  logic [2:0]  head_en;
  logic [15:0] head_base;
  logic [3:0]  head_row;
  logic [4:0]  head_col;
  logic [5:0]  head_fx;
  logic [5:0]  head_fy;
  logic        preload_go;
  logic [3:0]  preload_row;
  logic        pos_busy;
  logic [2:0]  pos_busy_emit;

  // The position input and the floor run on the free clock, so a beam with
  // every emitter off takes its positions with the root gate closed.
  pos_in u_pos (
    .clk          (clk_root),
    .clk_free     (clk),
    .rst_n        (beam_rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .pos_valid    (pos_valid),
    .pos_ready    (pos_ready),
    .pos_data     (pos_data),
    .vsync        (cfg_vsync),
    .beam         (cfg_beam),
    .height       (height),
    .grid_shift   (grid_shift),
    .emit_en      (cfg_emit_en),
    .credit_ok    (credit_ok),
    .keep         (keep),
    .wake         (pos_wake),
    .grid_written (grid_written),
    .cell_ready   (cell_ready),
    .front_hold   (front_hold),
    .line_looked  (line_looked),
    .phantom_exit (phantom_exit),
    .sel_valid    (selected),
    .req_valid    (xb_req_valid),
    .req_row      (xb_req_row0),
    .req_word     (xb_req_word),
    .rsp_upper    (xb_rsp0_valid),
    .rsp_lower    (xb_rsp1_valid),
    .head_valid   (head_valid),
    .head_advance (head_advance),
    .head_x       (head_x),
    .head_line    (head_line),
    .head_eol     (head_eol),
    .head_phantom (head_phantom),
    .head_en      (head_en),
    .head_base    (head_base),
    .head_row     (head_row),
    .head_col     (head_col),
    .head_fx      (head_fx),
    .head_fy      (head_fy),
    .preload_go   (preload_go),
    .preload_row  (preload_row),
    .row_floor    (row_floor),
    .order_clr    (cfg_order_clr),
    .order_err    (cfg_order_err),
    .release_due  (release_due),
    .busy         (pos_busy),
    .busy_emit    (pos_busy_emit)
  );

  // ---------------------------------------------------------------------------
  // Grid and memory test
  // ---------------------------------------------------------------------------

  logic [59:0] node00;
  logic [59:0] node01;
  logic [59:0] node10;
  logic [59:0] node11;
  logic        mbist_men;
  logic        mbist_wen;
  logic        mbist_ren;
  logic [8:0]  mbist_addr;
  logic [63:0] mbist_din;
  logic [63:0] mbist_bm;
  logic [63:0] sram_dout;
  logic        grid_busy;

  grid_mem u_grid (
    .clk           (clk_root),
    .rst_n         (beam_rst_n),
    .pin_rst_n     (beam_pin_rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .cfg_go        (grid_go),
    .cfg_we        (grid_we),
    .cfg_addr      (grid_addr),
    .cfg_wdata     (grid_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .need_valid    (head_valid),
    .need_row      (head_row),
    .need_col      (head_col),
    .advance       (head_advance),
    .cell_ready    (cell_ready),
    .node00        (node00),
    .node01        (node01),
    .node10        (node10),
    .node11        (node11),
    .preload_go    (preload_go),
    .preload_row   (preload_row),
    .bist_en       (bist_en),
    .bist_men      (mbist_men),
    .bist_wen      (mbist_wen),
    .bist_ren      (mbist_ren),
    .bist_addr     (mbist_addr),
    .bist_din      (mbist_din),
    .bist_bm       (mbist_bm),
    .sram_dout     (sram_dout),
    .bist_selected (bist_selected),
    .grid_written  (grid_written),
    .busy          (grid_busy)
  );

  // The engine's clock runs only for a BIST run and for its synchronous reset
  logic clk_mbist;

  clk_gate u_mbist_gate (
    .clk     (clk_root),
    .en      (bist_start || bist_busy || !beam_pin_rst_n),
    .test_en (scan_en),
    .gclk    (clk_mbist)
  );

  mbist_engine u_mbist (
    .clk       (clk_mbist),
    .rst_n     (beam_pin_rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_men  (mbist_men),
    .bist_wen  (mbist_wen),
    .bist_ren  (mbist_ren),
    .bist_addr (mbist_addr),
    .bist_din  (mbist_din),
    .bist_bm   (mbist_bm),
    .bist_dout (sram_dout)
  );

  // Idle once the flush has taken effect and the grid port is quiet
  logic hold_seen;

  always_ff @(posedge clk_root or negedge beam_rst_n) begin
    if (!beam_rst_n) begin
      hold_seen <= 1'b0;
      bist_idle <= 1'b0;
    end else begin
      hold_seen <= bist_hold;
      bist_idle <= bist_hold && hold_seen && !grid_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Offset interpolation (t+2, t+3)
  // ---------------------------------------------------------------------------

  logic            off_valid;
  logic [10:0]     off_x;
  logic [10:0]     off_line;
  logic            off_eol;
  logic            off_phantom;
  logic [2:0]      off_en;
  logic [15:0]     off_base;
  logic [2:0][9:0] off_dx;
  logic [2:0][9:0] off_dy;
  logic            off_busy;
  logic [2:0]      off_busy_emit;

  offset_interp u_offset (
    .clk         (clk_root),
    .clk_emit    (clk_emit),
    .rst_n       (beam_rst_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .front_hold  (front_hold),
    .in_valid    (head_advance),
    .in_x        (head_x),
    .in_line     (head_line),
    .in_eol      (head_eol),
    .in_phantom  (head_phantom),
    .in_en       (head_en),
    .in_base     (head_base),
    .in_fx       (head_fx),
    .in_fy       (head_fy),
    .node00      (node00),
    .node01      (node01),
    .node10      (node10),
    .node11      (node11),
    .out_valid   (off_valid),
    .out_x       (off_x),
    .out_line    (off_line),
    .out_eol     (off_eol),
    .out_phantom (off_phantom),
    .out_en      (off_en),
    .out_base    (off_base),
    .out_dx      (off_dx),
    .out_dy      (off_dy),
    .cal_err_set (cal_err_set),
    .busy        (off_busy),
    .busy_emit   (off_busy_emit)
  );

  // ---------------------------------------------------------------------------
  // Fetch control (t+4 to t+10)
  // ---------------------------------------------------------------------------

  logic [2:0]                   look_valid;
  logic [2:0][15:0]             look_row;
  logic [2:0]                   look_same;
  logic [2:0][8:0]              look_word;
  logic [2:0]                   look_second;
  logic [2:0]                   look_other;
  logic [2:0]                   look_guard;
  logic [2:0][STAGE_DEPTH-1:0]  in_use;
  logic [2:0][WINDOW-1:0]       have;
  logic [2:0][IDX_BITS-1:0]     have_first;
  logic [2:0][IDX_BITS-1:0]     have_second;
  logic [2:0]                   room_needed;
  logic [2:0][IDX_BITS-1:0]     room_needed_idx;
  logic [2:0]                   room_ahead;
  logic [2:0][IDX_BITS-1:0]     room_ahead_idx;
  logic [2:0]                   holds_any;
  logic [2:0]                   clear_go;
  logic [2:0]                   release_go;
  logic [2:0]                   alloc_go;
  logic [2:0][IDX_BITS-1:0]     alloc_idx;
  logic [2:0][15:0]             alloc_row;
  logic [2:0]                   alloc_same;
  logic [2:0][8:0]              alloc_word;
  logic [2:0]                   upper_go;
  logic [2:0][IDX_BITS-1:0]     upper_idx;
  logic [2:0][19:0]             upper_colour;
  logic [2:0]                   lower_go;
  logic [2:0][IDX_BITS-1:0]     lower_idx;
  logic [2:0][19:0]             lower_colour;
  logic [2:0]                   sel_want;
  logic [2:0][IDX_BITS-1:0]     sel_idx_a;
  logic [2:0][IDX_BITS-1:0]     sel_idx_b;
  logic [2:0]                   sel_half_a;
  logic [2:0]                   sel_half_b;
  logic [2:0]                   sel_swap;
  logic [2:0][3:0]              sel_wx;
  logic [2:0][3:0]              sel_wy;
  logic [2:0]                   sel_load;
  logic [2:0]                   sel_ok;
  logic                         sel_valid;
  logic [2:0]                   sel_en;
  logic                         fetch_busy;
  logic [2:0]                   fetch_busy_emit;

  fetch_ctrl #(
    .STAGE_WORDS (STAGE_DEPTH),
    .WINDOW      (WINDOW),
    .IDX_BITS    (IDX_BITS),
    .CREDITS     (mbf_pkg::REQ_CREDITS),
    .AHEAD       (mbf_pkg::REQ_AHEAD)
  ) u_fetch (
    .clk             (clk_root),
    .clk_emit        (clk_emit),
    .rst_n           (beam_rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .last_row        (last_row),
    .in_valid        (off_valid),
    .in_x            (off_x),
    .in_line         (off_line),
    .in_eol          (off_eol),
    .in_phantom      (off_phantom),
    .in_en           (off_en),
    .in_base         (off_base),
    .in_dx           (off_dx),
    .in_dy           (off_dy),
    .front_hold      (front_hold),
    .look_valid      (look_valid),
    .look_row        (look_row),
    .look_same       (look_same),
    .look_word       (look_word),
    .look_second     (look_second),
    .look_other      (look_other),
    .look_guard      (look_guard),
    .in_use          (in_use),
    .have            (have),
    .have_first      (have_first),
    .have_second     (have_second),
    .room_needed     (room_needed),
    .room_needed_idx (room_needed_idx),
    .room_ahead      (room_ahead),
    .room_ahead_idx  (room_ahead_idx),
    .holds_any       (holds_any),
    .clear_go        (clear_go),
    .release_due     (release_due),
    .release_en      (head_en),
    .release_go      (release_go),
    .alloc_go        (alloc_go),
    .alloc_idx       (alloc_idx),
    .alloc_row       (alloc_row),
    .alloc_same      (alloc_same),
    .alloc_word      (alloc_word),
    .upper_go        (upper_go),
    .upper_idx       (upper_idx),
    .upper_colour    (upper_colour),
    .lower_go        (lower_go),
    .lower_idx       (lower_idx),
    .lower_colour    (lower_colour),
    .sel_want        (sel_want),
    .sel_idx_a       (sel_idx_a),
    .sel_idx_b       (sel_idx_b),
    .sel_half_a      (sel_half_a),
    .sel_half_b      (sel_half_b),
    .sel_swap        (sel_swap),
    .sel_wx          (sel_wx),
    .sel_wy          (sel_wy),
    .sel_load        (sel_load),
    .sel_ok          (sel_ok),
    .sel_valid       (sel_valid),
    .sel_en          (sel_en),
    .xb_req_valid    (xb_req_valid),
    .xb_req_row0     (xb_req_row0),
    .xb_req_row1     (xb_req_row1),
    .xb_req_word     (xb_req_word),
    .xb_rsp0_valid   (xb_rsp0_valid),
    .xb_rsp0_data    (xb_rsp0_data),
    .xb_rsp1_valid   (xb_rsp1_valid),
    .xb_rsp1_data    (xb_rsp1_data),
    .line_done       (line_done),
    .line_looked     (line_looked),
    .phantom_exit    (phantom_exit),
    .busy            (fetch_busy),
    .busy_emit       (fetch_busy_emit)
  );

  // ---------------------------------------------------------------------------
  // Staging, select and interpolation per emitter (t+11 to t+13)
  // ---------------------------------------------------------------------------

  logic [2:0]      x_load;
  logic [2:0]      y_load;
  logic [2:0][9:0] sample;

  for (genvar e = 0; e < 3; e++) begin : g_emitter
    logic [9:0] pix_upper_a;
    logic [9:0] pix_upper_b;
    logic [9:0] pix_lower_a;
    logic [9:0] pix_lower_b;
    logic [3:0] pix_wx;
    logic [3:0] pix_wy;

    stage_buf #(
      .STAGE_WORDS (STAGE_DEPTH),
      .WINDOW      (WINDOW),
      .IDX_BITS    (IDX_BITS)
    ) u_stage (
      .clk             (clk_emit[e]),
      .rst_n           (beam_rst_n),
      .scan_en         (scan_en),
      .flush           (flush),
      .look_valid      (look_valid[e]),
      .look_row        (look_row[e]),
      .look_same       (look_same[e]),
      .look_word       (look_word[e]),
      .look_second     (look_second[e]),
      .look_other      (look_other[e]),
      .look_guard      (look_guard[e]),
      .in_use          (in_use[e]),
      .have            (have[e]),
      .have_first      (have_first[e]),
      .have_second     (have_second[e]),
      .room_needed     (room_needed[e]),
      .room_needed_idx (room_needed_idx[e]),
      .room_ahead      (room_ahead[e]),
      .room_ahead_idx  (room_ahead_idx[e]),
      .holds_any       (holds_any[e]),
      .clear_go        (clear_go[e]),
      .release_all     (release_go[e]),
      .floor_block     (row_floor[23:21]),
      .alloc_go        (alloc_go[e]),
      .alloc_idx       (alloc_idx[e]),
      .alloc_row       (alloc_row[e]),
      .alloc_same      (alloc_same[e]),
      .alloc_word      (alloc_word[e]),
      .upper_go        (upper_go[e]),
      .upper_idx       (upper_idx[e]),
      .upper_colour    (upper_colour[e]),
      .lower_go        (lower_go[e]),
      .lower_idx       (lower_idx[e]),
      .lower_colour    (lower_colour[e]),
      .sel_valid       (sel_want[e]),
      .sel_idx_a       (sel_idx_a[e]),
      .sel_idx_b       (sel_idx_b[e]),
      .sel_half_a      (sel_half_a[e]),
      .sel_half_b      (sel_half_b[e]),
      .sel_swap        (sel_swap[e]),
      .sel_wx          (sel_wx[e]),
      .sel_wy          (sel_wy[e]),
      .sel_load        (sel_load[e]),
      .sel_ok          (sel_ok[e]),
      .pix_upper_a     (pix_upper_a),
      .pix_upper_b     (pix_upper_b),
      .pix_lower_a     (pix_lower_a),
      .pix_lower_b     (pix_lower_b),
      .pix_wx          (pix_wx),
      .pix_wy          (pix_wy)
    );

    bilerp u_bilerp (
      .clk     (clk_emit[e]),
      .rst_n   (beam_rst_n),
      .scan_en (scan_en),
      .x_load  (x_load[e]),
      .y_load  (y_load[e]),
      .upper_a (pix_upper_a),
      .upper_b (pix_upper_b),
      .lower_a (pix_lower_a),
      .lower_b (pix_lower_b),
      .wx      (pix_wx),
      .wy      (pix_wy),
      .sample  (sample[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Output FIFO (t+14)
  // ---------------------------------------------------------------------------

  logic       fifo_busy;
  logic [2:0] fifo_busy_emit;

  out_fifo u_fifo (
    .clk       (clk_root),
    .clk_emit  (clk_emit),
    .rst_n     (beam_rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .keep      (keep),
    .credit_ok (credit_ok),
    .sel_valid (sel_valid),
    .sel_en    (sel_en),
    .x_load    (x_load),
    .y_load    (y_load),
    .sample    (sample),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .busy      (fifo_busy),
    .busy_emit (fifo_busy_emit)
  );

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  assign work      = pos_busy || off_busy || fetch_busy || fifo_busy || grid_busy || grid_go || cfg_ack
                  || xb_rsp0_valid || xb_rsp1_valid || (|emit_work);
  assign emit_work = pos_busy_emit | off_busy_emit | fetch_busy_emit | fifo_busy_emit | {3{flush}};
  assign selected  = sel_valid;

endmodule
