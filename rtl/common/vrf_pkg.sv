// ----------------------------------------------------------------------------
// vrf_pkg.sv  Shared sizes of the register file
// ----------------------------------------------------------------------------

package vrf_pkg;

  // Nesting levels, 6 to 8 accepted. A package constant rather than a module
  // parameter, because the hardened bank is placed with no override.
  localparam int LEVELS      = 6;

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------
  localparam int LEVEL_BITS  = 3;
  localparam int SLOT_BITS   = 3;
  localparam int DATA_WIDTH  = 64;
  localparam int ADDR_BITS   = 7;
  localparam int BANK_BITS   = 3;
  localparam int ENTRY_BITS  = 4;
  localparam int SRAM_ADDR   = 6;

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------
  localparam int BANKS       = 8;
  localparam int ENTRIES     = 16;
  localparam int READ_PORTS  = 6;
  localparam int WRITE_PORTS = 3;
  localparam int QUEUE_DEPTH = 4;
  localparam int SRAM_WORDS  = 64;
  localparam int SCAN_CHAINS = 4;

endpackage
