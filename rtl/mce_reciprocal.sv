module mce_reciprocal (
  input  logic        clk,
  input  logic        start,
  input  logic        finish,
  input  logic [15:0] divisor,
  output logic [15:0] reciprocal
);

  logic [15:0] divisor_held;
  logic [16:0] remainder;
  logic [13:0] quotient;

  logic [17:0] doubled_first;
  logic [17:0] trial_first;
  logic        bit_first;
  logic [16:0] remainder_first;
  logic [17:0] doubled_second;
  logic [17:0] trial_second;
  logic        bit_second;
  logic [16:0] remainder_second;

  // two restoring steps of floor(2^31 / divisor) per cycle, sixteen quotient bits from a
  // partial remainder of 2^15; a divisor of 2^15 keeps the remainder at 2^15 and yields
  // 65535, the saturated value
  assign doubled_first = {remainder, 1'b0};
  assign trial_first = doubled_first - {2'b00, divisor_held};
  assign bit_first = ~trial_first[17];
  assign remainder_first = bit_first ? trial_first[16:0] : doubled_first[16:0];

  assign doubled_second = {remainder_first, 1'b0};
  assign trial_second = doubled_second - {2'b00, divisor_held};
  assign bit_second = ~trial_second[17];
  assign remainder_second = bit_second ? trial_second[16:0] : doubled_second[16:0];

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      remainder <= 17'h08000;
    end else begin
      remainder <= remainder_second;
    end
    quotient <= {quotient[11:0], bit_first, bit_second};
    if (finish) begin
      reciprocal <= {quotient, bit_first, bit_second};
    end
  end

endmodule
