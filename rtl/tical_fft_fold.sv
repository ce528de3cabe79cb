// Octant fold of an angle index onto the table entry, with the part swap and signs.
module tical_fft_fold (
  input  logic [8:0]  angle,
  output logic [13:0] table_cos,    // C or S of the folded entry, before the swap
  output logic [13:0] table_sin,
  output logic        swap,         // cos(theta) is the table sine
  output logic        negate_re,
  output logic        negate_im
);

  logic [2:0] octant;
  logic [5:0] offset;
  logic [6:0] index;

  assign octant = angle[8:6];
  assign offset = angle[5:0];
  assign index = octant[0] ? 7'd64 - 7'(offset) : 7'(offset);

  tical_cos_table u_table (
    .index_cos (index),
    .index_sin (index),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  // The imaginary part is minus the sine, so it is negated in octants 0 to 3.
  assign swap = octant[0] ^ octant[1];
  assign negate_re = octant[1] ^ octant[2];
  assign negate_im = ~octant[2];

endmodule
