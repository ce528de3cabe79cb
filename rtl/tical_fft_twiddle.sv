// Twiddle multiplier between radix-2^2 stages, with its twiddle address.
module tical_fft_twiddle #(
  parameter int LOG_SIZE = 8
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic [7:0]  position,     // input word two cycles ahead
  input  logic [31:0] data_in,
  output logic [31:0] data_out,
  input  logic        sat_in,
  output logic        sat_out
);

  localparam int QUARTER_BITS = LOG_SIZE - 2;

  // TWIDDLE ADDRESS
  // Word k1 M/2 + k2 M/4 + n of a block takes W512^((512 / M) n (k1 + 2 k2)).
  logic [QUARTER_BITS-1:0] quarter_offset;
  logic [1:0] quarter;
  logic [7:0] product;
  logic [8:0] angle;
  logic overflow_first;

  assign quarter_offset = position[QUARTER_BITS-1:0];
  assign quarter = {position[QUARTER_BITS], position[QUARTER_BITS + 1]};
  assign product = (quarter[0] ? 8'(quarter_offset) : 8'd0)
                 + (quarter[1] ? 8'({quarter_offset, 1'b0}) : 8'd0);

  always_ff @(posedge clk) begin
    angle <= 9'(product) << (9 - LOG_SIZE);
    overflow_first <= position == 8'd3;
  end

  logic [13:0] table_re;
  logic [13:0] table_im;
  logic signed [13:0] twiddle_re;
  logic signed [13:0] twiddle_im;

  tical_fft_fold u_fold (
    .angle      (angle),
    .twiddle_re (table_re),
    .twiddle_im (table_im)
  );

  always_ff @(posedge gclk) begin
    twiddle_re <= table_re;
    twiddle_im <= table_im;
  end

  // PARTIAL PRODUCTS
  // The twiddle is split into a signed upper and an unsigned lower seven bits,
  // which balances the two stages.
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic signed [6:0] re_high;
  logic signed [6:0] im_high;
  logic signed [7:0] re_low;
  logic signed [7:0] im_low;
  logic signed [23:0] real_high;
  logic signed [23:0] real_low;
  logic signed [23:0] imag_high;
  logic signed [23:0] imag_low;

  assign in_re = data_in[15:0];
  assign in_im = data_in[31:16];
  assign re_high = twiddle_re[13:7];
  assign im_high = twiddle_im[13:7];
  assign re_low = {1'b0, twiddle_re[6:0]};
  assign im_low = {1'b0, twiddle_im[6:0]};

  always_ff @(posedge gclk) begin
    real_high <= 24'(in_re * re_high) - 24'(in_im * im_high);
    real_low <= 24'(in_re * re_low) - 24'(in_im * im_low);
    imag_high <= 24'(in_re * im_high) + 24'(in_im * re_high);
    imag_low <= 24'(in_re * im_low) + 24'(in_im * re_low);
  end

  // SUM, ROUNDING AND SATURATION
  function automatic logic [16:0] round16(input logic signed [23:0] high, input logic signed [23:0] low);
    logic signed [30:0] biased;
    logic signed [18:0] shifted;
    logic overflow;
    biased = (31'(high) <<< 7) + 31'(low) + 31'sd2048;
    shifted = biased[30:12];
    shifted[0] = shifted[0] & (biased[11:0] != 12'd0);
    overflow = (shifted[18:15] != 4'b0000) && (shifted[18:15] != 4'b1111);
    if (overflow) begin
      round16 = {1'b1, shifted[18], {15{~shifted[18]}}};
    end else begin
      round16 = {1'b0, shifted[15:0]};
    end
  endfunction

  logic [16:0] out_re;
  logic [16:0] out_im;
  logic overflow;

  assign out_re = round16(real_high, real_low);
  assign out_im = round16(imag_high, imag_low);

  always_ff @(posedge gclk) begin
    data_out <= {out_im[15:0], out_re[15:0]};
    overflow <= out_re[16] | out_im[16];
  end

  tical_fft_sat u_sat (
    .clk      (clk),
    .first    (overflow_first),
    .overflow (overflow),
    .sat_in   (sat_in),
    .sat_out  (sat_out)
  );

endmodule
