// ============================================================================
// rst_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module rst_sync #(
  parameter bit PIN_RESET  = 1'b0,
  parameter int PIN_COPIES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n_in,
  input  logic                  test_mode,
  output logic                  rst_n_out,
  output logic [PIN_COPIES-1:0] pin_rst_n
);

  logic release_n;

  if (PIN_RESET) begin : g_pin
    logic                  pin1;
    logic                  pin2;
    logic [PIN_COPIES-1:0] pin3;
    logic                  stage1;

    // Port sampled as data
    always_ff @(posedge clk) begin
      pin1 <= rst_n_in;
      pin2 <= pin1;
    end

    // Both resets take the resolved pin2 on the same edge, so they release
    // together; only the core reset also clears at once on the port.
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1 <= 1'b0;
      end else begin
        stage1 <= pin2;
      end
    end

    // Reset of the registers at SRAM pins, one copy for each region of its
    // loads. A single stage drove the whole die through a long buffer chain
    // and set the smallest setup margin of the design (run 035).
    for (genvar k = 0; k < PIN_COPIES; k++) begin : g_copy
      always_ff @(posedge clk) begin
        pin3[k] <= pin2;
      end

      assign pin_rst_n[k] = test_mode ? rst_n_in : pin3[k];
    end

    assign release_n = stage1;
  end else begin : g_plain
    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end

    assign release_n = stage2;
    assign pin_rst_n = {PIN_COPIES{test_mode ? rst_n_in : stage2}};
  end

  // Scan controls every reset from its port
  assign rst_n_out = test_mode ? rst_n_in : release_n;

endmodule
