// ============================================================================
// scan_bench.sv: scan shift through every chain of one level
// ============================================================================

`timescale 1ns / 1ps

module scan_bench;

`ifdef TOP_LEVEL
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MARGIN = 16;

  logic              clk       = 1'b0;
  logic              ring_clk  = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  // Functional inputs are held at 0 and resets inactive; in shift mode the
  // scan flops take SI alone, so none of them reaches a chain.
`ifdef TOP_LEVEL
  belluno_fec dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .rx_data        ('0),
    .rx_valid       ('0),
    .tx_data        (),
    .tx_valid       (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_in_ready  (),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_out_ready (1'b0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  lane_partition dut (
    .rx_data        ('0),
    .rx_valid       (1'b0),
    .tx_data        (),
    .tx_valid       (),
    .slot_data      (),
    .slot_locked    (),
    .slot_lane      (),
    .slot_marker    (),
    .slot_offset    (),
    .deskew_arm     (1'b0),
    .read_start     (1'b0),
    .lane_data      ('0),
    .lane_valid     (1'b0),
    .lane_pos       ('0),
    .syndrome       (),
    .syndrome_valid (),
    .poison         ('0),
    .poison_valid   (1'b0),
    .am_interval    ('0),
    .config_valid   (1'b0),
    .node_id        ('0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_in_ready  (),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_out_ready (1'b0),
    .clk            (clk),
    .ring_clk       (ring_clk),
    .reset_n        (1'b1),
    .ring_reset_n   (1'b1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------

  // Per chain from the netlist trace: the clock (0 clk, 1 ring_clk), the length
  // (-1 where the trace failed) and the inversion from scan_in to scan_out.
  int          chain_clock    [CHAINS];
  int          chain_length   [CHAINS];
  int          chain_inverted [CHAINS];
  int          flop_limit;
  int unsigned random_state;
  int          failures = 0;

  function automatic int plus_integer(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $fatal(1, "scan bench: missing +%s", name);
    end
    return value;
  endfunction

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  // --------------------------------------------------------------------------
  // Shift of one clock's chains
  // --------------------------------------------------------------------------

  // Each pattern fills the longest chain: all 0, a walking 1, all 1, a walking
  // 0, then random bits twice over. The flush gives the inversion and the
  // walking 1 the length, which must then explain every later bit.
  // Bits are kept in flat arrays, chain by chain, because a push onto one
  // queue of an unpacked array of queues changed the others in the simulator.
  task automatic shift_clock(int clock_index);
    bit stimulus [];
    bit response [];
    bit idle_start [CHAINS];
    int idle_changes [CHAINS];
    int longest;
    int segment;
    int total;
    int base;
    bit inverted;
    int length;
    int mismatches;
    int first_mismatch;
    bit pass;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] == clock_index) begin
        if (chain_length[chain] < 0) begin
          longest = flop_limit;
        end else if (chain_length[chain] > longest) begin
          longest = chain_length[chain];
        end
      end
    end
    segment  = longest + MARGIN;
    total    = 6 * segment;
    stimulus = new[CHAINS * total];
    response = new[CHAINS * total];

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < total; index++) begin
        case (index / segment)
          0:       stimulus[chain * total + index] = 1'b0;
          1:       stimulus[chain * total + index] = (index == segment);
          2:       stimulus[chain * total + index] = 1'b1;
          3:       stimulus[chain * total + index] = (index != 3 * segment);
          default: stimulus[chain * total + index] = random_bit();
        endcase
      end
      idle_start[chain]   = scan_out[chain];
      idle_changes[chain] = 0;
    end

    // Inputs change with the clock low, outputs are read late in the high phase.
    for (int cycle = 0; cycle < total; cycle++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] == clock_index) begin
          scan_in[chain] = stimulus[chain * total + cycle];
        end
      end
      #3;
      if (clock_index == 0) begin
        clk = 1'b1;
      end else begin
        ring_clk = 1'b1;
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] == clock_index) begin
          response[chain * total + cycle] = scan_out[chain];
        end else if (scan_out[chain] !== idle_start[chain]) begin
          idle_changes[chain]++;
        end
      end
      #2;
      clk      = 1'b0;
      ring_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] != clock_index) begin
        if (idle_changes[chain] != 0) begin
          failures++;
          $display("FAIL chain %0d: scan_out changed %0d times while only %0s ran", chain, idle_changes[chain],
                   clock_index ? "ring_clk" : "clk");
        end
        continue;
      end

      base           = chain * total;
      inverted       = response[base + segment - 1];
      length         = -1;
      mismatches     = 0;
      first_mismatch = -1;
      for (int cycle = segment; cycle < 2 * segment; cycle++) begin
        if (response[base + cycle] != inverted) begin
          length = cycle - segment + 1;
          break;
        end
      end
      if (length > 0) begin
        for (int cycle = length - 1; cycle < total; cycle++) begin
          if (response[base + cycle] != (stimulus[base + cycle - length + 1] ^ inverted)) begin
            mismatches++;
            if (first_mismatch < 0) begin
              first_mismatch = cycle;
            end
          end
        end
      end

      pass = (length > 0) && (length == chain_length[chain]) && (inverted == chain_inverted[chain])
             && (mismatches == 0);
      if (!pass) begin
        failures++;
      end
      $display("%0s chain %0d %0s: length %0d (netlist %0d), inverted %0d (netlist %0d), %0d cycles, %0d mismatches%0s",
               pass ? "PASS" : "FAIL", chain, clock_index ? "ring_clk" : "clk", length, chain_length[chain],
               inverted, chain_inverted[chain], total, mismatches,
               (first_mismatch < 0) ? "" : $sformatf(", first at cycle %0d", first_mismatch));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_clock[chain]    = plus_integer($sformatf("clock%0d", chain));
      chain_length[chain]   = plus_integer($sformatf("length%0d", chain));
      chain_inverted[chain] = plus_integer($sformatf("inverted%0d", chain));
    end
    flop_limit   = plus_integer("flop_limit");
    random_state = plus_integer("seed") | 1;

    shift_clock(0);
    shift_clock(1);

    if (failures != 0) begin
      $fatal(1, "scan shift: %0d failures", failures);
    end
    $display("scan shift: every chain passed");
    $finish;
  end

endmodule
