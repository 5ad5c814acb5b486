// Integration control: tick arming, frame tags and completion
//
// A tick arms the block, and the integration starts with the next clean frame.
// Every started frame gets a tag that says whether it is accumulated and
// whether it is the first (clear) or last frame of its integration.
// Integrations follow back to back until ENABLE falls or the window restarts,
// and one completes when the accumulator reports its last frame landed.
module integration_control (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      enable,
  input  logic                      tick,
  input  logic [15:0]               active_length,
  input  logic                      restart,
  input  logic                      frame_start,
  input  logic                      frame_clean,
  input  logic [1:0]                frame_generation,
  input  logic [15:0]               frame_first_hop,
  input  logic                      frame_landed,
  input  correlator_pkg::frame_tag_t landed_tag,
  input  logic                      clear_counters,

  output logic                      tag_available,
  output correlator_pkg::frame_tag_t tag,
  input  logic                      tag_pop,

  output logic                      completed_half,
  output logic                      done,
  output logic                      status_integrating,
  output logic                      status_aborted,
  output logic [31:0]               done_count,
  output logic [15:0]               int_first_hop,
  output logic [15:0]               discard_count
);

  import correlator_pkg::*;

  // Tick event on the registered input
  logic tick_registered;
  logic tick_previous;
  logic tick_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_registered <= 1'b0;
      tick_previous <= 1'b0;
    end else begin
      tick_registered <= tick;
      tick_previous <= tick_registered;
    end
  end

  assign tick_event = tick_registered && !tick_previous;

  // Frame decision
  logic        armed;
  logic        integrating;
  logic        started;
  logic [15:0] remaining;
  logic [15:0] start_hop;
  logic        current_half;
  logic        next_half;
  logic [2:0]  in_flight;
  logic        stop;
  logic        waiting;
  logic        take;
  logic        first;
  logic        last;
  logic        discard;
  logic [15:0] start_length;
  logic        landed_last;
  logic        abort;

  assign stop = !enable || restart;
  assign waiting = armed || integrating;
  assign take = frame_start && frame_clean && waiting && !stop;
  assign discard = frame_start && !frame_clean && integrating && !stop;
  assign first = !started;
  assign start_length = (active_length == '0) ? 16'd1 : active_length;
  assign last = first ? (start_length == 16'd1) : (remaining == '0);
  assign landed_last = frame_landed && landed_tag.accumulate && landed_tag.last;

  assign abort = stop && integrating && !first;

  // Integration state; remaining counts the frames still to take after the current one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      integrating <= 1'b0;
      started <= 1'b0;
      remaining <= '0;
      start_hop <= '0;
      current_half <= 1'b0;
      next_half <= 1'b0;
    end else if (stop) begin
      armed <= 1'b0;
      integrating <= 1'b0;
      started <= 1'b0;
      // The aborted half is not shown, so the next integration reuses it
      if (abort) begin
        next_half <= current_half;
      end
    end else if (take) begin
      armed <= 1'b0;
      integrating <= 1'b1;
      started <= !last;
      if (first) begin
        remaining <= start_length - 16'd2;
        start_hop <= frame_first_hop;
        current_half <= next_half;
        next_half <= !next_half;
      end else begin
        remaining <= remaining - 16'd1;
      end
    end else if (tick_event && enable && !integrating && in_flight == '0) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_aborted <= 1'b0;
    end else if (abort) begin
      status_aborted <= 1'b1;
    end else if (clear_counters) begin
      status_aborted <= 1'b0;
    end
  end

  assign status_integrating = integrating;

  // Accumulated frames between the scheduler and the accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(take) - 3'(frame_landed && landed_tag.accumulate);
    end
  end

  // Tag of the started frame
  frame_tag_t new_tag;

  always_comb begin
    new_tag.generation = frame_generation;
    new_tag.accumulate = take;
    new_tag.clear = take && first;
    new_tag.last = take && last;
    new_tag.half = (take && first) ? next_half : current_half;
    new_tag.first_hop = frame_first_hop;
  end

  // Queue of four tags to the corner turn
  frame_tag_t  tag_entry [4];
  logic [2:0]  tag_write;
  logic [2:0]  tag_read;

  for (genvar e = 0; e < 4; e++) begin : g_tag
    logic       entry_enable;
    logic       entry_clock;
    frame_tag_t entry;

    assign entry_enable = frame_start && (tag_write[1:0] == 2'(e));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= new_tag;
    end

    assign tag_entry[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
    end else begin
      if (frame_start) begin
        tag_write <= tag_write + 3'd1;
      end
      if (tag_pop && tag_available) begin
        tag_read <= tag_read + 3'd1;
      end
    end
  end

  assign tag_available = (tag_write != tag_read);
  assign tag = tag_entry[tag_read[1:0]];

  // First hops of integrations whose last frame has started
  logic [15:0] hop_entry [4];
  logic [2:0]  hop_write;
  logic [2:0]  hop_read;
  logic        hop_push;

  assign hop_push = take && last;

  for (genvar e = 0; e < 4; e++) begin : g_hop
    logic        entry_enable;
    logic        entry_clock;
    logic [15:0] entry;

    assign entry_enable = hop_push && (hop_write[1:0] == 2'(e));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= first ? frame_first_hop : start_hop;
    end

    assign hop_entry[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_write <= '0;
      hop_read <= '0;
    end else begin
      if (hop_push) begin
        hop_write <= hop_write + 3'd1;
      end
      if (landed_last) begin
        hop_read <= hop_read + 3'd1;
      end
    end
  end

  // Completion
  logic completion_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= landed_last;
    end
  end

  clock_gate u_completion_gate (
    .clk(clk),
    .enable(landed_last || clear_counters),
    .test_enable(test_enable),
    .gated_clk(completion_clock)
  );

  always_ff @(posedge completion_clock or negedge rst_n) begin
    if (!rst_n) begin
      completed_half <= 1'b1;
      done_count <= '0;
      int_first_hop <= '0;
    end else begin
      if (landed_last) begin
        completed_half <= landed_tag.half;
        int_first_hop <= hop_entry[hop_read[1:0]];
      end
      if (clear_counters) begin
        done_count <= '0;
      end else if (landed_last) begin
        done_count <= done_count + 32'd1;
      end
    end
  end

  // Discarded frames
  logic discard_clock;

  clock_gate u_discard_gate (
    .clk(clk),
    .enable((discard && discard_count != '1) || clear_counters),
    .test_enable(test_enable),
    .gated_clk(discard_clock)
  );

  always_ff @(posedge discard_clock or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (clear_counters) begin
      discard_count <= '0;
    end else begin
      discard_count <= discard_count + 16'd1;
    end
  end

  // Four entries cover the frames between the scheduler and the bin-set engine
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_start && tag_write == tag_read + 3'd4));
      assert (!(hop_push && hop_write == hop_read + 3'd4));
      assert (!(landed_last && hop_write == hop_read));
      assert (!(take && in_flight == 3'd7));
    end
  end

endmodule
