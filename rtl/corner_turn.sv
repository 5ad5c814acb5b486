// Corner turn between the FFT and the bin-set pipeline.
// Each FFT output is written into the bank of its bin (bank 0 below N/2, bank 1
// from N/2 up) at {frame[1:0], pair, bin mod N/2}, so four frames fit in a bank.
// Once the last output of a frame is written, the bin-set engine pops the
// frame's tag and reads the frame in N/2 bin sets of five cycles: Z[k] and
// Z[N-k] of pair (0,1) in the first cycle and of pair (2,3) in the second.
module corner_turn
  import correlator_pkg::*;
#(
  parameter int FFT_POINTS = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // FFT output
  input  logic                        out_valid,
  input  logic [15:0]                 out_re,
  input  logic [15:0]                 out_im,
  input  logic [$clog2(FFT_POINTS)-1:0] out_position,

  // Frame tags
  input  logic                        tag_available,
  input  frame_tag_t                  tag,
  output logic                        tag_pop,

  // Bin-set header, in the cycle of the pair (0,1) read request
  output logic                        set_valid,
  output logic [$clog2(FFT_POINTS)-2:0] set_bin,
  output frame_tag_t                  set_tag,

  // Pair words, four cycles after their read request
  output logic                        pair_valid,
  output logic                        pair_index,
  output logic                        pair_self,
  output logic [31:0]                 pair_word,
  output logic [31:0]                 mirror_word
);

  localparam int POSITION_BITS = $clog2(FFT_POINTS);
  localparam int BIN_BITS = POSITION_BITS - 1;
  localparam int ADDRESS_BITS = BIN_BITS + 3;
  localparam logic [BIN_BITS-1:0] LAST_BIN = BIN_BITS'(FFT_POINTS / 2 - 1);

  // Write side
  logic [2:0]              block_count;
  logic [POSITION_BITS-1:0] output_bin;
  logic                    write_valid;
  logic                    write_bank;
  logic                    write_last;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [31:0]             write_data;
  logic                    write_clock;

  always_comb begin
    for (int i = 0; i < POSITION_BITS; i++) begin
      output_bin[i] = out_position[POSITION_BITS - 1 - i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= out_valid;
      write_last <= out_valid && (&out_position) && block_count[0];
      if (out_valid && (&out_position)) begin
        block_count <= block_count + 3'd1;
      end
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(out_valid),
    .test_enable(test_enable),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_bank <= output_bin[BIN_BITS];
    write_address <= {block_count, output_bin[BIN_BITS-1:0]};
    write_data <= {out_re, out_im};
  end

  // Frames written and not yet started
  logic [1:0] frames_pending;
  logic       engine_active;
  logic [2:0] engine_slot;
  logic [BIN_BITS-1:0] engine_bin;
  logic [1:0] engine_frame;
  logic [1:0] read_frame;
  logic       engine_finishing;
  logic       frame_start;
  logic       run_frame;

  assign engine_finishing = engine_active && (engine_slot == 3'd4) && (engine_bin == LAST_BIN);
  assign frame_start = (frames_pending != 2'd0) && (!engine_active || engine_finishing);
  assign tag_pop = frame_start && tag_available;
  assign run_frame = tag_pop && tag.accumulate;

  // Tags are pushed at frame start, long before the frame's last output
  always_ff @(posedge clk) begin
    if (rst_n && frame_start) begin
      assert (tag_available);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_pending <= '0;
    end else begin
      frames_pending <= frames_pending + 2'(write_last) - 2'(frame_start);
    end
  end

  // Bin-set engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_slot <= '0;
      engine_bin <= '0;
      engine_frame <= '0;
      read_frame <= '0;
    end else begin
      if (frame_start) begin
        read_frame <= read_frame + 2'd1;
        engine_active <= run_frame;
        engine_slot <= '0;
        engine_bin <= '0;
        engine_frame <= read_frame;
      end else if (engine_active) begin
        engine_active <= !engine_finishing;
        engine_slot <= (engine_slot == 3'd4) ? 3'd0 : engine_slot + 3'd1;
        if (engine_slot == 3'd4) begin
          engine_bin <= engine_bin + BIN_BITS'(1);
        end
      end
    end
  end

  // A frame that is not accumulated is dropped here, and its tag with it
  logic tag_clock;

  clock_gate u_tag_gate (
    .clk(clk),
    .enable(run_frame),
    .test_enable(test_enable),
    .gated_clk(tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    set_tag <= tag;
  end

  // Read requests and header
  logic                    request_next;
  logic                    request_valid;
  logic                    request_pair;
  logic                    request_self;
  logic [ADDRESS_BITS-1:0] request_address;
  logic [ADDRESS_BITS-1:0] mirror_address;
  logic                    request_clock;

  assign request_next = engine_active && (engine_slot < 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      request_valid <= request_next;
      set_valid <= engine_active && (engine_slot == 3'd0);
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(request_next),
    .test_enable(test_enable),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_pair <= engine_slot[0];
    request_self <= (engine_bin == '0);
    set_bin <= engine_bin;
    request_address <= {engine_frame, engine_slot[0], engine_bin};
    mirror_address <= {engine_frame, engine_slot[0], BIN_BITS'(0) - engine_bin};
  end

  // Banks
  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;

  sram_bank u_corner_turn_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(write_valid && !write_bank),
    .write_address(8'(write_address)),
    .write_data(write_data),
    .read_enable(request_valid),
    .read_address(8'(request_address)),
    .read_data(bank0_read_data)
  );

  // Bank 1 address 0 holds the Nyquist bin, so bin 0 never reads it
  sram_bank u_corner_turn_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(write_valid && write_bank),
    .write_address(8'(write_address)),
    .write_data(write_data),
    .read_enable(request_valid && !request_self),
    .read_address(8'(mirror_address)),
    .read_data(bank1_read_data)
  );

  // Read data registered again beside the real split, across the bank row
  logic [2:0] return_valid;
  logic [2:0] return_pair;
  logic [2:0] return_self;
  logic       pair_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_pair <= '0;
      return_self <= '0;
      pair_valid <= 1'b0;
    end else begin
      return_valid <= {return_valid[1:0], request_valid};
      return_pair <= {return_pair[1:0], request_pair};
      return_self <= {return_self[1:0], request_self};
      pair_valid <= return_valid[2];
    end
  end

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(return_valid[2]),
    .test_enable(test_enable),
    .gated_clk(pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_index <= return_pair[2];
    pair_self <= return_self[2];
    pair_word <= bank0_read_data;
    mirror_word <= bank1_read_data;
  end

endmodule
