// ============================================================================
// poison_broadcast.sv: poison decision flops for the four partitions
// ============================================================================

module poison_broadcast (
  input  logic            clk,
  input  logic            reset_n,

  input  logic [1:0]      codeword_error,
  input  logic            codeword_error_valid,
  input  logic            poison_enable,
  input  logic            poison_all,

  // One copy per partition, placed at its port
  output logic [3:0][1:0] poison,
  output logic [3:0]      poison_valid
);

  logic [1:0] poison_next;

  // Forced poison marks both codewords of every pair, in error or not
  assign poison_next = {2{codeword_error_valid}} & ((codeword_error & {2{poison_enable}}) | {2{poison_all}});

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
