// Window regression over the final sums, with a sequential solve and the result post.
module tical_regress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sum_valid,
  input  logic [6:0]  sum_addr,
  input  logic [26:0] sum_cr,
  input  logic [26:0] sum_ci,
  input  logic [26:0] sum_pa,
  input  logic [26:0] sum_pb,
  input  logic [6:0]  sum_kmin,
  input  logic [6:0]  sum_kmax,
  input  logic        sum_sat,
  input  logic        sum_end,
  output logic        coef_valid,
  output logic [23:0] coef_gain,
  output logic [23:0] coef_skew,
  output logic [23:0] coef_bw,
  output logic        res_valid,
  output logic [23:0] res_gain,
  output logic [23:0] res_skew,
  output logic [23:0] res_bw,
  output logic [2:0]  res_flags,
  output logic [15:0] res_seq
);

  // RESET COPIES
  logic [5:0] rst_copy;

  tical_reset_tree #(
    .COPIES (6)
  ) u_reset_tree (
    .clk     (clk),
    .rst_in  (rst),
    .rst_out (rst_copy)
  );

  // MOMENT INDICES
  localparam int M_S0 = 0;
  localparam int M_S2 = 1;
  localparam int M_T2 = 2;
  localparam int M_T4 = 3;
  localparam int M_L2 = 4;
  localparam int M_R0 = 5;
  localparam int M_R2 = 6;
  localparam int M_J1 = 7;

  // Every term is below 2^27 in magnitude and at most 124 pairs are summed.
  localparam int SUM_BITS = 35;

  // The solver word holds a 64-bit product sum and a sign, in four slices of
  // 17 bits so that no select copy drives more than 48 gate inputs.
  localparam int WORD_BITS = 65;
  localparam int SLICE = 17;
  localparam int SLICES = 4;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_CHECK,
    ST_NORM,
    ST_LOAD,
    ST_MAC,
    ST_THR,
    ST_TEST,
    ST_DABS,
    ST_SUBR,
    ST_LOADJ,
    ST_NEGD,
    ST_ABS,
    ST_SAT,
    ST_DIV,
    ST_SIGN,
    ST_POST
  } state_t;

  state_t state;
  state_t state_next;

  // DATAPATH CLOCK GATE
  logic gate_open;
  logic gclk;
  logic pipe_busy;

  always_ff @(posedge clk) begin
    gate_open <= rst_copy[0] || sum_valid || pipe_busy || state != ST_IDLE;
  end

  tical_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // PAIR INPUT
  logic       in_range;
  logic       in_strong;
  logic [7:0] in_freq;

  assign in_range  = sum_valid && sum_addr >= sum_kmin && sum_addr <= sum_kmax &&
                     sum_addr != 7'd1 && sum_addr < 7'd126;
  assign in_strong = $signed(sum_pa) >= $signed(sum_pb);
  assign in_freq   = in_strong ? {1'b0, sum_addr} : 8'd0 - {1'b0, sum_addr};

  // Stage A runs on the free clock because the gate opens one cycle after the first sum.
  logic [4:0]         a_use;  // S0 and R0 halves, next stage
  logic               a_end;
  logic [6:0]         a_index;
  logic [7:0]         a_freq;
  logic               a_weak;
  logic signed [27:0]    a_sum;
  logic signed [27:0]    a_diff;
  logic signed [26:0]    a_pb;
  logic signed [26:0]    a_cr;
  logic signed [26:0]    a_ci;

  tical_regress_copies #(.COPIES (5)) u_a_use (
    .clk (clk), .d (!rst_copy[0] && in_range), .q (a_use)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      a_end <= 1'b0;
    end else begin
      a_end <= sum_valid && sum_end;
    end
  end

  always_ff @(posedge clk) begin
    a_index <= sum_addr;
    a_weak  <= !in_strong;
    a_freq  <= in_freq;
    a_sum   <= 28'($signed(sum_pa)) + 28'($signed(sum_pb));
    a_diff  <= 28'($signed(sum_pa)) - 28'($signed(sum_pb));
    a_pb    <= sum_pb;
    a_cr    <= sum_cr;
    a_ci    <= sum_ci;
  end

  // STAGE B
  // With f = 256 - k, f^2 = 65536 - 512 k + k^2, so every f^2 product is built
  // from two multiplies by the 7-bit k and a correction for the weak case.
  logic signed [34:0] b_index_diff_next;
  logic signed [34:0] b_index_sum_next;
  logic signed [33:0] b_index_cr_next;
  logic signed [34:0] b_freq_ci_next;

  tical_regress_booth #(.WIDTH (28), .BITS (7), .OUT (35)) u_index_diff (
    .multiplier   (a_index),
    .multiplicand (a_diff),
    .product      (b_index_diff_next)
  );

  tical_regress_booth #(.WIDTH (28), .BITS (7), .OUT (35)) u_index_sum (
    .multiplier   (a_index),
    .multiplicand (a_sum),
    .product      (b_index_sum_next)
  );

  tical_regress_booth #(.WIDTH (27), .BITS (7), .OUT (34)) u_index_cr (
    .multiplier   (a_index),
    .multiplicand (a_cr),
    .product      (b_index_cr_next)
  );

  tical_regress_booth #(.WIDTH (27), .BITS (8), .OUT (35)) u_freq_ci (
    .multiplier   (a_freq),
    .multiplicand (a_ci),
    .product      (b_freq_ci_next)
  );

  logic [2:0]            b_use;  // J1 halves, next stage
  logic                  b_end;
  logic signed [34:0]    b_index_diff;
  logic signed [34:0]    b_index_sum;
  logic signed [33:0]    b_index_cr;
  logic signed [26:0]    b_j1;
  logic signed [27:0]    b_sum;
  logic signed [26:0]    b_pb;
  logic signed [26:0]    b_cr;
  logic [6:0]            b_index;
  logic [7:0]            b_freq;
  logic [2:0]            b_weak;  // two for the correction, one passed on

  tical_regress_copies #(.COPIES (3)) u_b_use (
    .clk (clk), .d (!rst_copy[0] && a_use[4]), .q (b_use)
  );

  tical_regress_copies #(.COPIES (3)) u_b_weak (
    .clk (gclk), .d (a_weak), .q (b_weak)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      b_end <= 1'b0;
    end else begin
      b_end <= a_end;
    end
  end

  always_ff @(posedge gclk) begin
    b_index_diff <= b_index_diff_next;
    b_index_sum  <= b_index_sum_next;
    b_index_cr   <= b_index_cr_next;
    b_j1         <= 27'(b_freq_ci_next >>> 8);
    b_sum        <= a_sum;
    b_pb         <= a_pb;
    b_cr         <= a_cr;
    b_index      <= a_index;
    b_freq       <= a_freq;
  end

  // STAGE C
  logic signed [41:0] c_index_sq_sum_next;
  logic signed [40:0] c_index_sq_cr_next;
  logic signed [42:0] c_r2_wide;
  logic signed [34:0] c_l_wide;

  tical_regress_booth #(.WIDTH (35), .BITS (7), .OUT (42)) u_index_sq_sum (
    .multiplier   (b_index),
    .multiplicand (b_index_sum),
    .product      (c_index_sq_sum_next)
  );

  tical_regress_booth #(.WIDTH (34), .BITS (7), .OUT (41)) u_index_sq_cr (
    .multiplier   (b_index),
    .multiplicand (b_index_cr),
    .product      (c_index_sq_cr_next)
  );

  logic signed [42:0] c_r2_weak;
  logic signed [42:0] c_r2_correction;

  assign c_r2_weak = (43'(b_cr) <<< 16) - (43'(b_index_cr) <<< 9);

  always_comb begin
    for (int position = 0; position < 43; position++) begin
      c_r2_correction[position] = b_weak[position / 22] && c_r2_weak[position];
    end
  end

  assign c_r2_wide = 43'(c_index_sq_cr_next) + c_r2_correction;

  // PA f1 + PB f2 = 256 PB + k (PA - PB)
  assign c_l_wide = (35'(b_pb) <<< 8) + b_index_diff;

  logic [2:0]         c_use;  // R2 halves, next stage
  logic               c_end;
  logic signed [41:0] c_index_sq_sum;
  logic signed [26:0] c_r2;
  logic signed [26:0] c_l;
  logic signed [34:0] c_index_diff;
  logic signed [34:0] c_index_sum;
  logic signed [27:0] c_sum;
  logic signed [26:0] c_pb;
  logic [6:0]         c_index;
  logic [7:0]         c_freq;
  logic [2:0]         c_weak;  // two for the correction, one passed on

  tical_regress_copies #(.COPIES (3)) u_c_use (
    .clk (clk), .d (!rst_copy[0] && b_use[2]), .q (c_use)
  );

  tical_regress_copies #(.COPIES (3)) u_c_weak (
    .clk (gclk), .d (b_weak[2]), .q (c_weak)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      c_end <= 1'b0;
    end else begin
      c_end <= b_end;
    end
  end

  always_ff @(posedge gclk) begin
    c_index_sq_sum <= c_index_sq_sum_next;
    c_r2           <= 27'(c_r2_wide >>> 16);
    c_l            <= 27'(c_l_wide >>> 8);
    c_index_diff   <= b_index_diff;
    c_index_sum    <= b_index_sum;
    c_sum          <= b_sum;
    c_pb           <= b_pb;
    c_index        <= b_index;
    c_freq         <= b_freq;
  end

  // STAGE D
  // PA f1^2 + PB f2^2 = k^2 s - 512 k PB + 65536 PB, and 2 k PB is k s - k (PA - PB).
  logic signed [43:0] d_t2_wide;
  logic signed [42:0] d_q_wide;
  logic signed [34:0] d_l2_wide;

  logic signed [43:0] d_t2_weak;
  logic signed [43:0] d_t2_correction;

  assign d_t2_weak = (44'(c_sum) <<< 16) - (44'(c_index_sum) <<< 9);

  always_comb begin
    for (int position = 0; position < 44; position++) begin
      d_t2_correction[position] = c_weak[position / 22] && d_t2_weak[position];
    end
  end

  assign d_t2_wide = 44'(c_index_sq_sum) + d_t2_correction;
  assign d_q_wide  = 43'(c_index_sq_sum) - (43'(c_index_sum) <<< 8) + (43'(c_index_diff) <<< 8) +
                     (43'(c_pb) <<< 16);

  tical_regress_booth #(.WIDTH (27), .BITS (8), .OUT (35)) u_freq_l (
    .multiplier   (c_freq),
    .multiplicand (c_l),
    .product      (d_l2_wide)
  );

  logic [6:0]            d_use;  // S2, T2 and L2 halves, next stage
  logic                  d_end;
  logic signed [27:0]    d_t2;
  logic signed [26:0]    d_q;
  logic signed [26:0]    d_l2;
  logic [6:0]            d_index;
  logic [1:0]            d_weak;

  tical_regress_copies #(.COPIES (7)) u_d_use (
    .clk (clk), .d (!rst_copy[0] && c_use[2]), .q (d_use)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      d_end <= 1'b0;
    end else begin
      d_end <= c_end;
    end
  end

  tical_regress_copies #(.COPIES (2)) u_d_weak (
    .clk (gclk), .d (c_weak[2]), .q (d_weak)
  );

  always_ff @(posedge gclk) begin
    d_t2    <= 28'(d_t2_wide >>> 16);
    d_q     <= 27'(d_q_wide >>> 16);
    d_l2    <= 27'(d_l2_wide >>> 8);
    d_index <= c_index;
  end

  // STAGE E
  logic signed [33:0] e_index_q_next;

  tical_regress_booth #(.WIDTH (27), .BITS (7), .OUT (34)) u_index_q (
    .multiplier   (d_index),
    .multiplicand (d_q),
    .product      (e_index_q_next)
  );

  logic               e_use;
  logic               e_end;
  logic signed [33:0] e_index_q;
  logic signed [26:0] e_q;
  logic [6:0]         e_index;
  logic [1:0]         e_weak;

  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      e_use <= 1'b0;
      e_end <= 1'b0;
    end else begin
      e_use <= d_use[6];
      e_end <= d_end;
    end
  end

  always_ff @(posedge gclk) begin
    e_index_q <= e_index_q_next;
    e_q       <= d_q;
    e_index   <= d_index;
    e_weak    <= d_weak;
  end

  // STAGE F
  logic signed [40:0] f_index_sq_q_next;
  logic signed [42:0] f_t4_wide;

  tical_regress_booth #(.WIDTH (34), .BITS (7), .OUT (41)) u_index_sq_q (
    .multiplier   (e_index),
    .multiplicand (e_index_q),
    .product      (f_index_sq_q_next)
  );

  logic signed [42:0] f_t4_weak;
  logic signed [42:0] f_t4_correction;

  assign f_t4_weak = (43'(e_q) <<< 16) - (43'(e_index_q) <<< 9);

  always_comb begin
    for (int position = 0; position < 43; position++) begin
      f_t4_correction[position] = e_weak[position / 22] && f_t4_weak[position];
    end
  end

  assign f_t4_wide = 43'(f_index_sq_q_next) + f_t4_correction;

  logic [1:0]         f_use;  // T4 halves
  logic               f_end;
  logic signed [26:0] f_t4;

  tical_regress_copies #(.COPIES (2)) u_f_use (
    .clk (clk), .d (!rst_copy[0] && e_use), .q (f_use)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      f_end <= 1'b0;
    end else begin
      f_end <= e_end;
    end
  end

  always_ff @(posedge gclk) begin
    f_t4 <= 27'(f_t4_wide >>> 16);
  end

  assign pipe_busy = a_use[4] || a_end || b_use[2] || b_end || c_use[2] || c_end ||
                     d_use[6] || d_end || e_use || e_end || f_use[0] || f_end;

  // MOMENT SUMS
  (* keep *) logic [15:0]      acc_clear;  // two copies a sum, one a half
  (* keep *) logic [15:0]      acc_shift;
  logic signed [SUM_BITS-1:0] moment [8];
  logic signed [SUM_BITS-1:0] moment_term [8];
  logic signed [SUM_BITS-1:0] moment_next [8];

  logic signed [SUM_BITS-1:0] term_value [8];
  logic [1:0]                 term_use [8];

  assign term_value[M_S0] = SUM_BITS'(a_sum);
  assign term_value[M_R0] = SUM_BITS'(a_cr);
  assign term_value[M_J1] = SUM_BITS'(b_j1);
  assign term_value[M_R2] = SUM_BITS'(c_r2);
  assign term_value[M_S2] = SUM_BITS'(d_q);
  assign term_value[M_T2] = SUM_BITS'(d_t2);
  assign term_value[M_L2] = SUM_BITS'(d_l2);
  assign term_value[M_T4] = SUM_BITS'(f_t4);
  assign term_use[M_S0]   = a_use[1:0];
  assign term_use[M_R0]   = a_use[3:2];
  assign term_use[M_J1]   = b_use[1:0];
  assign term_use[M_R2]   = c_use[1:0];
  assign term_use[M_S2]   = d_use[1:0];
  assign term_use[M_T2]   = d_use[3:2];
  assign term_use[M_L2]   = d_use[5:4];
  assign term_use[M_T4]   = f_use;

  always_comb begin
    for (int sum = 0; sum < 8; sum++) begin
      for (int position = 0; position < SUM_BITS; position++) begin
        moment_term[sum][position] = term_use[sum][position / 18] && term_value[sum][position];
      end
    end
  end

  always_comb begin
    for (int sum = 0; sum < 8; sum++) begin
      moment_next[sum] = moment[sum] + moment_term[sum];
    end
  end

  always_ff @(posedge gclk) begin
    for (int sum = 0; sum < 8; sum++) begin
      for (int position = 0; position < SUM_BITS; position++) begin
        if (acc_clear[2 * sum + position / 18]) begin
          moment[sum][position] <= 1'b0;
        end else if (acc_shift[2 * sum + position / 18]) begin
          moment[sum][position] <= moment[sum][position == SUM_BITS - 1 ? position : position + 1];
        end else begin
          moment[sum][position] <= moment_next[sum][position];
        end
      end
    end
  end

  // NORMALIZED OPERANDS
  logic signed [31:0] operand [8];

  always_comb begin
    for (int sum = 0; sum < 8; sum++) begin
      operand[sum] = moment[sum][31:0];
    end
  end

  // WINDOW FLAGS
  logic window_sat;
  logic quiet;
  logic singular;

  // SOLVE REGISTERS
  logic signed [WORD_BITS-1:0] work;
  logic signed [WORD_BITS-1:0] divisor;
  logic                        divisor_neg;
  logic signed [WORD_BITS-1:0] multiplicand;
  logic [31:0]                 multiplier;
  logic                        result_neg;
  logic [23:0]                 quotient;
  logic signed [23:0]          result_gain;
  logic signed [23:0]          result_bw;
  logic signed [23:0]          result_skew;

  // SOLVE CONTROL
  logic [2:0] step;
  logic [2:0] step_next;
  logic [4:0] count;
  logic [4:0] count_next;
  logic       shift_next;
  logic       quiet_next;
  logic       singular_next;
  logic       window_quiet;
  logic       sum_negative;

  assign window_quiet = moment[M_S0] < 35'sd256 || moment[M_L2] == '0;

  // NEXT STATE
  // Steps 0 to 5 are the six products of the full fit, with odd steps
  // subtracted; step 6 is the held bandwidth product and step 7 the skew.
  always_comb begin
    state_next    = state;
    step_next     = step;
    count_next    = count;
    shift_next    = 1'b0;
    quiet_next    = quiet;
    singular_next = singular;

    unique case (state)
      ST_IDLE: begin
        if (f_end) begin
          state_next = ST_CHECK;
        end
      end

      ST_CHECK: begin
        quiet_next    = window_quiet;
        singular_next = 1'b0;
        shift_next    = !window_quiet && moment[M_S0][SUM_BITS-1:30] != '0;
        if (window_quiet) begin
          state_next = ST_POST;
        end else begin
          state_next = ST_NORM;
        end
      end

      ST_NORM: begin
        if (acc_shift[0]) begin
          shift_next = moment[M_S0][SUM_BITS-1:31] != '0;
        end else begin
          state_next = ST_LOAD;
          step_next  = 3'd0;
        end
      end

      ST_LOAD: begin
        state_next = ST_MAC;
        count_next = 5'd0;
      end

      ST_MAC: begin
        count_next = count + 5'd1;
        if (count == 5'd31) begin
          unique case (step)
            3'd0:    state_next = ST_THR;
            3'd1:    state_next = ST_TEST;
            3'd3:    state_next = ST_ABS;
            3'd5:    state_next = ST_ABS;
            3'd6:    state_next = ST_SUBR;
            default: begin
              state_next = ST_LOAD;
              step_next  = step + 3'd1;
            end
          endcase
        end
      end

      ST_THR: begin
        state_next = ST_LOAD;
        step_next  = 3'd1;
      end

      ST_TEST: begin
        singular_next = !sum_negative;
        if (!sum_negative) begin
          state_next = ST_LOAD;
          step_next  = 3'd6;
        end else begin
          state_next = ST_DABS;
        end
      end

      ST_DABS: begin
        state_next = ST_LOAD;
        step_next  = 3'd2;
      end

      ST_SUBR: begin
        state_next = ST_ABS;
      end

      ST_LOADJ: begin
        state_next = ST_NEGD;
      end

      ST_NEGD: begin
        state_next = ST_ABS;
      end

      ST_ABS: begin
        state_next = ST_SAT;
      end

      ST_SAT: begin
        count_next = 5'd22;
        if (!sum_negative) begin
          state_next = ST_SIGN;
        end else begin
          state_next = ST_DIV;
        end
      end

      ST_DIV: begin
        count_next = count - 5'd1;
        if (count == '0) begin
          state_next = ST_SIGN;
        end
      end

      ST_SIGN: begin
        unique case (step)
          3'd3: begin
            state_next = ST_LOAD;
            step_next  = 3'd4;
          end
          3'd7:    state_next = ST_POST;
          default: begin
            state_next = ST_LOADJ;
            step_next  = 3'd7;
          end
        endcase
      end

      ST_POST: begin
        state_next = ST_IDLE;
      end

      default: begin
        state_next = ST_IDLE;
      end
    endcase
  end

  // CONTROL DECODE
  // Every select is decoded one cycle early from the next state and registered,
  // so the wide solver registers see no decode logic.
  logic       x_work_next;
  logic       x_double_next;
  logic       x_divisor_next;
  logic       x_r0_next;
  logic       y_multiplicand_next;
  logic       y_divisor_next;
  logic       y_work_next;
  logic       y_scaled_next;
  logic       invert_always_next;
  logic       invert_work_next;
  logic       invert_divisor_next;
  logic       invert_product_next;
  logic       work_take_sum_next;
  logic       work_take_mac_next;
  logic       work_take_div_next;
  logic       work_clear_next;
  logic       work_take_j1_next;
  logic       divisor_take_thr_next;
  logic       divisor_take_sum_next;
  logic       divisor_take_s0_next;
  logic       divisor_take_l2_next;
  logic       operand_load_next;
  logic       operand_shift_next;
  logic [4:0] mul_a_take_next;
  logic [4:0] mul_b_take_next;
  logic       quotient_init_next;
  logic       quotient_shift_next;
  logic       load_gain_next;
  logic       load_bw_next;
  logic       load_skew_next;
  logic       post_bw_next;
  logic       post_flags_next;
  logic       post_new_next;

  always_comb begin
    x_work_next           = 1'b0;
    x_double_next         = 1'b0;
    x_divisor_next        = 1'b0;
    x_r0_next             = 1'b0;
    y_multiplicand_next   = 1'b0;
    y_divisor_next        = 1'b0;
    y_work_next           = 1'b0;
    y_scaled_next         = 1'b0;
    invert_always_next    = 1'b0;
    invert_work_next      = 1'b0;
    invert_divisor_next   = 1'b0;
    invert_product_next   = 1'b0;
    work_take_sum_next    = 1'b0;
    work_take_mac_next    = 1'b0;
    work_take_div_next    = 1'b0;
    work_clear_next       = 1'b0;
    work_take_j1_next     = 1'b0;
    divisor_take_thr_next = 1'b0;
    divisor_take_sum_next = 1'b0;
    divisor_take_s0_next  = 1'b0;
    divisor_take_l2_next  = 1'b0;
    operand_load_next     = 1'b0;
    operand_shift_next    = 1'b0;
    mul_a_take_next       = '0;
    mul_b_take_next       = '0;
    quotient_init_next    = 1'b0;
    quotient_shift_next   = 1'b0;
    load_gain_next        = 1'b0;
    load_bw_next          = 1'b0;
    load_skew_next        = 1'b0;
    post_bw_next          = 1'b0;
    post_flags_next       = 1'b0;
    post_new_next         = 1'b0;

    unique case (state_next)
      ST_LOAD: begin
        operand_load_next = 1'b1;
        work_clear_next   = !step_next[0];
        unique case (step_next)
          3'd0: begin
            mul_a_take_next = 5'b00001;
            mul_b_take_next = 5'b00001;
          end
          3'd1: begin
            mul_a_take_next = 5'b00010;
            mul_b_take_next = 5'b00010;
          end
          3'd2: begin
            mul_a_take_next = 5'b00100;
            mul_b_take_next = 5'b00001;
          end
          3'd3: begin
            mul_a_take_next = 5'b00010;
            mul_b_take_next = 5'b00100;
          end
          3'd4: begin
            mul_a_take_next = 5'b00001;
            mul_b_take_next = 5'b00100;
          end
          3'd5: begin
            mul_a_take_next = 5'b01000;
            mul_b_take_next = 5'b01000;
          end
          default: begin
            mul_a_take_next = 5'b10000;
            mul_b_take_next = 5'b10000;
          end
        endcase
      end

      ST_MAC: begin
        operand_shift_next  = 1'b1;
        x_work_next         = 1'b1;
        y_multiplicand_next = 1'b1;
        invert_product_next = 1'b1;
        work_take_mac_next  = 1'b1;
      end

      ST_THR: begin
        divisor_take_thr_next = 1'b1;
      end

      ST_TEST: begin
        x_divisor_next     = 1'b1;
        y_work_next        = 1'b1;
        invert_always_next = 1'b1;
      end

      ST_DABS: begin
        y_work_next           = 1'b1;
        invert_work_next      = 1'b1;
        divisor_take_sum_next = 1'b1;
      end

      ST_SUBR: begin
        x_r0_next            = 1'b1;
        y_scaled_next        = 1'b1;
        invert_always_next   = 1'b1;
        work_take_sum_next   = 1'b1;
        divisor_take_s0_next = 1'b1;
      end

      ST_LOADJ: begin
        work_take_j1_next    = 1'b1;
        divisor_take_l2_next = 1'b1;
      end

      ST_NEGD: begin
        y_divisor_next        = 1'b1;
        invert_divisor_next   = 1'b1;
        divisor_take_sum_next = 1'b1;
      end

      ST_ABS: begin
        y_work_next        = 1'b1;
        invert_work_next   = 1'b1;
        work_take_sum_next = 1'b1;
      end

      ST_SAT: begin
        x_work_next        = 1'b1;
        y_divisor_next     = 1'b1;
        invert_always_next = 1'b1;
        quotient_init_next = 1'b1;
      end

      ST_DIV: begin
        x_double_next       = 1'b1;
        y_divisor_next      = 1'b1;
        invert_always_next  = 1'b1;
        work_take_div_next  = 1'b1;
        quotient_shift_next = 1'b1;
      end

      ST_SIGN: begin
        load_gain_next = step_next == 3'd3 || step_next == 3'd6;
        load_bw_next   = step_next == 3'd5;
        load_skew_next = step_next == 3'd7;
      end

      ST_POST: begin
        post_new_next   = !quiet_next;
        post_bw_next    = !quiet_next && !singular_next;
        post_flags_next = 1'b1;
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_copy[1]) begin
      state    <= ST_IDLE;
      step     <= '0;
      count    <= '0;
      quiet    <= 1'b0;
      singular <= 1'b0;
    end else begin
      state    <= state_next;
      step     <= step_next;
      count    <= count_next;
      quiet    <= quiet_next;
      singular <= singular_next;
    end
  end

  // SELECT COPIES
  // One copy a slice for the word selects, one for the 32-bit operand selects.
  logic [SLICES-1:0] x_work;
  logic [SLICES-1:0] x_double;
  logic [SLICES-1:0] x_divisor;
  logic [SLICES-1:0] x_r0;
  logic [SLICES-1:0] y_multiplicand;
  logic [SLICES-1:0] y_divisor;
  logic [SLICES-1:0] y_work;
  logic [SLICES-1:0] y_scaled;
  logic [SLICES-1:0] work_take_sum;
  logic [SLICES-1:0] work_take_mac;
  logic [SLICES-1:0] work_take_div;
  logic [SLICES-1:0] work_clear;
  logic [SLICES-1:0] work_take_j1;
  logic [SLICES-1:0] divisor_take_thr;
  logic [SLICES-1:0] divisor_take_sum;
  logic [SLICES-1:0] divisor_take_s0;
  logic [SLICES-1:0] divisor_take_l2;
  logic [SLICES-1:0] operand_load;
  logic [SLICES-1:0] operand_shift;
  logic [1:0]        multiplier_load;
  logic [1:0]        multiplier_shift;

  tical_regress_copies #(.COPIES (SLICES)) u_x_work (
    .clk (clk), .d (!rst_copy[5] && x_work_next), .q (x_work)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_x_double (
    .clk (clk), .d (!rst_copy[5] && x_double_next), .q (x_double)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_x_divisor (
    .clk (clk), .d (!rst_copy[5] && x_divisor_next), .q (x_divisor)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_x_r0 (
    .clk (clk), .d (!rst_copy[5] && x_r0_next), .q (x_r0)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_y_multiplicand (
    .clk (clk), .d (!rst_copy[5] && y_multiplicand_next), .q (y_multiplicand)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_y_divisor (
    .clk (clk), .d (!rst_copy[5] && y_divisor_next), .q (y_divisor)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_y_work (
    .clk (clk), .d (!rst_copy[5] && y_work_next), .q (y_work)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_y_scaled (
    .clk (clk), .d (!rst_copy[5] && y_scaled_next), .q (y_scaled)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_work_take_sum (
    .clk (clk), .d (!rst_copy[5] && work_take_sum_next), .q (work_take_sum)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_work_take_mac (
    .clk (clk), .d (!rst_copy[5] && work_take_mac_next), .q (work_take_mac)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_work_take_div (
    .clk (clk), .d (!rst_copy[5] && work_take_div_next), .q (work_take_div)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_work_clear (
    .clk (clk), .d (!rst_copy[5] && work_clear_next), .q (work_clear)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_work_take_j1 (
    .clk (clk), .d (!rst_copy[5] && work_take_j1_next), .q (work_take_j1)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_divisor_take_thr (
    .clk (clk), .d (!rst_copy[5] && divisor_take_thr_next), .q (divisor_take_thr)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_divisor_take_sum (
    .clk (clk), .d (!rst_copy[5] && divisor_take_sum_next), .q (divisor_take_sum)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_divisor_take_s0 (
    .clk (clk), .d (!rst_copy[5] && divisor_take_s0_next), .q (divisor_take_s0)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_divisor_take_l2 (
    .clk (clk), .d (!rst_copy[5] && divisor_take_l2_next), .q (divisor_take_l2)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_operand_load (
    .clk (clk), .d (!rst_copy[5] && operand_load_next), .q (operand_load)
  );
  tical_regress_copies #(.COPIES (SLICES)) u_operand_shift (
    .clk (clk), .d (!rst_copy[5] && operand_shift_next), .q (operand_shift)
  );
  tical_regress_copies #(.COPIES (2)) u_multiplier_load (
    .clk (clk), .d (!rst_copy[5] && operand_load_next), .q (multiplier_load)
  );
  tical_regress_copies #(.COPIES (2)) u_multiplier_shift (
    .clk (clk), .d (!rst_copy[5] && operand_shift_next), .q (multiplier_shift)
  );

  logic       invert_always;
  logic       invert_work;
  logic       invert_divisor;
  logic       invert_product;
  logic [4:0] mul_a_take;  // S0, S2, R0, T2, held a2
  logic [4:0] mul_b_take;  // T4, T2, R2, R0, S2
  logic       quotient_init;
  logic       quotient_shift;
  logic       load_gain;
  logic       load_bw;
  logic       load_skew;
  logic [2:0] post_new;  // gain, skew, coefficient valid
  logic       post_bw;
  logic       post_flags;

  tical_regress_copies #(.COPIES (3)) u_post_new (
    .clk (clk), .d (!rst_copy[5] && post_new_next), .q (post_new)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[5]) begin
      invert_always  <= 1'b0;
      invert_work    <= 1'b0;
      invert_divisor <= 1'b0;
      invert_product <= 1'b0;
      mul_a_take     <= '0;
      mul_b_take     <= '0;
      quotient_init  <= 1'b0;
      quotient_shift <= 1'b0;
      load_gain      <= 1'b0;
      load_bw        <= 1'b0;
      load_skew      <= 1'b0;
      post_bw        <= 1'b0;
      post_flags     <= 1'b0;
    end else begin
      invert_always  <= invert_always_next;
      invert_work    <= invert_work_next;
      invert_divisor <= invert_divisor_next;
      invert_product <= invert_product_next;
      mul_a_take     <= mul_a_take_next;
      mul_b_take     <= mul_b_take_next;
      quotient_init  <= quotient_init_next;
      quotient_shift <= quotient_shift_next;
      load_gain      <= load_gain_next;
      load_bw        <= load_bw_next;
      load_skew      <= load_skew_next;
      post_bw        <= post_bw_next;
      post_flags     <= post_flags_next;
    end
  end

  // Clears follow the reset with one cycle of delay, and the gate is still open then.
  always_ff @(posedge clk) begin
    if (rst_copy[4]) begin
      acc_clear <= '1;
      acc_shift <= '0;
    end else begin
      acc_clear <= {16{state_next == ST_POST}};
      acc_shift <= {16{shift_next}};
    end
  end

  // SHARED ADDER
  // A product is a signed shift-and-add over the 32 multiplier bits, so the
  // top bit has negative weight and subtracts.
  logic signed [WORD_BITS-1:0] r0_word;
  logic signed [WORD_BITS-1:0] scaled_word;
  logic [WORD_BITS-1:0]        x_operand;
  logic [WORD_BITS-1:0]        y_operand;
  logic                        invert;
  logic [WORD_BITS-1:0]        sum;

  assign r0_word     = WORD_BITS'(operand[M_R0]);
  assign scaled_word = work >>> 23;
  assign invert      = invert_always || (invert_work && work[WORD_BITS-1]) ||
                       (invert_divisor && divisor_neg) ||
                       (invert_product && (step[0] ^ (count == 5'd31)));

  always_comb begin
    for (int position = 0; position < WORD_BITS; position++) begin
      x_operand[position] = (x_work[position / SLICE] && work[position]) ||
                            (x_double[position / SLICE] && position > 0 && work[position == 0 ? 0 : position - 1]) ||
                            (x_divisor[position / SLICE] && divisor[position]) ||
                            (x_r0[position / SLICE] && r0_word[position]);
      y_operand[position] = (y_multiplicand[position / SLICE] && multiplicand[position]) ||
                            (y_divisor[position / SLICE] && divisor[position]) ||
                            (y_work[position / SLICE] && work[position]) ||
                            (y_scaled[position / SLICE] && scaled_word[position]);
    end
  end

  assign sum          = x_operand + (y_operand ^ {WORD_BITS{invert}}) + WORD_BITS'(invert);
  assign sum_negative = sum[WORD_BITS-1];

  // MULTIPLY OPERANDS
  logic signed [31:0] mul_a_next;
  logic [31:0]        mul_b_next;

  always_comb begin
    mul_a_next = '0;
    mul_b_next = '0;
    if (mul_a_take[0]) mul_a_next = mul_a_next | operand[M_S0];
    if (mul_a_take[1]) mul_a_next = mul_a_next | operand[M_S2];
    if (mul_a_take[2]) mul_a_next = mul_a_next | operand[M_R0];
    if (mul_a_take[3]) mul_a_next = mul_a_next | operand[M_T2];
    if (mul_a_take[4]) mul_a_next = mul_a_next | 32'($signed(coef_bw));
    if (mul_b_take[0]) mul_b_next = mul_b_next | operand[M_T4];
    if (mul_b_take[1]) mul_b_next = mul_b_next | operand[M_T2];
    if (mul_b_take[2]) mul_b_next = mul_b_next | operand[M_R2];
    if (mul_b_take[3]) mul_b_next = mul_b_next | operand[M_R0];
    if (mul_b_take[4]) mul_b_next = mul_b_next | operand[M_S2];
  end

  logic signed [WORD_BITS-1:0] multiplicand_loaded;

  assign multiplicand_loaded = WORD_BITS'(mul_a_next);

  always_ff @(posedge gclk) begin
    for (int position = 0; position < WORD_BITS; position++) begin
      if (operand_load[position / SLICE]) begin
        multiplicand[position] <= multiplicand_loaded[position];
      end else if (operand_shift[position / SLICE]) begin
        multiplicand[position] <= position > 0 && multiplicand[position == 0 ? 0 : position - 1];
      end
    end
    for (int position = 0; position < 32; position++) begin
      if (multiplier_load[position / 16]) begin
        multiplier[position] <= mul_b_next[position];
      end else if (multiplier_shift[position / 16]) begin
        multiplier[position] <= position < 31 && multiplier[position == 31 ? 31 : position + 1];
      end
    end
  end

  // WORK AND DIVISOR
  logic signed [WORD_BITS-1:0] j1_word;
  logic signed [WORD_BITS-1:0] s0_word;
  logic signed [WORD_BITS-1:0] l2_word;
  logic signed [WORD_BITS-1:0] threshold_word;

  assign j1_word        = WORD_BITS'(operand[M_J1]);
  assign s0_word        = WORD_BITS'(operand[M_S0]);
  assign l2_word        = WORD_BITS'(operand[M_L2]);
  assign threshold_word = work >>> 6;

  always_ff @(posedge gclk) begin
    for (int position = 0; position < WORD_BITS; position++) begin
      if (work_clear[position / SLICE]) begin
        work[position] <= 1'b0;
      end else if (work_take_j1[position / SLICE]) begin
        work[position] <= j1_word[position];
      end else if (work_take_sum[position / SLICE] ||
                   (work_take_mac[position / SLICE] && multiplier[0]) ||
                   (work_take_div[position / SLICE] && !sum_negative)) begin
        work[position] <= sum[position];
      end else if (work_take_div[position / SLICE]) begin
        work[position] <= position > 0 && work[position == 0 ? 0 : position - 1];
      end
    end

    for (int position = 0; position < WORD_BITS; position++) begin
      if (divisor_take_thr[position / SLICE]) begin
        divisor[position] <= threshold_word[position];
      end else if (divisor_take_sum[position / SLICE]) begin
        divisor[position] <= sum[position];
      end else if (divisor_take_s0[position / SLICE]) begin
        divisor[position] <= s0_word[position];
      end else if (divisor_take_l2[position / SLICE]) begin
        divisor[position] <= l2_word[position];
      end
    end

    if (divisor_take_sum[0] && invert_work) begin
      divisor_neg <= work[WORD_BITS-1];
    end else if (divisor_take_s0[0]) begin
      divisor_neg <= 1'b0;
    end else if (divisor_take_l2[0]) begin
      divisor_neg <= l2_word[WORD_BITS-1];
    end

    if (work_take_sum[0] && invert_work) begin
      result_neg <= work[WORD_BITS-1] ^ divisor_neg;
    end
  end

  // QUOTIENT AND RESULTS
  logic signed [23:0] quotient_signed;

  assign quotient_signed = result_neg ? -$signed(quotient) : $signed(quotient);

  always_ff @(posedge gclk) begin
    if (quotient_init) begin
      quotient <= !sum_negative ? 24'h7FFFFF : 24'h000000;
    end else if (quotient_shift) begin
      quotient <= {quotient[22:0], !sum_negative};
    end
    if (load_gain) begin
      result_gain <= quotient_signed;
    end
    if (load_bw) begin
      result_bw <= quotient_signed;
    end
    if (load_skew) begin
      result_skew <= quotient_signed;
    end
  end

  // POST
  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      window_sat <= 1'b0;
    end else if (post_flags) begin
      window_sat <= 1'b0;
    end else if (sum_valid && sum_sat) begin
      window_sat <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_copy[2]) begin
      coef_gain <= '0;
      coef_skew <= '0;
    end else begin
      if (post_new[0]) begin
        coef_gain <= result_gain;
      end
      if (post_new[1]) begin
        coef_skew <= result_skew;
      end
    end
  end

  logic [15:0] window_count;

  always_ff @(posedge clk) begin
    if (rst_copy[5]) begin
      window_count <= '0;
    end else if (post_flags) begin
      window_count <= window_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_copy[3]) begin
      coef_bw    <= '0;
      coef_valid <= 1'b0;
      res_valid  <= 1'b0;
      res_flags  <= '0;
      res_seq    <= '0;
    end else begin
      coef_valid <= post_new[2];
      res_valid  <= post_flags;
      if (post_bw) begin
        coef_bw <= result_bw;
      end
      if (post_flags) begin
        res_flags <= {quiet, singular, window_sat};
        res_seq   <= window_count;
      end
    end
  end

  assign res_gain = coef_gain;
  assign res_skew = coef_skew;
  assign res_bw   = coef_bw;

endmodule
