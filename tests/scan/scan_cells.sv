// ============================================================================
// scan_cells.sv: sequential ASAP7 cell models for shift simulation
// ============================================================================

// The kit's sequential models are built on sequential primitive tables, which
// the simulator does not take, so these cells are modelled here from the
// kit's functions. Every flop has only an inverted output.

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// ----------------------------------------------------------------------------
// Plain flops
// ----------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFLQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(negedge CLK) QN <= ~D;
endmodule

// Set and reset both low leave QN low, as in the kit's model.
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, RESETN, SETN, CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end
endmodule

// ----------------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------------

module DHLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;
endmodule

module DLLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

// ----------------------------------------------------------------------------
// Physical cells
// ----------------------------------------------------------------------------

module TAPCELL_ASAP7_75t_R;
endmodule

module FILLER_ASAP7_75t_R;
endmodule

module FILLERxp5_ASAP7_75t_R;
endmodule

module DECAPx1_ASAP7_75t_R;
endmodule

module DECAPx2_ASAP7_75t_R;
endmodule

module DECAPx4_ASAP7_75t_R;
endmodule

module DECAPx6_ASAP7_75t_R;
endmodule

module DECAPx10_ASAP7_75t_R;
endmodule
