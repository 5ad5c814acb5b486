// Minimum-length resets swept over the transfers between clocks, the second part of reset_min

  localparam realtime CROSSING_STEP = 2.5;
  localparam int      CORE_SWEEP_STEPS = 88;
  localparam int      FAB_SWEEP_CYCLES = 12;
  localparam int      FAB_PHASES = 5;
  localparam int      RELEASE_SWEEP_CYCLES = 6;
  localparam int      BLANKS_BEFORE_CLEAR = 24;
  localparam realtime HOP_PERIOD = 2000.0;
  localparam int      DONE_SWEEP_FIRST = -13;
  localparam int      DONE_SWEEP_LAST = 2;
  localparam int      DONE_CORE_FIRST = -4;
  localparam int      DONE_CORE_LAST = 0;
  localparam int      DONE_WINDOWS = 4;
  localparam int      DONE_SUBCYCLE_EDGE = -4;
  localparam logic [31:0] STATUS_STEADY_MASK = 32'h0000_070D;

  realtime done_reference = 0.0;
  int      handshake_points = 0;
  int      done_points = 0;
  int      done_events_dropped = 0;

  // Start on a clk_fab edge of the given phase against clk_core. A clk_fab edge at a multiple of
  // 100 ns is also a clk_core edge, and the next four come 7.5, 2.5, 10 and 5 ns after one.
  task automatic to_fab_phase(input int phase);
    to_drive_time();
    while (int'(fab_edge_time / fab_period) % FAB_PHASES != phase) fab_cycles(1);
  endtask

  task automatic to_time(input realtime target);
    to_drive_time();
    while ($realtime < target - 0.5) fab_cycles(1);
  endtask

  // Core reads alternating between DONE_COUNT and STATUS, so that a stale reply shows as the other
  // register's value, with a clearing commit before read `clear_at` (none if negative). The caller
  // owns the bus.
  task automatic alternate_reads(input int clear_at, input logic [31:0] status, input string what, output int served);
    bus_list = {};
    for (int i = 0; i < 6; i++) begin
      if (i == clear_at) bus_list.push_back(transfer(1'b1, COMMIT, 32'h2));
      bus_list.push_back(transfer(1'b0, i % 2 == 0 ? DONE_COUNT : STATUS, 32'h0));
    end
    bus_run(1'b0);
    served = 0;
    foreach (bus_list[i]) begin
      if (!bus_list[i].done || bus_list[i].error || bus_list[i].write) continue;
      served++;
      if (bus_list[i].address == DONE_COUNT && bus_list[i].data != 0) begin
        fail($sformatf("%s: DONE_COUNT reads 0x%08h", what, bus_list[i].data));
      end
      if (bus_list[i].address == STATUS && (bus_list[i].data & STATUS_STEADY_MASK) != status) begin
        fail($sformatf("%s: STATUS reads 0x%08h", what, bus_list[i].data));
      end
    end
  endtask

  task automatic wait_commit_taken(input string what);
    logic [31:0] value;
    bit          error;
    realtime     start = $realtime;
    do begin
      reg_read(COMMIT, value, error);
      if ($realtime - start > 2_000.0) begin
        fail($sformatf("%s: COMMIT still pending after 2 us", what));
        break;
      end
    end while (error || value != 0);
  endtask

  // Telescope 3 is blanked in every sample, so BLANK_COUNT3 grows by one a sample and a clear shows
  task automatic blanks_at_least(input int count, input string what, output logic [31:0] value);
    do read_core(BLANK_COUNT0 + 12'hC, value, what); while (value < count);
  endtask

  task automatic expect_cleared(input logic [31:0] blanks_first, input string what);
    logic [31:0] blanks_last;
    read_core(BLANK_COUNT0 + 12'hC, blanks_last, what);
    if (blanks_last >= blanks_first) fail($sformatf("%s: BLANK_COUNT3 went from %0d to %0d across a clear", what, blanks_first, blanks_last));
  endtask

  // A clearing commit and a core read in flight when a core reset is asserted `offset` after the
  // commit's address phase. The host side cancels both, and the reads after the release start in
  // its first clk_fab cycle.
  task automatic core_reset_in_handshake(input realtime offset);
    string       what = $sformatf("core reset %0.1f ns into a commit and a read", offset);
    int          served;
    bus_acquire(1'b1);
    to_fab_phase(0);
    bus_list = {};
    bus_list.push_back(transfer(1'b1, COMMIT, 32'h2));
    bus_list.push_back(transfer(1'b0, STATUS, 32'h0));
    fork
      bus_run(1'b0);
      begin
        #(offset);
        rst_core_n = 1'b0;
        #(CORE_RESET_MIN);
        rst_core_n = 1'b1;
      end
    join
    if (bus_list[1].done && !bus_list[1].error && (bus_list[1].data & STATUS_STEADY_MASK) != 32'h8) begin
      fail($sformatf("%s: STATUS in flight reads 0x%08h", what, bus_list[1].data));
    end
    alternate_reads(-1, 32'h8, what, served);
    bus_release();
    if (served < 2) fail($sformatf("%s: only %0d of 6 core reads served", what, served));
    expect_read(COMMIT, 32'h0, {what, ": commit pending after the reset"});
    expect_write(COMMIT, 32'h2, what);
    wait_commit_taken(what);
    handshake_points++;
  endtask

  // The same with ahb_hresetn, asserted `cycles` clk_fab cycles after the commit's address phase and
  // held for exactly its minimum. The core keeps its counters, so the next clear must land.
  task automatic fab_reset_in_handshake(input int phase, input int cycles);
    string       what = $sformatf("ahb_hresetn %0d cycles into a commit and a read, phase %0d", cycles, phase);
    realtime     asserted;
    logic [31:0] blanks_first;
    int          served;
    blanks_at_least(BLANKS_BEFORE_CLEAR, what, blanks_first);
    bus_acquire(1'b1);
    to_fab_phase(phase);
    bus_list = {};
    bus_list.push_back(transfer(1'b1, COMMIT, 32'h2));
    bus_list.push_back(transfer(1'b0, STATUS, 32'h0));
    fork
      bus_run(1'b0);
      begin
        fab_cycles(cycles);
        ahb_hresetn = 1'b0;
        asserted = $realtime;
        mirror_reset();
      end
    join
    to_time(asserted + FAB_RESET_MIN_CYCLES * fab_period);
    release_fabric_with_access();
    alternate_reads(-1, 32'h8, what, served);
    bus_release();
    if (served != 6) fail($sformatf("%s: %0d of 6 core reads served", what, served));
    expect_read(COMMIT, 32'h0, {what, ": commit pending after the reset"});
    blanks_at_least(BLANKS_BEFORE_CLEAR, what, blanks_first);
    expect_write(COMMIT, 32'h2, what);
    wait_commit_taken(what);
    expect_cleared(blanks_first, what);
    handshake_points++;
  endtask

  // ahb_hresetn at its minimum, then a clearing commit and core reads from `cycles` clk_fab cycles
  // after the release, while the core may still see the fabric in reset. The commit goes first at
  // even phases and second at odd ones, so that each request toggle flips at its earliest.
  task automatic request_after_fab_release(input int phase, input int cycles);
    string       what = $sformatf("commit and reads %0d cycles after ahb_hresetn, phase %0d", cycles, phase);
    logic [31:0] blanks_first;
    int          served;
    blanks_at_least(BLANKS_BEFORE_CLEAR, what, blanks_first);
    bus_acquire(1'b1);
    to_fab_phase(phase);
    ahb_hresetn = 1'b0;
    mirror_reset();
    fab_cycles(FAB_RESET_MIN_CYCLES);
    ahb_hresetn = 1'b1;
    if (cycles > 0) fab_cycles(cycles);
    alternate_reads(phase % 2, 32'h8, what, served);
    bus_release();
    if (!bus_list[phase % 2].done || bus_list[phase % 2].error) fail($sformatf("%s: COMMIT write not taken", what));
    if (served != 6) fail($sformatf("%s: %0d of 6 core reads served", what, served));
    wait_commit_taken(what);
    expect_cleared(blanks_first, what);
    handshake_points++;
  endtask

  // One-frame integrations complete once a hop, so at exact clock ratios every done event crosses
  // to clk_fab at the same phase. The reference is the clk_fab edge on which irq_done rises.
  task automatic next_done(input realtime limit, input string what);
    realtime start = $realtime;
    to_drive_time();
    while (!irq_done && $realtime - start < limit) fab_cycles(1);
    if (!irq_done) begin
      fail($sformatf("%s: no done event in %0.0f ns", what, limit));
      return;
    end
    done_reference = fab_edge_time;
  endtask

  function automatic realtime predicted_done(input realtime lead);
    realtime next = done_reference;
    while (next < $realtime + lead) next += HOP_PERIOD;
    return next;
  endfunction

  task automatic start_integrations(input string what);
    expect_write(IRQ_STATUS, 32'h3, what);
    expect_write(IRQ_ENABLE, 32'h1, what);
    expect_write(CONTROL, 32'h1, what);
    pulse_tick();
  endtask

  // IRQ_STATUS and DONE_COUNT between two done events, then both flags cleared. Away from a reset
  // DONE must follow every completion, and OVERRUN never sets because the flags are cleared each hop.
  task automatic done_window(input realtime at, inout logic [31:0] count, input bit exact, input string what);
    logic [31:0] flags;
    logic [31:0] now_count;
    bit          error;
    to_time(at);
    reg_read(IRQ_STATUS, flags, error);
    read_core(DONE_COUNT, now_count, what);
    expect_write(IRQ_STATUS, 32'h3, what);
    if (error) fail($sformatf("%s: IRQ_STATUS read got ERROR", what));
    if (flags[1]) fail($sformatf("%s: OVERRUN set", what));
    if (now_count - count > 1) fail($sformatf("%s: DONE_COUNT went from %0d to %0d within a hop", what, count, now_count));
    if (flags[0] && now_count == count) fail($sformatf("%s: DONE set with no completion", what));
    if (exact && !flags[0] && now_count != count) fail($sformatf("%s: a completion did not set DONE", what));
    if (!exact && !flags[0] && now_count != count) done_events_dropped++;
    count = now_count;
  endtask

  // ahb_hresetn asserted `cycles` clk_fab cycles and `extra` ns after the edge on which a done event
  // raises irq_done (negative: before it). The assertion meets the toggle in each stage of its
  // synchronizer, and the release meets the first done events after it. The release stays on a
  // clk_fab drive time.
  task automatic fab_reset_around_done(input int cycles, input realtime extra);
    string       what = $sformatf("ahb_hresetn %0d cycles and %0.1f ns from a done event", cycles, extra);
    realtime     done_time;
    realtime     asserted;
    logic [31:0] count;
    logic [31:0] value;

    done_time = predicted_done(1_500.0);
    to_time(done_time - 1_000.0);
    read_core(DONE_COUNT, count, what);
    expect_write(IRQ_STATUS, 32'h3, what);
    bus_acquire(1'b1);
    to_time(done_time + cycles * fab_period);
    #(extra);
    ahb_hresetn = 1'b0;
    asserted = $realtime;
    mirror_reset();
    to_time(asserted + FAB_RESET_MIN_CYCLES * fab_period);
    release_fabric_with_access();
    bus_release();

    // Only the event at done_time may be lost. ENABLE fell, so the integrations still in flight
    // complete and then the block stops.
    for (int window = 0; window < DONE_WINDOWS; window++) begin
      done_window(done_time + 1_000.0 + window * HOP_PERIOD, count, window > 0, what);
    end
    read_core(STATUS, value, what);
    if (value[STATUS_ENABLE] || value[STATUS_INTEGRATING]) fail($sformatf("%s: STATUS 0x%08h after the reset", what, value));

    // A tick starts the block again, on the same hop grid
    start_integrations(what);
    next_done(12_000.0, what);
    if (int'(done_reference - done_time) % int'(HOP_PERIOD) != 0) begin
      fail($sformatf("%s: done event %0.1f ns off the hop grid", what, done_reference - done_time));
    end
    expect_write(IRQ_STATUS, 32'h3, what);
    done_points++;
  endtask

  // A core reset asserted around a done event clears the done toggle. The host side must neither
  // keep nor invent an event while the lines fill again.
  task automatic core_reset_around_done(input int cycles, input realtime extra);
    string       what = $sformatf("core reset %0d cycles and %0.1f ns from a done event", cycles, extra);
    realtime     done_time;
    int          served;

    done_time = predicted_done(1_500.0);
    to_time(done_time - 1_000.0);
    expect_write(IRQ_STATUS, 32'h3, what);
    bus_acquire(1'b1);
    to_time(done_time + cycles * fab_period);
    #(extra);
    rst_core_n = 1'b0;
    #(CORE_RESET_MIN);
    rst_core_n = 1'b1;
    alternate_reads(-1, 32'h9, what, served);
    bus_release();
    if (served < 2) fail($sformatf("%s: only %0d of 6 core reads served", what, served));
    expect_read(IRQ_STATUS, 32'h0, {what, ": OVERRUN after the reset"}, 32'h2);
    expect_write(IRQ_STATUS, 32'h3, what);
    wait_ns(3_000.0);
    expect_read(IRQ_STATUS, 32'h0, {what, ": done event after the reset"});
    expect_read(DONE_COUNT, 32'h0, what);

    // The lines fill again before the next integration
    pulse_tick();
    next_done(90_000.0, what);
    expect_read(DONE_COUNT, 32'h1, {what, ": first completion after the fill"});
    expect_read(IRQ_STATUS, 32'h1, {what, ": first completion after the fill"});
    expect_write(IRQ_STATUS, 32'h3, what);
    done_points++;
  endtask

  task automatic run_reset_crossings();
    logic [31:0] value;
    watchdog_ns = $realtime + 1_500_000.0;

    // Samples again, telescope 3 always blanked, after a reset of all three domains
    stream_source = SOURCE_RANDOM;
    stream_stop_t = 1 << 30;
    stream_stopped = 1'b0;
    blank_all = 1'b1;
    dig_running = 1'b1;
    case_reset();
    fab_cycles(20);

    // Core reset over the commit and read handshakes, every 2.5 ns. The 1 ns start keeps every
    // assertion off the clock edges.
    for (int step = 0; step < CORE_SWEEP_STEPS; step++) begin
      core_reset_in_handshake(1.0 + CROSSING_STEP * step);
    end

    // ahb_hresetn over the same handshakes, in each clk_fab cycle and at every phase against clk_core
    for (int phase = 0; phase < FAB_PHASES; phase++) begin
      for (int cycles = 1; cycles <= FAB_SWEEP_CYCLES; cycles++) begin
        fab_reset_in_handshake(phase, cycles);
      end
    end

    // First requests in each clk_fab cycle after ahb_hresetn
    for (int phase = 0; phase < FAB_PHASES; phase++) begin
      for (int cycles = 0; cycles < RELEASE_SWEEP_CYCLES; cycles++) begin
        request_after_fab_release(phase, cycles);
      end
    end

    // One-frame integrations on the filled lines
    for (int i = 0; i < 4; i++) begin
      expect_write(DELAY0 + 12'(4 * i), 32'h0, "done sweep");
      expect_write(SLOPE0 + 12'(4 * i), 32'h0, "done sweep");
    end
    expect_write(INT_LENGTH, 32'h1, "done sweep");
    commit_and_wait(32'h1, "done sweep");
    read_core(STATUS, value, "done sweep");
    if (!value[STATUS_FILLED]) fail("done sweep: lines not filled");
    start_integrations("done sweep");
    next_done(12_000.0, "done sweep");
    expect_write(IRQ_STATUS, 32'h3, "done sweep");
    read_core(DONE_COUNT, value, "done sweep");
    for (int hop = 1; hop <= 3; hop++) done_window(done_reference + hop * HOP_PERIOD - 1_000.0, value, 1'b1, "done sweep");

    // A done toggle flips between two clk_fab edges, so the sub-cycle points meet it before the
    // synchronizer's first stage has taken it
    for (int cycles = DONE_SWEEP_FIRST; cycles <= DONE_SWEEP_LAST; cycles++) fab_reset_around_done(cycles, 0.0);
    for (int step = 1; step < 8; step++) fab_reset_around_done(DONE_SUBCYCLE_EDGE, CROSSING_STEP * step);
    for (int cycles = DONE_CORE_FIRST; cycles <= DONE_CORE_LAST; cycles++) core_reset_around_done(cycles, 0.0);
    core_reset_around_done(DONE_SUBCYCLE_EDGE, 5.0);
    core_reset_around_done(DONE_SUBCYCLE_EDGE, 12.5);

    $display("reset crossings: %0d handshake points, %0d done points, %0d completions without DONE after ahb_hresetn",
             handshake_points, done_points, done_events_dropped);
  endtask
