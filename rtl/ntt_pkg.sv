// ============================================================================
// ntt_pkg.sv - field constants and pipeline sizes
// ============================================================================
package ntt_pkg;

  // Sizing parameter: multiplier array width, 32 to 64
  localparam int MUL_WIDTH = 64;

  // Products per multiplier issue slot
  localparam int MUL_CYCLES = (MUL_WIDTH >= 64) ? 1 : 2;

  // Goldilocks prime 2^64 - 2^32 + 1
  localparam logic [63:0] P = 64'hFFFF_FFFF_0000_0001;

  // Unit latencies in clk cycles
  localparam int GL_MUL_LATENCY = (MUL_CYCLES == 1) ? 6 : 7;
  localparam int R8_LATENCY     = 4;
  localparam int POW8_LATENCY   = 3;

  // Partition boundary
  localparam int EGR_LATENCY = 3;

  // Link start after rst_n release
  localparam int LINK_START = 32;

endpackage
