// Cross-multiplier: four autos and six baselines per bin, one product word per bank per cycle.
// The rotated spectra of a bin set are collected and then held for the four
// product cycles while the next bin set is collected. In product cycle j, lane b
// selects the operands of word 4b + j into its own registers, and forms the word
// as the sum of two products in the next three cycles, so each accumulator bank
// gets its four words in order.
module cross_multiplier (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             rotated_valid,
  input  logic [1:0]       rotated_telescope,
  input  logic [15:0]      rotated_re,
  input  logic [15:0]      rotated_im,

  // Lane b goes to accumulator bank b
  output logic             product_valid,
  output logic [1:0]       product_index,
  output logic [3:0][24:0] product
);

  localparam logic [32:0] ROUNDING = 33'd128;

  // Baseline telescopes (first, second) of lanes 1 to 3, for words 0-1 and 2-3
  function automatic logic [3:0] baseline(input int lane, input logic upper);
    case ({lane[1:0], upper})
      3'b010: return {2'd0, 2'd1};
      3'b011: return {2'd0, 2'd2};
      3'b100: return {2'd0, 2'd3};
      3'b101: return {2'd1, 2'd2};
      3'b110: return {2'd1, 2'd3};
      3'b111: return {2'd2, 2'd3};
      default: return {2'd0, 2'd0};
    endcase
  endfunction

  // Collect telescopes 0 to 2
  logic [2:0][15:0] collect_re;
  logic [2:0][15:0] collect_im;

  for (genvar t = 0; t < 3; t++) begin : g_collect
    logic        collect_clock;
    logic [15:0] re;
    logic [15:0] im;

    clock_gate u_gate (
      .clk(clk),
      .enable(rotated_valid && (rotated_telescope == 2'(t))),
      .test_enable(test_enable),
      .gated_clk(collect_clock)
    );

    always_ff @(posedge collect_clock) begin
      re <= rotated_re;
      im <= rotated_im;
    end

    assign collect_re[t] = re;
    assign collect_im[t] = im;
  end

  // Hold all four for the product cycles
  logic             hold_load;
  logic [3:0][15:0] hold_re;
  logic [3:0][15:0] hold_im;
  logic             hold_clock;

  assign hold_load = rotated_valid && (rotated_telescope == 2'd3);

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(test_enable),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_re <= {rotated_re, collect_re};
    hold_im <= {rotated_im, collect_im};
  end

  // Product cycle counter
  logic       operand_valid;
  logic [1:0] operand_word;
  logic       next_valid;
  logic [1:0] next_word;

  always_comb begin
    if (hold_load) begin
      next_valid = 1'b1;
      next_word = '0;
    end else begin
      next_valid = operand_valid && (operand_word != 2'd3);
      next_word = operand_word + 2'(operand_valid);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_word <= '0;
    end else begin
      operand_valid <= next_valid;
      operand_word <= next_word;
    end
  end

  // Stage valids and word index
  logic       select_valid;
  logic [1:0] select_word;
  logic [1:0] multiply_valid;
  logic [1:0] multiply_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_word <= '0;
      multiply_valid <= '0;
      multiply_word[0] <= '0;
      multiply_word[1] <= '0;
      product_valid <= 1'b0;
      product_index <= '0;
    end else begin
      select_valid <= operand_valid;
      select_word <= operand_word;
      multiply_valid <= {multiply_valid[0], select_valid};
      multiply_word[0] <= select_word;
      multiply_word[1] <= multiply_word[0];
      product_valid <= multiply_valid[1];
      product_index <= multiply_word[1];
    end
  end

  // Lanes, each with its own operand selects to keep their fanout local
  for (genvar b = 0; b < 4; b++) begin : g_lane
    logic        real_word;
    logic [1:0]  first;
    logic [1:0]  second;
    logic [15:0] first_multiplicand;
    logic [15:0] second_multiplicand;
    logic [15:0] first_selected;
    logic [15:0] second_selected;
    logic [15:0] multiplier_re;
    logic [15:0] multiplier_im;
    logic        negate;
    logic        select_clock;

    // Re V = re_i re_j + im_i im_j, Im V = im_i re_j - re_i im_j, auto = re^2 + im^2
    if (b == 0) begin : g_auto
      assign real_word = 1'b1;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first <= '0;
        end else begin
          first <= next_word;
        end
      end

      assign second = first;
    end else begin : g_baseline
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          real_word <= 1'b0;
          first <= '0;
          second <= '0;
        end else begin
          real_word <= !next_word[0];
          {first, second} <= baseline(b, next_word[1]);
        end
      end
    end

    assign first_multiplicand = real_word ? hold_re[first] : hold_im[first];
    assign second_multiplicand = real_word ? hold_im[first] : hold_re[first];

    // Selected operands registered beside the lane, because the hold registers
    // are shared by all four lanes and sit far from most of them
    clock_gate u_select_gate (
      .clk(clk),
      .enable(operand_valid),
      .test_enable(test_enable),
      .gated_clk(select_clock)
    );

    always_ff @(posedge select_clock) begin
      first_selected <= first_multiplicand;
      second_selected <= second_multiplicand;
      multiplier_re <= hold_re[second];
      multiplier_im <= hold_im[second];
      negate <= !real_word;
    end

    // Sum with the rounding shift by 8
    product_sum #(.ADDEND(ROUNDING), .SHIFT(8), .BITS(25)) u_product (
      .clk(clk),
      .test_enable(test_enable),
      .load({multiply_valid, select_valid}),
      .multiplicand_a(first_selected),
      .multiplier_a(multiplier_re),
      .negate_a(1'b0),
      .multiplicand_b(second_selected),
      .multiplier_b(multiplier_im),
      .negate_b(negate),
      .sum(product[b])
    );
  end

endmodule
