// Streaming FFT of FFT_POINTS complex samples, radix-2^2 single-path delay feedback
//
// Samples enter in natural order, one per valid cycle, and leave in
// bit-reversed order a fixed number of valid cycles later. Each stage pair is
// two feedback butterflies followed by a twiddle multiplier while its block is
// larger than 4, and an odd log2(FFT_POINTS) adds a last radix-2 butterfly.
// Every register except out_valid advances only on in_valid, and each unit
// has its own position counter, reset to the position of its first sample.
module fft
  import correlator_pkg::*;
#(
  parameter int FFT_POINTS = 64
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic                                 in_valid,
  input  logic signed [FFT_INPUT_BITS-1:0]     in_re,
  input  logic signed [FFT_INPUT_BITS-1:0]     in_im,
  output logic                                 out_valid,
  output logic signed [SPECTRUM_BITS-1:0]      out_re,
  output logic signed [SPECTRUM_BITS-1:0]      out_im,
  output logic [$clog2(FFT_POINTS)-1:0]        out_position
);

  localparam int STAGES = $clog2(FFT_POINTS);
  localparam int PAIRS = STAGES / 2;
  localparam bit ODD = STAGES % 2 == 1;
  localparam int PAIRS_WIDTH = FFT_INPUT_BITS + 2 * PAIRS;
  localparam int FULL_WIDTH = FFT_INPUT_BITS + STAGES;
  localparam int ROUNDING = STAGES - 4;

  if (FFT_POINTS != 32 && FFT_POINTS != 64 && FFT_POINTS != 128) begin : unsupported
    $error("fft supports FFT_POINTS of 32, 64 and 128, not %0d", FFT_POINTS);
  end

  // Valid cycles from the input port to the first butterfly of a stage pair
  function automatic int pair_start(int pair);
    int start;
    int size;
    start = 1;
    for (int k = 0; k < pair; k++) begin
      size = FFT_POINTS >> (2 * k);
      start += size / 2 + 1 + size / 4 + 1;
      if (size > 4) begin
        start += 2;
      end
    end
    return start;
  endfunction

  // Counter reset value of a unit that sees sample 0 after `start` valid cycles
  function automatic int counter_start(int start, int period);
    return (period - start % period) % period;
  endfunction

  localparam int LATENCY = pair_start(PAIRS) + (ODD ? 2 : 0);

  logic clk_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(clk_valid)
  );

  // Input register
  logic signed [FFT_INPUT_BITS-1:0] sample_re;
  logic signed [FFT_INPUT_BITS-1:0] sample_im;

  always_ff @(posedge clk_valid) begin
    sample_re <= in_re;
    sample_im <= in_im;
  end

  // Stage pairs
  for (genvar pair = 0; pair < PAIRS; pair++) begin : stage_pair
    localparam int SIZE = FFT_POINTS >> (2 * pair);
    localparam int WIDTH = FFT_INPUT_BITS + 2 * pair;
    localparam int FIRST = pair_start(pair);
    localparam int SECOND = FIRST + SIZE / 2 + 1;
    localparam int PRODUCT = SECOND + SIZE / 4 + 1;

    logic signed [WIDTH-1:0] pair_in_re;
    logic signed [WIDTH-1:0] pair_in_im;
    logic signed [WIDTH:0]   first_re;
    logic signed [WIDTH:0]   first_im;
    logic signed [WIDTH+1:0] second_re;
    logic signed [WIDTH+1:0] second_im;
    logic signed [WIDTH+1:0] pair_out_re;
    logic signed [WIDTH+1:0] pair_out_im;

    if (pair == 0) begin : from_input
      assign pair_in_re = sample_re;
      assign pair_in_im = sample_im;
    end else begin : from_pair
      assign pair_in_re = stage_pair[pair-1].pair_out_re;
      assign pair_in_im = stage_pair[pair-1].pair_out_im;
    end

    fft_butterfly #(
      .WIDTH(WIDTH),
      .DELAY(SIZE / 2),
      .START(counter_start(FIRST, SIZE)),
      .ROTATE(1'b1)
    ) u_first (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .in_valid(in_valid),
      .in_re(pair_in_re),
      .in_im(pair_in_im),
      .out_re(first_re),
      .out_im(first_im)
    );

    fft_butterfly #(
      .WIDTH(WIDTH + 1),
      .DELAY(SIZE / 4),
      .START(counter_start(SECOND, SIZE)),
      .CONJUGATE(1'b1)
    ) u_second (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .in_valid(in_valid),
      .in_re(first_re),
      .in_im(first_im),
      .out_re(second_re),
      .out_im(second_im)
    );

    if (SIZE > 4) begin : twiddle
      fft_twiddle_multiplier #(
        .FFT_POINTS(FFT_POINTS),
        .BLOCK_POINTS(SIZE),
        .WIDTH(WIDTH + 2),
        .START(counter_start(PRODUCT - 1, SIZE))
      ) u_twiddle (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .in_valid(in_valid),
        .in_re(second_re),
        .in_im(second_im),
        .out_re(pair_out_re),
        .out_im(pair_out_im)
      );
    end else begin : no_twiddle
      assign pair_out_re = second_re;
      assign pair_out_im = second_im;
    end
  end

  // Last radix-2 stage for odd log2(FFT_POINTS)
  logic signed [FULL_WIDTH-1:0] full_re;
  logic signed [FULL_WIDTH-1:0] full_im;

  if (ODD) begin : radix2
    fft_butterfly #(
      .WIDTH(PAIRS_WIDTH),
      .DELAY(1),
      .START(counter_start(pair_start(PAIRS), 2))
    ) u_last (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .in_valid(in_valid),
      .in_re(stage_pair[PAIRS-1].pair_out_re),
      .in_im(stage_pair[PAIRS-1].pair_out_im),
      .out_re(full_re),
      .out_im(full_im)
    );
  end else begin : no_radix2
    assign full_re = stage_pair[PAIRS-1].pair_out_re;
    assign full_im = stage_pair[PAIRS-1].pair_out_im;
  end

  // Output rounding
  logic signed [FULL_WIDTH-1:0] rounded_re;
  logic signed [FULL_WIDTH-1:0] rounded_im;

  assign rounded_re = full_re + FULL_WIDTH'(1 << (ROUNDING - 1));
  assign rounded_im = full_im + FULL_WIDTH'(1 << (ROUNDING - 1));

  always_ff @(posedge clk_valid) begin
    out_re <= rounded_re[FULL_WIDTH-1:ROUNDING];
    out_im <= rounded_im[FULL_WIDTH-1:ROUNDING];
  end

  // Output position and valid
  localparam int FILL_BITS = $clog2(LATENCY + 1);

  logic [FILL_BITS-1:0] fill_count;
  logic                 filled;

  assign filled = fill_count == FILL_BITS'(LATENCY);

  always_ff @(posedge clk_valid or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      out_position <= STAGES'(counter_start(LATENCY + 1, FFT_POINTS));
    end else begin
      if (!filled) begin
        fill_count <= fill_count + 1'b1;
      end
      out_position <= out_position + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && filled;
    end
  end

endmodule
