module mce_combiner (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic [63:0]  ring_word,
  input  logic         out_win_open,
  input  logic         out_win_active,
  input  logic [4:0]   out_win_offset,
  input  logic         out_win_pilot,
  input  logic         live_bank,
  input  logic         weights_valid,
  input  logic [2:0]   shadow_scale,
  input  logic         shadow_bypass,
  output logic         apply_output,
  output logic         weight_read_enable,
  output logic [5:0]   weight_read_address,
  input  logic [159:0] weight_read_data,
  output logic         ifft_valid,
  output logic         ifft_block_start,
  output logic         ifft_pilot,
  output logic [63:0]  ifft_word
);

  // window settings, taken as the window leaves the ring
  logic       window_bypass;
  logic [2:0] window_scale;
  logic       window_weighted;

  assign apply_output = out_win_open;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_weighted <= 1'b0;
    end else if (out_win_open) begin
      window_weighted <= weights_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_win_open) begin
      window_bypass <= shadow_bypass;
      window_scale <= shadow_scale;
    end
  end

  // weight row of the pair, one cycle behind the ring read
  assign weight_read_enable = out_win_active;
  assign weight_read_address = {live_bank, out_win_offset};

  // flags beside the pipeline
  logic [5:1] stage_valid;
  logic [5:1] stage_start;
  logic [5:1] stage_pilot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[4:1], out_win_active};
    end
  end

  always_ff @(posedge clk) begin
    stage_start <= {stage_start[4:1], out_win_open};
    stage_pilot <= {stage_pilot[4:1], out_win_pilot};
  end

  // pipeline clock, running while a window is in flight
  logic pipeline_clk;

  mce_clock_gate pipeline_gate (
    .clk(clk),
    .enable(core_reset | (|stage_valid[4:1])),
    .test_enable(test_enable),
    .gated_clk(pipeline_clk)
  );

  // weight register: bypass is W = 64 I with a shift of 6, before the first swap W = 0
  localparam logic [79:0] BYPASS_WEIGHTS = {10'd0, 10'd64, 10'd0, 10'd0, 10'd0, 10'd0, 10'd0, 10'd64};

  logic [159:0] weight_source;

  always_comb begin
    if (!window_weighted) begin
      weight_source = 160'd0;
    end else if (window_bypass) begin
      weight_source = {BYPASS_WEIGHTS, BYPASS_WEIGHTS};
    end else begin
      weight_source = weight_read_data;
    end
  end

  // each weight is kept with its negation, and each sample as radix-4 booth selects
  logic [15:0][10:0]     weight_values;
  logic [15:0][10:0]     weight_negated;
  logic [7:0][15:0]      sample_digits;
  logic [2:0]            scale_stage2;
  logic [2:0]            scale_stage3;

  always_ff @(posedge pipeline_clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      weight_values[entry] <= 11'($signed(weight_source[10*entry +: 10]));
      weight_negated[entry] <= -11'($signed(weight_source[10*entry +: 10]));
    end
    for (int lane = 0; lane < 8; lane++) begin
      sample_digits[lane] <= booth_digits(ring_word[8*lane +: 8]);
    end
    scale_stage2 <= window_bypass ? 3'd7 : window_scale;
  end

  // per digit: plus one, plus two, minus one, minus two
  function automatic logic [15:0] booth_digits(input logic [7:0] sample);
    logic [8:0] extended;
    logic [2:0] code;
    extended = {sample, 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      code = extended[2*digit +: 3];
      booth_digits[4*digit +: 4] = {code == 3'b100, (code == 3'b101) | (code == 3'b110), code == 3'b011, (code == 3'b001) | (code == 3'b010)};
    end
  endfunction

  // four booth rows, two carry-save levels and one carry-propagate add
  function automatic logic [17:0] multiply(input logic [10:0] plus, input logic [10:0] minus, input logic [15:0] digits);
    logic [71:0] rows;
    logic [11:0] row;
    logic [17:0] sum_first;
    logic [17:0] carry_first;
    logic [17:0] sum_second;
    logic [17:0] carry_second;
    for (int digit = 0; digit < 4; digit++) begin
      row = ({12{digits[4*digit]}} & 12'($signed(plus))) | ({12{digits[4*digit + 1]}} & {plus, 1'b0}) | ({12{digits[4*digit + 2]}} & 12'($signed(minus))) | ({12{digits[4*digit + 3]}} & {minus, 1'b0});
      rows[18*digit +: 18] = 18'($signed(row)) << (2 * digit);
    end
    sum_first = rows[17:0] ^ rows[35:18] ^ rows[53:36];
    carry_first = {(rows[16:0] & rows[34:18]) | (rows[16:0] & rows[52:36]) | (rows[34:18] & rows[52:36]), 1'b0};
    sum_second = sum_first ^ carry_first ^ rows[71:54];
    carry_second = {(sum_first[16:0] & carry_first[16:0]) | (sum_first[16:0] & rows[70:54]) | (carry_first[16:0] & rows[70:54]), 1'b0};
    return sum_second + carry_second;
  endfunction

  // products: bin, output polarization, input polarization, then re*re, -im*im, re*im, im*re
  logic [31:0][17:0] products;

  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int in_pol = 0; in_pol < 2; in_pol++) begin
        products[8*lane + 4*in_pol + 0] <= multiply(weight_values[4*lane + 2*in_pol], weight_negated[4*lane + 2*in_pol], sample_digits[4*(lane/2) + 2*in_pol]);
        products[8*lane + 4*in_pol + 1] <= multiply(weight_negated[4*lane + 2*in_pol + 1], weight_values[4*lane + 2*in_pol + 1], sample_digits[4*(lane/2) + 2*in_pol + 1]);
        products[8*lane + 4*in_pol + 2] <= multiply(weight_values[4*lane + 2*in_pol], weight_negated[4*lane + 2*in_pol], sample_digits[4*(lane/2) + 2*in_pol + 1]);
        products[8*lane + 4*in_pol + 3] <= multiply(weight_values[4*lane + 2*in_pol + 1], weight_negated[4*lane + 2*in_pol + 1], sample_digits[4*(lane/2) + 2*in_pol]);
      end
    end
    scale_stage3 <= scale_stage2;
  end

  // sums: bin, output polarization, then re, im
  logic [7:0][19:0] sums;
  logic [7:0]       shift_onehot;

  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      sums[2*lane] <= add_four(products[8*lane], products[8*lane + 1], products[8*lane + 4], products[8*lane + 5]);
      sums[2*lane + 1] <= add_four(products[8*lane + 2], products[8*lane + 3], products[8*lane + 6], products[8*lane + 7]);
    end
    shift_onehot <= 8'd1 << scale_stage3;
  end

  function automatic logic [19:0] add_four(input logic [17:0] first, input logic [17:0] second, input logic [17:0] third, input logic [17:0] fourth);
    logic [19:0] operands [0:3];
    logic [19:0] sum_first;
    logic [19:0] carry_first;
    logic [19:0] sum_second;
    logic [19:0] carry_second;
    operands[0] = 20'($signed(first));
    operands[1] = 20'($signed(second));
    operands[2] = 20'($signed(third));
    operands[3] = 20'($signed(fourth));
    sum_first = operands[0] ^ operands[1] ^ operands[2];
    carry_first = {(operands[0][18:0] & operands[1][18:0]) | (operands[0][18:0] & operands[2][18:0]) | (operands[1][18:0] & operands[2][18:0]), 1'b0};
    sum_second = sum_first ^ carry_first ^ operands[3];
    carry_second = {(sum_first[18:0] & carry_first[18:0]) | (sum_first[18:0] & operands[3][18:0]) | (carry_first[18:0] & operands[3][18:0]), 1'b0};
    return sum_second + carry_second;
  endfunction

  // round half to even, by 13 - scale bits
  logic [7:0][13:0] rounded;

  always_ff @(posedge pipeline_clk) begin
    for (int part = 0; part < 8; part++) begin
      rounded[part] <= round_even(sums[part], shift_onehot);
    end
  end

  function automatic logic signed [13:0] round_even(input logic signed [19:0] value, input logic [7:0] scale_onehot);
    logic signed [13:0] quotient;
    logic [11:0]        below;
    logic               guard;
    logic               sticky;
    quotient = 14'd0;
    guard = 1'b0;
    sticky = 1'b0;
    below[0] = value[0];
    for (int bit_index = 1; bit_index < 12; bit_index++) begin
      below[bit_index] = below[bit_index - 1] | value[bit_index];
    end
    for (int scale = 0; scale < 8; scale++) begin
      quotient = quotient | ({14{scale_onehot[scale]}} & 14'(value >>> (13 - scale)));
      guard = guard | (scale_onehot[scale] & value[12 - scale]);
      sticky = sticky | (scale_onehot[scale] & below[11 - scale]);
    end
    return quotient + {13'd0, guard & (sticky | quotient[0])};
  endfunction

  // output registers
  function automatic logic [7:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd127) begin
      return 8'd127;
    end else if (value < -14'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

  logic [63:0] combined;

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      combined[8*part +: 8] = saturate(rounded[part]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ifft_valid <= 1'b0;
      ifft_block_start <= 1'b0;
      ifft_pilot <= 1'b0;
      ifft_word <= 64'd0;
    end else begin
      ifft_valid <= stage_valid[5];
      ifft_block_start <= stage_valid[5] & stage_start[5];
      ifft_pilot <= stage_valid[5] & stage_pilot[5];
      ifft_word <= stage_valid[5] ? combined : 64'd0;
    end
  end

endmodule
