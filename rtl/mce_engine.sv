module mce_engine #(
  parameter logic INDEX = 1'b0
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic         feed_take,
  input  logic [4:0]   feed_pair,
  input  logic [127:0] feed_hs,
  input  logic [15:0]  feed_r11,
  input  logic [15:0]  feed_r22,
  input  logic [15:0]  feed_r12_re,
  input  logic [15:0]  feed_r12_im,
  input  logic [15:0]  feed_floor,
  output logic         write_enable_0,
  output logic [4:0]   write_address_0,
  output logic [23:0]  write_data_0,
  output logic         write_enable_1,
  output logic [4:0]   write_address_1,
  output logic [23:0]  write_data_1,
  output logic [4:0]   read_address_0,
  output logic [4:0]   read_address_1,
  output logic [4:0]   read_address_2,
  output logic [4:0]   read_address_3,
  input  logic [23:0]  read_data_0,
  input  logic [23:0]  read_data_1,
  input  logic [23:0]  read_data_2,
  input  logic [23:0]  read_data_3,
  output logic         weight_ready,
  output logic [4:0]   weight_pair,
  output logic [79:0]  weight_data,
  output logic         busy
);

  // parts of H, each {im, re} entry split in two
  localparam int H11_RE = 0;
  localparam int H11_IM = 1;
  localparam int H12_RE = 2;
  localparam int H12_IM = 3;
  localparam int H21_RE = 4;
  localparam int H21_IM = 5;
  localparam int H22_RE = 6;
  localparam int H22_IM = 7;

  // sat(rne(x, 4), 12)
  function automatic logic [11:0] round_channel(input logic [15:0] value);
    logic round_up;
    round_up = value[3] & ((|value[2:0]) | value[4]);
    return value[15:4] + 12'(round_up & (value[15:4] != 12'h7FF));
  endfunction

  // min(value + floor, 65535)
  function automatic logic [15:0] add_floor(input logic [15:0] value, input logic [15:0] floor);
    logic [16:0] sum;
    sum = {1'b0, value} + {1'b0, floor};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [39:0] magnitude(input logic [39:0] value);
    return value ^ {40{value[39]}};
  endfunction

  // norm(values, 12) from the OR of their magnitudes
  function automatic logic [4:0] exponent_of(input logic [39:0] magnitudes);
    logic [5:0] length;
    length = 6'd0;
    for (int position = 0; position < 40; position++) begin
      if (magnitudes[position]) begin
        length = 6'(position + 1);
      end
    end
    return (length > 6'd11) ? 5'(length - 6'd11) : 5'd0;
  endfunction

  // sat(rne(value, shift), 12) where value >> shift already fits 12 bits
  function automatic logic [11:0] round_to_12(input logic [39:0] value, input logic [4:0] shift);
    logic [12:0] shifted;
    logic [39:0] below;
    logic        round_up;
    shifted = 13'($signed({value, 1'b0}) >>> shift);
    below = ((40'd1 << shift) - 40'd1) >> 1;
    round_up = shifted[0] & ((|(value & below)) | shifted[1]);
    return shifted[12:1] + 12'(round_up & (shifted[12:1] != 12'h7FF));
  endfunction

  // sat(rne(value, shift), 10) for a shift of 6 to 28
  function automatic logic [9:0] round_to_10(input logic [28:0] value, input logic [4:0] shift);
    logic [29:0] shifted;
    logic [28:0] below;
    logic        round_up;
    logic        over;
    logic        under;
    shifted = 30'($signed({value, 1'b0}) >>> shift);
    below = ((29'd1 << shift) - 29'd1) >> 1;
    round_up = shifted[0] & ((|(value & below)) | shifted[1]);
    over = ~shifted[29] & (|shifted[28:10]);
    under = shifted[29] & ~(&shifted[28:10]);
    if (over) begin
      return 10'h1FF;
    end
    if (under) begin
      return 10'h200;
    end
    return shifted[10:1] + 10'(round_up & (shifted[10:1] != 10'h1FF));
  endfunction

  // 3:2 compressor, so that a multi-operand sum costs one carry-propagate add
  function automatic logic [1:0][47:0] compress(input logic [47:0] first, input logic [47:0] second,
                                                input logic [47:0] third);
    logic [1:0][47:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // up to ten rows to two through five levels of 3:2 compressors
  function automatic logic [1:0][47:0] compress_rows(input logic [9:0][47:0] rows);
    logic [1:0][47:0] first;
    logic [1:0][47:0] second;
    logic [1:0][47:0] third;
    logic [1:0][47:0] fourth;
    logic [1:0][47:0] fifth;
    logic [1:0][47:0] sixth;
    logic [1:0][47:0] seventh;
    logic [1:0][47:0] eighth;
    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(rows[6], rows[7], rows[8]);
    fourth = compress(first[0], first[1], second[0]);
    fifth = compress(second[1], third[0], third[1]);
    sixth = compress(fourth[0], fourth[1], fifth[0]);
    seventh = compress(sixth[0], sixth[1], fifth[1]);
    eighth = compress(seventh[0], seventh[1], rows[9]);
    return eighth;
  endfunction

  // bin pipeline: stage[o] is set while a bin sits o edges after its feed edge
  logic [38:0] stage;
  logic        active;
  logic        engine_clk;

  assign active = |stage;
  assign busy = active;

  mce_clock_gate engine_gate (
    .clk(clk),
    .enable(feed_take | active | core_reset),
    .test_enable(test_enable),
    .gated_clk(engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (core_reset) begin
      stage <= '0;
    end else begin
      stage <= {stage[37:0], feed_take};
    end
  end

  // input registers, straight from the feed
  logic         feed_clk;
  logic [127:0] input_hs;
  logic [15:0]  input_r11;
  logic [15:0]  input_r22;
  logic [15:0]  input_re;
  logic [15:0]  input_im;
  logic [15:0]  input_floor;
  logic [4:0]   pair_a;

  mce_clock_gate feed_gate (
    .clk(clk),
    .enable(feed_take | core_reset),
    .test_enable(test_enable),
    .gated_clk(feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    input_hs <= feed_hs;
    input_r11 <= feed_r11;
    input_r22 <= feed_r22;
    input_re <= feed_r12_re;
    input_im <= feed_r12_im;
    input_floor <= feed_floor;
    pair_a <= feed_pair;
  end

  // pair number of the bin, carried along in steps of eight edges; its lowest bit selects
  // the register file set
  logic [4:0] pair_b;
  logic [4:0] pair_c;
  logic [4:0] pair_d;
  logic [4:0] pair_e;

  always_ff @(posedge engine_clk) begin
    if (stage[7]) begin
      pair_b <= pair_a;
    end
    if (stage[15]) begin
      pair_c <= pair_b;
    end
    if (stage[23]) begin
      pair_d <= pair_c;
    end
    if (stage[31]) begin
      pair_e <= pair_d;
    end
  end

  // E1 front: h, a and d follow the input registers
  logic [7:0][11:0] h_early;
  logic [15:0]      floor_used;
  logic [15:0]      a_value;
  logic [15:0]      d_value;

  assign floor_used = (input_floor == 16'd0) ? 16'd1 : input_floor;

  always_ff @(posedge engine_clk) begin
    for (int part = 0; part < 8; part++) begin
      h_early[part] <= round_channel(input_hs[16*part +: 16]);
    end
    a_value <= add_floor(input_r11, floor_used);
    d_value <= add_floor(input_r22, floor_used);
  end

  // later copies for the second half of the bin; h11 is kept once more for the last P products
  logic             late_clk;
  logic [7:0][11:0] h_late;
  logic [11:0]      h11_last_re;
  logic [11:0]      h11_last_im;

  mce_clock_gate late_gate (
    .clk(clk),
    .enable(stage[8] | core_reset),
    .test_enable(test_enable),
    .gated_clk(late_clk)
  );

  always_ff @(posedge late_clk) begin
    h_late <= h_early;
  end

  logic [11:0] dq_early_re;
  logic [11:0] dq_early_im;
  logic [11:0] dq_late_re;
  logic [11:0] dq_late_im;
  logic [4:0]  exponent_d;
  logic [4:0]  exponent_d_late;
  logic [4:0]  exponent_c;
  logic [4:0]  cq_shift;
  logic [4:0]  exponent_n;

  always_ff @(posedge engine_clk) begin
    if (stage[13]) begin
      exponent_d_late <= exponent_d;
    end
    if (stage[14]) begin
      dq_late_re <= dq_early_re;
      dq_late_im <= dq_early_im;
    end
    if (stage[15]) begin
      cq_shift <= exponent_c + 5'd8;
    end
    if (stage[16]) begin
      h11_last_re <= h_late[H11_RE];
      h11_last_im <= h_late[H11_IM];
    end
  end

  // 11-bit splits for a*d and |r12|^2 on the wide multipliers: v = high * 2^11 + low
  logic [11:0] a_low;
  logic [11:0] a_high;
  logic [11:0] re_low;
  logic [11:0] re_high;
  logic [11:0] im_low;
  logic [11:0] im_high;
  logic [16:0] d_value_wide;
  logic [16:0] a_value_wide;
  logic [16:0] re_wide;
  logic [16:0] im_wide;

  assign a_low = {1'b0, a_value[10:0]};
  assign a_high = {7'd0, a_value[15:11]};
  assign re_low = {1'b0, input_re[10:0]};
  assign re_high = {{7{input_re[15]}}, input_re[15:11]};
  assign im_low = {1'b0, input_im[10:0]};
  assign im_high = {{7{input_im[15]}}, input_im[15:11]};
  assign d_value_wide = {1'b0, d_value};
  assign a_value_wide = {1'b0, a_value};
  assign re_wide = {input_re[15], input_re};
  assign im_wide = {input_im[15], input_im};

  // read ports: 0 carries Nq for W, 1 and 2 Cq for t, 3 Cq for N
  logic [23:0] cq_port_1;
  logic [23:0] cq_port_2;
  logic [23:0] cq_port_3;

  assign cq_port_1 = read_data_1;
  assign cq_port_2 = read_data_2;
  assign cq_port_3 = read_data_3;

  // wide multipliers: a*d and |r12|^2 (operands at edge 2), C (4 to 7), P (16, 17, 19); the
  // operands are selected and negated one edge before, and each product leaves as two
  // partial products split at bit 9 of y, which the consumer adds one edge later
  logic       select_r;
  logic [3:0] select_c;
  logic [2:0] select_p;
  logic       any_c;
  logic       a_type;

  assign select_r = stage[1];
  assign select_c = stage[6:3];
  assign select_p = {stage[18], stage[16:15]};
  assign any_c = |select_c;
  assign a_type = select_c[1] | select_c[3];

  logic [5:0][11:0] wide_x;
  logic [5:0]       wide_negate;
  logic [5:0][16:0] wide_y;

  // each C entry is conj(ha) s - conj(hb) b', where (ha, hb, s, b') runs through
  // (h11, h21, d, conj b), (h21, h11, a, b), (h12, h22, d, conj b) and (h22, h12, a, b)
  logic [11:0] c_a_re;
  logic [11:0] c_a_im;
  logic [11:0] c_b_re;
  logic [11:0] c_b_im;
  logic [16:0] c_scale;

  assign c_a_re = ({12{select_c[0]}} & h_early[H11_RE]) | ({12{select_c[1]}} & h_early[H21_RE])
                | ({12{select_c[2]}} & h_early[H12_RE]) | ({12{select_c[3]}} & h_early[H22_RE]);
  assign c_a_im = ({12{select_c[0]}} & h_early[H11_IM]) | ({12{select_c[1]}} & h_early[H21_IM])
                | ({12{select_c[2]}} & h_early[H12_IM]) | ({12{select_c[3]}} & h_early[H22_IM]);
  assign c_b_re = ({12{select_c[0]}} & h_early[H21_RE]) | ({12{select_c[1]}} & h_early[H11_RE])
                | ({12{select_c[2]}} & h_early[H22_RE]) | ({12{select_c[3]}} & h_early[H12_RE]);
  assign c_b_im = ({12{select_c[0]}} & h_early[H21_IM]) | ({12{select_c[1]}} & h_early[H11_IM])
                | ({12{select_c[2]}} & h_early[H22_IM]) | ({12{select_c[3]}} & h_early[H12_IM]);
  assign c_scale = ({17{select_c[0] | select_c[2]}} & d_value_wide) | ({17{a_type}} & a_value_wide);

  // h for P, sign-extended to the wide operand; the last P products take h11 from its own copy
  logic [7:0][16:0] h_wide;
  logic [16:0]      h11_last_re_wide;
  logic [16:0]      h11_last_im_wide;

  for (genvar part = 0; part < 8; part++) begin : h_extend
    assign h_wide[part] = {{5{h_late[part][11]}}, h_late[part]};
  end

  assign h11_last_re_wide = {{5{h11_last_re[11]}}, h11_last_re};
  assign h11_last_im_wide = {{5{h11_last_im[11]}}, h11_last_im};

  // products 0 to 2 sum to Re C, 3 to 5 to Im C
  logic [11:0] dq_re_p;
  logic [11:0] dq_im_p;
  logic [11:0] dq_re_p01;
  logic [11:0] dq_im_p01;

  assign dq_re_p = {12{|select_p}} & dq_late_re;
  assign dq_im_p = {12{|select_p}} & dq_late_im;
  assign dq_re_p01 = {12{select_p[0] | select_p[1]}} & dq_late_re;
  assign dq_im_p01 = {12{select_p[0] | select_p[1]}} & dq_late_im;

  assign wide_x[0] = ({12{select_r}} & a_low) | c_a_re | dq_re_p;
  assign wide_y[0] = ({17{select_r}} & d_value_wide) | c_scale | ({17{select_p[0]}} & h_wide[H22_RE])
                   | ({17{select_p[1]}} & h_wide[H12_IM]) | ({17{select_p[2]}} & h11_last_re_wide);
  assign wide_negate[0] = select_p[1];

  assign wide_x[1] = ({12{select_r}} & a_high) | c_b_re | dq_im_p;
  assign wide_y[1] = ({17{select_r}} & d_value_wide) | ({17{any_c}} & re_wide)
                   | ({17{select_p[0]}} & h_wide[H22_IM]) | ({17{select_p[1]}} & h_wide[H12_RE])
                   | ({17{select_p[2]}} & h11_last_im_wide);
  assign wide_negate[1] = any_c;

  assign wide_x[2] = ({12{select_r}} & re_low) | c_b_im | dq_re_p;
  assign wide_y[2] = ({17{select_r}} & re_wide) | ({17{any_c}} & im_wide)
                   | ({17{select_p[0]}} & h_wide[H22_IM]) | ({17{select_p[1]}} & h_wide[H21_RE])
                   | ({17{select_p[2]}} & h11_last_im_wide);
  assign wide_negate[2] = a_type | select_p[1];

  assign wide_x[3] = ({12{select_r}} & re_high) | c_a_im | dq_im_p;
  assign wide_y[3] = ({17{select_r}} & re_wide) | c_scale | ({17{select_p[0]}} & h_wide[H22_RE])
                   | ({17{select_p[1]}} & h_wide[H21_IM]) | ({17{select_p[2]}} & h11_last_re_wide);
  assign wide_negate[3] = any_c | (|select_p);

  assign wide_x[4] = ({12{select_r}} & im_low) | c_b_re | dq_re_p01;
  assign wide_y[4] = ({17{select_r}} & im_wide) | ({17{any_c}} & im_wide)
                   | ({17{select_p[0]}} & h_wide[H12_RE]) | ({17{select_p[1]}} & h_wide[H21_IM]);
  assign wide_negate[4] = a_type | select_p[0] | select_p[1];

  assign wide_x[5] = ({12{select_r}} & im_high) | c_b_im | dq_im_p01;
  assign wide_y[5] = ({17{select_r}} & im_wide) | ({17{any_c}} & re_wide)
                   | ({17{select_p[0]}} & h_wide[H12_IM]) | ({17{select_p[1]}} & h_wide[H21_RE]);
  assign wide_negate[5] = select_p[0];

  logic [5:0][12:0] wide_x_held;
  logic [5:0][16:0] wide_y_held;
  logic [5:0][22:0] wide_low;
  logic [5:0][20:0] wide_high;

  // a generate loop, so that the unit index is a constant ahead of the bit selects (Icarus needs that)
  for (genvar unit = 0; unit < 6; unit++) begin : wide_units
    logic [22:0] low_product;
    logic [20:0] high_product;

    mce_fast_mul #(.A_WIDTH(13), .B_WIDTH(10), .P_WIDTH(23)) low_mul (
      .a(wide_x_held[unit]), .b({1'b0, wide_y_held[unit][8:0]}), .product(low_product));
    mce_fast_mul #(.A_WIDTH(13), .B_WIDTH(8), .P_WIDTH(21)) high_mul (
      .a(wide_x_held[unit]), .b(wide_y_held[unit][16:9]), .product(high_product));

    always_ff @(posedge engine_clk) begin
      wide_x_held[unit] <= wide_negate[unit] ? -13'($signed(wide_x[unit]))
                                             : 13'($signed(wide_x[unit]));
      wide_y_held[unit] <= wide_y[unit];
      wide_low[unit] <= low_product;
      wide_high[unit] <= high_product;
    end
  end

  // the two partial products of each unit, aligned to 48 bits for the compressors
  logic [5:0][47:0] part_low;
  logic [5:0][47:0] part_high;

  for (genvar unit = 0; unit < 6; unit++) begin : part_align
    assign part_low[unit] = 48'($signed(wide_low[unit]));
    assign part_high[unit] = 48'($signed(wide_high[unit])) << 9;
  end

  // narrow multipliers: det H (operands at edges 2 and 3), |dq|^2 (9), trace terms (14, 15)
  logic [1:0] select_dh;
  logic       select_g;
  logic [1:0] select_t;

  assign select_dh = stage[2:1];
  assign select_g = stage[8];
  assign select_t = stage[14:13];

  logic [3:0][11:0] narrow_x;
  logic [3:0]       narrow_negate;
  logic [3:0][11:0] narrow_y;

  assign narrow_x[0] = ({12{select_dh[0]}} & h_early[H11_RE]) | ({12{select_dh[1]}} & h_early[H12_RE])
                     | ({12{select_g}} & dq_early_re) | ({12{|select_t}} & cq_port_1[11:0]);
  assign narrow_y[0] = ({12{select_dh[0]}} & h_early[H22_RE]) | ({12{select_dh[1]}} & h_early[H21_RE])
                     | ({12{select_g}} & dq_early_re) | ({12{select_t[0]}} & h_late[H11_RE])
                     | ({12{select_t[1]}} & h_late[H12_RE]);
  assign narrow_negate[0] = select_dh[1];

  assign narrow_x[1] = ({12{select_dh[0]}} & h_early[H11_IM]) | ({12{select_dh[1]}} & h_early[H12_IM])
                     | ({12{select_g}} & dq_early_im) | ({12{|select_t}} & cq_port_1[23:12]);
  assign narrow_y[1] = ({12{select_dh[0]}} & h_early[H22_IM]) | ({12{select_dh[1]}} & h_early[H21_IM])
                     | ({12{select_g}} & dq_early_im) | ({12{select_t[0]}} & h_late[H11_IM])
                     | ({12{select_t[1]}} & h_late[H12_IM]);
  assign narrow_negate[1] = select_dh[0] | (|select_t);

  assign narrow_x[2] = ({12{select_dh[0]}} & h_early[H11_RE]) | ({12{select_dh[1]}} & h_early[H12_RE])
                     | ({12{|select_t}} & cq_port_2[11:0]);
  assign narrow_y[2] = ({12{select_dh[0]}} & h_early[H22_IM]) | ({12{select_dh[1]}} & h_early[H21_IM])
                     | ({12{select_t[0]}} & h_late[H21_RE]) | ({12{select_t[1]}} & h_late[H22_RE]);
  assign narrow_negate[2] = select_dh[1];

  assign narrow_x[3] = ({12{select_dh[0]}} & h_early[H11_IM]) | ({12{select_dh[1]}} & h_early[H12_IM])
                     | ({12{|select_t}} & cq_port_2[23:12]);
  assign narrow_y[3] = ({12{select_dh[0]}} & h_early[H22_RE]) | ({12{select_dh[1]}} & h_early[H21_RE])
                     | ({12{select_t[0]}} & h_late[H21_IM]) | ({12{select_t[1]}} & h_late[H22_IM]);
  assign narrow_negate[3] = select_dh[1] | (|select_t);

  logic [3:0][12:0] narrow_x_held;
  logic [3:0][11:0] narrow_y_held;
  logic [3:0][19:0] narrow_low;
  logic [3:0][18:0] narrow_high;

  // each product leaves as two partial products split at bit 6 of y
  // a generate loop, so that the unit index is a constant ahead of the bit selects (Icarus needs that)
  for (genvar unit = 0; unit < 4; unit++) begin : narrow_units
    logic [19:0] low_product;
    logic [18:0] high_product;

    mce_fast_mul #(.A_WIDTH(13), .B_WIDTH(7), .P_WIDTH(20)) low_mul (
      .a(narrow_x_held[unit]), .b({1'b0, narrow_y_held[unit][5:0]}), .product(low_product));
    mce_fast_mul #(.A_WIDTH(13), .B_WIDTH(6), .P_WIDTH(19)) high_mul (
      .a(narrow_x_held[unit]), .b(narrow_y_held[unit][11:6]), .product(high_product));

    always_ff @(posedge engine_clk) begin
      narrow_x_held[unit] <= narrow_negate[unit] ? -13'($signed(narrow_x[unit]))
                                                 : 13'($signed(narrow_x[unit]));
      narrow_y_held[unit] <= narrow_y[unit];
      narrow_low[unit] <= low_product;
      narrow_high[unit] <= high_product;
    end
  end

  logic [7:0][47:0] narrow_rows;

  for (genvar unit = 0; unit < 4; unit++) begin : narrow_align
    assign narrow_rows[2*unit] = 48'($signed(narrow_low[unit]));
    assign narrow_rows[2*unit + 1] = 48'($signed(narrow_high[unit])) << 6;
  end

  // E1: a*d and |r12|^2 in carry-save form at edge 4, their low halves at 5 and the sums at 6,
  // then q = a*d - |r12|^2 in two halves at 7 and 8 with q > 0, and det R at 9
  logic [1:0][47:0] ad_first;
  logic [1:0][47:0] ad_second;
  logic [1:0][47:0] square_re;
  logic [1:0][47:0] square_im;
  logic [1:0][47:0] square_first;
  logic [1:0][47:0] square_second;
  logic [1:0][47:0] square_third;
  logic [1:0][47:0] square_fourth;
  logic [1:0][31:0] ad_rows;
  logic [1:0][33:0] square_rows;
  logic [16:0]      ad_low;
  logic [17:0]      square_low;
  logic [1:0][15:0] ad_high;
  logic [1:0][16:0] square_high;
  logic [31:0]      ad_value;
  logic [33:0]      square_sum;
  logic [17:0]      q_low;
  logic [16:0]      q_high;
  logic [31:0]      q_value;
  logic             positive;
  logic [31:0]      det_r;

  assign ad_first = compress(part_low[0], part_high[0], part_low[1] << 11);
  assign ad_second = compress(ad_first[0], ad_first[1], part_high[1] << 11);
  assign square_re = compress(part_low[2], part_high[2], part_low[3] << 11);
  assign square_im = compress(part_low[4], part_high[4], part_low[5] << 11);
  assign square_first = compress(square_re[0], square_re[1], part_high[3] << 11);
  assign square_second = compress(square_im[0], square_im[1], part_high[5] << 11);
  assign square_third = compress(square_first[0], square_first[1], square_second[0]);
  assign square_fourth = compress(square_third[0], square_third[1], square_second[1]);

  // |r12|^2 stays below 2^32, so q fits 34 bits and its sign decides q > 0
  assign q_high = {1'b0, ad_value[31:17]} - square_sum[33:17] - 17'(q_low[17]);

  always_ff @(posedge engine_clk) begin
    ad_rows <= {ad_second[1][31:0], ad_second[0][31:0]};
    square_rows <= {square_fourth[1][33:0], square_fourth[0][33:0]};
    ad_low <= 17'(ad_rows[0][15:0]) + 17'(ad_rows[1][15:0]);
    square_low <= 18'(square_rows[0][16:0]) + 18'(square_rows[1][16:0]);
    ad_high <= {ad_rows[1][31:16], ad_rows[0][31:16]};
    square_high <= {square_rows[1][33:17], square_rows[0][33:17]};
    if (stage[5]) begin
      ad_value <= {ad_high[0] + ad_high[1] + 16'(ad_low[16]), ad_low[15:0]};
      square_sum <= {square_high[0] + square_high[1] + 17'(square_low[17]), square_low[16:0]};
    end
    if (stage[6]) begin
      q_low <= {1'b0, ad_value[16:0]} - {1'b0, square_sum[16:0]};
    end
    if (stage[7]) begin
      q_value <= {q_high[14:0], q_low[16:0]};
      positive <= ~q_high[16] & ((|q_high) | (|q_low[16:0]));
    end
    if (stage[8]) begin
      det_r <= positive ? q_value : ad_value;
    end
  end

  // E2: C entries C11, C12, C21, C22 at edges 6 to 9, each {im, re}; the products with r12
  // count only while q > 0, so every entry is held with and without them and q > 0 picks one
  // where eC and Cq read it
  logic [1:0][1:0][29:0] c_sum;

  for (genvar part = 0; part < 2; part++) begin : c_add
    logic [1:0][47:0] mixed;
    logic [1:0][47:0] first;
    logic [1:0][47:0] second;
    logic [1:0][47:0] third;
    logic [29:0]      kept;
    logic [29:0]      dropped;

    assign mixed = compress(part_low[3*part + 1], part_high[3*part + 1], part_low[3*part + 2]);
    assign first = compress(part_low[3*part], part_high[3*part], part_high[3*part + 2]);
    assign second = compress(first[0], first[1], mixed[0]);
    assign third = compress(second[0], second[1], mixed[1]);
    mce_fast_add #(.WIDTH(30)) kept_add (.a(third[0][29:0]), .b(third[1][29:0]), .sum(kept));
    mce_fast_add #(.WIDTH(30)) dropped_add (.a(part_low[3*part][29:0]), .b(part_high[3*part][29:0]),
                                            .sum(dropped));
    assign c_sum[part] = {dropped, kept};
  end

  logic [3:0][1:0][29:0] c_kept;
  logic [3:0][1:0][29:0] c_dropped;

  for (genvar entry = 0; entry < 4; entry++) begin : c_hold
    logic                  entry_clk;
    logic [1:0][1:0][29:0] value;

    mce_clock_gate gate (
      .clk(clk),
      .enable(stage[5 + entry] | core_reset),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= c_sum;
    end

    assign c_kept[entry] = {value[1][0], value[0][0]};
    assign c_dropped[entry] = {value[1][1], value[0][1]};
  end

  logic [7:0][29:0] c_kept_magnitude;
  logic [7:0][29:0] c_dropped_magnitude;
  logic [29:0]      c_kept_magnitudes;
  logic [29:0]      c_dropped_magnitudes;

  for (genvar part = 0; part < 8; part++) begin : c_part
    assign c_kept_magnitude[part] = c_kept[part / 2][part % 2]
                                  ^ {30{c_kept[part / 2][part % 2][29]}};
    assign c_dropped_magnitude[part] = c_dropped[part / 2][part % 2]
                                     ^ {30{c_dropped[part / 2][part % 2][29]}};
  end

  assign c_kept_magnitudes = c_kept_magnitude[0] | c_kept_magnitude[1] | c_kept_magnitude[2]
                           | c_kept_magnitude[3] | c_kept_magnitude[4] | c_kept_magnitude[5]
                           | c_kept_magnitude[6] | c_kept_magnitude[7];
  assign c_dropped_magnitudes = c_dropped_magnitude[0] | c_dropped_magnitude[1]
                              | c_dropped_magnitude[2] | c_dropped_magnitude[3]
                              | c_dropped_magnitude[4] | c_dropped_magnitude[5]
                              | c_dropped_magnitude[6] | c_dropped_magnitude[7];

  // one-hot picks of the Cq rounding, registered so that q > 0 reaches no wide mux directly
  logic [1:0] pick_kept;
  logic [1:0] pick_dropped;

  always_ff @(posedge engine_clk) begin
    if (stage[9]) begin
      exponent_c <= exponent_of({10'd0, positive ? c_kept_magnitudes : c_dropped_magnitudes});
    end
    pick_kept <= {stage[10], stage[9]} & {2{positive}};
    pick_dropped <= {stage[10], stage[9]} & {2{~positive}};
  end

  // E3 front: det H in carry-save form at edge 5 and added at 6, eD at 7, dq at 8
  logic [1:0][47:0] dh_first_part_re;
  logic [1:0][47:0] dh_first_part_im;
  logic [25:0]      dh_first_re;
  logic [25:0]      dh_first_im;
  logic [1:0][47:0] dh_part_re;
  logic [1:0][47:0] dh_part_im;
  logic [1:0][25:0] dh_rows_re;
  logic [1:0][25:0] dh_rows_im;
  logic [25:0]      dh_re;
  logic [25:0]      dh_im;

  assign dh_first_part_re = compress_rows({288'd0, narrow_rows[3:0]});
  assign dh_first_part_im = compress_rows({288'd0, narrow_rows[7:4]});
  assign dh_part_re = compress_rows({240'd0, 48'($signed(dh_first_re)), narrow_rows[3:0]});
  assign dh_part_im = compress_rows({240'd0, 48'($signed(dh_first_im)), narrow_rows[7:4]});

  always_ff @(posedge engine_clk) begin
    dh_first_re <= 26'(dh_first_part_re[0] + dh_first_part_re[1]);
    dh_first_im <= 26'(dh_first_part_im[0] + dh_first_part_im[1]);
    if (stage[4]) begin
      dh_rows_re <= {dh_part_re[1][25:0], dh_part_re[0][25:0]};
      dh_rows_im <= {dh_part_im[1][25:0], dh_part_im[0][25:0]};
    end
    if (stage[5]) begin
      dh_re <= dh_rows_re[0] + dh_rows_re[1];
      dh_im <= dh_rows_im[0] + dh_rows_im[1];
    end
    if (stage[6]) begin
      exponent_d <= exponent_of(magnitude(40'($signed(dh_re))) | magnitude(40'($signed(dh_im))));
    end
  end

  // shared rounding of dq (edge 8), Cq (11, 12) and Nq (29, 30) to 12 bits
  logic [3:0][39:0] round_in;
  logic [4:0]       round_shift;
  logic [3:0][11:0] round_out;
  logic [3:0][1:0][39:0] n_entry;

  assign round_in[0] = ({40{stage[7]}} & 40'($signed(dh_re)))
                     | ({40{pick_kept[0]}} & 40'($signed(c_kept[0][0])))
                     | ({40{pick_dropped[0]}} & 40'($signed(c_dropped[0][0])))
                     | ({40{pick_kept[1]}} & 40'($signed(c_kept[2][0])))
                     | ({40{pick_dropped[1]}} & 40'($signed(c_dropped[2][0])))
                     | ({40{stage[28]}} & n_entry[0][0])
                     | ({40{stage[29]}} & n_entry[2][0]);
  assign round_in[1] = ({40{stage[7]}} & 40'($signed(dh_im)))
                     | ({40{pick_kept[0]}} & 40'($signed(c_kept[0][1])))
                     | ({40{pick_dropped[0]}} & 40'($signed(c_dropped[0][1])))
                     | ({40{pick_kept[1]}} & 40'($signed(c_kept[2][1])))
                     | ({40{pick_dropped[1]}} & 40'($signed(c_dropped[2][1])))
                     | ({40{stage[28]}} & n_entry[0][1])
                     | ({40{stage[29]}} & n_entry[2][1]);
  assign round_in[2] = ({40{pick_kept[0]}} & 40'($signed(c_kept[1][0])))
                     | ({40{pick_dropped[0]}} & 40'($signed(c_dropped[1][0])))
                     | ({40{pick_kept[1]}} & 40'($signed(c_kept[3][0])))
                     | ({40{pick_dropped[1]}} & 40'($signed(c_dropped[3][0])))
                     | ({40{stage[28]}} & n_entry[1][0])
                     | ({40{stage[29]}} & n_entry[3][0]);
  assign round_in[3] = ({40{pick_kept[0]}} & 40'($signed(c_kept[1][1])))
                     | ({40{pick_dropped[0]}} & 40'($signed(c_dropped[1][1])))
                     | ({40{pick_kept[1]}} & 40'($signed(c_kept[3][1])))
                     | ({40{pick_dropped[1]}} & 40'($signed(c_dropped[3][1])))
                     | ({40{stage[28]}} & n_entry[1][1])
                     | ({40{stage[29]}} & n_entry[3][1]);
  assign round_shift = ({5{stage[7]}} & exponent_d) | ({5{stage[10] | stage[11]}} & exponent_c)
                     | ({5{stage[28] | stage[29]}} & exponent_n);

  for (genvar part = 0; part < 4; part++) begin : rounding
    assign round_out[part] = round_to_12(round_in[part], round_shift);
  end

  always_ff @(posedge engine_clk) begin
    if (stage[7]) begin
      dq_early_re <= round_out[0];
      dq_early_im <= round_out[1];
    end
  end

  // register file writes: Cq at edges 11 and 12, Nq at 29 and 30, each entry one edge later
  logic nq_write;
  logic write_set;
  logic read_set;

  assign nq_write = stage[28] | stage[29];
  assign read_set = stage[32] ? pair_e[0] : pair_d[0];
  assign write_set = nq_write ? pair_d[0] : pair_b[0];

  always_ff @(posedge engine_clk) begin
    if (core_reset) begin
      write_enable_0 <= 1'b0;
      write_enable_1 <= 1'b0;
    end else begin
      write_enable_0 <= stage[10] | stage[11] | nq_write;
      write_enable_1 <= stage[10] | stage[11] | nq_write;
    end
    write_address_0 <= {INDEX, write_set, nq_write, stage[11] | stage[29], 1'b0};
    write_address_1 <= {INDEX, write_set, nq_write, stage[11] | stage[29], 1'b1};
    write_data_0 <= {round_out[1], round_out[0]};
    write_data_1 <= {round_out[3], round_out[2]};
  end

  // register file reads, by the edge of the read data: port 0 Nq11 to Nq22 for W (31 to 34),
  // ports 1 and 2 Cq11, Cq12 and then Cq21, Cq22 for t (13, 14), port 3 Cq11 to Cq22 for N
  // (19 to 22)
  always_ff @(posedge engine_clk) begin
    read_address_0 <= {INDEX, read_set, 1'b1, stage[31] | stage[32], stage[30] | stage[32]};
    read_address_1 <= {INDEX, pair_b[0], 1'b0, stage[12], 1'b0};
    read_address_2 <= {INDEX, pair_b[0], 1'b0, stage[12], 1'b1};
    read_address_3 <= {INDEX, pair_c[0], 1'b0, stage[19] | stage[20], stage[18] | stage[20]};
  end

  // E4: |dq|^2 at edge 11, g = rne(|dq|^2, 4 - 2 eD) at 12, g + 4096 D in two halves at 13
  // and 14, split at 2^k with k = eC + 4 at 15; sigma = high * 2^k + low, so that t is added
  // to the high part without a shift
  logic [1:0][47:0] dq_part;
  logic [24:0] dq_norm;
  logic        g_round_4;
  logic        g_round_2;
  logic [45:0] g_value;
  logic [24:0] gd_low_sum;
  logic [21:0] g_top;
  logic [46:0] gd_sum;
  logic [68:0] gd_aligned;
  logic        gd_clk;
  logic [46:0] gd_high;
  logic [21:0] gd_low;

  logic [24:0] dq_sum;

  assign dq_part = compress_rows({288'd0, narrow_rows[3:0]});
  // the wide adds of this file are kept modules, mapped alone (see mce_fast_add)
  mce_fast_add #(.WIDTH(25)) dq_add (.a(dq_part[0][24:0]), .b(dq_part[1][24:0]), .sum(dq_sum));
  assign g_round_4 = dq_norm[3] & ((|dq_norm[2:0]) | dq_norm[4]);
  assign g_round_2 = dq_norm[1] & (dq_norm[0] | dq_norm[2]);
  assign gd_aligned = 69'(gd_sum) << (5'd18 - exponent_c);

  always_ff @(posedge engine_clk) begin
    dq_norm <= dq_sum;
    if (exponent_d == 5'd0) begin
      g_value <= 46'(dq_norm[24:4]) + {45'd0, g_round_4};
    end else if (exponent_d == 5'd1) begin
      g_value <= 46'(dq_norm[24:2]) + {45'd0, g_round_2};
    end else begin
      g_value <= 46'(dq_norm) << ({exponent_d, 1'b0} - 6'd4);
    end
    gd_low_sum <= {1'b0, g_value[23:0]} + {1'b0, det_r[11:0], 12'd0};
    g_top <= g_value[45:24];
    gd_sum <= {23'(g_top) + 23'(det_r[31:12]) + 23'(gd_low_sum[24]), gd_low_sum[23:0]};
  end

  mce_clock_gate gd_gate (
    .clk(clk),
    .enable(stage[14] | core_reset),
    .test_enable(test_enable),
    .gated_clk(gd_clk)
  );

  always_ff @(posedge gd_clk) begin
    gd_high <= gd_aligned[68:22];
    gd_low <= gd_aligned[21:0];
  end

  // the trace in carry-save form at edges 16 and 17 from the products of 15 and 16, then
  // t = max(0, trace) at 18; sigma_high is added in two halves at 19 and 20
  logic [1:0][47:0] trace_first_part;
  logic [1:0][26:0] trace_first;
  logic [1:0][47:0] trace_part;
  logic [1:0][26:0] trace_rows;
  logic [26:0]      trace;
  logic [26:0]      t_value;
  logic [27:0]      sigma_low_sum;
  logic [26:0]      sigma_low;
  logic [19:0]      sigma_top;
  logic [46:0]      sigma_high;

  assign trace_first_part = compress_rows({96'd0, narrow_rows});
  assign trace_part = compress_rows({48'($signed(trace_first[1])), 48'($signed(trace_first[0])),
                                     narrow_rows});
  logic [27:0]      sigma_low_next;

  mce_fast_add #(.WIDTH(27)) trace_add (.a(trace_rows[0]), .b(trace_rows[1]), .sum(trace));
  mce_fast_add #(.WIDTH(28)) sigma_low_add (.a({1'b0, gd_high[26:0]}), .b({1'b0, t_value}),
                                            .sum(sigma_low_next));

  always_ff @(posedge engine_clk) begin
    trace_first <= {trace_first_part[1][26:0], trace_first_part[0][26:0]};
    trace_rows <= {trace_part[1][26:0], trace_part[0][26:0]};
    t_value <= trace[26] ? 27'd0 : trace;
    sigma_low_sum <= sigma_low_next;
    if (stage[19]) begin
      sigma_low <= sigma_low_sum[26:0];
      sigma_top <= gd_high[46:27] + 20'(sigma_low_sum[27]);
    end
  end

  assign sigma_high = {sigma_top, sigma_low};

  // Z = sigma * 2^(22 - k), its length at edge 21 and its leading 16 bits (m) at 22, where
  // the divider takes them; sh = 2 + l - eN = bitlen(Z) + eC - 16 - eN
  logic [68:0] sigma_aligned;
  logic [6:0]  sigma_count;
  logic [6:0]  sigma_length;
  logic [15:0] sigma_leading;
  logic [7:0]  shift_base;
  logic [7:0]  shift_raw;
  logic [4:0]  weight_shift;
  logic [15:0] reciprocal;

  assign sigma_aligned = {sigma_high, gd_low};

  always_comb begin
    sigma_count = 7'd0;
    for (int position = 0; position < 69; position++) begin
      if (sigma_aligned[position]) begin
        sigma_count = 7'(position + 1);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (stage[20]) begin
      sigma_length <= sigma_count;
    end
    if (stage[21]) begin
      sigma_leading <= 16'((sigma_aligned << (7'd69 - sigma_length)) >> 53);
    end
  end
  assign shift_raw = shift_base - {3'd0, exponent_n};

  mce_reciprocal divider (
    .clk(engine_clk),
    .start(stage[22]),
    .finish(stage[30]),
    .divisor(sigma_leading),
    .reciprocal(reciprocal)
  );

  // the shift is clamped to 6..28, outside of which the rounded weight no longer changes
  always_ff @(posedge engine_clk) begin
    if (stage[22]) begin
      shift_base <= {1'b0, sigma_length} + {3'd0, cq_shift} - 8'd24;
    end
    if (stage[29]) begin
      if (shift_raw[7] | (shift_raw < 8'd6)) begin
        weight_shift <= 5'd6;
      end else if (shift_raw > 8'd28) begin
        weight_shift <= 5'd28;
      end else begin
        weight_shift <= shift_raw[4:0];
      end
    end
  end

  // E3: P = conj(dq) adj(H) at edges 18, 19 and 21, kept as two rows of a 4:2 compression and
  // scaled by 2^eD one edge later; then N = P * 2^eD + Cq * 2^(8 + eC) on one combiner, whose
  // low 20 bits are added at 20 to 23 and the high bits with their carry one edge later: N11
  // at 21, N12 at 22, N21 at 23, N22 at 24
  logic [1:0][39:0] p_rows_01;
  logic [1:0][39:0] p_rows_23;
  logic [1:0][39:0] p_rows_45;
  logic [1:0][39:0] p_rows_23_late;
  logic [1:0][39:0] p_rows_45_late;

  for (genvar index = 0; index < 3; index++) begin : p_add
    logic [1:0][47:0] first;
    logic [1:0][47:0] second;
    logic [1:0][39:0] rows;

    assign first = compress(part_low[2*index], part_high[2*index], part_low[2*index + 1]);
    assign second = compress(first[0], first[1], part_high[2*index + 1]);
    assign rows = {second[1][39:0], second[0][39:0]};

    if (index == 0) begin : first_pair
      always_ff @(posedge engine_clk) begin
        p_rows_01 <= rows;
      end
    end else if (index == 1) begin : second_pair
      always_ff @(posedge engine_clk) begin
        p_rows_23 <= rows;
      end
    end else begin : third_pair
      always_ff @(posedge engine_clk) begin
        p_rows_45 <= rows;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    p_rows_23_late <= p_rows_23;
    p_rows_45_late <= p_rows_45;
  end

  logic [1:0][1:0][39:0] n_product;
  logic [1:0][1:0][39:0] n_scaled;
  logic [1:0][20:0]      n_low;
  logic [1:0][1:0][19:0] n_high;
  logic [1:0][39:0]      n_sum;

  assign n_product = stage[18] | stage[21] ? {p_rows_23, p_rows_01}
                   : stage[19] ? {p_rows_01, p_rows_45_late} : {p_rows_45_late, p_rows_23_late};

  // a generate loop, so that the indices are constants ahead of the row select (Icarus needs that)
  for (genvar part = 0; part < 2; part++) begin : n_scale
    for (genvar row = 0; row < 2; row++) begin : n_scale_rows
      always_ff @(posedge engine_clk) begin
        n_scaled[part][row] <= n_product[part][row] << exponent_d_late;
      end
    end
  end

  for (genvar part = 0; part < 2; part++) begin : n_combine
    logic [1:0][47:0] rows;

    assign rows = compress(48'(n_scaled[part][0]), 48'(n_scaled[part][1]),
                           48'(40'($signed(cq_port_3[12*part +: 12])) << cq_shift));

    logic [20:0] low_sum;

    mce_fast_add #(.WIDTH(21)) low_add (.a(21'(rows[0][19:0])), .b(21'(rows[1][19:0])), .sum(low_sum));

    always_ff @(posedge engine_clk) begin
      n_low[part] <= low_sum;
      n_high[part] <= {rows[1][39:20], rows[0][39:20]};
    end

    assign n_sum[part] = {n_high[part][0] + n_high[part][1] + 20'(n_low[part][20]),
                          n_low[part][19:0]};
  end

  for (genvar entry = 0; entry < 4; entry++) begin : n_hold
    logic             entry_clk;
    logic [1:0][39:0] value;

    mce_clock_gate gate (
      .clk(clk),
      .enable(stage[20 + entry] | core_reset),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= n_sum;
    end

    assign n_entry[entry] = value;
  end

  logic [7:0][39:0] n_magnitude;
  logic [39:0]      n_magnitudes;

  for (genvar part = 0; part < 8; part++) begin : n_part_magnitude
    assign n_magnitude[part] = magnitude(n_entry[part / 2][part % 2]);
  end

  assign n_magnitudes = n_magnitude[0] | n_magnitude[1] | n_magnitude[2] | n_magnitude[3]
                      | n_magnitude[4] | n_magnitude[5] | n_magnitude[6] | n_magnitude[7];

  always_ff @(posedge engine_clk) begin
    if (stage[24]) begin
      exponent_n <= exponent_of(n_magnitudes);
    end
  end

  // E5: read port 0 registered once more at edges 32 to 35, W partial products at 33 to 36,
  // split at bit 9 of r, summed at 34 to 37, rounded at 35 to 38 and shifted in from the top
  logic [23:0]      w_operand;
  logic [1:0][21:0] w_low;
  logic [1:0][19:0] w_high;
  logic [1:0][28:0] w_product;

  for (genvar part = 0; part < 2; part++) begin : w_parts
    logic [21:0] low_product;
    logic [19:0] high_product;

    mce_fast_mul #(.A_WIDTH(12), .B_WIDTH(10), .P_WIDTH(22)) low_mul (
      .a(w_operand[12*part +: 12]), .b({1'b0, reciprocal[8:0]}), .product(low_product));
    mce_fast_mul #(.A_WIDTH(12), .B_WIDTH(8), .P_WIDTH(20)) high_mul (
      .a(w_operand[12*part +: 12]), .b({1'b0, reciprocal[15:9]}), .product(high_product));

    logic [28:0] product_sum;

    mce_fast_add #(.WIDTH(29)) product_add (.a(29'($signed(w_high[part])) << 9), .b(29'($signed(w_low[part]))),
                                            .sum(product_sum));

    always_ff @(posedge engine_clk) begin
      w_low[part] <= low_product;
      w_high[part] <= high_product;
      w_product[part] <= product_sum;
    end
  end

  always_ff @(posedge engine_clk) begin
    w_operand <= read_data_0;
    weight_data <= {round_to_10(w_product[1], weight_shift), round_to_10(w_product[0], weight_shift),
                    weight_data[79:20]};
  end

  assign weight_ready = stage[38];
  assign weight_pair = pair_e;

endmodule
