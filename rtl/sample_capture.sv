// Sample capture: digitizer input register, blanking, sample index and FIFO word
//
// Every clk_dig edge takes dig_data and dig_valid into the capture register.
// The first edge after reset release holds sample 0, and the index counts
// every later edge whether or not the FIFO keeps the word. A telescope whose
// valid bit is low is replaced by mid-scale 128 and flagged as blanked.
module sample_capture
  import correlator_pkg::*;
#(
  parameter int FFT_POINTS = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [31:0]               dig_data,
  input  logic [3:0]                dig_valid,
  input  logic                      core_in_reset,
  output logic                      write_valid,
  output logic [FIFO_WORD_BITS-1:0] write_word
);

  localparam int HOP_SHIFT = $clog2(FFT_POINTS) - 1;
  localparam int INDEX_BITS = HOP_SHIFT + HOP_NUMBER_BITS;

  logic [31:0]           capture_data;
  logic [3:0]            capture_valid;
  logic                  captured;
  logic [INDEX_BITS-1:0] sample_index;
  logic [31:0]           blanked_data;
  logic                  hop_first;

  // Capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
      capture_valid <= '0;
      captured <= 1'b0;
    end else begin
      capture_data <= dig_data;
      capture_valid <= dig_valid;
      captured <= 1'b1;
    end
  end

  // Sample index of the captured sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else if (captured) begin
      sample_index <= sample_index + 1'b1;
    end
  end

  // Blanking to mid-scale
  always_comb begin
    for (int t = 0; t < TELESCOPES; t++) begin
      blanked_data[SAMPLE_BITS*t +: SAMPLE_BITS] = capture_valid[t] ? capture_data[SAMPLE_BITS*t +: SAMPLE_BITS] : 8'd128;
    end
  end

  assign hop_first = sample_index[HOP_SHIFT-1:0] == '0;

  // FIFO word, overflow flag added by the FIFO
  assign write_word = {1'b0, sample_index[INDEX_BITS-1:HOP_SHIFT], hop_first, ~capture_valid, blanked_data};
  assign write_valid = captured && !core_in_reset;

endmodule
