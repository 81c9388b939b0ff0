module mce_delay_ring (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [63:0] in_word,
  input  logic        in_win_open,
  input  logic        in_win_pilot,
  output logic [63:0] ring_word,
  output logic        out_win_open,
  output logic        out_win_active,
  output logic [4:0]  out_win_offset,
  output logic        out_win_pilot,
  output logic [15:0] out_win_number
);

  // The read at each edge takes the word that the next edge overwrites, which was written
  // 383 edges earlier. Read and write of one edge therefore never use the same macro.
  logic [2:0] write_macro;
  logic [6:0] write_address;
  logic [2:0] read_macro;
  logic [6:0] read_address;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_macro <= 3'b001;
      write_address <= 7'd0;
      read_macro <= 3'b010;
      read_address <= 7'd0;
    end else begin
      write_macro <= read_macro;
      write_address <= read_address;
      read_macro <= {read_macro[1:0], read_macro[2]};
      read_address <= read_address + {6'd0, read_macro[2]};
    end
  end

  // side queue of window openings
  logic [8:0] stamp_counter;
  logic [8:0] due_counter;
  logic [8:0] queue_stamp [0:15];
  logic       queue_pilot [0:15];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic       queue_due;
  logic       out_due;

  // an entry falls due 382 edges after its window opened, two edges before the macro read of offset 0
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stamp_counter <= 9'd0;
      due_counter <= 9'd130;
    end else begin
      stamp_counter <= stamp_counter + 9'd1;
      due_counter <= due_counter + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_win_open) begin
      queue_stamp[queue_write] <= stamp_counter;
      queue_pilot[queue_write] <= in_win_pilot;
    end
  end

  assign queue_due = (queue_write != queue_read) & (queue_stamp[queue_read] == due_counter);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
      out_due <= 1'b0;
    end else begin
      queue_write <= queue_write + {3'd0, in_win_open};
      queue_read <= queue_read + {3'd0, queue_due};
      out_due <= queue_due;
    end
  end

  logic due_pilot;

  always_ff @(posedge clk) begin
    if (queue_due) begin
      due_pilot <= queue_pilot[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    if (out_due) begin
      out_win_pilot <= due_pilot;
    end
  end

  // output window
  logic out_active_next;

  assign out_active_next = out_due | (out_win_active & (out_win_offset != 5'd31));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_win_open <= 1'b0;
      out_win_active <= 1'b0;
      out_win_number <= 16'd0;
    end else begin
      out_win_open <= out_due;
      out_win_active <= out_active_next;
      out_win_number <= out_win_number + {15'd0, out_due};
    end
  end

  always_ff @(posedge clk) begin
    out_win_offset <= out_due ? 5'd0 : out_win_offset + 5'd1;
  end

  // macros
  logic [63:0] read_data [0:2];
  logic [2:0]  data_macro;

  for (genvar index = 0; index < 3; index++) begin : ring_macro
    mce_sram_rf128x64 sram (
      .clk(clk),
      .write_enable(write_macro[index]),
      .write_address(write_address),
      .write_data(in_word),
      .write_mask({64{1'b1}}),
      .read_enable(read_macro[index] & out_active_next),
      .read_address(read_address),
      .read_data(read_data[index])
    );
  end

  always_ff @(posedge clk) begin
    data_macro <= read_macro;
  end

  always_ff @(posedge clk) begin
    ring_word <= ({64{data_macro[0]}} & read_data[0]) | ({64{data_macro[1]}} & read_data[1]) | ({64{data_macro[2]}} & read_data[2]);
  end

endmodule
