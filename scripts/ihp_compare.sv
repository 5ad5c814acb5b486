// Top-level bench with a record of every result word read over AHB
`timescale 1ns/1ps

module ihp_compare_tb;

  correlator_tb bench ();

  // Each completed read of the result window is written with the last DONE_COUNT read before it
  localparam logic [11:0] DONE_COUNT = 12'h044;
  localparam logic [11:0] RESULT = 12'h800;

  string       record_path;
  int          record;
  logic        phase_valid = 1'b0;
  logic        phase_write = 1'b0;
  logic [11:0] phase_address = '0;
  logic [31:0] done_count = '0;

  initial begin
    if (!$value$plusargs("record=%s", record_path)) record_path = "spectra.txt";
    record = $fopen(record_path, "w");
    if (record == 0) $fatal(1, "cannot write %s", record_path);
  end

  always @(posedge bench.clk_fab) begin
    if (!bench.ahb_hresetn) begin
      phase_valid <= 1'b0;
    end else if (bench.ahb_hready) begin
      if (phase_valid && !phase_write && !bench.ahb_hresp) begin
        if (phase_address == DONE_COUNT) done_count <= bench.ahb_hrdata;
        if (phase_address >= RESULT) begin
          $fwrite(record, "%0d %03h %08h\n", done_count, phase_address, bench.ahb_hrdata);
          $fflush(record);
        end
      end
      phase_valid <= bench.ahb_hsel && bench.ahb_htrans[1];
      phase_write <= bench.ahb_hwrite;
      phase_address <= bench.ahb_haddr;
    end
  end

endmodule
