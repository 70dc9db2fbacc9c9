// ============================================================================
// register_crossing.sv: configuration and snapshot handshake between clocks
// ============================================================================

module register_crossing #(
  parameter int                      CONFIG_WIDTH = 1,
  parameter logic [CONFIG_WIDTH-1:0] CONFIG_RESET = '0,
  parameter int                      STATUS_WIDTH = 1
) (
  input  logic                    scan_en,

  // Ring side
  input  logic                    ring_clk,
  input  logic                    ring_reset_n,
  input  logic [CONFIG_WIDTH-1:0] config_in,
  output logic                    config_load,
  output logic [STATUS_WIDTH-1:0] status_out,

  // Main side
  input  logic                    clk,
  input  logic                    reset_n,
  output logic [CONFIG_WIDTH-1:0] config_out,
  output logic                    config_update,
  input  logic [STATUS_WIDTH-1:0] status_in
);

  logic                    request;
  logic                    request_sync;
  logic                    request_seen;
  logic                    status_load;
  logic                    acknowledge;
  logic                    acknowledge_sync;
  logic                    snapshot_take;
  logic                    capture;
  logic [CONFIG_WIDTH-1:0] config_held;
  logic [STATUS_WIDTH-1:0] status_held;
  logic                    config_held_clock;
  logic                    status_out_clock;
  logic                    config_out_clock;
  logic                    status_held_clock;
  logic                    transfer_stage;
  logic                    release_pending;
  logic                    release_load;
  logic [CONFIG_WIDTH-1:0] config_copy;
  logic                    config_copy_clock;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  // The handshake runs continuously, one transfer each way per cycle of it.
  // A new request is raised only with acknowledge low.
  assign config_load   = ring_reset_n && !request && !acknowledge_sync;
  assign snapshot_take = request && acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (config_load) begin
      request <= 1'b1;
    end else if (snapshot_take) begin
      request <= 1'b0;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Held data has no reset, so that a ring reset cannot change it under a
  // pending request.
  clock_gate u_config_held_gate (
    .clk         (ring_clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_held_clock)
  );

  always_ff @(posedge config_held_clock) begin
    config_held <= config_in;
  end

  // Snapshot registers
  clock_gate u_status_out_gate (
    .clk         (ring_clk),
    .enable      (snapshot_take || !ring_reset_n),
    .test_enable (scan_en),
    .gated_clk   (status_out_clock)
  );

  always_ff @(posedge status_out_clock) begin
    if (!ring_reset_n) begin
      status_out <= '0;
    end else begin
      status_out <= status_held;
    end
  end

  // ==========================================================================
  // Main side
  // ==========================================================================

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The handshake runs through a main reset, so that snapshots go on and no
  // acknowledge that the ring side may have seen is withdrawn. On the
  // request's rising edge the held configuration is copied; the status is
  // held two cycles later, so that it already shows the clears that the
  // copy applies, and acknowledge then rises.
  assign capture = request_sync && !request_seen;

  always_ff @(posedge clk) begin
    request_seen   <= request_sync;
    transfer_stage <= capture;
    status_load    <= transfer_stage;
    acknowledge    <= request_sync && (acknowledge || status_load);
  end

  // Last configuration that a handshake brought, during a main reset too
  clock_gate u_config_copy_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (config_copy_clock)
  );

  always_ff @(posedge config_copy_clock) begin
    config_copy <= config_held;
  end

  // Shadows hold their reset value during a main reset. In the first cycle
  // after it they take the last copy, unless a request is captured in that
  // cycle; afterwards each captured request loads them. Every load is
  // followed by the update pulse.
  always_ff @(posedge clk) begin
    release_pending <= !reset_n;
  end

  assign release_load = reset_n && release_pending && !capture;

  clock_gate u_config_out_gate (
    .clk         (clk),
    .enable      (capture || release_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_out_clock)
  );

  always_ff @(posedge config_out_clock) begin
    if (!reset_n) begin
      config_out <= CONFIG_RESET;
    end else if (capture) begin
      config_out <= config_held;
    end else begin
      config_out <= config_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_update <= 1'b0;
    end else begin
      config_update <= capture || release_load;
    end
  end

  // Held status, no reset for the same reason as the held configuration
  clock_gate u_status_held_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_held_clock)
  );

  always_ff @(posedge status_held_clock) begin
    status_held <= status_in;
  end

endmodule
