// Four-state check of the control outputs after each reset, from registers that start unknown
`timescale 1ns/1ps

module reset_xcheck_tb;

  logic        clk_core = 1'b0;
  logic        clk_dig = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_dig_n = 1'b1;
  logic        ahb_hresetn = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq_done;
  logic [7:0]  scan_out;

  // Functional mode with an idle bus and mid-scale samples
  correlator dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_dig       (clk_dig),
    .rst_dig_n     (rst_dig_n),
    .dig_data      (32'h8080_8080),
    .dig_valid     (4'hF),
    .clk_fab       (clk_fab),
    .ahb_hresetn   (ahb_hresetn),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #6.25 clk_core = ~clk_core;
  always #31.25 clk_dig = ~clk_dig;
  always #10.0 clk_fab = ~clk_fab;

  // Minimum reset lengths in ns, from the specification's table
  realtime core_minimum = 0.0;
  realtime dig_minimum = 0.0;
  realtime fab_minimum = 0.0;
  int      window_cycles = 40;

  // Outputs are sampled on clk_fab falling edges from the fourth edge after a release
  task automatic observe(input string step, input bit with_scan);
    int unknown_ready = 0;
    int unknown_response = 0;
    int unknown_irq = 0;
    int unknown_scan [8];
    for (int bit_index = 0; bit_index < 8; bit_index++) unknown_scan[bit_index] = 0;
    repeat (3) @(negedge clk_fab);
    for (int cycle = 0; cycle < window_cycles; cycle++) begin
      @(negedge clk_fab);
      if ($isunknown(ahb_hreadyout)) unknown_ready++;
      if ($isunknown(ahb_hresp)) unknown_response++;
      if ($isunknown(irq_done)) unknown_irq++;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if ($isunknown(scan_out[bit_index])) unknown_scan[bit_index]++;
      end
    end
    $display("RESULT %s ahb_hreadyout %0d %0d", step, unknown_ready, window_cycles);
    $display("RESULT %s ahb_hresp %0d %0d", step, unknown_response, window_cycles);
    $display("RESULT %s irq_done %0d %0d", step, unknown_irq, window_cycles);
    if (with_scan) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        $display("RESULT %s scan_out[%0d] %0d %0d", step, bit_index, unknown_scan[bit_index], window_cycles);
      end
    end
  endtask

  // ahb_hresetn is released 1 ns after a clk_fab rising edge, like any AHB input
  task automatic release_fab();
    @(posedge clk_fab);
    #1.0 ahb_hresetn = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("core_ns=%f", core_minimum) || !$value$plusargs("dig_ns=%f", dig_minimum)
        || !$value$plusargs("fab_ns=%f", fab_minimum)) begin
      $display("XCHECK ERROR reset lengths not given");
      $finish;
    end

    // Outputs before any reset, to show that the registers start unknown
    #100.0 $display("START %b %b %b %b", ahb_hreadyout, ahb_hresp, irq_done, scan_out);

    // Power-on reset: all three together, each released after its own minimum. A core reset ahead
    // of the first digitizer reset lets the never-cleared sample index into the frame scheduler's
    // bookkeeping, which four-state simulation cannot clear again although any real value is
    // harmless, so the lone resets are applied to the running block.
    #3.0;
    rst_core_n = 1'b0;
    rst_dig_n = 1'b0;
    ahb_hresetn = 1'b0;
    fork
      begin
        #(fab_minimum);
        release_fab();
      end
      #(core_minimum) rst_core_n = 1'b1;
      #(dig_minimum) rst_dig_n = 1'b1;
    join
    observe("together", 1'b1);

    // Each reset alone in the running block
    #7.0 ahb_hresetn = 1'b0;
    #(fab_minimum);
    release_fab();
    observe("ahb_hresetn_alone", 1'b1);

    #11.0 rst_core_n = 1'b0;
    #(core_minimum) rst_core_n = 1'b1;
    observe("rst_core_n_alone", 1'b1);

    #13.0 rst_dig_n = 1'b0;
    #(dig_minimum) rst_dig_n = 1'b1;
    observe("rst_dig_n_alone", 1'b1);

    $display("XCHECK END");
    $finish;
  end

endmodule
