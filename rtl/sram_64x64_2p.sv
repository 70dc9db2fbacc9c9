// ============================================================================
// sram_64x64_2p.sv: two-port 64x64 register file wrapper
// ============================================================================

module sram_64x64_2p (
  input  logic        clk,
  input  logic        scan_en,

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

  logic        write_clock;
  logic        read_clock;
  logic [63:0] read_word;

  // Port clocks
  // The macro draws its energy on every clock edge, enabled or not, so each
  // port's clock runs only in the cycles in which that port is used.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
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
