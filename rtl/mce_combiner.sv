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

  // four booth rows, two carry-save levels, kept as a sum and a carry
  function automatic logic [1:0][19:0] multiply(input logic [10:0] plus, input logic [10:0] minus, input logic [15:0] digits);
    logic [3:0][19:0] rows;
    logic [11:0]      row;
    logic [1:0][19:0] first;
    for (int digit = 0; digit < 4; digit++) begin
      row = ({12{digits[4*digit]}} & 12'($signed(plus))) | ({12{digits[4*digit + 1]}} & {plus, 1'b0}) | ({12{digits[4*digit + 2]}} & 12'($signed(minus))) | ({12{digits[4*digit + 3]}} & {minus, 1'b0});
      rows[digit] = 20'($signed(row)) << (2 * digit);
    end
    first = carry_save(rows[0], rows[1], rows[2]);
    return carry_save(first[0], first[1], rows[3]);
  endfunction

  // sum in [0], carry in [1]
  function automatic logic [1:0][19:0] carry_save(input logic [19:0] first, input logic [19:0] second, input logic [19:0] third);
    carry_save[0] = first ^ second ^ third;
    carry_save[1] = {(first[18:0] & second[18:0]) | (first[18:0] & third[18:0]) | (second[18:0] & third[18:0]), 1'b0};
  endfunction

  // products of a part: bin, output polarization, then re, im; each part adds four products
  // a net driven slice by slice from generate loops, so that the indices are constants (Icarus needs that)
  wire [7:0][7:0][19:0] product_terms;

  for (genvar lane = 0; lane < 4; lane++) begin : product_lanes
    for (genvar in_pol = 0; in_pol < 2; in_pol++) begin : product_inputs
      assign product_terms[2*lane][4*in_pol + 2 +: 2] = multiply(weight_values[4*lane + 2*in_pol], weight_negated[4*lane + 2*in_pol], sample_digits[4*(lane/2) + 2*in_pol]);
      assign product_terms[2*lane][4*in_pol +: 2] = multiply(weight_negated[4*lane + 2*in_pol + 1], weight_values[4*lane + 2*in_pol + 1], sample_digits[4*(lane/2) + 2*in_pol + 1]);
      assign product_terms[2*lane + 1][4*in_pol + 2 +: 2] = multiply(weight_values[4*lane + 2*in_pol], weight_negated[4*lane + 2*in_pol], sample_digits[4*(lane/2) + 2*in_pol + 1]);
      assign product_terms[2*lane + 1][4*in_pol +: 2] = multiply(weight_values[4*lane + 2*in_pol + 1], weight_negated[4*lane + 2*in_pol + 1], sample_digits[4*(lane/2) + 2*in_pol]);
    end
  end

  // eight terms of a part and the rounding half down to six
  logic [7:0][5:0][19:0] partials;
  logic [19:0]           rounding_half;

  assign rounding_half = 20'd1 << (12 - scale_stage2);

  always_ff @(posedge pipeline_clk) begin
    for (int part = 0; part < 8; part++) begin
      partials[part] <= add_nine({rounding_half, product_terms[part]});
    end
    scale_stage3 <= scale_stage2;
  end

  function automatic logic [5:0][19:0] add_nine(input logic [8:0][19:0] terms);
    add_nine[1:0] = carry_save(terms[0], terms[1], terms[2]);
    add_nine[3:2] = carry_save(terms[3], terms[4], terms[5]);
    add_nine[5:4] = carry_save(terms[6], terms[7], terms[8]);
  endfunction

  // six down to a sum and a carry
  logic [7:0][1:0][19:0] pairs;
  logic [2:0]            scale_stage4;

  always_ff @(posedge pipeline_clk) begin
    for (int part = 0; part < 8; part++) begin
      pairs[part] <= add_six(partials[part]);
    end
    scale_stage4 <= scale_stage3;
  end

  function automatic logic [1:0][19:0] add_six(input logic [5:0][19:0] terms);
    logic [3:0][19:0] fourth;
    logic [1:0][19:0] fifth;
    fourth[1:0] = carry_save(terms[0], terms[1], terms[2]);
    fourth[3:2] = carry_save(terms[3], terms[4], terms[5]);
    fifth = carry_save(fourth[0], fourth[1], fourth[2]);
    return carry_save(fifth[0], fifth[1], fourth[3]);
  endfunction

  // sums: bin, output polarization, then re, im; already carrying the rounding half
  logic [7:0][19:0] sums;
  logic [7:0]       shift_onehot;

  // a generate loop, so that the part index is a constant ahead of the row select (Icarus needs that)
  for (genvar part = 0; part < 8; part++) begin : sum_parts
    always_ff @(posedge pipeline_clk) begin
      sums[part] <= pairs[part][0] + pairs[part][1];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    shift_onehot <= 8'd1 << scale_stage4;
  end

  // round half to even by 13 - scale bits: the half is already added, so only a tie,
  // where every bit below the shift is zero, needs the last bit cleared
  function automatic logic signed [13:0] round_even(input logic signed [19:0] value, input logic [7:0] scale_onehot);
    logic signed [13:0] quotient;
    logic [12:0]        below;
    logic               tie;
    quotient = 14'd0;
    tie = 1'b0;
    below[0] = value[0];
    for (int bit_index = 1; bit_index < 13; bit_index++) begin
      below[bit_index] = below[bit_index - 1] | value[bit_index];
    end
    for (int scale = 0; scale < 8; scale++) begin
      quotient = quotient | ({14{scale_onehot[scale]}} & 14'(value >>> (13 - scale)));
      tie = tie | (scale_onehot[scale] & ~below[12 - scale]);
    end
    return {quotient[13:1], quotient[0] & ~tie};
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
      combined[8*part +: 8] = saturate(round_even(sums[part], shift_onehot));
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
