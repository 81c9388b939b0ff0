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

  // value + rne(step, shift), with the rounding masks decoded from the shift beforehand.
  // No saturation is needed because the result always lies between value and value + step.
  function automatic logic [15:0] step_toward(
    input logic [15:0] value,
    input logic [16:0] step,
    input logic [3:0]  shift,
    input logic [15:0] guard_mask,
    input logic [15:0] sticky_mask
  );
    logic signed [16:0] quotient;
    logic               round_up;
    quotient = $signed(step) >>> shift;
    round_up = (|(step[15:0] & guard_mask)) & ((|(step[15:0] & sticky_mask)) | quotient[0]);
    return 16'({1'b0, value} + quotient + {16'd0, round_up});
  endfunction

  // |e1|^2, |e2|^2 and e1 * conj(e2) of one column {im2, re2, im1, re1}
  function automatic logic [69:0] column_products(input logic [3:0][8:0] error);
    logic signed [17:0] re_1;
    logic signed [17:0] im_1;
    logic signed [17:0] re_2;
    logic signed [17:0] im_2;
    logic [16:0]        norm_1;
    logic [16:0]        norm_2;
    logic [17:0]        cross_real;
    logic [17:0]        cross_imaginary;
    re_1 = 18'($signed(error[0]));
    im_1 = 18'($signed(error[1]));
    re_2 = 18'($signed(error[2]));
    im_2 = 18'($signed(error[3]));
    norm_1 = 17'(re_1 * re_1 + im_1 * im_1);
    norm_2 = 17'(re_2 * re_2 + im_2 * im_2);
    cross_real = re_1 * re_2 + im_1 * im_2;
    cross_imaginary = im_1 * re_2 - re_1 * im_2;
    return {cross_imaginary, cross_real, norm_2, norm_1};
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

  // one bin in flight: read at t0 + 2 + 4b, stages A to E at +3 to +7, write at t0 + 8 + 4b
  logic read_request;
  logic load_a;
  logic phase_b;
  logic phase_c;
  logic phase_d;
  logic phase_e;

  assign read_request = (refresh_cycle[1:0] == 2'd1) & ~refresh_cycle[8];
  assign load_a = (refresh_cycle[1:0] == 2'd2) & ~refresh_cycle[8];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase_b <= 1'b0;
      phase_c <= 1'b0;
      phase_d <= 1'b0;
      phase_e <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      phase_b <= load_a;
      phase_c <= phase_b;
      phase_d <= phase_c;
      phase_e <= phase_d;
      feed_valid <= phase_e;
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

  // the first and second pair overwrite H_s and R, so the stored values are taken as zero
  logic [127:0] hs_stored;
  logic [63:0]  r_stored;

  assign hs_stored = early_pair ? 128'd0 : sram_read_data[127:0];
  assign r_stored = early_pair ? 64'd0 : sram_read_data[191:128];

  // stage A and B: errors of column 1, then column 2
  logic [127:0]    hs_old;
  logic [63:0]     r_old;
  logic [31:0]     raw_old_2;
  logic [3:0][8:0] error;
  logic [31:0]     error_column;
  logic [31:0]     raw_old_column;

  assign error_column = phase_b ? column_2 : column_1;
  assign raw_old_column = phase_b ? raw_old_2 : raw_column(sram_read_data[255:192], 1'b0);

  always_ff @(posedge clk) begin
    if (load_a) begin
      hs_old <= hs_stored;
      r_old <= r_stored;
      raw_old_2 <= raw_column(sram_read_data[255:192], 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (load_a || phase_b) begin
      for (int part = 0; part < 4; part++) begin
        if (first_pair) begin
          error[part] <= 9'd0;
        end else begin
          error[part] <= {error_column[8 * part + 7], error_column[8 * part +: 8]} - {raw_old_column[8 * part + 7], raw_old_column[8 * part +: 8]};
        end
      end
    end
  end

  // stage B and C: H_s steps of column 1, then column 2
  logic [3:0][16:0] hs_step;
  logic [31:0]      step_column;
  logic [63:0]      hs_old_column;

  assign step_column = phase_c ? column_2 : column_1;
  assign hs_old_column = hs_column(hs_old, phase_c);

  always_ff @(posedge clk) begin
    if (phase_b || phase_c) begin
      for (int part = 0; part < 4; part++) begin
        hs_step[part] <= {step_column[8 * part + 7], step_column[8 * part +: 8], 8'd0} - {hs_old_column[16 * part + 15], hs_old_column[16 * part +: 16]};
      end
    end
  end

  // stage B and C: products of column 1, then column 2
  logic [69:0] products;
  logic [69:0] products_1;

  assign products = column_products(error);

  always_ff @(posedge clk) begin
    if (phase_b) begin
      products_1 <= products;
    end
  end

  logic [69:0] products_2;

  always_ff @(posedge clk) begin
    products_2 <= products;
  end

  // stage D: sample covariance S, saturated, less the stored R
  logic [3:0][16:0] r_step;

  always_ff @(posedge clk) begin
    r_step[0] <= unsigned_step(products_1[16:0], products_2[16:0], r_old[15:0]);
    r_step[1] <= unsigned_step(products_1[33:17], products_2[33:17], r_old[31:16]);
    r_step[2] <= signed_step(products_1[51:34], products_2[51:34], r_old[47:32]);
    r_step[3] <= signed_step(products_1[69:52], products_2[69:52], r_old[63:48]);
  end

  // four rounding units: H_s column 1 in stage C, column 2 in stage D, R in stage E
  logic [63:0]      round_value;
  logic [3:0][16:0] round_step;
  logic [63:0]      rounded;

  assign round_value = phase_e ? r_old : hs_column(hs_old, phase_d);
  assign round_step = phase_e ? r_step : hs_step;

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      rounded[16 * unit +: 16] = step_toward(round_value[16 * unit +: 16], round_step[unit], shift, guard_mask, sticky_mask);
    end
  end

  // write word and feed
  logic [5:0]   bin;
  logic [63:0]  raw_new;
  logic [127:0] hs_new;
  logic [63:0]  r_new;

  always_ff @(posedge clk) begin
    if (phase_b) begin
      bin <= refresh_cycle[7:2];
      raw_new <= {column_2[31:16], column_1[31:16], column_2[15:0], column_1[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (phase_c) begin
      hs_new[31:0] <= rounded[31:0];
      hs_new[95:64] <= rounded[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (phase_d) begin
      hs_new[63:32] <= rounded[31:0];
      hs_new[127:96] <= rounded[63:32];
    end
  end

  always_ff @(posedge clk) begin
    r_new <= rounded;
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
