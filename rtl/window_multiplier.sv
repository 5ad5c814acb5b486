// Hann weighting of the two samples of a pair, x = ((s - 128) * w + 128) >> 8
// The weight is split into two 6-bit halves whose products are registered first,
// and the second stage adds them with the rounding constant, so the unit keeps
// its two-cycle latency with each stage holding half the multiplier.
module window_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [7:0]  sample_a,
  input  logic [7:0]  sample_b,
  input  logic [11:0] coefficient,
  output logic        out_valid,
  output logic [11:0] out_a,
  output logic [11:0] out_b
);

  // Offset to signed: s - 128 is s with its top bit inverted
  logic signed [7:0] offset_a;
  logic signed [7:0] offset_b;
  logic signed [6:0] weight_low;
  logic signed [6:0] weight_high;

  assign offset_a = {~sample_a[7], sample_a[6:0]};
  assign offset_b = {~sample_b[7], sample_b[6:0]};
  assign weight_low = {1'b0, coefficient[5:0]};
  assign weight_high = {1'b0, coefficient[11:6]};

  // Partial products fit 14 bits, -128 * 63 at the most negative
  logic               partial_valid;
  logic signed [13:0] partial_low_a;
  logic signed [13:0] partial_high_a;
  logic signed [13:0] partial_low_b;
  logic signed [13:0] partial_high_b;
  logic               partial_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
    end
  end

  clock_gate u_partial_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_low_a <= 14'(offset_a * weight_low);
    partial_high_a <= 14'(offset_a * weight_high);
    partial_low_b <= 14'(offset_b * weight_low);
    partial_high_b <= 14'(offset_b * weight_high);
  end

  // Full product with the rounding constant; it fits 20 bits, -128 * 4095 at the most negative
  localparam logic signed [20:0] ROUNDING = 21'sd128;

  logic signed [20:0] rounded_a;
  logic signed [20:0] rounded_b;
  logic               rounded_clock;

  assign rounded_a = (21'(partial_high_a) <<< 6) + 21'(partial_low_a) + ROUNDING;
  assign rounded_b = (21'(partial_high_b) <<< 6) + 21'(partial_low_b) + ROUNDING;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= partial_valid;
    end
  end

  clock_gate u_rounded_gate (
    .clk(clk),
    .enable(partial_valid),
    .test_enable(test_enable),
    .gated_clk(rounded_clock)
  );

  always_ff @(posedge rounded_clock) begin
    out_a <= rounded_a[19:8];
    out_b <= rounded_b[19:8];
  end

endmodule
