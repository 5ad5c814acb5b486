// Radix-2 single-path delay feedback butterfly
//
// For the first DELAY samples of each period the input goes into the feedback
// line while the line's previous contents (differences from the last period)
// leave. For the next DELAY samples the butterfly adds the stored sample and
// the input, sends the sum out and stores the difference. ROTATE swaps the
// real and imaginary parts of the last quarter of a stage pair's output, and
// CONJUGATE lets the second butterfly of the pair finish that -j rotation.
module fft_butterfly #(
  parameter int WIDTH     = 12,
  parameter int DELAY     = 32,
  parameter int START     = 0,
  parameter bit ROTATE    = 1'b0,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam int PHASE_BIT = $clog2(DELAY);
  localparam int COUNT_BITS = PHASE_BIT + (CONJUGATE ? 2 : 1);

  logic clk_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(clk_valid)
  );

  // Position of the input sample within the period
  logic [COUNT_BITS-1:0] position;

  always_ff @(posedge clk_valid or negedge rst_n) begin
    if (!rst_n) begin
      position <= COUNT_BITS'(START);
    end else begin
      position <= position + 1'b1;
    end
  end

  logic combine;
  logic swap;
  logic negate;

  assign combine = position[PHASE_BIT];

  if (ROTATE) begin : rotate_control
    assign swap = !combine && position[PHASE_BIT-1];
  end else begin : no_rotate
    assign swap = 1'b0;
  end

  if (CONJUGATE) begin : conjugate_control
    assign negate = combine && position[PHASE_BIT+1];
  end else begin : no_conjugate
    assign negate = 1'b0;
  end

  // Feedback line
  logic signed [WIDTH:0] line_re [DELAY];
  logic signed [WIDTH:0] line_im [DELAY];
  logic signed [WIDTH:0] feedback_re;
  logic signed [WIDTH:0] feedback_im;
  logic signed [WIDTH:0] line_in_re;
  logic signed [WIDTH:0] line_in_im;

  assign feedback_re = line_re[DELAY-1];
  assign feedback_im = line_im[DELAY-1];

  always_ff @(posedge clk_valid) begin
    line_re[0] <= line_in_re;
    line_im[0] <= line_in_im;
    for (int i = 1; i < DELAY; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

  // Sums and differences
  // In the combining half the line holds plain input samples, so WIDTH bits of
  // the feedback are enough for the adders.
  logic signed [WIDTH-1:0] stored_re;
  logic signed [WIDTH-1:0] stored_im;
  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   sum_im;
  logic signed [WIDTH:0]   difference_re;
  logic signed [WIDTH:0]   difference_im;

  assign stored_re = feedback_re[WIDTH-1:0];
  assign stored_im = feedback_im[WIDTH-1:0];
  assign sum_re = (WIDTH+1)'(stored_re) + (WIDTH+1)'(in_re);
  assign sum_im = (WIDTH+1)'(stored_im) + (WIDTH+1)'(in_im);
  assign difference_re = (WIDTH+1)'(stored_re) - (WIDTH+1)'(in_re);
  assign difference_im = (WIDTH+1)'(stored_im) - (WIDTH+1)'(in_im);

  // Output and line selection
  logic signed [WIDTH:0] next_re;
  logic signed [WIDTH:0] next_im;

  always_comb begin
    if (combine) begin
      next_re = sum_re;
      next_im = negate ? difference_im : sum_im;
      line_in_re = difference_re;
      line_in_im = negate ? sum_im : difference_im;
    end else begin
      next_re = swap ? feedback_im : feedback_re;
      next_im = swap ? feedback_re : feedback_im;
      line_in_re = (WIDTH+1)'(in_re);
      line_in_im = (WIDTH+1)'(in_im);
    end
  end

  always_ff @(posedge clk_valid) begin
    out_re <= next_re;
    out_im <= next_im;
  end

endmodule
