// ============================================================================
// spine_registers.sv: spine register bank, counters and crossings
// ============================================================================

module spine_registers
  import belluno_pkg::*;
(
  input  logic        scan_en,

  // Ring side
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        register_write,
  input  logic [7:0]  register_address,
  input  logic [15:0] register_write_data,
  output logic [15:0] register_read_data,

  // Main side
  input  logic        clk,
  input  logic        reset_n,
  input  logic        all_locked,
  input  logic        lanes_unique,
  input  logic        aligned,
  input  logic        skew_refused,
  input  logic [11:0] skew_bits,
  input  logic        align_lost,
  input  logic [1:0]  codeword_error,
  input  logic        codeword_error_valid,
  output logic [15:0] am_interval,
  output logic        poison_enable,
  output logic        poison_all,
  output logic        config_valid
);

  // Register map
  localparam logic [7:0]  ADDRESS_ID               = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL          = 8'h01;
  localparam logic [7:0]  ADDRESS_AM_INTERVAL      = 8'h02;
  localparam logic [7:0]  ADDRESS_STATUS           = 8'h03;
  localparam logic [7:0]  ADDRESS_SKEW             = 8'h04;
  localparam logic [7:0]  ADDRESS_POISON_COUNT     = 8'h05;
  localparam logic [7:0]  ADDRESS_CODEWORD_COUNT   = 8'h06;
  localparam logic [7:0]  ADDRESS_ALIGN_LOSS_COUNT = 8'h07;
  localparam logic [15:0] ID_VALUE                 = 16'hFEC4;

  // Configuration word: forced poison, counter clears, interval, poison enable
  localparam int          CONFIG_WIDTH = 21;
  localparam logic [20:0] CONFIG_RESET = {1'b0, 3'b000, AM_INTERVAL_RESET, 1'b1};

  // Status word: three counters, skew, five status bits
  localparam int STATUS_WIDTH = 65;

  logic                    control_write;
  logic                    interval_write;
  logic                    bank_clock;
  logic                    poison_enable_register;
  logic                    poison_all_register;
  logic [15:0]             am_interval_register;
  logic [2:0]              clear_write;
  logic [2:0]              clear_pending;
  logic                    config_load;
  logic [CONFIG_WIDTH-1:0] config_in;
  logic [CONFIG_WIDTH-1:0] config_out;
  logic                    config_update;
  logic [2:0]              clear;
  logic [1:0]              error_count;
  logic [1:0]              poison_step;
  logic [1:0]              codeword_step;
  logic [15:0]             poison_count;
  logic [15:0]             codeword_count;
  logic [15:0]             align_loss_count;
  logic [STATUS_WIDTH-1:0] status_in;
  logic [STATUS_WIDTH-1:0] status_out;

  // ==========================================================================
  // Ring side registers
  // ==========================================================================

  // Intervals below the minimum are refused
  assign control_write  = register_write && register_address == ADDRESS_CONTROL;
  assign interval_write = register_write && register_address == ADDRESS_AM_INTERVAL
                          && register_write_data >= AM_INTERVAL_MIN;

  clock_gate u_bank_gate (
    .clk         (ring_clk),
    .enable      (control_write || interval_write || !ring_reset_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    if (!ring_reset_n) begin
      poison_enable_register <= 1'b1;
      poison_all_register    <= 1'b0;
      am_interval_register   <= AM_INTERVAL_RESET;
    end else begin
      if (control_write) begin
        poison_enable_register <= register_write_data[0];
        poison_all_register    <= register_write_data[1];
      end
      if (interval_write) begin
        am_interval_register <= register_write_data;
      end
    end
  end

  // Counter clears wait for the next handshake
  assign clear_write[0] = register_write && register_address == ADDRESS_POISON_COUNT;
  assign clear_write[1] = register_write && register_address == ADDRESS_CODEWORD_COUNT;
  assign clear_write[2] = register_write && register_address == ADDRESS_ALIGN_LOSS_COUNT;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      clear_pending <= 3'b000;
    end else begin
      clear_pending <= clear_write | (clear_pending & {3{!config_load}});
    end
  end

  // ==========================================================================
  // Crossing
  // ==========================================================================

  assign config_in = {poison_all_register, clear_pending, am_interval_register, poison_enable_register};

  register_crossing #(
    .CONFIG_WIDTH (CONFIG_WIDTH),
    .CONFIG_RESET (CONFIG_RESET),
    .STATUS_WIDTH (STATUS_WIDTH)
  ) u_crossing (
    .scan_en       (scan_en),
    .ring_clk      (ring_clk),
    .ring_reset_n  (ring_reset_n),
    .config_in     (config_in),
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

  assign poison_enable = config_out[0];
  assign poison_all    = config_out[20];
  assign am_interval   = config_out[16:1];
  assign clear         = config_out[19:17] & {3{config_update}};

  // Shadows hold the ring's values from the first update after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_valid <= 1'b0;
    end else if (config_update) begin
      config_valid <= 1'b1;
    end
  end

  // Counters, two codewords per pair
  assign error_count   = 2'(codeword_error[0]) + 2'(codeword_error[1]);
  assign poison_step   = codeword_error_valid ? error_count : 2'd0;
  assign codeword_step = codeword_error_valid ? 2'd2 : 2'd0;

  event_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (2),
    .SATURATE   (1'b1)
  ) u_poison_count (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .clear   (clear[0]),
    .step    (poison_step),
    .count   (poison_count)
  );

  event_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (2),
    .SATURATE   (1'b0)
  ) u_codeword_count (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .clear   (clear[1]),
    .step    (codeword_step),
    .count   (codeword_count)
  );

  event_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (1),
    .SATURATE   (1'b1)
  ) u_align_loss_count (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .clear   (clear[2]),
    .step    (align_lost),
    .count   (align_loss_count)
  );

  assign status_in = {align_loss_count,
                      codeword_count,
                      poison_count,
                      skew_bits,
                      config_valid,
                      skew_refused,
                      aligned,
                      lanes_unique,
                      all_locked};

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (register_address)
      ADDRESS_ID:               register_read_data = ID_VALUE;
      ADDRESS_CONTROL:          register_read_data = {14'h0000, poison_all_register, poison_enable_register};
      ADDRESS_AM_INTERVAL:      register_read_data = am_interval_register;
      ADDRESS_STATUS:           register_read_data = {11'h000, status_out[4:0]};
      ADDRESS_SKEW:             register_read_data = {4'h0, status_out[16:5]};
      ADDRESS_POISON_COUNT:     register_read_data = status_out[32:17];
      ADDRESS_CODEWORD_COUNT:   register_read_data = status_out[48:33];
      ADDRESS_ALIGN_LOSS_COUNT: register_read_data = status_out[64:49];
      default:                  register_read_data = 16'h0000;
    endcase
  end

endmodule
