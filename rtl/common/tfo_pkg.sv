// =====================================================================
// tfo_pkg.sv
// Shared sizes of the TFO estimator
// =====================================================================

package tfo_pkg;

  // Speed grade: 1 selects the pipeline of the 1.2 GHz grade
`ifdef TFO_GRADE_FAST
  localparam bit FAST = 1'b1;
`else
  localparam bit FAST = 1'b0;
`endif

  // Sizing
  localparam int LANES       = 7;
  localparam int TILES       = 8;
  localparam int HYPS        = 16 * LANES;
  localparam int SAMPLES     = 2048;
  localparam int TILE_CHAINS = 3;
  localparam int SCAN_CHAINS = 28;

  // Datapath widths
  localparam int SAMPLE_W = 12;
  localparam int ROT_W    = 13;
  localparam int ACC_W    = 28;
  localparam int MAG_W    = 32;
  localparam int FREQ_W   = 16;
  localparam int TAU_W    = 12;
  localparam int HYP_W    = 8;

  // Surface word packing: 32-bit magnitudes up to 8 lanes, 16-bit above
  localparam int SURF_MAG_W    = (LANES <= 8) ? 32 : 16;
  localparam int SURF_PER_WORD = 128 / SURF_MAG_W;
  localparam int SURF_WORDS    = (HYPS + SURF_PER_WORD - 1) / SURF_PER_WORD;

endpackage
