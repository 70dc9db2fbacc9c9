// ============================================================================
// receive_path.sv: partition receive, marker lock and deskew buffers
// ============================================================================

module receive_path
  import belluno_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Line lane
  input  logic [99:0]  rx_data,
  input  logic         rx_valid,

  // Configuration, registered at the partition edge
  input  logic [15:0]  am_interval,
  input  logic         config_valid,

  // Spine control
  input  logic         deskew_arm,
  input  logic         read_start,

  // Slot words and status to the spine
  output logic [99:0]  slot_data,
  output logic [3:0]   slot_locked,
  output logic [15:0]  slot_lane,
  output logic [3:0]   slot_marker,
  output logic [19:0]  slot_offset,

  // Lock loss events for the partition registers
  output logic [3:0]   lock_lost
);

  // ==========================================================================
  // Spine control input flops
  // ==========================================================================

  logic arm_q;
  logic read_start_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arm_q        <= 1'b0;
      read_start_q <= 1'b0;
    end else begin
      arm_q        <= deskew_arm;
      read_start_q <= read_start;
    end
  end

  // ==========================================================================
  // Marker period
  // ==========================================================================

  // marker_period is 680 x interval - 25 bits, the step of each slot's
  // marker countdown. It settles two cycles after a change of the interval,
  // and slots that track a marker drop lock at their next check.
  logic [15:0] interval_q;
  logic        interval_changed_q;
  logic [25:0] marker_period_q;
  logic [25:0] interval_wide;

  assign interval_wide = 26'(interval_q);

  always_ff @(posedge clk) begin
    interval_q      <= am_interval;
    marker_period_q <= (interval_wide << 9) + (interval_wide << 7)
                     + (interval_wide << 5) + (interval_wide << 3) - 26'd25;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      interval_changed_q <= 1'b0;
    end else begin
      interval_changed_q <= (am_interval != interval_q);
    end
  end

  // ==========================================================================
  // Gearbox
  // ==========================================================================

  logic [99:0]  raw_word;
  logic [99:0]  raw_previous;
  logic         raw_valid;
  logic [3:0]   align_load;
  logic [19:0]  align_offset;
  logic [199:0] word;
  logic [3:0]   word_finish;
  logic [3:0]   marker_finish;
  logic [3:0]   realign;
  logic [3:0]   reading;

  rx_gearbox u_rx_gearbox (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .align_load    (align_load),
    .align_offset  (align_offset),
    .raw_word      (raw_word),
    .raw_previous  (raw_previous),
    .raw_valid     (raw_valid),
    .offset        (slot_offset),
    .word          (word),
    .word_finish   (word_finish),
    .marker_finish (marker_finish)
  );

  // The word grid follows every expected marker until the slot reads.
  assign align_load = realign & ~reading;

  // ==========================================================================
  // Slots
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_slot

    am_lock u_am_lock (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .raw_word         (raw_word[25*s +: 25]),
      .raw_previous     (raw_previous[25*s +: 25]),
      .raw_valid        (raw_valid),
      .config_valid     (config_valid),
      .marker_period    (marker_period_q),
      .interval_changed (interval_changed_q),
      .realign          (realign[s]),
      .realign_offset   (align_offset[5*s +: 5]),
      .locked           (slot_locked[s]),
      .lane             (slot_lane[4*s +: 4]),
      .lock_lost        (lock_lost[s])
    );

    deskew_buffer u_deskew_buffer (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .word          (word[50*s +: 50]),
      .word_finish   (word_finish[s]),
      .marker_finish (marker_finish[s]),
      .locked        (slot_locked[s]),
      .arm           (arm_q),
      .read_start    (read_start_q),
      .reading       (reading[s]),
      .slot_marker   (slot_marker[s]),
      .slot_data     (slot_data[25*s +: 25])
    );

  end

endmodule
