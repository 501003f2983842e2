// ============================================================================
// sram_fill.sv : start contents of the SRAM models in power runs
// ============================================================================

`timescale 1ns/1ps

// Bound to every RM_IHPSG13_1P_512x64_c2_bm_bist of the RTL run and of the
// netlist replay. A grid is read by the restart prefetch before software has
// loaded it, and what it holds then decides which cycles the prefetch's reads
// take from the writer. Both runs must therefore start from the same words,
// which differ by macro and address as a powered-up SRAM's do. The macro is
// told by its instance path, g_bank[N] for bank N and u_beamN for the grid of
// beam N, which the RTL and the netlists share. +sram_fill=off leaves the
// contents to the simulator's start, and +sram_fill=SEED with a number other
// than 0 gives another set of words. Seed 0 is the default.
module sram_fill;

  function automatic int macro_index(input string path);
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") return path[i + 7] - "0";
      if (path.substr(i, i + 5) == "u_beam") return 8 + (path[i + 6] - "0");
    end
    return -1;
  endfunction

  function automatic logic [63:0] start_word(input int macro, input int word_address, input int seed);
    logic [63:0] value;
    value = {32'(macro + 1), 32'(word_address)} + 64'h9E3779B97F4A7C15 * 64'(seed + 1);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  initial begin
    string setting;
    int    index;
    int    seed;
    seed = 0;
    if (!$value$plusargs("sram_fill=%s", setting)) setting = "on";
    index = macro_index($sformatf("%m"));
    if (index < 0) $fatal(1, "SRAM of unknown place %m");
    if (setting != "off" && setting != "on" && ($sscanf(setting, "%d", seed) != 1 || seed < 0))
      $fatal(1, "+sram_fill takes on, off or a seed, not %s", setting);
    if (setting != "off") begin
      for (int a = 0; a < 512; a++)
        i_SRAM_1P_behavioral_bm_bist.memory[a] = start_word(index, a, seed);
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_fill u_fill ();
