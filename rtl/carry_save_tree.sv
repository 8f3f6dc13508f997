// Carry-save adder tree

module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:1]           carry
);

  // Count the rows left after a number of levels
  function automatic int level_rows(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = count - count / 3;
    return count;
  endfunction

  // Count the levels down to two rows
  function automatic int level_count();
    int levels;
    levels = 0;
    while (level_rows(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level;

  assign level[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = level_rows(l);
    localparam int GROUPS = COUNT / 3;

    // Compress each group of three rows into two
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level[l][3*g];
      assign b = level[l][3*g+1];
      assign c = level[l][3*g+2];
      assign level[l+1][2*g]   = a ^ b ^ c;
      assign level[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // Pass the leftover rows down
    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level[l+1][r-GROUPS] = level[l][r];
    end

    // Clear the rows no longer in use
    for (genvar r = COUNT - GROUPS; r < ROWS; r++) begin : g_clear
      assign level[l+1][r] = '0;
    end
  end

  // Drop bit 0 of the carry row, which is always zero
  assign sum   = level[LEVELS][0];
  assign carry = level[LEVELS][1][WIDTH-1:1];

endmodule
