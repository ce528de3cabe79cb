// Input stage of the FFT with the frame tags, window counting and Hann window.
module tical_fft_input (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic        slot_start,
  input  logic        frame_valid,
  input  logic [23:0] sample_pair,
  input  logic [7:0]  sample_index,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_window,
  input  logic [8:0]  cfg_scale,
  input  logic [6:0]  cfg_kmin,
  input  logic [6:0]  cfg_kmax,
  input  logic [7:0]  position,     // pair at the window multiplier two cycles later
  output logic        slot_now,     // first cycle of a slot at the input register
  output logic [1:0]  slot_tags,    // copies of slot_now for the tag queue
  output logic        accept_now,   // high with slot_now for a valid frame
  output logic        tag_valid,
  output logic        tag_first,
  output logic        tag_last,
  output logic [6:0]  tag_kmin,
  output logic [6:0]  tag_kmax,
  output logic [8:0]  tag_scale,
  output logic [31:0] data_out,
  output logic        sat_out
);

  // INPUT REGISTERS
  (* keep *) logic [4:0] slot_copy;
  logic valid_in;
  logic enable_in;
  logic [7:0] window_in;
  logic [8:0] scale_in;
  logic [6:0] kmin_in;
  logic [6:0] kmax_in;
  logic [23:0] pair_in;
  logic [7:0] index_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_copy <= 5'b00000;
    end else begin
      slot_copy <= {5{slot_start}};
    end
    valid_in <= frame_valid;
    enable_in <= cfg_enable;
    window_in <= cfg_window;
    scale_in <= cfg_scale;
    kmin_in <= cfg_kmin;
    kmax_in <= cfg_kmax;
    pair_in <= sample_pair;
    index_in <= sample_index;
  end

  assign slot_now = slot_copy[0];
  assign slot_tags = slot_copy[4:3];
  assign accept_now = valid_in & enable_in;

  // WINDOW COUNTING
  logic window_open;
  logic [7:0] frame_count;
  logic [7:0] window_length;
  logic [6:0] window_kmin;
  logic [6:0] window_kmax;
  logic [7:0] count_next;
  logic [7:0] length_now;

  assign count_next = window_open ? frame_count + 8'd1 : 8'd1;
  assign length_now = window_open ? window_length : window_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
      frame_count <= 8'd0;
      tag_valid <= 1'b0;
    end else if (slot_copy[1]) begin
      tag_valid <= accept_now;
      if (!enable_in) begin
        window_open <= 1'b0;
      end else if (valid_in) begin
        window_open <= count_next != length_now;
        frame_count <= count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_copy[2]) begin
      tag_first <= !window_open;
      tag_last <= count_next == length_now;
      tag_kmin <= window_open ? window_kmin : kmin_in;
      tag_kmax <= window_open ? window_kmax : kmax_in;
      tag_scale <= scale_in;
      if (!window_open) begin
        window_length <= window_in;
        window_kmin <= kmin_in;
        window_kmax <= kmax_in;
      end
    end
  end

  // WINDOW COEFFICIENTS
  // Samples 2m and 2m+1 take h(n) = 4096 - cos(2 pi n / 512), folded from the
  // table. The table output is registered before the subtraction, so the
  // samples wait one cycle for it.
  logic [13:0] coefficient [2];

  for (genvar i = 0; i < 2; i++) begin : g_coefficient
    logic [13:0] fold_cos;
    logic [13:0] fold_sin;
    logic fold_swap;
    logic fold_negate;
    /* verilator lint_off UNUSEDSIGNAL */
    logic fold_negate_im;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [13:0] table_cos;
    logic [13:0] table_sin;
    logic swap;
    logic negate;
    logic [13:0] magnitude;

    tical_fft_fold u_fold (
      .angle     ({index_in, 1'(i)}),
      .table_cos (fold_cos),
      .table_sin (fold_sin),
      .swap      (fold_swap),
      .negate_re (fold_negate),
      .negate_im (fold_negate_im)
    );

    always_ff @(posedge clk) begin
      table_cos <= fold_cos;
      table_sin <= fold_sin;
      swap <= fold_swap;
      negate <= fold_negate;
    end

    assign magnitude = swap ? table_sin : table_cos;

    always_ff @(posedge clk) begin
      coefficient[i] <= negate ? 14'd4096 + magnitude : 14'd4096 - magnitude;
    end
  end

  // SAMPLE DIGITS
  // The samples are held as Booth digits for the window multiply.
  logic [23:0] pair_wait;

  always_ff @(posedge clk) begin
    pair_wait <= pair_in;
  end

  logic [5:0] digit_negative [2];
  logic [5:0] digit_double [2];
  logic [5:0] digit_single [2];
  logic [5:0] sample_negative [2];
  logic [5:0] sample_double [2];
  logic [5:0] sample_single [2];

  for (genvar i = 0; i < 2; i++) begin : g_sample
    tical_fft_booth #(
      .DIGITS (6)
    ) u_booth (
      .value    (pair_wait[12 * i +: 12]),
      .negative (digit_negative[i]),
      .double   (digit_double[i]),
      .single   (digit_single[i])
    );

    always_ff @(posedge clk) begin
      sample_negative[i] <= digit_negative[i];
      sample_double[i] <= digit_double[i];
      sample_single[i] <= digit_single[i];
    end
  end

  // WINDOW MULTIPLY
  // x h + 256 is formed in carry-save form and its nine bits below the
  // rounding point are added. The next stage adds the rest, rounds and
  // saturates.
  localparam int WIDTH = 27;

  logic [WIDTH-10:0] window_sum [2];
  logic [WIDTH-10:0] window_carry [2];
  logic [9:0] window_low [2];
  logic [16:0] windowed [2];
  logic overflow;
  logic overflow_first;

  function automatic logic [16:0] window16(input logic [WIDTH-10:0] shifted_in, input logic tie);
    logic [17:0] shifted;
    logic clipped;
    shifted = shifted_in;
    shifted[0] = shifted[0] & !tie;
    clipped = (shifted[17:15] != 3'b000) && (shifted[17:15] != 3'b111);
    if (clipped) begin
      window16 = {1'b1, shifted[17], {15{~shifted[17]}}};
    end else begin
      window16 = {1'b0, shifted[15:0]};
    end
  endfunction

  for (genvar i = 0; i < 2; i++) begin : g_multiply
    logic [WIDTH-1:0] rows [7];
    logic [WIDTH-1:0] addend [7];
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    tical_fft_booth_rows #(
      .WIDTH  (15),
      .DIGITS (6),
      .OUT    (WIDTH)
    ) u_rows (
      .multiplicand ({1'b0, coefficient[i]}),
      .negative     (sample_negative[i]),
      .double       (sample_double[i]),
      .single       (sample_single[i]),
      .rows         (rows)
    );

    for (genvar row = 0; row < 7; row++) begin : g_addend
      if (row == 6) begin : g_constant
        assign addend[row] = rows[row] | WIDTH'(256);
      end else begin : g_product
        assign addend[row] = rows[row];
      end
    end

    tical_fft_csa #(
      .ROWS  (7),
      .WIDTH (WIDTH)
    ) u_csa (
      .addend (addend),
      .sum    (sum),
      .carry  (carry)
    );

    always_ff @(posedge gclk) begin
      window_low[i] <= 10'(sum[8:0]) + 10'(carry[8:0]);
      window_sum[i] <= sum[WIDTH-1:9];
      window_carry[i] <= carry[WIDTH-1:9];
    end

    assign windowed[i] = window16(window_sum[i] + window_carry[i] + (WIDTH-9)'(window_low[i][9]), window_low[i][8:0] == 9'd0);
  end

  always_ff @(posedge gclk) begin
    data_out <= {windowed[1][15:0], windowed[0][15:0]};
    overflow <= windowed[0][16] | windowed[1][16];
  end

  // Word 0 leaves the window in cycle 4, so the frame boundary of the
  // overflow flag is at position 3.
  always_ff @(posedge clk) begin
    overflow_first <= position == 8'd3;
  end

  tical_fft_sat u_sat (
    .clk      (clk),
    .first    (overflow_first),
    .overflow (overflow),
    .sat_in   (1'b0),
    .sat_out  (sat_out)
  );

endmodule
