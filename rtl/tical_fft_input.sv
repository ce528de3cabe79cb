// FFT input stage: frame tags, window counting and the Hann window.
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
  input  logic [7:0]  position,     // pair at the window multiplier in the next cycle
  output logic        slot_now,     // first cycle of a slot at the input register
  output logic        slot_tags,    // copy of slot_now for the tag queue
  output logic        accept_now,   // with slot_now: the slot carries a valid frame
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
  (* keep *) logic [3:0] slot_copy;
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
      slot_copy <= 4'b0000;
    end else begin
      slot_copy <= {4{slot_start}};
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
  assign slot_tags = slot_copy[3];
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
  // Samples 2m and 2m+1 take h(n) = 4096 - cos(2 pi n / 512), folded from the table.
  logic [8:0] angle [2];
  logic [6:0] table_index [2];
  logic [13:0] table_cos [2];
  logic [13:0] table_sin [2];
  logic [13:0] coefficient [2];
  logic [23:0] pair_window;

  assign angle[0] = {index_in, 1'b0};
  assign angle[1] = {index_in, 1'b1};

  for (genvar i = 0; i < 2; i++) begin : g_coefficient
    logic [2:0] octant;
    logic [13:0] magnitude;

    assign octant = angle[i][8:6];
    assign table_index[i] = octant[0] ? 7'd64 - 7'(angle[i][5:0]) : 7'(angle[i][5:0]);

    tical_cos_table u_table (
      .index     (table_index[i]),
      .cos_value (table_cos[i]),
      .sin_value (table_sin[i])
    );

    assign magnitude = (octant[0] ^ octant[1]) ? table_sin[i] : table_cos[i];

    always_ff @(posedge clk) begin
      coefficient[i] <= (octant[1] ^ octant[2]) ? 14'd4096 + magnitude : 14'd4096 - magnitude;
    end
  end

  always_ff @(posedge clk) begin
    pair_window <= pair_in;
  end

  // WINDOW MULTIPLY
  function automatic logic [16:0] window16(input logic signed [11:0] sample, input logic [13:0] weight);
    logic signed [26:0] biased;
    logic signed [17:0] shifted;
    logic overflow;
    biased = 27'(sample * signed'({1'b0, weight})) + 27'sd256;
    shifted = biased[26:9];
    shifted[0] = shifted[0] & (biased[8:0] != 9'd0);
    overflow = (shifted[17:15] != 3'b000) && (shifted[17:15] != 3'b111);
    if (overflow) begin
      window16 = {1'b1, shifted[17], {15{~shifted[17]}}};
    end else begin
      window16 = {1'b0, shifted[15:0]};
    end
  endfunction

  logic [16:0] windowed_re;
  logic [16:0] windowed_im;
  logic overflow;
  logic overflow_first;

  assign windowed_re = window16(pair_window[11:0], coefficient[0]);
  assign windowed_im = window16(pair_window[23:12], coefficient[1]);

  always_ff @(posedge gclk) begin
    data_out <= {windowed_im[15:0], windowed_re[15:0]};
    overflow <= windowed_re[16] | windowed_im[16];
  end

  always_ff @(posedge clk) begin
    overflow_first <= position == 8'd1;
  end

  tical_fft_sat u_sat (
    .clk      (clk),
    .first    (overflow_first),
    .overflow (overflow),
    .sat_in   (1'b0),
    .sat_out  (sat_out)
  );

endmodule
