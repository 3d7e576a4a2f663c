// ===========================================================================
// stilt_pkg.sv  Shared sizes of Stilt-ACQ
// ===========================================================================

package stilt_pkg;

  // Sweep lanes per branch (2, 4 or 8)
  localparam int SWEEP_LANES = 2;

  // Partial-sum beat width at the branch edge
  localparam int PSUM_WIDTH = (SWEEP_LANES == 8) ? 80 : 20 * SWEEP_LANES;

  // Beats per group
  localparam int PSUM_BEATS = (SWEEP_LANES == 8) ? 2 : 1;

  // Map and sweep sizes
  localparam int RATES      = 16;
  localparam int BINS       = 256;
  localparam int SLOTS      = 16;
  localparam int GROUPS     = BINS / SWEEP_LANES;
  localparam int SWEEP_READS = RATES * GROUPS * SLOTS;

endpackage
