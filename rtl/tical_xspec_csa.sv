// Carry-save adder tree that reduces a set of rows to a sum and a carry row.
module tical_xspec_csa #(
  parameter int ROWS  = 18,
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // Every level turns each group of three rows into a sum and a carry row,
  // and passes the rest on. Arithmetic is modulo 2^WIDTH.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < ROWS; index++) begin : g_row
        assign row[index] = rows[index];
      end
    end else begin : g_compress
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = g_level[level - 1].row[3 * group];
        assign b = g_level[level - 1].row[3 * group + 1];
        assign c = g_level[level - 1].row[3 * group + 2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign row[2 * group] = a ^ b ^ c;
        assign row[2 * group + 1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS - 3 * GROUPS; rest++) begin : g_rest
        assign row[2 * GROUPS + rest] = g_level[level - 1].row[3 * GROUPS + rest];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
