// Radix-4 Booth digits of a two's complement multiplier.
module tical_fft_booth #(
  parameter int DIGITS = 7
) (
  input  logic [2*DIGITS-1:0] value,
  output logic [DIGITS-1:0]   negative,
  output logic [DIGITS-1:0]   double,
  output logic [DIGITS-1:0]   single
);

  // Digit i is -2 value[2i+1] + value[2i] + value[2i-1], with value[-1] = 0.
  logic [2*DIGITS:0] extended;

  assign extended = {value, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = extended[2 * i + 2];
    assign middle = extended[2 * i + 1];
    assign low = extended[2 * i];
    assign negative[i] = high;
    assign single[i] = middle ^ low;
    assign double[i] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
