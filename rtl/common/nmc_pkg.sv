// =============================================================================
// nmc_pkg.sv : shared sizes of the node memory cluster
// =============================================================================
package nmc_pkg;

  // Array sizes
  localparam int UNITS          = 16;
  localparam int BANKS          = 4;
  localparam int LANES          = 4;
  localparam int NODE_BITS      = 10;
  localparam int ADDR_BITS      = 8;
  localparam int UNIT_BITS      = 4;
  localparam int LINE_BITS      = 512;
  localparam int WORD_BITS      = 64;
  localparam int CHECK_BITS     = 8;
  localparam int WORDS          = LINE_BITS / WORD_BITS;

  // Pending table and credits
  localparam int PENDING_DEPTH  = 48;
  localparam int CREDITS        = PENDING_DEPTH - LANES;
  localparam int CREDIT_BITS    = $clog2(CREDITS + 1);

  // Spill store
  localparam int SPILL_BITS     = 32;
  localparam int SPILL_ENTRIES  = 64;

  // Register ring
  localparam int RING_BITS      = 8;
  localparam int SCAN_CHAINS    = 8;

endpackage
