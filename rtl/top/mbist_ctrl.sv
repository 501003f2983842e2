// ============================================================================
// mbist_ctrl.sv : memory BIST sequencer on the core clock
// ============================================================================

module mbist_ctrl
  import mbf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // Four-phase start from the TAP
  input  logic                 run_req,
  output logic                 run_ack,

  // Line buffer and partitions
  output logic                 lb_run,
  output logic                 hold,
  output logic                 restart,
  input  logic                 lb_busy,
  input  logic                 queues_empty,
  input  logic [NUM_BEAMS-1:0] beam_idle,

  // SRAM BIST select and engines
  output logic                 bist_en,
  output logic [NUM_BANKS-1:0] bank_start,
  input  logic [NUM_BANKS-1:0] bank_done,
  input  logic [NUM_BANKS-1:0] bank_fail,
  output logic                 grid_start,
  input  logic [NUM_BEAMS-1:0] grid_done,
  input  logic [NUM_BEAMS-1:0] grid_fail,

  // Status
  output logic [25:0]          status,
  output logic                 busy,
  output logic                 grids_lost_set
);

  typedef enum logic [3:0] {
    IDLE,
    STOP,
    GUARD_ON,
    GUARD_ON_AFTER,
    BANKS_LOW,
    BANKS_HIGH,
    GRIDS_START,
    GRIDS_CLEAR,
    GRIDS_RUN,
    GUARD_OFF,
    GUARD_OFF_AFTER,
    FINISH
  } state_t;

  localparam logic [2:0] GUARD_CYCLES = 3'd2;
  localparam logic [2:0] STOP_CYCLES  = 3'd4;

  state_t     state;
  logic       gclk;
  logic       gate_en;
  logic [2:0] count;
  logic       count_done;
  logic       req_sync;
  logic       req_prev;
  logic       req_rise;
  logic [11:0] done_q;
  logic [11:0] fail_q;
  logic        all_done_q;

  // Start request from the test clock. The synchronizer resets to 1, so a
  // request still high at the release is never seen to rise.
  cdc_sync #(
    .WIDTH     (1),
    .RESET_VAL (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_req),
    .q     (req_sync)
  );

  // Clock gate, open in reset for the synchronous reset. Between runs only a
  // change of the synchronized request or the last pulse of a run needs it.
  assign gate_en = !rst_n || !core_rst_n || (req_sync != req_prev) || (state != IDLE) || grids_lost_set;

  clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // The acknowledge resets high. A request already high when the core
  // leaves reset is then acknowledged without a run, and the TAP can drop
  // it even if tck was stopped through the reset.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      req_prev <= 1'b1;
      run_ack  <= 1'b1;
    end else begin
      req_prev <= req_sync;
      run_ack  <= req_sync && (run_ack || !req_prev);
    end
  end

  assign req_rise   = req_sync && !req_prev && !run_ack;
  assign count_done = (count == 3'd0);

  // Sequencer; every register here may reach an SRAM pin, so the reset is
  // synchronous
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state      <= IDLE;
      count      <= 3'd0;
      lb_run     <= 1'b1;
      hold       <= 1'b0;
      restart    <= 1'b0;
      bist_en    <= 1'b0;
      bank_start <= '0;
      grid_start <= 1'b0;
      done_q     <= '0;
      fail_q     <= '0;
      all_done_q <= 1'b0;
      busy       <= 1'b0;
      grids_lost_set <= 1'b0;
    end else begin
      all_done_q     <= &done_q;
      restart        <= 1'b0;
      bank_start     <= '0;
      grid_start     <= 1'b0;
      grids_lost_set <= 1'b0;
      if (!count_done) begin
        count <= count - 3'd1;
      end
      case (state)
        IDLE: begin
          if (req_rise) begin
            state   <= STOP;
            busy    <= 1'b1;
            count   <= STOP_CYCLES;
            lb_run  <= 1'b0;
            hold    <= 1'b1;
            restart <= 1'b1;
            done_q  <= '0;
            fail_q  <= '0;
          end
        end
        STOP: begin
          if (count_done && !lb_busy && queues_empty && (&beam_idle)) begin
            state <= GUARD_ON;
            count <= GUARD_CYCLES;
          end
        end
        GUARD_ON: begin
          if (count_done) begin
            state   <= GUARD_ON_AFTER;
            count   <= GUARD_CYCLES;
            bist_en <= 1'b1;
          end
        end
        GUARD_ON_AFTER: begin
          if (count_done) begin
            state      <= BANKS_LOW;
            bank_start <= 8'h0F;
          end
        end
        BANKS_LOW: begin
          if (!bank_start[0] && (&bank_done[3:0])) begin
            state       <= BANKS_HIGH;
            bank_start  <= 8'hF0;
            done_q[3:0] <= 4'hF;
            fail_q[3:0] <= bank_fail[3:0];
          end
        end
        BANKS_HIGH: begin
          if (!bank_start[4] && (&bank_done[7:4])) begin
            state       <= GRIDS_START;
            grid_start  <= 1'b1;
            done_q[7:4] <= 4'hF;
            fail_q[7:4] <= bank_fail[7:4];
          end
        end
        GRIDS_START: begin
          state <= GRIDS_CLEAR;
        end
        GRIDS_CLEAR: begin
          if (grid_done == '0) begin
            state <= GRIDS_RUN;
          end
        end
        GRIDS_RUN: begin
          if (&grid_done) begin
            state        <= GUARD_OFF;
            count        <= GUARD_CYCLES;
            done_q[11:8] <= 4'hF;
            fail_q[11:8] <= grid_fail;
          end
        end
        GUARD_OFF: begin
          if (count_done) begin
            state   <= GUARD_OFF_AFTER;
            count   <= GUARD_CYCLES;
            bist_en <= 1'b0;
          end
        end
        GUARD_OFF_AFTER: begin
          if (count_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state          <= IDLE;
          busy           <= 1'b0;
          lb_run         <= 1'b1;
          hold           <= 1'b0;
          grids_lost_set <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Status bits leave from registers, as they cross to the test clock
  assign status = {all_done_q, busy, fail_q, done_q};

endmodule
