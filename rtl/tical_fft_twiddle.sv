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

  // The product leaves two stages after the input, so the frame boundary of
  // the overflow flag is at position 3.
  always_ff @(posedge clk) begin
    angle <= 9'(product) << (9 - LOG_SIZE);
    overflow_first <= position == 8'd3;
  end

  logic [13:0] table_re;
  logic [13:0] table_im;
  logic [6:0] re_negative;
  logic [6:0] re_double;
  logic [6:0] re_single;
  logic [6:0] im_negative;
  logic [6:0] im_double;
  logic [6:0] im_single;

  tical_fft_fold u_fold (
    .angle      (angle),
    .twiddle_re (table_re),
    .twiddle_im (table_im)
  );

  tical_fft_booth u_booth_re (
    .value    (table_re),
    .negative (re_negative),
    .double   (re_double),
    .single   (re_single)
  );

  tical_fft_booth u_booth_im (
    .value    (table_im),
    .negative (im_negative),
    .double   (im_double),
    .single   (im_single)
  );

  // TWIDDLE REGISTER
  // The twiddle is held as Booth digits. Negating a digit negates its row, so
  // -wi in the real part only flips the sign bits.
  logic [6:0] wr_negative;
  logic [6:0] wr_double;
  logic [6:0] wr_single;
  logic [6:0] wi_negative;
  logic [6:0] wi_double;
  logic [6:0] wi_single;

  always_ff @(posedge gclk) begin
    wr_negative <= re_negative;
    wr_double <= re_double;
    wr_single <= re_single;
    wi_negative <= im_negative;
    wi_double <= im_double;
    wi_single <= im_single;
  end

  // PARTIAL PRODUCTS AND COMPRESSION
  localparam int WIDTH = 31;

  logic [WIDTH-1:0] rows_rr [8];
  logic [WIDTH-1:0] rows_ii [8];
  logic [WIDTH-1:0] rows_ri [8];
  logic [WIDTH-1:0] rows_ir [8];
  logic [WIDTH-1:0] real_rows [16];
  logic [WIDTH-1:0] imag_rows [16];
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  tical_fft_booth_rows #(
    .WIDTH  (16),
    .DIGITS (7),
    .OUT    (WIDTH)
  ) u_rows_rr (
    .multiplicand (data_in[15:0]),
    .negative     (wr_negative),
    .double       (wr_double),
    .single       (wr_single),
    .rows         (rows_rr)
  );

  tical_fft_booth_rows #(
    .WIDTH  (16),
    .DIGITS (7),
    .OUT    (WIDTH)
  ) u_rows_ii (
    .multiplicand (data_in[31:16]),
    .negative     (~wi_negative),
    .double       (wi_double),
    .single       (wi_single),
    .rows         (rows_ii)
  );

  tical_fft_booth_rows #(
    .WIDTH  (16),
    .DIGITS (7),
    .OUT    (WIDTH)
  ) u_rows_ri (
    .multiplicand (data_in[15:0]),
    .negative     (wi_negative),
    .double       (wi_double),
    .single       (wi_single),
    .rows         (rows_ri)
  );

  tical_fft_booth_rows #(
    .WIDTH  (16),
    .DIGITS (7),
    .OUT    (WIDTH)
  ) u_rows_ir (
    .multiplicand (data_in[31:16]),
    .negative     (wr_negative),
    .double       (wr_double),
    .single       (wr_single),
    .rows         (rows_ir)
  );

  // The rounding half of rhe(., 12) rides in a free bit of a constant row.
  for (genvar i = 0; i < 8; i++) begin : g_rows
    if (i == 7) begin : g_constant
      assign real_rows[i] = rows_rr[i] | WIDTH'(2048);
      assign imag_rows[i] = rows_ri[i] | WIDTH'(2048);
    end else begin : g_product
      assign real_rows[i] = rows_rr[i];
      assign imag_rows[i] = rows_ri[i];
    end
    assign real_rows[8 + i] = rows_ii[i];
    assign imag_rows[8 + i] = rows_ir[i];
  end

  tical_fft_csa #(
    .ROWS  (16),
    .WIDTH (WIDTH)
  ) u_csa_real (
    .addend (real_rows),
    .sum    (real_sum),
    .carry  (real_carry)
  );

  tical_fft_csa #(
    .ROWS  (16),
    .WIDTH (WIDTH)
  ) u_csa_imag (
    .addend (imag_rows),
    .sum    (imag_sum),
    .carry  (imag_carry)
  );

  // The rounding point is bit 12, so the twelve bits below it are added here
  // and only their carry goes on with the upper rows.
  logic [12:0] real_low;
  logic [12:0] imag_low;
  logic [WIDTH-13:0] real_sum_high;
  logic [WIDTH-13:0] real_carry_high;
  logic [WIDTH-13:0] imag_sum_high;
  logic [WIDTH-13:0] imag_carry_high;
  logic real_tie;
  logic imag_tie;

  always_ff @(posedge gclk) begin
    real_low <= 13'(real_sum[11:0]) + 13'(real_carry[11:0]);
    imag_low <= 13'(imag_sum[11:0]) + 13'(imag_carry[11:0]);
    real_sum_high <= real_sum[WIDTH-1:12];
    real_carry_high <= real_carry[WIDTH-1:12];
    imag_sum_high <= imag_sum[WIDTH-1:12];
    imag_carry_high <= imag_carry[WIDTH-1:12];
  end

  assign real_tie = real_low[11:0] == 12'd0;
  assign imag_tie = imag_low[11:0] == 12'd0;

  // UPPER ADD, ROUNDING AND SATURATION
  function automatic logic [16:0] round16(input logic [WIDTH-13:0] shifted_in, input logic tie);
    logic [18:0] shifted;
    logic clipped;
    shifted = shifted_in;
    shifted[0] = shifted[0] & !tie;
    clipped = (shifted[18:15] != 4'b0000) && (shifted[18:15] != 4'b1111);
    if (clipped) begin
      round16 = {1'b1, shifted[18], {15{~shifted[18]}}};
    end else begin
      round16 = {1'b0, shifted[15:0]};
    end
  endfunction

  logic [16:0] out_re;
  logic [16:0] out_im;
  logic overflow;

  assign out_re = round16(real_sum_high + real_carry_high + (WIDTH-12)'(real_low[12]), real_tie);
  assign out_im = round16(imag_sum_high + imag_carry_high + (WIDTH-12)'(imag_low[12]), imag_tie);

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
