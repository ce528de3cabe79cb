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

  logic [32:0] rows [18];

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

  tical_xspec_csa #(
    .ROWS  (18),
    .WIDTH (33)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
