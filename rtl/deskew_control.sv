// ============================================================================
// deskew_control.sv: lane collection, skew measurement, read start
// ============================================================================

module deskew_control
  import belluno_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         config_valid,

  // Slot status from the partitions, slot 4p+i at partition p slot i
  input  logic [15:0]  slot_locked,
  input  logic [63:0]  slot_lane,
  input  logic [15:0]  slot_marker,
  input  logic [79:0]  slot_offset,

  // Slot control to the partitions
  output logic         deskew_arm,
  output logic         read_start,

  // Logical lane control, in step with the crossbar output
  output logic         lane_valid,
  output logic [7:0]   lane_pos,
  output logic [255:0] lane_select,

  // Status
  output logic         all_locked,
  output logic         lanes_unique,
  output logic         aligned,
  output logic         skew_refused,
  output logic [11:0]  skew_bits,
  output logic         align_lost
);

  // ==========================================================================
  // Timing constants
  // ==========================================================================

  // read_start leaves this unit four edges after the latest slot_marker
  // reaches the input flops, and reaches the slots six cycles after that
  // slot's marker word. Slots then read from word FIRST_WORD, whose first
  // half leaves the crossbar six cycles after read_start.
  localparam int          FIRST_WORD      = 4;
  localparam logic [7:0]  POSITION_START  = 8'(2 * FIRST_WORD - 6);
  localparam logic [7:0]  POSITION_LAST   = 8'(SUPERFRAME_CYCLES - 1);
  localparam logic [11:0] WINDOW_END_BITS = 12'(25 * WINDOW_CYCLES);
  localparam logic [11:0] SKEW_LIMIT      = 12'(SKEW_LIMIT_BITS);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    ARMED   = 2'd1,
    ALIGNED = 2'd2
  } state_t;

  state_t state_q;

  // ==========================================================================
  // Input flops
  // ==========================================================================

  logic [15:0] locked_q;
  logic [63:0] lane_q;
  logic [15:0] marker_q;
  logic [79:0] offset_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      locked_q <= '0;
      marker_q <= '0;
    end else begin
      locked_q <= slot_locked;
      marker_q <= slot_marker;
    end
  end

  always_ff @(posedge clk) begin
    lane_q   <= slot_lane;
    offset_q <= slot_offset;
  end

  // ==========================================================================
  // Lock collection and lane order
  // ==========================================================================

  logic [15:0] lane_present;
  logic        ready;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      for (int s = 0; s < 16; s++) begin
        lane_select[16*q + s] <= (lane_q[4*s +: 4] == 4'(q));
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      lane_present[q] = |lane_select[16*q +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      all_locked   <= 1'b0;
      lanes_unique <= 1'b0;
    end else begin
      all_locked   <= &locked_q;
      lanes_unique <= &lane_present;
    end
  end

  assign ready = all_locked & lanes_unique & config_valid;

  // ==========================================================================
  // Arrival window
  // ==========================================================================

  // A slot's arrival is 25 x its marker cycle plus its phase, where phase
  // 1 to 24 is the marker offset and offset 0 counts as phase 25 because
  // that word is complete one cycle earlier. The skew is the last cycle's
  // latest phase minus the first cycle's earliest phase, plus 25 bits for
  // each cycle between them.
  logic [24:0] pulse_phases;
  logic        any_pulse;
  logic        window_open_q;
  logic [11:0] window_bits_q;
  logic [15:0] arrived_q;
  logic [15:0] arrived_next;
  logic [24:0] first_phases_q;
  logic [24:0] last_phases_q;
  logic [11:0] last_bits_q;
  logic        complete_q;

  always_comb begin
    pulse_phases = '0;
    for (int s = 0; s < 16; s++) begin
      for (int p = 0; p < 25; p++) begin
        if (marker_q[s] && (offset_q[5*s +: 5] == 5'((p + 1) % 25))) begin
          pulse_phases[p] = 1'b1;
        end
      end
    end
  end

  // The window holds cycles 0 to WINDOW_CYCLES - 1 after its first pulse.
  // A pulse after that opens the next window.
  logic window_live;

  assign any_pulse    = |marker_q;
  assign window_live  = window_open_q & (window_bits_q != WINDOW_END_BITS);
  assign arrived_next = (window_live ? arrived_q : 16'd0) | marker_q;

  always_ff @(posedge clk) begin
    if (!reset_n || state_q != ARMED) begin
      window_open_q <= 1'b0;
      complete_q    <= 1'b0;
    end else if (!window_live) begin
      window_open_q <= any_pulse & ~&marker_q;
      complete_q    <= &marker_q;
    end else begin
      window_open_q <= ~&arrived_next;
      complete_q    <= &arrived_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!window_live) begin
      window_bits_q  <= 12'd25;
      first_phases_q <= pulse_phases;
      last_phases_q  <= pulse_phases;
      last_bits_q    <= 12'd0;
    end else begin
      window_bits_q <= window_bits_q + 12'd25;
      if (any_pulse) begin
        last_phases_q <= pulse_phases;
        last_bits_q   <= window_bits_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    arrived_q <= arrived_next;
  end

  // ==========================================================================
  // Skew
  // ==========================================================================

  logic [4:0]  latest_phase;
  logic [4:0]  earliest_phase;
  logic [4:0]  latest_phase_q;
  logic [4:0]  earliest_phase_q;
  logic [11:0] span_bits_q;
  logic        measured_q;
  logic [11:0] skew_q;
  logic        decided_q;

  always_comb begin
    latest_phase   = 5'd0;
    earliest_phase = 5'd0;
    for (int p = 0; p < 25; p++) begin
      if (last_phases_q[p]) begin
        latest_phase = 5'(p + 1);
      end
    end
    for (int p = 24; p >= 0; p--) begin
      if (first_phases_q[p]) begin
        earliest_phase = 5'(p + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    latest_phase_q   <= latest_phase;
    earliest_phase_q <= earliest_phase;
    span_bits_q      <= last_bits_q;
    skew_q           <= span_bits_q + 12'(latest_phase_q) - 12'(earliest_phase_q);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      measured_q <= 1'b0;
      decided_q  <= 1'b0;
    end else begin
      measured_q <= complete_q;
      decided_q  <= measured_q;
    end
  end

  // Only the first window after arming can miss a slot because it opened
  // inside a marker instance. A slot missing from a later window lies more
  // than a window behind, so that attempt counts as a skew refusal.
  logic retry_q;
  logic window_missed;

  assign window_missed = window_open_q & ~window_live;

  always_ff @(posedge clk) begin
    if (!reset_n || state_q != ARMED) begin
      retry_q <= 1'b0;
    end else if (window_missed || decided_q) begin
      retry_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Alignment state
  // ==========================================================================

  logic accept;
  logic refuse;

  assign accept = (state_q == ARMED) & decided_q & (skew_q <= SKEW_LIMIT);
  assign refuse = (state_q == ARMED) & ((decided_q & (skew_q > SKEW_LIMIT)) | (window_missed & retry_q));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q      <= IDLE;
      deskew_arm   <= 1'b0;
      read_start   <= 1'b0;
      aligned      <= 1'b0;
      align_lost   <= 1'b0;
      skew_refused <= 1'b0;
      skew_bits    <= 12'd0;
    end else begin
      deskew_arm <= 1'b0;
      read_start <= 1'b0;
      align_lost <= 1'b0;
      if (!ready) begin
        state_q    <= IDLE;
        aligned    <= 1'b0;
        align_lost <= aligned;
      end else begin
        case (state_q)
          IDLE: begin
            state_q    <= ARMED;
            deskew_arm <= 1'b1;
          end
          ARMED: begin
            if (accept) begin
              state_q      <= ALIGNED;
              read_start   <= 1'b1;
              aligned      <= 1'b1;
              skew_refused <= 1'b0;
            end
            if (refuse) begin
              skew_refused <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
      if (decided_q) begin
        skew_bits <= skew_q;
      end
    end
  end

  // ==========================================================================
  // Superframe position
  // ==========================================================================

  logic [7:0] position_next;

  always_comb begin
    if (accept && ready) begin
      position_next = POSITION_START;
    end else if (lane_pos == POSITION_LAST) begin
      position_next = 8'd0;
    end else begin
      position_next = lane_pos + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_pos   <= 8'd0;
      lane_valid <= 1'b0;
    end else begin
      lane_pos   <= position_next;
      lane_valid <= ready & aligned & (lane_valid | (position_next == 8'd0));
    end
  end

endmodule
