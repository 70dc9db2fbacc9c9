// ============================================================================
// transmit_path.sv: logical lane flop, delay, poison and transmit
// ============================================================================

module transmit_path
  import belluno_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [2:0]  node_id,

  // Logical lanes from the spine
  input  logic [99:0] lane_data,
  input  logic        lane_valid,
  input  logic [7:0]  lane_pos,

  // Poison decision from the spine
  input  logic [1:0]  poison,
  input  logic        poison_valid,

  // Host lane
  output logic [99:0] tx_data,
  output logic        tx_valid,

  // Logical lane words for the syndrome engine
  output logic [99:0] lane_word,
  output logic [99:0] lane_word_previous,
  output logic        lane_word_valid,
  output logic [7:0]  lane_word_pos
);

  // Logical lane flop
  always_ff @(posedge clk) begin
    lane_word     <= lane_data;
    lane_word_pos <= lane_pos;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_word_valid <= 1'b0;
    end else begin
      lane_word_valid <= lane_valid;
    end
  end

  // Poison input flops
  logic [1:0] poison_input;
  logic       poison_input_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      poison_input       <= '0;
      poison_input_valid <= 1'b0;
    end else begin
      poison_input       <= poison;
      poison_input_valid <= poison_valid;
    end
  end

  // Delay line
  logic [99:0] delayed_data;
  logic [7:0]  delayed_pos;
  logic        delayed_valid;

  delay_line u_delay_line (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .data_in    (lane_word),
    .pos_in     (lane_word_pos),
    .valid_in   (lane_word_valid),
    .data_first (lane_word_previous),
    .data_out   (delayed_data),
    .pos_out    (delayed_pos),
    .valid_out  (delayed_valid)
  );

  // Poison mux
  logic [99:0] poisoned_data;

  poison_mux u_poison_mux (
    .clk          (clk),
    .reset_n      (reset_n),
    .short_parity (node_id == 3'd0),
    .poison       (poison_input),
    .poison_valid (poison_input_valid),
    .data_in      (delayed_data),
    .pos_in       (delayed_pos),
    .valid_in     (delayed_valid),
    .data_out     (poisoned_data)
  );

  // Transmit gearbox
  tx_gearbox u_tx_gearbox (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (poisoned_data),
    .valid_in (delayed_valid),
    .tx_data  (tx_data),
    .tx_valid (tx_valid)
  );

endmodule
