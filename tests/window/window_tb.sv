// Unit bench of the delay lines, the window and integration control
`timescale 1ns / 1ps

module window_tb;

  import correlator_pkg::*;

  parameter int FFT_POINTS = 64;
  parameter int POP_DELAY = 260;
  parameter int LAND_DELAY = 430;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   cycle = 0;

  always #6.25 clk = !clk;

  // A falling reset edge before the first clock edge resets the control flops at once
  initial #1 rst_n = 1'b0;

  // Stimulus-driven inputs
  logic        dig_in_reset = 1'b0;
  logic        config_valid = 1'b0;
  logic        config_commit = 1'b0;
  logic        config_clear = 1'b0;
  logic [39:0] config_delays = '0;
  logic [63:0] config_slopes = '0;
  logic [15:0] config_length = '0;
  logic        enable = 1'b0;
  logic        tick = 1'b0;
  logic        tag_pop = 1'b0;
  logic        frame_landed = 1'b0;
  frame_tag_t  landed_tag = '0;

  // Sample FIFO stand-in, changed only at the falling edge
  logic [53:0] fifo [$];
  logic        read_available = 1'b0;
  logic [53:0] read_word = '0;
  logic        read_pop;
  logic        word_popped = 1'b0;

  // Delay lines
  logic        line_write_enable;
  logic [31:0] line_write_data;
  logic [39:0] line_delay;
  logic [31:0] line_read_data;
  logic [3:0]  line_read_valid;

  delay_line u_delay_line0 (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .write_enable(line_write_enable), .write_data(line_write_data[7:0]), .delay(line_delay[9:0]),
    .read_data(line_read_data[7:0]), .read_valid(line_read_valid[0])
  );

  delay_line u_delay_line1 (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .write_enable(line_write_enable), .write_data(line_write_data[15:8]), .delay(line_delay[19:10]),
    .read_data(line_read_data[15:8]), .read_valid(line_read_valid[1])
  );

  delay_line u_delay_line2 (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .write_enable(line_write_enable), .write_data(line_write_data[23:16]), .delay(line_delay[29:20]),
    .read_data(line_read_data[23:16]), .read_valid(line_read_valid[2])
  );

  delay_line u_delay_line3 (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .write_enable(line_write_enable), .write_data(line_write_data[31:24]), .delay(line_delay[39:30]),
    .read_data(line_read_data[31:24]), .read_valid(line_read_valid[3])
  );

  // Window
  logic        config_taken;
  logic        slope_write;
  logic [1:0]  slope_write_generation;
  logic [63:0] slope_write_data;
  logic [15:0] active_length;
  logic        restart;
  logic        frame_start;
  logic        frame_clean;
  logic [1:0]  frame_generation;
  logic [15:0] frame_first_hop;
  logic        fft_in_valid;
  logic [11:0] fft_in_re;
  logic [11:0] fft_in_im;
  logic        status_filled;
  logic        status_fifo_overflow;
  logic [15:0] skip_count;
  logic [31:0] frame_count;
  logic [31:0] blank_count [4];
  logic        clear_counters;

  assign clear_counters = config_taken && config_clear;

  window #(
    .FFT_POINTS(FFT_POINTS)
  ) u_window (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .read_available(read_available), .read_word(read_word), .dig_in_reset(dig_in_reset), .read_pop(read_pop),
    .line_write_enable(line_write_enable), .line_write_data(line_write_data), .line_delay(line_delay),
    .line_read_data(line_read_data), .line_read_valid(line_read_valid[0]),
    .config_valid(config_valid), .config_commit(config_commit), .config_clear(config_clear),
    .config_delays(config_delays), .config_slopes(config_slopes), .config_length(config_length),
    .config_taken(config_taken), .clear_counters(clear_counters),
    .slope_write(slope_write), .slope_write_generation(slope_write_generation), .slope_write_data(slope_write_data),
    .active_length(active_length), .restart(restart), .frame_start(frame_start), .frame_clean(frame_clean),
    .frame_generation(frame_generation), .frame_first_hop(frame_first_hop),
    .fft_in_valid(fft_in_valid), .fft_in_re(fft_in_re), .fft_in_im(fft_in_im),
    .status_filled(status_filled), .status_fifo_overflow(status_fifo_overflow),
    .skip_count(skip_count), .frame_count(frame_count),
    .blank_count0(blank_count[0]), .blank_count1(blank_count[1]),
    .blank_count2(blank_count[2]), .blank_count3(blank_count[3])
  );

  // Integration control
  logic        tag_available;
  frame_tag_t  tag;
  logic        completed_half;
  logic        done;
  logic        status_integrating;
  logic        status_aborted;
  logic [31:0] done_count;
  logic [15:0] int_first_hop;
  logic [15:0] discard_count;

  integration_control u_integration_control (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .enable(enable), .tick(tick), .active_length(active_length), .restart(restart),
    .frame_start(frame_start), .frame_clean(frame_clean), .frame_generation(frame_generation),
    .frame_first_hop(frame_first_hop), .frame_landed(frame_landed), .landed_tag(landed_tag),
    .clear_counters(clear_counters),
    .tag_available(tag_available), .tag(tag), .tag_pop(tag_pop),
    .completed_half(completed_half), .done(done), .status_integrating(status_integrating),
    .status_aborted(status_aborted), .done_count(done_count), .int_first_hop(int_first_hop),
    .discard_count(discard_count)
  );

  // Stimulus file: one event a line, "<cycle> <kind> <hex values>"
  int          stimulus;
  int          log_file;
  int          end_cycle = 0;
  int          next_cycle;
  string       next_kind;
  logic [63:0] next_values [6];
  int          errors = 0;

  task automatic read_event();
    int count;
    count = $fscanf(stimulus, "%d %s %h %h %h %h %h %h\n", next_cycle, next_kind,
                    next_values[0], next_values[1], next_values[2],
                    next_values[3], next_values[4], next_values[5]);
    if (count < 2) begin
      next_cycle = -1;
    end
  endtask

  logic       config_taken_seen = 1'b0;

  // Corner turn and accumulator stand-in: a frame's tag is popped POP_DELAY
  // cycles after the frame starts and lands LAND_DELAY cycles after the start
  int         pop_time [$];
  int         land_time [$];
  frame_tag_t popped [$];

  // Events of the cycle ending at the coming edge are applied at the falling edge
  initial begin
    string stimulus_name;
    string log_name;
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "usage: +stimulus=FILE +log=FILE");
    end
    stimulus = $fopen(stimulus_name, "r");
    log_file = $fopen(log_name, "w");
    if (stimulus == 0 || log_file == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_name, log_name);
    end
    read_event();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;

    forever begin
      @(negedge clk);
      cycle = cycle + 1;
      tick = 1'b0;
      tag_pop = 1'b0;
      frame_landed = 1'b0;
      if (config_valid && config_taken_seen) begin
        config_valid = 1'b0;
      end
      if (word_popped) begin
        void'(fifo.pop_front());
      end
      while (next_cycle == cycle) begin
        case (next_kind)
          "word": fifo.push_back(next_values[0][53:0]);
          "dig_reset": begin
            dig_in_reset = next_values[0][0];
            fifo.delete();
          end
          "config": begin
            config_valid = 1'b1;
            config_commit = next_values[0][0];
            config_clear = next_values[0][1];
            config_delays = next_values[1][39:0];
            config_slopes = next_values[2];
            config_length = next_values[3][15:0];
          end
          "tick": tick = 1'b1;
          "enable": enable = next_values[0][0];
          "end": end_cycle = cycle;
          default: $fatal(1, "unknown event %s", next_kind);
        endcase
        read_event();
      end
      if (pop_time.size() != 0 && pop_time[0] == cycle) begin
        void'(pop_time.pop_front());
        tag_pop = 1'b1;
      end
      if (land_time.size() != 0 && land_time[0] == cycle) begin
        void'(land_time.pop_front());
        frame_landed = 1'b1;
        landed_tag = popped.pop_front();
      end
      read_available = (fifo.size() != 0);
      read_word = read_available ? fifo[0] : '0;
      if (end_cycle != 0) begin
        break;
      end
    end

    $fdisplay(log_file, "status %0d skip_count %0d", cycle, skip_count);
    $fdisplay(log_file, "status %0d frame_count %0d", cycle, frame_count);
    for (int t = 0; t < 4; t++) begin
      $fdisplay(log_file, "status %0d blank_count%0d %0d", cycle, t, blank_count[t]);
    end
    $fdisplay(log_file, "status %0d fifo_overflow %0d", cycle, status_fifo_overflow);
    $fdisplay(log_file, "status %0d filled %0d", cycle, status_filled);
    $fdisplay(log_file, "status %0d discard_count %0d", cycle, discard_count);
    $fdisplay(log_file, "status %0d done_count %0d", cycle, done_count);
    $fdisplay(log_file, "status %0d aborted %0d", cycle, status_aborted);
    $fdisplay(log_file, "status %0d integrating %0d", cycle, status_integrating);
    $fdisplay(log_file, "status %0d completed_half %0d", cycle, completed_half);
    $fdisplay(log_file, "status %0d bench_errors %0d", cycle, errors);
    $fclose(log_file);
    $finish;
  end

  // Observation at each rising edge, before the registers update
  always @(posedge clk) begin
    config_taken_seen <= config_taken;
    word_popped <= read_pop;
    if (rst_n) begin
      if (read_pop && !read_available) begin
        $fdisplay(log_file, "error %0d pop from an empty FIFO", cycle);
        errors++;
      end
      if (frame_start) begin
        $fdisplay(log_file, "frame %0d %0d %0d %0d", cycle, frame_clean, frame_generation, frame_first_hop);
        pop_time.push_back(cycle + POP_DELAY);
        land_time.push_back(cycle + LAND_DELAY);
      end
      if (fft_in_valid) begin
        $fdisplay(log_file, "sample %0d %0d %0d", cycle, $signed(fft_in_re), $signed(fft_in_im));
      end
      if (tag_pop) begin
        if (!tag_available) begin
          $fdisplay(log_file, "error %0d tag queue empty at pop", cycle);
          errors++;
        end
        $fdisplay(log_file, "tag %0d %0d %0d %0d %0d %0d %0d", cycle, tag.generation, tag.accumulate,
                  tag.clear, tag.last, tag.half, tag.first_hop);
        popped.push_back(tag);
      end
      if (done) begin
        $fdisplay(log_file, "done %0d %0d %0d %0d", cycle, completed_half, done_count, int_first_hop);
      end
      if (config_taken) begin
        $fdisplay(log_file, "taken %0d", cycle);
      end
      if (slope_write) begin
        $fdisplay(log_file, "slopes %0d %0d %h", cycle, slope_write_generation, slope_write_data);
      end
      if (restart) begin
        $fdisplay(log_file, "restart %0d", cycle);
      end
      if (line_write_enable) begin
        $fdisplay(log_file, "delays %0d %h", cycle, line_delay);
      end
    end
  end

endmodule
