module mce_weight_banks (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [191:0] write_data,
  input  logic [191:0] write_mask,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [191:0] read_data
);

  for (genvar index = 0; index < 3; index++) begin : bank_macro
    mce_sram_rf64x64 sram (
      .clk(clk),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data[64*index +: 64]),
      .write_mask(write_mask[64*index +: 64]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[64*index +: 64])
    );
  end

endmodule
