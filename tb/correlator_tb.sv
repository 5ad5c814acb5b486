// Top-level testbench of the correlator
//
// Each run is chosen with +test=NAME and, except for ahb and the swept part of reset_min, plays the
// stimulus of tests/cases/NAME and compares what it reads over AHB with the reference model.
//   workload            delays 0, 1023, 1 and 512, 80-frame integrations each read in full during the
//                       next one, FIGURE cycles_per_bin_set from the done interrupts
//   max_delay           every delay at 1023, enable and tick right after reset, first integration at hop 32
//   nyquist             alternating full-scale samples on telescope 0, bin 0 against the model
//   commit_every_frame  new delays and slopes every two hops, one-frame integrations, DISCARD_COUNT
//   blanked             dig_valid[2] low for 66 hops, zero auto of telescope 2, BLANK_COUNT2
//   dig_fast            clk_dig 1% fast, one-frame integrations checked by first hop, SKIP_COUNT > 0
//   fifo_overflow       clk_dig at 50 MHz: FIFO_OVERFLOW and no integration; then hop numbers past 0x9000,
//                       a 50 MHz burst inside an integration (ABORTED, the next integration unchanged), and
//                       core resets released at eight successive samples of a hop, INT_FIRST_HOP after each
//   ahb                 every response and register of the interface, transfers in the first cycle
//                       after ahb_hresetn, commit handshake, interrupt, abort, counter clear, bin 0 of
//                       constant levels, test mode clocks, and minimum core resets in test mode with
//                       core reads from each cycle after the release
//   reset_core          rst_core_n mid-integration, ERROR while in reset, access right after, FIFO across it
//   reset_dig           rst_dig_n mid-integration, access during and right after, abort and refill; then
//                       on case dig_stop, 250 ns resets 3 to 6 samples after frame 41 starts, two commits
//                       and a shadow write while rst_dig_n is low, and a 40 us stop after frame 41 starts
//                       (each also alone as dig_reset_in_frame, dig_commit_in_reset and dig_stop)
//   reset_fab           ahb_hresetn mid-run, first transfer after it, register reset values, re-enable
//   reset_min           each reset at its minimum length, alone and together, from a random state (+seed),
//                       released across a FIFO pointer transfer and a bridge handshake with exact sample
//                       counts, then the model's case of minimum-length resets, then minimum-length resets
//                       swept over the commit, read and done handshakes: rst_core_n every 2.5 ns and
//                       ahb_hresetn in every clk_fab cycle at five phases against clk_core, requests
//                       from each cycle after ahb_hresetn, DONE and DONE_COUNT accounted every hop
// Every run also checks the AHB protocol on the slave outputs and the response of every transfer.
`timescale 1ns/1ps

module correlator_tb;

  // Register map
  localparam logic [11:0] CONTROL       = 12'h000;
  localparam logic [11:0] INT_LENGTH    = 12'h004;
  localparam logic [11:0] IRQ_ENABLE    = 12'h008;
  localparam logic [11:0] IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] DELAY0        = 12'h010;
  localparam logic [11:0] SLOPE0        = 12'h020;
  localparam logic [11:0] COMMIT        = 12'h030;
  localparam logic [11:0] ID            = 12'h034;
  localparam logic [11:0] STATUS        = 12'h040;
  localparam logic [11:0] DONE_COUNT    = 12'h044;
  localparam logic [11:0] INT_FIRST_HOP = 12'h048;
  localparam logic [11:0] SKIP_COUNT    = 12'h04C;
  localparam logic [11:0] DISCARD_COUNT = 12'h050;
  localparam logic [11:0] FRAME_COUNT   = 12'h054;
  localparam logic [11:0] BLANK_COUNT0  = 12'h060;
  localparam logic [11:0] RESULT        = 12'h800;
  localparam logic [31:0] ID_VALUE      = 32'h434F_5252;

  localparam int STATUS_ENABLE        = 0;
  localparam int STATUS_FILLED        = 1;
  localparam int STATUS_INTEGRATING   = 2;
  localparam int STATUS_HALF          = 3;
  localparam int STATUS_ABORTED       = 9;
  localparam int STATUS_FIFO_OVERFLOW = 10;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;
  localparam logic [2:0] WORD   = 3'd2;

  localparam int RESULT_WORDS = 512;
  localparam int WAIT_LIMIT = 1000;
  localparam int STREAM_CAPACITY = 1 << 18;
  localparam int EVENT_CAPACITY = 1 << 13;
  localparam int EXPECTED_CAPACITY = 1 << 18;
  localparam int HOP_CAPACITY = 1 << 12;

  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_COMMIT     = 8'h02;
  localparam logic [7:0] OP_TICK       = 8'h03;
  localparam logic [7:0] OP_RESET_CORE = 8'h04;
  localparam logic [7:0] OP_RESET_DIG  = 8'h05;
  localparam logic [7:0] OP_RESET_FAB  = 8'h06;
  localparam logic [7:0] OP_READOUT    = 8'h07;
  localparam logic [7:0] OP_END        = 8'h08;

  // Ports
  logic        clk_core = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        clk_dig = 1'b1;
  logic        rst_dig_n = 1'b1;
  logic [31:0] dig_data = '0;
  logic [3:0]  dig_valid = '0;
  logic        clk_fab = 1'b1;
  logic        ahb_hresetn = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq_done;
  logic        tick = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // The slave is alone on the bus, so its own HREADYOUT closes the data phase, except where a run
  // holds HREADY low to show that an address phase is then not taken.
  logic hready_forced = 1'b0;
  assign ahb_hready = hready_forced ? 1'b0 : ahb_hreadyout;

  correlator dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_dig       (clk_dig),
    .rst_dig_n     (rst_dig_n),
    .dig_data      (dig_data),
    .dig_valid     (dig_valid),
    .clk_fab       (clk_fab),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq_done      (irq_done),
    .tick          (tick),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string   test_name = "";
  string   case_folder = "";
  int      seed = 1;
  realtime core_period = 12.5;
  realtime dig_period = 62.5;
  realtime fab_period = 20.0;
  realtime watchdog_ns = 2_000_000.0;

  // Clocks. clk_dig can be stopped low, which the sample-count checks and the end of a run use.
  bit dig_running = 1'b1;

  bit dig_phase = 1'b1;

  bit core_running = 1'b1;
  bit core_phase = 1'b1;

  always begin
    #(core_period / 2.0);
    core_phase = ~core_phase;
    clk_core = core_running ? core_phase : 1'b0;
  end

  bit fab_running = 1'b1;
  bit fab_phase = 1'b1;

  always begin
    #(fab_period / 2.0);
    fab_phase = ~fab_phase;
    clk_fab = fab_running ? fab_phase : 1'b0;
  end

  // A stopped clk_dig restarts on its own grid of rising edges
  always begin
    #(dig_period / 2.0);
    dig_phase = ~dig_phase;
    clk_dig = dig_running ? dig_phase : 1'b0;
  end

  // Failures
  int failures = 0;

  function automatic void fail(input string reason);
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    end
  endfunction

  task automatic finish_run();
    if (failures > 10) begin
      $display("BENCH FAIL %0d mismatches in this run, the first 10 are listed above", failures);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin : watchdog
    #1000.0;
    while ($realtime < watchdog_ns) begin
      #1000.0;
    end
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // Pseudo-random numbers of the run's own, so that +seed alone decides reset_min
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // Time base: t counts clk_dig rising edges, t = 0 being the third edge after rst_dig_n is released
  int dig_edges = 0;
  int dig_origin = 1 << 30;

  always @(posedge clk_dig) dig_edges <= dig_edges + 1;

  function automatic int current_t();
    return dig_edges - dig_origin;
  endfunction

  // Call at the falling edge of clk_dig on which rst_dig_n is released
  function automatic void restart_time_base();
    dig_origin = dig_edges + 3;
  endfunction

  realtime fab_edge_time = 0.0;

  // The bus master and monitor follow clk_fab, or clk_core while test mode puts clk_core on the
  // fabric tree
  bit   bus_on_core = 1'b0;
  logic bus_clock;

  assign bus_clock = bus_on_core ? clk_core : clk_fab;

  always @(posedge bus_clock) fab_edge_time = $realtime;

  // Bench outputs change 1 ns after a bus clock rising edge
  function automatic bit at_drive_time();
    realtime since = $realtime - fab_edge_time;
    return bus_clock && since > 0.999 && since < 1.001;
  endfunction

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge bus_clock);
    #1.0;
  endtask

  task automatic to_drive_time();
    if (!at_drive_time()) begin
      fab_cycles(1);
    end
  endtask

  // Reset history for judging ERROR responses
  realtime core_reset_fell = 0.0;
  realtime core_reset_rose = -1.0e9;
  realtime fab_reset_rose = -1.0e9;

  always @(negedge rst_core_n) core_reset_fell = $realtime;
  always @(posedge rst_core_n) core_reset_rose = $realtime;
  always @(posedge ahb_hresetn) fab_reset_rose = $realtime;

  // Mirror of the fabric registers
  logic [31:0] mirror [0:15];
  logic [15:0] committed_length = 16'd1;
  int          transfers_checked = 0;

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address == CONTROL || address == IRQ_ENABLE) return 32'h1;
    if (address == INT_LENGTH) return 32'hFFFF;
    if (address >= DELAY0 && address < SLOPE0) return 32'h3FF;
    if (address >= SLOPE0 && address < COMMIT) return 32'hFFFF;
    return 32'h0;
  endfunction

  function automatic void mirror_reset();
    foreach (mirror[i]) mirror[i] = '0;
    mirror[INT_LENGTH[5:2]] = 32'd1;
  endfunction

  function automatic bit is_shadow(input logic [11:0] address);
    return address == INT_LENGTH || (address >= DELAY0 && address < COMMIT);
  endfunction

  function automatic bit is_core_register(input logic [11:0] address);
    return address inside {STATUS, DONE_COUNT, INT_FIRST_HOP, SKIP_COUNT, DISCARD_COUNT, FRAME_COUNT}
           || (address >= BLANK_COUNT0 && address <= BLANK_COUNT0 + 12'hC);
  endfunction

  // AHB master. One process at a time owns the bus. Event actions ask with priority, and a block of
  // result reads gives way to them between two words, so an event is late by one transfer at most.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [1:0]  kind;
    logic [31:0] data;
    bit          done;
    bit          error;
    bit          aborted;
    int          waits;
    realtime     issued;
    realtime     finished;
  } transfer_t;

  transfer_t bus_list[$];
  bit        bus_busy = 1'b0;
  int        priority_waiting = 0;
  int        core_reads = 0;
  int        core_read_cycles = 0;
  int        core_read_fewest = 1 << 30;
  int        core_read_most = 0;

  function automatic transfer_t transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                         input logic [2:0] size = WORD, input logic [1:0] kind = NONSEQ);
    transfer_t request;
    request.write = write;
    request.address = address;
    request.size = size;
    request.kind = kind;
    request.data = data;
    request.done = 1'b0;
    request.error = 1'b0;
    request.aborted = 1'b0;
    request.waits = 0;
    request.issued = 0.0;
    request.finished = 0.0;
    return request;
  endfunction

  task automatic bus_acquire(input bit urgent);
    if (urgent) priority_waiting++;
    while (bus_busy || (!urgent && priority_waiting > 0)) begin
      fab_cycles(1);
    end
    bus_busy = 1'b1;
    if (urgent) priority_waiting--;
  endtask

  function automatic void bus_release();
    bus_busy = 1'b0;
  endfunction

  function automatic void drive_idle();
    ahb_hsel = 1'b1;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
  endfunction

  // Judge a finished transfer by its address, size and the core reset around it
  function automatic void check_response(input transfer_t done_transfer);
    bit          word = done_transfer.size == WORD && done_transfer.address[1:0] == 2'b00;
    logic [11:0] address = done_transfer.address;
    bit          needs_core;
    bit          core_down_throughout;
    bit          core_down_near;
    string       what = $sformatf("%s of 0x%03h size %0d", done_transfer.write ? "write" : "read", address,
                                  done_transfer.size);
    transfers_checked++;
    if (!word) begin
      if (!done_transfer.error) fail($sformatf("%s: OKAY, expected ERROR", what));
      return;
    end
    if (done_transfer.write && (address >= RESULT || is_core_register(address))) begin
      if (!done_transfer.error) fail($sformatf("%s: OKAY, expected ERROR", what));
      return;
    end
    // Undefined addresses, the unused words between the core registers among them, answer at once
    // even while the core is in reset
    needs_core = (!done_transfer.write && (address >= RESULT || is_core_register(address)))
                 || (done_transfer.write && address == COMMIT);
    if (!needs_core) begin
      if (done_transfer.error) fail($sformatf("%s: ERROR outside the core", what));
      if (done_transfer.waits != 0 && !(done_transfer.write && is_shadow(address))) begin
        fail($sformatf("%s: %0d wait states outside the core", what, done_transfer.waits));
      end
      return;
    end
    // The host side sees a core reset two to three bus clock edges after it falls and four to five
    // after it rises
    core_down_throughout = !rst_core_n && core_reset_fell <= done_transfer.issued;
    core_down_near = !rst_core_n
                     || core_reset_rose >= done_transfer.issued - 7 * (bus_on_core ? core_period : fab_period);
    if (core_down_throughout && !done_transfer.error) begin
      fail($sformatf("%s: OKAY while the core is in reset", what));
    end
    if (!core_down_near && done_transfer.error) begin
      fail($sformatf("%s: ERROR with the core out of reset", what));
    end
    if (!done_transfer.error && !done_transfer.write && is_core_register(address) && done_transfer.waits > 9) begin
      fail($sformatf("%s: %0d wait states on a core register", what, done_transfer.waits));
    end
    if (!done_transfer.error && !done_transfer.write) begin
      if (done_transfer.waits == 0) fail($sformatf("%s: core read answered without wait states", what));
      core_reads++;
      core_read_cycles += done_transfer.waits + 1;
      if (done_transfer.waits + 1 < core_read_fewest) core_read_fewest = done_transfer.waits + 1;
      if (done_transfer.waits + 1 > core_read_most) core_read_most = done_transfer.waits + 1;
    end
  endfunction

  // Run the transfers of bus_list back to back, each address phase in the previous data phase. With
  // give_way set, no new transfer starts while an event waits for the bus.
  task automatic bus_run(input bit give_way);
    int address_index = -1;
    int data_index = -1;
    int next = 0;
    int waits = 0;
    int held = 0;
    to_drive_time();
    forever begin
      if (address_index < 0 && next < bus_list.size() && ahb_hresetn
          && !(give_way && next > 0 && priority_waiting > 0)) begin
        address_index = next;
        next++;
        bus_list[address_index].issued = $realtime;
        ahb_hsel = 1'b1;
        ahb_htrans = bus_list[address_index].kind;
        ahb_haddr = bus_list[address_index].address;
        ahb_hwrite = bus_list[address_index].write;
        ahb_hsize = bus_list[address_index].size;
      end else if (address_index < 0) begin
        drive_idle();
      end
      if (data_index >= 0 && bus_list[data_index].write) begin
        ahb_hwdata = bus_list[data_index].data;
      end
      if (address_index < 0 && data_index < 0) break;

      @(posedge bus_clock);
      if (!ahb_hresetn) begin
        if (address_index >= 0) bus_list[address_index].aborted = 1'b1;
        if (data_index >= 0) bus_list[data_index].aborted = 1'b1;
        #1.0;
        drive_idle();
        break;
      end
      if (ahb_hready) begin
        if (data_index >= 0) begin
          bus_list[data_index].done = 1'b1;
          bus_list[data_index].error = ahb_hresp;
          bus_list[data_index].waits = waits;
          bus_list[data_index].finished = $realtime;
          if (!bus_list[data_index].write) bus_list[data_index].data = ahb_hrdata;
          check_response(bus_list[data_index]);
        end
        data_index = address_index;
        address_index = -1;
        waits = 0;
        held = 0;
      end else begin
        waits++;
        held++;
        if (held > WAIT_LIMIT) begin
          fail($sformatf("slave held HREADYOUT low for %0d cycles", held));
          if (address_index >= 0) bus_list[address_index].aborted = 1'b1;
          if (data_index >= 0) bus_list[data_index].aborted = 1'b1;
          #1.0;
          drive_idle();
          break;
        end
      end
      #1.0;
    end
  endtask

  task automatic bus_single(input transfer_t request, output transfer_t result, input bit urgent = 1'b1);
    bus_acquire(urgent);
    bus_list = {};
    bus_list.push_back(request);
    bus_run(1'b0);
    result = bus_list[0];
    bus_release();
  endtask

  function automatic void note_write(input transfer_t result);
    if (result.done && !result.error && result.write && result.address < 12'h040) begin
      if (register_mask(result.address) != 0) begin
        mirror[result.address[5:2]] = result.data & register_mask(result.address);
      end
    end
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output bit error,
                          input bit urgent = 1'b1);
    transfer_t result;
    bus_single(transfer(1'b0, address, 32'h0), result, urgent);
    data = result.data;
    error = result.error || !result.done;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output bit error,
                           input bit urgent = 1'b1);
    transfer_t result;
    bus_single(transfer(1'b1, address, data), result, urgent);
    note_write(result);
    error = result.error || !result.done;
  endtask

  // Read and compare with an expected value under a mask
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    bit          error;
    reg_read(address, value, error);
    if (error) begin
      fail($sformatf("%s: read of 0x%03h got ERROR", what, address));
    end else if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, value,
                     expected, mask));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    bit error;
    reg_write(address, data, error);
    if (error) fail($sformatf("%s: write of 0x%03h got ERROR", what, address));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    transfer_t result;
    bus_single(transfer(write, address, 32'hFFFF_FFFF, size), result);
    if (!result.done || !result.error) begin
      fail($sformatf("%s: %s of 0x%03h size %0d got OKAY, expected ERROR", what, write ? "write" : "read",
                     address, size));
    end
  endtask

  task automatic read_core(input logic [11:0] address, output logic [31:0] value, input string what);
    bit error;
    reg_read(address, value, error);
    if (error) fail($sformatf("%s: core read of 0x%03h got ERROR", what, address));
  endtask

  // Protocol checks on the slave outputs
  bit monitor_on = 1'b0;
  bit phase_valid = 1'b0;
  bit phase_write = 1'b0;
  bit error_first = 1'b0;
  int fab_reset_cycles = 0;
  int irq_enable_age = 0;
  logic irq_enable_seen = 1'b0;
  logic irq_previous = 1'b0;
  realtime irq_rose = 0.0;

  always @(posedge bus_clock) begin
    if (monitor_on) begin
      if (!ahb_hresetn) begin
        fab_reset_cycles++;
        if (!ahb_hreadyout || ahb_hresp) fail("HREADYOUT low or HRESP high while ahb_hresetn is low");
        if (ahb_hrdata != 0) fail("HRDATA not 0 while ahb_hresetn is low");
        if (irq_done && fab_reset_cycles > 1) fail("irq_done high while ahb_hresetn is low");
        phase_valid = 1'b0;
        error_first = 1'b0;
      end else begin
        fab_reset_cycles = 0;
        if ($isunknown({ahb_hreadyout, ahb_hresp, irq_done})) fail("AHB control output or irq_done unknown");
        if (error_first && !(ahb_hresp && ahb_hreadyout)) fail("ERROR response not completed in its second cycle");
        if (ahb_hresp && ahb_hreadyout && !error_first) fail("ERROR response without its first cycle");
        if (ahb_hresp && !phase_valid) fail("ERROR response with no transfer in its data phase");
        if (!ahb_hreadyout && !phase_valid) fail("wait state with no transfer in its data phase");
        if (ahb_hrdata != 0 && !(phase_valid && !phase_write && !ahb_hresp)) begin
          fail($sformatf("HRDATA 0x%08h outside the data phase of a successful read", ahb_hrdata));
        end
        error_first = ahb_hresp && !ahb_hreadyout;
        if (ahb_hready) begin
          phase_valid = ahb_hsel && ahb_htrans[1];
          phase_write = ahb_hwrite;
        end
      end
      irq_enable_age = (mirror[IRQ_ENABLE[5:2]][0] == irq_enable_seen) ? irq_enable_age + 1 : 0;
      irq_enable_seen = mirror[IRQ_ENABLE[5:2]][0];
      if (irq_done && !irq_enable_seen && irq_enable_age > 2 && ahb_hresetn) begin
        fail("irq_done high with IRQ_ENABLE.DONE clear");
      end
      if (irq_done && !irq_previous) irq_rose = $realtime;
      irq_previous = irq_done;
    end
  end

  // Case files. Bit 36, 128, 32 or 16 of an entry stays set where the file ends.
  logic [36:0]  stream_words   [0:STREAM_CAPACITY-1];
  logic [128:0] event_words    [0:EVENT_CAPACITY-1];
  logic [32:0]  expected_words [0:EXPECTED_CAPACITY-1];
  logic [32:0]  by_hop_words   [0:EXPECTED_CAPACITY-1];
  logic [16:0]  expected_hops  [0:HOP_CAPACITY-1];
  logic [32:0]  status_words   [0:7];
  int stream_count = 0;
  int event_count = 0;
  int expected_count = 0;
  int by_hop_count = 0;
  int hop_count = 0;
  int status_count = 0;
  int expected_integrations = 0;

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input bit required);
    string path;
    foreach (stream_words[i]) stream_words[i] = 37'h10_0000_0000;
    foreach (event_words[i]) event_words[i] = {1'b1, 128'h0};
    foreach (expected_words[i]) expected_words[i] = 33'h1_0000_0000;
    foreach (by_hop_words[i]) by_hop_words[i] = 33'h1_0000_0000;
    foreach (expected_hops[i]) expected_hops[i] = 17'h1_0000;
    foreach (status_words[i]) status_words[i] = 33'h1_0000_0000;

    path = {case_folder, "/stream.hex"};
    if (file_exists(path)) begin
      $readmemh(path, stream_words);
      while (stream_count < STREAM_CAPACITY && !stream_words[stream_count][36]) stream_count++;
    end else if (required) begin
      fail($sformatf("missing case file %s", path));
    end
    path = {case_folder, "/events.hex"};
    if (file_exists(path)) begin
      $readmemh(path, event_words);
      while (event_count < EVENT_CAPACITY && !event_words[event_count][128]) event_count++;
    end else if (required) begin
      fail($sformatf("missing case file %s", path));
    end
    path = {case_folder, "/expected_results.hex"};
    if (file_exists(path)) begin
      $readmemh(path, expected_words);
      while (expected_count < EXPECTED_CAPACITY && !expected_words[expected_count][32]) expected_count++;
    end
    path = {case_folder, "/expected_first_hop.hex"};
    if (file_exists(path)) begin
      $readmemh(path, expected_hops);
      while (hop_count < HOP_CAPACITY && !expected_hops[hop_count][16]) hop_count++;
    end
    path = {case_folder, "/by_hop.hex"};
    if (file_exists(path)) begin
      $readmemh(path, by_hop_words);
      while (by_hop_count < EXPECTED_CAPACITY && !by_hop_words[by_hop_count][32]) by_hop_count++;
    end
    path = {case_folder, "/expected_status.hex"};
    if (file_exists(path)) begin
      $readmemh(path, status_words);
      while (status_count < 8 && !status_words[status_count][32]) status_count++;
    end else if (required) begin
      fail($sformatf("missing case file %s", path));
    end
    // The overflow run completes no integration, so it has no spectra to compare
    if (required && expected_count == 0 && by_hop_count == 0 && test_name != "fifo_overflow") begin
      fail($sformatf("no expected results in %s", case_folder));
    end
    if (expected_count % RESULT_WORDS != 0 || by_hop_count % RESULT_WORDS != 0) begin
      fail($sformatf("expected results in %s are not whole integrations", case_folder));
    end
    expected_integrations = expected_count / RESULT_WORDS;
    if (expected_count > 0 && hop_count != expected_integrations) begin
      fail($sformatf("%0d first hops for %0d expected integrations", hop_count, expected_integrations));
    end
    $display("case %s: %0d samples, %0d events, %0d integrations, %0d frames by hop", case_folder,
             stream_count, event_count, expected_integrations, by_hop_count / RESULT_WORDS);
  endtask

  // Stimulus: the case stream, a counting pattern, or random samples with telescope 3 always blanked
  localparam int SOURCE_CASE = 0;
  localparam int SOURCE_COUNT = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_HOP_PATTERN = 3;
  localparam int SOURCE_HOLD = 4;

  int stream_source = SOURCE_CASE;
  int stream_stop_t = 1 << 30;
  bit stream_stopped = 1'b0;
  bit blank_all = 1'b0;
  int blank_start = 0;
  int blank_end = 0;

  always @(negedge clk_dig) begin
    int next_t;
    next_t = current_t() + 1;
    case (stream_source)
      SOURCE_CASE: begin
        if (next_t >= 0 && next_t < stream_count) begin
          {dig_valid, dig_data} = stream_words[next_t][35:0];
        end else begin
          // Valid mid-scale samples after the stream, while the capture pipeline empties
          {dig_valid, dig_data} = {4'hF, 32'h8080_8080};
        end
      end
      SOURCE_COUNT: begin
        dig_valid = 4'hF;
        dig_data = {4{next_t[7:0]}} + 32'h0301_0200;
      end
      SOURCE_HOP_PATTERN: begin
        dig_valid = 4'hF;
        for (int i = 0; i < 4; i++) begin
          dig_data[8 * i +: 8] = 8'(98 + ((next_t & 31) * (7 + 2 * i) + 13 * i) % 61);
        end
      end
      SOURCE_HOLD: ;
      default: begin
        logic [31:0] bits;
        bits = random_word();
        dig_data = random_word();
        dig_valid[2:0] = bits[2:0] | bits[5:3];
        dig_valid[3] = !(blank_all || (dig_edges + 1 >= blank_start && dig_edges + 1 < blank_end));
      end
    endcase
    // A few more edges push the last sample through the capture registers into the FIFO
    if (dig_running && current_t() >= stream_stop_t + 4) begin
      dig_running = 1'b0;
      stream_stopped = 1'b1;
    end
  end

  // Wait for the falling edge of clk_dig after edge t, or return 0 if the stream stops first
  task automatic wait_for_t(input int t, output bit reached);
    do begin
      @(negedge clk_dig or posedge stream_stopped);
    end while (current_t() < t && !stream_stopped);
    reached = current_t() >= t && !stream_stopped;
  endtask

  task automatic pulse_tick();
    @(posedge clk_core);
    #1.0;
    tick = 1'b1;
    @(posedge clk_core);
    #1.0;
    tick = 1'b0;
  endtask

  // Power-on reset. The core and digitizer resets are released together on a clk_dig falling edge,
  // ahb_hresetn five clk_fab cycles earlier, with a write and a read of DELAY3 in its first cycle
  // when first_access is set.
  task automatic power_on_reset(input bit first_access);
    // In a two-state simulator a register behind a closed clock gate resets only on a falling edge of
    // its reset net. The reset synchronizers may start low, so test_mode bypasses them for the first
    // nanoseconds and the resets fall through the bypass onto the internal nets.
    test_mode = 1'b1;
    #1.0;
    rst_core_n = 1'b0;
    rst_dig_n = 1'b0;
    ahb_hresetn = 1'b0;
    #1.0;
    test_mode = 1'b0;
    mirror_reset();
    drive_idle();
    ahb_hsel = 1'b0;
    #50.0;
    monitor_on = 1'b1;
    fab_cycles(5);
    bus_acquire(1'b1);
    if (first_access) begin
      release_fabric_with_access();
    end else begin
      ahb_hresetn = 1'b1;
    end
    bus_release();
    do @(negedge clk_dig); while ($realtime < 340.0);
    // The core leaves reset first, so the digitizer side keeps sample 0
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_dig);
    rst_dig_n = 1'b1;
    restart_time_base();
  endtask

  // Release ahb_hresetn at a drive time, with a write and a pipelined read of DELAY3 in the very first
  // cycle, then restore the reset value. The caller owns the bus.
  task automatic release_fabric_with_access();
    logic [31:0] value;
    realtime     released;
    to_drive_time();
    ahb_hresetn = 1'b1;
    released = $realtime;
    mirror_reset();
    value = 32'h0000_02A5 ^ (random_word() & 32'h0000_0155);
    bus_list = {};
    bus_list.push_back(transfer(1'b1, DELAY0 + 12'hC, value));
    bus_list.push_back(transfer(1'b0, DELAY0 + 12'hC, 32'h0));
    bus_run(1'b0);
    if (bus_list[0].issued != released) begin
      fail("first transfer after ahb_hresetn not issued in the first cycle");
    end
    if (!bus_list[0].done || bus_list[0].error) begin
      fail("write in the first cycle after ahb_hresetn did not complete with OKAY");
    end
    if (!bus_list[1].done || bus_list[1].error || bus_list[1].data != value) begin
      fail($sformatf("read after the first-cycle write returned 0x%08h, expected 0x%08h", bus_list[1].data, value));
    end
    bus_list = {};
    bus_list.push_back(transfer(1'b1, DELAY0 + 12'hC, 32'h0));
    bus_run(1'b0);
  endtask

  // Fabric registers against their reset values
  task automatic expect_fabric_reset_values(input string what);
    expect_read(CONTROL, 32'h0, what);
    expect_read(INT_LENGTH, 32'h1, what);
    expect_read(IRQ_ENABLE, 32'h0, what);
    expect_read(IRQ_STATUS, 32'h0, what);
    for (int i = 0; i < 4; i++) begin
      expect_read(DELAY0 + 12'(4 * i), 32'h0, what);
      expect_read(SLOPE0 + 12'(4 * i), 32'h0, what);
    end
    expect_read(COMMIT, 32'h0, what);
    expect_read(ID, ID_VALUE, what);
  endtask

  task automatic expect_fabric_mirror(input string what);
    for (int i = 0; i < 12; i++) begin
      if (i != int'(IRQ_STATUS[5:2])) expect_read(12'(4 * i), mirror[i], what);
    end
  endtask

  // Commit with polling of COMMIT, giving the bus away between polls
  task automatic commit_and_wait(input logic [31:0] data, input string what, input realtime limit = 40_000.0);
    bit          error;
    logic [31:0] value;
    realtime     start = $realtime;
    reg_write(COMMIT, data, error);
    if (error) begin
      fail($sformatf("%s: COMMIT write got ERROR", what));
      return;
    end
    if (data[0]) committed_length = mirror[INT_LENGTH[5:2]][15:0];
    forever begin
      reg_read(COMMIT, value, error);
      if (!error && value == 0) break;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: COMMIT still pending after %0.0f ns", what, limit));
        break;
      end
      fab_cycles(4);
    end
  endtask

  // Completions and readout
  int   completions = 0;
  int   done_seen = 0;
  bit   done_restarting = 1'b0;
  bit   readout_on = 1'b0;
  bit   readout_busy = 1'b0;
  bit   readout_stop = 1'b0;
  int   readout_code = 0;
  int   sets_kept = 0;
  int   sets_dropped = 0;
  int   words_compared = 0;
  int   bin0_words_compared = 0;
  int   kept_ordinals[$];
  int   kept_hops[$];
  realtime kept_times[$];
  int   kept_counts[$];

  // Words read after each done interrupt, by the READOUT event's data: 0 reads all 512 in order,
  // 1 reads the 48 words of bins 0, 1 and 31
  task automatic readout_words(output int indexes[$]);
    indexes = {};
    if (readout_code == 0) begin
      for (int i = 0; i < RESULT_WORDS; i++) indexes.push_back(i);
    end else begin
      if (readout_code != 1) fail($sformatf("unknown readout selection %0d", readout_code));
      for (int i = 0; i < 32; i++) indexes.push_back(i);
      for (int i = 0; i < 16; i++) indexes.push_back(31 * 16 + i);
    end
  endtask

  // Whether a telescope was blanked in every sample that an integration from first_hop can reach,
  // a whole delay line earlier included
  function automatic bit blanked_throughout(input int telescope, input int first_hop);
    int last = 32 * (first_hop + int'(committed_length) + 2);
    for (int t = 32 * first_hop - 1024; t < last; t++) begin
      if (t >= 0 && (t >= stream_count || stream_words[t][32 + telescope])) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic compare_set(input int ordinal, input logic [15:0] first_hop, input int indexes[$],
                             input logic [31:0] values[$]);
    int base;
    bit telescope2_blanked = test_name == "blanked" && blanked_throughout(2, int'(first_hop));
    if (test_name == "blanked" && !telescope2_blanked) fail("blanked: an integration reaches valid samples of telescope 2");
    if (by_hop_count > 0) begin
      if ((int'(first_hop) + 1) * RESULT_WORDS > by_hop_count) begin
        fail($sformatf("integration with first hop %0d has no expected block", first_hop));
        return;
      end
      base = int'(first_hop) * RESULT_WORDS;
    end else begin
      if (ordinal >= expected_integrations) begin
        fail($sformatf("integration %0d completed, the model expects %0d", ordinal + 1, expected_integrations));
        return;
      end
      if (expected_hops[ordinal][15:0] != first_hop) begin
        fail($sformatf("integration %0d: INT_FIRST_HOP %0d, expected %0d", ordinal, first_hop,
                       expected_hops[ordinal][15:0]));
      end
      base = ordinal * RESULT_WORDS;
    end
    foreach (indexes[i]) begin
      words_compared++;
      if (indexes[i] < 16) bin0_words_compared++;
      if (values[i] != expected_words_at(base + indexes[i])) begin
        fail($sformatf("integration %0d (first hop %0d) bin %0d word %0d: read 0x%08h, expected 0x%08h",
                       ordinal, first_hop, indexes[i] / 16, indexes[i] % 16, values[i],
                       expected_words_at(base + indexes[i])));
      end
      if (telescope2_blanked && indexes[i] % 16 == 2 && values[i] != 0) begin
        fail($sformatf("blanked telescope 2: auto of bin %0d is 0x%08h", indexes[i] / 16, values[i]));
      end
    end
  endtask

  function automatic logic [31:0] expected_words_at(input int index);
    return by_hop_count > 0 ? by_hop_words[index][31:0] : expected_words[index][31:0];
  endfunction

  // One readout after a done interrupt: clear DONE first so that a completion during the reads raises
  // the interrupt again, then DONE_COUNT, INT_FIRST_HOP, the words and DONE_COUNT once more. A set
  // during which DONE_COUNT moved, or a transfer failed, is dropped.
  task automatic readout_set();
    bit          error;
    bit          lost = 1'b0;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] first_hop;
    realtime     rose;
    int          indexes[$];
    logic [31:0] values[$];
    int          next = 0;

    reg_write(IRQ_STATUS, 32'h1, error, 1'b0);
    // The monitor notes the rising edge on the clk_fab edge that this loop also woke on, so read it now
    rose = irq_rose;
    reg_read(DONE_COUNT, count_before, error, 1'b0);
    lost |= error;
    reg_read(INT_FIRST_HOP, first_hop, error, 1'b0);
    lost |= error;
    readout_words(indexes);
    while (!lost && next < indexes.size()) begin
      bus_acquire(1'b0);
      bus_list = {};
      for (int i = next; i < indexes.size(); i++) begin
        bus_list.push_back(transfer(1'b0, RESULT + 12'(4 * indexes[i]), 32'h0, WORD,
                                    (i > next && indexes[i] == indexes[i - 1] + 1) ? SEQ : NONSEQ));
      end
      bus_run(1'b1);
      foreach (bus_list[i]) begin
        if (bus_list[i].done && !bus_list[i].error) begin
          values.push_back(bus_list[i].data);
          next++;
        end else if (bus_list[i].done || bus_list[i].aborted) begin
          lost = 1'b1;
          break;
        end else begin
          break;
        end
      end
      bus_release();
    end
    reg_read(DONE_COUNT, count_after, error, 1'b0);
    lost |= error;

    if (lost || count_before != count_after || done_restarting) begin
      sets_dropped++;
      return;
    end
    if (int'(count_before) < done_seen) begin
      fail($sformatf("DONE_COUNT went back from %0d to %0d", done_seen, count_before));
      done_seen = int'(count_before);
      return;
    end
    if (int'(count_before) == done_seen) return;
    completions += int'(count_before) - done_seen;
    done_seen = int'(count_before);
    sets_kept++;
    kept_ordinals.push_back(completions - 1);
    kept_hops.push_back(int'(first_hop[15:0]));
    kept_times.push_back(rose);
    kept_counts.push_back(int'(count_before));
    if (first_hop[31:16] != 0) fail($sformatf("INT_FIRST_HOP 0x%08h has bits above 15", first_hop));
    compare_set(completions - 1, first_hop[15:0], indexes, values);
  endtask

  task automatic readout_loop();
    forever begin
      fab_cycles(1);
      if (readout_stop) break;
      if (readout_on && irq_done && ahb_hresetn) begin
        readout_busy = 1'b1;
        readout_set();
        readout_busy = 1'b0;
      end
    end
  endtask

  // Bring the bench's count of completions up to date from DONE_COUNT
  task automatic update_completions();
    logic [31:0] count;
    bit          error;
    reg_read(DONE_COUNT, count, error);
    if (error) begin
      fail("final DONE_COUNT read got ERROR");
    end else if (int'(count) >= done_seen) begin
      completions += int'(count) - done_seen;
      done_seen = int'(count);
    end else begin
      fail($sformatf("DONE_COUNT went back from %0d to %0d", done_seen, count));
    end
  endtask

  // Event player
  int  core_resets = 0;
  int  dig_resets = 0;
  int  fab_resets = 0;
  int  clears = 0;
  bit  events_done = 1'b0;
  int  end_t = 1 << 30;
  int  reset_checks = 0;

  task automatic core_reset_event(input int duration);
    bit          reached;
    bit          error;
    logic [31:0] value;
    int          start = current_t();
    rst_core_n = 1'b0;
    core_resets++;
    done_restarting = 1'b1;
    done_seen = 0;
    committed_length = 16'd1;
    if (test_name == "reset_core") begin
      fab_cycles(4);
      bus_acquire(1'b1);
      bus_list = {};
      bus_list.push_back(transfer(1'b0, STATUS, 32'h0));
      bus_list.push_back(transfer(1'b0, RESULT + 12'h100, 32'h0));
      bus_list.push_back(transfer(1'b1, COMMIT, 32'h1));
      bus_list.push_back(transfer(1'b0, CONTROL, 32'h0));
      bus_list.push_back(transfer(1'b0, COMMIT, 32'h0));
      bus_run(1'b0);
      if (!bus_list[0].error || !bus_list[1].error || !bus_list[2].error) begin
        fail("core register, result or COMMIT access during a core reset did not get ERROR");
      end
      if (bus_list[3].error || bus_list[3].data != mirror[0]) begin
        fail("CONTROL not answered normally during a core reset");
      end
      if (bus_list[4].error || bus_list[4].data != 0) begin
        fail($sformatf("COMMIT reads 0x%08h during a core reset", bus_list[4].data));
      end
      reset_checks++;
    end
    wait_for_t(start + duration, reached);
    rst_core_n = 1'b1;
    done_seen = 0;
    if (test_name == "reset_core") begin
      // first clk_fab cycle after the release
      bus_list = {};
      bus_list.push_back(transfer(1'b0, DONE_COUNT, 32'h0));
      bus_list.push_back(transfer(1'b0, CONTROL, 32'h0));
      bus_run(1'b0);
      if (!bus_list[0].error && bus_list[0].data != 0) begin
        fail($sformatf("DONE_COUNT reads %0d right after a core reset", bus_list[0].data));
      end
      if (bus_list[1].error || bus_list[1].data != mirror[0]) begin
        fail("CONTROL not answered normally right after a core reset");
      end
      bus_release();
      fab_cycles(10);
      read_core(STATUS, value, "after core reset");
      if (value[10:8] != 0 || value[STATUS_INTEGRATING]) begin
        fail($sformatf("STATUS 0x%08h after a core reset: sticky bits or INTEGRATING set", value));
      end
      expect_fabric_mirror("register file across a core reset");
      read_core(FRAME_COUNT, value, "after core reset");
      if (value > 2) fail($sformatf("FRAME_COUNT %0d right after a core reset", value));
      reset_checks++;
    end
    done_restarting = 1'b0;
  endtask

  task automatic dig_reset_event(input int duration);
    bit          reached;
    logic [31:0] value;
    int          start = current_t();
    rst_dig_n = 1'b0;
    dig_resets++;
    if (test_name == "reset_dig") begin
      fab_cycles(6);
      read_core(STATUS, value, "during digitizer reset");
      if (value[STATUS_INTEGRATING]) fail("still INTEGRATING during a digitizer reset");
      if (!value[STATUS_ABORTED]) fail("ABORTED not set by a digitizer reset during an integration");
      expect_read(CONTROL, mirror[0], "during digitizer reset");
      reset_checks++;
      bus_acquire(1'b1);
    end
    wait_for_t(start + duration, reached);
    rst_dig_n = 1'b1;
    if (test_name == "reset_dig") begin
      bus_list = {};
      bus_list.push_back(transfer(1'b0, STATUS, 32'h0));
      bus_list.push_back(transfer(1'b1, IRQ_ENABLE, mirror[IRQ_ENABLE[5:2]]));
      bus_run(1'b0);
      bus_release();
      if (bus_list[0].error || bus_list[1].error) fail("access right after a digitizer reset got ERROR");
      if (bus_list[0].data[STATUS_FIFO_OVERFLOW]) fail("FIFO_OVERFLOW set by a digitizer reset");
      reset_checks++;
    end
  endtask

  task automatic fab_reset_event(input int duration);
    bit          reached;
    logic [31:0] value;
    int          start = current_t();
    to_drive_time();
    ahb_hresetn = 1'b0;
    fab_resets++;
    mirror_reset();
    bus_acquire(1'b1);
    wait_for_t(start + duration, reached);
    to_drive_time();
    release_fabric_with_access();
    bus_release();
    if (test_name == "reset_fab") begin
      if (irq_done) fail("irq_done high after ahb_hresetn");
      expect_fabric_reset_values("after ahb_hresetn");
      read_core(STATUS, value, "after ahb_hresetn");
      if (value[STATUS_ENABLE]) fail("core still sees ENABLE after ahb_hresetn");
      if (!value[STATUS_ABORTED]) fail("ABORTED not set by ahb_hresetn during an integration");
      read_core(DONE_COUNT, value, "after ahb_hresetn");
      if (int'(value) < done_seen) fail("DONE_COUNT cleared by ahb_hresetn");
      reset_checks++;
    end
  endtask

  task automatic play_events();
    int          previous_t = -1;
    bit          reached;
    bit          error;
    logic [31:0] value;
    for (int i = 0; i < event_count; i++) begin
      int          t = int'(event_words[i][127:96]);
      logic [7:0]  opcode = event_words[i][95:88];
      logic [11:0] address = event_words[i][87:76];
      logic [31:0] data = event_words[i][63:32];
      if (t != previous_t || current_t() < t) begin
        wait_for_t(t, reached);
        if (!reached) break;
      end
      previous_t = t;
      case (opcode)
        OP_WRITE: begin
          reg_write(address, data, error);
          if (error) fail($sformatf("event %0d: write of 0x%03h got ERROR", i, address));
        end
        OP_COMMIT: begin
          if (data[1]) done_restarting = 1'b1;
          commit_and_wait(data, $sformatf("event %0d", i));
          if (data[1]) begin
            done_seen = 0;
            clears++;
            done_restarting = 1'b0;
          end
        end
        OP_TICK: fork pulse_tick(); join_none
        OP_RESET_CORE: fork core_reset_event(int'(data)); join_none
        OP_RESET_DIG: fork dig_reset_event(int'(data)); join_none
        OP_RESET_FAB: fork fab_reset_event(int'(data)); join_none
        OP_READOUT: begin
          readout_code = int'(data);
          readout_on = 1'b1;
        end
        OP_END: break;
        default: fail($sformatf("event %0d: unknown opcode 0x%02h", i, opcode));
      endcase
    end
    events_done = 1'b1;
  endtask

  // All three resets at once, as at power-on, so that a case can follow other traffic
  task automatic case_reset();
    @(negedge clk_dig);
    rst_core_n = 1'b0;
    rst_dig_n = 1'b0;
    to_drive_time();
    ahb_hresetn = 1'b0;
    mirror_reset();
    bus_acquire(1'b1);
    wait (!readout_busy);
    fab_cycles(15);
    ahb_hresetn = 1'b1;
    bus_release();
    @(negedge clk_dig);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_dig);
    rst_dig_n = 1'b1;
    restart_time_base();
  endtask

  // Runs with case files
  task automatic run_case(input bit from_power_on);
    logic [31:0] value;
    logic [31:0] status;
    bit          error;
    bit          exact_rate = test_name inside {"workload", "max_delay", "nyquist", "commit_every_frame", "blanked"};
    int          blanks [4];
    int          ready_frames;
    int          stop_t;

    stop_t = stream_count - 1;
    for (int i = 0; i < event_count; i++) begin
      if (event_words[i][95:88] == OP_END && int'(event_words[i][127:96]) < stop_t) begin
        stop_t = int'(event_words[i][127:96]);
      end
    end
    watchdog_ns = $realtime + 2_000.0 + (stop_t + 10.0) * dig_period + 400_000.0;

    if (from_power_on) begin
      power_on_reset(1'b0);
    end else begin
      case_reset();
    end
    stream_source = SOURCE_CASE;
    stream_stop_t = stop_t;
    committed_length = 16'd1;
    completions = 0;
    done_seen = 0;
    fork
      readout_loop();
    join_none
    play_events();
    wait (stream_stopped);
    fab_cycles(500);

    // Let a readout that is due finish, then stop the readout
    while (readout_busy || (readout_on && irq_done && ahb_hresetn)) fab_cycles(10);
    readout_stop = 1'b1;
    fab_cycles(2);
    update_completions();

    // Final counters
    read_core(STATUS, status, "final");
    if (status_count >= 6) begin
      if (status_words[0][31:0] != 32'hFFFF_FFFF) begin
        expect_read(DISCARD_COUNT, status_words[0][31:0], "final DISCARD_COUNT");
      end
      for (int i = 0; i < 4; i++) begin
        if (status_words[1 + i][31:0] != 32'hFFFF_FFFF) begin
          expect_read(BLANK_COUNT0 + 12'(4 * i), status_words[1 + i][31:0], $sformatf("final BLANK_COUNT%0d", i));
        end
      end
      if (status_words[5][31:0] != 32'hFFFF_FFFF && completions < int'(status_words[5][31:0])) begin
        fail($sformatf("%0d integrations completed, the model expects at least %0d", completions, status_words[5][31:0]));
      end
    end else begin
      fail("expected_status.hex has fewer than 6 lines");
    end
    if (by_hop_count == 0 && completions > expected_integrations) begin
      fail($sformatf("%0d integrations completed, the model has %0d", completions, expected_integrations));
    end

    // Counters that follow from the stream alone, where no reset or clear came between
    if (core_resets == 0 && dig_resets == 0 && clears == 0) begin
      blanks = '{0, 0, 0, 0};
      for (int t = 0; t <= stream_stop_t && t < stream_count; t++) begin
        for (int i = 0; i < 4; i++) if (!stream_words[t][32 + i]) blanks[i]++;
      end
      for (int i = 0; i < 4; i++) begin
        expect_read(BLANK_COUNT0 + 12'(4 * i), blanks[i], $sformatf("BLANK_COUNT%0d against the stream", i));
      end
      if (test_name != "fifo_overflow") begin
        ready_frames = (stream_stop_t + 1) / 32 - 1;
        read_core(FRAME_COUNT, value, "final");
        read_core(SKIP_COUNT, status, "final");
        if (int'(value) + int'(status[15:0]) != ready_frames) begin
          fail($sformatf("FRAME_COUNT %0d and SKIP_COUNT %0d, the stream makes %0d frames", value, status[15:0],
                         ready_frames));
        end
      end
    end
    read_core(STATUS, status, "final");
    read_core(SKIP_COUNT, value, "final");
    if (exact_rate && value != 0) fail($sformatf("SKIP_COUNT %0d at exact 5:1 clocks", value));
    if (test_name != "fifo_overflow" && status[STATUS_FIFO_OVERFLOW]) fail("FIFO_OVERFLOW set at nominal rates");

    // Checks of the run itself
    if (sets_kept == 0 && (expected_integrations > 0 || by_hop_count > 0)) begin
      fail("no readout set was kept, so no result was compared");
    end
    case (test_name)
      "workload": begin
        if (sets_kept != expected_integrations || completions != expected_integrations) begin
          fail($sformatf("%0d of %0d integrations read in full during the next one", sets_kept, expected_integrations));
        end
        report_throughput();
      end
      "max_delay": begin
        if (hop_count > 0 && expected_hops[0][15:0] != 16'd32) fail("model's first integration does not start at hop 32");
        if (kept_ordinals.size() > 0 && kept_ordinals[0] == 0 && kept_hops[0] != 32) begin
          fail($sformatf("first integration starts at hop %0d, expected 32", kept_hops[0]));
        end
      end
      "nyquist": begin
        if (bin0_words_compared == 0) fail("no word of bin 0 was compared");
      end
      "commit_every_frame": begin
        read_core(DISCARD_COUNT, value, "final");
        if (value == 0) fail("DISCARD_COUNT 0 although every commit straddles a frame");
      end
      "blanked": begin
        read_core(BLANK_COUNT0 + 12'h8, value, "final");
        if (value == 0) fail("BLANK_COUNT2 is 0 with dig_valid[2] low");
      end
      "dig_fast": begin
        read_core(SKIP_COUNT, value, "final");
        if (value == 0) fail("SKIP_COUNT 0 with clk_dig 1% fast");
      end
      "fifo_overflow": begin
        if (!status[STATUS_FIFO_OVERFLOW]) fail("FIFO_OVERFLOW not set with clk_dig at 50 MHz");
        // The lines never fill at this rate, so no integration starts and none can be aborted
        read_core(DONE_COUNT, value, "final");
        if (value != 0) fail($sformatf("DONE_COUNT %0d with the FIFO overflowing throughout", value));
        overflow_during_integration();
      end
      "reset_core", "reset_dig": begin
        if (reset_checks < 2) fail($sformatf("the case has no reset for %s to check", test_name));
      end
      "reset_fab": begin
        if (reset_checks < 1) fail("the case has no reset for reset_fab to check");
      end
      default: ;
    endcase
    $display("%s: %0d integrations, %0d sets kept and %0d dropped, %0d words compared, %0d transfers checked",
             test_name, completions, sets_kept, sets_dropped, words_compared, transfers_checked);
    report_core_reads();
  endtask

  task automatic report_core_reads();
    if (core_reads > 0) begin
      $display("core reads: %0d, %0d to %0d clk_fab cycles, %0.1f on average", core_reads, core_read_fewest,
               core_read_most, real'(core_read_cycles) / core_reads);
    end
  endtask

  // Throughput from the done interrupts of the first and last kept integrations
  task automatic report_throughput();
    int      last = kept_times.size() - 1;
    int      frames;
    real     cycles_per_bin_set;
    if (last < 1) begin
      fail("fewer than two integrations to measure the throughput");
      return;
    end
    frames = (kept_counts[last] - kept_counts[0]) * (committed_length == 0 ? 1 : int'(committed_length));
    cycles_per_bin_set = (kept_times[last] - kept_times[0]) / core_period / (32.0 * frames);
    $display("FIGURE cycles_per_bin_set %0.2f", cycles_per_bin_set);
    if (cycles_per_bin_set < 4.99 || cycles_per_bin_set > 5.01) begin
      fail($sformatf("%0.3f clk_core cycles per bin set, expected 5.0", cycles_per_bin_set));
    end
  endtask

  `include "correlator_tb_directed.svh"
  `include "correlator_tb_reset.svh"
  `include "correlator_tb_stop.svh"

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.5;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD + 1);
    case_folder = {"tests/cases/", test_name};
    if (test_name == "dig_fast") dig_period = 62.5 / 1.01;
    if (test_name == "fifo_overflow") dig_period = 20.0;
    mirror_reset();
    $display("run %s, seed %0d, clk_core %0.3f ns, clk_dig %0.3f ns, clk_fab %0.3f ns", test_name, seed,
             core_period, dig_period, fab_period);

    case (test_name)
      "ahb": begin
        stream_source = SOURCE_COUNT;
        run_ahb();
      end
      "reset_min": begin
        run_reset_min();
        run_reset_crossings();
      end
      "workload", "max_delay", "nyquist", "commit_every_frame", "blanked", "dig_fast", "fifo_overflow",
      "reset_core", "reset_dig", "reset_fab": begin
        load_case(1'b1);
        if (failures == 0) run_case(1'b1);
        if (test_name == "reset_dig") run_dig_stops(1'b0, "");
      end
      "dig_reset_in_frame", "dig_commit_in_reset", "dig_stop": run_dig_stops(1'b1, test_name);
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
