// ============================================================================
// mbf_pkg.sv : shared sizes of cottage-mbf
// ============================================================================

package mbf_pkg;

  // Sizes
  localparam int STAGE_WORDS  = 6;
  localparam int LANE_DEPTH   = 6;
  localparam int REQ_CREDITS  = 6;
  localparam int REQ_AHEAD    = 4;
  localparam int POS_CREDITS  = 8;
  localparam int NUM_BEAMS    = 4;
  localparam int NUM_BANKS    = 8;
  localparam int NUM_LANES    = 8;

  // Scan chains
  localparam int BEAM_CHAINS  = 8;
  localparam int TOP_CHAINS   = 8;
  localparam int SCAN_CHAINS  = TOP_CHAINS + NUM_BEAMS * BEAM_CHAINS;

  // Field widths
  localparam int ROW_BITS     = 16;
  localparam int WORD_BITS    = 9;
  localparam int FLOOR_BITS   = ROW_BITS + 10;
  localparam int SAMPLE_BITS  = 30;

endpackage
