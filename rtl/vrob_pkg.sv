// ===========================================================================
// vrob_pkg.sv  Grison-VROB sizes and shared constants
// ===========================================================================
package vrob_pkg;

  // Tracking sizes
  localparam int UOP_ENTRIES    = 112;
  localparam int TAG_BITS       = 7;
  localparam int LANES          = 8;
  localparam int LANE_ELEMENTS  = 64;
  localparam int INDEX_BITS     = 6;
  localparam int COUNT_BITS     = 7;
  localparam int ELEMENT_BITS   = 9;
  localparam int LENGTH_BITS    = 10;

  // Bus widths
  localparam int DISPATCH_WIDTH = 4;
  localparam int RETIRE_WIDTH   = 4;
  localparam int SCAN_CHAINS    = 4;

endpackage
