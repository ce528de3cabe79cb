// Radix-4 Booth product of an unsigned multiplier and a signed multiplicand.
module tical_regress_booth #(
  parameter int WIDTH = 28,
  parameter int BITS = 7,
  parameter int OUT = 35
) (
  input  logic [BITS-1:0]         multiplier,
  input  logic signed [WIDTH-1:0] multiplicand,
  output logic signed [OUT-1:0]   product
);

  localparam int DIGITS = BITS / 2 + 1;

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

  logic [2 * DIGITS:0] padded;
  logic [OUT-1:0]      rows [DIGITS + 1];

  assign padded = {{(2 * DIGITS - BITS){1'b0}}, multiplier, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [2:0]     code;
    logic           negative;
    logic           single;
    logic           double;
    logic [WIDTH:0] magnitude;
    logic [WIDTH:0] flipped;
    logic [OUT-1:0] placed;

    assign code      = padded[2 * i +: 3];
    assign negative  = code[2] && !(code[1] && code[0]);
    assign single    = code[1] ^ code[0];
    assign double    = (code == 3'b011) || (code == 3'b100);
    assign magnitude = double ? {multiplicand, 1'b0} : (single ? {multiplicand[WIDTH-1], multiplicand} : '0);
    assign flipped   = magnitude ^ {(WIDTH + 1){negative}};
    assign placed    = OUT'({~flipped[WIDTH], flipped[WIDTH-1:0]}) << (2 * i);

    if (i == 0) begin : g_first
      assign rows[i] = placed;
    end else begin : g_next
      assign rows[i] = placed | (OUT'(g_row[i - 1].negative) << (2 * i - 2));
    end
  end

  assign rows[DIGITS] = SIGN_CONSTANT | (OUT'(g_row[DIGITS - 1].negative) << (2 * DIGITS - 2));

  always_comb begin
    product = '0;
    for (int i = 0; i <= DIGITS; i++) begin
      product = product + rows[i];
    end
  end

endmodule
