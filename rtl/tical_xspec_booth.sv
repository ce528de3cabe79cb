// Radix-4 Booth digits of a signed 16-bit multiplier.
module tical_xspec_booth #(
  parameter bit NEGATE = 1'b0
) (
  input  logic [15:0] y,
  output logic [7:0]  one,
  output logic [7:0]  two,
  output logic [7:0]  negative
);

  logic [16:0] window;

  assign window = {y, 1'b0};

  // A negated product flips the sign of every digit. For a zero digit the
  // flipped sign adds all ones and a one, which cancel.
  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    assign one[digit] = window[2 * digit + 1] ^ window[2 * digit];
    assign two[digit] = (window[2 * digit + 2] & ~window[2 * digit + 1] & ~window[2 * digit])
                      | (~window[2 * digit + 2] & window[2 * digit + 1] & window[2 * digit]);
    assign negative[digit] = window[2 * digit + 2] ^ NEGATE;
  end

endmodule
