module mce_regfile (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,
  input  logic [4:0]  read_address_0,
  input  logic [4:0]  read_address_1,
  input  logic [4:0]  read_address_2,
  input  logic [4:0]  read_address_3,
  input  logic [4:0]  read_address_4,
  input  logic [4:0]  read_address_5,
  input  logic [4:0]  read_address_6,
  input  logic [4:0]  read_address_7,
  output logic [23:0] read_data_0,
  output logic [23:0] read_data_1,
  output logic [23:0] read_data_2,
  output logic [23:0] read_data_3,
  output logic [23:0] read_data_4,
  output logic [23:0] read_data_5,
  output logic [23:0] read_data_6,
  output logic [23:0] read_data_7,
  input  logic        write_enable_0,
  input  logic        write_enable_1,
  input  logic        write_enable_2,
  input  logic        write_enable_3,
  input  logic [4:0]  write_address_0,
  input  logic [4:0]  write_address_1,
  input  logic [4:0]  write_address_2,
  input  logic [4:0]  write_address_3,
  input  logic [23:0] write_data_0,
  input  logic [23:0] write_data_1,
  input  logic [23:0] write_data_2,
  input  logic [23:0] write_data_3
);

  logic [3:0]       write_enable;
  logic [3:0][4:0]  write_address;
  logic [3:0][23:0] write_data;
  logic [7:0][4:0]  read_address;
  logic [7:0][23:0] read_data;
  logic [31:0][23:0] stored;

  assign write_enable = {write_enable_3, write_enable_2, write_enable_1, write_enable_0};
  assign write_address = {write_address_3, write_address_2, write_address_1, write_address_0};
  assign write_data = {write_data_3, write_data_2, write_data_1, write_data_0};
  assign read_address = {read_address_7, read_address_6, read_address_5, read_address_4,
                         read_address_3, read_address_2, read_address_1, read_address_0};

  // one-hot address decodes, shared by every entry
  logic [3:0][31:0] write_select;
  logic [7:0][31:0] read_select;

  for (genvar port = 0; port < 4; port++) begin : write_decode
    assign write_select[port] = {32{write_enable[port]}} & (32'd1 << write_address[port]);
  end

  for (genvar port = 0; port < 8; port++) begin : read_decode
    assign read_select[port] = 32'd1 << read_address[port];
  end

  // entries, each clocked only when a port writes it
  for (genvar entry = 0; entry < 32; entry++) begin : row
    logic [3:0]  hit;
    logic [3:0]  select;
    logic [23:0] next_value;
    logic [23:0] value;
    logic        row_clk;

    for (genvar port = 0; port < 4; port++) begin : port_hit
      assign hit[port] = write_select[port][entry];
    end

    // the highest-numbered port wins; no engine writes during core reset, so the
    // reset term of the clock enable clears the entry
    assign select[3] = hit[3];
    assign select[2] = hit[2] & ~hit[3];
    assign select[1] = hit[1] & ~(|hit[3:2]);
    assign select[0] = hit[0] & ~(|hit[3:1]);
    assign next_value = ({24{select[3]}} & write_data[3]) | ({24{select[2]}} & write_data[2])
                      | ({24{select[1]}} & write_data[1]) | ({24{select[0]}} & write_data[0]);

    mce_clock_gate gate (
      .clk(clk),
      .enable((|hit) | core_reset),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= next_value;
    end

    assign stored[entry] = value;
  end

  // registered read ports, an AND-OR over the decoded entries; a read in the cycle of a
  // write returns the old value
  logic [7:0][23:0] read_value;

  for (genvar port = 0; port < 8; port++) begin : read_port
    logic [31:0][23:0] masked;

    for (genvar entry = 0; entry < 32; entry++) begin : read_entry
      assign masked[entry] = {24{read_select[port][entry]}} & stored[entry];
    end

    always_comb begin
      read_value[port] = '0;
      for (int entry = 0; entry < 32; entry++) begin
        read_value[port] = read_value[port] | masked[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_value;
  end

  assign read_data_0 = read_data[0];
  assign read_data_1 = read_data[1];
  assign read_data_2 = read_data[2];
  assign read_data_3 = read_data[3];
  assign read_data_4 = read_data[4];
  assign read_data_5 = read_data[5];
  assign read_data_6 = read_data[6];
  assign read_data_7 = read_data[7];

endmodule
