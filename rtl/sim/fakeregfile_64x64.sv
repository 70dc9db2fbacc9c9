// ============================================================================
// fakeregfile_64x64.sv: simulation model of the 64x64 register file
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, output held between reads
  // Both ports run on one clock in this design, so a read of the address
  // written on the same edge is flagged and returns unknown data.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in && wen_in) begin
      assert (waddr_in != raddr_in)
        else $error("fakeregfile_64x64: read and write of address %0d on one edge", raddr_in);
    end
  end

endmodule
