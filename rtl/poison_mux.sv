// ============================================================================
// poison_mux.sv: parity inversion of poisoned codewords
// ============================================================================

module poison_mux
  import belluno_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // Partition 0 carries three parity symbols per lane, the others four
  input  logic        short_parity,

  // From the poison input flops
  input  logic [1:0]  poison,
  input  logic        poison_valid,

  // From the delay line, logical lane 4p+s in bits 25s+24:25s
  input  logic [99:0] data_in,
  input  logic [7:0]  pos_in,
  input  logic        valid_in,

  output logic [99:0] data_out
);

  // ==========================================================================
  // Parity masks by superframe cycle
  // ==========================================================================

  // Positions past the superframe mask nothing
  typedef logic [255:0][LANE_WORD_BITS-1:0] mask_table_t;

  function automatic mask_table_t parity_masks(int first_bit);
    mask_table_t table_value;
    int          pair_offset;
    table_value = '0;
    for (int cycle = 0; cycle < SUPERFRAME_CYCLES; cycle++) begin
      for (int bit_index = 0; bit_index < LANE_WORD_BITS; bit_index++) begin
        pair_offset = (LANE_WORD_BITS * cycle + bit_index) % PAIR_BITS;
        table_value[cycle][bit_index] = (pair_offset >= first_bit);
      end
    end
    return table_value;
  endfunction

  localparam mask_table_t MASKS_LONG  = parity_masks(PARITY_FIRST_BIT);
  localparam mask_table_t MASKS_SHORT = parity_masks(PARITY_FIRST_BIT_SHORT);

  logic [LANE_WORD_BITS-1:0] parity_mask;

  assign parity_mask = short_parity ? MASKS_SHORT[pos_in] : MASKS_LONG[pos_in];

  // ==========================================================================
  // Decision held over the last three words of the pair
  // ==========================================================================

  logic [1:0] poison_held;
  logic [1:0] poison_active;
  logic       pair_last_word;

  assign pair_last_word = PAIR_END_CYCLES[pos_in];

  // The first parity word meets the decision in the cycle it arrives
  assign poison_active = poison_valid ? poison : poison_held;

  // Cleared after the pair's last word so that a missing decision never reuses an old one
  always_ff @(posedge clk) begin
    if (!reset_n || !valid_in) begin
      poison_held <= '0;
    end else if (pair_last_word) begin
      poison_held <= '0;
    end else begin
      poison_held <= poison_active;
    end
  end

  // ==========================================================================
  // Inversion, codeword A on slots 0 and 2, B on slots 1 and 3
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      data_out[LANE_WORD_BITS*slot +: LANE_WORD_BITS] = data_in[LANE_WORD_BITS*slot +: LANE_WORD_BITS] ^
                                                        (parity_mask & {LANE_WORD_BITS{poison_active[slot % 2]}});
    end
  end

endmodule
