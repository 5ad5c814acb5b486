// Shared sizes and the frame tag
package correlator_pkg;

  localparam int SAMPLE_BITS = 8;
  localparam int TELESCOPES = 4;
  localparam int FIFO_WORD_BITS = 54;
  localparam int HOP_NUMBER_BITS = 16;
  localparam int DELAY_BITS = 10;
  localparam int SLOPE_BITS = 16;
  localparam int LENGTH_BITS = 16;
  localparam int FFT_INPUT_BITS = 12;
  localparam int SPECTRUM_BITS = 16;
  localparam int ACCUMULATOR_BITS = 32;
  localparam int RESULT_INDEX_BITS = 9;

  typedef struct packed {
    logic [1:0]                 generation;
    logic                       accumulate;
    logic                       clear;
    logic                       last;
    logic                       half;
    logic [HOP_NUMBER_BITS-1:0] first_hop;
  } frame_tag_t;

endpackage
