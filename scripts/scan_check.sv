// Scan shift through every chain of a correlator netlist
`timescale 1ns/1ps

module scan_check_tb;

  localparam int CHAINS = 8;

  logic        clk_core = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq_done;

  // Shift mode: clk_core drives every tree through the test clock muxes, resets held inactive
  correlator dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_dig       (1'b0),
    .rst_dig_n     (1'b1),
    .dig_data      (32'h0),
    .dig_valid     (4'h0),
    .clk_fab       (1'b0),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq_done      (irq_done),
    .tick          (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // One xorshift generator per chain, each from its own seed
  logic [31:0] pattern_state [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // 20 MHz test clock: scan_in changes with the clock low, rises at 10 ns, falls at 35 ns, and
  // scan_out is sampled at 45 ns, after a lockup latch at the chain end has passed its bit.
  int cycles = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("SCAN ERROR no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern_state[chain] = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern_state[chain] = next_state(pattern_state[chain]);
        scan_in[chain] = pattern_state[chain][0];
      end
      #10.0 clk_core = 1'b1;
      #25.0 clk_core = 1'b0;
      #10.0 $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
      #5.0;
    end
    $display("SCAN END");
    $finish;
  end

endmodule
