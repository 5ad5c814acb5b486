// Quiet behavioural model of sky130_sram_1kbyte_1rw1r_8x1024_8 for simulation
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input  [0:0]      wmask0,
  input  [9:0]   addr0,
  input  [7:0]  din0,
  output reg [7:0] dout0,
  input             clk1,
  input             csb1,
  input  [9:0]   addr1,
  output reg [7:0] dout1
);

  reg [7:0] mem [0:1023];
  reg           csb0_reg;
  reg           web0_reg;
  reg [0:0]     wmask0_reg;
  reg [9:0]  addr0_reg;
  reg [7:0] din0_reg;
  reg           csb1_reg;
  reg [9:0]  addr1_reg;
  integer       lane;

  // Inputs are sampled on the rising edge, as in the macro
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // Writes and reads complete after the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (lane = 0; lane < 1; lane = lane + 1) begin
        if (wmask0_reg[lane]) begin
          mem[addr0_reg][lane*8 +: 8] <= din0_reg[lane*8 +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #3 mem[addr0_reg];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #3 mem[addr1_reg];
    end
  end

endmodule
