module mce_smoothing (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [8:0]   refresh_cycle,
  input  logic [1:0]   pair_count,
  input  logic [3:0]   active_k,
  input  logic [31:0]  column_1,
  input  logic [31:0]  column_2,
  output logic         sram_enable,
  output logic         sram_write_enable,
  output logic [5:0]   sram_address,
  output logic [255:0] sram_write_data,
  input  logic [255:0] sram_read_data,
  output logic         feed_valid,
  output logic [5:0]   feed_bin,
  output logic [127:0] feed_hs,
  output logic [15:0]  feed_r11,
  output logic [15:0]  feed_r22,
  output logic [15:0]  feed_r12_re,
  output logic [15:0]  feed_r12_im
);

  // the two halves of value + rne(step, shift), with the rounding masks decoded from the shift beforehand.
  // No saturation is needed because the result always lies between value and value + step.
  function automatic logic [17:0] shift_step(
    input logic [16:0] step,
    input logic [3:0]  shift,
    input logic [15:0] guard_mask,
    input logic [15:0] sticky_mask
  );
    logic signed [16:0] quotient;
    logic               round_up;
    quotient = $signed(step) >>> shift;
    round_up = (|(step[15:0] & guard_mask)) & ((|(step[15:0] & sticky_mask)) | quotient[0]);
    return {round_up, quotient};
  endfunction

  function automatic logic [15:0] add_step(input logic [15:0] value, input logic [17:0] shifted);
    return 16'({1'b0, value} + shifted[16:0] + {16'd0, shifted[17]});
  endfunction

  // x * y as x * y[4:0] and x * y[8:5], the second to be weighted by 32
  function automatic logic [26:0] half_products(input logic [8:0] x, input logic [8:0] y);
    logic signed [13:0] low;
    logic signed [12:0] high;
    low = 14'($signed(x) * $signed({1'b0, y[4:0]}));
    high = 13'($signed(x) * $signed(y[8:5]));
    return {high, low};
  endfunction

  function automatic logic signed [18:0] product(input logic [26:0] halves);
    return 19'($signed(halves[13:0])) + (19'($signed(halves[26:14])) <<< 5);
  endfunction

  // one 3:2 carry-save layer, sum in the low half and carry in the high half
  function automatic logic [37:0] carry_save(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    logic [18:0] sum;
    logic [18:0] carry;
    sum = a ^ b ^ c;
    carry = 19'(((a & b) | (a & c) | (b & c)) << 1);
    return {carry, sum};
  endfunction

  // six rows to two in three layers
  function automatic logic [37:0] compress(input logic [5:0][18:0] rows);
    logic [37:0] first;
    logic [37:0] second;
    logic [37:0] third;
    first = carry_save(rows[0], rows[1], rows[2]);
    second = carry_save(rows[3], rows[4], rows[5]);
    third = carry_save(first[18:0], first[37:19], second[18:0]);
    return carry_save(third[18:0], third[37:19], second[37:19]);
  endfunction

  // the low and high half products of one product as two 19-bit rows
  function automatic logic [37:0] product_rows(input logic [26:0] halves);
    return {19'($signed(halves[26:14])) <<< 5, 19'($signed(halves[13:0]))};
  endfunction

  // column j of a matrix packed h11 h12 h21 h22 from bit 0, each {im, re}
  function automatic logic [63:0] hs_column(input logic [127:0] matrix, input logic second);
    if (second) begin
      return {matrix[127:96], matrix[63:32]};
    end
    return {matrix[95:64], matrix[31:0]};
  endfunction

  function automatic logic [31:0] raw_column(input logic [63:0] matrix, input logic second);
    if (second) begin
      return {matrix[63:48], matrix[31:16]};
    end
    return {matrix[47:32], matrix[15:0]};
  endfunction

  // one bin in flight: read at t0 + 2 + 4b, registers loaded from t0 + 3 + 4b to t0 + 12 + 4b, write at t0 + 13 + 4b.
  // stage[k] is high in the cycle after edge t0 + k + 4b.
  logic        read_request;
  logic        load_old;
  logic [11:3] stage;

  assign read_request = (refresh_cycle[1:0] == 2'd1) & ~refresh_cycle[8];
  assign load_old = (refresh_cycle[1:0] == 2'd2) & ~refresh_cycle[8];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage <= '0;
      feed_valid <= 1'b0;
    end else begin
      stage <= {stage[10:3], load_old};
      feed_valid <= stage[11];
    end
  end

  // settings of the refresh, taken once pair_count has counted this pair
  logic        first_pair;
  logic        early_pair;
  logic [3:0]  shift;
  logic [15:0] guard_mask;
  logic [15:0] sticky_mask;
  logic [3:0]  next_shift;
  logic [15:0] below_shift;

  assign next_shift = (pair_count == 2'd3) ? active_k : 4'd0;
  assign below_shift = (16'd1 << next_shift) - 16'd1;

  always_ff @(posedge clk) begin
    if (refresh_cycle == 9'd1) begin
      first_pair <= pair_count == 2'd1;
      early_pair <= pair_count != 2'd3;
      shift <= next_shift;
      guard_mask <= below_shift ^ {1'b0, below_shift[15:1]};
      sticky_mask <= {1'b0, below_shift[15:1]};
    end
  end

  // stored word, taken as zero by the first and second pair, which overwrite H_s and R
  logic [127:0] hs_old;
  logic [63:0]  r_old;
  logic [63:0]  raw_old;

  always_ff @(posedge clk) begin
    if (load_old) begin
      hs_old <= early_pair ? 128'd0 : sram_read_data[127:0];
      r_old <= early_pair ? 64'd0 : sram_read_data[191:128];
      raw_old <= sram_read_data[255:192];
    end
  end

  // errors of column 1 at +4, column 2 at +5
  // both columns are subtracted and the column is picked after, so the select fans out beside the carry chain
  logic [3:0][8:0] error;
  logic [3:0][8:0] error_1;
  logic [3:0][8:0] error_2;
  logic [31:0]     raw_old_1;
  logic [31:0]     raw_old_2;

  assign raw_old_1 = raw_column(raw_old, 1'b0);
  assign raw_old_2 = raw_column(raw_old, 1'b1);

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      error_1[part] = {column_1[8 * part + 7], column_1[8 * part +: 8]} - {raw_old_1[8 * part + 7], raw_old_1[8 * part +: 8]};
      error_2[part] = {column_2[8 * part + 7], column_2[8 * part +: 8]} - {raw_old_2[8 * part + 7], raw_old_2[8 * part +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3] || stage[4]) begin
      if (first_pair) begin
        error <= '0;
      end else if (stage[4]) begin
        error <= error_2;
      end else begin
        error <= error_1;
      end
    end
  end

  // half products at +5 and +6, in the order re1 re1, im1 im1, re2 re2, im2 im2, re1 re2, im1 im2, im1 re2, re1 im2
  logic [7:0][26:0] halves;

  always_ff @(posedge clk) begin
    if (stage[4] || stage[5]) begin
      halves[0] <= half_products(error[0], error[0]);
      halves[1] <= half_products(error[1], error[1]);
      halves[2] <= half_products(error[2], error[2]);
      halves[3] <= half_products(error[3], error[3]);
      halves[4] <= half_products(error[0], error[2]);
      halves[5] <= half_products(error[1], error[3]);
      halves[6] <= half_products(error[1], error[2]);
      halves[7] <= half_products(error[0], error[3]);
    end
  end

  // sample covariance S11, S22, S12 re, S12 im over both columns, kept in carry-save form at +6 and +7.
  // Column 1 starts from the constant 4, which completes the negation of the im1 re2 rows of both columns.
  logic [3:0][37:0] partial_sum;
  logic [3:0][37:0] carried;
  logic [3:0][37:0] product_a;
  logic [3:0][37:0] product_b;

  assign product_a[0] = product_rows(halves[0]);
  assign product_b[0] = product_rows(halves[1]);
  assign product_a[1] = product_rows(halves[2]);
  assign product_b[1] = product_rows(halves[3]);
  assign product_a[2] = product_rows(halves[4]);
  assign product_b[2] = product_rows(halves[5]);
  assign product_a[3] = product_rows(halves[6]);
  assign product_b[3] = ~product_rows(halves[7]);

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      if (stage[6]) begin
        carried[part] = partial_sum[part];
      end else begin
        carried[part] = (part == 3) ? 38'd4 : 38'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[5] || stage[6]) begin
      for (int part = 0; part < 4; part++) begin
        partial_sum[part] <= compress({carried[part], product_b[part], product_a[part]});
      end
    end
  end

  // S at +8, saturated at +9
  logic [3:0][18:0] sample;
  logic [3:0][15:0] saturated;

  // generate loops, so that the part index is a constant ahead of the bit selects (Icarus needs that)
  for (genvar part = 0; part < 4; part++) begin : sample_parts
    always_ff @(posedge clk) begin
      if (stage[7]) begin
        sample[part] <= partial_sum[part][18:0] + partial_sum[part][37:19];
      end
    end
  end

  for (genvar part = 0; part < 2; part++) begin : unsigned_parts
    always_ff @(posedge clk) begin
      if (stage[8]) begin
        if (sample[part][18:16] != 3'd0) begin
          saturated[part] <= 16'hffff;
        end else begin
          saturated[part] <= sample[part][15:0];
        end
      end
    end
  end

  for (genvar part = 2; part < 4; part++) begin : signed_parts
    always_ff @(posedge clk) begin
      if (stage[8]) begin
        if (!sample[part][18] && sample[part][17:15] != 3'd0) begin
          saturated[part] <= 16'h7fff;
        end else if (sample[part][18] && sample[part][17:15] != 3'b111) begin
          saturated[part] <= 16'h8000;
        end else begin
          saturated[part] <= sample[part][15:0];
        end
      end
    end
  end

  // R: the stored value is held for the step and again for the rounding, since the next bin reloads each copy
  logic [63:0]      r_kept;
  logic [63:0]      r_value;
  logic [3:0][16:0] r_step;
  logic [3:0][17:0] r_shifted;

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      r_kept <= r_old;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[10]) begin
      r_value <= r_kept;
    end
  end

  // step at +10, shifted at +11
  always_ff @(posedge clk) begin
    if (stage[9]) begin
      r_step[0] <= {1'b0, saturated[0]} - {1'b0, r_kept[15:0]};
      r_step[1] <= {1'b0, saturated[1]} - {1'b0, r_kept[31:16]};
      r_step[2] <= {saturated[2][15], saturated[2]} - {r_kept[47], r_kept[47:32]};
      r_step[3] <= {saturated[3][15], saturated[3]} - {r_kept[63], r_kept[63:48]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage[10]) begin
      for (int part = 0; part < 4; part++) begin
        r_shifted[part] <= shift_step(r_step[part], shift, guard_mask, sticky_mask);
      end
    end
  end

  // H_s: operands at +6 and +7, steps at +7 and +8, shifted at +8 and +9, rounded at +9 and +10
  logic [127:0]     hs_kept;
  logic [31:0]      step_operand;
  logic [63:0]      hs_operand;
  logic [3:0][16:0] hs_step;
  logic [3:0][17:0] hs_shifted;

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      hs_kept <= hs_old;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      step_operand <= column_1;
      hs_operand <= hs_column(hs_old, 1'b0);
    end else if (stage[6]) begin
      step_operand <= column_2;
      hs_operand <= hs_column(hs_old, 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[6] || stage[7]) begin
      for (int part = 0; part < 4; part++) begin
        hs_step[part] <= {step_operand[8 * part + 7], step_operand[8 * part +: 8], 8'd0} - {hs_operand[16 * part + 15], hs_operand[16 * part +: 16]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[7] || stage[8]) begin
      for (int part = 0; part < 4; part++) begin
        hs_shifted[part] <= shift_step(hs_step[part], shift, guard_mask, sticky_mask);
      end
    end
  end

  // write word and feed
  logic [5:0]   bin;
  logic [63:0]  raw_kept;
  logic [63:0]  raw_new;
  logic [127:0] hs_new;
  logic [63:0]  r_new;

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      raw_kept <= {column_2[31:16], column_1[31:16], column_2[15:0], column_1[15:0]};
    end
  end

  // refresh_cycle has moved on two bins by now
  always_ff @(posedge clk) begin
    if (stage[8]) begin
      bin <= refresh_cycle[7:2] - 6'd2;
      raw_new <= raw_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[8]) begin
      hs_new[15:0] <= add_step(hs_kept[15:0], hs_shifted[0]);
      hs_new[31:16] <= add_step(hs_kept[31:16], hs_shifted[1]);
      hs_new[79:64] <= add_step(hs_kept[79:64], hs_shifted[2]);
      hs_new[95:80] <= add_step(hs_kept[95:80], hs_shifted[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[9]) begin
      hs_new[47:32] <= add_step(hs_kept[47:32], hs_shifted[0]);
      hs_new[63:48] <= add_step(hs_kept[63:48], hs_shifted[1]);
      hs_new[111:96] <= add_step(hs_kept[111:96], hs_shifted[2]);
      hs_new[127:112] <= add_step(hs_kept[127:112], hs_shifted[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[11]) begin
      for (int part = 0; part < 4; part++) begin
        r_new[16 * part +: 16] <= add_step(r_value[16 * part +: 16], r_shifted[part]);
      end
    end
  end

  assign feed_bin = bin;
  assign feed_hs = hs_new;
  assign feed_r11 = r_new[15:0];
  assign feed_r22 = r_new[31:16];
  assign feed_r12_re = r_new[47:32];
  assign feed_r12_im = r_new[63:48];

  assign sram_enable = read_request | feed_valid;
  assign sram_write_enable = feed_valid;
  assign sram_address = feed_valid ? bin : refresh_cycle[7:2];
  assign sram_write_data = {raw_new, r_new, hs_new};

endmodule
