// Signed product of two operands, a unit of its own for synthesis.
module multiply #(
  parameter int A_W = 16,
  parameter int B_W = 8,
  parameter int P_W = 24
) (
  input  logic signed [A_W-1:0] a,
  input  logic signed [B_W-1:0] b,
  output logic signed [P_W-1:0] product
);

  assign product = P_W'(a * b);

endmodule
