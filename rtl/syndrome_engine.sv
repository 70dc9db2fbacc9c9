// ============================================================================
// syndrome_engine.sv: partial syndromes of both codewords of a pair
// ============================================================================

module syndrome_engine
  import belluno_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // Logical lanes 4p to 4p+3 from the logical lane flop, and the words before
  input  logic [99:0]                   lane_word,
  input  logic [99:0]                   lane_word_previous,
  input  logic                          lane_word_valid,
  input  logic [7:0]                    lane_word_pos,

  // Valid of the next lane word, at the logical lane flop's input
  input  logic                          lane_valid,

  // U_j(p) of codeword A in the low half, B in the high half
  output logic [2*SYNDROME_WIDTH-1:0]   syndrome,
  output logic                          syndrome_valid
);

  // ==========================================================================
  // Symbol schedule
  // ==========================================================================

  // Every cycle takes up to three whole symbols of each lane into slots 0 to 2,
  // never two pairs at once. A slot reads the 50-bit window of the previous
  // and current lane words at one of its offsets, so a symbol that straddles
  // two words, or one held back at a pair end, is taken whole. Select bit i
  // of slot s takes offset 5(1 + 2s + i).
  localparam int SLOTS       = 3;
  localparam int OFFSET_STEP = 5;

  typedef struct packed {
    logic [4:0] select_0;
    logic [4:0] select_1;
    logic [3:0] select_2;
    logic       multiply_two;
    logic       multiply_three;
    logic       pair_end;
  } schedule_t;

  // Positions past the superframe select nothing
  typedef schedule_t [255:0] schedule_table_t;

  typedef struct packed {
    schedule_table_t entries;
    logic            fits;
  } schedule_build_t;

  function automatic schedule_build_t build_schedule();
    schedule_build_t  build;
    int               pair_symbols;
    int               next_symbol;
    int               complete;
    int               limit;
    int               taken;
    int               taken_before;
    int               select_index;
    int               sources;
    build        = '0;
    build.fits   = 1'b1;
    pair_symbols = PAIR_BITS / SYMBOL_BITS;
    next_symbol  = 0;
    taken_before = 0;
    for (int cycle = 0; cycle < SUPERFRAME_CYCLES; cycle++) begin
      complete = (LANE_WORD_BITS * (cycle + 1)) / SYMBOL_BITS;
      limit    = (next_symbol / pair_symbols + 1) * pair_symbols;
      if (complete < limit) begin
        limit = complete;
      end
      taken = limit - next_symbol;
      if (taken > SLOTS) begin
        taken = SLOTS;
      end
      for (int slot = 0; slot < taken; slot++) begin
        select_index = (SYMBOL_BITS * (next_symbol + slot) - LANE_WORD_BITS * (cycle - 1)) / OFFSET_STEP - 1 - 2 * slot;
        sources      = (slot < 2) ? 5 : 4;
        build.fits  &= (select_index >= 0 && select_index < sources);
        case (slot)
          0:       build.entries[cycle].select_0[select_index % sources] = 1'b1;
          1:       build.entries[cycle].select_1[select_index % sources] = 1'b1;
          default: build.entries[cycle].select_2[select_index % sources] = 1'b1;
        endcase
      end
      if (next_symbol % pair_symbols != 0) begin
        build.entries[cycle].multiply_two   = (taken_before == 2);
        build.entries[cycle].multiply_three = (taken_before == 3);
        build.fits &= (taken_before == 2 || taken_before == 3);
      end
      next_symbol  = next_symbol + taken;
      taken_before = taken;
      build.entries[cycle].pair_end = (next_symbol % pair_symbols == 0);
    end
    build.fits &= (next_symbol == SUPERFRAME_CYCLES * LANE_WORD_BITS / SYMBOL_BITS);
    return build;
  endfunction

  localparam schedule_build_t SCHEDULE = build_schedule();

  if (!SCHEDULE.fits) begin : g_schedule_error
    $error("symbol schedule does not fit the slot offsets");
  end

  // ==========================================================================
  // Schedule of the next lane word, registered
  // ==========================================================================

  // A word after an invalid one is the first word of a superframe
  logic [7:0] next_pos;
  schedule_t  schedule_active;
  logic       pair_whole;

  always_comb begin
    next_pos = '0;
    if (lane_word_valid && lane_word_pos < 8'(SUPERFRAME_CYCLES - 1)) begin
      next_pos = lane_word_pos + 8'd1;
    end
  end

  // The register takes the next word's valid from the logical lane flop's
  // input, so that no gate stands between it and the window selects.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      schedule_active <= '0;
    end else begin
      schedule_active <= lane_valid ? SCHEDULE.entries[next_pos] : '0;
    end
  end

  // A pair counts only if the word holding its first bit was valid
  logic                        pair_done;
  logic [2*NUM_SYNDROMES-1:0]  symbol_valid;

  assign pair_done = pair_whole && schedule_active.pair_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_whole     <= 1'b0;
      syndrome_valid <= 1'b0;
    end else begin
      pair_whole     <= lane_word_valid && (pair_whole || PAIR_START_CYCLES[lane_word_pos]);
      syndrome_valid <= pair_done;
    end
  end

  // Copies of syndrome_valid, one for each output symbol
  // The outputs are zero outside the decision cycle, so that the long nets to
  // the spine switch once a pair. A copy for each symbol keeps the fanout of
  // every enable on the path to the port at ten.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      symbol_valid <= '0;
    end else begin
      symbol_valid <= {(2*NUM_SYNDROMES){pair_done}};
    end
  end

  // ==========================================================================
  // Slot symbols per lane
  // ==========================================================================

  logic [3:0][SLOTS-1:0][SYMBOL_BITS-1:0] slot_symbol;

  function automatic symbol_t window_select(logic [2*LANE_WORD_BITS-1:0] window, int slot, logic [4:0] select);
    symbol_t symbol;
    symbol = '0;
    for (int index = 0; index < 5; index++) begin
      if (OFFSET_STEP * (1 + 2 * slot + index) + SYMBOL_BITS <= 2 * LANE_WORD_BITS) begin
        symbol = symbol | (window[OFFSET_STEP * (1 + 2 * slot + index) +: SYMBOL_BITS] & {SYMBOL_BITS{select[index]}});
      end
    end
    return symbol;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [2*LANE_WORD_BITS-1:0] window;
      window = {lane_word[LANE_WORD_BITS*lane +: LANE_WORD_BITS], lane_word_previous[LANE_WORD_BITS*lane +: LANE_WORD_BITS]};
      slot_symbol[lane][0] = window_select(window, 0, schedule_active.select_0);
      slot_symbol[lane][1] = window_select(window, 1, schedule_active.select_1);
      slot_symbol[lane][2] = window_select(window, 2, {1'b0, schedule_active.select_2});
    end
  end

  // ==========================================================================
  // Horner step per codeword and syndrome
  // ==========================================================================

  // Slot s of a lane with h' (0 on lanes 0 and 1, 1 on lanes 2 and 3) weighs
  // alpha^(j(8(2-s) + 1-h')). The register holds the running sum times
  // beta^(3-n), beta = alpha^(8j), where n is the number of symbols taken in
  // the last cycle, so a step multiplies it by beta^n: beta^2 shares the
  // matrix of slot 0 on lanes 2 and 3, beta^3 has its own, and a pair's first
  // cycle drops it.
  logic [1:0][NUM_SYNDROMES-1:0][SYMBOL_BITS-1:0] accumulator;

  for (genvar codeword = 0; codeword < 2; codeword++) begin : g_codeword
    for (genvar j = 0; j < NUM_SYNDROMES; j++) begin : g_syndrome
      localparam symbol_matrix_t WEIGHT_EARLY_0 = gf_constant_matrix(17 * j);
      localparam symbol_matrix_t WEIGHT_LATE_0  = gf_constant_matrix(16 * j);
      localparam symbol_matrix_t WEIGHT_EARLY_1 = gf_constant_matrix(9 * j);
      localparam symbol_matrix_t WEIGHT_LATE_1  = gf_constant_matrix(8 * j);
      localparam symbol_matrix_t WEIGHT_EARLY_2 = gf_constant_matrix(j);
      localparam symbol_matrix_t STEP_THREE     = gf_constant_matrix(24 * j);

      symbol_t state_two;
      symbol_t state_three;

      assign state_two   = accumulator[codeword][j] & {SYMBOL_BITS{schedule_active.multiply_two}};
      assign state_three = accumulator[codeword][j] & {SYMBOL_BITS{schedule_active.multiply_three}};

      always_ff @(posedge clk) begin
        accumulator[codeword][j] <= gf_constant_multiply(WEIGHT_EARLY_0, slot_symbol[codeword][0])                 ^
                                    gf_constant_multiply(WEIGHT_LATE_0,  slot_symbol[codeword + 2][0] ^ state_two) ^
                                    gf_constant_multiply(WEIGHT_EARLY_1, slot_symbol[codeword][1])                 ^
                                    gf_constant_multiply(WEIGHT_LATE_1,  slot_symbol[codeword + 2][1])             ^
                                    gf_constant_multiply(WEIGHT_EARLY_2, slot_symbol[codeword][2])                 ^
                                    slot_symbol[codeword + 2][2]                                                   ^
                                    gf_constant_multiply(STEP_THREE, state_three);
      end

      assign syndrome[codeword * SYNDROME_WIDTH + SYMBOL_BITS * j +: SYMBOL_BITS] = accumulator[codeword][j] & {SYMBOL_BITS{symbol_valid[codeword * NUM_SYNDROMES + j]}};
    end
  end

endmodule
