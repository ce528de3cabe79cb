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

  // The multiplier is unsigned, so it gets a zero digit above its top bit.
  localparam int DIGITS = BITS / 2 + 1;

  // Each digit select is registered once for every 18 row bits, so that no
  // copy drives more than about 36 gate inputs in both polarities.
  localparam int COPIES = (WIDTH + 1 + 17) / 18;

  // DIGIT REGISTERS
  logic [DIGITS-1:0]        digit_negative;
  logic [DIGITS-1:0]        digit_double;
  logic [DIGITS-1:0]        digit_single;
  logic [DIGITS*COPIES-1:0] negative_copies;
  logic [DIGITS*COPIES-1:0] double_copies;
  logic [DIGITS*COPIES-1:0] single_copies;

  tical_fft_booth #(
    .DIGITS (DIGITS)
  ) u_booth (
    .value    ((2 * DIGITS)'(multiplier_early)),
    .negative (digit_negative),
    .double   (digit_double),
    .single   (digit_single)
  );

  // The zero digit of 111 is kept positive, so its row is all zeros.
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [COPIES-1:0] negative;
    logic [COPIES-1:0] single;
    logic [COPIES-1:0] double;

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      (* keep *) always_ff @(posedge clk) begin
        negative[copy] <= digit_negative[i] && (digit_single[i] || digit_double[i]);
        single[copy]   <= digit_single[i];
        double[copy]   <= digit_double[i];
      end
    end

    assign negative_copies[i * COPIES +: COPIES] = negative;
    assign double_copies[i * COPIES +: COPIES]   = double;
    assign single_copies[i * COPIES +: COPIES]   = single;
  end

  // ROWS AND CARRY-SAVE TREE
  logic [OUT-1:0] rows [DIGITS + 1];
  logic [OUT-1:0] tree [2];

  tical_fft_booth_rows #(
    .WIDTH  (WIDTH),
    .DIGITS (DIGITS),
    .OUT    (OUT),
    .COPIES (COPIES)
  ) u_rows (
    .multiplicand (multiplicand),
    .negative     (negative_copies),
    .double       (double_copies),
    .single       (single_copies),
    .rows         (rows)
  );

  tical_fft_csa #(
    .ROWS  (DIGITS + 1),
    .WIDTH (OUT)
  ) u_csa (
    .addend (rows),
    .result (tree)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    partial_sum   <= tree[0];
    partial_carry <= tree[1];
  end

endmodule
