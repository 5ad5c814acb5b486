// Sample FIFO from clk_dig to clk_core: eight flip-flop entries, Gray pointers
//
// The write side publishes its Gray pointer one cycle after the write, so an
// entry is stable for a whole clk_dig period before the read side sees it.
// Each side sees the other side's reset through a reset synchronizer and a
// flag synchronizer, and holds its pointer and its copy of the other pointer
// at zero while the flag is up. A word that finds the FIFO full is dropped,
// and the next stored word carries the overflow flag.
module sample_fifo
  import correlator_pkg::*;
(
  // Write side, clk_dig tree
  input  logic                      clk_write,
  input  logic                      rst_write_n,
  input  logic                      write_valid,
  input  logic [FIFO_WORD_BITS-1:0] write_word,
  output logic                      core_in_reset,

  // Read side, clk_core
  input  logic                      clk_read,
  input  logic                      rst_read_n,
  input  logic                      read_pop,
  output logic                      read_available,
  output logic [FIFO_WORD_BITS-1:0] read_word,
  output logic                      dig_in_reset,

  // Raw resets and test
  input  logic                      rst_core_n_raw,
  input  logic                      rst_dig_n_raw,
  input  logic                      test_mode,
  input  logic                      test_enable
);

  localparam int ENTRIES = 8;
  localparam int POINTER_BITS = 4;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [ENTRIES-1:0][FIFO_WORD_BITS-1:0] entry;

  // Published Gray pointers
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;

  // ---------------------------------------------------------------------
  // Write side

  logic                    core_reset_seen_n;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_gray_copy;
  logic                    overflow_pending;
  logic                    full;
  logic                    write_enable;

  // Core reset as seen from clk_dig
  reset_sync u_core_reset_sync (
    .clk(clk_write),
    .rst_n_in(rst_core_n_raw),
    .test_mode(test_mode),
    .rst_n_out(core_reset_seen_n)
  );

  // The flag passes a second synchronizer, so it changes only on clock edges
  // and still rises before a cleared read pointer can reach the copy. Our own
  // reset leaves it running, so it is right in the first cycle after that
  // reset ends.
  sync_bit u_core_flag_sync (
    .clk(clk_write),
    .rst_n(1'b1),
    .data_in(!core_reset_seen_n),
    .data_out(core_in_reset)
  );

  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_read_gray_sync
    sync_bit u_sync (
      .clk(clk_write),
      .rst_n(rst_write_n),
      .data_in(read_gray[b]),
      .data_out(read_gray_synced[b])
    );
  end

  assign full = to_gray(write_pointer) == {~read_gray_copy[POINTER_BITS-1:POINTER_BITS-2], read_gray_copy[POINTER_BITS-3:0]};
  assign write_enable = write_valid && !full && !core_in_reset;

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_gray_copy <= '0;
      overflow_pending <= 1'b0;
    end else if (core_in_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_gray_copy <= '0;
      overflow_pending <= 1'b0;
    end else begin
      write_gray <= to_gray(write_pointer);
      read_gray_copy <= read_gray_synced;
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
        overflow_pending <= 1'b0;
      end else if (write_valid) begin
        overflow_pending <= 1'b1;
      end
    end
  end

  // Entries, one clock gate each
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                      entry_enable;
    logic                      entry_clk;
    logic [FIFO_WORD_BITS-1:0] data;

    assign entry_enable = write_enable && write_pointer[POINTER_BITS-2:0] == e;

    clock_gate u_gate (
      .clk(clk_write),
      .enable(entry_enable),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {overflow_pending, write_word[FIFO_WORD_BITS-2:0]};
    end

    assign entry[e] = data;
  end

  // ---------------------------------------------------------------------
  // Read side

  logic                    dig_reset_seen_n;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_copy;
  logic                    pop;

  // Digitizer reset as seen from clk_core
  reset_sync u_dig_reset_sync (
    .clk(clk_read),
    .rst_n_in(rst_dig_n_raw),
    .test_mode(test_mode),
    .rst_n_out(dig_reset_seen_n)
  );

  // Free-running for the same reasons as the core flag
  sync_bit u_dig_flag_sync (
    .clk(clk_read),
    .rst_n(1'b1),
    .data_in(!dig_reset_seen_n),
    .data_out(dig_in_reset)
  );

  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_write_gray_sync
    sync_bit u_sync (
      .clk(clk_read),
      .rst_n(rst_read_n),
      .data_in(write_gray[b]),
      .data_out(write_gray_synced[b])
    );
  end

  // The copy can briefly hold a torn pointer when the write side resets;
  // the flag is up by then and masks it.
  assign read_available = !dig_in_reset && read_gray != write_gray_copy;
  assign pop = read_pop && read_available;

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      write_gray_copy <= '0;
    end else if (dig_in_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      write_gray_copy <= '0;
    end else begin
      write_gray_copy <= write_gray_synced;
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end
    end
  end

  assign read_word = entry[read_pointer[POINTER_BITS-2:0]];

endmodule
