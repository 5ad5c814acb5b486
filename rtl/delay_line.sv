// Delay line of one telescope: 1024 samples in one SRAM
module delay_line (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       write_enable,
  input  logic [7:0] write_data,
  input  logic [9:0] delay,
  output logic [7:0] read_data,
  output logic       read_valid
);

  logic [9:0] write_pointer;
  logic [9:0] read_address;
  logic       read_request;
  logic [2:0] read_pending;
  logic       pointer_clock;

  // Pointer and read address
  clock_gate u_pointer_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_address <= '0;
    end else begin
      write_pointer <= write_pointer + 10'd1;
      read_address <= write_pointer - delay;
    end
  end

  // Read one cycle after the write, data three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_pending <= '0;
    end else begin
      read_request <= write_enable;
      read_pending <= {read_pending[1:0], read_request};
    end
  end

  assign read_valid = read_pending[2];

  sram_delay_line u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(write_enable),
    .write_address(write_pointer),
    .write_data(write_data),
    .read_enable(read_request),
    .read_address(read_address),
    .read_data(read_data)
  );

  // The wrapper refuses a read and a write in one cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_enable && read_request));
    end
  end

endmodule
