// ============================================================================
// cfg_bridge.sv : core side of the APB crossing and partition settings
// ============================================================================

module cfg_bridge
  import mbf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             core_rst_n,
  input  logic                             scan_en,

  // Four-phase request from the APB slave
  input  logic                             req,
  input  logic [2:0]                       req_index,
  input  logic                             req_write,
  input  logic [31:0]                      req_wdata,
  input  logic [3:0]                       req_strb,
  output logic                             ack,
  output logic [31:0]                      ack_rdata,
  output logic                             ack_err,

  // Grid port of the partitions
  output logic [NUM_BEAMS-1:0]             cfg_req,
  output logic                             cfg_we,
  output logic [8:0]                       cfg_addr,
  output logic [63:0]                      cfg_wdata,
  input  logic [NUM_BEAMS-1:0]             cfg_ack,
  input  logic [NUM_BEAMS-1:0][63:0]       cfg_rdata,

  // Settings and status
  output logic [10:0]                      cfg_height,
  output logic [2:0]                       cfg_grid_shift,
  output logic [NUM_BEAMS-1:0][2:0]        cfg_emit_en,
  output logic [NUM_BEAMS-1:0]             cfg_err_clr,
  input  logic [NUM_BEAMS-1:0]             cfg_cal_err,
  output logic [NUM_BEAMS-1:0]             cfg_order_clr,
  input  logic [NUM_BEAMS-1:0]             cfg_order_err,
  input  logic                             vsync,
  input  logic                             grids_lost_set,
  input  logic                             bist_busy
);

  localparam logic [2:0] REG_CTRL      = 3'd1;
  localparam logic [2:0] REG_EMIT_EN   = 3'd2;
  localparam logic [2:0] REG_STATUS    = 3'd3;
  localparam logic [2:0] REG_GRID_ADDR = 3'd4;
  localparam logic [2:0] REG_GRID_LO   = 3'd5;
  localparam logic [2:0] REG_GRID_HI   = 3'd6;
  localparam logic [2:0] REG_GRID_READ = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    GRID,
    DONE
  } state_t;

  state_t                  state;
  logic                    gclk;
  logic                    gate_en;
  logic                    req_sync;
  logic                    req_prev;
  logic                    start;
  logic                    grid_write;
  logic                    grid_read;
  logic                    grid_refused;
  logic                    grid_ack;
  logic [31:0]             strb_mask;
  logic [31:0]             read_value;
  logic [11:0]             emit_en;
  logic                    grids_lost;
  logic [1:0]              beam;
  logic                    grid_is_write;

  // The synchronized request and its previous value both reset to 1, so a
  // request still high when the core leaves reset is never acted on
  cdc_sync #(
    .WIDTH     (1),
    .RESET_VAL (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Clock gate, open in reset for the synchronous reset. With the request
  // settled, the bridge idle and no pulse to clear, no register changes.
  assign gate_en = !rst_n || !core_rst_n || (req_sync != req_prev) || (state != IDLE)
                || grids_lost_set || (cfg_err_clr != '0) || (cfg_order_clr != '0);

  clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // The fields are held by the APB side from before req rises, so they are
  // stable once the synchronized request is seen
  assign start        = req_sync && !req_prev && (state == IDLE);
  assign grid_write   = req_write && (req_index == REG_GRID_HI);
  assign grid_read    = req_write && (req_index == REG_GRID_READ);
  assign grid_refused = bist_busy && (grid_write || grid_read);
  assign grid_ack     = cfg_ack[beam];
  assign strb_mask    = {{8{req_strb[3]}}, {8{req_strb[2]}}, {8{req_strb[1]}}, {8{req_strb[0]}}};

  always_comb begin
    case (req_index)
      REG_CTRL:      read_value = {13'd0, cfg_grid_shift, 5'd0, cfg_height};
      REG_EMIT_EN:   read_value = {20'd0, emit_en};
      REG_STATUS:    read_value = {20'd0, cfg_order_err, 2'd0, vsync, grids_lost, cfg_cal_err};
      REG_GRID_ADDR: read_value = {18'd0, beam, 3'd0, cfg_addr};
      REG_GRID_LO:   read_value = cfg_wdata[31:0];
      REG_GRID_HI:   read_value = cfg_wdata[63:32];
      default:       read_value = 32'd0;
    endcase
  end

  // The grid port registers reach the grid SRAM pins in the partitions, so
  // this module resets synchronously.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      req_prev      <= 1'b1;
      state         <= IDLE;
      ack           <= 1'b0;
      cfg_req       <= '0;
      grid_is_write <= 1'b0;
    end else begin
      req_prev <= req_sync;
      cfg_req  <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            if ((grid_write || grid_read) && !grid_refused) begin
              state         <= GRID;
              grid_is_write <= grid_write;
              cfg_req[beam] <= 1'b1;
            end else begin
              state <= DONE;
              ack   <= 1'b1;
            end
          end
        end
        GRID: begin
          if (grid_ack && !cfg_req[beam]) begin
            state <= DONE;
            ack   <= 1'b1;
          end
        end
        DONE: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cfg_we = grid_is_write;

  // Read data and error, held from the start of an access until the next.
  // They take no reset, so a core reset never changes them under the APB
  // slave, which may read them until it sees the reset.
  always_ff @(posedge gclk) begin
    if (rst_n && start) begin
      ack_rdata <= req_write ? 32'd0 : read_value;
      ack_err   <= grid_refused;
    end
  end

  // Registers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cfg_height     <= 11'd1080;
      cfg_grid_shift <= 3'd4;
      emit_en        <= 12'hFFF;
      grids_lost     <= 1'b0;
      cfg_err_clr    <= '0;
      cfg_order_clr  <= '0;
      beam           <= 2'd0;
      cfg_addr       <= 9'd0;
      cfg_wdata      <= 64'd0;
    end else begin
      cfg_err_clr   <= '0;
      cfg_order_clr <= '0;
      if (grids_lost_set) begin
        grids_lost <= 1'b1;
      end
      if (start && req_write && !grid_refused) begin
        case (req_index)
          REG_CTRL: begin
            cfg_height     <= (cfg_height & ~strb_mask[10:0]) | (req_wdata[10:0] & strb_mask[10:0]);
            cfg_grid_shift <= (cfg_grid_shift & ~strb_mask[18:16]) | (req_wdata[18:16] & strb_mask[18:16]);
          end
          REG_EMIT_EN: begin
            emit_en <= (emit_en & ~strb_mask[11:0]) | (req_wdata[11:0] & strb_mask[11:0]);
          end
          REG_STATUS: begin
            cfg_err_clr   <= req_wdata[3:0] & strb_mask[3:0];
            cfg_order_clr <= req_wdata[11:8] & strb_mask[11:8];
            if (req_wdata[4] && req_strb[0] && !grids_lost_set) begin
              grids_lost <= 1'b0;
            end
          end
          REG_GRID_ADDR: begin
            cfg_addr <= (cfg_addr & ~strb_mask[8:0]) | (req_wdata[8:0] & strb_mask[8:0]);
            beam     <= (beam & ~strb_mask[13:12]) | (req_wdata[13:12] & strb_mask[13:12]);
          end
          REG_GRID_LO: begin
            cfg_wdata[31:0] <= (cfg_wdata[31:0] & ~strb_mask) | (req_wdata & strb_mask);
          end
          REG_GRID_HI: begin
            cfg_wdata[63:32] <= (cfg_wdata[63:32] & ~strb_mask) | (req_wdata & strb_mask);
          end
          default: begin
          end
        endcase
      end
      if ((state == GRID) && grid_ack && !cfg_req[beam]) begin
        if (grid_is_write) begin
          cfg_addr <= cfg_addr + 9'd1;
        end else begin
          cfg_wdata <= cfg_rdata[beam];
        end
      end
    end
  end

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_emit
    assign cfg_emit_en[b] = emit_en[3*b +: 3];
  end

endmodule
