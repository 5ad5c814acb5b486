// Hann weighting of the two samples of a pair, x = ((s - 128) * w + 128) >> 8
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
  logic signed [7:0]  offset_a;
  logic signed [7:0]  offset_b;
  logic signed [12:0] weight;

  assign offset_a = {~sample_a[7], sample_a[6:0]};
  assign offset_b = {~sample_b[7], sample_b[6:0]};
  assign weight = {1'b0, coefficient};

  // Products fit 20 bits, -128 * 4095 at the most negative
  logic               product_valid;
  logic signed [19:0] product_a;
  logic signed [19:0] product_b;
  logic               product_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  clock_gate u_product_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_a <= offset_a * weight;
    product_b <= offset_b * weight;
  end

  // Rounding and the 12-bit result
  logic [11:0] rounded_a;
  logic [11:0] rounded_b;
  logic        rounded_clock;

  assign rounded_a = product_a[19:8] + 12'(product_a[7]);
  assign rounded_b = product_b[19:8] + 12'(product_b[7]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  clock_gate u_rounded_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(test_enable),
    .gated_clk(rounded_clock)
  );

  always_ff @(posedge rounded_clock) begin
    out_a <= rounded_a;
    out_b <= rounded_b;
  end

endmodule
