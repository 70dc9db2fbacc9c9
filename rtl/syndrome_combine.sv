// ============================================================================
// syndrome_combine.sv: weighted sum of partial syndromes, zero test
// ============================================================================

module syndrome_combine
  import belluno_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  // Partial syndromes of the four partitions, codeword A in the low half
  input  logic [3:0][2*SYNDROME_WIDTH-1:0]      syndrome,
  input  logic [3:0]                            syndrome_valid,

  // Unregistered result, for the poison flops
  output logic [1:0]                            codeword_error,
  output logic                                  codeword_error_valid,

  // Registered result, for the counters
  output logic [1:0]                            error,
  output logic                                  error_valid
);

  // ==========================================================================
  // Weights alpha^(2j(3-p)), partitions summed in pairs first
  // ==========================================================================

  logic [1:0][NUM_SYNDROMES-1:0][SYMBOL_BITS-1:0] pair_sum_low;
  logic [1:0][NUM_SYNDROMES-1:0][SYMBOL_BITS-1:0] pair_sum_high;
  logic [1:0][SYNDROME_WIDTH-1:0]                 combined;

  for (genvar codeword = 0; codeword < 2; codeword++) begin : g_codeword
    for (genvar j = 0; j < NUM_SYNDROMES; j++) begin : g_syndrome
      localparam symbol_matrix_t WEIGHT_0 = gf_constant_matrix(6 * j);
      localparam symbol_matrix_t WEIGHT_1 = gf_constant_matrix(4 * j);
      localparam symbol_matrix_t WEIGHT_2 = gf_constant_matrix(2 * j);
      localparam int             BASE     = codeword * SYNDROME_WIDTH + SYMBOL_BITS * j;

      assign pair_sum_low[codeword][j]  = gf_constant_multiply(WEIGHT_0, syndrome[0][BASE +: SYMBOL_BITS]) ^
                                          gf_constant_multiply(WEIGHT_1, syndrome[1][BASE +: SYMBOL_BITS]);
      assign pair_sum_high[codeword][j] = gf_constant_multiply(WEIGHT_2, syndrome[2][BASE +: SYMBOL_BITS]) ^
                                          syndrome[3][BASE +: SYMBOL_BITS];
      assign combined[codeword][SYMBOL_BITS*j +: SYMBOL_BITS] = pair_sum_low[codeword][j] ^
                                                                 pair_sum_high[codeword][j];
    end

    // Zero test
    assign codeword_error[codeword] = |combined[codeword];
  end

  assign codeword_error_valid = &syndrome_valid;

  // Error flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error       <= '0;
      error_valid <= 1'b0;
    end else begin
      error       <= codeword_error & {2{codeword_error_valid}};
      error_valid <= codeword_error_valid;
    end
  end

endmodule
