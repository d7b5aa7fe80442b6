// ===========================================================================
// reset_equiv_ticks.v : clock pins as step enables for the reset proofs
// ===========================================================================

// Every flop becomes a global-step flop that loads only in steps where its
// clock net is high, so that a clock is a tick and all flops step together.
module \$dff (CLK, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire [WIDTH-1:0] next = CLK == CLK_POLARITY ? D : Q;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (next),
    .Q (Q)
  );
endmodule
