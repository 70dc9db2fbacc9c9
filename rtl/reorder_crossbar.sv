// ============================================================================
// reorder_crossbar.sv: slot to logical lane crossbar
// ============================================================================

module reorder_crossbar (
  input  logic         clk,

  // Slot words, slot 4p+i at partition p slot i
  input  logic [399:0] slot_data,

  // One-hot select, bit 16q+s: logical lane q takes slot s
  input  logic [255:0] lane_select,

  // Logical lane words, lane q at bits 25q+24:25q
  output logic [399:0] lane_data
);

  logic [399:0] slot_data_q;
  logic [399:0] selected;

  // Input flop
  always_ff @(posedge clk) begin
    slot_data_q <= slot_data;
  end

  // Select by lane number
  always_comb begin
    selected = '0;
    for (int q = 0; q < 16; q++) begin
      for (int s = 0; s < 16; s++) begin
        if (lane_select[16*q + s]) begin
          selected[25*q +: 25] = selected[25*q +: 25] | slot_data_q[25*s +: 25];
        end
      end
    end
  end

  // Output flop
  always_ff @(posedge clk) begin
    lane_data <= selected;
  end

endmodule
