// ============================================================================
// tx_gearbox.sv: logical lane interleave and transmit flop
// ============================================================================

module tx_gearbox (
  input  logic        clk,
  input  logic        reset_n,

  // Logical lane 4p+s in bits 25s+24:25s
  input  logic [99:0] data_in,
  input  logic        valid_in,

  output logic [99:0] tx_data,
  output logic        tx_valid
);

  logic [99:0] interleaved;

  // Bit 4i+s of the host lane word is bit i of slot s
  always_comb begin
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      for (int slot = 0; slot < 4; slot++) begin
        interleaved[4*bit_index + slot] = data_in[25*slot + bit_index];
      end
    end
  end

  // Transmit flop, idle words are all zeros
  always_ff @(posedge clk) begin
    if (!reset_n || !valid_in) begin
      tx_data <= '0;
    end else begin
      tx_data <= interleaved;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= valid_in;
    end
  end

endmodule
