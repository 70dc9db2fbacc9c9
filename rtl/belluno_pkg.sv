// ============================================================================
// belluno_pkg.sv: shared constants of Belluno-FEC
// ============================================================================

package belluno_pkg;

  // Code and syndromes
  localparam int NUM_SYNDROMES     = 30;
  localparam int SYMBOL_BITS       = 10;
  localparam int SYNDROME_WIDTH    = SYMBOL_BITS * NUM_SYNDROMES;

  // Lane framing
  localparam int          PAIR_BITS         = 680;
  localparam int          SUPERFRAME_CYCLES = 136;
  localparam int          MARKER_BITS       = 40;
  localparam logic [31:0] MARKER_COMMON     = 32'hB52E_6C1D;

  // Deskew
  localparam int SKEW_LIMIT_BITS = 3188;
  localparam int WINDOW_CYCLES   = 136;

  // Marker interval in codeword pairs
  localparam logic [15:0] AM_INTERVAL_RESET = 16'd4096;
  localparam logic [15:0] AM_INTERVAL_MIN   = 16'd10;

endpackage
