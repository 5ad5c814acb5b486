// FFT unit testbench, replaying stimulus.txt and checking every output against expected.txt
module fft_tb;

  parameter int FFT_POINTS = 64;

  localparam int POSITION_BITS = $clog2(FFT_POINTS);

  logic                     clk;
  logic                     rst_n;
  logic                     in_valid;
  logic signed [11:0]       in_re;
  logic signed [11:0]       in_im;
  logic                     out_valid;
  logic signed [15:0]       out_re;
  logic signed [15:0]       out_im;
  logic [POSITION_BITS-1:0] out_position;

  fft #(
    .FFT_POINTS(FFT_POINTS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .in_valid(in_valid),
    .in_re(in_re),
    .in_im(in_im),
    .out_valid(out_valid),
    .out_re(out_re),
    .out_im(out_im),
    .out_position(out_position)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Expected outputs and epochs (one per reset release)
  int expected_count;
  int segment_count;
  logic [POSITION_BITS-1:0] expected_position [];
  logic [15:0] expected_re [];
  logic [15:0] expected_im [];
  int segment_start [];
  int segment_required [];
  int segment_total [];

  int errors = 0;
  int checked = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic read_expected(string directory);
    int file;
    int code;
    int position;
    int re;
    int im;
    int start;
    int required;
    int total;
    file = $fopen({directory, "/expected.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/expected.txt", directory);
    end
    code = $fscanf(file, "%d", expected_count);
    expected_position = new[expected_count];
    expected_re = new[expected_count];
    expected_im = new[expected_count];
    for (int i = 0; i < expected_count; i++) begin
      code = $fscanf(file, "%h %h %h", position, re, im);
      if (code != 3) begin
        $fatal(1, "expected.txt is short at entry %0d", i);
      end
      expected_position[i] = POSITION_BITS'(position);
      expected_re[i] = 16'(re);
      expected_im[i] = 16'(im);
    end
    $fclose(file);

    file = $fopen({directory, "/segments.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/segments.txt", directory);
    end
    code = $fscanf(file, "%d", segment_count);
    segment_start = new[segment_count];
    segment_required = new[segment_count];
    segment_total = new[segment_count];
    for (int i = 0; i < segment_count; i++) begin
      code = $fscanf(file, "%h %h %h", start, required, total);
      if (code != 3) begin
        $fatal(1, "segments.txt is short at entry %0d", i);
      end
      segment_start[i] = start;
      segment_required[i] = required;
      segment_total[i] = total;
    end
    $fclose(file);
  endtask

  // Epoch bookkeeping
  int epoch = -1;
  int emitted = 0;
  int valid_inputs = 0;
  bit running = 1'b0;

  task automatic close_epoch();
    if (epoch >= 0) begin
      if (emitted < segment_required[epoch]) begin
        fail($sformatf("epoch %0d gave %0d outputs, at least %0d expected", epoch, emitted,
                       segment_required[epoch]));
      end
      $display("epoch %0d: %0d outputs checked", epoch, emitted);
    end
  endtask

  // Checks on the outputs of the edge just taken
  task automatic check_outputs(bit edge_reset_n, bit edge_valid);
    int index;
    if (out_valid && !(edge_reset_n && edge_valid)) begin
      fail("out_valid without a valid input cycle");
    end
    if (running && edge_reset_n && edge_valid && !out_valid) begin
      fail("valid input cycle without an output once the pipeline is full");
    end
    if (!out_valid) begin
      return;
    end
    if (!running) begin
      running = 1'b1;
      $display("epoch %0d: first output after %0d valid inputs", epoch, valid_inputs);
    end
    if (epoch < 0 || epoch >= segment_count || emitted >= segment_total[epoch]) begin
      fail("output beyond the expected outputs");
      return;
    end
    index = segment_start[epoch] + emitted;
    emitted++;
    checked++;
    if (out_position !== expected_position[index] || out_re !== expected_re[index]
        || out_im !== expected_im[index]) begin
      fail($sformatf("output %0d of epoch %0d: position %0d (%0d, %0d), expected position %0d (%0d, %0d)",
                     emitted - 1, epoch, out_position, out_re, out_im, expected_position[index],
                     $signed(expected_re[index]), $signed(expected_im[index])));
    end
  endtask

  initial begin
    string directory;
    int file;
    int code;
    int cycles;
    int reset_n;
    int valid;
    int re;
    int im;
    bit previous_reset_n;
    bit previous_valid;

    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "no +cases=DIRECTORY");
    end
    read_expected(directory);
    file = $fopen({directory, "/stimulus.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/stimulus.txt", directory);
    end
    code = $fscanf(file, "%d", cycles);

    // Drive a real falling edge, because gated clocks give the reset no other
    // event while in_valid is low.
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_re = '0;
    in_im = '0;
    #1;
    rst_n = 1'b0;
    previous_reset_n = 1'b0;
    previous_valid = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        check_outputs(previous_reset_n, previous_valid);
      end
      code = $fscanf(file, "%d %d %h %h", reset_n, valid, re, im);
      if (code != 4) begin
        $fatal(1, "stimulus.txt is short at cycle %0d", cycle);
      end
      if (reset_n == 1 && !previous_reset_n) begin
        close_epoch();
        epoch++;
        emitted = 0;
        valid_inputs = 0;
        running = 1'b0;
      end
      rst_n = reset_n[0];
      in_valid = valid[0];
      in_re = 12'(re);
      in_im = 12'(im);
      if (reset_n == 1 && valid == 1) begin
        valid_inputs++;
      end
      previous_reset_n = reset_n[0];
      previous_valid = valid[0];
    end
    @(negedge clk);
    check_outputs(previous_reset_n, previous_valid);
    close_epoch();
    $fclose(file);

    if (epoch + 1 != segment_count) begin
      fail($sformatf("stimulus has %0d epochs, segments.txt %0d", epoch + 1, segment_count));
    end
    $display("FFT_POINTS %0d: %0d outputs checked, %0d errors", FFT_POINTS, checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FFT_POINTS %0d failed", FFT_POINTS);
    end
    $finish;
  end

endmodule
