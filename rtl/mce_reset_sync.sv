module mce_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stages;

  // asserted at once, released after two clock edges
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // scan controls the reset directly from the pin
  assign reset = test_mode ? ~reset_n_in : stages[1];

endmodule
