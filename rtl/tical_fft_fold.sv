// Octant fold of the twiddle table into magnitudes and part signs.
module tical_fft_fold (
  input  logic [2:0]  octant,
  input  logic [6:0]  index,        // table entry, r or 64 - r
  output logic [13:0] cos_magnitude,
  output logic [13:0] sin_magnitude,
  output logic        negate_re,
  output logic        negate_im
);

  logic [13:0] table_cos;
  logic [13:0] table_sin;

  tical_cos_table u_table (
    .index     (index),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  // OCTANT FOLD
  assign cos_magnitude = (octant[0] ^ octant[1]) ? table_sin : table_cos;
  assign sin_magnitude = (octant[0] ^ octant[1]) ? table_cos : table_sin;

  // The imaginary part is minus the sine, so it is negated in octants 0 to 3.
  assign negate_re = octant[1] ^ octant[2];
  assign negate_im = ~octant[2];

endmodule
