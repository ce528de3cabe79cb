// Saturation tag of one FFT unit, passed on at each frame boundary.
module tical_fft_sat (
  input  logic clk,
  input  logic first,     // overflow below belongs to word 0 of a frame
  input  logic overflow,
  input  logic sat_in,
  output logic sat_out
);

  logic sat_open;

  // A frame's tag leaves at the first word of the next frame. The unit that
  // drives sat_in must therefore pass its boundary earlier, by less than a slot.
  always_ff @(posedge clk) begin
    if (first) begin
      sat_open <= overflow;
      sat_out <= sat_open | sat_in;
    end else begin
      sat_open <= sat_open | overflow;
    end
  end

endmodule
