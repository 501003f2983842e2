// ============================================================================
// apb_regs.sv : APB4 slave on pclk with the request to the core
// ============================================================================

module apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB4
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core reset on pclk, asserted asynchronously
  input  logic        core_rst_n,

  // BIST run in progress, from a core register
  input  logic        bist_busy,

  // Four-phase request to the core, fields held while req is high
  output logic        req,
  output logic [2:0]  req_index,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  localparam logic [31:0] ID_VALUE   = 32'h4D42_4601;
  localparam logic [2:0]  REG_STATUS = 3'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOW,
    REQUEST
  } state_t;

  state_t      state;
  logic        gclk;
  logic        gate_en;
  logic        ready;
  logic        error;
  logic        ack_sync;
  logic        core_down;
  logic        start;
  logic        is_id;
  logic        is_core;
  logic        busy_sync;
  logic        grids_lost;
  logic        lost_clear;

  // Synchronizers stay on the free-running clock
  cdc_sync #(
    .WIDTH     (1),
    .RESET_VAL (1'b0)
  ) u_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  cdc_sync #(
    .WIDTH     (1),
    .RESET_VAL (1'b0)
  ) u_busy_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (bist_busy),
    .q     (busy_sync)
  );

  // The core reset can fall anywhere in a pclk cycle, and several registers
  // below decide on it. It is registered once here so that they all see the
  // same value.
  always_ff @(posedge pclk) begin
    core_down <= !core_rst_n;
  end

  // Decode
  assign start   = psel && (state == IDLE) && (!penable || !ready);
  assign is_id   = (paddr == 12'h000);
  assign is_core = (paddr[11:5] == 7'd0) && (paddr[4:2] != 3'd0) && (paddr[1:0] == 2'd0);

  // Ready and the error are high in reset, so an access that completes then
  // ends with PSLVERR. Ready is low from the release until an access is
  // taken, and an access whose setup phase fell in the last reset cycles is
  // taken in its access phase instead, with wait states.
  assign pready  = ready || !rst_n;
  assign pslverr = error || !rst_n;

  // Clock gate
  assign gate_en = psel || (state != IDLE);

  clk_gate u_gate (
    .clk     (pclk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      req     <= 1'b0;
      prdata  <= 32'd0;
      ready   <= 1'b0;
      error   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && is_core && !core_down) begin
            ready <= 1'b0;
            if (ack_sync) begin
              state <= WAIT_LOW;
            end else begin
              state <= REQUEST;
              req   <= 1'b1;
            end
          end else if (start) begin
            prdata  <= (is_id && !pwrite) ? ID_VALUE : 32'd0;
            error   <= !is_id;
            ready   <= 1'b1;
          end
        end
        WAIT_LOW: begin
          if (core_down) begin
            state   <= IDLE;
            prdata  <= 32'd0;
            error   <= 1'b1;
            ready   <= 1'b1;
          end else if (!ack_sync) begin
            state <= REQUEST;
            req   <= 1'b1;
          end
        end
        REQUEST: begin
          if (core_down) begin
            state   <= IDLE;
            req     <= 1'b0;
            prdata  <= 32'd0;
            error   <= 1'b1;
            ready   <= 1'b1;
          end else if (ack_sync) begin
            state   <= IDLE;
            req     <= 1'b0;
            prdata  <= req_write ? 32'd0 : (ack_rdata | {27'd0, grids_lost && (req_index == REG_STATUS), 4'd0});
            error   <= ack_err;
            ready   <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Grids-lost flag of STATUS bit 4
  // The core resets its own copy, so this one keeps the bit through a core
  // reset that abandons a run. It is set in every cycle of the run, which
  // makes a set win over a clear.
  assign lost_clear = (state == REQUEST) && !core_down && ack_sync && !ack_err && req_write
                   && (req_index == REG_STATUS) && req_wdata[4] && req_strb[0];

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      grids_lost <= 1'b0;
    end else if (busy_sync) begin
      grids_lost <= 1'b1;
    end else if (lost_clear) begin
      grids_lost <= 1'b0;
    end
  end

  // Request fields, stable from before req rises until the next access.
  // They take no reset, because the core may still act on an access that
  // presetn abandons, and a clear would reach it bit by bit.
  always_ff @(posedge gclk) begin
    if (start && is_core) begin
      req_index <= paddr[4:2];
      req_write <= pwrite;
      req_wdata <= pwdata;
      req_strb  <= pstrb;
    end
  end

endmodule
