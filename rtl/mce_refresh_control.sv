module mce_refresh_control (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       refresh_start,
  input  logic       out_win_open,
  output logic [8:0] refresh_cycle,
  output logic       refresh_active,
  output logic       swap_pending,
  output logic       swap,
  output logic       live_bank,
  output logic       write_bank,
  output logic       weights_valid
);

  localparam int REFRESH_CYCLES = 310;

  logic bank;
  logic bank_written;

  // refresh_cycle is k after edge t0 + k, and 0 outside a refresh
  always_ff @(posedge clk) begin
    if (core_reset) begin
      refresh_cycle <= 9'd0;
    end else if (refresh_start) begin
      refresh_cycle <= 9'd1;
    end else if (refresh_cycle == 9'(REFRESH_CYCLES - 1)) begin
      refresh_cycle <= 9'd0;
    end else if (refresh_cycle != 9'd0) begin
      refresh_cycle <= refresh_cycle + 9'd1;
    end
  end

  assign refresh_active = refresh_start | (refresh_cycle != 9'd0);

  // completion at t0 + REFRESH_CYCLES, taken at the next window leaving the ring
  always_ff @(posedge clk) begin
    if (core_reset) begin
      swap_pending <= 1'b0;
    end else if (refresh_cycle == 9'(REFRESH_CYCLES - 1)) begin
      swap_pending <= 1'b1;
    end else if (swap) begin
      swap_pending <= 1'b0;
    end
  end

  assign swap = swap_pending & out_win_open;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank <= 1'b0;
      bank_written <= 1'b0;
    end else if (swap) begin
      bank <= ~bank;
      bank_written <= 1'b1;
    end
  end

  // the window that opens at the swap already reads the new bank
  assign live_bank = bank ^ swap;
  assign weights_valid = bank_written | swap;
  assign write_bank = ~live_bank;

endmodule
