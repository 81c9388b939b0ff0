module mce_block_tracker (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        fft_valid,
  input  logic        fft_block_start,
  input  logic        fft_pilot,
  input  logic [63:0] fft_word,
  output logic [63:0] in_word,
  output logic        in_win_open,
  output logic        in_win_active,
  output logic [4:0]  in_win_offset,
  output logic        in_win_pilot,
  output logic        in_win_last,
  output logic [15:0] in_win_number,
  output logic        st_gap,
  output logic        st_early,
  output logic        st_outside
);

  logic        port_valid;
  logic        port_block_start;
  logic        port_pilot;
  logic [63:0] port_word;

  // port registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      port_block_start <= 1'b0;
      port_pilot <= 1'b0;
    end else begin
      port_valid <= fft_valid;
      port_block_start <= fft_block_start;
      port_pilot <= fft_pilot;
    end
  end

  always_ff @(posedge clk) begin
    port_word <= fft_word;
  end

  // open window, offsets 1 to 31
  logic        window_open;
  logic [4:0]  window_offset;
  logic        window_pilot;
  logic [15:0] window_number;

  assign in_word = port_word;
  assign in_win_open = port_valid & port_block_start & ~window_open;
  assign in_win_active = window_open | in_win_open;
  assign in_win_offset = window_open ? window_offset : 5'd0;
  assign in_win_pilot = window_open ? window_pilot : port_pilot;
  assign in_win_last = window_open & (window_offset == 5'd31);
  assign in_win_number = window_number + {15'd0, in_win_open};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_open <= 1'b0;
      window_number <= 16'd0;
    end else begin
      window_open <= in_win_active & ~in_win_last;
      window_number <= in_win_number;
    end
  end

  always_ff @(posedge clk) begin
    window_offset <= in_win_offset + 5'd1;
    window_pilot <= in_win_pilot;
  end

  // protocol breaks
  assign st_gap = window_open & ~port_valid;
  assign st_early = window_open & port_valid & port_block_start;
  assign st_outside = ~window_open & port_valid & ~port_block_start;

endmodule
