// Host bridge between clk_fab and clk_core
//
// Requests cross by toggles: the fabric flips a request toggle and holds the
// data behind it, and the core flips an acknowledge toggle once it has taken
// the request and holds its reply. Each toggle passes a sync_bit and a copy
// register, which is held at zero while its side sees the other side in
// reset, so a toggle cleared by a reset is never taken for a request.
module host_bridge
  import correlator_pkg::*;
(
  // Fabric side
  input  logic                                clk_fab,
  input  logic                                ahb_hresetn,
  input  logic                                control_enable,
  input  logic                                commit_request,
  input  logic                                bundle_commit,
  input  logic                                bundle_clear,
  input  logic [TELESCOPES*DELAY_BITS-1:0]    shadow_delays,
  input  logic [TELESCOPES*SLOPE_BITS-1:0]    shadow_slopes,
  input  logic [LENGTH_BITS-1:0]              shadow_length,
  output logic                                commit_pending,
  input  logic                                core_read_start,
  input  logic [9:0]                          core_read_address,
  output logic                                core_read_done,
  output logic [31:0]                         core_read_data,
  output logic                                done_event,
  output logic                                core_in_reset,

  // Core side
  input  logic                                clk_core,
  input  logic                                rst_core_n,
  output logic                                enable,
  output logic                                config_valid,
  output logic                                config_commit,
  output logic                                config_clear,
  output logic [TELESCOPES*DELAY_BITS-1:0]    config_delays,
  output logic [TELESCOPES*SLOPE_BITS-1:0]    config_slopes,
  output logic [LENGTH_BITS-1:0]              config_length,
  input  logic                                config_taken,
  output logic                                clear_counters,
  output logic                                result_read_request,
  output logic [RESULT_INDEX_BITS-1:0]        result_read_index,
  input  logic                                result_read_valid,
  input  logic [ACCUMULATOR_BITS-1:0]         result_read_data,
  input  logic                                done,

  // Core status
  input  logic                                completed_half,
  input  logic                                status_filled,
  input  logic                                status_integrating,
  input  logic                                status_saturated,
  input  logic                                status_aborted,
  input  logic                                status_fifo_overflow,
  input  logic [31:0]                         done_count,
  input  logic [15:0]                         int_first_hop,
  input  logic [15:0]                         skip_count,
  input  logic [15:0]                         discard_count,
  input  logic [31:0]                         frame_count,
  input  logic [31:0]                         blank_count0,
  input  logic [31:0]                         blank_count1,
  input  logic [31:0]                         blank_count2,
  input  logic [31:0]                         blank_count3,

  // Raw core reset and test
  input  logic                                rst_core_n_raw,
  input  logic                                test_mode,
  input  logic                                test_enable
);

  // Toggles and held data, by launching side
  logic        commit_toggle;
  logic        read_toggle;
  logic [9:0]  read_address;
  logic        commit_ack;
  logic        read_ack;
  logic [31:0] read_data;
  logic        done_toggle;

  // ---------------------------------------------------------------------
  // Fabric side

  logic core_reset_seen_n;
  logic commit_ack_synced;
  logic read_ack_synced;
  logic done_synced;
  logic commit_ack_copy;
  logic read_ack_copy;
  logic done_copy;
  logic done_previous;
  logic read_waiting;
  logic read_address_clk;
  logic read_capture_clk;

  reset_sync u_core_reset_sync (
    .clk(clk_fab),
    .rst_n_in(rst_core_n_raw),
    .test_mode(test_mode),
    .rst_n_out(core_reset_seen_n)
  );

  // The flag changes only on clock edges, for the slave's decisions and the
  // clears below. Our own reset leaves it running, so an access in the first
  // cycle after ahb_hresetn rises already knows whether the core is in reset.
  sync_bit u_core_flag_sync (
    .clk(clk_fab),
    .rst_n(1'b1),
    .data_in(!core_reset_seen_n),
    .data_out(core_in_reset)
  );

  // Acknowledges and done events from the core
  sync_bit u_commit_ack_sync (
    .clk(clk_fab),
    .rst_n(ahb_hresetn),
    .data_in(commit_ack),
    .data_out(commit_ack_synced)
  );

  sync_bit u_read_ack_sync (
    .clk(clk_fab),
    .rst_n(ahb_hresetn),
    .data_in(read_ack),
    .data_out(read_ack_synced)
  );

  sync_bit u_done_sync (
    .clk(clk_fab),
    .rst_n(ahb_hresetn),
    .data_in(done_toggle),
    .data_out(done_synced)
  );

  always_ff @(posedge clk_fab or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      commit_toggle <= 1'b0;
      read_toggle <= 1'b0;
      commit_ack_copy <= 1'b0;
      read_ack_copy <= 1'b0;
      done_copy <= 1'b0;
      done_previous <= 1'b0;
      read_waiting <= 1'b0;
    end else if (core_in_reset) begin
      commit_toggle <= 1'b0;
      read_toggle <= 1'b0;
      commit_ack_copy <= 1'b0;
      read_ack_copy <= 1'b0;
      done_copy <= 1'b0;
      done_previous <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      commit_ack_copy <= commit_ack_synced;
      read_ack_copy <= read_ack_synced;
      done_copy <= done_synced;
      done_previous <= done_copy;
      if (commit_request) begin
        commit_toggle <= !commit_toggle;
      end
      if (core_read_start) begin
        read_toggle <= !read_toggle;
        read_waiting <= 1'b1;
      end else if (core_read_done) begin
        read_waiting <= 1'b0;
      end
    end
  end

  assign commit_pending = commit_toggle != commit_ack_copy;
  assign core_read_done = read_waiting && read_toggle == read_ack_copy && !core_in_reset;
  assign done_event = done_copy != done_previous && !core_in_reset;

  // Read address, held until the acknowledge returns
  clock_gate u_read_address_gate (
    .clk(clk_fab),
    .enable(core_read_start),
    .test_enable(test_enable),
    .gated_clk(read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= core_read_address;
  end

  // Read data taken from the core's held reply
  clock_gate u_read_capture_gate (
    .clk(clk_fab),
    .enable(core_read_done),
    .test_enable(test_enable),
    .gated_clk(read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    core_read_data <= read_data;
  end

  // ---------------------------------------------------------------------
  // Core side

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_SERVE,
    READ_WAIT
  } read_state_t;

  logic                   fabric_reset_seen_n;
  logic                   fabric_in_reset;
  logic                   commit_toggle_synced;
  logic                   read_toggle_synced;
  logic                   commit_toggle_copy;
  logic                   read_toggle_copy;
  logic                   commit_toggle_seen;
  logic                   read_toggle_seen;
  logic                   commit_event;
  logic                   read_event;
  logic [1:0]             commit_holdoff;
  logic                   bundle_clk;
  read_state_t            read_state;
  logic [9:0]             core_address;
  logic                   core_address_clk;
  logic                   result_waiting;
  logic                   read_reply;
  logic [31:0]            status_word;
  logic [31:0]            reply_data;
  logic                   reply_clk;

  reset_sync u_fabric_reset_sync (
    .clk(clk_core),
    .rst_n_in(ahb_hresetn),
    .test_mode(test_mode),
    .rst_n_out(fabric_reset_seen_n)
  );

  // Free-running, as on the fabric side
  sync_bit u_fabric_flag_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .data_in(!fabric_reset_seen_n),
    .data_out(fabric_in_reset)
  );

  // ENABLE as seen by the core
  sync_bit u_enable_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .data_in(control_enable),
    .data_out(enable)
  );

  // Requests from the fabric
  sync_bit u_commit_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .data_in(commit_toggle),
    .data_out(commit_toggle_synced)
  );

  sync_bit u_read_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .data_in(read_toggle),
    .data_out(read_toggle_synced)
  );

  assign commit_event = commit_toggle_copy != commit_toggle_seen && !fabric_in_reset;
  assign read_event = read_toggle_copy != read_toggle_seen && read_state == READ_IDLE && !fabric_in_reset;

  // Commit: the bundle is shown to the window three cycles after it is
  // loaded. A fabric reset that changed the shadow registers just before the
  // load raises fabric_in_reset within that time and cancels the bundle.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      commit_toggle_copy <= 1'b0;
      commit_toggle_seen <= 1'b0;
      commit_holdoff <= '0;
      config_valid <= 1'b0;
      commit_ack <= 1'b0;
    end else if (fabric_in_reset) begin
      commit_toggle_copy <= 1'b0;
      commit_toggle_seen <= 1'b0;
      commit_holdoff <= '0;
      config_valid <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      commit_toggle_copy <= commit_toggle_synced;
      if (commit_event) begin
        commit_toggle_seen <= commit_toggle_copy;
        commit_holdoff <= 2'd3;
      end else if (commit_holdoff != 2'd0) begin
        commit_holdoff <= commit_holdoff - 1'b1;
      end
      if (commit_holdoff == 2'd1) begin
        config_valid <= 1'b1;
      end else if (config_taken) begin
        config_valid <= 1'b0;
      end
      if (config_valid && config_taken) begin
        commit_ack <= !commit_ack;
      end
    end
  end

  assign clear_counters = config_valid && config_taken && config_clear;

  clock_gate u_bundle_gate (
    .clk(clk_core),
    .enable(commit_event),
    .test_enable(test_enable),
    .gated_clk(bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    config_commit <= bundle_commit;
    config_clear <= bundle_clear;
    config_delays <= shadow_delays;
    config_slopes <= shadow_slopes;
    config_length <= shadow_length;
  end

  // Register and result reads
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_toggle_copy <= 1'b0;
      read_toggle_seen <= 1'b0;
      read_state <= READ_IDLE;
      read_ack <= 1'b0;
    end else if (fabric_in_reset) begin
      read_toggle_copy <= 1'b0;
      read_toggle_seen <= 1'b0;
      read_state <= READ_IDLE;
      read_ack <= 1'b0;
    end else begin
      read_toggle_copy <= read_toggle_synced;
      case (read_state)
        READ_IDLE: begin
          if (read_event) begin
            read_toggle_seen <= read_toggle_copy;
            read_state <= READ_SERVE;
          end
        end
        READ_SERVE: begin
          if (!core_address[9]) begin
            read_state <= READ_IDLE;
          end else if (!result_waiting) begin
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (result_read_valid) begin
            read_state <= READ_IDLE;
          end
        end
        default: read_state <= READ_IDLE;
      endcase
      if (read_reply) begin
        read_ack <= !read_ack;
      end
    end
  end

  clock_gate u_core_address_gate (
    .clk(clk_core),
    .enable(read_event),
    .test_enable(test_enable),
    .gated_clk(core_address_clk)
  );

  always_ff @(posedge core_address_clk) begin
    core_address <= read_address;
  end

  // A result request of a fabric session that was reset is still answered by
  // the accumulator, so a new request waits for that answer and drops it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      result_waiting <= 1'b0;
    end else if (result_read_request) begin
      result_waiting <= 1'b1;
    end else if (result_read_valid) begin
      result_waiting <= 1'b0;
    end
  end

  assign result_read_request = read_state == READ_SERVE && core_address[9] && !result_waiting;
  assign result_read_index = core_address[RESULT_INDEX_BITS-1:0];

  // Core register map, 0x040 onwards
  always_comb begin
    case (core_address[3:0])
      4'd0: status_word = {21'd0, status_fifo_overflow, status_aborted, status_saturated, 4'd0, completed_half, status_integrating, status_filled, enable};
      4'd1: status_word = done_count;
      4'd2: status_word = {16'd0, int_first_hop};
      4'd3: status_word = {16'd0, skip_count};
      4'd4: status_word = {16'd0, discard_count};
      4'd5: status_word = frame_count;
      4'd8: status_word = blank_count0;
      4'd9: status_word = blank_count1;
      4'd10: status_word = blank_count2;
      4'd11: status_word = blank_count3;
      default: status_word = '0;
    endcase
  end

  assign read_reply = (read_state == READ_SERVE && !core_address[9]) || (read_state == READ_WAIT && result_read_valid);
  assign reply_data = read_state == READ_WAIT ? result_read_data : status_word;

  clock_gate u_reply_gate (
    .clk(clk_core),
    .enable(read_reply && !fabric_in_reset),
    .test_enable(test_enable),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    read_data <= reply_data;
  end

  // Done events
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      done_toggle <= 1'b0;
    end else if (fabric_in_reset) begin
      done_toggle <= 1'b0;
    end else if (done) begin
      done_toggle <= !done_toggle;
    end
  end

endmodule
