// Four-telescope FFT intensity correlator.
// Samples cross from clk_dig through the FIFO into the delay lines, are windowed and
// transformed two telescopes at a time, turned into per-bin sets, rotated, multiplied and
// accumulated. The host configures the block and reads results over AHB-Lite on clk_fab.
module correlator
  import correlator_pkg::*;
#(
  parameter int FFT_POINTS = 64
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_dig,
  input  logic        rst_dig_n,
  input  logic [31:0] dig_data,
  input  logic [3:0]  dig_valid,
  input  logic        clk_fab,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq_done,
  input  logic        tick,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The accumulator banks hold 32 bins of 16 words in two halves, so FFT_POINTS is 32 or 64 here
  localparam int BIN_BITS = $clog2(FFT_POINTS) - 1;

  // Clocks and resets
  logic clk_dig_tree;
  logic clk_fab_tree;
  logic core_rst_n;
  logic dig_rst_n;

  clock_mux u_clk_dig_mux (
    .clk_functional(clk_dig),
    .clk_test(clk_core),
    .select_test(test_mode),
    .clk_out(clk_dig_tree)
  );

  clock_mux u_clk_fab_mux (
    .clk_functional(clk_fab),
    .clk_test(clk_core),
    .select_test(test_mode),
    .clk_out(clk_fab_tree)
  );

  reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_dig_reset_sync (
    .clk(clk_dig_tree),
    .rst_n_in(rst_dig_n),
    .test_mode(test_mode),
    .rst_n_out(dig_rst_n)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // Sample capture and FIFO
  logic                      capture_valid;
  logic [FIFO_WORD_BITS-1:0] capture_word;
  logic                      core_in_reset_dig;
  logic                      fifo_pop;
  logic                      fifo_available;
  logic [FIFO_WORD_BITS-1:0] fifo_word;
  logic                      dig_in_reset;

  sample_capture #(
    .FFT_POINTS(FFT_POINTS)
  ) u_sample_capture (
    .clk(clk_dig_tree),
    .rst_n(dig_rst_n),
    .dig_data(dig_data),
    .dig_valid(dig_valid),
    .core_in_reset(core_in_reset_dig),
    .write_valid(capture_valid),
    .write_word(capture_word)
  );

  sample_fifo u_sample_fifo (
    .clk_write(clk_dig_tree),
    .rst_write_n(dig_rst_n),
    .write_valid(capture_valid),
    .write_word(capture_word),
    .core_in_reset(core_in_reset_dig),
    .clk_read(clk_core),
    .rst_read_n(core_rst_n),
    .read_pop(fifo_pop),
    .read_available(fifo_available),
    .read_word(fifo_word),
    .dig_in_reset(dig_in_reset),
    .rst_core_n_raw(rst_core_n),
    .rst_dig_n_raw(rst_dig_n),
    .test_mode(test_mode),
    .test_enable(scan_en)
  );

  // Delay lines
  logic        line_write_enable;
  logic [31:0] line_write_data;
  logic [39:0] line_delay;
  logic [31:0] line_read_data;
  logic [3:0]  line_read_valid;

  delay_line u_delay_line0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .write_enable(line_write_enable),
    .write_data(line_write_data[7:0]),
    .delay(line_delay[9:0]),
    .read_data(line_read_data[7:0]),
    .read_valid(line_read_valid[0])
  );

  delay_line u_delay_line1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .write_enable(line_write_enable),
    .write_data(line_write_data[15:8]),
    .delay(line_delay[19:10]),
    .read_data(line_read_data[15:8]),
    .read_valid(line_read_valid[1])
  );

  delay_line u_delay_line2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .write_enable(line_write_enable),
    .write_data(line_write_data[23:16]),
    .delay(line_delay[29:20]),
    .read_data(line_read_data[23:16]),
    .read_valid(line_read_valid[2])
  );

  delay_line u_delay_line3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .write_enable(line_write_enable),
    .write_data(line_write_data[31:24]),
    .delay(line_delay[39:30]),
    .read_data(line_read_data[31:24]),
    .read_valid(line_read_valid[3])
  );

  // Window, scheduler and configuration
  logic                                config_valid;
  logic                                config_commit;
  logic                                config_clear;
  logic [TELESCOPES*DELAY_BITS-1:0]    config_delays;
  logic [TELESCOPES*SLOPE_BITS-1:0]    config_slopes;
  logic [LENGTH_BITS-1:0]              config_length;
  logic                                config_taken;
  logic                                clear_counters;
  logic                                slope_write;
  logic [1:0]                          slope_write_generation;
  logic [63:0]                         slope_write_data;
  logic [15:0]                         active_length;
  logic                                restart;
  logic                                frame_start;
  logic                                frame_clean;
  logic [1:0]                          frame_generation;
  logic [15:0]                         frame_first_hop;
  logic                                fft_in_valid;
  logic [FFT_INPUT_BITS-1:0]           fft_in_re;
  logic [FFT_INPUT_BITS-1:0]           fft_in_im;
  logic                                status_filled;
  logic                                status_fifo_overflow;
  logic [15:0]                         skip_count;
  logic [31:0]                         frame_count;
  logic [31:0]                         blank_count0;
  logic [31:0]                         blank_count1;
  logic [31:0]                         blank_count2;
  logic [31:0]                         blank_count3;

  window #(
    .FFT_POINTS(FFT_POINTS)
  ) u_window (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .read_available(fifo_available),
    .read_word(fifo_word),
    .dig_in_reset(dig_in_reset),
    .read_pop(fifo_pop),
    .line_write_enable(line_write_enable),
    .line_write_data(line_write_data),
    .line_delay(line_delay),
    .line_read_data(line_read_data),
    .line_read_valid(line_read_valid[0]),
    .config_valid(config_valid),
    .config_commit(config_commit),
    .config_clear(config_clear),
    .config_delays(config_delays),
    .config_slopes(config_slopes),
    .config_length(config_length),
    .config_taken(config_taken),
    .clear_counters(clear_counters),
    .slope_write(slope_write),
    .slope_write_generation(slope_write_generation),
    .slope_write_data(slope_write_data),
    .active_length(active_length),
    .restart(restart),
    .frame_start(frame_start),
    .frame_clean(frame_clean),
    .frame_generation(frame_generation),
    .frame_first_hop(frame_first_hop),
    .fft_in_valid(fft_in_valid),
    .fft_in_re(fft_in_re),
    .fft_in_im(fft_in_im),
    .status_filled(status_filled),
    .status_fifo_overflow(status_fifo_overflow),
    .skip_count(skip_count),
    .frame_count(frame_count),
    .blank_count0(blank_count0),
    .blank_count1(blank_count1),
    .blank_count2(blank_count2),
    .blank_count3(blank_count3)
  );

  // FFT
  logic                         fft_out_valid;
  logic [SPECTRUM_BITS-1:0]     fft_out_re;
  logic [SPECTRUM_BITS-1:0]     fft_out_im;
  logic [$clog2(FFT_POINTS)-1:0] fft_out_position;

  fft #(
    .FFT_POINTS(FFT_POINTS)
  ) u_fft (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .in_valid(fft_in_valid),
    .in_re(fft_in_re),
    .in_im(fft_in_im),
    .out_valid(fft_out_valid),
    .out_re(fft_out_re),
    .out_im(fft_out_im),
    .out_position(fft_out_position)
  );

  // Corner turn and bin sets
  logic          tag_available;
  frame_tag_t    tag;
  logic          tag_pop;
  logic          set_valid;
  logic [BIN_BITS-1:0] set_bin;
  frame_tag_t    set_tag;
  logic          pair_valid;
  logic          pair_index;
  logic          pair_self;
  logic [31:0]   pair_word;
  logic [31:0]   mirror_word;

  corner_turn #(
    .FFT_POINTS(FFT_POINTS)
  ) u_corner_turn (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .out_valid(fft_out_valid),
    .out_re(fft_out_re),
    .out_im(fft_out_im),
    .out_position(fft_out_position),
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

  logic             split_valid;
  logic             split_pair;
  logic [3:0][15:0] split_re;
  logic [3:0][15:0] split_im;

  real_split u_real_split (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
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

  logic        rotated_valid;
  logic [1:0]  rotated_telescope;
  logic [15:0] rotated_re;
  logic [15:0] rotated_im;

  phase_rotator #(
    .FFT_POINTS(FFT_POINTS)
  ) u_phase_rotator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .slope_write(slope_write),
    .slope_write_generation(slope_write_generation),
    .slope_write_data(slope_write_data),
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

  logic             product_valid;
  logic [1:0]       product_index;
  logic [3:0][24:0] product;

  cross_multiplier u_cross_multiplier (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .rotated_valid(rotated_valid),
    .rotated_telescope(rotated_telescope),
    .rotated_re(rotated_re),
    .rotated_im(rotated_im),
    .product_valid(product_valid),
    .product_index(product_index),
    .product(product)
  );

  // Accumulator and readout
  logic                         completed_half;
  logic                         frame_landed;
  frame_tag_t                   landed_tag;
  logic                         status_saturated;
  logic                         result_read_request;
  logic [RESULT_INDEX_BITS-1:0] result_read_index;
  logic                         result_read_valid;
  logic [ACCUMULATOR_BITS-1:0]  result_read_data;

  accumulator #(
    .FFT_POINTS(FFT_POINTS)
  ) u_accumulator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .set_valid(set_valid),
    .set_bin(set_bin),
    .set_tag(set_tag),
    .product_valid(product_valid),
    .product_index(product_index),
    .product(product),
    .completed_half(completed_half),
    .clear_counters(clear_counters),
    .frame_landed(frame_landed),
    .landed_tag(landed_tag),
    .status_saturated(status_saturated),
    .result_read_request(result_read_request),
    .result_read_index(result_read_index),
    .result_read_valid(result_read_valid),
    .result_read_data(result_read_data)
  );

  // Integration control
  logic        enable;
  logic        done;
  logic        status_integrating;
  logic        status_aborted;
  logic [31:0] done_count;
  logic [15:0] int_first_hop;
  logic [15:0] discard_count;

  integration_control u_integration_control (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .enable(enable),
    .tick(tick),
    .active_length(active_length),
    .restart(restart),
    .frame_start(frame_start),
    .frame_clean(frame_clean),
    .frame_generation(frame_generation),
    .frame_first_hop(frame_first_hop),
    .frame_landed(frame_landed),
    .landed_tag(landed_tag),
    .clear_counters(clear_counters),
    .tag_available(tag_available),
    .tag(tag),
    .tag_pop(tag_pop),
    .completed_half(completed_half),
    .done(done),
    .status_integrating(status_integrating),
    .status_aborted(status_aborted),
    .done_count(done_count),
    .int_first_hop(int_first_hop),
    .discard_count(discard_count)
  );

  // Host interface
  logic                             register_write;
  logic [3:0]                       register_address;
  logic [31:0]                      register_write_data;
  logic [3:0]                       register_read_address;
  logic [31:0]                      register_read_data;
  logic                             commit_pending;
  logic                             core_in_reset_fab;
  logic                             core_read_start;
  logic [9:0]                       core_read_address;
  logic                             core_read_done;
  logic [31:0]                      core_read_data;
  logic                             done_event;
  logic                             commit_request;
  logic                             bundle_commit;
  logic                             bundle_clear;
  logic [TELESCOPES*DELAY_BITS-1:0] shadow_delays;
  logic [TELESCOPES*SLOPE_BITS-1:0] shadow_slopes;
  logic [LENGTH_BITS-1:0]           shadow_length;
  logic                             control_enable;

  ahb_slave u_ahb_slave (
    .clk(clk_fab_tree),
    .rst_n(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .register_write(register_write),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_read_address(register_read_address),
    .register_read_data(register_read_data),
    .commit_pending(commit_pending),
    .core_in_reset(core_in_reset_fab),
    .core_read_start(core_read_start),
    .core_read_address(core_read_address),
    .core_read_done(core_read_done),
    .core_read_data(core_read_data)
  );

  register_file u_register_file (
    .clk(clk_fab_tree),
    .rst_n(ahb_hresetn),
    .test_enable(scan_en),
    .register_write(register_write),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_read_address(register_read_address),
    .register_read_data(register_read_data),
    .commit_pending(commit_pending),
    .done_event(done_event),
    .commit_request(commit_request),
    .bundle_commit(bundle_commit),
    .bundle_clear(bundle_clear),
    .shadow_delays(shadow_delays),
    .shadow_slopes(shadow_slopes),
    .shadow_length(shadow_length),
    .control_enable(control_enable),
    .irq_done(irq_done)
  );

  host_bridge u_host_bridge (
    .clk_fab(clk_fab_tree),
    .ahb_hresetn(ahb_hresetn),
    .control_enable(control_enable),
    .commit_request(commit_request),
    .bundle_commit(bundle_commit),
    .bundle_clear(bundle_clear),
    .shadow_delays(shadow_delays),
    .shadow_slopes(shadow_slopes),
    .shadow_length(shadow_length),
    .commit_pending(commit_pending),
    .core_read_start(core_read_start),
    .core_read_address(core_read_address),
    .core_read_done(core_read_done),
    .core_read_data(core_read_data),
    .done_event(done_event),
    .core_in_reset(core_in_reset_fab),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .enable(enable),
    .config_valid(config_valid),
    .config_commit(config_commit),
    .config_clear(config_clear),
    .config_delays(config_delays),
    .config_slopes(config_slopes),
    .config_length(config_length),
    .config_taken(config_taken),
    .clear_counters(clear_counters),
    .result_read_request(result_read_request),
    .result_read_index(result_read_index),
    .result_read_valid(result_read_valid),
    .result_read_data(result_read_data),
    .done(done),
    .completed_half(completed_half),
    .status_filled(status_filled),
    .status_integrating(status_integrating),
    .status_saturated(status_saturated),
    .status_aborted(status_aborted),
    .status_fifo_overflow(status_fifo_overflow),
    .done_count(done_count),
    .int_first_hop(int_first_hop),
    .skip_count(skip_count),
    .discard_count(discard_count),
    .frame_count(frame_count),
    .blank_count0(blank_count0),
    .blank_count1(blank_count1),
    .blank_count2(blank_count2),
    .blank_count3(blank_count3),
    .rst_core_n_raw(rst_core_n),
    .test_mode(test_mode),
    .test_enable(scan_en)
  );

endmodule
