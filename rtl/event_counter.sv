// ============================================================================
// event_counter.sv: clock-gated event counter with clear
// ============================================================================

module event_counter #(
  parameter int WIDTH      = 16,
  parameter int STEP_WIDTH = 1,
  parameter bit SATURATE   = 1'b1
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  logic             counter_clock;
  logic [WIDTH-1:0] base;
  logic [WIDTH:0]   sum;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clear || step != '0 || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clock)
  );

  // A clear and an event in the same cycle leave the event counted
  assign base = clear ? '0 : count;
  assign sum  = {1'b0, base} + (WIDTH + 1)'(step);

  always_ff @(posedge counter_clock) begin
    if (!reset_n) begin
      count <= '0;
    end else if (SATURATE && sum[WIDTH]) begin
      count <= '1;
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
