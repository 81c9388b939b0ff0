module scan_shift_core (
  input  logic       clk,
  input  logic       cfg_clk,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // shift mode: test_mode opens the clock gates and bypasses the reset synchronizers, resets stay released
  snowfinch_mce dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .fft_valid(1'b0),
    .fft_block_start(1'b0),
    .fft_pilot(1'b0),
    .fft_b0_xi(8'd0),
    .fft_b0_xq(8'd0),
    .fft_b0_yi(8'd0),
    .fft_b0_yq(8'd0),
    .fft_b1_xi(8'd0),
    .fft_b1_xq(8'd0),
    .fft_b1_yi(8'd0),
    .fft_b1_yq(8'd0),
    .ifft_valid(),
    .ifft_block_start(),
    .ifft_pilot(),
    .ifft_b0_xi(),
    .ifft_b0_xq(),
    .ifft_b0_yi(),
    .ifft_b0_yq(),
    .ifft_b1_xi(),
    .ifft_b1_xq(),
    .ifft_b1_yi(),
    .ifft_b1_yq(),
    .cfg_valid(1'b0),
    .cfg_data(32'd0),
    .cfg_ready(),
    .cfg_rsp_valid(),
    .cfg_rsp_data(),
    .cfg_rsp_ready(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
