// ============================================================================
// sram_64x64_2p.sv: two-port 64x64 register file wrapper
// ============================================================================

module sram_64x64_2p (
  input  logic        clk,

  // Write port
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [49:0] write_data,

  // Read port
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [49:0] read_data
);

  // Bits 63:50 are masked on write and left unread.
  localparam logic [63:0] WRITE_MASK = {14'd0, {50{1'b1}}};

  logic [63:0] read_word;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  ({14'd0, write_data}),
    .wmask_in  (WRITE_MASK),
    .rdata_out (read_word)
  );

  assign read_data = read_word[49:0];

endmodule
