// ============================================================================
// belluno_fec.sv: syndrome check and poison block top level
// ============================================================================

module belluno_fec
  import belluno_pkg::*;
(
  // Main clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Line and host lanes
  input  logic [399:0] rx_data,
  input  logic [3:0]   rx_valid,
  output logic [399:0] tx_data,
  output logic [3:0]   tx_valid,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         ring_out_ready,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  logic                                  main_reset_n;
  logic                                  ring_reset_n;
  logic                                  spine_reset_n;
  logic                                  spine_ring_reset_n;
  logic [3:0]                            partition_reset_n;
  logic [3:0]                            partition_ring_reset_n;

  logic [399:0]                          slot_data;
  logic [15:0]                           slot_locked;
  logic [63:0]                           slot_lane;
  logic [15:0]                           slot_marker;
  logic [79:0]                           slot_offset;
  logic                                  deskew_arm;
  logic                                  read_start;
  logic                                  lane_valid;
  logic [7:0]                            lane_pos;
  logic [255:0]                          lane_select;
  logic [399:0]                          lane_data;

  logic                                  all_locked;
  logic                                  lanes_unique;
  logic                                  aligned;
  logic                                  skew_refused;
  logic [11:0]                           skew_bits;
  logic                                  align_lost;

  logic [3:0][2*SYNDROME_WIDTH-1:0]      syndrome;
  logic [3:0]                            syndrome_valid;
  logic [1:0]                            codeword_error;
  logic                                  codeword_error_valid;
  logic [1:0]                            error;
  logic                                  error_valid;
  logic [3:0][1:0]                       poison;
  logic [3:0]                            poison_valid;

  logic [15:0]                           am_interval;
  logic                                  poison_enable;
  logic                                  poison_all;
  logic                                  config_valid;

  logic                                  spine_ring_ready;
  logic                                  register_write;
  logic [7:0]                            register_address;
  logic [15:0]                           register_write_data;
  logic [15:0]                           register_read_data;
  logic [3:0]                            partition_ring_valid;
  logic [3:0][15:0]                      partition_ring_data;
  logic [3:0]                            partition_ring_ready;
  logic [3:0]                            ring_scan;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_main_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (main_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  // One registered copy for each place, so that all five leave reset together
  always_ff @(posedge clk) begin
    spine_reset_n     <= main_reset_n;
    partition_reset_n <= {4{main_reset_n}};
  end

  always_ff @(posedge ring_clk) begin
    spine_ring_reset_n     <= ring_reset_n;
    partition_ring_reset_n <= {4{ring_reset_n}};
  end

  // ==========================================================================
  // Deskew and reorder
  // ==========================================================================

  deskew_control u_deskew_control (
    .clk          (clk),
    .reset_n      (spine_reset_n),
    .config_valid (config_valid),
    .slot_locked  (slot_locked),
    .slot_lane    (slot_lane),
    .slot_marker  (slot_marker),
    .slot_offset  (slot_offset),
    .deskew_arm   (deskew_arm),
    .read_start   (read_start),
    .lane_valid   (lane_valid),
    .lane_pos     (lane_pos),
    .lane_select  (lane_select),
    .all_locked   (all_locked),
    .lanes_unique (lanes_unique),
    .aligned      (aligned),
    .skew_refused (skew_refused),
    .skew_bits    (skew_bits),
    .align_lost   (align_lost)
  );

  reorder_crossbar u_reorder_crossbar (
    .clk         (clk),
    .slot_data   (slot_data),
    .lane_select (lane_select),
    .lane_data   (lane_data)
  );

  // ==========================================================================
  // Syndrome combine and poison
  // ==========================================================================

  syndrome_combine u_syndrome_combine (
    .clk                  (clk),
    .reset_n              (spine_reset_n),
    .syndrome             (syndrome),
    .syndrome_valid       (syndrome_valid),
    .codeword_error       (codeword_error),
    .codeword_error_valid (codeword_error_valid),
    .error                (error),
    .error_valid          (error_valid)
  );

  poison_broadcast u_poison_broadcast (
    .clk                  (clk),
    .reset_n              (spine_reset_n),
    .codeword_error       (codeword_error),
    .codeword_error_valid (codeword_error_valid),
    .poison_enable        (poison_enable),
    .poison_all           (poison_all),
    .poison               (poison),
    .poison_valid         (poison_valid)
  );

  // ==========================================================================
  // Spine registers
  // ==========================================================================

  ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_reset_n        (spine_ring_reset_n),
    .node_id             (3'd4),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_in_ready       (spine_ring_ready),
    .ring_out_valid      (partition_ring_valid[0]),
    .ring_out_data       (partition_ring_data[0]),
    .ring_out_ready      (partition_ring_ready[0]),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  // The registered reset copy lags the pin by a cycle, so ready also follows
  // the synchronizer, which asserts with the pin.
  assign ring_in_ready = spine_ring_ready && ring_reset_n;

  spine_registers u_registers (
    .scan_en              (scan_en),
    .ring_clk             (ring_clk),
    .ring_reset_n         (spine_ring_reset_n),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_write_data  (register_write_data),
    .register_read_data   (register_read_data),
    .clk                  (clk),
    .reset_n              (spine_reset_n),
    .all_locked           (all_locked),
    .lanes_unique         (lanes_unique),
    .aligned              (aligned),
    .skew_refused         (skew_refused),
    .skew_bits            (skew_bits),
    .align_lost           (align_lost),
    .codeword_error       (error),
    .codeword_error_valid (error_valid),
    .am_interval          (am_interval),
    .poison_enable        (poison_enable),
    .poison_all           (poison_all),
    .config_valid         (config_valid)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Chain 4 passes the ring_clk chains of the partitions in ring order
  assign ring_scan[0] = scan_in[4];

  lane_partition u_part0 (
    .rx_data        (rx_data[99:0]),
    .rx_valid       (rx_valid[0]),
    .tx_data        (tx_data[99:0]),
    .tx_valid       (tx_valid[0]),
    .slot_data      (slot_data[99:0]),
    .slot_locked    (slot_locked[3:0]),
    .slot_lane      (slot_lane[15:0]),
    .slot_marker    (slot_marker[3:0]),
    .slot_offset    (slot_offset[19:0]),
    .deskew_arm     (deskew_arm),
    .read_start     (read_start),
    .lane_data      (lane_data[99:0]),
    .lane_valid     (lane_valid),
    .lane_pos       (lane_pos),
    .syndrome       (syndrome[0]),
    .syndrome_valid (syndrome_valid[0]),
    .poison         (poison[0]),
    .poison_valid   (poison_valid[0]),
    .am_interval    (am_interval),
    .config_valid   (config_valid),
    .node_id        (3'd0),
    .ring_in_valid  (partition_ring_valid[0]),
    .ring_in_data   (partition_ring_data[0]),
    .ring_in_ready  (partition_ring_ready[0]),
    .ring_out_valid (partition_ring_valid[1]),
    .ring_out_data  (partition_ring_data[1]),
    .ring_out_ready (partition_ring_ready[1]),
    .clk            (clk),
    .ring_clk       (ring_clk),
    .reset_n        (partition_reset_n[0]),
    .ring_reset_n   (partition_ring_reset_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({ring_scan[0], scan_in[0]}),
    .scan_out       ({ring_scan[1], scan_out[0]})
  );

  lane_partition u_part1 (
    .rx_data        (rx_data[199:100]),
    .rx_valid       (rx_valid[1]),
    .tx_data        (tx_data[199:100]),
    .tx_valid       (tx_valid[1]),
    .slot_data      (slot_data[199:100]),
    .slot_locked    (slot_locked[7:4]),
    .slot_lane      (slot_lane[31:16]),
    .slot_marker    (slot_marker[7:4]),
    .slot_offset    (slot_offset[39:20]),
    .deskew_arm     (deskew_arm),
    .read_start     (read_start),
    .lane_data      (lane_data[199:100]),
    .lane_valid     (lane_valid),
    .lane_pos       (lane_pos),
    .syndrome       (syndrome[1]),
    .syndrome_valid (syndrome_valid[1]),
    .poison         (poison[1]),
    .poison_valid   (poison_valid[1]),
    .am_interval    (am_interval),
    .config_valid   (config_valid),
    .node_id        (3'd1),
    .ring_in_valid  (partition_ring_valid[1]),
    .ring_in_data   (partition_ring_data[1]),
    .ring_in_ready  (partition_ring_ready[1]),
    .ring_out_valid (partition_ring_valid[2]),
    .ring_out_data  (partition_ring_data[2]),
    .ring_out_ready (partition_ring_ready[2]),
    .clk            (clk),
    .ring_clk       (ring_clk),
    .reset_n        (partition_reset_n[1]),
    .ring_reset_n   (partition_ring_reset_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({ring_scan[1], scan_in[1]}),
    .scan_out       ({ring_scan[2], scan_out[1]})
  );

  lane_partition u_part2 (
    .rx_data        (rx_data[299:200]),
    .rx_valid       (rx_valid[2]),
    .tx_data        (tx_data[299:200]),
    .tx_valid       (tx_valid[2]),
    .slot_data      (slot_data[299:200]),
    .slot_locked    (slot_locked[11:8]),
    .slot_lane      (slot_lane[47:32]),
    .slot_marker    (slot_marker[11:8]),
    .slot_offset    (slot_offset[59:40]),
    .deskew_arm     (deskew_arm),
    .read_start     (read_start),
    .lane_data      (lane_data[299:200]),
    .lane_valid     (lane_valid),
    .lane_pos       (lane_pos),
    .syndrome       (syndrome[2]),
    .syndrome_valid (syndrome_valid[2]),
    .poison         (poison[2]),
    .poison_valid   (poison_valid[2]),
    .am_interval    (am_interval),
    .config_valid   (config_valid),
    .node_id        (3'd2),
    .ring_in_valid  (partition_ring_valid[2]),
    .ring_in_data   (partition_ring_data[2]),
    .ring_in_ready  (partition_ring_ready[2]),
    .ring_out_valid (partition_ring_valid[3]),
    .ring_out_data  (partition_ring_data[3]),
    .ring_out_ready (partition_ring_ready[3]),
    .clk            (clk),
    .ring_clk       (ring_clk),
    .reset_n        (partition_reset_n[2]),
    .ring_reset_n   (partition_ring_reset_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({ring_scan[2], scan_in[2]}),
    .scan_out       ({ring_scan[3], scan_out[2]})
  );

  lane_partition u_part3 (
    .rx_data        (rx_data[399:300]),
    .rx_valid       (rx_valid[3]),
    .tx_data        (tx_data[399:300]),
    .tx_valid       (tx_valid[3]),
    .slot_data      (slot_data[399:300]),
    .slot_locked    (slot_locked[15:12]),
    .slot_lane      (slot_lane[63:48]),
    .slot_marker    (slot_marker[15:12]),
    .slot_offset    (slot_offset[79:60]),
    .deskew_arm     (deskew_arm),
    .read_start     (read_start),
    .lane_data      (lane_data[399:300]),
    .lane_valid     (lane_valid),
    .lane_pos       (lane_pos),
    .syndrome       (syndrome[3]),
    .syndrome_valid (syndrome_valid[3]),
    .poison         (poison[3]),
    .poison_valid   (poison_valid[3]),
    .am_interval    (am_interval),
    .config_valid   (config_valid),
    .node_id        (3'd3),
    .ring_in_valid  (partition_ring_valid[3]),
    .ring_in_data   (partition_ring_data[3]),
    .ring_in_ready  (partition_ring_ready[3]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .clk            (clk),
    .ring_clk       (ring_clk),
    .reset_n        (partition_reset_n[3]),
    .ring_reset_n   (partition_ring_reset_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({ring_scan[3], scan_in[3]}),
    .scan_out       ({scan_out[4], scan_out[3]})
  );

endmodule
