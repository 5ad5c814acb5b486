// Window: FIFO read side, delay-line control, frame scheduling and the Hann window
//
// We pop a FIFO word at most every other cycle and write its four samples into
// the delay lines, while its hop fields wait beside the lines and rejoin the
// delayed word four cycles later. A committed configuration waits in the
// pending slot and applies from a first-of-hop word at least two hops after
// the previous change, or two hop times after it while the digitizer is in
// reset. Frames are read from the window buffer, and every
// sample pair is weighted and presented to the FFT.
module window #(
  parameter int FFT_POINTS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Sample FIFO
  input  logic        read_available,
  input  logic [53:0] read_word,
  input  logic        dig_in_reset,
  output logic        read_pop,

  // Delay lines
  output logic        line_write_enable,
  output logic [31:0] line_write_data,
  output logic [39:0] line_delay,
  input  logic [31:0] line_read_data,
  input  logic        line_read_valid,

  // Configuration bundle
  input  logic        config_valid,
  input  logic        config_commit,
  input  logic        config_clear,
  input  logic [39:0] config_delays,
  input  logic [63:0] config_slopes,
  input  logic [15:0] config_length,
  output logic        config_taken,
  input  logic        clear_counters,

  // Slope table of the phase rotator
  output logic        slope_write,
  output logic [1:0]  slope_write_generation,
  output logic [63:0] slope_write_data,

  // Integration control
  output logic [15:0] active_length,
  output logic        restart,
  output logic        frame_start,
  output logic        frame_clean,
  output logic [1:0]  frame_generation,
  output logic [15:0] frame_first_hop,

  // FFT input
  output logic        fft_in_valid,
  output logic [11:0] fft_in_re,
  output logic [11:0] fft_in_im,

  // Status
  output logic        status_filled,
  output logic        status_fifo_overflow,
  output logic [15:0] skip_count,
  output logic [31:0] frame_count,
  output logic [31:0] blank_count0,
  output logic [31:0] blank_count1,
  output logic [31:0] blank_count2,
  output logic [31:0] blank_count3
);

  localparam int HOP = FFT_POINTS / 2;
  localparam int INDEX_BITS = $clog2(HOP);
  localparam int POSITION_BITS = $clog2(FFT_POINTS);

  // FIFO word fields
  logic        word_overflow;
  logic        word_first;

  assign word_overflow = read_word[53];
  assign word_first = read_word[36];

  // Pop pacing
  logic        popped_last;

  assign read_pop = read_available && !popped_last && !dig_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_last <= 1'b0;
    end else begin
      popped_last <= read_pop;
    end
  end

  // Pending configuration slot
  logic        pending_full;
  logic [39:0] pending_delays;
  logic [63:0] pending_slopes;
  logic [15:0] pending_length;
  logic        take_commit;
  logic        pending_clock;
  logic        switch_allowed;
  logic        switch_generation;
  logic        reset_switch;

  assign take_commit = config_valid && config_commit && !pending_full;
  assign config_taken = take_commit || (config_valid && !config_commit);
  assign switch_generation = pending_full && ((read_pop && word_first && switch_allowed) || reset_switch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_full <= 1'b0;
    end else if (take_commit) begin
      pending_full <= 1'b1;
    end else if (switch_generation) begin
      pending_full <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(take_commit),
    .test_enable(test_enable),
    .gated_clk(pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_delays <= config_delays;
    pending_slopes <= config_slopes;
    pending_length <= config_length;
  end

  // Two hops between changes, counted on popped first-of-hop words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_allowed <= 1'b1;
    end else if (switch_generation) begin
      switch_allowed <= 1'b0;
    end else if (read_pop && word_first) begin
      switch_allowed <= 1'b1;
    end
  end

  // With the digitizer in reset no hop starts, so a pending bundle applies
  // once two hop times (5N cycles) have passed since the previous change.
  // This keeps the slope entries of frames still in the pipeline, as the two
  // hops do in operation.
  localparam int SPACING = 5 * FFT_POINTS;
  localparam int SPACING_BITS = $clog2(SPACING + 1);

  logic [SPACING_BITS-1:0] spacing_count;
  logic                    spacing_done;

  assign spacing_done = spacing_count == SPACING_BITS'(SPACING);
  assign reset_switch = dig_in_reset && spacing_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_count <= SPACING_BITS'(SPACING);
    end else if (switch_generation) begin
      spacing_count <= '0;
    end else if (!spacing_done) begin
      spacing_count <= spacing_count + 1'b1;
    end
  end

  // Active configuration
  logic [1:0]  generation;
  logic        active_clock;

  clock_gate u_active_gate (
    .clk(clk),
    .enable(switch_generation),
    .test_enable(test_enable),
    .gated_clk(active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      generation <= '0;
      line_delay <= '0;
      active_length <= 16'd1;
    end else begin
      generation <= generation + 2'd1;
      line_delay <= pending_delays;
      active_length <= pending_length;
    end
  end

  // The pending slot still holds the switched bundle in the cycle after the switch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_write <= 1'b0;
    end else begin
      slope_write <= switch_generation;
    end
  end

  assign slope_write_generation = generation;
  assign slope_write_data = pending_slopes;

  // Fill count since the last restart
  logic [9:0]  fill_count;
  logic        word_filled;
  logic        dig_reset_seen;
  logic        overflow_popped;

  assign word_filled = (fill_count == 10'h3ff) && !word_overflow;
  assign overflow_popped = read_pop && word_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (dig_in_reset) begin
      fill_count <= '0;
    end else if (overflow_popped) begin
      fill_count <= 10'd1;
    end else if (read_pop && fill_count != 10'h3ff) begin
      fill_count <= fill_count + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dig_reset_seen <= 1'b0;
      restart <= 1'b0;
      status_fifo_overflow <= 1'b0;
    end else begin
      dig_reset_seen <= dig_in_reset;
      restart <= (dig_in_reset && !dig_reset_seen) || overflow_popped;
      if (overflow_popped) begin
        status_fifo_overflow <= 1'b1;
      end else if (clear_counters) begin
        status_fifo_overflow <= 1'b0;
      end
    end
  end

  // Popped word
  logic        popped_valid;
  logic        popped_first;
  logic [15:0] popped_hop;
  logic        popped_filled;
  logic [3:0]  popped_blank;
  logic        popped_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_valid <= 1'b0;
    end else begin
      popped_valid <= read_pop;
    end
  end

  clock_gate u_popped_gate (
    .clk(clk),
    .enable(read_pop),
    .test_enable(test_enable),
    .gated_clk(popped_clock)
  );

  always_ff @(posedge popped_clock) begin
    line_write_data <= read_word[31:0];
    popped_blank <= read_word[35:32];
    popped_first <= word_first;
    popped_hop <= read_word[52:37];
    popped_filled <= word_filled;
  end

  assign line_write_enable = popped_valid;

  // Blanked samples per telescope
  logic [31:0] blank_count [4];

  for (genvar t = 0; t < 4; t++) begin : g_blank
    logic        blank_clock;
    logic        blank_increment;
    logic [31:0] count;

    assign blank_increment = popped_valid && popped_blank[t] && (count != '1);

    clock_gate u_blank_gate (
      .clk(clk),
      .enable(blank_increment || clear_counters),
      .test_enable(test_enable),
      .gated_clk(blank_clock)
    );

    always_ff @(posedge blank_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear_counters) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign blank_count[t] = count;
  end

  assign blank_count0 = blank_count[0];
  assign blank_count1 = blank_count[1];
  assign blank_count2 = blank_count[2];
  assign blank_count3 = blank_count[3];

  // Hop fields beside the delay lines. Writes are two cycles apart and the
  // lines take four, so an entry is read in the cycle it is rewritten.
  logic [19:0] line_fields [2];
  logic        fields_write_select;
  logic        fields_read_select;

  for (genvar e = 0; e < 2; e++) begin : g_fields
    logic        fields_enable;
    logic        fields_clock;
    logic [19:0] fields;

    assign fields_enable = popped_valid && (fields_write_select == 1'(e));

    clock_gate u_fields_gate (
      .clk(clk),
      .enable(fields_enable),
      .test_enable(test_enable),
      .gated_clk(fields_clock)
    );

    always_ff @(posedge fields_clock) begin
      fields <= {popped_first, popped_filled, generation, popped_hop};
    end

    assign line_fields[e] = fields;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields_write_select <= 1'b0;
      fields_read_select <= 1'b0;
    end else begin
      if (popped_valid) begin
        fields_write_select <= !fields_write_select;
      end
      if (line_read_valid) begin
        fields_read_select <= !fields_read_select;
      end
    end
  end

  // Delayed word, registered where it arrives from the lines
  logic        delayed_valid;
  logic [31:0] delayed_data;
  logic [19:0] delayed_fields;
  logic        delayed_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= line_read_valid;
    end
  end

  clock_gate u_delayed_gate (
    .clk(clk),
    .enable(line_read_valid),
    .test_enable(test_enable),
    .gated_clk(delayed_clock)
  );

  always_ff @(posedge delayed_clock) begin
    delayed_data <= line_read_data;
    delayed_fields <= line_fields[fields_read_select];
  end

  // Slots and frames
  logic                     buffer_write;
  logic [1:0]               buffer_write_slot;
  logic [INDEX_BITS-1:0]    buffer_write_index;
  logic                     read_valid;
  logic [1:0]               read_slot;
  logic [INDEX_BITS-1:0]    read_index;
  logic                     read_pair;
  logic                     read_present;
  logic [POSITION_BITS-1:0] read_position;

  frame_scheduler #(
    .FFT_POINTS(FFT_POINTS)
  ) u_frame_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .word_valid(delayed_valid),
    .word_first(delayed_fields[19]),
    .word_hop(delayed_fields[15:0]),
    .word_generation(delayed_fields[17:16]),
    .word_filled(delayed_fields[18]),
    .dig_in_reset(dig_in_reset),
    .buffer_write(buffer_write),
    .buffer_write_slot(buffer_write_slot),
    .buffer_write_index(buffer_write_index),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_index(read_index),
    .read_pair(read_pair),
    .read_present(read_present),
    .read_position(read_position),
    .frame_start(frame_start),
    .frame_clean(frame_clean),
    .frame_generation(frame_generation),
    .frame_first_hop(frame_first_hop),
    .status_filled(status_filled),
    .clear_counters(clear_counters),
    .skip_count(skip_count),
    .frame_count(frame_count)
  );

  logic       sample_valid;
  logic [7:0] sample_a;
  logic [7:0] sample_b;

  window_buffer #(
    .FFT_POINTS(FFT_POINTS)
  ) u_window_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(buffer_write),
    .write_slot(buffer_write_slot),
    .write_index(buffer_write_index),
    .write_data(delayed_data),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_index(read_index),
    .read_pair(read_pair),
    .read_present(read_present),
    .sample_valid(sample_valid),
    .sample_a(sample_a),
    .sample_b(sample_b)
  );

  // Window coefficient, aligned with the samples
  logic                     position_valid;
  logic [POSITION_BITS-1:0] position;
  logic [11:0]              coefficient;
  logic                     position_clock;
  logic                     coefficient_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= read_valid;
    end
  end

  clock_gate u_position_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gated_clk(position_clock)
  );

  always_ff @(posedge position_clock) begin
    position <= read_position;
  end

  clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(position_valid),
    .test_enable(test_enable),
    .gated_clk(coefficient_clock)
  );

  hann_rom #(
    .FFT_POINTS(FFT_POINTS)
  ) u_hann_rom (
    .clk(coefficient_clock),
    .index(position),
    .coefficient(coefficient)
  );

  window_multiplier u_window_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(sample_valid),
    .sample_a(sample_a),
    .sample_b(sample_b),
    .coefficient(coefficient),
    .out_valid(fft_in_valid),
    .out_a(fft_in_re),
    .out_b(fft_in_im)
  );

endmodule
