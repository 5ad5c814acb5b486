// Digitizer resets and stops around the last frame started, the second part of reset_dig

  localparam int      STOP_HOP = 43;
  localparam int      STOP_PHASE = 12;
  localparam int      STOP_SAMPLES = 640;
  localparam int      LAST_FRAME = 41;
  localparam int      TICK_T = 33 * 32 + 16;
  localparam int      IN_FRAME_PHASES [8] = '{3, 4, 5, 6, 7, 8, 9, 10};
  localparam realtime HOP_TIME = 2_000.0;
  localparam realtime LAST_FRAME_LATENCY = 4.0 * HOP_TIME;
  localparam realtime COMMIT_BOUND = 5_000.0;

  int last_frame_index = -1;
  int started_phases = 0;

  // Case dig_stop, which also serves the other two parts
  task automatic load_stop_case();
    case_folder = "tests/cases/dig_stop";
    stream_count = 0;
    event_count = 0;
    expected_count = 0;
    by_hop_count = 0;
    hop_count = 0;
    status_count = 0;
    load_case(1'b1);
    last_frame_index = -1;
    for (int i = 0; i < hop_count; i++) begin
      if (expected_hops[i][15:0] == 16'(LAST_FRAME)) last_frame_index = i;
    end
    if (last_frame_index < 0) fail($sformatf("case dig_stop has no integration of frame %0d", LAST_FRAME));
  endtask

  // Fresh start on the case stream, or all three resets after an earlier part
  task automatic stop_start(input bit from_power_on, input realtime budget, input string what);
    watchdog_ns = $realtime + budget;
    readout_on = 1'b0;
    stream_source = SOURCE_CASE;
    stream_stop_t = 1 << 30;
    stream_stopped = 1'b0;
    dig_running = 1'b1;
    if (from_power_on) begin
      power_on_reset(1'b0);
    end else begin
      case_reset();
    end
    $display("%s: from %0.1f us", what, $realtime / 1000.0);
  endtask

  // One-frame integrations at delay and slope 0, as in the case
  task automatic one_frame_integrations(input string what);
    for (int i = 0; i < 4; i++) begin
      expect_write(DELAY0 + 12'(4 * i), 32'h0, what);
      expect_write(SLOPE0 + 12'(4 * i), 32'h0, what);
    end
    expect_write(INT_LENGTH, 32'h1, what);
    commit_and_wait(32'h1, what);
    expect_write(CONTROL, 32'h1, what);
  endtask

  task automatic tick_at(input int t);
    bit reached;
    wait_for_t(t, reached);
    pulse_tick();
  endtask

  // Read a block of result words back to back
  task automatic read_words(input int indexes[$], output logic [31:0] values[$], output bit lost);
    bus_acquire(1'b1);
    bus_list = {};
    foreach (indexes[i]) begin
      bus_list.push_back(transfer(1'b0, RESULT + 12'(4 * indexes[i]), 32'h0, WORD,
                                  (i > 0 && indexes[i] == indexes[i - 1] + 1) ? SEQ : NONSEQ));
    end
    bus_run(1'b0);
    bus_release();
    values = {};
    lost = 1'b0;
    foreach (bus_list[i]) begin
      lost |= !bus_list[i].done || bus_list[i].error;
      values.push_back(bus_list[i].data);
    end
  endtask

  // Every word of the completed half against the case's integration of one frame
  task automatic compare_frame(input int frame, input string what);
    int          indexes[$];
    logic [31:0] values[$];
    logic [31:0] count_before;
    logic [31:0] count_after;
    int          wrong = 0;
    int          frame_index = -1;
    bit          lost;
    for (int i = 0; i < hop_count; i++) begin
      if (expected_hops[i][15:0] == 16'(frame)) frame_index = i;
    end
    if (frame_index < 0) fail($sformatf("%s: case dig_stop has no integration of frame %0d", what, frame));
    for (int i = 0; i < RESULT_WORDS; i++) indexes.push_back(i);
    read_core(DONE_COUNT, count_before, what);
    read_words(indexes, values, lost);
    read_core(DONE_COUNT, count_after, what);
    if (lost) fail($sformatf("%s: a result read got ERROR", what));
    if (count_after != count_before) fail($sformatf("%s: DONE_COUNT moved from %0d to %0d during the readout", what, count_before, count_after));
    foreach (values[i]) begin
      logic [31:0] expected = expected_words[frame_index * RESULT_WORDS + i][31:0];
      words_compared++;
      if (values[i] != expected) begin
        wrong++;
        if (wrong <= 3) fail($sformatf("%s: bin %0d word %0d reads 0x%08h, frame %0d gives 0x%08h", what, i / 16, i % 16, values[i], frame, expected));
      end
    end
    if (wrong > 0) fail($sformatf("%s: %0d of %0d result words differ from frame %0d's products", what, wrong, RESULT_WORDS, frame));
  endtask

  task automatic compare_last_frame(input string what);
    compare_frame(LAST_FRAME, what);
  endtask

  // DONE_COUNT and INT_FIRST_HOP of one completion, read again if another lands between the reads
  task automatic done_state(output logic [31:0] count, output logic [31:0] first_hop, input string what);
    logic [31:0] count_after;
    do begin
      read_core(DONE_COUNT, count, what);
      read_core(INT_FIRST_HOP, first_hop, what);
      read_core(DONE_COUNT, count_after, what);
    end while (count_after != count);
  endtask

  task automatic expect_not_aborted(input string what);
    logic [31:0] status;
    read_core(STATUS, status, what);
    if (status[STATUS_ABORTED]) fail($sformatf("%s: STATUS 0x%08h shows ABORTED", what, status));
  endtask

  // Wait until DONE_COUNT reaches `count`, polling every 250 ns
  task automatic done_count_reaches(input logic [31:0] count, input realtime deadline, output logic [31:0] value,
                                    input string what);
    do begin
      read_core(DONE_COUNT, value, what);
      if (value >= count || $realtime >= deadline) break;
      wait_ns(250.0);
    end while (1);
  endtask

  // rst_dig_n for 250 ns, `phase` samples into hop 43. The restarted stream begins again at
  // sample 0, so every phase has the same frame 41. Frame 41 starts when frame 40 ends, up to
  // N/8 words into hop 43, and the ports do not show when. If the core sees the reset first,
  // frame 41 is not taken and frame 40's integration is the last. Otherwise frame 41's must
  // complete with its own products, and at least one phase of the sweep must land there.
  task automatic reset_in_frame(input int phase);
    string       what = $sformatf("rst_dig_n %0d samples into hop %0d", phase, STOP_HOP);
    bit          reached;
    logic [31:0] count;
    logic [31:0] first_hop;
    logic [31:0] target;
    logic [31:0] value;

    tick_at(TICK_T);
    wait_for_t(32 * (STOP_HOP - 1), reached);
    done_state(count, first_hop, what);
    target = count + LAST_FRAME - first_hop;
    wait_for_t(32 * STOP_HOP + phase, reached);
    rst_dig_n = 1'b0;
    repeat (4) @(negedge clk_dig);
    rst_dig_n = 1'b1;
    restart_time_base();

    done_count_reaches(target, $realtime + 10.0 * HOP_TIME, value, what);
    read_core(INT_FIRST_HOP, first_hop, what);
    if (value == target && first_hop == LAST_FRAME) begin
      started_phases++;
      compare_frame(LAST_FRAME, what);
    end else if (value == target - 1 && first_hop == LAST_FRAME - 1) begin
      $display("%s: frame %0d started after the reset, frame %0d's integration is the last", what, LAST_FRAME, LAST_FRAME - 1);
      compare_frame(LAST_FRAME - 1, what);
    end else begin
      fail($sformatf("%s: DONE_COUNT %0d and INT_FIRST_HOP %0d, expected %0d and %0d, or %0d and %0d if frame %0d started after the reset",
                     what, value, first_hop, target, LAST_FRAME, target - 1, LAST_FRAME - 1, LAST_FRAME));
    end
    expect_not_aborted(what);

    // Restart the numbering for the next phase, no integration being armed
    @(negedge clk_dig);
    rst_dig_n = 1'b0;
    repeat (4) @(negedge clk_dig);
    rst_dig_n = 1'b1;
    restart_time_base();
  endtask

  task automatic run_reset_in_frame(input bit from_power_on);
    stop_start(from_power_on, 3_000_000.0, "reset in frame");
    one_frame_integrations("reset in frame");
    started_phases = 0;
    foreach (IN_FRAME_PHASES[i]) reset_in_frame(IN_FRAME_PHASES[i]);
    if (started_phases == 0) fail("reset in frame: no phase of the sweep reset the block after frame 41 started");
    $display("reset in frame: frame %0d had started in %0d of %0d phases", LAST_FRAME, started_phases, $size(IN_FRAME_PHASES));
  endtask

  // COMMIT with a shadow write right behind it, which must complete within COMMIT_BOUND while
  // the digitizer stays in reset
  task automatic commit_and_held_write(input logic [11:0] address, input logic [31:0] data, input string label,
                                       input string what, inout bit released_early);
    realtime start;
    bus_acquire(1'b1);
    bus_list = {};
    bus_list.push_back(transfer(1'b1, COMMIT, 32'h1));
    bus_list.push_back(transfer(1'b1, address, data));
    start = $realtime;
    fork
      bus_run(1'b0);
      begin
        while ($realtime - start < COMMIT_BOUND && !bus_list[1].done) fab_cycles(1);
        if (!bus_list[1].done) begin
          fail($sformatf("%s: write of 0x%03h behind the %s COMMIT still held after %0.0f ns (COMMIT %0d wait states so far)",
                         what, address, label, COMMIT_BOUND, bus_list[0].waits));
          // Let the digitizer run so that the bus recovers for the rest of the run
          @(negedge clk_dig);
          rst_dig_n = 1'b1;
          restart_time_base();
          released_early = 1'b1;
        end
      end
    join
    bus_release();
    foreach (bus_list[i]) note_write(bus_list[i]);
    if (bus_list[1].done) begin
      $display("%s: %s COMMIT %0d and write %0d wait states, %0.0f ns from COMMIT to the end of the write",
               what, label, bus_list[0].waits, bus_list[1].waits, bus_list[1].finished - bus_list[0].issued);
    end
    if (!bus_list[0].done || bus_list[0].error || !bus_list[1].done || bus_list[1].error) begin
      fail($sformatf("%s: %s COMMIT or the write behind it not completed with OKAY", what, label));
    end
    expect_read(COMMIT, 32'h0, $sformatf("%s: %s bundle not taken", what, label));
  endtask

  // Three commits with the digitizer in reset. The second COMMIT waits for the pending slot, and
  // the DELAY0 write behind it for the second bundle to be taken. The third COMMIT waits until the
  // second bundle applies. The interface bounds each wait by the two-hop spacing of bundles (about
  // 4 us), and we allow 5 us from the COMMIT's address phase for the crossings and the wait states.
  task automatic run_commit_in_reset(input bit from_power_on);
    string       what = "two commits in a digitizer reset";
    bit          reached;
    bit          released_early = 1'b0;
    int          indexes[$];
    logic [31:0] values[$];
    logic [31:0] value;
    logic [31:0] first_hop;
    logic [31:0] later;
    int          first_index;
    bit          lost;

    stop_start(from_power_on, 400_000.0, what);
    wait_for_t(150, reached);
    rst_dig_n = 1'b0;
    fab_cycles(25);

    // First bundle, taken into the pending slot at once
    for (int i = 0; i < 4; i++) begin
      expect_write(DELAY0 + 12'(4 * i), 32'(i + 1), what);
      expect_write(SLOPE0 + 12'(4 * i), 32'(1000 * (i + 1)), what);
    end
    expect_write(INT_LENGTH, 32'h3, what);
    expect_write(COMMIT, 32'h1, what);
    wait_commit_taken(what);

    // Second bundle, then COMMIT and DELAY0 back to back
    for (int i = 0; i < 4; i++) begin
      expect_write(DELAY0 + 12'(4 * i), 32'h0, what);
      expect_write(SLOPE0 + 12'(4 * i), 32'h0, what);
    end
    expect_write(INT_LENGTH, 32'h2, what);
    commit_and_held_write(DELAY0, 32'h5, "second", what, released_early);
    expect_read(DELAY0, 32'h5, what);

    // A third bundle equal to the second. Its COMMIT waits until the second bundle applies, which
    // with the digitizer in reset takes the two-hop spacing in time.
    if (!released_early) begin
      expect_write(DELAY0, 32'h0, what);
      commit_and_held_write(DELAY0 + 12'h4, 32'h0, "third", what, released_early);
    end

    // The bundles applied in order, so the integrations run two frames at delay and slope 0
    if (!released_early) begin
      fab_cycles(200);
      @(negedge clk_dig);
      rst_dig_n = 1'b1;
      restart_time_base();
    end
    expect_write(CONTROL, 32'h1, what);
    tick_at(TICK_T);
    done_count_reaches(32'd1, $realtime + 6.0 * HOP_TIME, value, what);
    read_core(INT_FIRST_HOP, first_hop, what);
    if (value != 1 || first_hop != 32) fail($sformatf("%s: first completion DONE_COUNT %0d, INT_FIRST_HOP %0d, expected 1 and 32", what, value, first_hop));

    // ENABLE falls after the second completion. The third integration still completes if its last
    // frame had started by then, so the last completed half is read once the block is idle.
    done_count_reaches(32'd2, $realtime + 3.0 * HOP_TIME, value, what);
    expect_write(CONTROL, 32'h0, what);
    wait_ns(3.0 * HOP_TIME);
    done_state(value, first_hop, what);
    if (!(value inside {2, 3}) || first_hop != 34 + 2 * (value - 2)) begin
      fail($sformatf("%s: last completion DONE_COUNT %0d, INT_FIRST_HOP %0d, expected 2 and 34 or 3 and 36", what, value, first_hop));
    end
    first_index = -1;
    for (int i = 0; i < hop_count; i++) begin
      if (expected_hops[i][15:0] == first_hop[15:0]) first_index = i;
    end
    if (first_index < 0 || first_index + 1 >= hop_count) fail($sformatf("%s: case dig_stop has no frames %0d and %0d", what, first_hop, first_hop + 1));
    for (int i = 0; i < 32; i++) indexes.push_back(i);
    for (int i = 0; i < 16; i++) indexes.push_back(31 * 16 + i);
    read_words(indexes, values, lost);
    if (lost) fail($sformatf("%s: a result read got ERROR", what));
    foreach (indexes[i]) begin
      logic [31:0] expected = expected_words[first_index * RESULT_WORDS + indexes[i]][31:0]
                            + expected_words[(first_index + 1) * RESULT_WORDS + indexes[i]][31:0];
      words_compared++;
      if (values[i] != expected) begin
        fail($sformatf("%s: bin %0d word %0d reads 0x%08h, frames %0d and %0d at delay 0 give 0x%08h",
                       what, indexes[i] / 16, indexes[i] % 16, values[i], first_hop, first_hop + 1, expected));
      end
    end
    read_core(DONE_COUNT, later, what);
    if (later != value) fail($sformatf("%s: DONE_COUNT %0d after the readout, expected %0d", what, later, value));
  endtask

  // Forked as a task of its own. A join_none block that uses the caller's automatic variables
  // makes Verilator build the bench as a class, whose compile then takes over 15 minutes.
  realtime stop_released;

  task automatic release_stop();
    bit reached;
    wait_for_t(32 * STOP_HOP + STOP_PHASE + STOP_SAMPLES, reached);
    rst_dig_n = 1'b1;
    stop_released = $realtime;
  endtask

  // rst_dig_n 12 samples into hop 43, held 40 us. Frame 41 started at the end of hop 42 and usually
  // completes 2.75 hops later (a hop until the next frame pushes it out of the FFT, then 3.5 us to
  // its last accumulator write), so we allow four hops from the end of hop 42.
  task automatic run_stop(input bit from_power_on);
    string       what = "digitizer stop after frame 41";
    bit          reached;
    logic [31:0] count;
    logic [31:0] first_hop;
    logic [31:0] target;
    logic [31:0] value;
    logic [31:0] later;
    realtime     frame_started;

    stop_start(from_power_on, 600_000.0, what);
    one_frame_integrations(what);
    tick_at(TICK_T);
    wait_for_t(32 * (STOP_HOP - 1), reached);
    done_state(count, first_hop, what);
    target = count + LAST_FRAME - first_hop;
    wait_for_t(32 * STOP_HOP, reached);
    frame_started = $realtime;
    wait_for_t(32 * STOP_HOP + STOP_PHASE, reached);
    rst_dig_n = 1'b0;
    fork release_stop(); join_none

    done_count_reaches(target, frame_started + LAST_FRAME_LATENCY, value, what);
    read_core(INT_FIRST_HOP, first_hop, what);
    if (value != target || first_hop != LAST_FRAME || rst_dig_n) begin
      fail($sformatf("%s: DONE_COUNT %0d and INT_FIRST_HOP %0d %0.0f ns after the frame started, expected %0d and %0d with rst_dig_n low",
                     what, value, first_hop, $realtime - frame_started, target, LAST_FRAME));
      done_count_reaches(target, frame_started + 40.0 * HOP_TIME, value, what);
    end
    expect_not_aborted(what);
    compare_last_frame(what);

    // Nothing of the old stream may complete after the release
    wait (rst_dig_n);
    wait_ns(10.0 * HOP_TIME - ($realtime - stop_released));
    read_core(DONE_COUNT, later, what);
    read_core(INT_FIRST_HOP, first_hop, what);
    if (later != target) fail($sformatf("%s: DONE_COUNT %0d (INT_FIRST_HOP %0d) ten hops after rst_dig_n rose, expected %0d", what, later, first_hop, target));
  endtask

  task automatic run_dig_stops(input bit from_power_on, input string part);
    load_stop_case();
    if (part == "" || part == "dig_reset_in_frame") run_reset_in_frame(from_power_on);
    if (part == "" || part == "dig_commit_in_reset") run_commit_in_reset(from_power_on);
    if (part == "" || part == "dig_stop") run_stop(from_power_on);
    $display("digitizer stops: %0d words compared, %0d transfers checked", words_compared, transfers_checked);
  endtask
