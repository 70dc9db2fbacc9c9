// ============================================================================
// deskew_buffer.sv: slot write register, SRAM and read control
// ============================================================================

module deskew_buffer
  import belluno_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Assembled words from the gearbox
  input  logic [49:0] word,
  input  logic        word_finish,
  input  logic        marker_finish,

  // Control
  input  logic        locked,
  input  logic        arm,
  input  logic        read_start,

  // Status and slot word
  output logic        reading,
  output logic        slot_marker,
  output logic [24:0] slot_data
);

  // ==========================================================================
  // Read timing
  // ==========================================================================

  // read_start reaches this unit READ_START_DELAY cycles after the latest
  // slot's marker word entered its write register. FIRST_WORD is then the
  // first word that every slot can deliver in step with the latest slot.
  // Both values must match deskew_control.
  localparam int READ_START_DELAY = 6;
  localparam int FIRST_WORD       = (READ_START_DELAY + 2) / 2;

  typedef enum logic [1:0] {
    SOURCE_REGISTER = 2'd0,
    SOURCE_SPLIT    = 2'd1,
    SOURCE_MEMORY   = 2'd2
  } source_t;

  // ==========================================================================
  // Write side
  // ==========================================================================

  source_t    source_q;
  logic       armed_q;
  logic       writing_q;
  logic       start;
  logic       register_only;
  logic       write_enable_q;
  logic [5:0] write_address_q;
  logic [3:0] elapsed_q;

  // A marker word restarts the buffer at address 0 until reading begins, so
  // a refused attempt is retried on the next marker.
  assign start = marker_finish & armed_q & ~reading;

  assign register_only = reading & (source_q == SOURCE_REGISTER);

  always_ff @(posedge clk) begin
    if (!reset_n || !locked) begin
      armed_q <= 1'b0;
    end else if (arm) begin
      armed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !locked) begin
      writing_q <= 1'b0;
    end else if (start) begin
      writing_q <= 1'b1;
    end
  end

  // A slot that reads its write register never reads its SRAM, so it stops
  // writing there until reading ends.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_marker    <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      slot_marker    <= start;
      write_enable_q <= word_finish & (writing_q | start) & ~register_only;
    end
  end

  always_ff @(posedge clk) begin
    if (word_finish) begin
      write_address_q <= start ? 6'd0 : write_address_q + 6'd1;
    end
  end

  // Cycles since the marker word entered the write register
  always_ff @(posedge clk) begin
    if (start) begin
      elapsed_q <= 4'd0;
    end else if (elapsed_q != 4'(READ_START_DELAY + 2)) begin
      elapsed_q <= elapsed_q + 4'd1;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The latest slot reads word w from its write register. A slot one cycle
  // ahead still has the first half there, but the second half is replaced
  // before it is sent, so it reads that half from the SRAM one edge after
  // the word was written. Other slots read both halves from the SRAM.
  source_t    source_start;
  logic       upper_q;
  logic       read_enable_q;
  logic [5:0] read_address_q;
  logic [49:0] read_data;

  always_comb begin
    if (elapsed_q == 4'(READ_START_DELAY)) begin
      source_start = SOURCE_REGISTER;
    end else if (elapsed_q == 4'(READ_START_DELAY + 1)) begin
      source_start = SOURCE_SPLIT;
    end else begin
      source_start = SOURCE_MEMORY;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !locked || arm) begin
      reading  <= 1'b0;
      source_q <= SOURCE_REGISTER;
    end else if (read_start) begin
      reading  <= 1'b1;
      source_q <= source_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upper_q       <= 1'b0;
      read_enable_q <= 1'b0;
    end else if (read_start) begin
      upper_q       <= 1'b1;
      read_enable_q <= (source_start == SOURCE_MEMORY);
    end else begin
      upper_q       <= ~upper_q;
      read_enable_q <= reading & (((source_q == SOURCE_MEMORY) & ~upper_q)
                                | ((source_q == SOURCE_SPLIT) & upper_q));
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_address_q <= 6'(FIRST_WORD);
    end else if (read_enable_q) begin
      read_address_q <= read_address_q + 6'd1;
    end
  end

  sram_64x64_2p u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (word),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Slot word flop
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!upper_q) begin
      slot_data <= (source_q == SOURCE_MEMORY) ? read_data[24:0] : word[24:0];
    end else begin
      slot_data <= (source_q == SOURCE_REGISTER) ? word[49:25] : read_data[49:25];
    end
  end

endmodule
