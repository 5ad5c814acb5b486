// Fabric-domain registers: control, shadow configuration, interrupt and commit
module register_file
  import correlator_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  // Register access from the AHB slave
  input  logic                                register_write,
  input  logic [3:0]                          register_address,
  input  logic [31:0]                         register_write_data,
  input  logic [3:0]                          register_read_address,
  output logic [31:0]                         register_read_data,

  // Host bridge, fabric side
  input  logic                                commit_pending,
  input  logic                                done_event,
  output logic                                commit_request,
  output logic                                bundle_commit,
  output logic                                bundle_clear,
  output logic [TELESCOPES*DELAY_BITS-1:0]    shadow_delays,
  output logic [TELESCOPES*SLOPE_BITS-1:0]    shadow_slopes,
  output logic [LENGTH_BITS-1:0]              shadow_length,
  output logic                                control_enable,

  output logic                                irq_done
);

  // Word index of each register (byte offset / 4)
  localparam logic [3:0] CONTROL = 4'd0;
  localparam logic [3:0] INT_LENGTH = 4'd1;
  localparam logic [3:0] IRQ_ENABLE = 4'd2;
  localparam logic [3:0] IRQ_STATUS = 4'd3;
  localparam logic [3:0] DELAY0 = 4'd4;
  localparam logic [3:0] SLOPE0 = 4'd8;
  localparam logic [3:0] COMMIT = 4'd12;
  localparam logic [3:0] ID = 4'd13;
  localparam logic [31:0] ID_VALUE = 32'h434F_5252;

  logic                   irq_enable;
  logic                   status_done;
  logic                   status_overrun;
  logic [TELESCOPES-1:0][DELAY_BITS-1:0] delay;
  logic [TELESCOPES-1:0][SLOPE_BITS-1:0] slope;
  logic                   clear_done;
  logic                   clear_overrun;

  // Control and interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      irq_enable <= 1'b0;
    end else if (register_write) begin
      if (register_address == CONTROL) begin
        control_enable <= register_write_data[0];
      end
      if (register_address == IRQ_ENABLE) begin
        irq_enable <= register_write_data[0];
      end
    end
  end

  // A write that clears DONE in the cycle of a new done event is taken first,
  // so the event sets DONE again and does not count as an overrun.
  assign clear_done = register_write && register_address == IRQ_STATUS && register_write_data[0];
  assign clear_overrun = register_write && register_address == IRQ_STATUS && register_write_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_overrun <= 1'b0;
    end else begin
      status_done <= done_event || (status_done && !clear_done);
      status_overrun <= (done_event && status_done && !clear_done) || (status_overrun && !clear_overrun);
    end
  end

  assign irq_done = status_done && irq_enable;

  // Shadow registers, one clock gate each
  logic length_clk;

  clock_gate u_length_gate (
    .clk(clk),
    .enable(register_write && register_address == INT_LENGTH),
    .test_enable(test_enable),
    .gated_clk(length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_length <= 16'd1;
    end else begin
      shadow_length <= register_write_data[LENGTH_BITS-1:0];
    end
  end

  for (genvar t = 0; t < TELESCOPES; t++) begin : g_telescope
    logic                  delay_enable;
    logic                  slope_enable;
    logic                  delay_clk;
    logic                  slope_clk;
    logic [DELAY_BITS-1:0] delay_value;
    logic [SLOPE_BITS-1:0] slope_value;

    assign delay_enable = register_write && register_address == DELAY0 + t;
    assign slope_enable = register_write && register_address == SLOPE0 + t;

    clock_gate u_delay_gate (
      .clk(clk),
      .enable(delay_enable),
      .test_enable(test_enable),
      .gated_clk(delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_value <= '0;
      end else begin
        delay_value <= register_write_data[DELAY_BITS-1:0];
      end
    end

    clock_gate u_slope_gate (
      .clk(clk),
      .enable(slope_enable),
      .test_enable(test_enable),
      .gated_clk(slope_clk)
    );

    always_ff @(posedge slope_clk or negedge rst_n) begin
      if (!rst_n) begin
        slope_value <= '0;
      end else begin
        slope_value <= register_write_data[SLOPE_BITS-1:0];
      end
    end

    assign delay[t] = delay_value;
    assign slope[t] = slope_value;
  end

  assign shadow_delays = delay;
  assign shadow_slopes = slope;

  // Commit: the slave lets the write through only when no commit is pending
  assign commit_request = register_write && register_address == COMMIT && register_write_data[1:0] != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle_commit <= 1'b0;
      bundle_clear <= 1'b0;
    end else if (commit_request) begin
      bundle_commit <= register_write_data[0];
      bundle_clear <= register_write_data[1];
    end
  end

  // Read data
  always_comb begin
    register_read_data = '0;
    case (register_read_address)
      CONTROL: register_read_data[0] = control_enable;
      INT_LENGTH: register_read_data[LENGTH_BITS-1:0] = shadow_length;
      IRQ_ENABLE: register_read_data[0] = irq_enable;
      IRQ_STATUS: register_read_data[1:0] = {status_overrun, status_done};
      4'd4, 4'd5, 4'd6, 4'd7: register_read_data[DELAY_BITS-1:0] = delay[register_read_address[1:0]];
      4'd8, 4'd9, 4'd10, 4'd11: register_read_data[SLOPE_BITS-1:0] = slope[register_read_address[1:0]];
      COMMIT: register_read_data[0] = commit_pending;
      ID: register_read_data = ID_VALUE;
      default: register_read_data = '0;
    endcase
  end

endmodule
