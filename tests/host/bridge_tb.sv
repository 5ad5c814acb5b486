// AHB slave, register file and host bridge against a stand-in core side
`timescale 1ps / 1ps

module bridge_tb;

  localparam int FAB_HALF_PS = 9997;
  localparam int CORE_HALF_PS = 6250;
  localparam int OFFSETS = 24;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] INT_LENGTH = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] DELAY0 = 12'h010;
  localparam logic [11:0] SLOPE0 = 12'h020;
  localparam logic [11:0] COMMIT = 12'h030;
  localparam logic [11:0] ID = 12'h034;
  localparam logic [11:0] STATUS = 12'h040;
  localparam logic [11:0] RESULT = 12'h800;

  logic clk_fab = 1'b0;
  logic clk_core = 1'b0;
  // Resets start high and fall at 1 ns, so that registers on gated clocks see the edge
  logic ahb_hresetn = 1'b1;
  logic rst_core_n = 1'b1;

  initial begin
    #1000;
    ahb_hresetn = 1'b0;
    rst_core_n = 1'b0;
  end

  always #(FAB_HALF_PS) clk_fab = !clk_fab;
  always #(CORE_HALF_PS) clk_core = !clk_core;

  // ---------------------------------------------------------------------
  // Device

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq_done;
  logic        foreign_stall = 1'b0;

  assign ahb_hready = ahb_hreadyout && !foreign_stall;

  logic        core_rst_n;
  logic        register_write;
  logic [3:0]  register_address;
  logic [31:0] register_write_data;
  logic [3:0]  register_read_address;
  logic [31:0] register_read_data;
  logic        commit_pending;
  logic        core_in_reset;
  logic        core_read_start;
  logic [9:0]  core_read_address;
  logic        core_read_done;
  logic [31:0] core_read_data;
  logic        done_event;
  logic        commit_request;
  logic        bundle_commit;
  logic        bundle_clear;
  logic [39:0] shadow_delays;
  logic [63:0] shadow_slopes;
  logic [15:0] shadow_length;
  logic        control_enable;

  logic        enable;
  logic        config_valid;
  logic        config_commit;
  logic        config_clear;
  logic [39:0] config_delays;
  logic [63:0] config_slopes;
  logic [15:0] config_length;
  logic        config_taken;
  logic        clear_counters;
  logic        result_read_request;
  logic [8:0]  result_read_index;
  logic        result_read_valid = 1'b0;
  logic [31:0] result_read_data = '0;
  logic        done = 1'b0;

  logic        completed_half = 1'b1;
  logic        status_filled = 1'b0;
  logic        status_integrating = 1'b0;
  logic        status_saturated = 1'b0;
  logic        status_aborted = 1'b0;
  logic        status_fifo_overflow = 1'b0;
  logic [31:0] status_value [12];

  reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  ahb_slave u_ahb_slave (
    .clk(clk_fab),
    .rst_n(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .register_write(register_write),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_read_address(register_read_address),
    .register_read_data(register_read_data),
    .commit_pending(commit_pending),
    .core_in_reset(core_in_reset),
    .core_read_start(core_read_start),
    .core_read_address(core_read_address),
    .core_read_done(core_read_done),
    .core_read_data(core_read_data)
  );

  register_file u_register_file (
    .clk(clk_fab),
    .rst_n(ahb_hresetn),
    .test_enable(1'b0),
    .register_write(register_write),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_read_address(register_read_address),
    .register_read_data(register_read_data),
    .commit_pending(commit_pending),
    .done_event(done_event),
    .commit_request(commit_request),
    .bundle_commit(bundle_commit),
    .bundle_clear(bundle_clear),
    .shadow_delays(shadow_delays),
    .shadow_slopes(shadow_slopes),
    .shadow_length(shadow_length),
    .control_enable(control_enable),
    .irq_done(irq_done)
  );

  host_bridge u_host_bridge (
    .clk_fab(clk_fab),
    .ahb_hresetn(ahb_hresetn),
    .control_enable(control_enable),
    .commit_request(commit_request),
    .bundle_commit(bundle_commit),
    .bundle_clear(bundle_clear),
    .shadow_delays(shadow_delays),
    .shadow_slopes(shadow_slopes),
    .shadow_length(shadow_length),
    .commit_pending(commit_pending),
    .core_read_start(core_read_start),
    .core_read_address(core_read_address),
    .core_read_done(core_read_done),
    .core_read_data(core_read_data),
    .done_event(done_event),
    .core_in_reset(core_in_reset),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .enable(enable),
    .config_valid(config_valid),
    .config_commit(config_commit),
    .config_clear(config_clear),
    .config_delays(config_delays),
    .config_slopes(config_slopes),
    .config_length(config_length),
    .config_taken(config_taken),
    .clear_counters(clear_counters),
    .result_read_request(result_read_request),
    .result_read_index(result_read_index),
    .result_read_valid(result_read_valid),
    .result_read_data(result_read_data),
    .done(done),
    .completed_half(completed_half),
    .status_filled(status_filled),
    .status_integrating(status_integrating),
    .status_saturated(status_saturated),
    .status_aborted(status_aborted),
    .status_fifo_overflow(status_fifo_overflow),
    .done_count(status_value[1]),
    .int_first_hop(status_value[2][15:0]),
    .skip_count(status_value[3][15:0]),
    .discard_count(status_value[4][15:0]),
    .frame_count(status_value[5]),
    .blank_count0(status_value[8]),
    .blank_count1(status_value[9]),
    .blank_count2(status_value[10]),
    .blank_count3(status_value[11]),
    .rst_core_n_raw(rst_core_n),
    .test_mode(1'b0),
    .test_enable(1'b0)
  );

  // ---------------------------------------------------------------------
  // Checks and counters

  int errors = 0;
  int checks = 0;
  int read_waits_min = 1000;
  int read_waits_max = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("%0t ps ERROR %s", $time, message);
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // ---------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    int          id;
    bit          select;
    bit          write;
    logic [1:0]  trans;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] write_data;
    int          foreign_waits;
  } request_t;

  typedef struct {
    bit          aborted;
    bit          error;
    logic [31:0] read_data;
    int          waits;
  } result_t;

  request_t    request_queue[$];
  result_t     results[int];
  request_t    address_phase;
  request_t    data_phase;
  bit          address_valid = 1'b0;
  bit          data_valid = 1'b0;
  int          data_waits = 0;
  int          foreign_left = 0;
  int          next_id = 0;
  bit          error_second_due = 1'b0;

  always @(posedge clk_fab) begin
    logic ready;
    logic response;
    logic [31:0] read_data;
    bit ours;
    ready = ahb_hready;
    response = ahb_hresp;
    read_data = ahb_hrdata;
    ours = data_valid && data_phase.select;

    // Response rules
    if (!ahb_hresetn) begin
      check(ahb_hreadyout && !ahb_hresp, "response during ahb_hresetn");
    end
    if (!ours) begin
      check(ahb_hreadyout && !ahb_hresp, "wait or error without a data phase of ours");
    end
    if (!(ours && !data_phase.write && ahb_hreadyout && !response)) begin
      check(read_data == 0, $sformatf("hrdata %h outside a read data phase", read_data));
    end
    if (error_second_due) begin
      check(response && ahb_hreadyout, "ERROR not followed by its second cycle");
    end else if (response) begin
      check(!ahb_hreadyout, "ERROR without its first cycle");
    end
    error_second_due = response && !ahb_hreadyout && ahb_hresetn;

    if (!ahb_hresetn) begin
      if (data_valid) begin
        results[data_phase.id] = '{aborted: 1'b1, error: 1'b0, read_data: '0, waits: data_waits};
      end
      if (address_valid) begin
        results[address_phase.id] = '{aborted: 1'b1, error: 1'b0, read_data: '0, waits: 0};
      end
      data_valid = 1'b0;
      address_valid = 1'b0;
      foreign_left = 0;
    end else begin
      if (data_valid) begin
        if (ready) begin
          results[data_phase.id] = '{aborted: 1'b0, error: response, read_data: read_data, waits: data_waits};
        end else begin
          data_waits++;
          if (foreign_left > 0) begin
            foreign_left--;
          end
        end
      end
      if (ready) begin
        data_valid = address_valid && address_phase.trans[1];
        if (address_valid && !address_phase.trans[1]) begin
          results[address_phase.id] = '{aborted: 1'b0, error: 1'b0, read_data: '0, waits: 0};
        end
        data_phase = address_phase;
        data_waits = 0;
        foreign_left = address_valid ? address_phase.foreign_waits : 0;
        address_valid = 1'b0;
      end
    end

    #1000;
    foreign_stall = data_valid && !data_phase.select && foreign_left > 0;
    ahb_hwdata = data_valid && data_phase.write ? data_phase.write_data : $urandom;
    if (!address_valid && ahb_hresetn && request_queue.size() > 0) begin
      address_phase = request_queue.pop_front();
      address_valid = 1'b1;
    end
    if (address_valid) begin
      ahb_hsel = address_phase.select;
      ahb_haddr = address_phase.address;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
    end else begin
      ahb_hsel = 1'($urandom);
      ahb_haddr = 12'($urandom);
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
    end
  end

  function automatic int issue(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                               input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10,
                               input bit select = 1'b1, input int foreign_waits = 0);
    request_t request;
    request.id = next_id;
    request.select = select;
    request.write = write;
    request.trans = trans;
    request.address = address;
    request.size = size;
    request.write_data = write_data;
    request.foreign_waits = foreign_waits;
    request_queue.push_back(request);
    next_id++;
    return request.id;
  endfunction

  task automatic finish(input int id, output result_t result);
    while (!results.exists(id)) begin
      @(posedge clk_fab);
    end
    result = results[id];
    results.delete(id);
    #2000;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output result_t result,
                       input logic [2:0] size = 3'b010);
    finish(issue(1'b1, address, data, size), result);
  endtask

  task automatic read(input logic [11:0] address, output result_t result, input logic [2:0] size = 3'b010);
    finish(issue(1'b0, address, '0, size), result);
  endtask

  // Plain access expected to finish OKAY with no wait state
  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    result_t result;
    write(address, data, result);
    check(!result.error && !result.aborted && result.waits == 0,
          $sformatf("write %h: error %b aborted %b waits %0d", address, result.error, result.aborted, result.waits));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value);
    result_t result;
    read(address, result);
    check(!result.error && !result.aborted && result.waits == 0 && result.read_data == value,
          $sformatf("read %h: %h, expected %h (error %b waits %0d)", address, result.read_data, value, result.error, result.waits));
  endtask

  task automatic expect_error(input bit write_access, input logic [11:0] address, input logic [2:0] size = 3'b010);
    result_t result;
    finish(issue(write_access, address, 32'hFFFF_FFFF, size), result);
    check(result.error && !result.aborted,
          $sformatf("%s %h size %0d not answered with ERROR", write_access ? "write" : "read", address, size));
  endtask

  // Core read expected to finish OKAY after wait states
  task automatic core_read_expect(input logic [11:0] address, input logic [31:0] value);
    result_t result;
    read(address, result);
    check(!result.error && !result.aborted && result.read_data == value,
          $sformatf("core read %h: %h, expected %h (error %b)", address, result.read_data, value, result.error));
    if (!result.error) begin
      read_waits_min = result.waits < read_waits_min ? result.waits : read_waits_min;
      read_waits_max = result.waits > read_waits_max ? result.waits : read_waits_max;
    end
  endtask

  // ---------------------------------------------------------------------
  // Stand-in core side

  logic [31:0] result_memory [512];
  int          result_delay = 2;
  bit          result_busy = 1'b0;
  int          result_count = 0;
  logic [8:0]  result_index;
  int          result_requests = 0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_busy <= 1'b0;
      result_read_valid <= 1'b0;
    end else begin
      result_read_valid <= 1'b0;
      if (result_read_request) begin
        check(!result_busy, "second result request while one is outstanding");
        result_busy <= 1'b1;
        result_index <= result_read_index;
        result_count <= result_delay;
        result_requests++;
      end else if (result_busy) begin
        if (result_count == 0) begin
          result_read_valid <= 1'b1;
          result_read_data <= result_memory[result_index];
          result_busy <= 1'b0;
        end else begin
          result_count <= result_count - 1;
        end
      end
    end
  end

  typedef struct {
    logic        commit;
    logic        clear;
    logic [39:0] delays;
    logic [63:0] slopes;
    logic [15:0] length;
  } bundle_t;

  bundle_t bundles[$];
  int      take_delay = 0;
  int      take_count = 0;
  int      clears = 0;

  assign config_taken = config_valid && take_count >= take_delay;

  always @(posedge clk_core) begin
    check(clear_counters == (config_taken && config_clear), "clear_counters apart from a taken clear bundle");
    if (!core_rst_n || !config_valid) begin
      take_count <= 0;
    end else if (config_taken) begin
      bundles.push_back('{commit: config_commit, clear: config_clear, delays: config_delays,
                          slopes: config_slopes, length: config_length});
      take_count <= 0;
    end else begin
      take_count <= take_count + 1;
    end
    if (clear_counters) begin
      clears++;
    end
  end

  task automatic done_pulse();
    @(posedge clk_core);
    #100;
    done = 1'b1;
    @(posedge clk_core);
    #100;
    done = 1'b0;
  endtask

  // Result requests that had to wait for the answer to a request of a reset fabric session
  int stale_waits = 0;

  always @(posedge clk_core) begin
    if (u_host_bridge.read_state == u_host_bridge.READ_SERVE && u_host_bridge.result_waiting && u_host_bridge.core_address[9]) begin
      stale_waits++;
    end
  end

  // Requests the fabric side has sent to the core
  int read_requests = 0;
  int commit_requests = 0;

  always @(posedge clk_fab) begin
    if (core_read_start) begin
      read_requests++;
    end
    if (commit_request) begin
      commit_requests++;
    end
  end

  // ---------------------------------------------------------------------
  // Utility tasks

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fab);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ahb_hresetn is released just after a clk_fab edge, as the fabric does
  task automatic fabric_reset(input int length_cycles);
    ahb_hresetn = 1'b0;
    fabric_cycles(length_cycles);
    #500;
    ahb_hresetn = 1'b1;
  endtask

  task automatic core_reset_pulse(input int length_ps);
    rst_core_n = 1'b0;
    #(length_ps);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_core_up();
    while (core_in_reset || !core_rst_n) begin
      @(posedge clk_fab);
    end
    fabric_cycles(1);
  endtask

  task automatic wait_commit_idle();
    int guard;
    guard = 0;
    while ((commit_pending || config_valid) && guard < 2000) begin
      @(posedge clk_fab);
      guard++;
    end
    check(guard < 2000, "commit never taken");
  endtask

  function automatic logic [31:0] status_word();
    return {21'd0, status_fifo_overflow, status_aborted, status_saturated, 4'd0, completed_half,
            status_integrating, status_filled, enable};
  endfunction

  task automatic randomize_status();
    for (int i = 0; i < 12; i++) begin
      status_value[i] = $urandom;
    end
    {completed_half, status_filled, status_integrating, status_saturated, status_aborted, status_fifo_overflow} = 6'($urandom);
  endtask

  function automatic logic [31:0] core_register_value(input int index);
    case (index)
      0: return status_word();
      1, 5, 8, 9, 10, 11: return status_value[index];
      2, 3, 4: return {16'd0, status_value[index][15:0]};
      default: return 32'd0;
    endcase
  endfunction

  // Shadow values written by software, as the core should receive them
  logic [9:0]  shadow_delay_model [4];
  logic [15:0] shadow_slope_model [4];
  logic [15:0] shadow_length_model;

  function automatic bundle_t model_bundle(input logic commit, input logic clear);
    bundle_t bundle;
    bundle.commit = commit;
    bundle.clear = clear;
    bundle.length = shadow_length_model;
    for (int t = 0; t < 4; t++) begin
      bundle.delays[10*t +: 10] = shadow_delay_model[t];
      bundle.slopes[16*t +: 16] = shadow_slope_model[t];
    end
    return bundle;
  endfunction

  task automatic write_shadows();
    shadow_length_model = 16'($urandom);
    write_okay(INT_LENGTH, {16'($urandom), shadow_length_model});
    for (int t = 0; t < 4; t++) begin
      shadow_delay_model[t] = 10'($urandom);
      shadow_slope_model[t] = 16'($urandom);
      write_okay(DELAY0 + 12'(4 * t), {22'($urandom), shadow_delay_model[t]});
      write_okay(SLOPE0 + 12'(4 * t), {16'($urandom), shadow_slope_model[t]});
    end
  endtask

  task automatic check_bundle(input bundle_t expected, input string label);
    bundle_t bundle;
    check(bundles.size() == 1, $sformatf("%s: %0d bundles taken, expected 1", label, bundles.size()));
    if (bundles.size() > 0) begin
      bundle = bundles.pop_front();
      check(bundle == expected, $sformatf("%s: bundle %p, expected %p", label, bundle, expected));
    end
    bundles.delete();
  endtask

  task automatic check_reset_values();
    read_expect(CONTROL, 32'd0);
    read_expect(INT_LENGTH, 32'd1);
    read_expect(IRQ_ENABLE, 32'd0);
    read_expect(IRQ_STATUS, 32'd0);
    for (int t = 0; t < 4; t++) begin
      read_expect(DELAY0 + 12'(4 * t), 32'd0);
      read_expect(SLOPE0 + 12'(4 * t), 32'd0);
    end
    read_expect(COMMIT, 32'd0);
    read_expect(ID, 32'h434F_5252);
    check(!irq_done, "irq_done after reset");
    shadow_length_model = 16'd1;
    for (int t = 0; t < 4; t++) begin
      shadow_delay_model[t] = '0;
      shadow_slope_model[t] = '0;
    end
  endtask

  // ---------------------------------------------------------------------
  // Tests

  task automatic test_first_cycle();
    result_t result;
    int id;

    // A write whose address phase is in the first cycle after release
    ahb_hresetn = 1'b0;
    fabric_cycles(4);
    id = issue(1'b1, SLOPE0 + 12'h8, 32'h0000_BEEF);
    #500;
    ahb_hresetn = 1'b1;
    finish(id, result);
    check(!result.error && !result.aborted && result.waits == 0, "first-cycle write not taken");
    shadow_length_model = 16'd1;
    read_expect(SLOPE0 + 12'h8, 32'h0000_BEEF);
    read_expect(SLOPE0, 32'd0);

    // A read in the first cycle, then a core read right behind it
    fabric_reset(4);
    fabric_cycles(1);
    ahb_hresetn = 1'b0;
    fabric_cycles(4);
    id = issue(1'b0, ID, '0);
    void'(issue(1'b0, STATUS + 12'h4, '0));
    #500;
    ahb_hresetn = 1'b1;
    finish(id, result);
    check(!result.error && result.waits == 0 && result.read_data == 32'h434F_5252, "first-cycle read of ID");
    finish(id + 1, result);
    check(!result.error && result.read_data == status_value[1], "core read behind the first-cycle read");
    check_reset_values();
  endtask

  task automatic test_fabric_registers();
    logic [31:0] value;
    for (int round = 0; round < 4; round++) begin
      value = $urandom;
      write_okay(CONTROL, value);
      read_expect(CONTROL, {31'd0, value[0]});
      value = $urandom;
      write_okay(IRQ_ENABLE, value);
      read_expect(IRQ_ENABLE, {31'd0, value[0]});
      write_shadows();
      read_expect(INT_LENGTH, {16'd0, shadow_length_model});
      for (int t = 0; t < 4; t++) begin
        read_expect(DELAY0 + 12'(4 * t), {22'd0, shadow_delay_model[t]});
        read_expect(SLOPE0 + 12'(4 * t), {16'd0, shadow_slope_model[t]});
      end
      write_okay(ID, $urandom);
      read_expect(ID, 32'h434F_5252);
      write_okay(IRQ_STATUS, 32'hFFFF_FFFF);
      read_expect(IRQ_STATUS, 32'd0);
    end
    write_okay(CONTROL, 32'd0);
    write_okay(IRQ_ENABLE, 32'd0);
  endtask

  // Back-to-back transfers: a read in the data phase right after a write of the same register
  task automatic test_pipelined();
    result_t result;
    int first;
    first = issue(1'b1, DELAY0 + 12'h4, 32'h0000_0123);
    void'(issue(1'b0, DELAY0 + 12'h4, '0));
    void'(issue(1'b1, DELAY0 + 12'h4, 32'h0000_0321));
    void'(issue(1'b0, DELAY0 + 12'h4, '0));
    void'(issue(1'b0, STATUS, '0));
    void'(issue(1'b0, DELAY0 + 12'h4, '0));
    finish(first, result);
    finish(first + 1, result);
    check(result.read_data == 32'h123 && result.waits == 0, $sformatf("read after write: %h", result.read_data));
    finish(first + 2, result);
    finish(first + 3, result);
    check(result.read_data == 32'h321 && result.waits == 0, $sformatf("second read after write: %h", result.read_data));
    finish(first + 4, result);
    check(!result.error && result.read_data == status_word(), "core read in a burst");
    finish(first + 5, result);
    check(result.read_data == 32'h321 && result.waits == 0, "read after a core read");
    shadow_delay_model[1] = 10'h321;
  endtask

  // IDLE and BUSY transfers, and a transfer to another slave that stretches its data phase
  task automatic test_idle_busy_foreign();
    result_t result;
    int first;
    int requests_before;
    requests_before = read_requests;
    first = issue(1'b0, STATUS, '0, 3'b010, 2'b00);
    void'(issue(1'b1, CONTROL, 32'h1, 3'b010, 2'b01));
    void'(issue(1'b1, COMMIT, 32'h3, 3'b010, 2'b00));
    void'(issue(1'b0, STATUS, '0, 3'b010, 2'b10, 1'b0, 5));
    void'(issue(1'b1, CONTROL, 32'h1, 3'b010, 2'b10, 1'b0, 3));
    void'(issue(1'b0, ID, '0));
    for (int i = 0; i < 5; i++) begin
      finish(first + i, result);
      check(!result.error, "IDLE, BUSY or foreign transfer answered with ERROR");
    end
    finish(first + 5, result);
    check(result.read_data == 32'h434F_5252 && result.waits == 0, "read after a stretched foreign transfer");
    check(read_requests == requests_before, "IDLE, BUSY or foreign transfer reached the core");
    read_expect(CONTROL, 32'd0);
    read_expect(COMMIT, 32'd0);
    check(commit_pending == 1'b0 && bundles.size() == 0, "IDLE COMMIT started a commit");
  endtask

  task automatic test_undefined();
    logic [11:0] addresses [10] = '{12'h038, 12'h03C, 12'h058, 12'h05C, 12'h070, 12'h074, 12'h07C, 12'h080, 12'h400, 12'h7FC};
    int requests_before;
    requests_before = read_requests;
    foreach (addresses[i]) begin
      read_expect(addresses[i], 32'd0);
      write_okay(addresses[i], $urandom);
    end
    check(read_requests == requests_before, "undefined address reached the core");
    check(bundles.size() == 0, "undefined write started a commit");
    read_expect(DELAY0 + 12'h4, {22'd0, shadow_delay_model[1]});
  endtask

  task automatic test_errors();
    int before_reads;
    int before_commits;
    before_reads = read_requests;
    before_commits = commit_requests;

    // Sizes other than a word, and unaligned words
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, DELAY0, 3'(size));
        expect_error(1'b0, DELAY0, 3'(size));
        expect_error(1'b0, STATUS, 3'(size));
        expect_error(1'b0, RESULT + 12'h10, 3'(size));
        expect_error(1'b1, COMMIT, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, SLOPE0 + 12'(offset));
      expect_error(1'b0, SLOPE0 + 12'(offset));
      expect_error(1'b0, STATUS + 12'(offset));
      expect_error(1'b0, RESULT + 12'(offset));
      expect_error(1'b1, COMMIT + 12'(offset));
      expect_error(1'b0, 12'h038 + 12'(offset));
    end

    // Writes to the result window and the core registers
    for (int index = 0; index < 12; index++) begin
      if (index != 6 && index != 7) begin
        expect_error(1'b1, STATUS + 12'(4 * index));
      end
    end
    expect_error(1'b1, RESULT);
    expect_error(1'b1, RESULT + 12'h7FC);
    expect_error(1'b1, RESULT + 12'h404);

    check(read_requests == before_reads && commit_requests == before_commits, "an ERROR access reached the core");
    check(bundles.size() == 0, "an ERROR access sent a bundle");
    read_expect(DELAY0, {22'd0, shadow_delay_model[0]});
    read_expect(SLOPE0, {16'd0, shadow_slope_model[0]});
    read_expect(COMMIT, 32'd0);
  endtask

  task automatic test_core_reads();
    randomize_status();
    for (int index = 0; index < 12; index++) begin
      if (index != 6 && index != 7) begin
        core_read_expect(STATUS + 12'(4 * index), core_register_value(index));
      end
    end
    for (int i = 0; i < 40; i++) begin
      int index;
      index = $urandom % 512;
      result_delay = $urandom % 8;
      core_read_expect(RESULT + 12'(4 * index), result_memory[index]);
    end
    result_delay = 2;
    core_read_expect(RESULT, result_memory[0]);
    core_read_expect(RESULT + 12'h7FC, result_memory[511]);
  endtask

  task automatic test_enable();
    write_okay(CONTROL, 32'd1);
    core_cycles(5);
    check(enable, "ENABLE did not reach the core");
    core_read_expect(STATUS, status_word());
    check(status_word()[0], "STATUS.ENABLE");
    write_okay(CONTROL, 32'd0);
    core_cycles(5);
    check(!enable, "ENABLE did not fall in the core");
    core_read_expect(STATUS, status_word());
  endtask

  task automatic test_commit();
    result_t result;
    int first;
    bundle_t expected;

    // Plain commit, COMMIT reads 1 until the window takes it
    take_delay = 60;
    write_shadows();
    expected = model_bundle(1'b1, 1'b0);
    write_okay(COMMIT, 32'h1);
    read_expect(COMMIT, 32'h1);
    core_cycles(30);
    read_expect(COMMIT, 32'h1);
    wait_commit_idle();
    read_expect(COMMIT, 32'h0);
    check_bundle(expected, "plain commit");

    // A shadow write during a pending commit waits, and the bundle keeps the old value
    take_delay = 40;
    expected = model_bundle(1'b1, 1'b0);
    first = issue(1'b1, COMMIT, 32'h1);
    void'(issue(1'b1, DELAY0 + 12'hC, 32'h0000_02AA));
    void'(issue(1'b0, DELAY0 + 12'hC, '0));
    finish(first, result);
    check(!result.error && result.waits == 0, "COMMIT write");
    finish(first + 1, result);
    check(!result.error && result.waits > 20, $sformatf("shadow write during a commit waited %0d cycles", result.waits));
    check(bundles.size() == 1, "shadow write finished before the bundle was taken");
    finish(first + 2, result);
    check(result.read_data == 32'h2AA, "shadow write lost after the wait");
    check_bundle(expected, "commit with a waiting shadow write");
    shadow_delay_model[3] = 10'h2AA;

    // Two commits in a row: the second waits, each is its own bundle
    take_delay = 30;
    expected = model_bundle(1'b1, 1'b0);
    first = issue(1'b1, COMMIT, 32'h1);
    void'(issue(1'b1, COMMIT, 32'h3));
    finish(first, result);
    finish(first + 1, result);
    check(!result.error && result.waits > 10, $sformatf("second COMMIT waited %0d cycles", result.waits));
    check_bundle(expected, "first of two commits");
    wait_commit_idle();
    check_bundle(model_bundle(1'b1, 1'b1), "second of two commits");

    // Clear alone, and COMMIT with no bit set
    take_delay = 0;
    first = clears;
    write_okay(COMMIT, 32'h2);
    wait_commit_idle();
    check_bundle(model_bundle(1'b0, 1'b1), "clear-only commit");
    check(clears == first + 1, "clear_counters pulse");
    write_okay(COMMIT, 32'hFFFF_FFFC);
    core_cycles(20);
    check(bundles.size() == 0 && !commit_pending, "COMMIT of zero bits sent a bundle");

    // Every other shadow register waits too
    take_delay = 25;
    write_okay(COMMIT, 32'h1);
    write(SLOPE0 + 12'h4, 32'h1111, result);
    check(result.waits > 5, "SLOPE1 write did not wait");
    check_bundle(model_bundle(1'b1, 1'b0), "commit before a SLOPE1 write");
    shadow_slope_model[1] = 16'h1111;
    write_okay(COMMIT, 32'h1);
    write(INT_LENGTH, 32'h77, result);
    check(result.waits > 5, "INT_LENGTH write did not wait");
    check_bundle(model_bundle(1'b1, 1'b0), "commit before an INT_LENGTH write");
    shadow_length_model = 16'h77;
    write_okay(COMMIT, 32'h1);
    write(CONTROL, 32'h0, result);
    check(result.waits == 0, "CONTROL write waited for a commit");
    write(IRQ_ENABLE, 32'h0, result);
    check(result.waits == 0, "IRQ_ENABLE write waited for a commit");
    wait_commit_idle();
    check_bundle(model_bundle(1'b1, 1'b0), "commit beside CONTROL writes");
    take_delay = 0;
  endtask

  task automatic test_interrupt();
    write_okay(IRQ_STATUS, 32'h3);
    done_pulse();
    fabric_cycles(8);
    read_expect(IRQ_STATUS, 32'h1);
    check(!irq_done, "irq_done while IRQ_ENABLE is 0");
    write_okay(IRQ_ENABLE, 32'h1);
    check(irq_done, "irq_done with DONE and IRQ_ENABLE");
    done_pulse();
    fabric_cycles(8);
    read_expect(IRQ_STATUS, 32'h3);
    write_okay(IRQ_STATUS, 32'h2);
    read_expect(IRQ_STATUS, 32'h1);
    check(irq_done, "irq_done after clearing OVERRUN");
    write_okay(IRQ_STATUS, 32'h1);
    read_expect(IRQ_STATUS, 32'h0);
    check(!irq_done, "irq_done after clearing DONE");
    done_pulse();
    fabric_cycles(8);
    check(irq_done, "irq_done for a later done");
    write_okay(IRQ_ENABLE, 32'h0);
    check(!irq_done, "irq_done after IRQ_ENABLE cleared");
    write_okay(IRQ_STATUS, 32'h1);
    read_expect(IRQ_STATUS, 32'h0);
  endtask

  // Accesses while the core is in reset; shadow registers still answer
  task automatic test_core_in_reset();
    result_t result;
    int requests_before;
    rst_core_n = 1'b0;
    fabric_cycles(4);
    requests_before = read_requests;
    expect_error(1'b0, STATUS);
    expect_error(1'b0, STATUS + 12'h2C);
    expect_error(1'b0, RESULT + 12'h100);
    expect_error(1'b1, COMMIT);
    check(read_requests == requests_before && bundles.size() == 0, "access reached the core in reset");
    write_okay(DELAY0, 32'h155);
    read_expect(DELAY0, 32'h155);
    shadow_delay_model[0] = 10'h155;
    read_expect(COMMIT, 32'h0);
    read_expect(12'h058, 32'h0);
    rst_core_n = 1'b1;
    wait_core_up();
    core_read_expect(STATUS + 12'h4, status_value[1]);
  endtask

  // Core reset during a core read: ERROR, and nothing stale afterwards
  task automatic test_core_reset_during_read();
    result_t result;
    int id;
    int okay;
    okay = 0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      result_delay = 6;
      randomize_status();
      @(posedge clk_fab);
      id = issue(1'b0, (offset % 2) ? RESULT + 12'(4 * offset) : STATUS + 12'h14, '0);
      #(offset * 9000 + 1000);
      core_reset_pulse(250000);
      finish(id, result);
      if (!result.error) begin
        okay++;
        check(result.read_data == ((offset % 2) ? result_memory[offset] : status_value[5]), "read finished before the reset with wrong data");
      end
      wait_core_up();
      core_read_expect(RESULT + 12'h44, result_memory[17]);
      core_read_expect(STATUS + 12'h20, status_value[8]);
    end
    check(okay > 0 && okay < OFFSETS, $sformatf("core reset sweep: %0d of %0d reads finished before the reset", okay, OFFSETS));
    $display("core reset during a read: %0d of %0d reads finished before the reset", okay, OFFSETS);
    result_delay = 2;
  endtask

  // Core reset during a pending commit: the commit is lost, a waiting shadow write completes
  task automatic test_core_reset_during_commit();
    result_t result;
    int first;
    bundle_t expected;
    int taken;
    taken = 0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      take_delay = 20;
      expected = model_bundle(1'b1, 1'b0);
      @(posedge clk_fab);
      first = issue(1'b1, COMMIT, 32'h1);
      void'(issue(1'b1, SLOPE0 + 12'hC, 32'(offset)));
      #(offset * 20000 + 7000);
      core_reset_pulse(250000 + offset * 1000);
      finish(first, result);
      check(!result.error, "COMMIT before the core reset");
      finish(first + 1, result);
      check(!result.error && !result.aborted, "waiting shadow write after a core reset");
      shadow_slope_model[3] = 16'(offset);
      fabric_cycles(2);
      read_expect(COMMIT, 32'h0);
      wait_core_up();
      core_cycles(30);
      check(bundles.size() <= 1, "commit taken twice");
      if (bundles.size() == 1) begin
        taken++;
        check_bundle(expected, "commit taken before the core reset");
      end
      check(!config_valid, "stale bundle offered after a core reset");
      read_expect(SLOPE0 + 12'hC, 32'(offset));
    end
    check(taken > 0 && taken < OFFSETS, $sformatf("core reset sweep: %0d of %0d commits taken", taken, OFFSETS));
    $display("core reset during a commit: %0d of %0d commits taken before the reset", taken, OFFSETS);
    take_delay = 0;
    write_okay(COMMIT, 32'h1);
    wait_commit_idle();
    check_bundle(model_bundle(1'b1, 1'b0), "commit after the core reset sweep");
  endtask

  // A COMMIT write waiting behind a pending commit gets ERROR when the core resets
  task automatic test_core_reset_during_commit_wait();
    result_t result;
    int first;
    for (int offset = 0; offset < 6; offset++) begin
      take_delay = 100000;
      @(posedge clk_fab);
      first = issue(1'b1, COMMIT, 32'h1);
      void'(issue(1'b1, COMMIT, 32'h2));
      void'(issue(1'b1, DELAY0 + 12'h8, 32'(offset)));
      fabric_cycles(5 + 3 * offset);
      core_reset_pulse(250000);
      finish(first, result);
      check(!result.error, "first COMMIT");
      finish(first + 1, result);
      check(result.error, "COMMIT waiting across a core reset not answered with ERROR");
      finish(first + 2, result);
      check(!result.error && !result.aborted, "shadow write waiting across a core reset");
      shadow_delay_model[2] = 10'(offset);
      read_expect(COMMIT, 32'h0);
      wait_core_up();
      core_cycles(20);
      check(bundles.size() == 0, "bundle taken across a core reset");
    end
    take_delay = 0;
  endtask

  // Fabric reset during a core read: dropped by both sides, the next session reads right
  task automatic test_fabric_reset_during_read();
    result_t result;
    int id;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      result_delay = 30;
      randomize_status();
      @(posedge clk_fab);
      id = issue(1'b0, (offset % 2) ? RESULT + 12'(8 * offset) : STATUS + 12'h24, '0);
      #(offset * 17000 + 2000);
      ahb_hresetn = 1'b0;
      fabric_cycles(4);
      #500;
      ahb_hresetn = 1'b1;
      finish(id, result);
      result_delay = offset % 7;
      core_read_expect(RESULT + 12'h0C0, result_memory[48]);
      check_reset_values();
      core_read_expect(STATUS + 12'h10, {16'd0, status_value[4][15:0]});
      core_read_expect(RESULT + 12'(8 * offset + 4), result_memory[2 * offset + 1]);
    end
    result_delay = 2;
  endtask

  // Fabric reset during a commit: the core takes the whole bundle or nothing
  task automatic test_fabric_reset_during_commit();
    result_t result;
    int first;
    bundle_t expected;
    int taken;
    taken = 0;
    // 2 ns steps across the whole commit, with the window taking at once, so
    // that some resets land in the cycle before the core loads the bundle
    for (int offset = 0; offset < 3 * OFFSETS; offset++) begin
      take_delay = 0;
      write_shadows();
      expected = model_bundle(1'b1, 1'b1);
      @(posedge clk_fab);
      first = issue(1'b1, COMMIT, 32'h3);
      #(offset * 2000 + 1000);
      ahb_hresetn = 1'b0;
      fabric_cycles(4);
      #500;
      ahb_hresetn = 1'b1;
      finish(first, result);
      core_cycles(40);
      check(bundles.size() <= 1, "bundle taken twice");
      if (bundles.size() == 1) begin
        taken++;
        check_bundle(expected, "bundle across a fabric reset");
      end
      check(!config_valid, "bundle offered after a fabric reset");
      check_reset_values();
    end
    check(taken > 0 && taken < 3 * OFFSETS, $sformatf("fabric reset sweep: %0d of %0d commits taken", taken, 3 * OFFSETS));
    $display("fabric reset during a commit: %0d of %0d commits taken before the reset", taken, 3 * OFFSETS);
    take_delay = 0;
  endtask

  // Done events across resets: none is lost in normal running, none appears from a reset
  task automatic test_done_across_resets();
    write_okay(IRQ_STATUS, 32'h3);
    core_reset_pulse(250000);
    wait_core_up();
    fabric_cycles(10);
    read_expect(IRQ_STATUS, 32'h0);
    done_pulse();
    fabric_reset(4);
    fabric_cycles(10);
    read_expect(IRQ_STATUS, 32'h0);
    done_pulse();
    fabric_cycles(8);
    read_expect(IRQ_STATUS, 32'h1);
    write_okay(IRQ_STATUS, 32'h1);
    check_reset_values();
  endtask

  // Both resets together, released in either order
  task automatic test_resets_together();
    for (int order = 0; order < 4; order++) begin
      rst_core_n = 1'b0;
      ahb_hresetn = 1'b0;
      fabric_cycles(13);
      if (order[0]) begin
        #500;
        ahb_hresetn = 1'b1;
        #(order * 3000);
        rst_core_n = 1'b1;
      end else begin
        rst_core_n = 1'b1;
        @(posedge clk_fab);
        #(500 + order * 20000);
        ahb_hresetn = 1'b1;
      end
      check_reset_values();
      wait_core_up();
      core_read_expect(STATUS + 12'h8, {16'd0, status_value[2][15:0]});
      write_okay(COMMIT, 32'h1);
      wait_commit_idle();
      check_bundle(model_bundle(1'b1, 1'b0), "commit after both resets");
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    foreach (result_memory[i]) begin
      result_memory[i] = $urandom;
    end
    randomize_status();

    // Both resets from power-up; during reset the slave answers OKAY with no wait
    fabric_cycles(10);
    rst_core_n = 1'b1;
    fabric_cycles(2);
    #500;
    ahb_hresetn = 1'b1;
    check_reset_values();
    wait_core_up();

    test_first_cycle();
    wait_core_up();
    test_fabric_registers();
    test_pipelined();
    test_idle_busy_foreign();
    test_undefined();
    test_errors();
    test_core_reads();
    test_enable();
    test_commit();
    test_interrupt();
    test_core_in_reset();
    test_core_reset_during_read();
    test_core_reset_during_commit();
    test_core_reset_during_commit_wait();
    test_fabric_reset_during_read();
    test_fabric_reset_during_commit();
    test_done_across_resets();
    test_resets_together();

    $display("bridge_tb: %0d checks, %0d errors, core read wait states %0d to %0d clk_fab cycles, %0d result requests, %0d cycles waiting on a stale result",
             checks, errors, read_waits_min, read_waits_max, result_requests, stale_waits);
    $display("bridge_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "bridge_tb failed");
    end
    $finish;
  end

endmodule
