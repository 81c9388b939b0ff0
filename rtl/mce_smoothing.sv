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

  // each difference is formed beside the saturation test rather than after it
  function automatic logic [16:0] unsigned_step(
    input logic [16:0] first,
    input logic [16:0] second,
    input logic [15:0] stored
  );
    if ({1'b0, first} + {1'b0, second} > 18'd65535) begin
      return {1'b0, ~stored};
    end
    return 17'({1'b0, first} + {1'b0, second} - {2'd0, stored});
  endfunction

  function automatic logic [16:0] signed_step(
    input logic signed [17:0] first,
    input logic signed [17:0] second,
    input logic [15:0]        stored
  );
    logic signed [18:0] sum;
    sum = 19'(first) + 19'(second);
    if (sum > 19'sd32767) begin
      return {1'b0, stored[15], ~stored[14:0]};
    end
    if (sum < -19'sd32768) begin
      return 17'(-17'sd32768 - 17'($signed(stored)));
    end
    return 17'(sum - 19'($signed(stored)));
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

  // one bin in flight: read at t0 + 2 + 4b, registers loaded from t0 + 3 + 4b to t0 + 10 + 4b, write at t0 + 11 + 4b.
  // stage[k] is high in the cycle after edge t0 + k + 4b.
  logic       read_request;
  logic       load_old;
  logic [9:3] stage;

  assign read_request = (refresh_cycle[1:0] == 2'd1) & ~refresh_cycle[8];
  assign load_old = (refresh_cycle[1:0] == 2'd2) & ~refresh_cycle[8];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage <= '0;
      feed_valid <= 1'b0;
    end else begin
      stage <= {stage[8:3], load_old};
      feed_valid <= stage[9];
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
  logic [3:0][8:0] error;
  logic [31:0]     error_column;
  logic [31:0]     raw_old_column;

  assign error_column = stage[4] ? column_2 : column_1;
  assign raw_old_column = raw_column(raw_old, stage[4]);

  always_ff @(posedge clk) begin
    if (stage[3] || stage[4]) begin
      for (int part = 0; part < 4; part++) begin
        if (first_pair) begin
          error[part] <= 9'd0;
        end else begin
          error[part] <= {error_column[8 * part + 7], error_column[8 * part +: 8]} - {raw_old_column[8 * part + 7], raw_old_column[8 * part +: 8]};
        end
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

  // |e1|^2, |e2|^2 and e1 * conj(e2) of column 1 at +6, column 2 at +7
  logic [69:0] products;
  logic [69:0] products_1;
  logic [69:0] products_2;

  assign products[16:0] = 17'(product(halves[0]) + product(halves[1]));
  assign products[33:17] = 17'(product(halves[2]) + product(halves[3]));
  assign products[51:34] = 18'(product(halves[4]) + product(halves[5]));
  assign products[69:52] = 18'(product(halves[6]) - product(halves[7]));

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      products_1 <= products;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      products_2 <= products;
    end
  end

  // H_s: steps at +5 and +6, shifted at +6 and +7, rounded at +7 and +8
  logic [3:0][16:0] hs_step;
  logic [31:0]      step_column;
  logic [63:0]      hs_old_column;
  logic [3:0][17:0] hs_shifted;
  logic [63:0]      hs_value;

  assign step_column = stage[5] ? column_2 : column_1;
  assign hs_old_column = hs_column(hs_old, stage[5]);

  always_ff @(posedge clk) begin
    if (stage[4] || stage[5]) begin
      for (int part = 0; part < 4; part++) begin
        hs_step[part] <= {step_column[8 * part + 7], step_column[8 * part +: 8], 8'd0} - {hs_old_column[16 * part + 15], hs_old_column[16 * part +: 16]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[5] || stage[6]) begin
      hs_value <= hs_column(hs_old, stage[6]);
      for (int part = 0; part < 4; part++) begin
        hs_shifted[part] <= shift_step(hs_step[part], shift, guard_mask, sticky_mask);
      end
    end
  end

  // R: the stored value is held for the rounding, since the next bin reloads r_old at +7
  logic [63:0]      r_kept;
  logic [3:0][16:0] r_step;
  logic [3:0][17:0] r_shifted;

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      r_kept <= r_old;
    end
  end

  // sample covariance S, saturated, less the stored R at +8, shifted at +9
  always_ff @(posedge clk) begin
    if (stage[7]) begin
      r_step[0] <= unsigned_step(products_1[16:0], products_2[16:0], r_kept[15:0]);
      r_step[1] <= unsigned_step(products_1[33:17], products_2[33:17], r_kept[31:16]);
      r_step[2] <= signed_step(products_1[51:34], products_2[51:34], r_kept[47:32]);
      r_step[3] <= signed_step(products_1[69:52], products_2[69:52], r_kept[63:48]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[8]) begin
      for (int part = 0; part < 4; part++) begin
        r_shifted[part] <= shift_step(r_step[part], shift, guard_mask, sticky_mask);
      end
    end
  end

  // write word and feed
  logic [5:0]   bin;
  logic [63:0]  raw_new;
  logic [127:0] hs_new;
  logic [63:0]  r_new;

  // refresh_cycle has moved on to the next bin by now
  always_ff @(posedge clk) begin
    if (stage[6]) begin
      bin <= refresh_cycle[7:2] - 6'd1;
      raw_new <= {column_2[31:16], column_1[31:16], column_2[15:0], column_1[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      hs_new[15:0] <= add_step(hs_value[15:0], hs_shifted[0]);
      hs_new[31:16] <= add_step(hs_value[31:16], hs_shifted[1]);
      hs_new[79:64] <= add_step(hs_value[47:32], hs_shifted[2]);
      hs_new[95:80] <= add_step(hs_value[63:48], hs_shifted[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[7]) begin
      hs_new[47:32] <= add_step(hs_value[15:0], hs_shifted[0]);
      hs_new[63:48] <= add_step(hs_value[31:16], hs_shifted[1]);
      hs_new[111:96] <= add_step(hs_value[47:32], hs_shifted[2]);
      hs_new[127:112] <= add_step(hs_value[63:48], hs_shifted[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[9]) begin
      for (int part = 0; part < 4; part++) begin
        r_new[16 * part +: 16] <= add_step(r_kept[16 * part +: 16], r_shifted[part]);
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
