module mce_reciprocal (
  input  logic        clk,
  input  logic        start,
  input  logic        finish,
  input  logic [15:0] divisor,
  output logic [15:0] reciprocal
);

  logic [15:0] divisor_held;
  logic [17:0] divisor_triple;
  logic [16:0] remainder;
  logic [13:0] quotient;

  logic [18:0] first_trial;
  logic [18:0] low_trial;
  logic [18:0] high_trial;
  logic        bit_first;
  logic        bit_second;
  logic [16:0] remainder_next;

  // two restoring steps of floor(2^31 / divisor) per cycle, sixteen quotient bits from a
  // partial remainder of 2^15; a divisor of 2^15 keeps the remainder at 2^15 and yields
  // 65535, the saturated value

  // 3d is formed when the divisor is taken, so 2R - d, 4R - d and 4R - 3d are three plain
  // subtractions in parallel
  assign first_trial = {1'b0, remainder, 1'b0} - {3'd0, divisor_held};
  assign low_trial = {remainder, 2'b00} - {3'd0, divisor_held};
  assign high_trial = {remainder, 2'b00} - {1'b0, divisor_triple};

  assign bit_first = $signed(first_trial) >= 0;
  assign bit_second = bit_first ? $signed(high_trial) >= 0 : $signed(low_trial) >= 0;

  always_comb begin
    case ({bit_first, bit_second})
      2'b11: remainder_next = high_trial[16:0];
      2'b10: remainder_next = {first_trial[15:0], 1'b0};
      2'b01: remainder_next = low_trial[16:0];
      default: remainder_next = {remainder[14:0], 2'b00};
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      remainder <= 17'h08000;
    end else begin
      remainder <= remainder_next;
    end
    quotient <= {quotient[11:0], bit_first, bit_second};
    if (finish) begin
      reciprocal <= {quotient, bit_first, bit_second};
    end
  end

endmodule
