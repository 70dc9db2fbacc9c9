// ============================================================================
// am_lock.sv: alignment marker search and lock
// ============================================================================

module am_lock
  import belluno_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Slot stream
  input  logic [24:0] raw_word,
  input  logic [24:0] raw_previous,
  input  logic        raw_valid,

  // Configuration
  input  logic        config_valid,
  input  logic [25:0] marker_period,
  input  logic        interval_changed,

  // Expected marker in the next raw word
  output logic        realign,
  output logic [4:0]  realign_offset,

  // Lock status
  output logic        locked,
  output logic [3:0]  lane,
  output logic        lock_lost
);

  typedef enum logic [1:0] {
    SEARCH    = 2'd0,
    CANDIDATE = 2'd1,
    LOCKED    = 2'd2
  } state_t;

  state_t state_q;

  // ==========================================================================
  // Marker window
  // ==========================================================================

  logic [24:0] oldest_q;
  logic        previous_valid_q;
  logic        oldest_valid_q;
  logic [74:0] window;
  logic        window_valid;
  logic [24:0] match;

  always_ff @(posedge clk) begin
    oldest_q <= raw_previous;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_valid_q <= 1'b0;
      oldest_valid_q   <= 1'b0;
    end else begin
      previous_valid_q <= raw_valid;
      oldest_valid_q   <= previous_valid_q;
    end
  end

  assign window       = {raw_word, raw_previous, oldest_q};
  assign window_valid = raw_valid & previous_valid_q & oldest_valid_q;

  // Marker compare at every offset of the oldest word
  always_comb begin
    for (int o = 0; o < 25; o++) begin
      match[o] = (window[o +: 32] == MARKER_COMMON)
               & (window[o + 32 +: 4] == ~window[o + 36 +: 4]);
    end
  end

  // ==========================================================================
  // Search (gated while not searching)
  // ==========================================================================

  logic        searching;
  logic        search_enable;
  logic        search_clk;
  logic [1:0]  search_age_q;
  logic [24:0] match_q;
  logic        found_q;
  logic [4:0]  found_offset_q;
  logic [3:0]  found_lane_q;
  logic [24:0] lowest_match;
  logic [4:0]  first_offset;
  logic [3:0]  first_lane;
  logic [49:0] lane_window;

  assign searching     = (state_q == SEARCH);
  assign search_enable = searching | ~reset_n;

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // The gated stages hold old values while the slot tracks a marker, so a
  // find counts only after two searching cycles have refilled both stages.
  always_ff @(posedge clk) begin
    if (!reset_n || !searching) begin
      search_age_q <= 2'd0;
    end else if (search_age_q != 2'd2) begin
      search_age_q <= search_age_q + 2'd1;
    end
  end

  // Stage 1: match flags
  always_ff @(posedge search_clk) begin
    if (!reset_n) begin
      match_q <= '0;
    end else begin
      match_q <= window_valid ? match : '0;
    end
  end

  // Stage 2: lowest offset, its lane number
  // The lane field of a marker at offset o of the word now in oldest_q sits
  // at offset o + 7 of {raw_previous, oldest_q} one cycle later.
  assign lane_window = {raw_previous, oldest_q};

  always_comb begin
    logic seen;
    seen         = 1'b0;
    first_offset = '0;
    first_lane   = '0;
    for (int o = 0; o < 25; o++) begin
      lowest_match[o] = match_q[o] & ~seen;
      seen           = seen | match_q[o];
      if (lowest_match[o]) begin
        first_offset = first_offset | 5'(o);
        first_lane   = first_lane | lane_window[o + 7 +: 4];
      end
    end
  end

  always_ff @(posedge search_clk) begin
    if (!reset_n) begin
      found_q <= 1'b0;
    end else begin
      found_q <= |match_q;
    end
  end

  always_ff @(posedge search_clk) begin
    found_offset_q <= first_offset;
    found_lane_q   <= first_lane;
  end

  // ==========================================================================
  // Expected marker position
  // ==========================================================================

  // countdown_q counts the bits from the start of the next raw word to the
  // expected marker. A find at offset o of the word four cycles back starts
  // it at 680 x interval + o - 150 = marker_period + o - 125.
  logic [25:0] countdown_q;
  logic        marker_next_q;
  logic        tracking;
  logic        find;

  assign tracking = (state_q == CANDIDATE) | (state_q == LOCKED);
  assign find     = searching & (search_age_q == 2'd2) & found_q;

  always_ff @(posedge clk) begin
    if (find) begin
      countdown_q <= marker_period + 26'(found_offset_q) - 26'd125;
    end else if (marker_next_q) begin
      countdown_q <= countdown_q + marker_period;
    end else begin
      countdown_q <= countdown_q - 26'd25;
    end
  end

  // marker_next_q is countdown_q < 25, decided a cycle early. With an
  // interval of at least 10, a find or a reload leaves the counter far above
  // 25, and a count of 25 brings it below 25 only from below 50.
  always_ff @(posedge clk) begin
    marker_next_q <= !find && !marker_next_q && (countdown_q < 26'd50);
  end

  assign realign        = tracking & marker_next_q;
  assign realign_offset = countdown_q[4:0];

  // ==========================================================================
  // Marker check at the expected position
  // ==========================================================================

  // The expected marker reaches oldest_q three cycles after realign.
  logic [2:0]  check_due_q;
  logic [4:0]  check_offset_q [3];
  logic [4:0]  check_offset;
  logic        check_done_q;
  logic        check_pass_q;
  logic        check_match;
  logic [3:0]  check_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_due_q <= 3'b000;
    end else begin
      check_due_q <= {check_due_q[1:0], realign};
    end
  end

  always_ff @(posedge clk) begin
    check_offset_q[0] <= countdown_q[4:0];
    check_offset_q[1] <= check_offset_q[0];
    check_offset_q[2] <= check_offset_q[1];
  end

  assign check_offset = check_offset_q[2];

  always_comb begin
    check_match = 1'b0;
    check_lane  = '0;
    for (int o = 0; o < 25; o++) begin
      if (check_offset == 5'(o)) begin
        check_match = match[o];
        check_lane  = window[o + 32 +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_done_q <= 1'b0;
      check_pass_q <= 1'b0;
    end else begin
      check_done_q <= check_due_q[2];
      check_pass_q <= check_match & (check_lane == lane);
    end
  end

  // ==========================================================================
  // Lock state
  // ==========================================================================

  logic [1:0] misses_q;
  logic       drop;

  // A new interval makes every expected place wrong, and a slot waiting on
  // the old one could wait 4096 pairs, so the slot searches again at once.
  assign drop = !config_valid || !raw_valid || interval_changed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q   <= SEARCH;
      locked    <= 1'b0;
      lane      <= '0;
      misses_q  <= 2'd0;
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= 1'b0;
      if (drop) begin
        state_q   <= SEARCH;
        locked    <= 1'b0;
        lock_lost <= locked;
      end else begin
        case (state_q)
          SEARCH: begin
            if (find) begin
              state_q  <= CANDIDATE;
              lane     <= found_lane_q;
              misses_q <= 2'd0;
            end
          end
          CANDIDATE: begin
            if (check_done_q) begin
              if (check_pass_q) begin
                state_q <= LOCKED;
                locked  <= 1'b1;
              end else begin
                state_q <= SEARCH;
              end
            end
          end
          default: begin
            if (check_done_q) begin
              if (!check_pass_q && misses_q == 2'd2) begin
                state_q   <= SEARCH;
                locked    <= 1'b0;
                lock_lost <= 1'b1;
              end else if (check_pass_q) begin
                misses_q <= 2'd0;
              end else begin
                misses_q <= misses_q + 2'd1;
              end
            end
          end
        endcase
      end
    end
  end

endmodule
