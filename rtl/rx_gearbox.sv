// ============================================================================
// rx_gearbox.sv: receive flop, slot bit alignment, word assembly
// ============================================================================

module rx_gearbox
  import belluno_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Line lane word
  input  logic [99:0]  rx_data,
  input  logic         rx_valid,

  // Word grid from marker lock
  input  logic [3:0]   align_load,
  input  logic [19:0]  align_offset,

  // Slot streams for marker search
  output logic [99:0]  raw_word,
  output logic [99:0]  raw_previous,
  output logic         raw_valid,

  // Assembled 50-bit words and grid state
  output logic [19:0]  offset,
  output logic [199:0] word,
  output logic [3:0]   word_finish,
  output logic [3:0]   marker_finish
);

  // ==========================================================================
  // Receive flop
  // ==========================================================================

  logic [99:0] receive_q;

  always_ff @(posedge clk) begin
    receive_q <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= rx_valid;
    end
  end

  // De-interleave
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 25; i++) begin
        raw_word[25*s + i] = receive_q[4*i + s];
      end
    end
  end

  // ==========================================================================
  // Per-slot alignment and assembly
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_slot

    logic [24:0] previous_q;
    logic [4:0]  offset_q;
    logic        phase_q;
    logic [2:0]  marker_due_q;
    logic [49:0] window;
    logic [24:0] aligned;
    logic [24:0] aligned_q;
    logic [49:0] word_q;
    logic [4:0]  load_offset;
    logic        phase_next;
    logic        aligned_clock;
    logic [1:0]  word_clock;

    assign load_offset = align_offset[5*s +: 5];

    always_ff @(posedge clk) begin
      previous_q <= raw_word[25*s +: 25];
    end

    // Bit alignment
    // Offset 0 takes the newest word whole, so that a marker on a word
    // boundary costs no extra cycle.
    assign window = {raw_word[25*s +: 25], previous_q};

    always_comb begin
      aligned = window[25 +: 25];
      for (int o = 1; o < 25; o++) begin
        if (offset_q == 5'(o)) begin
          aligned = window[o +: 25];
        end
      end
    end

    // Grid control
    // After a load, the first aligned word at the marker follows at once for
    // offset 0 and one cycle later otherwise. The due bits mark the cycle in
    // which the marker's 50-bit word completes.
    assign phase_next = align_load[s] ? (load_offset != 5'd0) : ~phase_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        offset_q     <= 5'd0;
        phase_q      <= 1'b0;
        marker_due_q <= 3'b000;
      end else if (align_load[s]) begin
        offset_q     <= load_offset;
        phase_q      <= phase_next;
        marker_due_q <= (load_offset != 5'd0) ? 3'b100 : 3'b010;
      end else begin
        phase_q      <= phase_next;
        marker_due_q <= marker_due_q >> 1;
      end
    end

    // Word assembly
    // The first half is needed only from the edge on which the phase becomes
    // 1, and the word only on the edge after, so both registers load every
    // other cycle through gates of their own.
    clock_gate u_aligned_gate (
      .clk         (clk),
      .enable      (phase_next),
      .test_enable (scan_en),
      .gated_clk   (aligned_clock)
    );

    // The word register takes two gates, one for each half, so that each
    // gate clocks about as many flip-flops as one leaf of the tree.
    clock_gate u_word_low_gate (
      .clk         (clk),
      .enable      (phase_q),
      .test_enable (scan_en),
      .gated_clk   (word_clock[0])
    );

    clock_gate u_word_high_gate (
      .clk         (clk),
      .enable      (phase_q),
      .test_enable (scan_en),
      .gated_clk   (word_clock[1])
    );

    always_ff @(posedge aligned_clock) begin
      aligned_q <= aligned;
    end

    always_ff @(posedge word_clock[0]) begin
      word_q[24:0] <= aligned_q;
    end

    always_ff @(posedge word_clock[1]) begin
      word_q[49:25] <= aligned;
    end

    assign raw_previous[25*s +: 25] = previous_q;
    assign offset[5*s +: 5]         = offset_q;
    assign word[50*s +: 50]         = word_q;
    assign word_finish[s]           = phase_q;
    assign marker_finish[s]         = marker_due_q[0];

  end

endmodule
