// ============================================================================
// poison_broadcast.sv: poison decision flops for the four partitions
// ============================================================================

module poison_broadcast (
  input  logic            clk,
  input  logic            reset_n,

  input  logic [1:0]      codeword_error,
  input  logic            codeword_error_valid,
  input  logic            poison_enable,

  // One copy per partition, placed at its port
  output logic [3:0][1:0] poison,
  output logic [3:0]      poison_valid
);

  logic [1:0] poison_next;

  assign poison_next = codeword_error & {2{codeword_error_valid & poison_enable}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      poison       <= '0;
      poison_valid <= '0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        poison[partition]       <= poison_next;
        poison_valid[partition] <= codeword_error_valid;
      end
    end
  end

endmodule
