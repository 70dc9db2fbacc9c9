// ============================================================================
// belluno_pkg.sv: shared constants and GF(2^10) functions of Belluno-FEC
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
  localparam int          LANE_WORD_BITS    = 25;

  // Parity and poison
  localparam int PARITY_FIRST_BIT       = 640;
  localparam int PARITY_FIRST_BIT_SHORT = 650;
  localparam int LANE_DELAY_CYCLES      = 6;

  // Deskew
  localparam int SKEW_LIMIT_BITS = 3188;
  localparam int WINDOW_CYCLES   = 136;

  // Marker interval in codeword pairs
  localparam logic [15:0] AM_INTERVAL_RESET = 16'd4096;
  localparam logic [15:0] AM_INTERVAL_MIN   = 16'd10;

  // Superframe cycles whose lane word holds the last bit of a pair, indexed
  // by an 8-bit position
  function automatic logic [255:0] pair_end_cycles();
    logic [255:0] cycles;
    cycles = '0;
    for (int cycle = 0; cycle < SUPERFRAME_CYCLES; cycle++) begin
      cycles[cycle] = ((LANE_WORD_BITS * cycle + LANE_WORD_BITS - 1) % PAIR_BITS) < LANE_WORD_BITS;
    end
    return cycles;
  endfunction

  // Superframe cycles whose lane word holds the first bit of a pair
  function automatic logic [255:0] pair_start_cycles();
    logic [255:0] cycles;
    cycles = '0;
    for (int cycle = 0; cycle < SUPERFRAME_CYCLES; cycle++) begin
      cycles[cycle] = ((LANE_WORD_BITS * cycle + LANE_WORD_BITS - 1) % PAIR_BITS) < LANE_WORD_BITS - 1 ||
                      (LANE_WORD_BITS * cycle) % PAIR_BITS == 0;
    end
    return cycles;
  endfunction

  localparam logic [255:0] PAIR_END_CYCLES   = pair_end_cycles();
  localparam logic [255:0] PAIR_START_CYCLES = pair_start_cycles();

  // ==========================================================================
  // Field GF(2^10), p(x) = x^10 + x^3 + 1
  // ==========================================================================

  localparam int                     FIELD_ORDER     = 1023;
  localparam logic [SYMBOL_BITS-1:0] FIELD_REDUCTION = 10'h009;
  localparam logic [SYMBOL_BITS-1:0] ALPHA           = 10'h002;

  typedef logic [SYMBOL_BITS-1:0]                        symbol_t;
  typedef logic [SYMBOL_BITS-1:0][SYMBOL_BITS-1:0]       symbol_matrix_t;

  function automatic symbol_t gf_times_alpha(symbol_t value);
    symbol_t shifted;
    shifted = {value[SYMBOL_BITS-2:0], 1'b0};
    if (value[SYMBOL_BITS-1]) begin
      shifted = shifted ^ FIELD_REDUCTION;
    end
    return shifted;
  endfunction

  function automatic symbol_t gf_multiply(symbol_t left, symbol_t right);
    symbol_t product;
    symbol_t term;
    product = '0;
    term    = left;
    for (int bit_index = 0; bit_index < SYMBOL_BITS; bit_index++) begin
      if (right[bit_index]) begin
        product = product ^ term;
      end
      term = gf_times_alpha(term);
    end
    return product;
  endfunction

  // alpha^exponent, any integer exponent
  function automatic symbol_t gf_alpha_power(int exponent);
    int      remaining;
    symbol_t result;
    symbol_t square;
    remaining = ((exponent % FIELD_ORDER) + FIELD_ORDER) % FIELD_ORDER;
    result    = 10'h001;
    square    = ALPHA;
    for (int bit_index = 0; bit_index < SYMBOL_BITS; bit_index++) begin
      if (remaining[bit_index]) begin
        result = gf_multiply(result, square);
      end
      square = gf_multiply(square, square);
    end
    return result;
  endfunction

  // Row r, column c holds bit r of alpha^(exponent + c), so that row r
  // selects the input bits whose XOR is bit r of the product.
  function automatic symbol_matrix_t gf_constant_matrix(int exponent);
    symbol_matrix_t matrix;
    symbol_t        column;
    column = gf_alpha_power(exponent);
    for (int column_index = 0; column_index < SYMBOL_BITS; column_index++) begin
      for (int row_index = 0; row_index < SYMBOL_BITS; row_index++) begin
        matrix[row_index][column_index] = column[row_index];
      end
      column = gf_times_alpha(column);
    end
    return matrix;
  endfunction

  // Product with a constant matrix, a tree of XORs in synthesis
  function automatic symbol_t gf_constant_multiply(symbol_matrix_t matrix, symbol_t value);
    symbol_t product;
    for (int row_index = 0; row_index < SYMBOL_BITS; row_index++) begin
      product[row_index] = ^(matrix[row_index] & value);
    end
    return product;
  endfunction

endpackage
