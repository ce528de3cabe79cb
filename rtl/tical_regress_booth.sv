// Registered radix-4 Booth rows of an unsigned multiplier and a signed multiplicand, reduced to carry-save form.
module tical_regress_booth #(
  parameter int WIDTH = 28,
  parameter int BITS = 7,
  parameter int OUT = 35
) (
  input  logic                    clk,
  input  logic [BITS-1:0]         multiplier_early,  // one cycle ahead of the multiplicand
  input  logic signed [WIDTH-1:0] multiplicand,
  output logic [OUT-1:0]          partial_sum,
  output logic [OUT-1:0]          partial_carry
);

  localparam int DIGITS = BITS / 2 + 1;
  localparam int ROWS = DIGITS + 1;
  localparam int ROW_BITS = WIDTH + 1;

  // Each digit select is registered once for every 18 row bits, so that no
  // copy drives more than about 36 gate inputs in both polarities.
  localparam int COPIES = (ROW_BITS + 17) / 18;

  // TREE SHAPE
  function automatic int rows_after(int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int level_base(int level);
    int base;
    base = 0;
    for (int previous = 0; previous < level; previous++) begin
      base = base + rows_after(previous);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = level_base(LEVELS) + 2;

  // Each row carries its sign inverted, so no row is sign-extended and the
  // constant restores the sum. A negated row's +1 rides in the next row.
  function automatic logic [OUT-1:0] sign_constant();
    logic [OUT-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (OUT'(1) << (WIDTH + 2 * i));
    end
    return total;
  endfunction

  localparam logic [OUT-1:0] SIGN_CONSTANT = sign_constant();

  // DIGIT REGISTERS
  logic [2 * DIGITS:0] padded;

  assign padded = {{(2 * DIGITS - BITS){1'b0}}, multiplier_early, 1'b0};

  logic [OUT-1:0] node [NODES];

  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [2:0]         code;
    logic               negative_next;
    logic               single_next;
    logic               double_next;
    logic [COPIES-1:0]  negative;
    logic [COPIES-1:0]  single;
    logic [COPIES-1:0]  double;
    logic [WIDTH:0]     flipped;

    assign code          = padded[2 * i +: 3];
    assign negative_next = code[2] && !(code[1] && code[0]);
    assign single_next   = code[1] ^ code[0];
    assign double_next   = (code == 3'b011) || (code == 3'b100);

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      (* keep *) always_ff @(posedge clk) begin
        negative[copy] <= negative_next;
        single[copy]   <= single_next;
        double[copy]   <= double_next;
      end
    end

    for (genvar position = 0; position <= WIDTH; position++) begin : g_bit
      localparam int COPY = position * COPIES / ROW_BITS;

      logic upper;
      logic lower;

      assign upper = multiplicand[position == WIDTH ? WIDTH - 1 : position];
      assign lower = position > 0 && multiplicand[position == 0 ? 0 : position - 1];

      assign flipped[position] = ((single[COPY] && upper) || (double[COPY] && lower)) ^ negative[COPY];
    end

    logic [OUT-1:0] placed;

    assign placed = OUT'({~flipped[WIDTH], flipped[WIDTH-1:0]}) << (2 * i);

    if (i == 0) begin : g_first
      assign node[i] = placed;
    end else begin : g_next
      assign node[i] = placed | (OUT'(g_row[i - 1].negative[0]) << (2 * i - 2));
    end
  end

  assign node[DIGITS] = SIGN_CONSTANT | (OUT'(g_row[DIGITS - 1].negative[0]) << (2 * DIGITS - 2));

  // CARRY-SAVE TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int BASE = level_base(level);
    localparam int NEXT = level_base(level + 1);
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [OUT-1:0] a;
      logic [OUT-1:0] b;
      logic [OUT-1:0] c;

      assign a = node[BASE + 3 * group];
      assign b = node[BASE + 3 * group + 1];
      assign c = node[BASE + 3 * group + 2];

      assign node[NEXT + 2 * group]     = a ^ b ^ c;
      assign node[NEXT + 2 * group + 1] = {(a[OUT-2:0] & b[OUT-2:0]) | (a[OUT-2:0] & c[OUT-2:0]) |
                                           (b[OUT-2:0] & c[OUT-2:0]), 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign node[NEXT + 2 * GROUPS + rest - 3 * GROUPS] = node[BASE + rest];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    partial_sum   <= node[NODES - 2];
    partial_carry <= node[NODES - 1];
  end

endmodule
