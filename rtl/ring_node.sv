// ============================================================================
// ring_node.sv: register ring transport of one node
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic [2:0]  node_id,

  // Ring in
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_in_ready,

  // Ring out
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_out_ready,

  // Register access
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [15:0] register_write_data,
  input  logic [15:0] register_read_data
);

  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  logic        head_valid;
  logic [15:0] head_data;
  logic        tail_valid;
  logic        tail_valid_next;
  logic [15:0] tail_data;
  logic        push;
  logic        pop;
  logic        output_free;
  logic        data_phase;
  logic        header_addressed;
  logic        message_read;
  logic        message_write;
  logic [15:0] outgoing_word;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // Two entries, so that a registered ready keeps one word per cycle moving
  assign output_free     = !ring_out_valid || ring_out_ready;
  assign push            = ring_in_valid && ring_in_ready;
  assign pop             = head_valid && output_free;
  assign tail_valid_next = head_valid && !pop && (tail_valid || push);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      head_valid    <= 1'b0;
      tail_valid    <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      head_valid    <= tail_valid || push || (head_valid && !pop);
      tail_valid    <= tail_valid_next;
      ring_in_ready <= !tail_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (push) begin
      tail_data <= ring_in_data;
    end
    if (!head_valid || pop) begin
      head_data <= tail_valid ? tail_data : ring_in_data;
    end
  end

  // ==========================================================================
  // Message decode
  // ==========================================================================

  assign header_addressed = (head_data[15:14] == OP_WRITE || head_data[15:14] == OP_READ)
                            && head_data[13:11] == node_id;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      data_phase       <= 1'b0;
      message_read     <= 1'b0;
      message_write    <= 1'b0;
      register_address <= 8'h00;
    end else if (pop) begin
      data_phase <= !data_phase;
      if (!data_phase) begin
        message_read     <= header_addressed && head_data[15:14] == OP_READ;
        message_write    <= header_addressed && head_data[15:14] == OP_WRITE;
        register_address <= head_data[7:0];
      end
    end
  end

  // Write one cycle after the data word, which the output register still
  // holds. The gated bank flops then see no path from ring_out_ready.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      register_write <= 1'b0;
    end else begin
      register_write <= pop && data_phase && message_write;
    end
  end

  assign register_write_data = ring_out_data;

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_comb begin
    if (data_phase) begin
      outgoing_word = message_read ? register_read_data : head_data;
    end else begin
      outgoing_word = header_addressed ? {OP_RESPONSE, head_data[13:0]} : head_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'h0000;
    end else if (output_free) begin
      ring_out_valid <= head_valid;
      if (head_valid) begin
        ring_out_data <= outgoing_word;
      end
    end
  end

endmodule
