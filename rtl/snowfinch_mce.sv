module snowfinch_mce (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        fft_valid,
  input  logic        fft_block_start,
  input  logic        fft_pilot,
  input  logic [7:0]  fft_b0_xi,
  input  logic [7:0]  fft_b0_xq,
  input  logic [7:0]  fft_b0_yi,
  input  logic [7:0]  fft_b0_yq,
  input  logic [7:0]  fft_b1_xi,
  input  logic [7:0]  fft_b1_xq,
  input  logic [7:0]  fft_b1_yi,
  input  logic [7:0]  fft_b1_yq,
  output logic        ifft_valid,
  output logic        ifft_block_start,
  output logic        ifft_pilot,
  output logic [7:0]  ifft_b0_xi,
  output logic [7:0]  ifft_b0_xq,
  output logic [7:0]  ifft_b0_yi,
  output logic [7:0]  ifft_b0_yq,
  output logic [7:0]  ifft_b1_xi,
  output logic [7:0]  ifft_b1_xq,
  output logic [7:0]  ifft_b1_yi,
  output logic [7:0]  ifft_b1_yq,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  output logic        cfg_ready,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_data,
  input  logic        cfg_rsp_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets and test
  logic core_reset;
  logic cfg_reset;
  logic test_enable;

  assign test_enable = test_mode | scan_en;

  mce_reset_sync core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  mce_reset_sync cfg_reset_sync (
    .clk(cfg_clk),
    .reset_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .reset(cfg_reset)
  );

  // input port registers and windows
  logic [63:0] in_word;
  logic        in_win_open;
  logic [4:0]  in_win_offset;
  logic        in_win_pilot;
  logic        in_win_last;
  logic [15:0] in_win_number;
  logic        st_gap;
  logic        st_early;
  logic        st_outside;

  mce_block_tracker block_tracker (
    .clk(clk),
    .core_reset(core_reset),
    .fft_valid(fft_valid),
    .fft_block_start(fft_block_start),
    .fft_pilot(fft_pilot),
    .fft_word({fft_b1_yq, fft_b1_yi, fft_b1_xq, fft_b1_xi, fft_b0_yq, fft_b0_yi, fft_b0_xq, fft_b0_xi}),
    .in_word(in_word),
    .in_win_open(in_win_open),
    .in_win_active(),
    .in_win_offset(in_win_offset),
    .in_win_pilot(in_win_pilot),
    .in_win_last(in_win_last),
    .in_win_number(in_win_number),
    .st_gap(st_gap),
    .st_early(st_early),
    .st_outside(st_outside)
  );

  // delay ring
  logic [63:0] ring_word;
  logic        out_win_open;
  logic        out_win_active;
  logic [4:0]  out_win_offset;
  logic        out_win_pilot;
  logic [15:0] out_win_number;

  mce_delay_ring delay_ring (
    .clk(clk),
    .core_reset(core_reset),
    .in_word(in_word),
    .in_win_open(in_win_open),
    .in_win_pilot(in_win_pilot),
    .ring_word(ring_word),
    .out_win_open(out_win_open),
    .out_win_active(out_win_active),
    .out_win_offset(out_win_offset),
    .out_win_pilot(out_win_pilot),
    .out_win_number(out_win_number)
  );

  // configuration
  logic [53:0]  status_word;
  logic [279:0] config_word;
  logic         write_commit;
  logic         restart_command;
  logic         clear_command;
  logic [282:0] config_held;
  logic         config_request;
  logic         config_acknowledge;
  logic         core_running;
  logic [53:0]  status_held;
  logic         status_request;
  logic         status_acknowledge;

  mce_cfg_decoder cfg_decoder (
    .cfg_clk(cfg_clk),
    .cfg_reset(cfg_reset),
    .test_enable(test_enable),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_rsp_ready(cfg_rsp_ready),
    .status_word(status_word),
    .config_word(config_word),
    .write_commit(write_commit),
    .restart_command(restart_command),
    .clear_command(clear_command)
  );

  mce_cfg_crossing cfg_crossing (
    .cfg_clk(cfg_clk),
    .cfg_reset(cfg_reset),
    .test_enable(test_enable),
    .config_word(config_word),
    .write_commit(write_commit),
    .restart_command(restart_command),
    .clear_command(clear_command),
    .status_word(status_word),
    .config_held(config_held),
    .config_request(config_request),
    .config_acknowledge(config_acknowledge),
    .core_running(core_running),
    .status_held(status_held),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge)
  );

  logic         apply_stream;
  logic         apply_output;
  logic         st_pilot_in_lock;
  logic         st_unpaired;
  logic         swap;
  logic         config_received;
  logic [3:0]   active_k;
  logic [15:0]  active_floor;
  logic [127:0] active_pattern_x;
  logic [127:0] active_pattern_y;
  logic         restart_apply;
  logic [2:0]   shadow_scale;
  logic         shadow_bypass;

  mce_core_config core_config (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .config_held(config_held),
    .config_request(config_request),
    .config_acknowledge(config_acknowledge),
    .core_running(core_running),
    .status_held(status_held),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .apply_stream(apply_stream),
    .apply_output(apply_output),
    .in_win_number(in_win_number),
    .out_win_number(out_win_number),
    .st_gap(st_gap),
    .st_early(st_early),
    .st_outside(st_outside),
    .st_pilot_in_lock(st_pilot_in_lock),
    .st_unpaired(st_unpaired),
    .swap(swap),
    .config_received(config_received),
    .active_k(active_k),
    .active_floor(active_floor),
    .active_pattern_x(active_pattern_x),
    .active_pattern_y(active_pattern_y),
    .restart_apply(restart_apply),
    .shadow_scale(shadow_scale),
    .shadow_bypass(shadow_bypass)
  );

  // pilot capture, estimation, smoothing and refresh control
  logic         live_bank;
  logic         weights_valid;
  logic         write_bank;
  logic         feed_valid;
  logic [5:0]   feed_bin;
  logic [127:0] feed_hs;
  logic [15:0]  feed_r11;
  logic [15:0]  feed_r22;
  logic [15:0]  feed_r12_re;
  logic [15:0]  feed_r12_im;
  logic [15:0]  feed_floor;

  mce_estimation estimation (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .in_word(in_word),
    .in_win_open(in_win_open),
    .in_win_offset(in_win_offset),
    .in_win_pilot(in_win_pilot),
    .in_win_last(in_win_last),
    .config_received(config_received),
    .active_k(active_k),
    .active_floor(active_floor),
    .active_pattern_x(active_pattern_x),
    .active_pattern_y(active_pattern_y),
    .restart_apply(restart_apply),
    .out_win_open(out_win_open),
    .apply_stream(apply_stream),
    .st_pilot_in_lock(st_pilot_in_lock),
    .st_unpaired(st_unpaired),
    .live_bank(live_bank),
    .swap(swap),
    .swap_pending(),
    .weights_valid(weights_valid),
    .write_bank(write_bank),
    .feed_valid(feed_valid),
    .feed_bin(feed_bin),
    .feed_hs(feed_hs),
    .feed_r11(feed_r11),
    .feed_r22(feed_r22),
    .feed_r12_re(feed_r12_re),
    .feed_r12_im(feed_r12_im),
    .feed_floor(feed_floor)
  );

  // update engines and weight banks
  logic         weight_write_enable;
  logic [5:0]   weight_write_address;
  logic [191:0] weight_write_data;
  logic [191:0] weight_write_mask;
  logic         weight_read_enable;
  logic [5:0]   weight_read_address;
  // bits [191:160] of a row are never written or read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] weight_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  mce_update_engines update_engines (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .feed_valid(feed_valid),
    .feed_bin(feed_bin),
    .feed_hs(feed_hs),
    .feed_r11(feed_r11),
    .feed_r22(feed_r22),
    .feed_r12_re(feed_r12_re),
    .feed_r12_im(feed_r12_im),
    .feed_floor(feed_floor),
    .write_bank(write_bank),
    .write_enable(weight_write_enable),
    .write_address(weight_write_address),
    .write_data(weight_write_data),
    .write_mask(weight_write_mask),
    .busy()
  );

  mce_weight_banks weight_banks (
    .clk(clk),
    .write_enable(weight_write_enable),
    .write_address(weight_write_address),
    .write_data(weight_write_data),
    .write_mask(weight_write_mask),
    .read_enable(weight_read_enable),
    .read_address(weight_read_address),
    .read_data(weight_read_data)
  );

  // combiner and output registers
  logic [63:0] ifft_word;

  mce_combiner combiner (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .ring_word(ring_word),
    .out_win_open(out_win_open),
    .out_win_active(out_win_active),
    .out_win_offset(out_win_offset),
    .out_win_pilot(out_win_pilot),
    .live_bank(live_bank),
    .weights_valid(weights_valid),
    .shadow_scale(shadow_scale),
    .shadow_bypass(shadow_bypass),
    .apply_output(apply_output),
    .weight_read_enable(weight_read_enable),
    .weight_read_address(weight_read_address),
    .weight_read_data(weight_read_data[159:0]),
    .ifft_valid(ifft_valid),
    .ifft_block_start(ifft_block_start),
    .ifft_pilot(ifft_pilot),
    .ifft_word(ifft_word)
  );

  assign {ifft_b1_yq, ifft_b1_yi, ifft_b1_xq, ifft_b1_xi, ifft_b0_yq, ifft_b0_yi, ifft_b0_xq, ifft_b0_xi} = ifft_word;

endmodule
