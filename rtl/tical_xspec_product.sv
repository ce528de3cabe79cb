// Sum of two signed 16 x 16 products in carry-save form, from Booth digits.
module tical_xspec_product (
  input  logic [15:0] x1,
  input  logic [7:0]  one1,
  input  logic [7:0]  two1,
  input  logic [7:0]  negative1,
  input  logic [15:0] x2,
  input  logic [7:0]  one2,
  input  logic [7:0]  two2,
  input  logic [7:0]  negative2,
  output logic [32:0] sum,
  output logic [32:0] carry
);

  // Each Booth row is sign-extended by its inverted sign bit and a constant
  // -2^(2k+16). The constants of both products fold into one value.
  function automatic logic [32:0] sign_constant();
    logic [32:0] total;
    total = '0;
    for (int digit = 0; digit < 8; digit++) begin
      total = total - (33'd2 << (2 * digit + 16));
    end
    return total;
  endfunction

  localparam logic [32:0] SIGN_CONSTANT = sign_constant();

  logic [32:0] rows [18];    // eight Booth rows and a sign row a product

  for (genvar term = 0; term < 2; term++) begin : g_term
    logic [15:0] x;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    logic [32:0] negate_row;

    assign x = (term == 0) ? x1 : x2;
    assign one = (term == 0) ? one1 : one2;
    assign two = (term == 0) ? two1 : two2;
    assign negative = (term == 0) ? negative1 : negative2;

    for (genvar digit = 0; digit < 8; digit++) begin : g_digit
      logic [16:0] select;
      logic [16:0] value;

      assign select = ({17{one[digit]}} & {x[15], x}) | ({17{two[digit]}} & {x, 1'b0});
      assign value = select ^ {17{negative[digit]}};
      assign rows[9 * term + digit] = 33'({~value[16], value[15:0]}) << (2 * digit);
      assign negate_row[2 * digit] = negative[digit];
      assign negate_row[2 * digit + 1] = 1'b0;
    end

    if (term == 0) begin : g_constant
      assign negate_row[32:16] = SIGN_CONSTANT[32:16];
    end else begin : g_plain
      assign negate_row[32:16] = '0;
    end

    assign rows[9 * term + 8] = negate_row;
  end

  // CARRY-SAVE TREE
  // Every level turns each group of three rows into a sum and a carry row,
  // and passes the rest on. Arithmetic is modulo 2^33. The tree stays in this
  // module, so that synthesis sees the constant bits of the rows.
  localparam int ROWS = 18;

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

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [32:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < ROWS; index++) begin : g_row
        assign row[index] = rows[index];
      end
    end else begin : g_compress
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [32:0] a;
        logic [32:0] b;
        logic [32:0] c;
        logic [31:0] majority;

        assign a = g_level[level - 1].row[3 * group];
        assign b = g_level[level - 1].row[3 * group + 1];
        assign c = g_level[level - 1].row[3 * group + 2];
        assign majority = (a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]);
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
