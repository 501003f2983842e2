// ============================================================================
// mbf_top.sv : multi-beam fetch engine, line buffer and four partitions
// ============================================================================

module mbf_top
  import mbf_pkg::*;
(
  // Clocks and resets
  input  logic                   clk,
  // The pin reset synchronizer samples the raw reset as data
  // verilator lint_off SYNCASYNCNET
  input  logic                   rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   tck,
  input  logic                   test_rst_n,

  // Video
  input  logic                   vid_valid,
  output logic                   vid_ready,
  input  logic                   vid_sof,
  input  logic [63:0]            vid_data,

  // APB4
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Test access port
  input  logic                   jtag_tms,
  input  logic                   jtag_tdi,
  output logic                   jtag_tdo,

  // Scan positions
  input  logic                   pos0_valid,
  output logic                   pos0_ready,
  input  logic [31:0]            pos0_data,
  input  logic                   pos1_valid,
  output logic                   pos1_ready,
  input  logic [31:0]            pos1_data,
  input  logic                   pos2_valid,
  output logic                   pos2_ready,
  input  logic [31:0]            pos2_data,
  input  logic                   pos3_valid,
  output logic                   pos3_ready,
  input  logic [31:0]            pos3_data,

  // Emitter samples
  output logic                   emit0_valid,
  input  logic                   emit0_ready,
  output logic [29:0]            emit0_data,
  output logic                   emit1_valid,
  input  logic                   emit1_ready,
  output logic [29:0]            emit1_data,
  output logic                   emit2_valid,
  input  logic                   emit2_ready,
  output logic [29:0]            emit2_data,
  output logic                   emit3_valid,
  input  logic                   emit3_ready,
  output logic [29:0]            emit3_data,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Registers that reach SRAM pins take a reset that asserts only at a clock
  // edge, so no pin moves inside a cycle; all others reset asynchronously
  logic core_rst_n;
  // Copies of the SRAM-pin reset by region of their loads
  localparam int PIN_CONTROL = 0;
  localparam int PIN_WRITER  = 1;
  localparam int PIN_SCHED   = 2;
  localparam int PIN_BANKS   = 3;
  localparam int PIN_BEAMS   = PIN_BANKS + NUM_BANKS / 2;
  localparam int PIN_COPIES  = PIN_BEAMS + NUM_BEAMS;

  // verilator lint_off SYNCASYNCNET
  logic [PIN_COPIES-1:0] core_pin_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic apb_rst_n;
  logic tap_rst_n;
  logic core_apb_rst_n;

  rst_sync #(
    .PIN_RESET  (1'b1),
    .PIN_COPIES (PIN_COPIES)
  ) u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n),
    .pin_rst_n (core_pin_rst_n)
  );

  rst_sync u_apb_rst (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n),
    .pin_rst_n ()
  );

  // The APB slave sees a core reset at once and its release after the core's
  rst_sync u_core_apb_rst (
    .clk       (pclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_apb_rst_n),
    .pin_rst_n ()
  );

  rst_sync u_tap_rst (
    .clk       (tck),
    .rst_n_in  (test_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n),
    .pin_rst_n ()
  );

  // ==========================================================================
  // Beam port bundles
  // ==========================================================================

  logic [NUM_BEAMS-1:0]        pos_valid;
  logic [NUM_BEAMS-1:0]        pos_ready;
  logic [NUM_BEAMS-1:0][31:0]  pos_data;
  logic [NUM_BEAMS-1:0]        emit_valid;
  logic [NUM_BEAMS-1:0]        emit_ready;
  logic [NUM_BEAMS-1:0][29:0]  emit_data;
  logic [2:0]                  unused_pprot;
  logic [TOP_CHAINS-1:0]       unused_scan_in;

  assign pos_valid   = {pos3_valid, pos2_valid, pos1_valid, pos0_valid};
  assign pos_data    = {pos3_data, pos2_data, pos1_data, pos0_data};
  assign emit_ready  = {emit3_ready, emit2_ready, emit1_ready, emit0_ready};
  assign pos0_ready  = pos_ready[0];
  assign pos1_ready  = pos_ready[1];
  assign pos2_ready  = pos_ready[2];
  assign pos3_ready  = pos_ready[3];
  assign emit0_valid = emit_valid[0];
  assign emit1_valid = emit_valid[1];
  assign emit2_valid = emit_valid[2];
  assign emit3_valid = emit_valid[3];
  assign emit0_data  = emit_data[0];
  assign emit1_data  = emit_data[1];
  assign emit2_data  = emit_data[2];
  assign emit3_data  = emit_data[3];
  assign unused_pprot = apb_pprot;

  // Chains of the top's own logic are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;
  assign unused_scan_in           = scan_in[TOP_CHAINS-1:0];

  // ==========================================================================
  // Line buffer
  // ==========================================================================

  logic [NUM_BEAMS-1:0]                  xb_req_valid;
  logic [NUM_BEAMS-1:0][ROW_BITS-1:0]    xb_req_row0;
  logic [NUM_BEAMS-1:0][ROW_BITS-1:0]    xb_req_row1;
  logic [NUM_BEAMS-1:0][WORD_BITS-1:0]   xb_req_word;
  logic [NUM_BEAMS-1:0][FLOOR_BITS-1:0]  row_floor;
  logic [NUM_LANES-1:0]                  lane_valid;
  logic [NUM_LANES-1:0][63:0]            lane_data;

  logic                                  lb_run;
  logic                                  bist_hold;
  logic                                  lb_restart;
  logic                                  vsync;
  logic                                  wr_req;
  logic [2:0]                            wr_bank;
  logic [WORD_BITS-1:0]                  wr_word;
  logic [NUM_BANKS-1:0][59:0]            wr_data;
  logic                                  wr_grant;
  logic [NUM_BANKS-1:0][12:0]            bank_tag;
  logic [NUM_BANKS-1:0]                  bank_prev_full;
  logic [NUM_BANKS-1:0][9:0]             bank_count;
  logic [NUM_BANKS-1:0]                  bank_men;
  logic [NUM_BANKS-1:0]                  bank_wen;
  logic [NUM_BANKS-1:0]                  bank_ren;
  logic [NUM_BANKS-1:0][WORD_BITS-1:0]   bank_addr;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]   bank_lanes;
  logic [NUM_BANKS-1:0][59:0]            bank_out_data;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]   bank_out_lanes;
  logic [NUM_BANKS-1:0]                  bank_busy;
  logic                                  xbar_busy;
  logic                                  queues_empty;

  lb_writer u_writer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pin_rst_n      (core_pin_rst_n[PIN_WRITER]),
    .scan_en        (scan_en),
    .vid_valid      (vid_valid),
    .vid_ready      (vid_ready),
    .vid_sof        (vid_sof),
    .vid_data       (vid_data),
    .row_floor      (row_floor),
    .run            (lb_run),
    .hold           (bist_hold),
    .restart        (lb_restart),
    .vsync          (vsync),
    .wr_req         (wr_req),
    .wr_bank        (wr_bank),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .wr_grant       (wr_grant),
    .bank_tag       (bank_tag),
    .bank_prev_full (bank_prev_full),
    .bank_count     (bank_count)
  );

  lb_sched u_sched (
    .clk            (clk),
    .rst_n          (core_pin_rst_n[PIN_SCHED]),
    .scan_en        (scan_en),
    .req_valid      (xb_req_valid),
    .req_row0       (xb_req_row0),
    .req_row1       (xb_req_row1),
    .req_word       (xb_req_word),
    .run            (lb_run),
    .wr_req         (wr_req),
    .wr_bank        (wr_bank),
    .wr_word        (wr_word),
    .wr_grant       (wr_grant),
    .bank_tag       (bank_tag),
    .bank_prev_full (bank_prev_full),
    .bank_count     (bank_count),
    .bank_men       (bank_men),
    .bank_wen       (bank_wen),
    .bank_ren       (bank_ren),
    .bank_addr      (bank_addr),
    .bank_lanes     (bank_lanes),
    .queues_empty   (queues_empty)
  );

  // ==========================================================================
  // Banks and their BIST engines
  // ==========================================================================

  logic                                  bist_en;
  logic [NUM_BANKS-1:0]                  bank_bist_start;
  logic [NUM_BANKS-1:0]                  bank_bist_busy;
  logic [NUM_BANKS-1:0]                  bank_bist_done;
  logic [NUM_BANKS-1:0]                  bank_bist_fail;
  logic                                  engines_clk;
  logic                                  engines_en;

  // One gate in front of the engines' own gates, so that between runs a
  // single gate is clocked. It opens for any engine's own enable.
  assign engines_en = (bank_bist_start != '0) || (bank_bist_busy != '0) || !core_rst_n || !core_pin_rst_n[PIN_SCHED];

  clk_gate u_engines_gate (
    .clk     (clk),
    .en      (engines_en),
    .test_en (scan_en),
    .gclk    (engines_clk)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic        engine_clk;
    logic        engine_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] bist_bm;
    logic [63:0] bist_dout;

    lb_bank u_bank (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .men       (bank_men[b]),
      .wen       (bank_wen[b]),
      .ren       (bank_ren[b]),
      .addr      (bank_addr[b]),
      .din       (wr_data[b]),
      .lanes     (bank_lanes[b]),
      .out_data  (bank_out_data[b]),
      .out_lanes (bank_out_lanes[b]),
      .busy      (bank_busy[b]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_bm   (bist_bm),
      .bist_dout (bist_dout)
    );

    // The engine's clock runs in reset for its synchronous reset
    assign engine_en = bank_bist_start[b] || bank_bist_busy[b] || !core_rst_n || !core_pin_rst_n[PIN_BANKS + b % 4];

    clk_gate u_engine_gate (
      .clk     (engines_clk),
      .en      (engine_en),
      .test_en (scan_en),
      .gclk    (engine_clk)
    );

    mbist_engine u_engine (
      .clk       (engine_clk),
      .rst_n     (core_pin_rst_n[PIN_BANKS + b % 4]),
      .start     (bank_bist_start[b]),
      .busy      (bank_bist_busy[b]),
      .done      (bank_bist_done[b]),
      .fail      (bank_bist_fail[b]),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_bm   (bist_bm),
      .bist_dout (bist_dout)
    );
  end

  lb_xbar u_xbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .bank_data  (bank_out_data),
    .bank_lanes (bank_out_lanes),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .busy       (xbar_busy)
  );

  // ==========================================================================
  // Memory BIST control and test access port
  // ==========================================================================

  logic                  run_req;
  logic                  run_ack;
  logic [25:0]           bist_status;
  logic                  bist_busy;
  logic                  grids_lost_set;
  logic                  grid_bist_start;
  logic [NUM_BEAMS-1:0]  beam_idle;
  logic [NUM_BEAMS-1:0]  grid_done;
  logic [NUM_BEAMS-1:0]  grid_fail;
  logic                  lb_busy;

  assign lb_busy = (|bank_busy) || xbar_busy;

  mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (core_pin_rst_n[PIN_CONTROL]),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .run_req        (run_req),
    .run_ack        (run_ack),
    .lb_run         (lb_run),
    .hold           (bist_hold),
    .restart        (lb_restart),
    .lb_busy        (lb_busy),
    .queues_empty   (queues_empty),
    .beam_idle      (beam_idle),
    .bist_en        (bist_en),
    .bank_start     (bank_bist_start),
    .bank_done      (bank_bist_done),
    .bank_fail      (bank_bist_fail),
    .grid_start     (grid_bist_start),
    .grid_done      (grid_done),
    .grid_fail      (grid_fail),
    .status         (bist_status),
    .busy           (bist_busy),
    .grids_lost_set (grids_lost_set)
  );

  // At most four SRAMs under test at once, and the grids never with a bank
  assert property (@(posedge clk) disable iff (!core_rst_n) ($countones(bank_bist_busy) <= 4) && !(grid_bist_start && (|bank_bist_busy)))
    else $error("more than four SRAMs under test in one cycle");

  tap_ctrl u_tap (
    .tck        (tck),
    .rst_n      (tap_rst_n),
    .scan_en    (scan_en),
    .tms        (jtag_tms),
    .tdi        (jtag_tdi),
    .tdo        (jtag_tdo),
    .core_rst_n (core_rst_n),
    .run_req    (run_req),
    .run_ack    (run_ack),
    .status     (bist_status)
  );

  // ==========================================================================
  // APB slave and configuration
  // ==========================================================================

  logic                            cfg_req_apb;
  logic [2:0]                      cfg_req_index;
  logic                            cfg_req_write;
  logic [31:0]                     cfg_req_wdata;
  logic [3:0]                      cfg_req_strb;
  logic                            cfg_ack_apb;
  logic [31:0]                     cfg_ack_rdata;
  logic                            cfg_ack_err;
  logic [NUM_BEAMS-1:0]            cfg_req;
  logic                            cfg_we;
  logic [8:0]                      cfg_addr;
  logic [63:0]                     cfg_wdata;
  logic [NUM_BEAMS-1:0]            cfg_ack;
  logic [NUM_BEAMS-1:0][63:0]      cfg_rdata;
  logic [10:0]                     cfg_height;
  logic [2:0]                      cfg_grid_shift;
  logic [NUM_BEAMS-1:0][2:0]       cfg_emit_en;
  logic [NUM_BEAMS-1:0]            cfg_err_clr;
  logic [NUM_BEAMS-1:0]            cfg_cal_err;
  logic [NUM_BEAMS-1:0]            cfg_order_clr;
  logic [NUM_BEAMS-1:0]            cfg_order_err;

  apb_regs u_apb (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .scan_en    (scan_en),
    .paddr      (apb_paddr),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .pwdata     (apb_pwdata),
    .pstrb      (apb_pstrb),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .core_rst_n (core_apb_rst_n),
    .bist_busy  (bist_busy),
    .req        (cfg_req_apb),
    .req_index  (cfg_req_index),
    .req_write  (cfg_req_write),
    .req_wdata  (cfg_req_wdata),
    .req_strb   (cfg_req_strb),
    .ack        (cfg_ack_apb),
    .ack_rdata  (cfg_ack_rdata),
    .ack_err    (cfg_ack_err)
  );

  cfg_bridge u_cfg (
    .clk            (clk),
    .rst_n          (core_pin_rst_n[PIN_CONTROL]),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .req            (cfg_req_apb),
    .req_index      (cfg_req_index),
    .req_write      (cfg_req_write),
    .req_wdata      (cfg_req_wdata),
    .req_strb       (cfg_req_strb),
    .ack            (cfg_ack_apb),
    .ack_rdata      (cfg_ack_rdata),
    .ack_err        (cfg_ack_err),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_height     (cfg_height),
    .cfg_grid_shift (cfg_grid_shift),
    .cfg_emit_en    (cfg_emit_en),
    .cfg_err_clr    (cfg_err_clr),
    .cfg_cal_err    (cfg_cal_err),
    .cfg_order_clr  (cfg_order_clr),
    .cfg_order_err  (cfg_order_err),
    .vsync          (vsync),
    .grids_lost_set (grids_lost_set),
    .bist_busy      (bist_busy)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [NUM_BEAMS-1:0]        part_pos_valid;
  logic [NUM_BEAMS-1:0]        part_pos_ready;
  logic [NUM_BEAMS-1:0][31:0]  part_pos_data;
  logic [NUM_BEAMS-1:0]        smp_valid;
  logic [NUM_BEAMS-1:0]        smp_ready;
  logic [NUM_BEAMS-1:0][29:0]  smp_data;

  for (genvar p = 0; p < NUM_BEAMS; p++) begin : g_beam
    pos_port u_pos (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .pos_valid (pos_valid[p]),
      .pos_ready (pos_ready[p]),
      .pos_data  (pos_data[p]),
      .out_valid (part_pos_valid[p]),
      .out_ready (part_pos_ready[p]),
      .out_data  (part_pos_data[p]),
      .hold      (bist_hold)
    );

    emit_port u_emit (
      .smp_valid  (smp_valid[p]),
      .smp_ready  (smp_ready[p]),
      .smp_data   (smp_data[p]),
      .emit_valid (emit_valid[p]),
      .emit_ready (emit_ready[p]),
      .emit_data  (emit_data[p])
    );
  end

  // Instance names are fixed by the floorplan
  mbf_beam u_beam0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pos_valid      (part_pos_valid[0]),
    .pos_ready      (part_pos_ready[0]),
    .pos_data       (part_pos_data[0]),
    .smp_valid      (smp_valid[0]),
    .smp_ready      (smp_ready[0]),
    .smp_data       (smp_data[0]),
    .xb_req_valid   (xb_req_valid[0]),
    .xb_req_row0    (xb_req_row0[0]),
    .xb_req_row1    (xb_req_row1[0]),
    .xb_req_word    (xb_req_word[0]),
    .xb_rsp0_valid  (lane_valid[0]),
    .xb_rsp0_data   (lane_data[0]),
    .xb_rsp1_valid  (lane_valid[1]),
    .xb_rsp1_data   (lane_data[1]),
    .row_floor      (row_floor[0]),
    .cfg_req        (cfg_req[0]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .cfg_height     (cfg_height),
    .cfg_grid_shift (cfg_grid_shift),
    .cfg_emit_en    (cfg_emit_en[0]),
    .cfg_vsync      (vsync),
    .cfg_beam       (2'd0),
    .pin_rst_n      (core_pin_rst_n[PIN_BEAMS + 0]),
    .cfg_err_clr    (cfg_err_clr[0]),
    .cfg_cal_err    (cfg_cal_err[0]),
    .cfg_order_clr  (cfg_order_clr[0]),
    .cfg_order_err  (cfg_order_err[0]),
    .bist_hold      (bist_hold),
    .bist_idle      (beam_idle[0]),
    .bist_en        (bist_en),
    .bist_start     (grid_bist_start),
    .bist_done      (grid_done[0]),
    .bist_fail      (grid_fail[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  mbf_beam u_beam1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pos_valid      (part_pos_valid[1]),
    .pos_ready      (part_pos_ready[1]),
    .pos_data       (part_pos_data[1]),
    .smp_valid      (smp_valid[1]),
    .smp_ready      (smp_ready[1]),
    .smp_data       (smp_data[1]),
    .xb_req_valid   (xb_req_valid[1]),
    .xb_req_row0    (xb_req_row0[1]),
    .xb_req_row1    (xb_req_row1[1]),
    .xb_req_word    (xb_req_word[1]),
    .xb_rsp0_valid  (lane_valid[2]),
    .xb_rsp0_data   (lane_data[2]),
    .xb_rsp1_valid  (lane_valid[3]),
    .xb_rsp1_data   (lane_data[3]),
    .row_floor      (row_floor[1]),
    .cfg_req        (cfg_req[1]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .cfg_height     (cfg_height),
    .cfg_grid_shift (cfg_grid_shift),
    .cfg_emit_en    (cfg_emit_en[1]),
    .cfg_vsync      (vsync),
    .cfg_beam       (2'd1),
    .pin_rst_n      (core_pin_rst_n[PIN_BEAMS + 1]),
    .cfg_err_clr    (cfg_err_clr[1]),
    .cfg_cal_err    (cfg_cal_err[1]),
    .cfg_order_clr  (cfg_order_clr[1]),
    .cfg_order_err  (cfg_order_err[1]),
    .bist_hold      (bist_hold),
    .bist_idle      (beam_idle[1]),
    .bist_en        (bist_en),
    .bist_start     (grid_bist_start),
    .bist_done      (grid_done[1]),
    .bist_fail      (grid_fail[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  mbf_beam u_beam2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pos_valid      (part_pos_valid[2]),
    .pos_ready      (part_pos_ready[2]),
    .pos_data       (part_pos_data[2]),
    .smp_valid      (smp_valid[2]),
    .smp_ready      (smp_ready[2]),
    .smp_data       (smp_data[2]),
    .xb_req_valid   (xb_req_valid[2]),
    .xb_req_row0    (xb_req_row0[2]),
    .xb_req_row1    (xb_req_row1[2]),
    .xb_req_word    (xb_req_word[2]),
    .xb_rsp0_valid  (lane_valid[4]),
    .xb_rsp0_data   (lane_data[4]),
    .xb_rsp1_valid  (lane_valid[5]),
    .xb_rsp1_data   (lane_data[5]),
    .row_floor      (row_floor[2]),
    .cfg_req        (cfg_req[2]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .cfg_height     (cfg_height),
    .cfg_grid_shift (cfg_grid_shift),
    .cfg_emit_en    (cfg_emit_en[2]),
    .cfg_vsync      (vsync),
    .cfg_beam       (2'd2),
    .pin_rst_n      (core_pin_rst_n[PIN_BEAMS + 2]),
    .cfg_err_clr    (cfg_err_clr[2]),
    .cfg_cal_err    (cfg_cal_err[2]),
    .cfg_order_clr  (cfg_order_clr[2]),
    .cfg_order_err  (cfg_order_err[2]),
    .bist_hold      (bist_hold),
    .bist_idle      (beam_idle[2]),
    .bist_en        (bist_en),
    .bist_start     (grid_bist_start),
    .bist_done      (grid_done[2]),
    .bist_fail      (grid_fail[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  mbf_beam u_beam3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pos_valid      (part_pos_valid[3]),
    .pos_ready      (part_pos_ready[3]),
    .pos_data       (part_pos_data[3]),
    .smp_valid      (smp_valid[3]),
    .smp_ready      (smp_ready[3]),
    .smp_data       (smp_data[3]),
    .xb_req_valid   (xb_req_valid[3]),
    .xb_req_row0    (xb_req_row0[3]),
    .xb_req_row1    (xb_req_row1[3]),
    .xb_req_word    (xb_req_word[3]),
    .xb_rsp0_valid  (lane_valid[6]),
    .xb_rsp0_data   (lane_data[6]),
    .xb_rsp1_valid  (lane_valid[7]),
    .xb_rsp1_data   (lane_data[7]),
    .row_floor      (row_floor[3]),
    .cfg_req        (cfg_req[3]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .cfg_height     (cfg_height),
    .cfg_grid_shift (cfg_grid_shift),
    .cfg_emit_en    (cfg_emit_en[3]),
    .cfg_vsync      (vsync),
    .cfg_beam       (2'd3),
    .pin_rst_n      (core_pin_rst_n[PIN_BEAMS + 3]),
    .cfg_err_clr    (cfg_err_clr[3]),
    .cfg_cal_err    (cfg_cal_err[3]),
    .cfg_order_clr  (cfg_order_clr[3]),
    .cfg_order_err  (cfg_order_err[3]),
    .bist_hold      (bist_hold),
    .bist_idle      (beam_idle[3]),
    .bist_en        (bist_en),
    .bist_start     (grid_bist_start),
    .bist_done      (grid_done[3]),
    .bist_fail      (grid_fail[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32])
  );

endmodule
