// kept as a module of its own through synthesis, so that the mapper times the add alone and keeps its
// parallel-prefix carry network; inside a whole engine it traded the carry tree for a ripple of
// majority gates, since the add was shorter than the engine's deepest cone
module mce_fast_add #(
  parameter int WIDTH = 27
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  assign sum = a + b;

endmodule
