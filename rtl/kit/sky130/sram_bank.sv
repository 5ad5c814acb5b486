// 256x32 bank, sky130_sram_1kbyte_1rw1r_32x256_8
module sram_bank (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       write_enable,
  input  logic [7:0] write_address,
  input  logic [31:0] write_data,
  input  logic       read_enable,
  input  logic [7:0] read_address,
  output logic [31:0] read_data
);

  logic       write_select_n;
  logic [7:0] write_address_pin;
  logic [31:0] write_data_pin;
  logic       read_select_n;
  logic [7:0] read_address_pin;
  logic [1:0] read_pending;
  logic       write_clock;
  logic       read_clock;
  logic       data_clock;
  logic [31:0] macro_read_data;
  logic [31:0] macro_port0_data;

  // Pin registers beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_n <= 1'b1;
      read_select_n <= 1'b1;
      read_pending <= 2'b00;
    end else begin
      write_select_n <= ~write_enable;
      read_select_n <= ~read_enable;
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

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(write_select_n),
    .web0(1'b0),
    .wmask0(4'b1111),
    .addr0(write_address_pin),
    .din0(write_data_pin),
    .dout0(macro_port0_data),
    .clk1(clk),
    .csb1(read_select_n),
    .addr1(read_address_pin),
    .dout1(macro_read_data)
  );

  // Read data is valid after the falling edge, so it is registered with no logic in front
  clock_gate u_data_gate (
    .clk(clk),
    .enable(read_pending[1]),
    .test_enable(test_enable),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    read_data <= macro_read_data;
  end

  // Both kits' models disagree on a read and write of one address in one cycle
  always_ff @(posedge clk) begin
    if (rst_n && !write_select_n && !read_select_n) begin
      assert (write_address_pin != read_address_pin);
    end
  end

endmodule
