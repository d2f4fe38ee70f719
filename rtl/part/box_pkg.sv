// =====================================================================
// box_pkg.sv
// Pipeline depths of box setup and box test
// =====================================================================

package box_pkg;

  // Cycles from box_setup inputs to its bounds, and to its offsets
  localparam int BOX_SETUP_STAGES  = 2;
  localparam int BOX_OFFSET_STAGES = 3;

  // Cycles from box_test inputs other than the offsets to the hit
  localparam int BOX_TEST_STAGES   = 6;

endpackage
