// Registers behind one clock gate keep their value after a clock in which the gate is closed. A reset of
// those registers may still change them, as it does through the real gate.
module gate_hold #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] value,
  output logic             held
);

  logic             closed = 1'b0;
  logic [WIDTH-1:0] value_before;

  always_ff @(posedge clk) begin
    closed       <= !enable & !test_enable;
    value_before <= value;
  end

  assign held = !closed | !reset_n | (value == value_before);

endmodule
