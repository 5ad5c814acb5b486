// Sum of two signed 16x16 products, +-a*b +-c*d + ADDEND, in three register stages.
// Both multipliers are radix-4 Booth arrays whose sixteen rows share one
// carry-save tree: four rows (six with EARLY_ROWS, for operands that arrive
// late) are registered after the first stage, two after the second, and the
// third stage is the single carry-propagate add, of which only bits SHIFT to
// SHIFT+BITS-1 are kept. A negate input flips the sign of every
// Booth digit of its product, and ADDEND rides in the constant row (it must
// leave bits 14 and 15 clear).
module product_sum #(
  parameter logic [32:0] ADDEND = 33'd0,
  parameter int          SHIFT = 0,
  parameter int          BITS = 33,
  parameter bit          EARLY_ROWS = 1'b0
) (
  input  logic            clk,
  input  logic            test_enable,
  input  logic [2:0]      load,
  input  logic [15:0]     multiplicand_a,
  input  logic [15:0]     multiplier_a,
  input  logic            negate_a,
  input  logic [15:0]     multiplicand_b,
  input  logic [15:0]     multiplier_b,
  input  logic            negate_b,
  output logic [BITS-1:0] sum
);

  localparam int WIDTH = 33;
  localparam int DIGITS = 8;

  // Each row enters the tree as an unsigned 17-bit value with its sign bit
  // inverted; this constant takes the 2^16 offsets of the sixteen rows back out.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 33'h1_5556_0000;

  typedef logic [WIDTH-1:0] row_t;

  function automatic logic [2*WIDTH-1:0] compress(input row_t a, input row_t b, input row_t c);
    row_t sum_bits;
    row_t carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  // Booth rows of one product; the +1 of a negative digit rides in the next
  // row's free low bits, and the last one is returned for the constant row
  function automatic logic [DIGITS*WIDTH:0] booth_rows(input logic [15:0] multiplicand,
                                                     input logic [15:0] multiplier,
                                                     input logic negate);
    logic [16:0]             recoded;
    logic [DIGITS*WIDTH-1:0] rows;
    logic                    carry_in;
    recoded = {multiplier, 1'b0};
    carry_in = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0]  group;
      logic        single;
      logic        double;
      logic        negative;
      logic [16:0] selected;
      logic [16:0] row;
      row_t        shifted;
      group = recoded[2*i +: 3];
      single = group[1] ^ group[0];
      double = (group == 3'b100) || (group == 3'b011);
      negative = group[2] ^ negate;
      selected = double ? {multiplicand, 1'b0} : (single ? {multiplicand[15], multiplicand} : 17'd0);
      row = selected ^ {17{negative}};
      shifted = row_t'({~row[16], row[15:0]}) << (2 * i);
      if (i > 0) begin
        shifted[2*i-2] = carry_in;
      end
      rows[i*WIDTH +: WIDTH] = shifted;
      carry_in = negative;
    end
    return {carry_in, rows};
  endfunction

  logic [DIGITS*WIDTH:0] rows_a;
  logic [DIGITS*WIDTH:0] rows_b;
  row_t                  rows [2*DIGITS + 1];
  row_t                  level1 [12];
  row_t                  level2 [8];
  row_t                  level3 [6];
  row_t                  level4 [4];
  row_t                  stage1_rows [4];
  row_t                  level5 [3];
  row_t                  level6 [2];
  row_t                  stage2_rows [2];
  row_t                  total;
  logic                  stage1_clock;
  logic                  stage2_clock;
  logic                  stage3_clock;

  // Rows
  assign rows_a = booth_rows(multiplicand_a, multiplier_a, negate_a);
  assign rows_b = booth_rows(multiplicand_b, multiplier_b, negate_b);

  always_comb begin
    row_t constant_row;
    constant_row = SIGN_CONSTANT + ADDEND;
    constant_row[14] = rows_a[DIGITS*WIDTH] ^ rows_b[DIGITS*WIDTH];
    constant_row[15] = rows_a[DIGITS*WIDTH] & rows_b[DIGITS*WIDTH];
    for (int i = 0; i < DIGITS; i++) begin
      rows[i] = rows_a[i*WIDTH +: WIDTH];
      rows[DIGITS + i] = rows_b[i*WIDTH +: WIDTH];
    end
    rows[2*DIGITS] = constant_row;
  end

  // Seventeen rows to four
  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
  assign {level1[9], level1[8]} = compress(rows[12], rows[13], rows[14]);
  assign level1[10] = rows[15];
  assign level1[11] = rows[16];
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);
  assign {level2[7], level2[6]} = compress(level1[9], level1[10], level1[11]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(load[0]),
    .test_enable(test_enable),
    .gated_clk(stage1_clock)
  );

  if (EARLY_ROWS) begin : g_six_rows
    row_t stage1_six [6];

    always_ff @(posedge stage1_clock) begin
      stage1_six <= level3;
    end

    // Six rows to two
    assign {level4[1], level4[0]} = compress(stage1_six[0], stage1_six[1], stage1_six[2]);
    assign {level4[3], level4[2]} = compress(stage1_six[3], stage1_six[4], stage1_six[5]);
    assign stage1_rows = level4;
  end else begin : g_four_rows
    assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    assign {level4[3], level4[2]} = compress(level3[3], level3[4], level3[5]);

    always_ff @(posedge stage1_clock) begin
      stage1_rows[0] <= level4[0];
      stage1_rows[1] <= level4[1];
      stage1_rows[2] <= level4[2];
      stage1_rows[3] <= level4[3];
    end
  end

  // Four rows to two
  assign {level5[1], level5[0]} = compress(stage1_rows[0], stage1_rows[1], stage1_rows[2]);
  assign level5[2] = stage1_rows[3];
  assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(load[1]),
    .test_enable(test_enable),
    .gated_clk(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_rows[0] <= level6[0];
    stage2_rows[1] <= level6[1];
  end

  // Final add
  assign total = stage2_rows[0] + stage2_rows[1];

  clock_gate u_stage3_gate (
    .clk(clk),
    .enable(load[2]),
    .test_enable(test_enable),
    .gated_clk(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    sum <= total[SHIFT +: BITS];
  end

endmodule
