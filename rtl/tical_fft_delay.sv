// Feedback delay line of an SDF butterfly in flops.
module tical_fft_delay #(
  parameter int DEPTH = 1
) (
  input  logic        gclk,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  logic [31:0] line [DEPTH];

  always_ff @(posedge gclk) begin
    line[0] <= data_in;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i - 1];
    end
  end

  assign data_out = line[DEPTH - 1];

endmodule
