module mce_ls_estimator (
  input  logic         clk,
  input  logic         refresh_start,
  input  logic [8:0]   refresh_cycle,
  input  logic [127:0] active_pattern_x,
  input  logic [127:0] active_pattern_y,
  output logic         pilot_read_enable,
  output logic [5:0]   pilot_read_address,
  input  logic [63:0]  pilot_read_data,
  output logic [31:0]  column_1,
  output logic [31:0]  column_2
);

  // sat(rne(a * sign_a + b * sign_b, 1), 8) with sign -1 where negate is set.
  // The rounding is folded into the sum as rne(v, 1) = (v + v[1]) >> 1, with v[1] taken from the two low bits.
  function automatic logic [7:0] ls_part(
    input logic [7:0] a,
    input logic [7:0] b,
    input logic       negate_a,
    input logic       negate_b
  );
    logic [9:0] term_a;
    logic [9:0] term_b;
    logic       round_bit;
    logic [8:0] rounded;
    term_a = {{2{a[7]}}, a} ^ {10{negate_a}};
    term_b = {{2{b[7]}}, b} ^ {10{negate_b}};
    round_bit = 1'((term_a[1:0] + term_b[1:0] + {1'b0, negate_a} + {1'b0, negate_b}) >> 1);
    rounded = 9'((term_a + term_b + {9'd0, negate_a} + {9'd0, negate_b} + {9'd0, round_bit}) >> 1);
    if (!rounded[8] && rounded[7]) begin
      return 8'h7f;
    end
    return rounded[7:0];
  endfunction

  // r * conj(s) / |s|^2 for a lane {q, i} and symbol bits {q, i}, as {im, re}
  function automatic logic [15:0] ls(input logic [15:0] lane, input logic [1:0] symbol);
    logic [7:0] real_part;
    logic [7:0] imaginary_part;
    real_part = ls_part(lane[7:0], lane[15:8], symbol[0], symbol[1]);
    imaginary_part = ls_part(lane[15:8], lane[7:0], symbol[0], ~symbol[1]);
    return {imaginary_part, real_part};
  endfunction

  logic [5:0]  bin;
  logic        read_x;
  logic        read_y;
  logic [1:0]  read_symbol;
  logic [1:0]  symbol;
  logic        odd_bin;
  logic [31:0] lanes;
  logic [31:0] estimate;

  // X row of bin b read at edge t0 + 1 + 4b, the Y row one edge later
  assign bin = refresh_cycle[7:2];
  assign read_x = refresh_start | ((refresh_cycle[1:0] == 2'd0) & (bin != 6'd0) & ~refresh_cycle[8]);
  assign read_y = (refresh_cycle[1:0] == 2'd1) & ~refresh_cycle[8];
  assign pilot_read_enable = read_x | read_y;
  assign pilot_read_address = {read_y, bin[5:1]};

  // symbol and half of the row being read
  always_ff @(posedge clk) begin
    odd_bin <= bin[0];
    if (read_y) begin
      read_symbol <= active_pattern_y[2 * bin +: 2];
    end else begin
      read_symbol <= active_pattern_x[2 * bin +: 2];
    end
  end

  // the read data is registered before any arithmetic, because the macro's clock-to-output takes a quarter of the cycle
  always_ff @(posedge clk) begin
    symbol <= read_symbol;
    lanes <= odd_bin ? pilot_read_data[63:32] : pilot_read_data[31:0];
  end

  // {ls of y lane, ls of x lane}: h21, h11 from the X row and h22, h12 from the Y row
  assign estimate = {ls(lanes[31:16], symbol), ls(lanes[15:0], symbol)};

  always_ff @(posedge clk) begin
    if ((refresh_cycle[1:0] == 2'd2) && !refresh_cycle[8]) begin
      column_1 <= estimate;
    end
  end

  always_ff @(posedge clk) begin
    if ((refresh_cycle[1:0] == 2'd3) && !refresh_cycle[8]) begin
      column_2 <= estimate;
    end
  end

endmodule
