// ============================================================================
// partition_registers.sv: partition register bank, counter and crossing
// ============================================================================

module partition_registers (
  input  logic        scan_en,

  // Ring side
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        register_write,
  input  logic [7:0]  register_address,
  output logic [15:0] register_read_data,

  // Main side
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  slot_locked,
  input  logic [15:0] slot_lane,
  input  logic [3:0]  lock_lost
);

  // Register map
  localparam logic [7:0] ADDRESS_LOCK            = 8'h00;
  localparam logic [7:0] ADDRESS_LANE_NUMBERS    = 8'h01;
  localparam logic [7:0] ADDRESS_LOCK_LOSS_COUNT = 8'h02;

  // Status word: counter, lane numbers, lock
  localparam int STATUS_WIDTH = 36;

  logic                    clear_pending;
  logic                    config_load;
  logic                    config_out;
  logic                    config_update;
  logic [2:0]              lock_loss_step;
  logic [15:0]             lock_loss_count;
  logic [STATUS_WIDTH-1:0] status_in;
  logic [STATUS_WIDTH-1:0] status_out;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  // Counter clear waits for the next handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      clear_pending <= 1'b0;
    end else if (register_write && register_address == ADDRESS_LOCK_LOSS_COUNT) begin
      clear_pending <= 1'b1;
    end else if (config_load) begin
      clear_pending <= 1'b0;
    end
  end

  register_crossing #(
    .CONFIG_WIDTH (1),
    .CONFIG_RESET (1'b0),
    .STATUS_WIDTH (STATUS_WIDTH)
  ) u_crossing (
    .scan_en       (scan_en),
    .ring_clk      (ring_clk),
    .ring_reset_n  (ring_reset_n),
    .config_in     (clear_pending),
    .config_load   (config_load),
    .status_out    (status_out),
    .clk           (clk),
    .reset_n       (reset_n),
    .config_out    (config_out),
    .config_update (config_update),
    .status_in     (status_in)
  );

  // ==========================================================================
  // Main side
  // ==========================================================================

  // Slots that lose lock in the same cycle are all counted
  assign lock_loss_step = 3'(lock_lost[0]) + 3'(lock_lost[1]) + 3'(lock_lost[2]) + 3'(lock_lost[3]);

  event_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (3),
    .SATURATE   (1'b1)
  ) u_lock_loss_count (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .clear   (config_out && config_update),
    .step    (lock_loss_step),
    .count   (lock_loss_count)
  );

  assign status_in = {lock_loss_count, slot_lane, slot_locked};

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (register_address)
      ADDRESS_LOCK:            register_read_data = {12'h000, status_out[3:0]};
      ADDRESS_LANE_NUMBERS:    register_read_data = status_out[19:4];
      ADDRESS_LOCK_LOSS_COUNT: register_read_data = status_out[35:20];
      default:                 register_read_data = 16'h0000;
    endcase
  end

endmodule
