// ============================================================================
// power_dump.sv : testbench wrapper recording the top's port traffic
// ============================================================================

`timescale 1ns/1ps

module power_dump;

  mbf_tb bench ();

  // Port recorder, generated from the netlist's ports
  power_record record ();

  // ==========================================================================
  // Traffic at the ports
  // ==========================================================================

  longint first_position_ns = -1;
  longint last_sample_ns    = -1;

  always @(posedge bench.clk) begin
    if (first_position_ns < 0 && |(bench.pos_valid & bench.pos_ready))
      first_position_ns = longint'($time);
    if (|(bench.emit_valid & bench.emit_ready))
      last_sample_ns = longint'($time);
  end

  // Enables as last written, which show the pattern that the run used
  final begin
    $display("FIGURE first_position_ns %0d", first_position_ns);
    $display("FIGURE last_sample_ns %0d", last_sample_ns);
    $display("FIGURE emit_en %0d", bench.emit_en_now);
  end

endmodule
