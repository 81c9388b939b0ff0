// signed multiply kept as a module of its own through synthesis, like mce_fast_add, so that its final
// carry-propagate add keeps the parallel-prefix network that the mapper trades for area inside an engine
module mce_fast_mul #(
  parameter int A_WIDTH = 13,
  parameter int B_WIDTH = 10,
  parameter int P_WIDTH = 23
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [P_WIDTH-1:0]        product
);

  assign product = P_WIDTH'(a * b);

endmodule
