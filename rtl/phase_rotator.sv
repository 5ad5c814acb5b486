// Residual-delay phase rotator, one complex multiplier shared by the four telescopes.
// Each bin set starts a coefficient pipeline three cycles ahead of the data: the
// phase k*slope is kept as a running sum per telescope, its top ten bits fold
// onto a quarter-wave sine table, and the table magnitudes meet the spectra in
// the multipliers, with the coefficient signs applied through the multipliers'
// negate inputs. Telescope t of a bin set is rotated in cycle 5 + t after its
// header and leaves the rotator in cycle 8 + t.
module phase_rotator #(
  parameter int FFT_POINTS = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // Slope table, one entry per configuration generation
  input  logic                          slope_write,
  input  logic [1:0]                    slope_write_generation,
  input  logic [63:0]                   slope_write_data,

  // Bin-set header
  input  logic                          set_valid,
  input  logic [$clog2(FFT_POINTS)-2:0] set_bin,
  input  logic [1:0]                    set_generation,

  // Spectra from the real split
  input  logic                          split_valid,
  input  logic                          split_pair,
  input  logic [3:0][15:0]              split_re,
  input  logic [3:0][15:0]              split_im,

  output logic                          rotated_valid,
  output logic [1:0]                    rotated_telescope,
  output logic [15:0]                   rotated_re,
  output logic [15:0]                   rotated_im
);

  localparam int BIN_BITS = $clog2(FFT_POINTS) - 1;
  localparam logic [32:0] ROUNDING = 33'd8192;

  // Slope table; entry 0 is the reset configuration
  logic [3:0][63:0] slope_table;

  for (genvar e = 0; e < 4; e++) begin : g_slope_entry
    logic        entry_clock;
    logic [63:0] entry;

    clock_gate u_gate (
      .clk(clk),
      .enable(slope_write && (slope_write_generation == 2'(e))),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= slope_write_data;
      end
    end

    assign slope_table[e] = entry;
  end

  // Bin-set timing
  logic [8:0] timing;

  assign timing[0] = set_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing[8:1] <= '0;
    end else begin
      timing[8:1] <= timing[7:0];
    end
  end

  function automatic logic [1:0] telescope_of(input logic [3:0] one_hot);
    return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  // Header
  logic [BIN_BITS-1:0] header_bin;
  logic [1:0]          header_generation;
  logic                header_clock;

  clock_gate u_header_gate (
    .clk(clk),
    .enable(set_valid),
    .test_enable(test_enable),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_bin <= set_bin;
    header_generation <= set_generation;
  end

  // Phase, cycles 2 to 5
  logic        phase_active;
  logic [1:0]  phase_telescope;
  logic [63:0] slope_set;
  logic [15:0] slope;
  logic [15:0] phase_sum [4];
  logic [15:0] phase;
  logic [9:0]  phase_index;
  logic        index_clock;

  assign phase_active = |timing[5:2];
  assign phase_telescope = telescope_of(timing[5:2]);
  assign slope_set = slope_table[header_generation];
  assign slope = slope_set[16*phase_telescope +: 16];
  assign phase = (header_bin == '0) ? 16'd0 : phase_sum[phase_telescope];

  for (genvar t = 0; t < 4; t++) begin : g_phase
    logic        sum_clock;
    logic [15:0] sum;

    clock_gate u_gate (
      .clk(clk),
      .enable(timing[2 + t]),
      .test_enable(test_enable),
      .gated_clk(sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      sum <= phase + slope;
    end

    assign phase_sum[t] = sum;
  end

  clock_gate u_index_gate (
    .clk(clk),
    .enable(phase_active),
    .test_enable(test_enable),
    .gated_clk(index_clock)
  );

  always_ff @(posedge index_clock) begin
    phase_index <= phase[15:6];
  end

  // Quadrant fold, cycles 3 to 6
  logic [8:0] sine_address;
  logic [8:0] cosine_address;
  logic       sine_negative;
  logic       cosine_negative;
  logic       fold_clock;

  clock_gate u_fold_gate (
    .clk(clk),
    .enable(|timing[6:3]),
    .test_enable(test_enable),
    .gated_clk(fold_clock)
  );

  always_ff @(posedge fold_clock) begin
    sine_address <= phase_index[8] ? 9'd256 - {1'b0, phase_index[7:0]} : {1'b0, phase_index[7:0]};
    cosine_address <= phase_index[8] ? {1'b0, phase_index[7:0]} : 9'd256 - {1'b0, phase_index[7:0]};
    sine_negative <= phase_index[9];
    cosine_negative <= phase_index[9] ^ phase_index[8];
  end

  // Table, cycles 4 to 7
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic        sine_sign;
  logic        cosine_sign;
  logic        table_clock;

  clock_gate u_table_gate (
    .clk(clk),
    .enable(|timing[7:4]),
    .test_enable(test_enable),
    .gated_clk(table_clock)
  );

  sine_rom u_sine_rom (
    .clk(table_clock),
    .address(sine_address),
    .value(sine_magnitude)
  );

  sine_rom u_cosine_rom (
    .clk(table_clock),
    .address(cosine_address),
    .value(cosine_magnitude)
  );

  always_ff @(posedge table_clock) begin
    sine_sign <= sine_negative;
    cosine_sign <= cosine_negative;
  end

  // Complex multiply, cycles 5 to 8 in and 8 to 11 out
  logic        multiply_active;
  logic [1:0]  multiply_telescope;
  logic [15:0] spectrum_re;
  logic [15:0] spectrum_im;
  logic [1:0]  multiply_valid;
  logic [1:0]  multiply_telescope_stage [2];

  assign multiply_active = |timing[8:5];

  // The operand select is decoded a cycle ahead, so that the select reaches the
  // Booth rows straight from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_telescope <= '0;
    end else begin
      multiply_telescope <= telescope_of(timing[7:4]);
    end
  end

  assign spectrum_re = split_re[multiply_telescope];
  assign spectrum_im = split_im[multiply_telescope];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= '0;
      multiply_telescope_stage[0] <= '0;
      multiply_telescope_stage[1] <= '0;
      rotated_valid <= 1'b0;
      rotated_telescope <= '0;
    end else begin
      multiply_valid <= {multiply_valid[0], multiply_active};
      multiply_telescope_stage[0] <= multiply_telescope;
      multiply_telescope_stage[1] <= multiply_telescope_stage[0];
      rotated_valid <= multiply_valid[1];
      rotated_telescope <= multiply_telescope_stage[1];
    end
  end

  // Y.re = X.re c - X.im s and Y.im = X.re s + X.im c, rounded and shifted by 14
  product_sum #(.ADDEND(ROUNDING), .SHIFT(14), .BITS(16), .EARLY_ROWS(1'b1)) u_real (
    .clk(clk),
    .test_enable(test_enable),
    .load({multiply_valid, multiply_active}),
    .multiplicand_a(spectrum_re),
    .multiplier_a({1'b0, cosine_magnitude}),
    .negate_a(cosine_sign),
    .multiplicand_b(spectrum_im),
    .multiplier_b({1'b0, sine_magnitude}),
    .negate_b(!sine_sign),
    .sum(rotated_re)
  );

  product_sum #(.ADDEND(ROUNDING), .SHIFT(14), .BITS(16), .EARLY_ROWS(1'b1)) u_imaginary (
    .clk(clk),
    .test_enable(test_enable),
    .load({multiply_valid, multiply_active}),
    .multiplicand_a(spectrum_re),
    .multiplier_a({1'b0, sine_magnitude}),
    .negate_a(sine_sign),
    .multiplicand_b(spectrum_im),
    .multiplier_b({1'b0, cosine_magnitude}),
    .negate_b(cosine_sign),
    .sum(rotated_im)
  );

  // Pair (0,1) lands in cycle 5 and pair (2,3) in cycle 6 of the bin set
  always_ff @(posedge clk) begin
    if (rst_n && timing[5]) begin
      assert (split_valid && !split_pair);
    end
    if (rst_n && timing[6]) begin
      assert (split_valid && split_pair);
    end
  end

endmodule
