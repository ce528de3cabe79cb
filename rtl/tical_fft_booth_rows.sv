// Booth partial-product rows of one product, with their sign and negate corrections.
module tical_fft_booth_rows #(
  parameter int WIDTH = 16,
  parameter int DIGITS = 7,
  parameter int OUT = 31,
  parameter int COPIES = 1
) (
  input  logic [WIDTH-1:0]         multiplicand,
  input  logic [DIGITS*COPIES-1:0] negative,  // digit i, copy c at i * COPIES + c
  input  logic [DIGITS*COPIES-1:0] double,
  input  logic [DIGITS*COPIES-1:0] single,
  output logic [OUT-1:0]           rows [DIGITS + 1]
);

  // Each row carries its sign bit inverted, so no row is sign-extended and
  // the constant below restores the sum. The +1 of a negated row is placed
  // in the free low bits of the next row, the last one in the constant row.
  function automatic logic [OUT-1:0] sign_constant();
    logic [OUT-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (OUT'(1) << (WIDTH + 2 * i));
    end
    return total;
  endfunction

  localparam logic [OUT-1:0] SIGN_CONSTANT = sign_constant();

  // Copies of the digit selects share a row's bits from the low end up.
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [WIDTH:0] flipped;
    logic [OUT-1:0] placed;

    for (genvar position = 0; position <= WIDTH; position++) begin : g_bit
      localparam int SELECT = i * COPIES + position * COPIES / (WIDTH + 1);

      logic upper;
      logic lower;

      assign upper = multiplicand[position == WIDTH ? WIDTH - 1 : position];
      assign lower = position > 0 && multiplicand[position == 0 ? 0 : position - 1];
      assign flipped[position] = (double[SELECT] ? lower : single[SELECT] && upper) ^ negative[SELECT];
    end

    assign placed = OUT'({~flipped[WIDTH], flipped[WIDTH-1:0]}) << (2 * i);

    if (i == 0) begin : g_first
      assign rows[i] = placed;
    end else begin : g_next
      assign rows[i] = placed | (OUT'(negative[(i - 1) * COPIES]) << (2 * i - 2));
    end
  end

  assign rows[DIGITS] = SIGN_CONSTANT | (OUT'(negative[(DIGITS - 1) * COPIES]) << (2 * DIGITS - 2));

endmodule
