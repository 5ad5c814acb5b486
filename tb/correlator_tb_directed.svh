// Directed runs of the correlator testbench: ahb and reset_min

  // Drive one bus cycle by hand from a drive time: the address phase given, then IDLE
  task automatic raw_cycle(input bit select, input logic [1:0] kind, input bit write, input logic [11:0] address,
                           input logic [31:0] data, input bit hold_ready_low);
    ahb_hsel = select;
    ahb_htrans = kind;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = WORD;
    hready_forced = hold_ready_low;
    @(posedge bus_clock);
    if (!ahb_hreadyout || ahb_hresp) fail($sformatf("HTRANS %0d with HSEL %0d not answered with zero-wait OKAY", kind, select));
    #1.0;
    hready_forced = 1'b0;
    drive_idle();
    ahb_hwdata = data;
    @(posedge bus_clock);
    if (!ahb_hreadyout || ahb_hresp) fail("bus cycle after an untaken address phase not zero-wait OKAY");
    #1.0;
    ahb_hwdata = '0;
  endtask

  task automatic wait_ns(input realtime span);
    realtime deadline = $realtime + span;
    while ($realtime < deadline) fab_cycles(1);
  endtask

  // Poll a register until (value & mask) == match, giving up after limit ns
  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] match,
                      input realtime limit, input string what, output logic [31:0] value);
    bit      error;
    realtime start = $realtime;
    forever begin
      reg_read(address, value, error);
      if (!error && (value & mask) == match) break;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: 0x%03h reads 0x%08h after %0.0f ns", what, address, value, limit));
        break;
      end
      fab_cycles(10);
    end
  endtask

  // Fabric write while a commit is pending must wait, and be in the next bundle
  task automatic shadow_write_during_commit(input logic [11:0] address, input logic [31:0] data);
    bus_acquire(1'b1);
    bus_list = {};
    bus_list.push_back(transfer(1'b1, COMMIT, 32'h1));
    bus_list.push_back(transfer(1'b1, COMMIT, 32'h1));
    bus_list.push_back(transfer(1'b0, COMMIT, 32'h0));
    bus_list.push_back(transfer(1'b1, IRQ_ENABLE, 32'h0));
    bus_list.push_back(transfer(1'b1, address, data));
    bus_list.push_back(transfer(1'b0, COMMIT, 32'h0));
    bus_list.push_back(transfer(1'b0, address, 32'h0));
    bus_run(1'b0);
    bus_release();
    foreach (bus_list[i]) note_write(bus_list[i]);
    if (bus_list[1].waits == 0) fail("second COMMIT write did not wait for the first commit to be taken");
    if (bus_list[2].data != 1) fail("COMMIT does not read 1 with a commit pending");
    if (bus_list[4].waits < 5) begin
      fail($sformatf("write of 0x%03h during a pending commit waited %0d cycles", address, bus_list[4].waits));
    end
    if (bus_list[5].data != 0) fail("COMMIT still reads 1 after a shadow write waited for it");
    if (bus_list[6].data != (data & register_mask(address))) fail($sformatf("0x%03h lost the write made during a commit", address));
    committed_length = mirror[INT_LENGTH[5:2]][15:0];
  endtask

  localparam realtime TEST_CLOCK_PERIOD = 50.0;
  // The first reset comes after an unknown number of core reads, and sets the count for the others
  localparam int      TEST_RESET_OFFSETS [7] = '{6, 0, 1, 2, 3, 4, 5};

  // Core reset of four test clock periods, the minimum once the synchronizers are bypassed, and core
  // reads back to back from `offset` cycles after the release. The first reads may get ERROR while the
  // host side still sees the reset, and every later read must return its own register.
  task automatic test_mode_core_reset(input int offset, output int served);
    string what = $sformatf("read %0d test clock cycles after a core reset in test mode", offset);
    bus_acquire(1'b1);
    to_drive_time();
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    if (offset > 0) fab_cycles(offset);
    bus_list = {};
    for (int i = 0; i < 4; i++) bus_list.push_back(transfer(1'b0, i % 2 == 0 ? DONE_COUNT : STATUS, 32'h0));
    bus_run(1'b0);
    bus_release();

    // FIFO_OVERFLOW is left out, because test mode feeds a sample every cycle
    served = 0;
    foreach (bus_list[i]) begin
      if (!bus_list[i].done || bus_list[i].error) continue;
      served++;
      if (bus_list[i].address == DONE_COUNT && bus_list[i].data != 0) begin
        fail($sformatf("DONE_COUNT %s: 0x%08h", what, bus_list[i].data));
      end
      if (bus_list[i].address == STATUS && (bus_list[i].data & 32'h0000_030F) != 32'h8) begin
        fail($sformatf("STATUS %s: 0x%08h", what, bus_list[i].data));
      end
    end
    if (served < 2) fail($sformatf("only %0d of 4 core reads served %s", served, what));
  endtask

  // Test mode puts clk_core on every tree. With clk_fab and clk_dig stopped, the fabric registers
  // must still answer, now on clk_core, and samples must still be taken.
  task automatic test_mode_clocks();
    logic [31:0] first;
    logic [31:0] last;
    realtime     functional_period;
    int          served;
    bus_acquire(1'b1);
    stream_source = SOURCE_HOLD;
    dig_valid = 4'h7;
    fab_running = 1'b0;
    dig_running = 1'b0;
    @(negedge clk_core);
    test_mode = 1'b1;
    bus_on_core = 1'b1;
    bus_release();
    fab_cycles(8);
    expect_write(DELAY0 + 12'h8, 32'h1A5, "test mode");
    expect_read(DELAY0 + 12'h8, 32'h1A5, "fabric register on clk_core in test mode");
    expect_read(ID, ID_VALUE, "test mode");
    read_core(BLANK_COUNT0 + 12'hC, first, "test mode");
    fab_cycles(200);
    read_core(BLANK_COUNT0 + 12'hC, last, "test mode");
    if (last <= first) fail("no sample taken in test mode with clk_dig stopped");

    // Minimum core resets with the first read at each cycle after the release. Every core read flips
    // the bridge's request toggle, so an odd count of reads since the last reset leaves it at 1 when
    // the next reset comes, which a read request synchronizer left unreset would replay.
    functional_period = core_period;
    core_period = TEST_CLOCK_PERIOD;
    fab_cycles(2);
    foreach (TEST_RESET_OFFSETS[i]) begin
      test_mode_core_reset(TEST_RESET_OFFSETS[i], served);
      if (served % 2 == 0) expect_read(STATUS, 32'h8, "read toggle at 1 in test mode", 32'h0000_030F);
      fab_cycles(4);
    end
    core_period = functional_period;
    @(negedge clk_core);
    test_mode = 1'b0;
    bus_on_core = 1'b0;
    fab_running = 1'b1;
    dig_running = 1'b1;
    fab_cycles(4);
  endtask

  // Constant samples make bin 0 follow from the window sums alone: the FFT's output position 0 is the
  // plain sum of its 64 inputs before the rounding by 2 bits, the split leaves bin 0 real, and phase 0
  // turns it by nothing. The levels put telescope 0 near +9,200 and telescope 3 near -7,200, so the
  // products see large operands of both signs.
  localparam int LEVELS [4] = '{200, 150, 104, 72};

  function automatic longint bin0_value(input int level);
    longint sum = 0;
    for (int j = 0; j < 64; j++) begin
      int weight = int'($floor(4095.0 * 0.5 * (1.0 - $cos(2.0 * 3.14159265358979 * j / 64.0)) + 0.5));
      // x at j = 16 and 48 is 8 * (level - 128) whichever way the rounding tie of w falls there
      sum += longint'(((level - 128) * weight + 128) >>> 8);
    end
    return (sum + 2) >>> 2;
  endfunction

  task automatic level_products();
    longint      value [4];
    longint      expected [16];
    logic [31:0] count;
    logic [31:0] word;
    int          pairs [6][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 2}, '{1, 3}, '{2, 3}};

    @(negedge clk_dig);
    stream_source = SOURCE_HOLD;
    dig_valid = 4'hF;
    for (int t = 0; t < 4; t++) dig_data[8 * t +: 8] = 8'(LEVELS[t]);

    for (int t = 0; t < 4; t++) begin
      value[t] = bin0_value(LEVELS[t]);
      expected[t] = 2 * ((value[t] * value[t] + 128) >>> 8);
    end
    for (int i = 0; i < 6; i++) begin
      expected[4 + 2 * i] = 2 * ((value[pairs[i][0]] * value[pairs[i][1]] + 128) >>> 8);
      expected[5 + 2 * i] = 0;
    end

    // Slopes do not turn bin 0
    for (int t = 0; t < 4; t++) begin
      expect_write(DELAY0 + 12'(4 * t), 32'h0, "levels");
      expect_write(SLOPE0 + 12'(4 * t), 32'(16'h3001 * (t + 1)), "levels");
    end
    expect_write(INT_LENGTH, 32'h2, "levels");
    commit_and_wait(32'h1, "levels");
    expect_write(CONTROL, 32'h1, "levels");
    wait_ns(12_000.0);

    // The one-frame integration still in flight when ENABLE fell has landed by now
    read_core(DONE_COUNT, count, "levels");
    pulse_tick();
    wait_done_count(count, 20_000.0, "levels", count);
    expect_write(CONTROL, 32'h0, "levels");

    // Every later integration holds the same words, so a completion during the reads changes nothing
    for (int i = 0; i < 16; i++) begin
      read_core(RESULT + 12'(4 * i), word, "levels");
      if (longint'($signed(word)) != expected[i]) begin
        fail($sformatf("bin 0 word %0d of constant levels: %0d, expected %0d", i, $signed(word), expected[i]));
      end
    end
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] other;
    logic [31:0] count;
    bit          error;
    bit          reached;
    realtime     start;
    logic [11:0] addresses [$];

    watchdog_ns = 800_000.0;
    power_on_reset(1'b1);
    wait_for_t(0, reached);
    fab_cycles(2);

    // Reset values, before the first frame starts
    expect_read(STATUS, 32'h8, "core reset value");
    expect_read(DONE_COUNT, 32'h0, "core reset value");
    expect_read(INT_FIRST_HOP, 32'h0, "core reset value");
    expect_read(SKIP_COUNT, 32'h0, "core reset value");
    expect_read(DISCARD_COUNT, 32'h0, "core reset value");
    expect_read(FRAME_COUNT, 32'h0, "core reset value");
    for (int i = 0; i < 4; i++) expect_read(BLANK_COUNT0 + 12'(4 * i), 32'h0, "core reset value");
    expect_fabric_reset_values("fabric reset value");

    // Read and write masks, W1C with nothing set, read-only ID
    for (int i = 0; i < 12; i++) begin
      logic [11:0] address = 12'(4 * i);
      if (address == IRQ_STATUS) continue;
      expect_write(address, 32'hFFFF_FFFF, "mask");
      expect_read(address, register_mask(address), "all ones masked");
      expect_write(address, 32'hA5A5_5A5A, "mask");
      expect_read(address, 32'hA5A5_5A5A & register_mask(address), "pattern masked");
      expect_write(address, address == INT_LENGTH ? 32'h1 : 32'h0, "mask");
    end
    expect_write(IRQ_STATUS, 32'hFFFF_FFFF, "W1C");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS with nothing to clear");
    expect_write(ID, 32'h0, "read-only ID");
    expect_read(ID, ID_VALUE, "ID after a write");
    expect_read(COMMIT, 32'h0, "COMMIT idle");

    // Undefined addresses read 0 and ignore writes
    addresses = '{12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h7FC, 12'h058, 12'h05C, 12'h070, 12'h07C};
    foreach (addresses[i]) begin
      transfer_t result;
      bus_single(transfer(1'b1, addresses[i], 32'hFFFF_FFFF), result);
      expect_read(addresses[i], 32'h0, "undefined address");
    end
    expect_fabric_mirror("after writes to undefined addresses");

    // Sizes and alignment
    addresses = '{CONTROL, DELAY0, COMMIT, STATUS, RESULT, 12'h038, RESULT + 12'h7FC};
    foreach (addresses[i]) begin
      for (int size = 0; size < 8; size++) begin
        if (size == int'(WORD)) continue;
        expect_error(1'b0, addresses[i], 3'(size), "size");
        expect_error(1'b1, addresses[i], 3'(size), "size");
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1'b0, addresses[i] + 12'(offset), WORD, "alignment");
        expect_error(1'b1, addresses[i] + 12'(offset), WORD, "alignment");
      end
      expect_error(1'b1, addresses[i] + 12'h1, 3'd0, "byte");
      expect_error(1'b1, addresses[i] + 12'h2, 3'd1, "halfword");
    end
    expect_fabric_mirror("after ERROR writes");
    expect_read(COMMIT, 32'h0, "no commit from an ERROR write");

    // Writes to the result window and the core registers
    addresses = '{RESULT, RESULT + 12'h7FC, RESULT + 12'h100, STATUS, DONE_COUNT, INT_FIRST_HOP, SKIP_COUNT,
                  DISCARD_COUNT, FRAME_COUNT, BLANK_COUNT0, BLANK_COUNT0 + 12'hC};
    foreach (addresses[i]) expect_error(1'b1, addresses[i], WORD, "write of a read-only core word");
    expect_read(STATUS, 32'h8, "STATUS after ERROR writes", 32'h0000_070D);
    expect_read(DONE_COUNT, 32'h0, "DONE_COUNT after ERROR writes");

    // IDLE, BUSY, HSEL low and HREADY low: no transfer is taken
    bus_acquire(1'b1);
    to_drive_time();
    raw_cycle(1'b1, IDLE, 1'b1, DELAY0, 32'h155, 1'b0);
    raw_cycle(1'b1, BUSY, 1'b1, DELAY0 + 12'h4, 32'h155, 1'b0);
    raw_cycle(1'b0, NONSEQ, 1'b1, DELAY0 + 12'h8, 32'h155, 1'b0);
    raw_cycle(1'b1, NONSEQ, 1'b1, SLOPE0, 32'h155, 1'b1);
    raw_cycle(1'b0, NONSEQ, 1'b0, STATUS, 32'h0, 1'b0);
    raw_cycle(1'b1, BUSY, 1'b0, RESULT, 32'h0, 1'b0);
    bus_release();
    expect_fabric_mirror("after IDLE, BUSY, unselected and HREADY-low cycles");

    // Commit: COMMIT reads 1 until the core takes the bundle
    for (int i = 0; i < 4; i++) begin
      expect_write(DELAY0 + 12'(4 * i), 32'(100 * i + 7), "shadow");
      expect_write(SLOPE0 + 12'(4 * i), 32'(4099 * i + 3), "shadow");
    end
    expect_write(INT_LENGTH, 32'h2, "shadow");
    bus_acquire(1'b1);
    bus_list = {};
    bus_list.push_back(transfer(1'b1, COMMIT, 32'h1));
    bus_list.push_back(transfer(1'b0, COMMIT, 32'h0));
    bus_run(1'b0);
    bus_release();
    if (bus_list[1].data != 1) fail("COMMIT does not read 1 right after a commit");
    poll(COMMIT, 32'h1, 32'h0, 10_000.0, "first commit", value);
    committed_length = 16'd2;
    shadow_write_during_commit(DELAY0, 32'h3A5);
    shadow_write_during_commit(SLOPE0 + 12'hC, 32'h8001);
    shadow_write_during_commit(INT_LENGTH, 32'h1);
    poll(COMMIT, 32'h1, 32'h0, 10_000.0, "commits settle", value);

    // A digitizer reset leaves every register access to be served normally
    @(negedge clk_dig);
    rst_dig_n = 1'b0;
    fab_cycles(4);
    read_core(STATUS, value, "during digitizer reset");
    read_core(FRAME_COUNT, value, "during digitizer reset");
    expect_read(CONTROL, mirror[0], "during digitizer reset");
    wait_ns(260.0);
    @(negedge clk_dig);
    rst_dig_n = 1'b1;

    // Core reset: ERROR for what needs the core, a pending commit is lost, a tick is ignored
    expect_write(CONTROL, 32'h1, "enable before core reset");
    bus_acquire(1'b1);
    bus_list = {};
    bus_list.push_back(transfer(1'b1, COMMIT, 32'h1));
    bus_list.push_back(transfer(1'b1, COMMIT, 32'h1));
    bus_list.push_back(transfer(1'b0, COMMIT, 32'h0));
    bus_run(1'b0);
    if (bus_list[2].data != 1) fail("COMMIT does not read 1 with a second commit pending");
    rst_core_n = 1'b0;
    start = $realtime;
    bus_release();
    fork pulse_tick(); join_none
    fab_cycles(4);
    expect_read(COMMIT, 32'h0, "pending commit lost in a core reset");
    expect_error(1'b0, STATUS, WORD, "core register during core reset");
    expect_error(1'b0, RESULT + 12'h44, WORD, "result during core reset");
    expect_error(1'b1, COMMIT, WORD, "COMMIT during core reset");
    expect_read(COMMIT, 32'h0, "COMMIT after an ERROR commit");
    expect_read(CONTROL, 32'h1, "fabric register during core reset");
    expect_read(12'h058, 32'h0, "undefined core word during core reset");
    expect_read(12'h038, 32'h0, "undefined word during core reset");
    fork pulse_tick(); join_none
    wait_ns(260.0 - ($realtime - start));
    bus_acquire(1'b1);
    to_drive_time();
    rst_core_n = 1'b1;
    committed_length = 16'd1;
    bus_list = {};
    bus_list.push_back(transfer(1'b0, DONE_COUNT, 32'h0));
    bus_list.push_back(transfer(1'b0, CONTROL, 32'h0));
    bus_run(1'b0);
    bus_release();
    if (!bus_list[0].error && bus_list[0].data != 0) fail("DONE_COUNT not 0 right after a core reset");
    if (bus_list[1].error || bus_list[1].data != 1) fail("CONTROL not served right after a core reset");
    fab_cycles(8);
    expect_read(DONE_COUNT, 32'h0, "after core reset");
    expect_read(STATUS, 32'h9, "after core reset, enabled", 32'h0000_070D);

    // The core enters reset during the wait states of a read
    fork
      begin
        transfer_t result;
        bus_single(transfer(1'b0, RESULT + 12'h40, 32'h0), result);
        if (!result.error) fail("result read not ERROR when the core entered reset during its wait states");
      end
      begin
        fab_cycles(4);
        rst_core_n = 1'b0;
      end
    join
    wait_ns(260.0);
    rst_core_n = 1'b1;
    fab_cycles(8);

    // The core enters reset while a second COMMIT waits for the first to be taken
    bus_acquire(1'b1);
    bus_list = {};
    bus_list.push_back(transfer(1'b1, COMMIT, 32'h1));
    bus_list.push_back(transfer(1'b1, COMMIT, 32'h1));
    fork
      bus_run(1'b0);
      begin
        fab_cycles(3);
        rst_core_n = 1'b0;
        start = $realtime;
      end
    join
    bus_release();
    if (bus_list[0].error) fail("first COMMIT before the core reset got ERROR");
    if (!bus_list[1].error) fail("COMMIT waiting on a pending commit not ERROR when the core entered reset");
    wait_ns(260.0 - ($realtime - start));
    rst_core_n = 1'b1;
    committed_length = 16'd1;
    fab_cycles(8);
    expect_read(COMMIT, 32'h0, "commits lost in a core reset");

    // Fabric reset with a core read in flight, and a write and a read in its first cycle
    bus_acquire(1'b1);
    bus_list = {};
    bus_list.push_back(transfer(1'b0, STATUS, 32'h0));
    fork
      bus_run(1'b0);
      begin
        fab_cycles(3);
        ahb_hresetn = 1'b0;
        mirror_reset();
      end
    join
    if (!bus_list[0].aborted) fail("read in flight when ahb_hresetn fell was not dropped");
    fab_cycles(4);
    release_fabric_with_access();
    bus_release();
    expect_read(DONE_COUNT, 32'h0, "first core read after ahb_hresetn (no stale STATUS)");
    expect_fabric_reset_values("after ahb_hresetn");
    if (irq_done) fail("irq_done high after ahb_hresetn");

    // Fill with ENABLE set but no tick since the one during the core reset: no integration
    expect_write(INT_LENGTH, 32'h1, "one-frame integrations");
    commit_and_wait(32'h1, "one-frame integrations");
    expect_write(CONTROL, 32'h1, "enable");
    wait_ns(70_000.0);
    read_core(STATUS, value, "after fill without tick");
    if (value[STATUS_INTEGRATING]) fail("integration started without a tick after the core reset");
    if (!value[STATUS_FILLED]) fail("FILLED not set 70 us after the core reset");
    expect_read(DONE_COUNT, 32'h0, "no integration without a tick");

    // Tick: one-frame integrations back to back, DONE and then OVERRUN with the interrupt masked
    pulse_tick();
    poll(IRQ_STATUS, 32'h1, 32'h1, 12_000.0, "first done", value);
    if (irq_done) fail("irq_done high with IRQ_ENABLE clear");
    read_core(DONE_COUNT, count, "half");
    read_core(STATUS, value, "half");
    read_core(DONE_COUNT, other, "half");
    if (count == 0) fail("DONE set with DONE_COUNT 0");
    if (count == other && value[STATUS_HALF] != !count[0]) begin
      fail($sformatf("STATUS.HALF %0d after %0d completions", value[STATUS_HALF], count));
    end
    wait_ns(4_500.0);
    expect_read(IRQ_STATUS, 32'h3, "OVERRUN after a second completion with DONE set");
    expect_write(CONTROL, 32'h0, "disable");
    wait_ns(8_000.0);
    read_core(DONE_COUNT, count, "stopped");
    read_core(STATUS, value, "stopped");
    if (value[STATUS_INTEGRATING] || value[STATUS_ENABLE]) fail($sformatf("STATUS 0x%08h after ENABLE cleared", value));
    wait_ns(4_000.0);
    expect_read(DONE_COUNT, count, "no completion with ENABLE clear");

    // Interrupt enable and write-one-to-clear
    expect_write(IRQ_ENABLE, 32'h1, "interrupt");
    fab_cycles(2);
    if (!irq_done) fail("irq_done low with DONE and IRQ_ENABLE set");
    expect_write(IRQ_STATUS, 32'h0, "W1C");
    expect_read(IRQ_STATUS, 32'h3, "writing 0 clears nothing");
    expect_write(IRQ_STATUS, 32'h2, "W1C");
    expect_read(IRQ_STATUS, 32'h1, "OVERRUN cleared alone");
    fab_cycles(2);
    if (!irq_done) fail("irq_done fell when OVERRUN was cleared");
    expect_write(IRQ_ENABLE, 32'h0, "interrupt");
    fab_cycles(2);
    if (irq_done) fail("irq_done high after IRQ_ENABLE cleared");
    expect_write(IRQ_ENABLE, 32'h1, "interrupt");
    expect_write(IRQ_STATUS, 32'h1, "W1C");
    expect_read(IRQ_STATUS, 32'h0, "DONE cleared");
    fab_cycles(2);
    if (irq_done) fail("irq_done high after DONE cleared");
    expect_write(IRQ_ENABLE, 32'h0, "interrupt");

    // Results are stable with nothing integrating
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address = RESULT + 12'(4 * (i * 133 % RESULT_WORDS));
      read_core(address, value, "result");
      read_core(address, other, "result");
      if (value != other) fail($sformatf("result 0x%03h changed from 0x%08h to 0x%08h while idle", address, value, other));
    end

    // A tick while ENABLE is 0 is ignored
    pulse_tick();
    wait_ns(6_000.0);
    read_core(STATUS, value, "tick while disabled");
    if (value[STATUS_INTEGRATING]) fail("tick while ENABLE is 0 started an integration");
    expect_read(DONE_COUNT, count, "tick while disabled");

    // ENABLE cleared during an integration aborts it
    expect_write(INT_LENGTH, 32'h8, "eight-frame integrations");
    commit_and_wait(32'h1, "eight-frame integrations");
    expect_write(CONTROL, 32'h1, "enable");
    wait_ns(6_000.0);
    read_core(STATUS, value, "enable without tick");
    if (value[STATUS_INTEGRATING]) fail("integration started on ENABLE without a tick");
    pulse_tick();
    poll(STATUS, 32'h4, 32'h4, 8_000.0, "integration start", value);
    wait_ns(2_500.0);
    expect_write(CONTROL, 32'h0, "disable mid-integration");
    fab_cycles(12);
    read_core(STATUS, value, "abort");
    if (!value[STATUS_ABORTED]) fail("ABORTED not set when ENABLE fell mid-integration");
    if (value[STATUS_INTEGRATING]) fail("INTEGRATING still set after the abort");
    wait_ns(20_000.0);
    expect_read(DONE_COUNT, count, "aborted integration never completes");

    // COMMIT[1] clears the counters and sticky bits
    commit_and_wait(32'h2, "clear");
    expect_read(DONE_COUNT, 32'h0, "after clear");
    expect_read(SKIP_COUNT, 32'h0, "after clear");
    expect_read(DISCARD_COUNT, 32'h0, "after clear");
    for (int i = 0; i < 4; i++) expect_read(BLANK_COUNT0 + 12'(4 * i), 32'h0, "valid samples are not blanked");
    expect_read(STATUS, 32'h0, "sticky bits after clear", 32'h0000_0700);
    read_core(FRAME_COUNT, value, "after clear");
    if (value > 2) fail($sformatf("FRAME_COUNT %0d right after a clear", value));

    // INT_LENGTH 0 counts as 1
    expect_write(INT_LENGTH, 32'h0, "zero length");
    commit_and_wait(32'h1, "zero length");
    wait_ns(5_000.0);
    expect_write(CONTROL, 32'h1, "enable");
    fab_cycles(4);
    pulse_tick();
    poll(DONE_COUNT, 32'hFFFF_FFFF, 32'h1, 12_000.0, "zero-length integration", value);
    wait_ns(8_000.0);
    read_core(DONE_COUNT, other, "zero length");
    if (other < value + 3 || other > value + 5) begin
      fail($sformatf("%0d completions in 8 us with INT_LENGTH 0, expected 4", other - value));
    end
    expect_write(CONTROL, 32'h0, "disable");
    fab_cycles(20);
    level_products();
    test_mode_clocks();
    $display("ahb: %0d transfers checked", transfers_checked);
    report_core_reads();
  endtask

  // reset_min: random state, then each reset at its minimum length
  localparam realtime CORE_RESET_MIN = 250.0;
  localparam realtime DIG_RESET_MIN = 250.0;
  localparam int      FAB_RESET_MIN_CYCLES = 4;
  localparam int      BLANK_WINDOW_START = 12;
  localparam int      BLANK_WINDOW_LENGTH = 20;
  localparam int      COUNT_EDGES = 40;

  bit background_on = 1'b0;
  bit traffic_writes = 1'b1;

  task automatic background_reads();
    logic [31:0] value;
    bit          error;
    logic [11:0] address;
    while (background_on) begin
      case (random_below(4))
        0: address = STATUS + 12'(4 * random_below(6));
        1: address = BLANK_COUNT0 + 12'(4 * random_below(4));
        default: address = RESULT + 12'(4 * random_below(RESULT_WORDS));
      endcase
      reg_read(address, value, error, 1'b0);
      fab_cycles(random_below(8));
    end
  endtask

  // Random shadow registers, length, interrupt enable and a commit left pending, then a tick
  task automatic random_configuration(input bit may_enable);
    bit error;
    for (int i = 0; i < 4; i++) begin
      reg_write(DELAY0 + 12'(4 * i), random_word(), error);
      reg_write(SLOPE0 + 12'(4 * i), random_word(), error);
    end
    reg_write(INT_LENGTH, 32'(1 + random_below(3)), error);
    reg_write(IRQ_ENABLE, random_word(), error);
    reg_write(CONTROL, {31'h0, may_enable && random_below(4) != 0}, error);
    reg_write(COMMIT, 32'h1, error);
    committed_length = mirror[INT_LENGTH[5:2]][15:0];
    if (random_below(2) != 0) fork pulse_tick(); join_none
  endtask

  // Stop clk_dig low once it has made `edges` rising edges after `from`, then let the core drain the FIFO
  task automatic run_dig_until(input int from, input int edges);
    while (dig_edges < from + edges) @(negedge clk_dig);
    dig_running = 1'b0;
    fab_cycles(20);
  endtask

  task automatic start_dig();
    dig_running = 1'b1;
    @(posedge clk_dig);
  endtask

  // After a release at edge count `released`, telescope 3 is valid except for a window of
  // BLANK_WINDOW_LENGTH samples well clear of both ends, so its blank count is exact whatever the
  // pipeline depth. Before the release every sample is blanked, so a replayed stale FIFO word shows.
  function automatic void open_blank_window(input int released);
    blank_all = 1'b0;
    blank_start = released + BLANK_WINDOW_START;
    blank_end = released + BLANK_WINDOW_START + BLANK_WINDOW_LENGTH;
  endfunction

  task automatic check_blank_count(input logic [31:0] base, input string what);
    logic [31:0] value;
    read_core(BLANK_COUNT0 + 12'hC, value, what);
    if (value - base != BLANK_WINDOW_LENGTH) begin
      fail($sformatf("%s: BLANK_COUNT3 grew by %0d, %0d samples were blanked", what, value - base, BLANK_WINDOW_LENGTH));
    end
  endtask

  task automatic resume_check(input string what, input bit may_enable = 1'b1);
    logic [31:0] value;
    random_configuration(may_enable);
    commit_and_wait(32'h1, what, 20_000.0);
    expect_fabric_mirror(what);
    read_core(STATUS, value, what);
    if (value[STATUS_FIFO_OVERFLOW]) fail($sformatf("%s: FIFO_OVERFLOW set", what));
  endtask

  // Pulse rst_core_n and/or rst_dig_n low for exactly `span` ns while the transfers of bus_list run.
  // The caller owns the bus, so the first transfer after the release is in the first clk_fab cycle
  // unless those transfers outlast the reset.
  realtime reset_released = 0.0;
  int      late_first_cycles = 0;

  task automatic reset_pulse(input bit core, input bit dig, input realtime span);
    if (core) rst_core_n = 1'b0;
    if (dig) rst_dig_n = 1'b0;
    fork
      bus_run(1'b0);
      begin
        #(span);
        if (core) rst_core_n = 1'b1;
        if (dig) rst_dig_n = 1'b1;
        reset_released = $realtime;
      end
    join
  endtask

  task automatic first_cycle_reads(input string what);
    bit late = $realtime > reset_released + 0.001;
    if (late) late_first_cycles++;
    bus_list = {};
    bus_list.push_back(transfer(1'b0, DONE_COUNT, 32'h0));
    bus_list.push_back(transfer(1'b0, CONTROL, 32'h0));
    bus_run(1'b0);
    if (!late && bus_list[0].issued - reset_released > fab_period + 1.5) fail($sformatf("%s: first transfer late", what));
    if (!bus_list[1].done || bus_list[1].error || bus_list[1].data != mirror[0]) begin
      fail($sformatf("%s: CONTROL not served in the first cycle", what));
    end
  endtask

  task automatic sweep_core_reset(input realtime offset);
    int          released;
    logic [31:0] value;
    string       what = $sformatf("core reset released %0.1f ns after a clk_dig edge", offset);
    blank_all = 1'b1;
    bus_acquire(1'b1);
    @(posedge clk_dig);
    #(offset);
    committed_length = 16'd1;
    bus_list = {};
    bus_list.push_back(transfer(1'b0, RESULT + 12'(4 * random_below(RESULT_WORDS)), 32'h0));
    bus_list.push_back(transfer(1'b0, CONTROL, 32'h0));
    reset_pulse(1'b1, 1'b0, CORE_RESET_MIN);
    released = dig_edges;
    open_blank_window(released);
    first_cycle_reads(what);
    bus_release();
    if (!bus_list[0].error && bus_list[0].data != 0) fail($sformatf("%s: DONE_COUNT %0d", what, bus_list[0].data));
    run_dig_until(released, COUNT_EDGES);
    check_blank_count(0, what);
    read_core(STATUS, value, what);
    if (value[10:8] != 0) fail($sformatf("%s: STATUS 0x%08h", what, value));
    expect_read(DONE_COUNT, 32'h0, what);
    blank_all = 1'b1;
    start_dig();
  endtask

  task automatic sweep_dig_reset(input realtime offset);
    int          released;
    logic [31:0] base;
    string       what = $sformatf("digitizer reset released %0.1f ns after a clk_dig edge", offset);
    // Valid samples in the capture pipeline only, stale blanked words in the rest of the FIFO
    blank_all = 1'b0;
    blank_start = 0;
    blank_end = 0;
    repeat (3) @(negedge clk_dig);
    dig_running = 1'b0;
    fab_cycles(20);
    read_core(BLANK_COUNT0 + 12'hC, base, what);
    bus_acquire(1'b1);
    start_dig();
    #(offset);
    bus_list = {};
    bus_list.push_back(transfer(1'b0, CONTROL, 32'h0));
    bus_list.push_back(transfer(1'b0, IRQ_ENABLE, 32'h0));
    reset_pulse(1'b0, 1'b1, DIG_RESET_MIN);
    if (bus_list[0].error || bus_list[1].error) fail($sformatf("%s: register access during the reset got ERROR", what));
    released = dig_edges;
    open_blank_window(released);
    first_cycle_reads(what);
    bus_release();
    if (bus_list[0].error) fail($sformatf("%s: DONE_COUNT read got ERROR", what));
    run_dig_until(released, COUNT_EDGES);
    check_blank_count(base, what);
    blank_all = 1'b1;
    start_dig();
  endtask

  task automatic sweep_fab_reset(input int cycles);
    logic [31:0] count;
    realtime     asserted;
    string       what = $sformatf("ahb_hresetn %0d cycles into a result read", cycles);
    read_core(DONE_COUNT, count, what);
    bus_acquire(1'b1);
    bus_list = {};
    bus_list.push_back(transfer(1'b0, RESULT + 12'(4 * random_below(RESULT_WORDS)), 32'h0));
    fork
      bus_run(1'b0);
      begin
        repeat (cycles) @(posedge clk_fab);
        #1.0;
        ahb_hresetn = 1'b0;
        asserted = $realtime;
        mirror_reset();
      end
    join
    // The read may end before the reset, so the minimum length counts from the assertion
    while ($realtime < asserted + FAB_RESET_MIN_CYCLES * fab_period - 0.5) fab_cycles(1);
    release_fabric_with_access();
    bus_list = {};
    bus_list.push_back(transfer(1'b0, DONE_COUNT, 32'h0));
    bus_run(1'b0);
    bus_release();
    if (bus_list[0].error || bus_list[0].data != count) begin
      fail($sformatf("%s: DONE_COUNT reads 0x%08h, expected %0d", what, bus_list[0].data, count));
    end
    expect_fabric_reset_values(what);
    if (irq_done) fail($sformatf("%s: irq_done high", what));
  endtask

  task automatic sweep_all_resets(input realtime offset);
    int          released;
    realtime     asserted;
    logic [31:0] value;
    string       what = $sformatf("all resets released %0.1f ns after a clk_dig edge", offset);
    blank_all = 1'b1;
    @(posedge clk_dig);
    #(offset);
    rst_core_n = 1'b0;
    rst_dig_n = 1'b0;
    asserted = $realtime;
    to_drive_time();
    ahb_hresetn = 1'b0;
    mirror_reset();
    committed_length = 16'd1;
    done_seen = 0;
    bus_acquire(1'b1);
    if ($realtime < asserted + CORE_RESET_MIN) #(asserted + CORE_RESET_MIN - $realtime);
    else fail($sformatf("%s: bus not free during the reset", what));
    rst_core_n = 1'b1;
    rst_dig_n = 1'b1;
    released = dig_edges;
    open_blank_window(released);
    release_fabric_with_access();
    bus_release();
    expect_fabric_reset_values(what);
    expect_read(STATUS, 32'h8, what);
    expect_read(DONE_COUNT, 32'h0, what);
    expect_read(SKIP_COUNT, 32'h0, what);
    expect_read(DISCARD_COUNT, 32'h0, what);
    read_core(FRAME_COUNT, value, what);
    if (value > 1) fail($sformatf("%s: FRAME_COUNT %0d", what, value));
    run_dig_until(released, COUNT_EDGES);
    check_blank_count(0, what);
    blank_all = 1'b1;
    start_dig();
  endtask

  task automatic run_reset_min();
    logic [31:0] value;
    logic [31:0] later;
    watchdog_ns = 2_000_000.0;
    stream_source = SOURCE_RANDOM;
    blank_all = 1'b1;
    power_on_reset(1'b0);
    random_configuration(1'b1);
    background_on = 1'b1;
    fork background_reads(); join_none

    // Core reset alone, released at every 2.5 ns across one clk_dig period (five clk_core periods)
    for (int step = 0; step < 25; step++) begin
      random_configuration(1'b1);
      wait_ns(200.0 + random_below(800));
      sweep_core_reset(2.5 * step);
      resume_check($sformatf("commit after core reset %0d", step));
    end

    // Digitizer reset alone, likewise
    for (int step = 0; step < 25; step++) begin
      random_configuration(1'b1);
      wait_ns(200.0 + random_below(800));
      sweep_dig_reset(2.5 * step);
      resume_check($sformatf("commit after digitizer reset %0d", step));
    end

    // Fabric reset alone, asserted in each clk_fab cycle of a result read. clk_fab walks through five
    // clk_core phases every five cycles. ENABLE stays 0, so DONE_COUNT must not move.
    background_on = 1'b0;
    expect_write(CONTROL, 32'h0, "disable for the fabric sweep");
    wait_ns(8_000.0);
    for (int cycles = 1; cycles <= 16; cycles++) begin
      sweep_fab_reset(cycles);
      resume_check($sformatf("commit after ahb_hresetn %0d", cycles), 1'b0);
    end

    // All three together
    background_on = 1'b1;
    fork background_reads(); join_none
    for (int step = 0; step < 13; step++) begin
      random_configuration(1'b1);
      wait_ns(200.0 + random_below(800));
      sweep_all_resets(5.0 * step);
      resume_check($sformatf("commit after all resets %0d", step));
    end
    background_on = 1'b0;
    wait_ns(1_000.0);

    // Frames still start
    read_core(FRAME_COUNT, value, "end");
    wait_ns(8_000.0);
    read_core(FRAME_COUNT, later, "end");
    if (later < value + 3) fail($sformatf("FRAME_COUNT went from %0d to %0d in 8 us", value, later));
    if (late_first_cycles >= 50) fail("no transfer right after a core or digitizer reset release");
    background_on = 1'b0;

    // The model's case, from all three resets at once
    load_case(1'b1);
    if (failures == 0) run_case(1'b0);
    $display("reset_min: %0d transfers checked, %0d releases without a first-cycle transfer", transfers_checked,
             late_first_cycles);
    report_core_reads();
  endtask

  // fifo_overflow, after the case: the lines never fill at 50 MHz, so clk_dig returns to 16 MHz with a
  // stream that repeats every hop. Every clean frame then gives the same products and every
  // integration of one length the same words. A burst at 50 MHz breaks one integration off, and the
  // integration after the refill must match the one before.
  task automatic wait_done_count(input logic [31:0] above, input realtime limit, input string what,
                                 output logic [31:0] value);
    bit      error;
    realtime start = $realtime;
    forever begin
      reg_read(DONE_COUNT, value, error);
      if (!error && value > above) break;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: DONE_COUNT still %0d after %0.0f ns", what, value, limit));
        break;
      end
      wait_ns(500.0);
    end
  endtask

  // The first integration after a tick starts no earlier than frame tick_hop - 2, which may still be
  // waiting for its last words when the tick comes early in a hop, and ends before the done.
  // INT_FIRST_HOP holds the hop number modulo 2^16.
  task automatic check_first_hop(input int tick_hop, input int frames, input string what);
    logic [31:0] first_hop;
    int          done_hop = current_t() / 32;
    int          earliest = tick_hop - 2;
    read_core(INT_FIRST_HOP, first_hop, what);
    if (first_hop[31:16] != 0 || int'(16'(first_hop[15:0] - 16'(earliest))) > done_hop - frames - earliest) begin
      fail($sformatf("%s: INT_FIRST_HOP %0d, the tick was in hop %0d and the done came in hop %0d (modulo 65536: %0d and %0d)",
                     what, first_hop, tick_hop, done_hop, tick_hop % 65536, done_hop % 65536));
    end
  endtask

  // Let the digitizer side alone run to sample `target` with clk_core and clk_fab stopped. The FIFO
  // stays full and drops every sample, so this is a quick way to large hop numbers.
  task automatic skip_to_sample(input int target);
    realtime period = dig_period;
    bus_acquire(1'b1);
    dig_period = 1.0;
    core_running = 1'b0;
    fab_running = 1'b0;
    @(negedge clk_dig);
    if (current_t() < target - 8) #((target - 8 - current_t()) * dig_period);
    while (current_t() < target) @(negedge clk_dig);
    dig_period = period;
    core_running = 1'b1;
    fab_running = 1'b1;
    fab_cycles(2);
    bus_release();
  endtask

  localparam int FAST_HOP = 16'h9010;

  task automatic overflow_during_integration();
    int          tick_hop;
    logic [31:0] reference [64];
    logic [31:0] value;
    logic [31:0] count;
    bit          nonzero = 1'b0;

    stream_stop_t = 1 << 30;
    stream_source = SOURCE_HOP_PATTERN;
    dig_running = 1'b1;
    dig_period = 62.5;
    watchdog_ns = $realtime + 4_000_000.0;

    // Hop numbers with bits 15 and 12 set
    skip_to_sample(FAST_HOP * 32);

    for (int i = 0; i < 4; i++) begin
      expect_write(DELAY0 + 12'(4 * i), 32'h0, "pattern");
      expect_write(SLOPE0 + 12'(4 * i), 32'h0, "pattern");
    end
    expect_write(INT_LENGTH, 32'h8, "pattern");
    commit_and_wait(32'h1, "pattern");
    expect_write(CONTROL, 32'h1, "pattern");
    wait_ns(6_000.0);
    tick_hop = current_t() / 32;
    pulse_tick();
    wait_done_count(32'h0, 120_000.0, "first integration at 16 MHz", count);
    check_first_hop(tick_hop, 8, "first integration at 16 MHz");

    // Reference words of bins 0 to 3
    for (int i = 0; i < 64; i++) begin
      read_core(RESULT + 12'(4 * i), reference[i], "reference");
      nonzero |= reference[i] != 0;
    end
    if (!nonzero) fail("the hop pattern gives all-zero results");

    // Clear, wait for a completion, then a 4 us burst a quarter into the next integration
    commit_and_wait(32'h2, "clear before the burst");
    expect_read(STATUS, 32'h0, "sticky bits cleared", 32'h0000_0700);
    wait_done_count(32'h0, 40_000.0, "completion before the burst", count);
    wait_ns(4_000.0);
    read_core(STATUS, value, "before the burst");
    if (!value[STATUS_INTEGRATING]) fail("not integrating before the burst");
    dig_period = 20.0;
    wait_ns(4_000.0);
    dig_period = 62.5;
    wait_ns(2_000.0);
    read_core(DONE_COUNT, count, "after the burst");
    read_core(STATUS, value, "after the burst");
    if (!value[STATUS_FIFO_OVERFLOW]) fail("FIFO_OVERFLOW not set by a burst at 50 MHz");
    if (!value[STATUS_ABORTED]) fail("ABORTED not set by a FIFO overflow during an integration");
    if (value[STATUS_INTEGRATING]) fail("still INTEGRATING after the FIFO overflow");
    wait_ns(20_000.0);
    expect_read(DONE_COUNT, count, "aborted integration never completes");

    // Refill, a new integration, and the same words as before the burst
    wait_ns(60_000.0);
    tick_hop = current_t() / 32;
    pulse_tick();
    wait_done_count(count, 60_000.0, "integration after the overflow", value);
    check_first_hop(tick_hop, 8, "integration after the overflow");
    for (int i = 0; i < 64; i++) begin
      read_core(RESULT + 12'(4 * i), value, "after the overflow");
      if (value != reference[i]) begin
        fail($sformatf("bin %0d word %0d after the overflow: 0x%08h, before it 0x%08h", i / 16, i % 16, value,
                       reference[i]));
      end
    end

    first_hop_through_each_entry();
  endtask

  // A core reset restarts the FIFO's write pointer while the sample index runs on, so releasing it
  // at eight successive samples of a hop passes the first-of-hop words through each of the eight
  // entries in turn. Every release is followed by a one-frame integration whose first hop, with
  // bit 15 set, is checked.
  task automatic first_hop_through_each_entry();
    int          release_t;
    int          tick_hop;
    logic [31:0] count;
    string       what;
    for (int offset = 0; offset < 8; offset++) begin
      what = $sformatf("core reset released %0d samples into a hop", offset);

      // Count clk_dig edges here, because wait_for_t returns at once after the case stream has stopped
      release_t = (current_t() / 32 + 2) * 32 + offset;
      while (current_t() < release_t - 5) @(negedge clk_dig);
      rst_core_n = 1'b0;
      while (current_t() < release_t) @(negedge clk_dig);
      rst_core_n = 1'b1;
      committed_length = 16'd1;

      wait_ns(1_000.0);
      tick_hop = current_t() / 32;
      pulse_tick();
      wait_done_count(32'h0, 100_000.0, what, count);
      check_first_hop(tick_hop, 1, what);
    end
  endtask
