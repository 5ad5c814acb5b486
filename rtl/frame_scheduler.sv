// Frame scheduler: hop slots of the window buffer and the frame timing
//
// Delayed words fill three hop slots in arrival order, and a first-of-hop word
// opens the next slot. A frame (two slots) starts once its second hop is
// written and the previous frame has ended, unless the writer is already more
// than LAG_LIMIT words into the following hop, in which case it is skipped. A
// running frame presents pair (0,1) and then pair (2,3), one word on four of
// every five cycles. A hop that would reopen a slot that the frame still has
// to read is dropped. While the digitizer is in reset an empty frame follows
// the last started one, to push it out of the FFT.
module frame_scheduler #(
  parameter int FFT_POINTS = 64
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  input  logic                                word_valid,
  input  logic                                word_first,
  input  logic [15:0]                         word_hop,
  input  logic [1:0]                          word_generation,
  input  logic                                word_filled,
  input  logic                                dig_in_reset,

  output logic                                buffer_write,
  output logic [1:0]                          buffer_write_slot,
  output logic [$clog2(FFT_POINTS/2)-1:0]     buffer_write_index,

  output logic                                read_valid,
  output logic [1:0]                          read_slot,
  output logic [$clog2(FFT_POINTS/2)-1:0]     read_index,
  output logic                                read_pair,
  output logic                                read_present,
  output logic [$clog2(FFT_POINTS)-1:0]       read_position,

  output logic                                frame_start,
  output logic                                frame_clean,
  output logic [1:0]                          frame_generation,
  output logic [15:0]                         frame_first_hop,
  output logic                                status_filled,

  input  logic                                clear_counters,
  output logic [15:0]                         skip_count,
  output logic [31:0]                         frame_count
);

  localparam int HOP = FFT_POINTS / 2;
  localparam int INDEX_BITS = $clog2(HOP);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int POSITION_BITS = $clog2(FFT_POINTS);
  localparam int GROUPS = FFT_POINTS / 4;
  localparam int GROUP_BITS = $clog2(GROUPS);
  // Pair (2,3) reads word 0 of the first hop 5N/4 cycles into the frame, and
  // the writer reaches that word (HOP - lag) words after the start, so N/8
  // leaves N/8 word times (40 cycles at N = 64) of margin.
  localparam int LAG_LIMIT = FFT_POINTS / 8;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // Slot state
  logic [COUNT_BITS-1:0] slot_count [3];
  logic [15:0]           slot_hop [3];
  logic [1:0]            slot_generation [3];
  logic                  slot_filled [3];
  logic                  slot_complete [3];

  // Writer
  logic [1:0]            writer_slot;
  logic                  writer_flagged;
  logic                  writer_dropping;
  logic [COUNT_BITS-1:0] writer_count;
  logic                  hop_start;
  logic [1:0]            open_slot;
  logic                  open_blocked;
  logic                  opening;
  logic [COUNT_BITS-1:0] target_index;
  logic                  first_of_slot;
  logic                  flagged;

  assign writer_count = slot_count[writer_slot];
  assign hop_start = word_valid && word_first && (writer_count != '0);
  assign open_slot = next_slot(writer_slot);
  assign opening = hop_start && !open_blocked;
  assign target_index = opening ? '0 : writer_count;
  assign first_of_slot = (target_index == '0);
  assign flagged = first_of_slot ? word_first : writer_flagged;

  // Words past the end of a hop that never saw the next flag are dropped, and
  // so is every word of a hop whose slot could not be opened
  assign buffer_write = word_valid && (opening || (!hop_start && !writer_dropping && writer_count != COUNT_BITS'(HOP)));
  assign buffer_write_slot = opening ? open_slot : writer_slot;
  assign buffer_write_index = target_index[INDEX_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_slot <= '0;
      writer_flagged <= 1'b0;
    end else if (buffer_write) begin
      writer_slot <= buffer_write_slot;
      writer_flagged <= flagged;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_dropping <= 1'b0;
    end else if (hop_start) begin
      writer_dropping <= open_blocked;
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic                  slot_write;
    logic                  slot_clock;
    logic [COUNT_BITS-1:0] count;
    logic [15:0]           hop;
    logic [1:0]            hop_generation;
    logic                  filled;
    logic                  complete;

    assign slot_write = buffer_write && (buffer_write_slot == 2'(s));

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write),
      .test_enable(test_enable),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        hop <= '0;
        hop_generation <= '0;
        filled <= 1'b0;
        complete <= 1'b0;
      end else begin
        count <= target_index + COUNT_BITS'(1);
        complete <= flagged && (target_index == COUNT_BITS'(HOP - 1));
        if (first_of_slot) begin
          hop <= word_hop;
          hop_generation <= word_generation;
          filled <= word_filled;
        end
      end
    end

    assign slot_count[s] = count;
    assign slot_hop[s] = hop;
    assign slot_generation[s] = hop_generation;
    assign slot_filled[s] = filled;
    assign slot_complete[s] = complete;
  end

  // Frame decision
  logic [3:0]            distance;
  logic [1:0]            base_slot;
  logic [1:0]            second_slot;
  logic                  running;
  logic                  last_cycle;
  logic                  deciding;
  logic                  frame_ready;
  logic                  lag_exceeded;
  logic                  start;
  logic                  skip;
  logic                  consumed;
  logic                  clean;

  assign deciding = !running || last_cycle;
  assign frame_ready = (distance >= 4'd2) || (distance == 4'd1 && writer_count == COUNT_BITS'(HOP));
  assign lag_exceeded = (distance >= 4'd3) || (distance == 4'd2 && writer_count > COUNT_BITS'(LAG_LIMIT));
  assign start = deciding && frame_ready && !lag_exceeded;
  assign skip = deciding && frame_ready && lag_exceeded;
  assign consumed = start || skip;

  // The FFT gives out a frame only while the next one goes in, so with the
  // digitizer in reset we run one frame of missing words (zero after the
  // window) behind the last started frame. It is not counted, and its tag is
  // never accumulated because it is not clean.
  logic                  holding;
  logic                  flush;

  assign flush = deciding && !frame_ready && holding && dig_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (start) begin
      holding <= 1'b1;
    end else if (flush) begin
      holding <= 1'b0;
    end
  end

  assign second_slot = next_slot(base_slot);
  assign clean = slot_complete[base_slot] && slot_complete[second_slot]
              && slot_filled[base_slot] && slot_filled[second_slot]
              && (slot_generation[base_slot] == slot_generation[second_slot]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
      base_slot <= '0;
    end else begin
      distance <= distance + 4'(opening) - 4'(consumed);
      if (consumed) begin
        base_slot <= second_slot;
      end
    end
  end

  // Frame outputs
  logic start_clock;

  clock_gate u_start_gate (
    .clk(clk),
    .enable(start || flush),
    .test_enable(test_enable),
    .gated_clk(start_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= start || flush;
    end
  end

  always_ff @(posedge start_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_clean <= 1'b0;
      frame_generation <= '0;
      frame_first_hop <= '0;
      status_filled <= 1'b0;
    end else begin
      frame_clean <= start && clean;
      if (start) begin
        frame_generation <= slot_generation[base_slot];
        frame_first_hop <= slot_hop[base_slot];
        status_filled <= slot_filled[base_slot] && slot_filled[second_slot];
      end
    end
  end

  // Frame cycle: pair, group of five cycles, phase in the group. The hop
  // lengths are kept for the frame because the writer may reopen the first
  // slot while pair (2,3) still reads its later words.
  logic [1:0]            frame_slot;
  logic [COUNT_BITS-1:0] first_length;
  logic [COUNT_BITS-1:0] second_length;
  logic                  pair;
  logic [GROUP_BITS-1:0] group;
  logic [2:0]            phase;

  assign last_cycle = running && pair && (group == GROUP_BITS'(GROUPS - 1)) && (phase == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_slot <= '0;
      first_length <= '0;
      second_length <= '0;
      pair <= 1'b0;
      group <= '0;
      phase <= '0;
    end else if (start || flush) begin
      running <= 1'b1;
      frame_slot <= base_slot;
      first_length <= start ? slot_count[base_slot] : '0;
      second_length <= start ? slot_count[second_slot] : '0;
      pair <= 1'b0;
      group <= '0;
      phase <= '0;
    end else if (last_cycle) begin
      running <= 1'b0;
    end else if (running) begin
      if (phase == 3'd4) begin
        phase <= '0;
        group <= group + GROUP_BITS'(1);
        if (group == GROUP_BITS'(GROUPS - 1)) begin
          pair <= 1'b1;
        end
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  // Slots still to be read. The lag bound holds only while every hop is
  // whole, and after a hop that ended short (digitizer reset, FIFO overflow)
  // the next flag can arrive while pair (0,1) still runs. A slot may be
  // reopened once pair (2,3) has read its word 0, because from there the
  // reader takes four words in five cycles and the writer at most one in two.
  logic [1:0] held_slot;
  logic       first_held;
  logic       second_held;

  assign held_slot = start ? base_slot : frame_slot;
  assign first_held = start || (running && !pair);
  assign second_held = start || (running && !(pair && group[GROUP_BITS-1]));
  assign open_blocked = (first_held && open_slot == held_slot)
                     || (second_held && open_slot == next_slot(held_slot));

  // Read address
  logic                     address_valid;
  logic [POSITION_BITS-1:0] position;
  logic [1:0]               address_slot;
  logic [INDEX_BITS-1:0]    address_index;
  logic [COUNT_BITS-1:0]    address_length;
  logic                     address_clock;

  assign address_valid = running && (phase != 3'd4);
  assign position = {group, phase[1:0]};
  assign address_slot = position[POSITION_BITS-1] ? next_slot(frame_slot) : frame_slot;
  assign address_index = position[INDEX_BITS-1:0];
  assign address_length = position[POSITION_BITS-1] ? second_length : first_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  clock_gate u_address_gate (
    .clk(clk),
    .enable(address_valid),
    .test_enable(test_enable),
    .gated_clk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    read_slot <= address_slot;
    read_index <= address_index;
    read_pair <= pair;
    read_present <= COUNT_BITS'(address_index) < address_length;
    read_position <= position;
  end

  // Counters
  logic counter_clock;

  clock_gate u_counter_gate (
    .clk(clk),
    .enable(start || skip || clear_counters),
    .test_enable(test_enable),
    .gated_clk(counter_clock)
  );

  always_ff @(posedge counter_clock or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
      frame_count <= '0;
    end else if (clear_counters) begin
      skip_count <= '0;
      frame_count <= '0;
    end else begin
      if (skip && skip_count != '1) begin
        skip_count <= skip_count + 16'd1;
      end
      if (start) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // The writer can never open more than a few hops during one frame
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (distance != 4'hf);
    end
  end

endmodule
