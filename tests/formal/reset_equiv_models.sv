// ===========================================================================
// reset_equiv_models.sv : synchronizer and clock gate models for proofs
// ===========================================================================

// Stands in for rtl/sync_bit.sv in the reset proofs. The first stage loads
// first_stage, which is left undriven and made a free input by the proof
// script. A harness ties it to d, or to the value d had one step earlier
// where d has just changed at the edge (metastability). Tied to d, the model
// is the RTL.
module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] chain;
  logic              first_stage;

  always_ff @(posedge clk) begin
    chain <= STAGES'({chain, first_stage});
  end

  assign q = chain[STAGES-1];

endmodule

// Clocks are ticks in the proofs (one step per edge), so the gated clock is
// the tick while the enable or the test enable is high.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK && (ENA || SE);

endmodule
