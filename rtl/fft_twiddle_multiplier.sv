// Complex multiplication by the twiddle factor after a stage pair
//
// The butterfly output register and the ROM register hold the operands. The
// first stage forms the Booth partial products of both real products of each
// result part, adds the rounding constant 2^13, and reduces all rows to a
// carry-save pair. The second stage adds the pair and keeps bits 14 and up.
// Sums are kept modulo 2^(WIDTH+14), which is exact because every result
// fits WIDTH bits.
module fft_twiddle_multiplier #(
  parameter int FFT_POINTS   = 64,
  parameter int BLOCK_POINTS = 64,
  parameter int WIDTH        = 14,
  parameter int START        = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int ADDRESS_BITS = $clog2(BLOCK_POINTS);
  localparam int DIGITS = 8;
  localparam int FRACTION = 14;
  localparam int SUM_WIDTH = WIDTH + FRACTION;
  localparam int ROWS = 2 * DIGITS + 3;

  logic clk_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(clk_valid)
  );

  // ROM address, one valid cycle ahead of the operand
  logic [ADDRESS_BITS-1:0] address;

  always_ff @(posedge clk_valid or negedge rst_n) begin
    if (!rst_n) begin
      address <= ADDRESS_BITS'(START);
    end else begin
      address <= address + 1'b1;
    end
  end

  logic [DIGITS-1:0][2:0] cosine_booth;
  logic [DIGITS-1:0][2:0] sine_booth;

  fft_twiddle_rom #(
    .FFT_POINTS(FFT_POINTS),
    .BLOCK_POINTS(BLOCK_POINTS)
  ) u_rom (
    .clk(clk_valid),
    .address(address),
    .cosine_booth(cosine_booth),
    .sine_booth(sine_booth)
  );

  // One Booth partial product with its sign bit inverted. The constant row
  // makes up the -2^WIDTH that this leaves out of every row.
  function automatic logic [SUM_WIDTH-1:0] partial_product(
    logic signed [WIDTH-1:0] operand,
    logic [2:0]              digit,
    logic                    negate,
    int                      position
  );
    logic [WIDTH:0] magnitude;
    logic [WIDTH:0] bits;
    if (digit[1]) begin
      magnitude = {operand, 1'b0};
    end else if (digit[0]) begin
      magnitude = {operand[WIDTH-1], operand};
    end else begin
      magnitude = '0;
    end
    bits = magnitude ^ {(WIDTH+1){digit[2] ^ negate}};
    bits[WIDTH] = ~bits[WIDTH];
    return SUM_WIDTH'(bits) << position;
  endfunction

  // Rounding constant and sign corrections
  function automatic logic [SUM_WIDTH-1:0] constant_row();
    logic [SUM_WIDTH-1:0] value;
    value = SUM_WIDTH'(1) << (FRACTION - 1);
    for (int i = 0; i < DIGITS; i++) begin
      value = value - (SUM_WIDTH'(2) << (WIDTH + 2 * i));
    end
    return value;
  endfunction

  localparam logic [SUM_WIDTH-1:0] CONSTANT = constant_row();

  // The +1 of every negative digit, at the digit's own weight
  function automatic logic [SUM_WIDTH-1:0] negative_row(
    logic [DIGITS-1:0][2:0] digits,
    logic                   negate
  );
    logic [SUM_WIDTH-1:0] row;
    logic [2:0]           digit;
    row = '0;
    for (int i = 0; i < DIGITS; i++) begin
      digit = digits[i];
      row = row | (SUM_WIDTH'(digit[2] ^ negate) << (2 * i));
    end
    return row;
  endfunction

  // Partial products
  // Real part: re*c - im*s, imaginary part: re*s + im*c
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_re;
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_im;

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    assign rows_re[2*i] = partial_product(in_re, cosine_booth[i], 1'b0, 2 * i);
    assign rows_re[2*i+1] = partial_product(in_im, sine_booth[i], 1'b1, 2 * i);
    assign rows_im[2*i] = partial_product(in_re, sine_booth[i], 1'b0, 2 * i);
    assign rows_im[2*i+1] = partial_product(in_im, cosine_booth[i], 1'b0, 2 * i);
  end

  assign rows_re[2*DIGITS] = negative_row(cosine_booth, 1'b0);
  assign rows_re[2*DIGITS+1] = negative_row(sine_booth, 1'b1);
  assign rows_re[2*DIGITS+2] = CONSTANT;
  assign rows_im[2*DIGITS] = negative_row(sine_booth, 1'b0);
  assign rows_im[2*DIGITS+1] = negative_row(cosine_booth, 1'b0);
  assign rows_im[2*DIGITS+2] = CONSTANT;

  // Compressor trees
  logic [SUM_WIDTH-1:0] tree_sum_re;
  logic [SUM_WIDTH-1:0] tree_carry_re;
  logic [SUM_WIDTH-1:0] tree_sum_im;
  logic [SUM_WIDTH-1:0] tree_carry_im;

  fft_carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(SUM_WIDTH)
  ) u_tree_re (
    .rows(rows_re),
    .sum(tree_sum_re),
    .carry(tree_carry_re)
  );

  fft_carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(SUM_WIDTH)
  ) u_tree_im (
    .rows(rows_im),
    .sum(tree_sum_im),
    .carry(tree_carry_im)
  );

  // Carry-save register
  logic [SUM_WIDTH-1:0] saved_sum_re;
  logic [SUM_WIDTH-1:0] saved_carry_re;
  logic [SUM_WIDTH-1:0] saved_sum_im;
  logic [SUM_WIDTH-1:0] saved_carry_im;

  always_ff @(posedge clk_valid) begin
    saved_sum_re <= tree_sum_re;
    saved_carry_re <= tree_carry_re;
    saved_sum_im <= tree_sum_im;
    saved_carry_im <= tree_carry_im;
  end

  // Final addition
  logic [SUM_WIDTH-1:0] total_re;
  logic [SUM_WIDTH-1:0] total_im;

  assign total_re = saved_sum_re + saved_carry_re;
  assign total_im = saved_sum_im + saved_carry_im;

  always_ff @(posedge clk_valid) begin
    out_re <= total_re[SUM_WIDTH-1:FRACTION];
    out_im <= total_im[SUM_WIDTH-1:FRACTION];
  end

endmodule
