module mce_cfg_decoder (
  input  logic         cfg_clk,
  input  logic         cfg_reset,
  input  logic         test_enable,
  input  logic         cfg_valid,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_data,
  input  logic         cfg_rsp_ready,
  input  logic [53:0]  status_word,
  output logic [279:0] config_word,
  output logic         write_commit,
  output logic         restart_command,
  output logic         clear_command
);

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;
  localparam int REGISTERS = 10;

  logic                 ready;
  logic                 response_valid;
  logic                 expect_data;
  logic [3:0]           write_target;
  logic                 write_mapped;
  logic                 bad_header;
  logic                 bad_address;
  logic                 accept;
  logic                 header_accept;
  logic                 data_accept;
  logic                 header_valid;
  logic                 write_header;
  logic                 read_header;
  logic                 read_mapped;
  logic [31:0]          read_value;
  logic [REGISTERS-1:0] register_enable;
  logic [REGISTERS-1:0] register_clock;
  logic                 response_clock;
  logic [3:0]           smooth_k;
  logic [2:0]           out_scale;
  logic                 bypass;
  logic [15:0]          noise_floor;
  logic [7:0][31:0]     pilot;

  // word handshake
  assign cfg_ready = ready & ~response_valid & ~cfg_reset;
  assign cfg_rsp_valid = response_valid & ~cfg_reset;
  assign accept = cfg_valid & cfg_ready;
  assign header_accept = accept & ~expect_data;
  assign data_accept = accept & expect_data;

  // header decode
  assign header_valid = (cfg_data[23:8] == 16'b0);
  assign write_header = header_accept & header_valid & (cfg_data[31:24] == OPCODE_WRITE);
  assign read_header = header_accept & header_valid & (cfg_data[31:24] == OPCODE_READ);

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      expect_data <= 1'b0;
    end else if (accept) begin
      expect_data <= write_header;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (header_accept) begin
      write_target <= cfg_data[3:0];
      write_mapped <= (cfg_data[7:0] < 8'(REGISTERS));
    end
  end

  // register writes
  assign write_commit = data_accept & write_mapped;
  assign restart_command = write_commit & (write_target == 4'd0) & cfg_data[8];
  assign clear_command = write_commit & (write_target == 4'd0) & cfg_data[9];

  for (genvar index = 0; index < REGISTERS; index++) begin : register_gates
    assign register_enable[index] = write_commit & (write_target == 4'(index));

    mce_clock_gate gate (
      .clk(cfg_clk),
      .enable(register_enable[index] | cfg_reset),
      .test_enable(test_enable),
      .gated_clk(register_clock[index])
    );
  end

  always_ff @(posedge register_clock[0]) begin
    if (cfg_reset) begin
      smooth_k <= 4'd4;
      out_scale <= 3'd6;
      bypass <= 1'b0;
    end else begin
      smooth_k <= cfg_data[3:0];
      out_scale <= cfg_data[6:4];
      bypass <= cfg_data[7];
    end
  end

  always_ff @(posedge register_clock[1]) begin
    if (cfg_reset) begin
      noise_floor <= 16'd16;
    end else begin
      noise_floor <= cfg_data[15:0];
    end
  end

  for (genvar index = 0; index < 8; index++) begin : pilot_registers
    logic [31:0] value;

    always_ff @(posedge register_clock[index + 2]) begin
      if (cfg_reset) begin
        value <= 32'b0;
      end else begin
        value <= cfg_data;
      end
    end

    assign pilot[index] = value;
  end

  assign config_word = {pilot, noise_floor, bypass, out_scale, smooth_k};

  // sticky configuration status
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset || clear_command) begin
      bad_header <= 1'b0;
    end else if (header_accept && !write_header && !read_header) begin
      bad_header <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset || clear_command) begin
      bad_address <= 1'b0;
    end else if ((data_accept && !write_mapped) || (read_header && !read_mapped)) begin
      bad_address <= 1'b1;
    end
  end

  // read response
  always_comb begin
    read_mapped = 1'b1;
    case (cfg_data[7:0])
      8'h00: read_value = {24'b0, bypass, out_scale, smooth_k};
      8'h01: read_value = {16'b0, noise_floor};
      8'h02: read_value = pilot[0];
      8'h03: read_value = pilot[1];
      8'h04: read_value = pilot[2];
      8'h05: read_value = pilot[3];
      8'h06: read_value = pilot[4];
      8'h07: read_value = pilot[5];
      8'h08: read_value = pilot[6];
      8'h09: read_value = pilot[7];
      8'h10: read_value = {15'b0, status_word[5], 6'b0, bad_address, bad_header, 3'b0, status_word[4:0]};
      8'h11: read_value = {16'b0, status_word[21:6]};
      8'h12: read_value = status_word[53:22];
      default: begin
        read_value = 32'b0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      response_valid <= 1'b0;
    end else if (read_header) begin
      response_valid <= 1'b1;
    end else if (cfg_rsp_ready) begin
      response_valid <= 1'b0;
    end
  end

  mce_clock_gate response_gate (
    .clk(cfg_clk),
    .enable(read_header),
    .test_enable(test_enable),
    .gated_clk(response_clock)
  );

  // no reset, read only while cfg_rsp_valid is high
  always_ff @(posedge response_clock) begin
    cfg_rsp_data <= read_value;
  end

endmodule
