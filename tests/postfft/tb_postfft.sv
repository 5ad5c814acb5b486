// Testbench of the post-FFT chain: corner turn to accumulator, with stand-in tag source and FFT stream.
// Each line of the stimulus file drives one clk_core cycle; the log records
// landings, half swaps, read data and the saturation bit for run_postfft.py.
`timescale 1ns / 1ps

module tb_postfft
  import correlator_pkg::*;
#(
  parameter int FFT_POINTS = 64,
  parameter int MAX_CYCLES = 262144
);

  localparam int POSITION_BITS = $clog2(FFT_POINTS);
  localparam int BIN_BITS = POSITION_BITS - 1;
  localparam int DRAIN_CYCLES = 400;

  // Stimulus row, least significant field first
  typedef struct packed {
    logic                            clear_counters;
    logic [RESULT_INDEX_BITS-1:0]    read_index;
    logic                            read_request;
    logic [63:0]                     slope_data;
    logic [1:0]                      slope_generation;
    logic                            slope_write;
    frame_tag_t                      tag;
    logic                            tag_push;
    logic [15:0]                     im;
    logic [15:0]                     re;
    logic [6:0]                      position;
    logic                            fft_valid;
    logic                            last_row;
  } row_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  logic [$bits(row_t)-1:0] stimulus [MAX_CYCLES];
  row_t row;
  int   cycle;
  bit   running = 1'b0;
  bit   draining = 1'b0;
  int   drain_count = 0;
  int   log_file;

  // Device under test
  logic                 out_valid;
  logic [15:0]          out_re;
  logic [15:0]          out_im;
  logic [POSITION_BITS-1:0] out_position;
  logic                 tag_available;
  frame_tag_t           tag;
  logic                 tag_pop;
  logic                 set_valid;
  logic [BIN_BITS-1:0]  set_bin;
  frame_tag_t           set_tag;
  logic                 pair_valid;
  logic                 pair_index;
  logic                 pair_self;
  logic [31:0]          pair_word;
  logic [31:0]          mirror_word;
  logic                 split_valid;
  logic                 split_pair;
  logic [3:0][15:0]     split_re;
  logic [3:0][15:0]     split_im;
  logic                 rotated_valid;
  logic [1:0]           rotated_telescope;
  logic [15:0]          rotated_re;
  logic [15:0]          rotated_im;
  logic                 product_valid;
  logic [1:0]           product_index;
  logic [3:0][24:0]     product;
  logic                 completed_half;
  logic                 frame_landed;
  frame_tag_t           landed_tag;
  logic                 status_saturated;
  logic                 result_read_request;
  logic [RESULT_INDEX_BITS-1:0] result_read_index;
  logic                 result_read_valid;
  logic [31:0]          result_read_data;

  assign out_valid = running && row.fft_valid;
  assign out_re = row.re;
  assign out_im = row.im;
  assign out_position = row.position[POSITION_BITS-1:0];

  corner_turn #(.FFT_POINTS(FFT_POINTS)) u_corner_turn (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .out_valid(out_valid),
    .out_re(out_re),
    .out_im(out_im),
    .out_position(out_position),
    .tag_available(tag_available),
    .tag(tag),
    .tag_pop(tag_pop),
    .set_valid(set_valid),
    .set_bin(set_bin),
    .set_tag(set_tag),
    .pair_valid(pair_valid),
    .pair_index(pair_index),
    .pair_self(pair_self),
    .pair_word(pair_word),
    .mirror_word(mirror_word)
  );

  real_split u_real_split (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .pair_valid(pair_valid),
    .pair_index(pair_index),
    .pair_self(pair_self),
    .pair_word(pair_word),
    .mirror_word(mirror_word),
    .split_valid(split_valid),
    .split_pair(split_pair),
    .split_re(split_re),
    .split_im(split_im)
  );

  phase_rotator #(.FFT_POINTS(FFT_POINTS)) u_phase_rotator (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .slope_write(running && row.slope_write),
    .slope_write_generation(row.slope_generation),
    .slope_write_data(row.slope_data),
    .set_valid(set_valid),
    .set_bin(set_bin),
    .set_generation(set_tag.generation),
    .split_valid(split_valid),
    .split_pair(split_pair),
    .split_re(split_re),
    .split_im(split_im),
    .rotated_valid(rotated_valid),
    .rotated_telescope(rotated_telescope),
    .rotated_re(rotated_re),
    .rotated_im(rotated_im)
  );

  cross_multiplier u_cross_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .rotated_valid(rotated_valid),
    .rotated_telescope(rotated_telescope),
    .rotated_re(rotated_re),
    .rotated_im(rotated_im),
    .product_valid(product_valid),
    .product_index(product_index),
    .product(product)
  );

  accumulator #(.FFT_POINTS(FFT_POINTS)) u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .set_valid(set_valid),
    .set_bin(set_bin),
    .set_tag(set_tag),
    .product_valid(product_valid),
    .product_index(product_index),
    .product(product),
    .completed_half(completed_half),
    .clear_counters(running && row.clear_counters),
    .frame_landed(frame_landed),
    .landed_tag(landed_tag),
    .status_saturated(status_saturated),
    .result_read_request(result_read_request),
    .result_read_index(result_read_index),
    .result_read_valid(result_read_valid),
    .result_read_data(result_read_data)
  );

  // Tag queue
  frame_tag_t tag_queue [64];
  int         tag_write = 0;
  int         tag_read = 0;

  assign tag_available = (tag_write != tag_read);
  assign tag = tag_queue[tag_read % 64];

  // Completed half, swapped when the last frame of an integration lands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_half <= 1'b1;
    end else if (frame_landed && landed_tag.last) begin
      completed_half <= landed_tag.half;
    end
  end

  // Host reads: queued from the stimulus, one outstanding, plus one at every integration landing
  logic [RESULT_INDEX_BITS-1:0] read_queue [1024];
  int                           read_queue_write = 0;
  int                           read_queue_read = 0;
  bit                           read_outstanding = 1'b0;
  logic [RESULT_INDEX_BITS-1:0] read_outstanding_index;
  bit                           queued_request;
  logic                         landing_request;

  assign queued_request = running && !read_outstanding && (read_queue_write != read_queue_read);
  assign landing_request = frame_landed && landed_tag.last && !read_outstanding && !queued_request;
  assign result_read_request = queued_request || landing_request;
  assign result_read_index = queued_request ? read_queue[read_queue_read % 1024] : RESULT_INDEX_BITS'(FFT_POINTS * 8 - 1);

  initial begin
    string stimulus_path;
    string log_path;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "no +stimulus= file");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "no +log= file");
    end
    // Reset falls at time 1 so that it acts asynchronously before the first edge
    #1 rst_n = 1'b0;
    $readmemh(stimulus_path, stimulus);
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot open %s", log_path);
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // Events of the cycle that ends here
      if (frame_landed) begin
        $fdisplay(log_file, "L %0d %h", cycle, landed_tag);
      end
      if (frame_landed && landed_tag.last) begin
        $fdisplay(log_file, "H %0d %0d", cycle + 1, landed_tag.half);
      end
      if (result_read_valid) begin
        if (!read_outstanding) begin
          $fatal(1, "read data with no read outstanding in cycle %0d", cycle);
        end
        $fdisplay(log_file, "R %0d %0d %h", cycle, read_outstanding_index, result_read_data);
        read_outstanding <= 1'b0;
      end
      if (result_read_request) begin
        read_outstanding <= 1'b1;
        read_outstanding_index <= result_read_index;
        $fdisplay(log_file, "Q %0d %0d", cycle, result_read_index);
      end
      if (queued_request) begin
        read_queue_read <= read_queue_read + 1;
      end
      if (tag_pop) begin
        if (!tag_available) begin
          $fatal(1, "tag popped from an empty queue in cycle %0d", cycle);
        end
        tag_read <= tag_read + 1;
      end

      // Stimulus of the next cycle
      if (running) begin
        if (row.tag_push) begin
          tag_queue[tag_write % 64] <= row.tag;
          tag_write <= tag_write + 1;
        end
        if (row.read_request) begin
          read_queue[read_queue_write % 1024] <= row.read_index;
          read_queue_write <= read_queue_write + 1;
        end
        if (row.last_row) begin
          running <= 1'b0;
          draining <= 1'b1;
        end
      end
      if (draining) begin
        drain_count <= drain_count + 1;
        if (drain_count == DRAIN_CYCLES) begin
          $fdisplay(log_file, "E %0d", cycle);
          $fclose(log_file);
          $finish;
        end
      end
      if (cycle == MAX_CYCLES - 1) begin
        $fatal(1, "stimulus has no last row");
      end
      row <= stimulus[cycle + 1];
      cycle <= cycle + 1;
    end else begin
      row <= stimulus[0];
      cycle <= 0;
      running <= 1'b1;
    end
  end

  // Saturation bit changes
  logic saturated_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      saturated_seen <= 1'b0;
    end else begin
      saturated_seen <= status_saturated;
      if (status_saturated != saturated_seen) begin
        $fdisplay(log_file, "S %0d %0d", cycle, status_saturated);
      end
    end
  end

endmodule
