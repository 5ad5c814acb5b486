// 1024x8 delay-line memory on RM_IHPSG13_2P_512x16_c2_bm_bist, two samples a word
module sram_delay_line (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       write_enable,
  input  logic [9:0] write_address,
  input  logic [7:0] write_data,
  input  logic       read_enable,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  logic        write_select;
  logic [9:0]  write_address_pin;
  logic [7:0]  write_data_pin;
  logic        read_select;
  logic [9:0]  read_address_pin;
  logic [1:0]  read_pending;
  logic        read_lane;
  logic        macro_lane;
  logic        data_lane;
  logic        write_clock;
  logic        read_clock;
  logic        data_clock;
  logic [15:0] macro_read_data;
  logic [15:0] macro_port_a_data;
  logic [15:0] word_data;

  // Pin registers beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      read_select <= 1'b0;
      read_pending <= 2'b00;
    end else begin
      write_select <= write_enable;
      read_select <= read_enable;
      read_pending <= {read_pending[0], read_enable};
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address_pin <= write_address;
    write_data_pin <= write_data;
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_address_pin <= read_address;
  end

  // The low address bit picks the byte lane; the bit mask writes one sample of the word
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_select),
    .A_WEN(write_select),
    .A_REN(1'b0),
    .A_ADDR(write_address_pin[9:1]),
    .A_DIN({write_data_pin, write_data_pin}),
    .A_DLY(1'b1),
    .A_DOUT(macro_port_a_data),
    .A_BM({{8{write_address_pin[0]}}, {8{~write_address_pin[0]}}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0),
    .B_CLK(clk),
    .B_MEN(read_select),
    .B_WEN(1'b0),
    .B_REN(read_select),
    .B_ADDR(read_address_pin[9:1]),
    .B_DIN(16'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_read_data),
    .B_BM(16'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(16'd0),
    .B_BIST_BM(16'd0)
  );

  clock_gate u_data_gate (
    .clk(clk),
    .enable(read_pending[1]),
    .test_enable(test_enable),
    .gated_clk(data_clock)
  );

  always_ff @(posedge read_clock) begin
    read_lane <= read_address[0];
  end

  always_ff @(posedge clk) begin
    macro_lane <= read_lane;
  end

  always_ff @(posedge data_clock) begin
    word_data <= macro_read_data;
    data_lane <= macro_lane;
  end

  assign read_data = data_lane ? word_data[15:8] : word_data[7:0];

  // Two samples share a word, so a write and a read of one word in one cycle is refused too
  always_ff @(posedge clk) begin
    if (rst_n && write_select && read_select) begin
      assert (write_address_pin[9:1] != read_address_pin[9:1]);
    end
  end

endmodule
