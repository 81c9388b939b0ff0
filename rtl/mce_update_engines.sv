module mce_update_engines (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic         feed_valid,
  input  logic [5:0]   feed_bin,
  input  logic [127:0] feed_hs,
  input  logic [15:0]  feed_r11,
  input  logic [15:0]  feed_r22,
  input  logic [15:0]  feed_r12_re,
  input  logic [15:0]  feed_r12_im,
  input  logic [15:0]  feed_floor,
  input  logic         write_bank,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [191:0] write_data,
  output logic [191:0] write_mask,
  output logic         busy
);

  localparam int ENGINES = 2;

  logic [3:0]        file_write_enable;
  logic [3:0][4:0]   file_write_address;
  logic [3:0][23:0]  file_write_data;
  logic [7:0][4:0]   file_read_address;
  logic [7:0][23:0]  file_read_data;
  logic [1:0]        weight_ready;
  logic [1:0][4:0]   weight_pair;
  logic [1:0][79:0]  weight_data;
  logic [1:0]        engine_busy;
  logic              write_pending;

  // bin b goes to engine b % 2; engine e owns write ports 2e and 2e+1, read ports 4e to
  // 4e+3 and entries 16e to 16e+15
  for (genvar engine = 0; engine < ENGINES; engine++) begin : unit
    mce_engine #(
      .INDEX(1'(engine))
    ) core (
      .clk(clk),
      .core_reset(core_reset),
      .test_enable(test_enable),
      .feed_take(feed_valid & (feed_bin[0] == 1'(engine))),
      .feed_pair(feed_bin[5:1]),
      .feed_hs(feed_hs),
      .feed_r11(feed_r11),
      .feed_r22(feed_r22),
      .feed_r12_re(feed_r12_re),
      .feed_r12_im(feed_r12_im),
      .feed_floor(feed_floor),
      .write_enable_0(file_write_enable[2*engine]),
      .write_address_0(file_write_address[2*engine]),
      .write_data_0(file_write_data[2*engine]),
      .write_enable_1(file_write_enable[2*engine+1]),
      .write_address_1(file_write_address[2*engine+1]),
      .write_data_1(file_write_data[2*engine+1]),
      .read_address_0(file_read_address[4*engine]),
      .read_address_1(file_read_address[4*engine+1]),
      .read_address_2(file_read_address[4*engine+2]),
      .read_address_3(file_read_address[4*engine+3]),
      .read_data_0(file_read_data[4*engine]),
      .read_data_1(file_read_data[4*engine+1]),
      .read_data_2(file_read_data[4*engine+2]),
      .read_data_3(file_read_data[4*engine+3]),
      .weight_ready(weight_ready[engine]),
      .weight_pair(weight_pair[engine]),
      .weight_data(weight_data[engine]),
      .busy(engine_busy[engine])
    );
  end

  mce_regfile file (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .read_address_0(file_read_address[0]),
    .read_address_1(file_read_address[1]),
    .read_address_2(file_read_address[2]),
    .read_address_3(file_read_address[3]),
    .read_address_4(file_read_address[4]),
    .read_address_5(file_read_address[5]),
    .read_address_6(file_read_address[6]),
    .read_address_7(file_read_address[7]),
    .read_data_0(file_read_data[0]),
    .read_data_1(file_read_data[1]),
    .read_data_2(file_read_data[2]),
    .read_data_3(file_read_data[3]),
    .read_data_4(file_read_data[4]),
    .read_data_5(file_read_data[5]),
    .read_data_6(file_read_data[6]),
    .read_data_7(file_read_data[7]),
    .write_enable_0(file_write_enable[0]),
    .write_enable_1(file_write_enable[1]),
    .write_enable_2(file_write_enable[2]),
    .write_enable_3(file_write_enable[3]),
    .write_address_0(file_write_address[0]),
    .write_address_1(file_write_address[1]),
    .write_address_2(file_write_address[2]),
    .write_address_3(file_write_address[3]),
    .write_data_0(file_write_data[0]),
    .write_data_1(file_write_data[1]),
    .write_data_2(file_write_data[2]),
    .write_data_3(file_write_data[3])
  );

  mce_weight_writer writer (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .write_bank(write_bank),
    .weight_ready(weight_ready),
    .weight_pair(weight_pair),
    .weight_data(weight_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .pending(write_pending)
  );

  assign busy = (|engine_busy) | write_pending;

endmodule
