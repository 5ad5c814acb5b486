// Sample capture and FIFO on drifting clocks, with resets swept across pointer transfers
`timescale 1ps / 1ps

module fifo_tb;

  localparam int CORE_HALF_PS = 6250;
  localparam int DIG_HALF_PS = 31244;
  localparam int DIG_PERIOD_PS = 2 * DIG_HALF_PS;
  localparam int RESET_MIN_PS = 250000;
  localparam int OFFSETS = 24;
  localparam int HISTORY = 4096;

  logic clk_core = 1'b0;
  logic clk_dig = 1'b0;
  // Resets start high and fall at 1 ns, so that registers on gated clocks see the edge
  logic rst_core_n = 1'b1;
  logic rst_dig_n = 1'b1;

  initial begin
    #1000;
    rst_core_n = 1'b0;
    rst_dig_n = 1'b0;
  end
  logic [31:0] dig_data = '0;
  logic [3:0] dig_valid = '0;

  always #(CORE_HALF_PS) clk_core = !clk_core;
  always #(DIG_HALF_PS) clk_dig = !clk_dig;

  // Device: the top's reset synchronizers, capture and FIFO
  logic core_rst_n;
  logic dig_rst_n;
  logic core_in_reset;
  logic dig_in_reset;
  logic write_valid;
  logic [53:0] write_word;
  logic read_pop;
  logic read_available;
  logic [53:0] read_word;

  reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_dig_reset_sync (
    .clk(clk_dig),
    .rst_n_in(rst_dig_n),
    .test_mode(1'b0),
    .rst_n_out(dig_rst_n)
  );

  sample_capture u_sample_capture (
    .clk(clk_dig),
    .rst_n(dig_rst_n),
    .dig_data(dig_data),
    .dig_valid(dig_valid),
    .core_in_reset(core_in_reset),
    .write_valid(write_valid),
    .write_word(write_word)
  );

  sample_fifo u_sample_fifo (
    .clk_write(clk_dig),
    .rst_write_n(dig_rst_n),
    .write_valid(write_valid),
    .write_word(write_word),
    .core_in_reset(core_in_reset),
    .clk_read(clk_core),
    .rst_read_n(core_rst_n),
    .read_pop(read_pop),
    .read_available(read_available),
    .read_word(read_word),
    .dig_in_reset(dig_in_reset),
    .rst_core_n_raw(rst_core_n),
    .rst_dig_n_raw(rst_dig_n),
    .test_mode(1'b0),
    .test_enable(1'b0)
  );

  // Scoreboard: every accepted word in order, emptied where a reset lets the words in flight go
  int errors = 0;
  int checks = 0;
  int pushes = 0;
  int pops = 0;
  int drops = 0;
  int flagged = 0;
  int resets = 0;
  logic [53:0] expected[$];
  logic [35:0] history [HISTORY];
  int dig_edge = 0;
  logic drop_pending = 1'b0;
  int core_window = 0;
  int dig_window = 0;
  logic stall = 1'b0;
  int stall_drops = 0;
  int dig_count = 0;
  int last_full = -100;
  int core_window_edges = 0;
  int dig_window_edges = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ps ERROR %s", $time, message);
    end
  endtask

  function automatic logic [53:0] expected_word(input int index);
    logic [35:0] driven;
    logic [53:0] word;
    driven = history[(index + 3) % HISTORY];
    for (int t = 0; t < 4; t++) begin
      word[8*t +: 8] = driven[32 + t] ? driven[8*t +: 8] : 8'd128;
      word[32 + t] = !driven[32 + t];
    end
    word[36] = index % 32 == 0;
    word[52:37] = 16'(index >> 5);
    word[53] = 1'b0;
    return word;
  endfunction

  // Digitizer stimulus, changed on the falling edge before the edge that takes it
  always @(negedge clk_dig) begin
    dig_data <= $urandom;
    dig_valid <= ($urandom % 8 == 0) ? 4'($urandom) : 4'hF;
  end

  always @(posedge clk_dig) begin
    history[(rst_dig_n ? dig_edge + 1 : 0) % HISTORY] <= {dig_valid, dig_data};
  end

  // Write side monitor, on the values just before each clk_dig edge
  always @(posedge clk_dig) begin
    int edge_number;
    logic accepted;
    edge_number = rst_dig_n ? dig_edge + 1 : 0;
    dig_edge <= edge_number;
    dig_count++;
    if (expected.size() >= 8) begin
      last_full = dig_count;
    end
    accepted = u_sample_fifo.write_enable;

    // The write side must see a core reset within three edges and its end within five
    if (core_window == 1 && core_in_reset) begin
      core_window = 2;
      core_window_edges = 0;
    end else if (core_window == 2 && !core_in_reset) begin
      expected.delete();
      drop_pending = 1'b0;
      core_window = 0;
    end
    if (core_window != 0) begin
      core_window_edges = core_window == 1 || rst_core_n ? core_window_edges + 1 : 0;
      if (core_window_edges > (core_window == 1 ? 3 : 5)) begin
        fail($sformatf("core reset flag late in the digitizer domain (window state %0d)", core_window));
        core_window_edges = -1000;
      end
    end

    // Capture: sample 0 on the third edge after release, written on the fourth
    checks++;
    if (write_valid !== (edge_number >= 4 && !core_in_reset)) begin
      fail($sformatf("write_valid %b at digitizer edge %0d", write_valid, edge_number));
    end
    if (edge_number >= 4 && write_word !== expected_word(edge_number - 4)) begin
      fail($sformatf("sample %0d captured as %h, expected %h", edge_number - 4, write_word, expected_word(edge_number - 4)));
    end

    if (accepted) begin
      logic [53:0] word;
      if (core_window == 0 && dig_window == 0 && expected.size() >= 8) begin
        fail("write accepted into a full FIFO");
      end
      word = write_word;
      word[53] = drop_pending;
      expected.push_back(word);
      pushes++;
      drop_pending = 1'b0;
      if (expected.size() >= 8) begin
        last_full = dig_count;
      end
    end else if (write_valid) begin
      drops++;
      if (stall) begin
        stall_drops++;
      end
      // The write side sees the read pointer up to four digitizer cycles late
      if (core_window == 0 && dig_window == 0 && dig_count - last_full > 4) begin
        fail($sformatf("sample dropped with %0d words in the FIFO", expected.size()));
      end
      drop_pending = 1'b1;
    end
  end

  // Consumer: pops at most every other cycle, randomly paced
  logic pop_allowed = 1'b0;
  logic popped_last = 1'b0;

  assign read_pop = read_available && pop_allowed && !popped_last && !stall;

  always @(posedge clk_core) begin
    // The read side must see a digitizer reset within three edges and its end within five
    if (dig_window == 1 && dig_in_reset) begin
      expected.delete();
      dig_window = 2;
      dig_window_edges = 0;
    end else if (dig_window == 2 && !dig_in_reset) begin
      dig_window = 0;
    end
    if (dig_window != 0) begin
      dig_window_edges = dig_window == 1 || rst_dig_n ? dig_window_edges + 1 : 0;
      if (dig_window_edges > (dig_window == 1 ? 3 : 5)) begin
        fail($sformatf("digitizer reset flag late in the core domain (window state %0d)", dig_window));
        dig_window_edges = -1000;
      end
    end

    if (read_pop) begin
      checks++;
      pops++;
      if (core_window != 0 || dig_window == 2) begin
        fail($sformatf("pop of %h during a reset", read_word));
      end else if (expected.size() == 0) begin
        fail($sformatf("pop of %h with nothing written", read_word));
      end else begin
        if (read_word !== expected[0]) begin
          fail($sformatf("popped %h, expected %h", read_word, expected[0]));
        end
        if (read_word[53]) begin
          flagged++;
        end
        void'(expected.pop_front());
      end
    end
    popped_last <= read_pop;
    pop_allowed <= $urandom % 4 != 0;
  end

  // Resets, asserted on the raw ports between clock edges
  always @(negedge rst_core_n) begin
    if ($time > 1000) begin
      expected.delete();
      drop_pending = 1'b0;
      core_window = 1;
      core_window_edges = 0;
    end
  end

  always @(negedge rst_dig_n) begin
    if ($time > 1000) begin
      drop_pending = 1'b0;
      dig_window = 1;
      dig_window_edges = 0;
    end
  end

  task automatic traffic(input int dig_cycles);
    repeat (dig_cycles) @(posedge clk_dig);
  endtask

  task automatic pulse_reset(input bit core, input bit dig, input int offset_ps, input int length_ps);
    @(posedge clk_dig);
    #(offset_ps + 100);
    if (core) rst_core_n = 1'b0;
    if (dig) rst_dig_n = 1'b0;
    resets++;
    #(length_ps);
    rst_core_n = 1'b1;
    rst_dig_n = 1'b1;
  endtask

  task automatic stall_consumer(input int dig_cycles);
    int flagged_before;
    flagged_before = flagged;
    stall = 1'b1;
    stall_drops = 0;
    traffic(dig_cycles);
    stall = 1'b0;
    traffic(20);
    checks++;
    if (stall_drops == 0 || flagged != flagged_before + 1) begin
      fail($sformatf("stall of %0d cycles: %0d drops, %0d flagged words", dig_cycles, stall_drops, flagged - flagged_before));
    end
  endtask

  initial begin
    int step;
    int seed;
    step = DIG_PERIOD_PS / OFFSETS;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Both resets from power-up, then steady traffic
    #(RESET_MIN_PS + 3333);
    rst_core_n = 1'b1;
    #(17000);
    rst_dig_n = 1'b1;
    traffic(400);

    // Overflow: the consumer stops, the FIFO fills and drops, the next word is flagged
    stall_consumer(16);
    stall_consumer(40);
    traffic(50);

    // Each reset alone at every offset within a digitizer period, at the minimum length
    for (int offset = 0; offset < OFFSETS; offset++) begin
      pulse_reset(1'b1, 1'b0, offset * step, RESET_MIN_PS);
      traffic(40);
    end
    for (int offset = 0; offset < OFFSETS; offset++) begin
      pulse_reset(1'b0, 1'b1, offset * step, RESET_MIN_PS);
      traffic(40);
    end

    // Longer resets, both together, and one during an overflow
    for (int offset = 0; offset < OFFSETS; offset += 3) begin
      pulse_reset(1'b1, 1'b1, offset * step, RESET_MIN_PS + offset * 7919);
      traffic(40);
    end
    for (int offset = 0; offset < 8; offset++) begin
      pulse_reset(offset[0], !offset[0], offset * step + 1234, RESET_MIN_PS + $urandom % 400000);
      traffic(12 + offset);
    end
    fork
      stall_consumer(50);
      begin
        traffic(12);
        pulse_reset(1'b0, 1'b1, 5000, RESET_MIN_PS);
      end
    join
    traffic(60);
    stall_consumer(25);
    traffic(100);

    // Nothing may stay behind in the FIFO
    checks++;
    if (expected.size() > 3) begin
      fail($sformatf("%0d words never arrived", expected.size()));
    end

    $display("fifo_tb: %0d pushes, %0d pops, %0d drops, %0d flagged, %0d resets, %0d checks, %0d errors",
             pushes, pops, drops, flagged, resets, checks, errors);
    $display("fifo_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "fifo_tb failed");
    end
    $finish;
  end

endmodule
