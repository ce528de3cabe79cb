// Twiddle W512^angle from the octant table.
module tical_fft_fold (
  input  logic [8:0]  angle,
  output logic [13:0] twiddle_re,
  output logic [13:0] twiddle_im
);

  logic [2:0] octant;
  logic [5:0] offset;
  logic [6:0] index;
  logic [13:0] table_cos;
  logic [13:0] table_sin;
  logic [13:0] cos_magnitude;
  logic [13:0] sin_magnitude;

  assign octant = angle[8:6];
  assign offset = angle[5:0];
  assign index = octant[0] ? 7'd64 - 7'(offset) : 7'(offset);

  tical_cos_table u_table (
    .index     (index),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  // OCTANT FOLD
  assign cos_magnitude = (octant[0] ^ octant[1]) ? table_sin : table_cos;
  assign sin_magnitude = (octant[0] ^ octant[1]) ? table_cos : table_sin;

  // The imaginary part is minus the sine, so it is negated in octants 0 to 3.
  assign twiddle_re = (octant[1] ^ octant[2]) ? -cos_magnitude : cos_magnitude;
  assign twiddle_im = octant[2] ? sin_magnitude : -sin_magnitude;

endmodule
