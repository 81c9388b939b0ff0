module mce_estimation (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic [63:0]  in_word,
  input  logic         in_win_open,
  input  logic [4:0]   in_win_offset,
  input  logic         in_win_pilot,
  input  logic         in_win_last,
  input  logic         config_received,
  input  logic [3:0]   active_k,
  input  logic [15:0]  active_floor,
  input  logic [127:0] active_pattern_x,
  input  logic [127:0] active_pattern_y,
  input  logic         restart_apply,
  input  logic         out_win_open,
  output logic         apply_stream,
  output logic         st_pilot_in_lock,
  output logic         st_unpaired,
  output logic         live_bank,
  output logic         swap,
  output logic         swap_pending,
  output logic         weights_valid,
  output logic         write_bank,
  output logic         feed_valid,
  output logic [5:0]   feed_bin,
  output logic [127:0] feed_hs,
  output logic [15:0]  feed_r11,
  output logic [15:0]  feed_r22,
  output logic [15:0]  feed_r12_re,
  output logic [15:0]  feed_r12_im,
  output logic [15:0]  feed_floor
);

  logic         refresh_start;
  logic [1:0]   pair_count;
  logic [8:0]   refresh_cycle;
  logic         refresh_active;
  logic         estimation_clk;

  logic         pilot_write_enable;
  logic [5:0]   pilot_write_address;
  logic [63:0]  pilot_write_data;
  logic         pilot_read_enable;
  logic [5:0]   pilot_read_address;
  logic [63:0]  pilot_read_data;

  logic [31:0]  column_1;
  logic [31:0]  column_2;

  logic         smoothing_enable;
  logic         smoothing_write_enable;
  logic [5:0]   smoothing_address;
  logic [255:0] smoothing_write_data;
  logic [255:0] smoothing_read_data;

  // capture and refresh sequencing
  mce_pilot_capture capture (
    .clk(clk),
    .core_reset(core_reset),
    .config_received(config_received),
    .in_word(in_word),
    .in_win_open(in_win_open),
    .in_win_offset(in_win_offset),
    .in_win_pilot(in_win_pilot),
    .in_win_last(in_win_last),
    .restart_apply(restart_apply),
    .swap(swap),
    .apply_stream(apply_stream),
    .st_pilot_in_lock(st_pilot_in_lock),
    .st_unpaired(st_unpaired),
    .refresh_start(refresh_start),
    .pair_count(pair_count),
    .pilot_write_enable(pilot_write_enable),
    .pilot_write_address(pilot_write_address),
    .pilot_write_data(pilot_write_data)
  );

  mce_refresh_control refresh (
    .clk(clk),
    .core_reset(core_reset),
    .refresh_start(refresh_start),
    .out_win_open(out_win_open),
    .refresh_cycle(refresh_cycle),
    .refresh_active(refresh_active),
    .swap_pending(swap_pending),
    .swap(swap),
    .live_bank(live_bank),
    .write_bank(write_bank),
    .weights_valid(weights_valid)
  );

  // pilot rows
  mce_sram_rf64x64 pilot_memory (
    .clk(clk),
    .write_enable(pilot_write_enable),
    .write_address(pilot_write_address),
    .write_data(pilot_write_data),
    .write_mask({64{1'b1}}),
    .read_enable(pilot_read_enable),
    .read_address(pilot_read_address),
    .read_data(pilot_read_data)
  );

  // estimator and smoothing clock, on during a refresh
  mce_clock_gate estimation_gate (
    .clk(clk),
    .enable(refresh_active | core_reset),
    .test_enable(test_enable),
    .gated_clk(estimation_clk)
  );

  mce_ls_estimator estimator (
    .clk(estimation_clk),
    .refresh_start(refresh_start),
    .refresh_cycle(refresh_cycle),
    .active_pattern_x(active_pattern_x),
    .active_pattern_y(active_pattern_y),
    .pilot_read_enable(pilot_read_enable),
    .pilot_read_address(pilot_read_address),
    .pilot_read_data(pilot_read_data),
    .column_1(column_1),
    .column_2(column_2)
  );

  mce_smoothing smoothing (
    .clk(estimation_clk),
    .core_reset(core_reset),
    .refresh_cycle(refresh_cycle),
    .pair_count(pair_count),
    .active_k(active_k),
    .column_1(column_1),
    .column_2(column_2),
    .sram_enable(smoothing_enable),
    .sram_write_enable(smoothing_write_enable),
    .sram_address(smoothing_address),
    .sram_write_data(smoothing_write_data),
    .sram_read_data(smoothing_read_data),
    .feed_valid(feed_valid),
    .feed_bin(feed_bin),
    .feed_hs(feed_hs),
    .feed_r11(feed_r11),
    .feed_r22(feed_r22),
    .feed_r12_re(feed_r12_re),
    .feed_r12_im(feed_r12_im)
  );

  mce_sram_sp64x256 smoothing_memory (
    .clk(clk),
    .enable(smoothing_enable),
    .write_enable(smoothing_write_enable),
    .address(smoothing_address),
    .write_data(smoothing_write_data),
    .read_data(smoothing_read_data)
  );

  // the floor is added by the engines and stays constant through the refresh
  assign feed_floor = active_floor;

endmodule
