// Window buffer: three hop slots of delayed words, read one pair at a time
//
// Each word register has its own clock gate, so a write costs one gate and no
// hold multiplexers. Writes are registered once on entry, so that every gate's
// enable is a short decode of flip-flops. The read selects the pair's 16 bits in two registered
// steps (word within each slot, then the slot). A position that the hop never
// received reads as mid-scale, which is zero after the offset.
module window_buffer #(
  parameter int FFT_POINTS = 64
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  input  logic                            write_enable,
  input  logic [1:0]                      write_slot,
  input  logic [$clog2(FFT_POINTS/2)-1:0] write_index,
  input  logic [31:0]                     write_data,

  input  logic                            read_valid,
  input  logic [1:0]                      read_slot,
  input  logic [$clog2(FFT_POINTS/2)-1:0] read_index,
  input  logic                            read_pair,
  input  logic                            read_present,

  output logic                            sample_valid,
  output logic [7:0]                      sample_a,
  output logic [7:0]                      sample_b
);

  localparam int HOP = FFT_POINTS / 2;

  logic        slot_valid;
  logic [1:0]  slot_select;
  logic        slot_present;
  logic        slot_clock;
  wire  [47:0] slot_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= read_valid;
    end
  end

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gated_clk(slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_select <= read_slot;
    slot_present <= read_present;
  end

  // Write, one cycle after the request
  logic                            write_pending;
  logic [2:0]                      write_slot_hot;
  logic [$clog2(FFT_POINTS/2)-1:0] write_index_held;
  logic [31:0]                     write_data_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_hot <= {write_slot == 2'd2, write_slot == 2'd1, write_slot == 2'd0};
    write_index_held <= write_index;
    write_data_held <= write_data;
  end

  for (genvar s = 0; s < 3; s++) begin : g_slot
    wire  [32*HOP-1:0] words;
    logic [15:0]       pair_word;

    // Storage
    for (genvar k = 0; k < HOP; k++) begin : g_word
      logic        word_enable;
      logic        word_clock;
      logic [31:0] word;

      assign word_enable = write_pending && write_slot_hot[s] && (write_index_held == k);

      clock_gate u_word_gate (
        .clk(clk),
        .enable(word_enable),
        .test_enable(test_enable),
        .gated_clk(word_clock)
      );

      always_ff @(posedge word_clock) begin
        word <= write_data_held;
      end

      assign words[32*k +: 32] = word;
    end

    // Word within the slot
    always_ff @(posedge slot_clock) begin
      pair_word <= words[32*read_index + 16*read_pair +: 16];
    end

    assign slot_pair[16*s +: 16] = pair_word;
  end

  // Slot
  logic        sample_clock;
  logic [15:0] selected;

  assign selected = (slot_select == 2'd2) ? slot_pair[47:32] : (slot_select == 2'd1) ? slot_pair[31:16] : slot_pair[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= slot_valid;
    end
  end

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(slot_valid),
    .test_enable(test_enable),
    .gated_clk(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    if (slot_present) begin
      sample_a <= selected[7:0];
      sample_b <= selected[15:8];
    end else begin
      sample_a <= 8'd128;
      sample_b <= 8'd128;
    end
  end

endmodule
