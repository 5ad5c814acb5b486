// Accumulator banks with read-modify-write, double buffer and host readout.
// Each bin set becomes four commands, one per product cycle, that read the same
// address {half, bin, word mod 4} in all four banks. The read data, registered at
// the north edge by the bank wrapper, is carried south through one more register,
// added to the product, saturated to 32 bits in the cycle after the add (the sum
// replaces the old word when the frame clears) and written six cycles after the
// read. Host reads take the bank's read port in any cycle without a command and
// return four cycles later.
module accumulator
  import correlator_pkg::*;
#(
  parameter int FFT_POINTS = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // Bin-set header from the corner turn
  input  logic                          set_valid,
  input  logic [$clog2(FFT_POINTS)-2:0] set_bin,
  input  frame_tag_t                    set_tag,

  // Product words, sixteen cycles after the header
  input  logic                          product_valid,
  input  logic [1:0]                    product_index,
  input  logic [3:0][24:0]              product,

  input  logic                          completed_half,
  input  logic                          clear_counters,
  output logic                          frame_landed,
  output frame_tag_t                    landed_tag,
  output logic                          status_saturated,

  // Host readout
  input  logic                          result_read_request,
  input  logic [RESULT_INDEX_BITS-1:0]  result_read_index,
  output logic                          result_read_valid,
  output logic [31:0]                   result_read_data
);

  localparam int BIN_BITS = $clog2(FFT_POINTS) - 1;
  localparam int ADDRESS_BITS = BIN_BITS + 3;
  localparam logic [BIN_BITS-1:0] LAST_BIN = BIN_BITS'(FFT_POINTS / 2 - 1);
  localparam int WRITE_STAGE = 6;


  // Bin-set timing
  logic [14:0] timing;

  assign timing[0] = set_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing[14:1] <= '0;
    end else begin
      timing[14:1] <= timing[13:0];
    end
  end

  // Header copies of {bin, half, clear}, each held for one bin set
  logic [BIN_BITS+1:0] header [3];
  logic                header_load [3];
  logic [BIN_BITS-1:0] header_bin;
  logic                header_half;
  logic                header_clear;

  assign header_load[0] = timing[0];
  assign header_load[1] = timing[4];
  assign header_load[2] = timing[9];

  for (genvar i = 0; i < 3; i++) begin : g_header
    logic                header_clock;
    logic [BIN_BITS+1:0] source;
    logic [BIN_BITS+1:0] copy;

    if (i == 0) begin : g_first
      assign source = {set_bin, set_tag.half, set_tag.clear};
    end else begin : g_next
      assign source = header[i - 1];
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(header_load[i]),
      .test_enable(test_enable),
      .gated_clk(header_clock)
    );

    always_ff @(posedge header_clock) begin
      copy <= source;
    end

    assign header[i] = copy;
  end

  assign {header_bin, header_half, header_clear} = header[2];

  // Commands in cycles 12 to 15, four cycles ahead of their products
  logic                    command_next;
  logic [1:0]              command_next_word;
  logic                    command_valid;
  logic                    command_end;
  logic                    command_clear;
  logic [ADDRESS_BITS-1:0] command_address;
  logic                    command_clock;

  assign command_next = |timing[14:11];
  assign command_next_word = {timing[14] | timing[13], timing[14] | timing[12]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_end <= 1'b0;
    end else begin
      command_valid <= command_next;
      command_end <= timing[14] && (header_bin == LAST_BIN);
    end
  end

  clock_gate u_command_gate (
    .clk(clk),
    .enable(command_next),
    .test_enable(test_enable),
    .gated_clk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_clear <= header_clear;
    command_address <= {header_half, header_bin, command_next_word};
  end

  // The tag is taken with the frame's last bin set and kept until the frame lands
  logic landed_clock;

  clock_gate u_landed_gate (
    .clk(clk),
    .enable(set_valid && (set_bin == LAST_BIN)),
    .test_enable(test_enable),
    .gated_clk(landed_clock)
  );

  always_ff @(posedge landed_clock) begin
    landed_tag <= set_tag;
  end

  // Command pipeline to the write
  logic [WRITE_STAGE:1]     stage_valid;
  logic [WRITE_STAGE+1:1]   stage_end;
  logic [WRITE_STAGE:0]     valid_chain;
  logic                     stage_clear [WRITE_STAGE + 1];
  logic [ADDRESS_BITS-1:0]  stage_address [WRITE_STAGE + 1];

  assign valid_chain = {stage_valid, command_valid};
  assign stage_clear[0] = command_clear;
  assign stage_address[0] = command_address;

  for (genvar k = 1; k <= WRITE_STAGE; k++) begin : g_stage
    logic                    stage_clock;
    logic                    clear;
    logic [ADDRESS_BITS-1:0] address;

    clock_gate u_gate (
      .clk(clk),
      .enable(valid_chain[k - 1]),
      .test_enable(test_enable),
      .gated_clk(stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      clear <= stage_clear[k - 1];
      address <= stage_address[k - 1];
    end

    assign stage_clear[k] = clear;
    assign stage_address[k] = address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_end <= '0;
    end else begin
      stage_valid <= valid_chain[WRITE_STAGE-1:0];
      stage_end <= {stage_end[WRITE_STAGE:1], command_end};
    end
  end

  // A write presented in cycle 6 is seen by any read presented from cycle 7 on
  assign frame_landed = stage_end[WRITE_STAGE + 1];

  // Host read, one outstanding
  logic                 pending_valid;
  logic [1:0]           pending_bank;
  logic [BIN_BITS+1:0]  pending_address;
  logic                 host_issue;
  logic [3:1]           host_return;
  logic [1:0]           host_bank [3:1];
  logic                 pending_clock;

  assign host_issue = pending_valid && !command_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      host_return <= '0;
      host_bank[1] <= '0;
      host_bank[2] <= '0;
      host_bank[3] <= '0;
    end else begin
      pending_valid <= result_read_request || (pending_valid && !host_issue);
      host_return <= {host_return[2:1], host_issue};
      host_bank[1] <= pending_bank;
      host_bank[2] <= host_bank[1];
      host_bank[3] <= host_bank[2];
    end
  end

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(result_read_request),
    .test_enable(test_enable),
    .gated_clk(pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_bank <= result_read_index[3:2];
    pending_address <= {result_read_index[BIN_BITS+3:4], result_read_index[1:0]};
  end

  // Banks
  logic [ADDRESS_BITS-1:0] read_address;
  logic [3:0]              read_enable;
  logic [3:0][31:0]        read_data;
  logic [3:0][31:0]        result;
  logic [3:0]              saturated;

  assign read_address = command_valid ? command_address : {completed_half, pending_address};

  sram_bank u_accumulator_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(stage_valid[WRITE_STAGE]),
    .write_address(8'(stage_address[WRITE_STAGE])),
    .write_data(result[0]),
    .read_enable(read_enable[0]),
    .read_address(8'(read_address)),
    .read_data(read_data[0])
  );

  sram_bank u_accumulator_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(stage_valid[WRITE_STAGE]),
    .write_address(8'(stage_address[WRITE_STAGE])),
    .write_data(result[1]),
    .read_enable(read_enable[1]),
    .read_address(8'(read_address)),
    .read_data(read_data[1])
  );

  sram_bank u_accumulator_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(stage_valid[WRITE_STAGE]),
    .write_address(8'(stage_address[WRITE_STAGE])),
    .write_data(result[2]),
    .read_enable(read_enable[2]),
    .read_address(8'(read_address)),
    .read_data(read_data[2])
  );

  sram_bank u_accumulator_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(stage_valid[WRITE_STAGE]),
    .write_address(8'(stage_address[WRITE_STAGE])),
    .write_data(result[3]),
    .read_enable(read_enable[3]),
    .read_address(8'(read_address)),
    .read_data(read_data[3])
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [31:0] transit;
    logic [32:0] sum;
    logic        overflow;
    logic [31:0] sum_saturated;
    logic        transit_clock;
    logic        sum_clock;
    logic        saturate_clock;

    assign read_enable[b] = command_valid || (host_issue && (pending_bank == 2'(b)));

    // On the way south from the north edge; a clearing frame starts from zero
    clock_gate u_transit_gate (
      .clk(clk),
      .enable(stage_valid[3]),
      .test_enable(test_enable),
      .gated_clk(transit_clock)
    );

    always_ff @(posedge transit_clock) begin
      transit <= stage_clear[3] ? 32'd0 : read_data[b];
    end

    // Add, then saturate in the next cycle
    clock_gate u_sum_gate (
      .clk(clk),
      .enable(stage_valid[4]),
      .test_enable(test_enable),
      .gated_clk(sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      sum <= {transit[31], transit} + {{8{product[b][24]}}, product[b]};
    end

    assign overflow = sum[32] ^ sum[31];
    assign saturated[b] = stage_valid[5] && overflow;

    clock_gate u_saturate_gate (
      .clk(clk),
      .enable(stage_valid[5]),
      .test_enable(test_enable),
      .gated_clk(saturate_clock)
    );

    always_ff @(posedge saturate_clock) begin
      sum_saturated <= overflow ? {sum[32], {31{!sum[32]}}} : sum[31:0];
    end

    assign result[b] = sum_saturated;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_saturated <= 1'b0;
    end else begin
      status_saturated <= (status_saturated && !clear_counters) || (|saturated);
    end
  end

  // Host read data
  logic read_data_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_read_valid <= 1'b0;
    end else begin
      result_read_valid <= host_return[3];
    end
  end

  // In the top channel, beside the north edges
  clock_gate u_result_read_gate (
    .clk(clk),
    .enable(host_return[3]),
    .test_enable(test_enable),
    .gated_clk(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    result_read_data <= read_data[host_bank[3]];
  end

  // Products arrive four cycles after their command, and the host keeps one read outstanding
  always_ff @(posedge clk) begin
    if (rst_n && stage_valid[4]) begin
      assert (product_valid && (product_index == stage_address[4][1:0]));
    end
    if (rst_n && result_read_request) begin
      assert (!pending_valid);
    end
  end

endmodule
