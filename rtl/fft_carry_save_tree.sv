// Carry-save reduction of many rows to two, with whole-row 3:2 compressors
module fft_carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Tree levels
  for (genvar level = 0; level <= LEVELS; level++) begin : tree_level
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] partial;

    if (level == 0) begin : inputs
      assign partial = rows;
    end else begin : compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = tree_level[level-1].partial[3*group];
        assign b = tree_level[level-1].partial[3*group+1];
        assign c = tree_level[level-1].partial[3*group+2];
        assign partial[2*group] = a ^ b ^ c;
        assign partial[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : pass
        assign partial[2*GROUPS+rest] = tree_level[level-1].partial[3*GROUPS+rest];
      end
    end
  end

  assign sum = tree_level[LEVELS].partial[0];
  assign carry = tree_level[LEVELS].partial[1];

endmodule
