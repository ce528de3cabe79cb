// Booth partial-product rows of one product, with their sign and negate corrections.
module tical_fft_booth_rows #(
  parameter int WIDTH = 16,
  parameter int DIGITS = 7,
  parameter int OUT = 31
) (
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0] negative,
  input  logic [DIGITS-1:0] double,
  input  logic [DIGITS-1:0] single,
  output logic [OUT-1:0]   rows [DIGITS + 1]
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

  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [WIDTH:0] magnitude;
    logic [WIDTH:0] flipped;
    logic [OUT-1:0] placed;

    assign magnitude = double[i] ? {multiplicand, 1'b0} : (single[i] ? {multiplicand[WIDTH-1], multiplicand} : '0);
    assign flipped = magnitude ^ {(WIDTH + 1){negative[i]}};
    assign placed = OUT'({~flipped[WIDTH], flipped[WIDTH-1:0]}) << (2 * i);

    if (i == 0) begin : g_first
      assign rows[i] = placed;
    end else begin : g_next
      assign rows[i] = placed | (OUT'(negative[i - 1]) << (2 * i - 2));
    end
  end

  assign rows[DIGITS] = SIGN_CONSTANT | (OUT'(negative[DIGITS - 1]) << (2 * DIGITS - 2));

endmodule
