// ============================================================================
// delay_line.sv: logical lane words held for the poison decision
// ============================================================================

module delay_line
  import belluno_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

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

  // The transmit flop is the sixth cycle after the logical lane flop
  localparam int STAGES = LANE_DELAY_CYCLES - 1;

  logic [STAGES-1:0][99:0] data_stage;
  logic [STAGES-1:0][7:0]  pos_stage;
  logic [STAGES-1:0]       valid_stage;

  // Data and position
  always_ff @(posedge clk) begin
    data_stage[0] <= data_in;
    pos_stage[0]  <= pos_in;
    for (int stage = 1; stage < STAGES; stage++) begin
      data_stage[stage] <= data_stage[stage-1];
      pos_stage[stage]  <= pos_stage[stage-1];
    end
  end

  // Valid. A fall of valid_in ends alignment, and the pair that was arriving
  // then never gets a decision, so every word still held is dropped with it.
  always_ff @(posedge clk) begin
    if (!reset_n || !valid_in) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-2:0], 1'b1};
    end
  end

  assign data_first = data_stage[0];
  assign data_out   = data_stage[STAGES-1];
  assign pos_out    = pos_stage[STAGES-1];
  assign valid_out  = valid_stage[STAGES-1];

endmodule
