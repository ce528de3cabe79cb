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

  // Cycles from the moment check to the rise of coef_valid and res_valid, the
  // same for every window. The longest solve, a full fit with four
  // normalization shifts and no division at its limit, enters the wait state
  // in cycle 561, so the post is never late.
  localparam int SOLVE_CYCLES = 564;

  // RESET COPIES
  logic [7:0] rst_copy;

  tical_copies #(
    .COPIES (8)
  ) u_reset_tree (
    .clk (clk),
    .d   (rst),
    .q   (rst_copy)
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

  typedef enum logic [4:0] {
    ST_IDLE,
    ST_CHECK,
    ST_NORM,
    ST_LOAD,
    ST_MAC,
    ST_THR,
    ST_TEST,
    ST_SINGULAR,
    ST_DABS,
    ST_SUBR,
    ST_LOADJ,
    ST_NEGD,
    ST_ABS,
    ST_SAT,
    ST_LIMIT,
    ST_DIV,
    ST_SIGN,
    ST_WAIT,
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

  // INPUT REGISTERS
  // The sums arrive from the far side of the accumulator, so they are
  // registered before any logic. This stage runs on the free clock because
  // the gate opens one cycle after the first sum.
  logic               in_valid;
  logic               in_end;
  logic [6:0]         in_index;
  logic [6:0]         in_kmin;
  logic [6:0]         in_kmax;
  logic signed [26:0] in_pa;
  logic signed [26:0] in_pb;
  logic signed [26:0] in_cr;
  logic signed [26:0] in_ci;

  always_ff @(posedge clk) begin
    if (rst_copy[6]) begin
      in_valid <= 1'b0;
      in_end   <= 1'b0;
    end else begin
      in_valid <= sum_valid;
      in_end   <= sum_valid && sum_end;
    end
  end

  always_ff @(posedge clk) begin
    in_index <= sum_addr;
    in_kmin  <= sum_kmin;
    in_kmax  <= sum_kmax;
    in_pa    <= sum_pa;
    in_pb    <= sum_pb;
    in_cr    <= sum_cr;
    in_ci    <= sum_ci;
  end

  // STAGE A
  logic       pair_range;
  logic       pair_strong;
  logic [7:0] pair_freq;

  assign pair_range  = in_valid && in_index >= in_kmin && in_index <= in_kmax &&
                       in_index != 7'd1 && in_index < 7'd126;
  assign pair_strong = in_pa >= in_pb;
  assign pair_freq   = pair_strong ? {1'b0, in_index} : 8'd0 - {1'b0, in_index};

  logic [8:0]         a_use;  // S0 and R0 quarters, next stage
  logic               a_end;
  logic [6:0]         a_index;
  logic [7:0]         a_freq;
  logic               a_weak;
  logic signed [27:0] a_sum;
  logic signed [27:0] a_diff;
  logic signed [26:0] a_pb;
  logic signed [26:0] a_cr;
  logic signed [26:0] a_ci;

  tical_copies #(.COPIES (9)) u_a_use (
    .clk (clk), .d (!rst_copy[6] && pair_range), .q (a_use)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[6]) begin
      a_end <= 1'b0;
    end else begin
      a_end <= in_end;
    end
  end

  always_ff @(posedge gclk) begin
    a_index <= in_index;
    a_weak  <= !pair_strong;
    a_freq  <= pair_freq;
    a_sum   <= 28'(in_pa) + 28'(in_pb);
    a_diff  <= 28'(in_pa) - 28'(in_pb);
    a_pb    <= in_pb;
    a_cr    <= in_cr;
    a_ci    <= in_ci;
  end

  // STAGE B
  // With f = 256 - k, f^2 = 65536 - 512 k + k^2, so k^2 s and a correction for
  // the weak case give f^2 s. The other squares are taken as f (f x).
  logic [34:0] b_index_diff_sum;
  logic [34:0] b_index_diff_carry;
  logic [34:0] b_index_sum_sum;
  logic [34:0] b_index_sum_carry;
  logic [34:0] b_freq_cr_sum;
  logic [34:0] b_freq_cr_carry;
  logic [34:0] b_freq_ci_sum;
  logic [34:0] b_freq_ci_carry;

  tical_regress_booth #(.WIDTH (28), .BITS (7), .OUT (35)) u_index_diff (
    .clk              (gclk),
    .multiplier_early (in_index),
    .multiplicand     (a_diff),
    .partial_sum      (b_index_diff_sum),
    .partial_carry    (b_index_diff_carry)
  );

  tical_regress_booth #(.WIDTH (28), .BITS (7), .OUT (35)) u_index_sum (
    .clk              (gclk),
    .multiplier_early (in_index),
    .multiplicand     (a_sum),
    .partial_sum      (b_index_sum_sum),
    .partial_carry    (b_index_sum_carry)
  );

  tical_regress_booth #(.WIDTH (27), .BITS (8), .OUT (35)) u_freq_cr (
    .clk              (gclk),
    .multiplier_early (pair_freq),
    .multiplicand     (a_cr),
    .partial_sum      (b_freq_cr_sum),
    .partial_carry    (b_freq_cr_carry)
  );

  tical_regress_booth #(.WIDTH (27), .BITS (8), .OUT (35)) u_freq_ci (
    .clk              (gclk),
    .multiplier_early (pair_freq),
    .multiplicand     (a_ci),
    .partial_sum      (b_freq_ci_sum),
    .partial_carry    (b_freq_ci_carry)
  );

  logic               b_use;
  logic               b_end;
  logic signed [27:0] b_sum;
  logic signed [26:0] b_pb;
  logic [6:0]         b_index;
  logic [7:0]         b_freq;
  logic               b_weak;

  always_ff @(posedge clk) begin
    if (rst_copy[6]) begin
      b_use <= 1'b0;
      b_end <= 1'b0;
    end else begin
      b_use <= a_use[8];
      b_end <= a_end;
    end
  end

  always_ff @(posedge gclk) begin
    b_sum   <= a_sum;
    b_pb    <= a_pb;
    b_index <= a_index;
    b_freq  <= a_freq;
    b_weak  <= a_weak;
  end

  // STAGE C
  logic [4:0]         c_use;  // J1 quarters, next stage
  logic               c_end;
  logic signed [34:0] c_index_diff;
  logic signed [34:0] c_index_sum;
  logic signed [34:0] c_freq_cr;
  logic signed [26:0] c_j1;
  logic signed [27:0] c_sum;
  logic signed [26:0] c_pb;
  logic [7:0]         c_freq;
  logic [1:0]         c_weak;  // correction halves

  tical_copies #(.COPIES (5)) u_c_use (
    .clk (clk), .d (!rst_copy[6] && b_use), .q (c_use)
  );

  tical_copies #(.COPIES (2)) u_c_weak (
    .clk (gclk), .d (b_weak), .q (c_weak)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[6]) begin
      c_end <= 1'b0;
    end else begin
      c_end <= b_end;
    end
  end

  always_ff @(posedge gclk) begin
    c_index_diff <= b_index_diff_sum + b_index_diff_carry;
    c_index_sum  <= b_index_sum_sum + b_index_sum_carry;
    c_freq_cr    <= b_freq_cr_sum + b_freq_cr_carry;
    c_j1         <= 27'((b_freq_ci_sum + b_freq_ci_carry) >> 8);
    c_sum        <= b_sum;
    c_pb         <= b_pb;
    c_freq       <= b_freq;
  end

  // STAGE D
  // PA f1^2 + PB f2^2 = k^2 s - 512 k PB + 65536 PB, and 2 k PB is k s - k (PA - PB).
  logic [43:0] d_index_sq_sum_sum;
  logic [43:0] d_index_sq_sum_carry;
  logic [42:0] d_freq_sq_cr_sum;
  logic [42:0] d_freq_sq_cr_carry;

  tical_regress_booth #(.WIDTH (35), .BITS (7), .OUT (44)) u_index_sq_sum (
    .clk              (gclk),
    .multiplier_early (b_index),
    .multiplicand     (c_index_sum),
    .partial_sum      (d_index_sq_sum_sum),
    .partial_carry    (d_index_sq_sum_carry)
  );

  tical_regress_booth #(.WIDTH (35), .BITS (8), .OUT (43)) u_freq_sq_cr (
    .clk              (gclk),
    .multiplier_early (b_freq),
    .multiplicand     (c_freq_cr),
    .partial_sum      (d_freq_sq_cr_sum),
    .partial_carry    (d_freq_sq_cr_carry)
  );

  logic [43:0] d_t2_weak;
  logic [43:0] d_t2_masked;

  assign d_t2_weak = (44'(c_sum) <<< 16) - (44'(c_index_sum) <<< 9);

  always_comb begin
    for (int position = 0; position < 44; position++) begin
      d_t2_masked[position] = c_weak[position / 22] && d_t2_weak[position];
    end
  end

  logic        d_use;
  logic        d_end;
  logic [43:0] d_t2_correction;
  logic [43:0] d_q_correction;
  logic [26:0] d_l;
  logic [7:0]  d_freq;

  always_ff @(posedge clk) begin
    if (rst_copy[6]) begin
      d_use <= 1'b0;
      d_end <= 1'b0;
    end else begin
      d_use <= c_use[4];
      d_end <= c_end;
    end
  end

  always_ff @(posedge gclk) begin
    d_t2_correction <= d_t2_masked;
    d_q_correction  <= (44'(c_pb) <<< 16) - (44'(c_index_sum) <<< 8) + (44'(c_index_diff) <<< 8);
    d_l             <= 27'(((35'(c_pb) <<< 8) + c_index_diff) >> 8);
    d_freq          <= c_freq;
  end

  // STAGE E
  logic [34:0] e_freq_l_sum;
  logic [34:0] e_freq_l_carry;

  tical_regress_booth #(.WIDTH (27), .BITS (8), .OUT (35)) u_freq_l (
    .clk              (gclk),
    .multiplier_early (c_freq),
    .multiplicand     (d_l),
    .partial_sum      (e_freq_l_sum),
    .partial_carry    (e_freq_l_carry)
  );

  logic [4:0]         e_use;  // R2 quarters, next stage
  logic               e_end;
  logic [43:0]        e_index_sq_sum;
  logic [43:0]        e_t2_correction;
  logic [43:0]        e_q_correction;
  logic signed [26:0] e_r2;
  logic [7:0]         e_freq;

  tical_copies #(.COPIES (5)) u_e_use (
    .clk (clk), .d (!rst_copy[6] && d_use), .q (e_use)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[6]) begin
      e_end <= 1'b0;
    end else begin
      e_end <= d_end;
    end
  end

  always_ff @(posedge gclk) begin
    e_index_sq_sum  <= d_index_sq_sum_sum + d_index_sq_sum_carry;
    e_t2_correction <= d_t2_correction;
    e_q_correction  <= d_q_correction;
    e_r2            <= 27'((d_freq_sq_cr_sum + d_freq_sq_cr_carry) >> 16);
    e_freq          <= d_freq;
  end

  // STAGE F
  logic [12:0]        f_use;  // L2, S2 and T2 quarters, next stage
  logic               f_end;
  logic signed [26:0] f_l2;
  logic signed [27:0] f_t2;
  logic signed [26:0] f_q;
  logic [7:0]         f_freq;

  tical_copies #(.COPIES (13)) u_f_use (
    .clk (clk), .d (!rst_copy[6] && e_use[4]), .q (f_use)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[6]) begin
      f_end <= 1'b0;
    end else begin
      f_end <= e_end;
    end
  end

  always_ff @(posedge gclk) begin
    f_l2   <= 27'((e_freq_l_sum + e_freq_l_carry) >> 8);
    f_t2   <= 28'((e_index_sq_sum + e_t2_correction) >> 16);
    f_q    <= 27'((e_index_sq_sum + e_q_correction) >> 16);
    f_freq <= e_freq;
  end

  // STAGE G
  logic [34:0] g_freq_q_sum;
  logic [34:0] g_freq_q_carry;

  tical_regress_booth #(.WIDTH (27), .BITS (8), .OUT (35)) u_freq_q (
    .clk              (gclk),
    .multiplier_early (e_freq),
    .multiplicand     (f_q),
    .partial_sum      (g_freq_q_sum),
    .partial_carry    (g_freq_q_carry)
  );

  logic       g_use;
  logic       g_end;
  logic [7:0] g_freq;

  always_ff @(posedge clk) begin
    if (rst_copy[6]) begin
      g_use <= 1'b0;
      g_end <= 1'b0;
    end else begin
      g_use <= f_use[12];
      g_end <= f_end;
    end
  end

  always_ff @(posedge gclk) begin
    g_freq <= f_freq;
  end

  // STAGE H
  logic               h_use;
  logic               h_end;
  logic signed [34:0] h_freq_q;

  always_ff @(posedge clk) begin
    if (rst_copy[6]) begin
      h_use <= 1'b0;
      h_end <= 1'b0;
    end else begin
      h_use <= g_use;
      h_end <= g_end;
    end
  end

  always_ff @(posedge gclk) begin
    h_freq_q <= g_freq_q_sum + g_freq_q_carry;
  end

  // STAGE I
  logic [42:0] i_freq_sq_q_sum;
  logic [42:0] i_freq_sq_q_carry;

  tical_regress_booth #(.WIDTH (35), .BITS (8), .OUT (43)) u_freq_sq_q (
    .clk              (gclk),
    .multiplier_early (g_freq),
    .multiplicand     (h_freq_q),
    .partial_sum      (i_freq_sq_q_sum),
    .partial_carry    (i_freq_sq_q_carry)
  );

  logic i_use;
  logic i_end;

  always_ff @(posedge clk) begin
    if (rst_copy[6]) begin
      i_use <= 1'b0;
      i_end <= 1'b0;
    end else begin
      i_use <= h_use;
      i_end <= h_end;
    end
  end

  // STAGE J
  logic [3:0]         j_use;  // T4 quarters
  logic               j_end;
  logic signed [26:0] j_t4;

  tical_copies #(.COPIES (4)) u_j_use (
    .clk (clk), .d (!rst_copy[6] && i_use), .q (j_use)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[6]) begin
      j_end <= 1'b0;
    end else begin
      j_end <= i_end;
    end
  end

  always_ff @(posedge gclk) begin
    j_t4 <= 27'((i_freq_sq_q_sum + i_freq_sq_q_carry) >> 16);
  end

  // The sums take one more cycle to absorb the last upper half.
  logic sums_end;

  always_ff @(posedge clk) begin
    if (rst_copy[6]) begin
      sums_end <= 1'b0;
    end else begin
      sums_end <= j_end;
    end
  end

  assign pipe_busy = in_valid || in_end || a_use[8] || a_end || b_use || b_end || c_use[4] || c_end ||
                     d_use || d_end || e_use[4] || e_end || f_use[12] || f_end || g_use || g_end ||
                     h_use || h_end || i_use || i_end || j_use[0] || j_end || sums_end;

  // MOMENT SUMS
  (* keep *) logic [15:0]      acc_clear;  // two copies a sum, one a half
  (* keep *) logic [15:0]      acc_shift;
  logic signed [SUM_BITS-1:0] moment [8];
  logic signed [SUM_BITS-1:0] moment_term [8];
  logic signed [SUM_BITS-1:0] moment_next [8];

  logic signed [SUM_BITS-1:0] term_value [8];
  logic [3:0]                 term_use [8];  // one copy a quarter

  assign term_value[M_S0] = SUM_BITS'(a_sum);
  assign term_value[M_R0] = SUM_BITS'(a_cr);
  assign term_value[M_J1] = SUM_BITS'(c_j1);
  assign term_value[M_S2] = SUM_BITS'(f_q);
  assign term_value[M_T2] = SUM_BITS'(f_t2);
  assign term_value[M_R2] = SUM_BITS'(e_r2);
  assign term_value[M_L2] = SUM_BITS'(f_l2);
  assign term_value[M_T4] = SUM_BITS'(j_t4);
  assign term_use[M_S0]   = a_use[3:0];
  assign term_use[M_R0]   = a_use[7:4];
  assign term_use[M_J1]   = c_use[3:0];
  assign term_use[M_S2]   = f_use[7:4];
  assign term_use[M_T2]   = f_use[11:8];
  assign term_use[M_R2]   = e_use[3:0];
  assign term_use[M_L2]   = f_use[3:0];
  assign term_use[M_T4]   = j_use;

  always_comb begin
    for (int sum = 0; sum < 8; sum++) begin
      for (int position = 0; position < SUM_BITS; position++) begin
        moment_term[sum][position] = term_use[sum][position / 9] && term_value[sum][position];
      end
    end
  end

  // The upper 17 bits add one cycle after the lower 18, with the term's upper
  // part and the lower carry held in registers. A sum is exact one cycle after
  // its last term, and both holding registers are zero whenever no term is in use.
  localparam int LOW_BITS = 18;
  localparam int HIGH_BITS = SUM_BITS - LOW_BITS;

  logic [LOW_BITS:0]    moment_low [8];
  logic [HIGH_BITS-1:0] moment_high_term [8];
  logic                 moment_carry [8];

  always_comb begin
    for (int sum = 0; sum < 8; sum++) begin
      moment_low[sum]  = {1'b0, moment[sum][LOW_BITS-1:0]} + {1'b0, moment_term[sum][LOW_BITS-1:0]};
      moment_next[sum] = {moment[sum][SUM_BITS-1:LOW_BITS] + moment_high_term[sum] + HIGH_BITS'(moment_carry[sum]),
                          moment_low[sum][LOW_BITS-1:0]};
    end
  end

  always_ff @(posedge gclk) begin
    for (int sum = 0; sum < 8; sum++) begin
      moment_high_term[sum] <= moment_term[sum][SUM_BITS-1:LOW_BITS];
      moment_carry[sum]     <= moment_low[sum][LOW_BITS];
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

  // PAIR POWER
  // Every pair of the last frame is added here, whatever the fit range. The
  // clear is kept apart from acc_clear, since a merged copy would drive 53 loads.
  // Each half of the sum has its own copy of the pair valid, because one
  // copy for all 35 bits drove 62 sinks.
  (* keep *) logic     total_clear;
  logic [1:0]          total_take;
  logic [SUM_BITS-1:0] power_total;
  logic [SUM_BITS-1:0] total_next;
  logic                share_low;

  tical_copies #(.COPIES (2)) u_total_take (
    .clk (clk), .d (!rst_copy[6] && in_valid), .q (total_take)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[4]) begin
      total_clear <= 1'b1;
    end else begin
      total_clear <= state_next == ST_POST;
    end
  end

  assign total_next = power_total + SUM_BITS'(a_sum);

  always_ff @(posedge gclk) begin
    if (total_clear) begin
      power_total <= '0;
    end else begin
      if (total_take[0]) begin
        power_total[17:0] <= total_next[17:0];
      end
      if (total_take[1]) begin
        power_total[SUM_BITS-1:18] <= total_next[SUM_BITS-1:18];
      end
    end
  end

  // The share test is registered on every cycle and read only at the moment
  // check, long after both sums are complete, so its compare stays out of the
  // state decode.
  always_ff @(posedge gclk) begin
    share_low <= {moment[M_S0], 3'b000} < {3'b000, power_total};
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
  logic       sum_sign;
  logic       phase;
  logic       adder_state;
  logic       advance;
  logic       stay;

  assign window_quiet = moment[M_S0] < 35'sd256 || moment[M_L2] == '0 || share_low;

  // ADDER PHASES
  // A state that uses the shared adder takes two cycles. The first registers
  // the selected operands and the second adds them and writes the result, so
  // the select logic and the 65-bit carry are in different cycles.
  assign adder_state = state == ST_MAC || state == ST_TEST || state == ST_DABS || state == ST_SUBR ||
                       state == ST_NEGD || state == ST_ABS || state == ST_SAT || state == ST_DIV;
  assign stay        = adder_state && !phase;
  assign advance     = !stay;

  always_ff @(posedge clk) begin
    if (rst_copy[1]) begin
      phase <= 1'b0;
    end else begin
      phase <= stay;
    end
  end

  // SOLVE TIME
  // Cycles since the moment check, which is cycle 0. The post state is entered
  // after cycle POST_CYCLE, and coef_valid rises two cycles after that.
  localparam int POST_CYCLE = SOLVE_CYCLES - 2;
  logic [9:0] solve_time;

  always_ff @(posedge clk) begin
    if (rst_copy[1] || state == ST_IDLE) begin
      solve_time <= '0;
    end else begin
      solve_time <= solve_time + 10'd1;
    end
  end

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

    if (advance) begin
      unique case (state)
        ST_IDLE: begin
          if (sums_end) begin
            state_next = ST_CHECK;
          end
        end

        ST_CHECK: begin
          quiet_next    = window_quiet;
          singular_next = 1'b0;
          shift_next    = !window_quiet && moment[M_S0][SUM_BITS-1:30] != '0;
          if (window_quiet) begin
            state_next = ST_WAIT;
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
          state_next = ST_SINGULAR;
        end

        // The sign of the test was registered, so it steers no select in the add cycle.
        ST_SINGULAR: begin
          singular_next = !sum_sign;
          if (!sum_sign) begin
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
          state_next = ST_LIMIT;
        end

        ST_LIMIT: begin
          count_next = 5'd22;
          if (!sum_sign) begin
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
            3'd7:    state_next = ST_WAIT;
            default: begin
              state_next = ST_LOADJ;
              step_next  = 3'd7;
            end
          endcase
        end

        // Every window posts the same number of cycles after its moment check,
        // whatever path the solve took, so posts keep the windows' spacing.
        ST_WAIT: begin
          if (solve_time >= 10'(POST_CYCLE)) begin
            state_next = ST_POST;
          end
        end

        ST_POST: begin
          state_next = ST_IDLE;
        end

        default: begin
          state_next = ST_IDLE;
        end
      endcase
    end
  end

  // CONTROL DECODE
  // Every select is decoded one cycle early from the next state and registered,
  // so the wide solver registers see no decode logic. In an adder state the
  // operand selects are decoded for its first cycle and the takes for its second.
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
  logic       divisor_sign_next;
  logic       result_sign_next;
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
    divisor_sign_next     = 1'b0;
    result_sign_next      = 1'b0;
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
        x_work_next         = !stay;
        y_multiplicand_next = !stay;
        invert_product_next = !stay;
        operand_shift_next  = stay;
        work_take_mac_next  = stay;
      end

      ST_THR: begin
        divisor_take_thr_next = 1'b1;
      end

      ST_TEST: begin
        x_divisor_next     = !stay;
        y_work_next        = !stay;
        invert_always_next = !stay;
      end

      ST_DABS: begin
        y_work_next           = !stay;
        invert_work_next      = !stay;
        divisor_take_sum_next = stay;
        divisor_sign_next     = stay;
      end

      ST_SUBR: begin
        x_r0_next            = !stay;
        y_scaled_next        = !stay;
        invert_always_next   = !stay;
        work_take_sum_next   = stay;
        divisor_take_s0_next = stay;
      end

      ST_LOADJ: begin
        work_take_j1_next    = 1'b1;
        divisor_take_l2_next = 1'b1;
      end

      ST_NEGD: begin
        y_divisor_next        = !stay;
        invert_divisor_next   = !stay;
        divisor_take_sum_next = stay;
      end

      ST_ABS: begin
        y_work_next        = !stay;
        invert_work_next   = !stay;
        work_take_sum_next = stay;
        result_sign_next   = stay;
      end

      ST_SAT: begin
        x_work_next        = !stay;
        y_divisor_next     = !stay;
        invert_always_next = !stay;
        quotient_init_next = stay;
      end

      ST_DIV: begin
        x_double_next       = !stay;
        y_divisor_next      = !stay;
        invert_always_next  = !stay;
        work_take_div_next  = stay;
        quotient_shift_next = stay;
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

  tical_copies #(.COPIES (SLICES)) u_x_work (
    .clk (clk), .d (!rst_copy[5] && x_work_next), .q (x_work)
  );
  tical_copies #(.COPIES (SLICES)) u_x_double (
    .clk (clk), .d (!rst_copy[5] && x_double_next), .q (x_double)
  );
  tical_copies #(.COPIES (SLICES)) u_x_divisor (
    .clk (clk), .d (!rst_copy[5] && x_divisor_next), .q (x_divisor)
  );
  tical_copies #(.COPIES (SLICES)) u_x_r0 (
    .clk (clk), .d (!rst_copy[5] && x_r0_next), .q (x_r0)
  );
  tical_copies #(.COPIES (SLICES)) u_y_multiplicand (
    .clk (clk), .d (!rst_copy[5] && y_multiplicand_next), .q (y_multiplicand)
  );
  tical_copies #(.COPIES (SLICES)) u_y_divisor (
    .clk (clk), .d (!rst_copy[5] && y_divisor_next), .q (y_divisor)
  );
  tical_copies #(.COPIES (SLICES)) u_y_work (
    .clk (clk), .d (!rst_copy[5] && y_work_next), .q (y_work)
  );
  tical_copies #(.COPIES (SLICES)) u_y_scaled (
    .clk (clk), .d (!rst_copy[5] && y_scaled_next), .q (y_scaled)
  );
  tical_copies #(.COPIES (SLICES)) u_work_take_sum (
    .clk (clk), .d (!rst_copy[5] && work_take_sum_next), .q (work_take_sum)
  );
  tical_copies #(.COPIES (SLICES)) u_work_take_mac (
    .clk (clk), .d (!rst_copy[5] && work_take_mac_next), .q (work_take_mac)
  );
  tical_copies #(.COPIES (SLICES)) u_work_take_div (
    .clk (clk), .d (!rst_copy[5] && work_take_div_next), .q (work_take_div)
  );
  tical_copies #(.COPIES (SLICES)) u_work_clear (
    .clk (clk), .d (!rst_copy[5] && work_clear_next), .q (work_clear)
  );
  tical_copies #(.COPIES (SLICES)) u_work_take_j1 (
    .clk (clk), .d (!rst_copy[5] && work_take_j1_next), .q (work_take_j1)
  );
  tical_copies #(.COPIES (SLICES)) u_divisor_take_thr (
    .clk (clk), .d (!rst_copy[5] && divisor_take_thr_next), .q (divisor_take_thr)
  );
  tical_copies #(.COPIES (SLICES)) u_divisor_take_sum (
    .clk (clk), .d (!rst_copy[5] && divisor_take_sum_next), .q (divisor_take_sum)
  );
  tical_copies #(.COPIES (SLICES)) u_divisor_take_s0 (
    .clk (clk), .d (!rst_copy[5] && divisor_take_s0_next), .q (divisor_take_s0)
  );
  tical_copies #(.COPIES (SLICES)) u_divisor_take_l2 (
    .clk (clk), .d (!rst_copy[5] && divisor_take_l2_next), .q (divisor_take_l2)
  );
  tical_copies #(.COPIES (SLICES)) u_operand_load (
    .clk (clk), .d (!rst_copy[5] && operand_load_next), .q (operand_load)
  );
  tical_copies #(.COPIES (SLICES)) u_operand_shift (
    .clk (clk), .d (!rst_copy[5] && operand_shift_next), .q (operand_shift)
  );
  tical_copies #(.COPIES (2)) u_multiplier_load (
    .clk (clk), .d (!rst_copy[5] && operand_load_next), .q (multiplier_load)
  );
  tical_copies #(.COPIES (2)) u_multiplier_shift (
    .clk (clk), .d (!rst_copy[5] && operand_shift_next), .q (multiplier_shift)
  );

  logic       invert_always;
  logic       invert_work;
  logic       invert_divisor;
  logic       invert_product;
  logic [4:0] mul_a_take;  // S0, S2, R0, T2, held a2
  logic [4:0] mul_b_take;  // T4, T2, R2, R0, S2
  logic       quotient_init;
  logic [1:0] quotient_shift;  // low and high half of the quotient
  logic [1:0] load_gain;       // low and high half of each result
  logic [1:0] load_bw;
  logic [1:0] load_skew;
  logic       divisor_sign;
  logic       result_sign;
  logic [4:0] post_new;  // gain halves, skew halves, coefficient valid
  logic [1:0] post_bw;   // bandwidth halves
  logic       post_flags;

  // Each copy of a 24-bit take drives one half of its register, so that no
  // copy reaches 48 sinks with the scan input that stitching adds.
  tical_copies #(.COPIES (5)) u_post_new (
    .clk (clk), .d (!rst_copy[5] && post_new_next), .q (post_new)
  );
  tical_copies #(.COPIES (2)) u_post_bw (
    .clk (clk), .d (!rst_copy[5] && post_bw_next), .q (post_bw)
  );
  tical_copies #(.COPIES (2)) u_quotient_shift (
    .clk (clk), .d (!rst_copy[5] && quotient_shift_next), .q (quotient_shift)
  );
  tical_copies #(.COPIES (2)) u_load_gain (
    .clk (clk), .d (!rst_copy[5] && load_gain_next), .q (load_gain)
  );
  tical_copies #(.COPIES (2)) u_load_bw (
    .clk (clk), .d (!rst_copy[5] && load_bw_next), .q (load_bw)
  );
  tical_copies #(.COPIES (2)) u_load_skew (
    .clk (clk), .d (!rst_copy[5] && load_skew_next), .q (load_skew)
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
      divisor_sign   <= 1'b0;
      result_sign    <= 1'b0;
      post_flags     <= 1'b0;
    end else begin
      invert_always  <= invert_always_next;
      invert_work    <= invert_work_next;
      invert_divisor <= invert_divisor_next;
      invert_product <= invert_product_next;
      mul_a_take     <= mul_a_take_next;
      mul_b_take     <= mul_b_take_next;
      quotient_init  <= quotient_init_next;
      divisor_sign   <= divisor_sign_next;
      result_sign    <= result_sign_next;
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

  logic [WORD_BITS-1:0] add_x;
  logic [WORD_BITS-1:0] add_y;
  logic                 add_carry;

  always_ff @(posedge gclk) begin
    add_x     <= x_operand;
    add_y     <= y_operand ^ {WORD_BITS{invert}};
    add_carry <= invert;
    sum_sign  <= sum_negative;
  end

  assign sum          = add_x + add_y + WORD_BITS'(add_carry);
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

    if (divisor_sign) begin
      divisor_neg <= work[WORD_BITS-1];
    end else if (divisor_take_s0[0]) begin
      divisor_neg <= 1'b0;
    end else if (divisor_take_l2[0]) begin
      divisor_neg <= l2_word[WORD_BITS-1];
    end

    if (result_sign) begin
      result_neg <= work[WORD_BITS-1] ^ divisor_neg;
    end
  end

  // QUOTIENT AND RESULTS
  logic signed [23:0] quotient_signed;

  assign quotient_signed = result_neg ? -$signed(quotient) : $signed(quotient);

  always_ff @(posedge gclk) begin
    if (quotient_init) begin
      quotient <= !sum_negative ? 24'h7FFFFF : 24'h000000;
    end else begin
      if (quotient_shift[0]) begin
        quotient[11:0] <= {quotient[10:0], !sum_negative};
      end
      if (quotient_shift[1]) begin
        quotient[23:12] <= quotient[22:11];
      end
    end
    if (load_gain[0]) begin
      result_gain[11:0] <= quotient_signed[11:0];
    end
    if (load_gain[1]) begin
      result_gain[23:12] <= quotient_signed[23:12];
    end
    if (load_bw[0]) begin
      result_bw[11:0] <= quotient_signed[11:0];
    end
    if (load_bw[1]) begin
      result_bw[23:12] <= quotient_signed[23:12];
    end
    if (load_skew[0]) begin
      result_skew[11:0] <= quotient_signed[11:0];
    end
    if (load_skew[1]) begin
      result_skew[23:12] <= quotient_signed[23:12];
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
    end else begin
      if (post_new[0]) begin
        coef_gain[11:0] <= result_gain[11:0];
      end
      if (post_new[1]) begin
        coef_gain[23:12] <= result_gain[23:12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_copy[7]) begin
      coef_skew <= '0;
    end else begin
      if (post_new[2]) begin
        coef_skew[11:0] <= result_skew[11:0];
      end
      if (post_new[3]) begin
        coef_skew[23:12] <= result_skew[23:12];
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
      coef_valid <= post_new[4];
      res_valid  <= post_flags;
      if (post_bw[0]) begin
        coef_bw[11:0] <= result_bw[11:0];
      end
      if (post_bw[1]) begin
        coef_bw[23:12] <= result_bw[23:12];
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
