`timescale 1ns/1ps

module snowfinch_mce_fourstate_tb;

  localparam real CLK_HALF_NS = 0.4705;
  localparam real CFG_HALF_NS = 2.0;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int DATA_BLOCKS = 4;
  localparam int DRAIN_CYCLES = 480;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        fft_valid;
  logic        fft_block_start;
  logic        fft_pilot;
  logic [7:0]  fft_b0_xi;
  logic [7:0]  fft_b0_xq;
  logic [7:0]  fft_b0_yi;
  logic [7:0]  fft_b0_yq;
  logic [7:0]  fft_b1_xi;
  logic [7:0]  fft_b1_xq;
  logic [7:0]  fft_b1_yi;
  logic [7:0]  fft_b1_yq;
  logic        ifft_valid;
  logic        ifft_block_start;
  logic        ifft_pilot;
  logic [7:0]  ifft_b0_xi;
  logic [7:0]  ifft_b0_xq;
  logic [7:0]  ifft_b0_yi;
  logic [7:0]  ifft_b0_yq;
  logic [7:0]  ifft_b1_xi;
  logic [7:0]  ifft_b1_xq;
  logic [7:0]  ifft_b1_yi;
  logic [7:0]  ifft_b1_yq;
  logic        cfg_valid;
  logic [31:0] cfg_data;
  logic        cfg_ready;
  logic        cfg_rsp_valid;
  logic [31:0] cfg_rsp_data;
  logic        cfg_rsp_ready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  snowfinch_mce dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .fft_valid(fft_valid),
    .fft_block_start(fft_block_start),
    .fft_pilot(fft_pilot),
    .fft_b0_xi(fft_b0_xi),
    .fft_b0_xq(fft_b0_xq),
    .fft_b0_yi(fft_b0_yi),
    .fft_b0_yq(fft_b0_yq),
    .fft_b1_xi(fft_b1_xi),
    .fft_b1_xq(fft_b1_xq),
    .fft_b1_yi(fft_b1_yi),
    .fft_b1_yq(fft_b1_yq),
    .ifft_valid(ifft_valid),
    .ifft_block_start(ifft_block_start),
    .ifft_pilot(ifft_pilot),
    .ifft_b0_xi(ifft_b0_xi),
    .ifft_b0_xq(ifft_b0_xq),
    .ifft_b0_yi(ifft_b0_yi),
    .ifft_b0_yq(ifft_b0_yq),
    .ifft_b1_xi(ifft_b1_xi),
    .ifft_b1_xq(ifft_b1_xq),
    .ifft_b1_yi(ifft_b1_yi),
    .ifft_b1_yq(ifft_b1_yq),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_rsp_ready(cfg_rsp_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(CFG_HALF_NS) cfg_clk = ~cfg_clk;

  // fault runs, which must fail: no_core_reset never asserts rst_n, x_valid drives fft_valid to X at a
  // block start in a gap, where it decides whether a window opens
  string fault;
  logic checking = 1'b0;
  int seed = 7;

  // control outputs, judged from the end of reset on
  localparam int OUTPUTS = 6;
  int unknown_samples [OUTPUTS];
  int data_unknown_samples = 0;
  int samples = 0;
  int windows_out = 0;
  int responses = 0;

  function automatic string output_name(int index);
    case (index)
      0: return "ifft_valid";
      1: return "ifft_block_start";
      2: return "ifft_pilot";
      3: return "scan_out";
      4: return "cfg_ready";
      default: return "cfg_rsp_valid";
    endcase
  endfunction

  task automatic judge(int index, logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0)
        $display("FOURSTATE unknown %s = %b at %0t", output_name(index), value, $realtime);
      unknown_samples[index] += 1;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples += 1;
      judge(0, {7'd0, ifft_valid});
      judge(1, {7'd0, ifft_block_start});
      judge(2, {7'd0, ifft_pilot});
      judge(3, scan_out);
      if (ifft_valid === 1'b1 && ifft_block_start === 1'b1)
        windows_out += 1;
      if ($isunknown({ifft_b0_xi, ifft_b0_xq, ifft_b0_yi, ifft_b0_yq, ifft_b1_xi, ifft_b1_xq, ifft_b1_yi, ifft_b1_yq})) begin
        if (data_unknown_samples == 0)
          $display("FOURSTATE data unknown on the ifft lanes at %0t, ifft_valid %b", $realtime, ifft_valid);
        data_unknown_samples += 1;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      judge(4, {7'd0, cfg_ready});
      judge(5, {7'd0, cfg_rsp_valid});
      if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready === 1'b1)
        responses += 1;
      if ($isunknown(cfg_rsp_data)) begin
        if (data_unknown_samples == 0)
          $display("FOURSTATE data unknown on cfg_rsp_data at %0t, cfg_rsp_valid %b", $realtime, cfg_rsp_valid);
        data_unknown_samples += 1;
      end
    end
  end

  // stimulus, applied at the falling edge ahead of the sampling edge
  task automatic idle_cycle();
    @(negedge clk);
    fft_valid = 1'b0;
    fft_block_start = 1'b0;
    fft_pilot = 1'b0;
    {fft_b0_xi, fft_b0_xq, fft_b0_yi, fft_b0_yq, fft_b1_xi, fft_b1_xq, fft_b1_yi, fft_b1_yq} = 64'd0;
  endtask

  task automatic send_block(logic pilot);
    for (int offset = 0; offset < 32; offset++) begin
      @(negedge clk);
      fft_valid = 1'b1;
      fft_block_start = offset == 0;
      fft_pilot = pilot;
      {fft_b0_xi, fft_b0_xq, fft_b0_yi, fft_b0_yq} = $random(seed);
      {fft_b1_xi, fft_b1_xq, fft_b1_yi, fft_b1_yq} = $random(seed);
    end
  endtask

  // cfg_ready is registered, so its value at the falling edge is the one the next rising edge sees
  task automatic cfg_word(logic [31:0] word);
    logic accepted;

    @(negedge cfg_clk);
    cfg_valid = 1'b1;
    cfg_data = word;
    accepted = 1'b0;
    for (int attempt = 0; attempt < 50 && !accepted; attempt++) begin
      accepted = cfg_ready === 1'b1;
      @(posedge cfg_clk);
      @(negedge cfg_clk);
    end
    if (!accepted)
      $display("FOURSTATE configuration word %h not accepted", word);
    cfg_valid = 1'b0;
    cfg_data = 32'd0;
  endtask

  initial begin
    for (int index = 0; index < OUTPUTS; index++)
      unknown_samples[index] = 0;
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";

    rst_n = fault == "no_core_reset" ? 1'b1 : 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    cfg_valid = 1'b0;
    cfg_data = 32'd0;
    cfg_rsp_ready = 1'b1;
    fft_valid = 1'b0;
    fft_block_start = 1'b0;
    fft_pilot = 1'b0;
    {fft_b0_xi, fft_b0_xq, fft_b0_yi, fft_b0_yq, fft_b1_xi, fft_b1_xq, fft_b1_yi, fft_b1_yq} = 64'd0;

    // both resets held, then released
    repeat (RESET_CYCLES) idle_cycle();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) idle_cycle();
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    checking = 1'b1;
    $display("FOURSTATE checking from %0t, fault %s", $realtime, fault);

    fork
      repeat (IDLE_CYCLES) idle_cycle();
      begin
        // write k = 2, then read CONTROL and STATUS back
        cfg_word(32'h0100_0000);
        cfg_word(32'h0000_0062);
        cfg_word(32'h0200_0000);
        cfg_word(32'h0200_0010);
      end
    join

    // a pilot pair and a few data blocks
    send_block(1'b1);
    send_block(1'b1);
    for (int block = 0; block < DATA_BLOCKS; block++)
      send_block(1'b0);
    idle_cycle();
    if (fault == "x_valid") begin
      fft_valid = 1'bx;
      fft_block_start = 1'b1;
    end
    repeat (DRAIN_CYCLES) idle_cycle();

    $display("FOURSTATE samples %0d", samples);
    for (int index = 0; index < OUTPUTS; index++)
      $display("FOURSTATE output %s unknown_samples %0d", output_name(index), unknown_samples[index]);
    $display("FOURSTATE data_unknown_samples %0d", data_unknown_samples);
    $display("FOURSTATE windows_out %0d responses %0d", windows_out, responses);
    $display("FOURSTATE done");
    $finish;
  end

  initial begin
    #20us;
    $display("FOURSTATE watchdog at %0t", $realtime);
    $finish;
  end

endmodule
