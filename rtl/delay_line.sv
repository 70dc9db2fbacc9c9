// ============================================================================
// delay_line.sv: logical lane words held for the poison decision
// ============================================================================

module delay_line
  import belluno_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // From the logical lane flop
  input  logic [99:0] data_in,
  input  logic [7:0]  pos_in,
  input  logic        valid_in,

  // First stage, for the syndrome engine
  output logic [99:0] data_first,

  // Last stage, for the poison mux
  output logic [99:0] data_out,
  output logic [7:0]  pos_out,
  output logic        valid_out
);

  // The transmit flop is the sixth cycle after the logical lane flop: one
  // first stage and ENTRIES more cycles.
  localparam int STAGES  = LANE_DELAY_CYCLES - 1;
  localparam int ENTRIES = STAGES - 1;

  // ==========================================================================
  // First stage
  // ==========================================================================

  logic [99:0] data_stage;
  logic [7:0]  pos_stage;

  always_ff @(posedge clk) begin
    data_stage <= data_in;
    pos_stage  <= pos_in;
  end

  // ==========================================================================
  // Entries written in turn
  // ==========================================================================

  // The select names the entry that the next edge writes. That entry holds
  // the word written ENTRIES - 1 edges ago, which is the oldest and the one
  // sent on, so each entry takes one edge in ENTRIES instead of every edge.
  // The rotation refills entry 0 whenever the other bits are clear, so a
  // select that scan left with no bit or several bits set is one-hot again
  // within ENTRIES edges.
  logic [ENTRIES-1:0]        write_select;
  logic [ENTRIES-1:0]        entry_clock;
  logic [ENTRIES-1:0][99:0]  data_entry;
  logic [ENTRIES-1:0][7:0]   pos_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= ENTRIES'(1);
    end else begin
      write_select <= {write_select[ENTRIES-2:0], ~|write_select[ENTRIES-2:0]};
    end
  end

  // One gate for each lane word of an entry and one for its position, so
  // that each gate clocks about as many flip-flops as one leaf of the tree.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic lane_clock;

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (write_select[entry]),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        data_entry[entry][25*lane +: 25] <= data_stage[25*lane +: 25];
      end
    end

    clock_gate u_pos_gate (
      .clk         (clk),
      .enable      (write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      pos_entry[entry] <= pos_stage;
    end
  end

  always_comb begin
    data_out = '0;
    pos_out  = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      data_out = data_out | (data_entry[entry] & {100{write_select[entry]}});
      pos_out  = pos_out  | (pos_entry[entry]  & {8{write_select[entry]}});
    end
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  // A fall of valid_in ends alignment, and the pair that was arriving then
  // never gets a decision, so every word still held is dropped with it.
  logic [STAGES-1:0] valid_stage;

  always_ff @(posedge clk) begin
    if (!reset_n || !valid_in) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-2:0], 1'b1};
    end
  end

  assign data_first = data_stage;
  assign valid_out  = valid_stage[STAGES-1];

endmodule
