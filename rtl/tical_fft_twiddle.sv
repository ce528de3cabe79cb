// Twiddle multiplier between radix-2^2 stages, with its twiddle address.
module tical_fft_twiddle #(
  parameter int LOG_SIZE = 8
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic [7:0]  position,     // input word three cycles ahead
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

  // The product leaves three stages after the input, so the frame boundary
  // of the overflow flag is at position 5.
  always_ff @(posedge clk) begin
    angle <= 9'(product) << (9 - LOG_SIZE);
    overflow_first <= position == 8'd5;
  end

  // TABLE REGISTER
  // The table is read straight from the angle and its output is registered,
  // so that no flop drives the table decoder.
  logic [13:0] fold_cos;
  logic [13:0] fold_sin;
  logic fold_swap;
  logic fold_negate_re;
  logic fold_negate_im;
  logic [13:0] table_cos;
  logic [13:0] table_sin;
  (* keep *) logic [1:0] swap;
  logic negate_re;
  logic negate_im;

  tical_fft_fold u_fold (
    .angle     (angle),
    .table_cos (fold_cos),
    .table_sin (fold_sin),
    .swap      (fold_swap),
    .negate_re (fold_negate_re),
    .negate_im (fold_negate_im)
  );

  always_ff @(posedge clk) begin
    table_cos <= fold_cos;
    table_sin <= fold_sin;
    swap <= {2{fold_swap}};
    negate_re <= fold_negate_re;
    negate_im <= fold_negate_im;
  end

  // BOOTH DIGITS
  // Flipping every digit sign negates a multiplier, so the part signs are
  // applied to the digits and no negation is needed on the table values.
  logic [13:0] cos_magnitude;
  logic [13:0] sin_magnitude;
  logic [6:0] cos_negative;
  logic [6:0] cos_double;
  logic [6:0] cos_single;
  logic [6:0] sin_negative;
  logic [6:0] sin_double;
  logic [6:0] sin_single;
  logic [6:0] re_negative;
  logic [6:0] im_negative;

  assign cos_magnitude = swap[0] ? table_sin : table_cos;
  assign sin_magnitude = swap[1] ? table_cos : table_sin;

  tical_fft_booth u_booth_re (
    .value    (cos_magnitude),
    .negative (cos_negative),
    .double   (cos_double),
    .single   (cos_single)
  );

  tical_fft_booth u_booth_im (
    .value    (sin_magnitude),
    .negative (sin_negative),
    .double   (sin_double),
    .single   (sin_single)
  );

  assign re_negative = cos_negative ^ {7{negate_re}};
  assign im_negative = sin_negative ^ {7{negate_im}};

  // DIGIT REGISTERS
  // Every row set has its own copy of the digits, so that no digit flop
  // drives more than one set of 17 row multiplexers. The copy for -wi in
  // the real part holds the flipped signs.
  (* keep *) logic [6:0] rr_negative;
  (* keep *) logic [6:0] rr_double;
  (* keep *) logic [6:0] rr_single;
  (* keep *) logic [6:0] ir_negative;
  (* keep *) logic [6:0] ir_double;
  (* keep *) logic [6:0] ir_single;
  (* keep *) logic [6:0] ii_negative;
  (* keep *) logic [6:0] ii_double;
  (* keep *) logic [6:0] ii_single;
  (* keep *) logic [6:0] ri_negative;
  (* keep *) logic [6:0] ri_double;
  (* keep *) logic [6:0] ri_single;

  always_ff @(posedge gclk) begin
    rr_negative <= re_negative;
    rr_double <= cos_double;
    rr_single <= cos_single;
  end

  always_ff @(posedge gclk) begin
    ir_negative <= re_negative;
    ir_double <= cos_double;
    ir_single <= cos_single;
  end

  always_ff @(posedge gclk) begin
    ii_negative <= ~im_negative;
    ii_double <= sin_double;
    ii_single <= sin_single;
  end

  always_ff @(posedge gclk) begin
    ri_negative <= im_negative;
    ri_double <= sin_double;
    ri_single <= sin_single;
  end

  // PARTIAL PRODUCTS AND FIRST COMPRESSION
  // Each product's eight rows are reduced to two in four adder levels, and
  // the four rows of each part are registered.
  localparam int WIDTH = 31;

  logic [WIDTH-1:0] rows_rr [8];
  logic [WIDTH-1:0] rows_ii [8];
  logic [WIDTH-1:0] rows_ri [8];
  logic [WIDTH-1:0] rows_ir [8];
  logic [WIDTH-1:0] rows_rr_round [8];
  logic [WIDTH-1:0] rows_ri_round [8];

  tical_fft_booth_rows #(
    .WIDTH  (16),
    .DIGITS (7),
    .OUT    (WIDTH)
  ) u_rows_rr (
    .multiplicand (data_in[15:0]),
    .negative     (rr_negative),
    .double       (rr_double),
    .single       (rr_single),
    .rows         (rows_rr)
  );

  tical_fft_booth_rows #(
    .WIDTH  (16),
    .DIGITS (7),
    .OUT    (WIDTH)
  ) u_rows_ii (
    .multiplicand (data_in[31:16]),
    .negative     (ii_negative),
    .double       (ii_double),
    .single       (ii_single),
    .rows         (rows_ii)
  );

  tical_fft_booth_rows #(
    .WIDTH  (16),
    .DIGITS (7),
    .OUT    (WIDTH)
  ) u_rows_ri (
    .multiplicand (data_in[15:0]),
    .negative     (ri_negative),
    .double       (ri_double),
    .single       (ri_single),
    .rows         (rows_ri)
  );

  tical_fft_booth_rows #(
    .WIDTH  (16),
    .DIGITS (7),
    .OUT    (WIDTH)
  ) u_rows_ir (
    .multiplicand (data_in[31:16]),
    .negative     (ir_negative),
    .double       (ir_double),
    .single       (ir_single),
    .rows         (rows_ir)
  );

  // The rounding half of rhe(., 12) rides in a free bit of a constant row.
  for (genvar i = 0; i < 8; i++) begin : g_rows
    if (i == 7) begin : g_constant
      assign rows_rr_round[i] = rows_rr[i] | WIDTH'(2048);
      assign rows_ri_round[i] = rows_ri[i] | WIDTH'(2048);
    end else begin : g_product
      assign rows_rr_round[i] = rows_rr[i];
      assign rows_ri_round[i] = rows_ri[i];
    end
  end

  logic [WIDTH-1:0] part_sum [4];
  logic [WIDTH-1:0] part_carry [4];

  tical_fft_csa #(
    .ROWS  (8),
    .WIDTH (WIDTH)
  ) u_csa_rr (
    .addend (rows_rr_round),
    .sum    (part_sum[0]),
    .carry  (part_carry[0])
  );

  tical_fft_csa #(
    .ROWS  (8),
    .WIDTH (WIDTH)
  ) u_csa_ii (
    .addend (rows_ii),
    .sum    (part_sum[1]),
    .carry  (part_carry[1])
  );

  tical_fft_csa #(
    .ROWS  (8),
    .WIDTH (WIDTH)
  ) u_csa_ri (
    .addend (rows_ri_round),
    .sum    (part_sum[2]),
    .carry  (part_carry[2])
  );

  tical_fft_csa #(
    .ROWS  (8),
    .WIDTH (WIDTH)
  ) u_csa_ir (
    .addend (rows_ir),
    .sum    (part_sum[3]),
    .carry  (part_carry[3])
  );

  logic [WIDTH-1:0] real_rows [4];
  logic [WIDTH-1:0] imag_rows [4];

  always_ff @(posedge gclk) begin
    real_rows[0] <= part_sum[0];
    real_rows[1] <= part_carry[0];
    real_rows[2] <= part_sum[1];
    real_rows[3] <= part_carry[1];
    imag_rows[0] <= part_sum[2];
    imag_rows[1] <= part_carry[2];
    imag_rows[2] <= part_sum[3];
    imag_rows[3] <= part_carry[3];
  end

  // SECOND COMPRESSION
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  tical_fft_csa #(
    .ROWS  (4),
    .WIDTH (WIDTH)
  ) u_csa_real (
    .addend (real_rows),
    .sum    (real_sum),
    .carry  (real_carry)
  );

  tical_fft_csa #(
    .ROWS  (4),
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
