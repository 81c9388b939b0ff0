module mce_weight_writer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic         write_bank,
  input  logic [1:0]   weight_ready,
  input  logic [9:0]   weight_pair,
  input  logic [159:0] weight_data,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [191:0] write_data,
  output logic [191:0] write_mask,
  output logic         pending
);

  logic [1:0]   half;
  logic [159:0] staged;

  // write staging beside the weight macros; engine 0 owns bins 2p ([79:0]), engine 1 bins
  // 2p+1 ([159:80]), and the engines finish four cycles apart, so one write port serves both
  for (genvar engine = 0; engine < 2; engine++) begin : stage_half
    logic half_clk;

    mce_clock_gate gate (
      .clk(clk),
      .enable(weight_ready[engine] | core_reset),
      .test_enable(test_enable),
      .gated_clk(half_clk)
    );

    logic [79:0] value;

    always_ff @(posedge half_clk) begin
      value <= weight_data[80*engine +: 80];
    end

    assign staged[80*engine +: 80] = value;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_enable <= 1'b0;
      half <= 2'b00;
    end else begin
      write_enable <= |weight_ready;
      half <= weight_ready;
    end
    write_address <= {write_bank, weight_ready[1] ? weight_pair[9:5] : weight_pair[4:0]};
  end

  assign write_data = {32'd0, staged};
  assign write_mask = {32'd0, {80{half[1]}}, {80{half[0]}}};
  assign pending = write_enable;

endmodule
