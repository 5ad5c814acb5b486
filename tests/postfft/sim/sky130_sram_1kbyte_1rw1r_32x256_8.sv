// Behavioral stand-in for the sky130 1RW+1R 256x32 macro, for simulation only.
// Inputs are taken on the rising edge, and the array is written and read on the
// falling edge. The array starts with a fixed pseudo-random pattern so that a
// missing clear shows up as wrong data.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];
  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [7:0]  address1;

  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = 32'h9E37_79B9 * (i + 1) ^ 32'h5A5A_0F0F;
    end
  end

  always_ff @(posedge clk0) begin
    select0 <= csb0;
    write0 <= web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always_ff @(posedge clk1) begin
    select1 <= csb1;
    address1 <= addr1;
  end

  always @(negedge clk0) begin
    if (!select0 && !write0) begin
      for (int b = 0; b < 4; b++) begin
        if (mask0[b]) begin
          memory[address0][8*b +: 8] <= data0[8*b +: 8];
        end
      end
    end
    if (!select0 && write0) begin
      dout0 <= memory[address0];
    end
  end

  always @(negedge clk1) begin
    if (!select1) begin
      dout1 <= memory[address1];
    end
  end

endmodule
