// Real-input split of one packed pair per cycle into its two telescope spectra
module real_split (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             pair_valid,
  input  logic             pair_index,
  input  logic             pair_self,
  input  logic [31:0]      pair_word,
  input  logic [31:0]      mirror_word,

  output logic             split_valid,
  output logic             split_pair,
  output logic [3:0][15:0] split_re,
  output logic [3:0][15:0] split_im
);

  // Z[k] = a + jb and Z[N-k] = c + jd; bin 0 is its own partner
  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] c;
  logic [15:0] d;

  assign a = pair_word[31:16];
  assign b = pair_word[15:0];
  assign c = pair_self ? a : mirror_word[31:16];
  assign d = pair_self ? b : mirror_word[15:0];

  // Rounded halves of the 17-bit sums
  logic [16:0] first_re;
  logic [16:0] first_im;
  logic [16:0] second_re;
  logic [16:0] second_im;

  assign first_re = {a[15], a} + {c[15], c} + 17'd1;
  assign first_im = {b[15], b} - {d[15], d} + 17'd1;
  assign second_re = {b[15], b} + {d[15], d} + 17'd1;
  assign second_im = {c[15], c} - {a[15], a} + 17'd1;

  // Output registers, one pair of telescopes each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      split_pair <= 1'b0;
    end else begin
      split_valid <= pair_valid;
      split_pair <= pair_index;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic        pair_clock;
    logic [15:0] first_re_reg;
    logic [15:0] first_im_reg;
    logic [15:0] second_re_reg;
    logic [15:0] second_im_reg;

    clock_gate u_gate (
      .clk(clk),
      .enable(pair_valid && (pair_index == 1'(p))),
      .test_enable(test_enable),
      .gated_clk(pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      first_re_reg <= first_re[16:1];
      first_im_reg <= first_im[16:1];
      second_re_reg <= second_re[16:1];
      second_im_reg <= second_im[16:1];
    end

    assign split_re[2*p] = first_re_reg;
    assign split_im[2*p] = first_im_reg;
    assign split_re[2*p+1] = second_re_reg;
    assign split_im[2*p+1] = second_im_reg;
  end

endmodule
