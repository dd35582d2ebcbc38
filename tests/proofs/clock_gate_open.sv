// Clock gate of the proofs, which passes every edge. The miters check that this changes no register.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
