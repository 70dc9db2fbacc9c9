// ============================================================================
// lane_partition.sv: one receive lane, syndrome engine and transmit lane
// ============================================================================

module lane_partition
  import belluno_pkg::*;
(
  // Receive lane
  input  logic [99:0]                 rx_data,
  input  logic                        rx_valid,

  // Transmit lane
  output logic [99:0]                 tx_data,
  output logic                        tx_valid,

  // Slot words and marker status
  output logic [99:0]                 slot_data,
  output logic [3:0]                  slot_locked,
  output logic [15:0]                 slot_lane,
  output logic [3:0]                  slot_marker,
  output logic [19:0]                 slot_offset,
  input  logic                        deskew_arm,
  input  logic                        read_start,

  // Logical lanes
  input  logic [99:0]                 lane_data,
  input  logic                        lane_valid,
  input  logic [7:0]                  lane_pos,

  // Partial syndromes and poison
  output logic [2*SYNDROME_WIDTH-1:0] syndrome,
  output logic                        syndrome_valid,
  input  logic [1:0]                  poison,
  input  logic                        poison_valid,

  // Configuration
  input  logic [15:0]                 am_interval,
  input  logic                        config_valid,
  input  logic [2:0]                  node_id,

  // Register ring
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_in_ready,
  output logic                        ring_out_valid,
  output logic [15:0]                 ring_out_data,
  input  logic                        ring_out_ready,

  // Clocks, resets and test
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        reset_n,
  input  logic                        ring_reset_n,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Test mode and scan inputs serve only the chains that scan insertion adds
  input  logic                        test_mode,
  input  logic [1:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                  scan_out
);

  logic [15:0]  am_interval_input;
  logic         config_valid_input;
  logic [3:0]   lock_lost;
  logic [99:0]  lane_word;
  logic [99:0]  lane_word_previous;
  logic         lane_word_valid;
  logic [7:0]   lane_word_pos;
  logic         register_write;
  logic [7:0]   register_address;
  logic [15:0]  register_read_data;

  // ==========================================================================
  // Configuration input flops
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      am_interval_input  <= AM_INTERVAL_RESET;
      config_valid_input <= 1'b0;
    end else begin
      am_interval_input  <= am_interval;
      config_valid_input <= config_valid;
    end
  end

  // ==========================================================================
  // Receive and deskew
  // ==========================================================================

  receive_path u_receive (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .am_interval  (am_interval_input),
    .config_valid (config_valid_input),
    .deskew_arm   (deskew_arm),
    .read_start   (read_start),
    .slot_data    (slot_data),
    .slot_locked  (slot_locked),
    .slot_lane    (slot_lane),
    .slot_marker  (slot_marker),
    .slot_offset  (slot_offset),
    .lock_lost    (lock_lost)
  );

  // ==========================================================================
  // Syndrome check and transmit
  // ==========================================================================

  transmit_path u_transmit (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .node_id            (node_id),
    .lane_data          (lane_data),
    .lane_valid         (lane_valid),
    .lane_pos           (lane_pos),
    .poison             (poison),
    .poison_valid       (poison_valid),
    .tx_data            (tx_data),
    .tx_valid           (tx_valid),
    .lane_word          (lane_word),
    .lane_word_previous (lane_word_previous),
    .lane_word_valid    (lane_word_valid),
    .lane_word_pos      (lane_word_pos)
  );

  syndrome_engine u_syndrome (
    .clk                (clk),
    .reset_n            (reset_n),
    .lane_word          (lane_word),
    .lane_word_previous (lane_word_previous),
    .lane_word_valid    (lane_word_valid),
    .lane_word_pos      (lane_word_pos),
    .lane_valid         (lane_valid),
    .syndrome           (syndrome),
    .syndrome_valid     (syndrome_valid)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_reset_n        (ring_reset_n),
    .node_id             (node_id),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_in_ready       (ring_in_ready),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_ready      (ring_out_ready),
    .register_write      (register_write),
    .register_address    (register_address),
    /* verilator lint_off PINCONNECTEMPTY */
    // Partition registers are cleared by any write and take no data
    .register_write_data (),
    /* verilator lint_on PINCONNECTEMPTY */
    .register_read_data  (register_read_data)
  );

  partition_registers u_registers (
    .scan_en            (scan_en),
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_read_data (register_read_data),
    .clk                (clk),
    .reset_n            (reset_n),
    .slot_locked        (slot_locked),
    .slot_lane          (slot_lane),
    .lock_lost          (lock_lost)
  );

  // Scan insertion drives these outputs
  assign scan_out = 2'b00;

endmodule
