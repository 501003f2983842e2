// ============================================================================
// tap_ctrl.sv : IEEE 1149.1 test access port with BIST instructions
// ============================================================================

module tap_ctrl (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // BIST start and status from the core
  input  logic        core_rst_n,
  output logic        run_req,
  input  logic        run_ack,
  input  logic [25:0] status
);

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_RUN    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1D4B_F0C3;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        gtck;
  logic        gate_en;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr;
  logic        ack_sync;
  logic        core_up;
  logic [25:0] status_sync;
  logic        tdo_q;

  // Core-side signals; each status bit is a level that holds for the whole
  // read, and done is set before busy falls. The core reset arrives at least
  // three clk cycles before it clears the status, so a capture that may see
  // part of the clear also sees core_up low.
  cdc_sync #(
    .WIDTH     (28),
    .RESET_VAL (1'b0)
  ) u_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({run_ack, core_rst_n, status}),
    .q     ({ack_sync, core_up, status_sync})
  );

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Clock gate of the instruction and data registers, which hold outside the
  // capture, shift and update states
  assign gate_en = ((state == TEST_LOGIC_RESET) && (ir != IR_IDCODE))
                || (state == CAPTURE_IR) || (state == SHIFT_IR) || (state == UPDATE_IR)
                || (state == CAPTURE_DR) || (state == SHIFT_DR);

  clk_gate u_gate (
    .clk     (tck),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gtck)
  );

  // Instruction register
  always_ff @(posedge gtck or negedge rst_n) begin
    if (!rst_n) begin
      ir       <= IR_IDCODE;
      ir_shift <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir       <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir       <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  // Data registers share one shift register, entered at the top bit of the
  // selected length
  always_ff @(posedge gtck or negedge rst_n) begin
    if (!rst_n) begin
      dr <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr <= IDCODE_VALUE;
        IR_MBIST_RUN:    dr <= {31'd0, status_sync[24]};
        IR_MBIST_STATUS: dr <= core_up ? {6'd0, status_sync} : 32'd0;
        default:         dr <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr       <= {tdi, dr[31:1]};
        IR_MBIST_STATUS: dr[25:0] <= {tdi, dr[25:1]};
        default:         dr[0]    <= tdi;
      endcase
    end
  end

  // Four-phase start request, dropped when the core is in reset
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      run_req <= 1'b0;
    end else if (!core_up || ack_sync) begin
      run_req <= 1'b0;
    end else if ((state == UPDATE_DR) && (ir == IR_MBIST_RUN) && dr[0]) begin
      run_req <= 1'b1;
    end
  end

  // TDO changes on the falling edge and is low outside the shift states
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
