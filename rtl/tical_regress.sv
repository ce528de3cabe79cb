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

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_CHECK,
    ST_NORM,
    ST_LOAD,
    ST_MUL,
    ST_COMB,
    ST_TEST,
    ST_LOADB,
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
  (* keep *) logic [2:0] a_use;         // S0, R0, next stage
  logic                  a_end;
  (* keep *) logic [6:0] a_index_diff;  // multiplier of the power difference
  (* keep *) logic [6:0] a_index_sum;   // multiplier of the power sum
  logic [7:0]            a_freq;
  logic signed [27:0]    a_sum;
  logic signed [27:0]    a_diff;
  logic signed [26:0]    a_pb;
  logic signed [26:0]    a_cr;
  logic signed [26:0]    a_ci;

  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      a_use <= '0;
      a_end <= 1'b0;
    end else begin
      a_use <= {3{in_range}};
      a_end <= sum_valid && sum_end;
    end
  end

  always_ff @(posedge clk) begin
    a_index_diff <= sum_addr;
    a_index_sum  <= sum_addr;
    a_freq       <= in_freq;
    a_sum        <= 28'($signed(sum_pa)) + 28'($signed(sum_pb));
    a_diff       <= 28'($signed(sum_pa)) - 28'($signed(sum_pb));
    a_pb         <= sum_pb;
    a_cr         <= sum_cr;
    a_ci         <= sum_ci;
  end

  // STAGE B
  logic signed [7:0]  a_index_diff_s;
  logic signed [7:0]  a_index_sum_s;
  logic signed [8:0]  a_freq_s;
  logic signed [35:0] b_diff_prod_next;
  logic signed [35:0] b_sum_prod_next;
  logic signed [35:0] b_ci_prod_next;

  assign a_index_diff_s   = {1'b0, a_index_diff};
  assign a_index_sum_s    = {1'b0, a_index_sum};
  assign a_freq_s         = {1'b0, a_freq};
  assign b_diff_prod_next = 36'(a_index_diff_s) * 36'(a_diff);
  assign b_sum_prod_next  = 36'(a_index_sum_s) * 36'(a_sum);
  assign b_ci_prod_next   = 36'(a_freq_s) * 36'(a_ci);

  (* keep *) logic [1:0] b_use;        // J1, next stage
  logic                   b_end;
  logic signed [35:0]     b_diff_prod;
  logic signed [35:0]     b_sum_prod;
  (* keep *) logic [15:0] b_freq_sq_cr;   // f^2 for the cross sum
  (* keep *) logic [15:0] b_freq_sq_sum;  // f^2 for the power sum
  logic signed [26:0]     b_j1;
  logic signed [27:0]     b_sum;
  logic signed [26:0]     b_cr;
  logic signed [26:0]     b_pb;
  logic [7:0]             b_freq;
  logic [6:0]             b_index;

  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      b_use <= '0;
      b_end <= 1'b0;
    end else begin
      b_use <= {2{a_use[2]}};
      b_end <= a_end;
    end
  end

  always_ff @(posedge gclk) begin
    b_diff_prod   <= b_diff_prod_next;
    b_sum_prod    <= b_sum_prod_next;
    b_freq_sq_cr  <= 16'(a_freq) * 16'(a_freq);
    b_freq_sq_sum <= 16'(a_freq) * 16'(a_freq);
    b_j1          <= 27'(b_ci_prod_next >>> 8);
    b_sum         <= a_sum;
    b_cr          <= a_cr;
    b_pb          <= a_pb;
    b_freq        <= a_freq;
    b_index       <= a_index_sum;
  end

  // STAGE C
  logic signed [36:0] b_pb_wide;
  logic signed [36:0] c_excess_next;
  logic signed [35:0] c_cr_low_next;
  logic signed [35:0] c_cr_high_next;
  logic signed [36:0] c_sum_low_next;
  logic signed [36:0] c_sum_high_next;

  assign b_pb_wide       = 37'(b_pb);
  assign c_excess_next   = 37'(b_sum_prod) - (b_pb_wide <<< 9);
  assign c_cr_low_next   = 36'(b_cr) * 36'($signed({1'b0, b_freq_sq_cr[7:0]}));
  assign c_cr_high_next  = 36'(b_cr) * 36'($signed({1'b0, b_freq_sq_cr[15:8]}));
  assign c_sum_low_next  = 37'(b_sum) * 37'($signed({1'b0, b_freq_sq_sum[7:0]}));
  assign c_sum_high_next = 37'(b_sum) * 37'($signed({1'b0, b_freq_sq_sum[15:8]}));

  logic               c_use;
  logic               c_end;
  logic signed [27:0] c_l;
  logic signed [36:0] c_excess;
  logic signed [35:0] c_cr_low;
  logic signed [35:0] c_cr_high;
  logic signed [36:0] c_sum_low;
  logic signed [36:0] c_sum_high;
  logic signed [26:0] c_pb;
  logic [7:0]         c_freq;
  logic [6:0]         c_index;
  logic [15:0]        c_freq_sq;

  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      c_use <= 1'b0;
      c_end <= 1'b0;
    end else begin
      c_use <= b_use[1];
      c_end <= b_end;
    end
  end

  // PA f1 + PB f2 = 256 PB + k (PA - PB), so l needs one multiply by k.
  always_ff @(posedge gclk) begin
    c_l        <= 28'(b_pb) + 28'(b_diff_prod >>> 8);
    c_excess   <= c_excess_next;
    c_cr_low   <= c_cr_low_next;
    c_cr_high  <= c_cr_high_next;
    c_sum_low  <= c_sum_low_next;
    c_sum_high <= c_sum_high_next;
    c_pb       <= b_pb;
    c_freq     <= b_freq;
    c_index    <= b_index;
    c_freq_sq  <= b_freq_sq_sum;
  end

  // STAGE D
  // PA f1^2 + PB f2^2 = 65536 PB + k (k s - 512 PB), so q needs two multiplies by k.
  logic signed [44:0] d_q_wide;
  logic signed [36:0] d_l2_wide;
  logic signed [43:0] d_r2_wide;
  logic signed [44:0] d_t2_wide;

  assign d_q_wide  = (45'(c_pb) <<< 16) + 45'($signed({1'b0, c_index})) * 45'(c_excess);
  assign d_l2_wide = 37'($signed({1'b0, c_freq})) * 37'(c_l);
  assign d_r2_wide = 44'(c_cr_low) + (44'(c_cr_high) <<< 8);
  assign d_t2_wide = 45'(c_sum_low) + (45'(c_sum_high) <<< 8);

  (* keep *) logic [4:0] d_use;  // S2, T2, R2, L2, next stage
  logic               d_end;
  logic signed [27:0] d_q;
  logic signed [27:0] d_l2;
  logic signed [26:0] d_r2;
  logic signed [27:0] d_t2;
  logic [15:0]        d_freq_sq;

  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      d_use <= '0;
      d_end <= 1'b0;
    end else begin
      d_use <= {5{c_use}};
      d_end <= c_end;
    end
  end

  always_ff @(posedge gclk) begin
    d_q       <= 28'(d_q_wide >>> 16);
    d_l2      <= 28'(d_l2_wide >>> 8);
    d_r2      <= 27'(d_r2_wide >>> 16);
    d_t2      <= 28'(d_t2_wide >>> 16);
    d_freq_sq <= c_freq_sq;
  end

  // STAGE E
  logic               e_use;
  logic               e_end;
  logic signed [36:0] e_q_low;
  logic signed [36:0] e_q_high;

  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      e_use <= 1'b0;
      e_end <= 1'b0;
    end else begin
      e_use <= d_use[4];
      e_end <= d_end;
    end
  end

  always_ff @(posedge gclk) begin
    e_q_low  <= 37'(d_q) * 37'($signed({1'b0, d_freq_sq[7:0]}));
    e_q_high <= 37'(d_q) * 37'($signed({1'b0, d_freq_sq[15:8]}));
  end

  // STAGE F
  logic               f_use;
  logic               f_end;
  logic signed [44:0] f_t4_wide;
  logic signed [27:0] f_t4;

  assign f_t4_wide = 45'(e_q_low) + (45'(e_q_high) <<< 8);

  always_ff @(posedge clk) begin
    if (rst_copy[0]) begin
      f_use <= 1'b0;
      f_end <= 1'b0;
    end else begin
      f_use <= e_use;
      f_end <= e_end;
    end
  end

  always_ff @(posedge gclk) begin
    f_t4 <= 28'(f_t4_wide >>> 16);
  end

  assign pipe_busy = a_use[2] || a_end || b_use[1] || b_end || c_use || c_end ||
                     d_use[4] || d_end || e_use || e_end || f_use || f_end;

  // MOMENT SUMS
  (* keep *) logic [15:0] acc_clear;  // two copies a sum, one a half
  (* keep *) logic [15:0] acc_shift;
  logic signed [63:0]     moment [8];
  logic signed [63:0]     moment_term [8];

  assign moment_term[M_S0] = a_use[0] ? 64'(a_sum) : '0;
  assign moment_term[M_R0] = a_use[1] ? 64'(a_cr) : '0;
  assign moment_term[M_J1] = b_use[0] ? 64'(b_j1) : '0;
  assign moment_term[M_S2] = d_use[0] ? 64'(d_q) : '0;
  assign moment_term[M_T2] = d_use[1] ? 64'(d_t2) : '0;
  assign moment_term[M_R2] = d_use[2] ? 64'(d_r2) : '0;
  assign moment_term[M_L2] = d_use[3] ? 64'(d_l2) : '0;
  assign moment_term[M_T4] = f_use ? 64'(f_t4) : '0;

  always_ff @(posedge gclk) begin
    for (int sum = 0; sum < 8; sum++) begin
      for (int half = 0; half < 2; half++) begin
        if (acc_clear[2 * sum + half]) begin
          moment[sum][32 * half +: 32] <= '0;
        end else if (acc_shift[2 * sum + half]) begin
          moment[sum][32 * half +: 32] <= 32'(moment[sum] >>> (32 * half + 1));
        end else begin
          moment[sum][32 * half +: 32] <= 32'((moment[sum] + moment_term[sum]) >>> (32 * half));
        end
      end
    end
  end

  // WINDOW FLAGS
  logic window_sat;
  logic quiet;
  logic singular;

  // SOLVE REGISTERS
  logic signed [31:0] mul_a;
  logic signed [31:0] mul_b;
  logic signed [40:0] mul_part;
  logic signed [63:0] mul_prod;
  logic signed [63:0] work;         // product sums, numerator, remainder
  (* keep *) logic [1:0] work_neg;  // copies of the work sign bit
  logic signed [63:0] divisor;
  logic               divisor_neg;
  logic               result_neg;
  logic [23:0]        quotient;
  logic signed [23:0] result_gain;
  logic signed [23:0] result_bw;
  logic signed [23:0] result_skew;

  // SOLVE CONTROL
  logic [3:0] step;
  logic [3:0] step_next;
  logic [4:0] count;
  logic [4:0] count_next;
  logic       shift_next;
  logic       quiet_next;
  logic       singular_next;

  (* keep *) logic [1:0] work_take_prod;
  (* keep *) logic [1:0] work_take_diff;
  (* keep *) logic [1:0] work_take_r0;
  (* keep *) logic [1:0] work_take_j1;
  (* keep *) logic [1:0] work_take_abs;
  (* keep *) logic [1:0] work_take_div;
  (* keep *) logic [1:0] divisor_take_thr;
  (* keep *) logic [1:0] divisor_take_work;
  (* keep *) logic [1:0] divisor_take_s0;
  (* keep *) logic [1:0] divisor_take_l2;
  (* keep *) logic [1:0] prod_first;
  (* keep *) logic [1:0] prod_next;
  logic [4:0]            mul_a_take;  // S0, S2, R0, T2, held a2
  logic [4:0]            mul_b_take;  // T4, T2, R2, R0, S2
  logic                  mul_signed;
  logic                  quotient_init;
  logic                  quotient_shift;
  logic                  load_gain;
  logic                  load_bw;
  logic                  load_skew;
  (* keep *) logic [3:0] post_take;    // gain, skew, bandwidth, flags
  logic                  post_new;

  logic [1:0] work_take_prod_next;
  logic [1:0] work_take_diff_next;
  logic [1:0] work_take_r0_next;
  logic [1:0] work_take_j1_next;
  logic [1:0] work_take_abs_next;
  logic [1:0] work_take_div_next;
  logic [1:0] divisor_take_thr_next;
  logic [1:0] divisor_take_work_next;
  logic [1:0] divisor_take_s0_next;
  logic [1:0] divisor_take_l2_next;
  logic [1:0] prod_first_next;
  logic [1:0] prod_next_next;
  logic [4:0] mul_a_take_next;
  logic [4:0] mul_b_take_next;
  logic       mul_signed_next;
  logic       quotient_init_next;
  logic       quotient_shift_next;
  logic       load_gain_next;
  logic       load_bw_next;
  logic       load_skew_next;
  logic [3:0] post_take_next;
  logic       post_new_next;

  logic window_quiet;
  logic work_le_divisor;
  logic work_ge_divisor;
  logic signed [64:0] div_trial;

  assign window_quiet    = moment[M_S0] < 64'sd256 || moment[M_L2] == '0;
  assign work_le_divisor = work <= divisor;
  assign work_ge_divisor = $unsigned(work) >= $unsigned(divisor);
  assign div_trial       = {work, 1'b0} - {1'b0, divisor};

  // NEXT STATE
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
        shift_next    = !window_quiet && moment[M_S0][63:30] != '0;
        if (window_quiet) begin
          state_next = ST_POST;
        end else begin
          state_next = ST_NORM;
        end
      end

      ST_NORM: begin
        if (acc_shift[0]) begin
          shift_next = moment[M_S0][63:31] != '0;
        end else begin
          state_next = ST_LOAD;
          step_next  = 4'd0;
        end
      end

      ST_LOAD: begin
        state_next = ST_MUL;
        count_next = 5'd0;
      end

      ST_MUL: begin
        count_next = count + 5'd1;
        if (count == 5'd4) begin
          state_next = ST_COMB;
        end
      end

      ST_COMB: begin
        unique case (step)
          4'd1:    state_next = ST_TEST;
          4'd4:    state_next = ST_ABS;
          4'd6:    state_next = ST_ABS;
          4'd7:    state_next = ST_ABS;
          default: begin
            state_next = ST_LOAD;
            step_next  = step + 4'd1;
          end
        endcase
      end

      ST_TEST: begin
        singular_next = work_le_divisor;
        step_next     = work_le_divisor ? 4'd7 : 4'd3;
        state_next    = ST_LOAD;
      end

      ST_LOADB: begin
        state_next = ST_ABS;
      end

      ST_ABS: begin
        state_next = ST_SAT;
      end

      ST_SAT: begin
        count_next = 5'd22;
        if (work_ge_divisor) begin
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
          4'd4: begin
            state_next = ST_LOAD;
            step_next  = 4'd5;
          end
          4'd8:    state_next = ST_POST;
          default: begin
            state_next = ST_LOADB;
            step_next  = 4'd8;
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
  // Every select is decoded one cycle early from the next state and registered, so the
  // wide work, divisor and product registers see no decode logic and each copy steers one half.
  always_comb begin
    work_take_prod_next    = '0;
    work_take_diff_next    = '0;
    work_take_r0_next      = '0;
    work_take_j1_next      = '0;
    work_take_abs_next     = '0;
    work_take_div_next     = '0;
    divisor_take_thr_next  = '0;
    divisor_take_work_next = '0;
    divisor_take_s0_next   = '0;
    divisor_take_l2_next   = '0;
    prod_first_next        = '0;
    prod_next_next         = '0;
    mul_a_take_next        = '0;
    mul_b_take_next        = '0;
    mul_signed_next        = 1'b0;
    quotient_init_next     = 1'b0;
    quotient_shift_next    = 1'b0;
    load_gain_next         = 1'b0;
    load_bw_next           = 1'b0;
    load_skew_next         = 1'b0;
    post_take_next         = '0;
    post_new_next          = 1'b0;

    unique case (state_next)
      ST_LOAD: begin
        unique case (step_next)
          4'd0: begin
            mul_a_take_next = 5'b00001;
            mul_b_take_next = 5'b00001;
          end
          4'd1: begin
            mul_a_take_next = 5'b00010;
            mul_b_take_next = 5'b00010;
          end
          4'd3: begin
            mul_a_take_next = 5'b00100;
            mul_b_take_next = 5'b00001;
          end
          4'd4: begin
            mul_a_take_next = 5'b00010;
            mul_b_take_next = 5'b00100;
          end
          4'd5: begin
            mul_a_take_next = 5'b00001;
            mul_b_take_next = 5'b00100;
          end
          4'd6: begin
            mul_a_take_next = 5'b01000;
            mul_b_take_next = 5'b01000;
          end
          default: begin
            mul_a_take_next = 5'b10000;
            mul_b_take_next = 5'b10000;
          end
        endcase
      end

      ST_MUL: begin
        mul_signed_next = count_next == 5'd0;
        prod_first_next = {2{count_next == 5'd1}};
        prod_next_next  = {2{count_next >= 5'd2}};
      end

      ST_COMB: begin
        unique case (step_next)
          4'd0: begin
            work_take_prod_next   = 2'b11;
            divisor_take_thr_next = 2'b11;
          end
          4'd3:    work_take_prod_next = 2'b11;
          4'd5:    work_take_prod_next = 2'b11;
          4'd7: begin
            work_take_r0_next    = 2'b11;
            divisor_take_s0_next = 2'b11;
          end
          default: work_take_diff_next = 2'b11;
        endcase
      end

      ST_TEST: begin
        divisor_take_work_next = 2'b11;
      end

      ST_LOADB: begin
        work_take_j1_next    = 2'b11;
        divisor_take_l2_next = 2'b11;
      end

      ST_ABS: begin
        work_take_abs_next = 2'b11;
      end

      ST_SAT: begin
        quotient_init_next = 1'b1;
      end

      ST_DIV: begin
        work_take_div_next  = 2'b11;
        quotient_shift_next = 1'b1;
      end

      ST_SIGN: begin
        load_gain_next = step_next == 4'd4 || step_next == 4'd7;
        load_bw_next   = step_next == 4'd6;
        load_skew_next = step_next == 4'd8;
      end

      ST_POST: begin
        post_new_next  = !quiet_next;
        post_take_next = {1'b1, !quiet_next && !singular_next, {2{!quiet_next}}};
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_copy[1]) begin
      state             <= ST_IDLE;
      step              <= '0;
      count             <= '0;
      quiet             <= 1'b0;
      singular          <= 1'b0;
      work_take_prod    <= '0;
      work_take_diff    <= '0;
      work_take_r0      <= '0;
      work_take_j1      <= '0;
      work_take_abs     <= '0;
      work_take_div     <= '0;
      divisor_take_thr  <= '0;
      divisor_take_work <= '0;
      divisor_take_s0   <= '0;
      divisor_take_l2   <= '0;
    end else begin
      state             <= state_next;
      step              <= step_next;
      count             <= count_next;
      quiet             <= quiet_next;
      singular          <= singular_next;
      work_take_prod    <= work_take_prod_next;
      work_take_diff    <= work_take_diff_next;
      work_take_r0      <= work_take_r0_next;
      work_take_j1      <= work_take_j1_next;
      work_take_abs     <= work_take_abs_next;
      work_take_div     <= work_take_div_next;
      divisor_take_thr  <= divisor_take_thr_next;
      divisor_take_work <= divisor_take_work_next;
      divisor_take_s0   <= divisor_take_s0_next;
      divisor_take_l2   <= divisor_take_l2_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_copy[5]) begin
      prod_first     <= '0;
      prod_next      <= '0;
      mul_a_take     <= '0;
      mul_b_take     <= '0;
      mul_signed     <= 1'b0;
      quotient_init  <= 1'b0;
      quotient_shift <= 1'b0;
      load_gain      <= 1'b0;
      load_bw        <= 1'b0;
      load_skew      <= 1'b0;
      post_take      <= '0;
      post_new       <= 1'b0;
    end else begin
      prod_first     <= prod_first_next;
      prod_next      <= prod_next_next;
      mul_a_take     <= mul_a_take_next;
      mul_b_take     <= mul_b_take_next;
      mul_signed     <= mul_signed_next;
      quotient_init  <= quotient_init_next;
      quotient_shift <= quotient_shift_next;
      load_gain      <= load_gain_next;
      load_bw        <= load_bw_next;
      load_skew      <= load_skew_next;
      post_take      <= post_take_next;
      post_new       <= post_new_next;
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

  // SEQUENTIAL MULTIPLIER
  // One 32 x 9 signed multiplier takes a byte of mul_b a cycle, top byte first (Horner).
  logic signed [31:0] mul_a_next;
  logic signed [31:0] mul_b_next;
  logic signed [8:0]  mul_byte;

  always_comb begin
    mul_a_next = '0;
    mul_b_next = '0;
    if (mul_a_take[0]) mul_a_next = mul_a_next | moment[M_S0][31:0];
    if (mul_a_take[1]) mul_a_next = mul_a_next | moment[M_S2][31:0];
    if (mul_a_take[2]) mul_a_next = mul_a_next | moment[M_R0][31:0];
    if (mul_a_take[3]) mul_a_next = mul_a_next | moment[M_T2][31:0];
    if (mul_a_take[4]) mul_a_next = mul_a_next | 32'($signed(coef_bw));
    if (mul_b_take[0]) mul_b_next = mul_b_next | moment[M_T4][31:0];
    if (mul_b_take[1]) mul_b_next = mul_b_next | moment[M_T2][31:0];
    if (mul_b_take[2]) mul_b_next = mul_b_next | moment[M_R2][31:0];
    if (mul_b_take[3]) mul_b_next = mul_b_next | moment[M_R0][31:0];
    if (mul_b_take[4]) mul_b_next = mul_b_next | moment[M_S2][31:0];
  end

  assign mul_byte = {mul_signed && mul_b[31], mul_b[31:24]};

  always_ff @(posedge gclk) begin
    if (mul_a_take != '0) begin
      mul_a <= mul_a_next;
    end
    if (mul_b_take != '0) begin
      mul_b <= mul_b_next;
    end else begin
      mul_b <= mul_b <<< 8;
    end
    mul_part <= 41'(mul_a) * 41'(mul_byte);
  end

  logic signed [63:0] mul_prod_next;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (prod_first[half]) begin
        mul_prod_next[32 * half +: 32] = 32'(64'(mul_part) >>> (32 * half));
      end else if (prod_next[half]) begin
        mul_prod_next[32 * half +: 32] = 32'(((mul_prod <<< 8) + 64'(mul_part)) >>> (32 * half));
      end else begin
        mul_prod_next[32 * half +: 32] = mul_prod[32 * half +: 32];
      end
    end
  end

  always_ff @(posedge gclk) begin
    mul_prod <= mul_prod_next;
  end

  // WORK AND DIVISOR
  logic signed [63:0] work_neg_value;
  logic signed [63:0] work_magnitude;
  logic signed [63:0] work_from_diff;
  logic signed [63:0] work_from_r0;
  logic signed [63:0] work_from_div;
  logic signed [63:0] work_next;
  logic signed [31:0] l2_operand;
  logic signed [63:0] l2_magnitude;
  logic signed [63:0] divisor_next;
  logic               divisor_neg_next;

  assign work_neg_value = -work;
  assign work_from_diff = work - mul_prod;
  assign work_from_r0   = 64'($signed(moment[M_R0][31:0])) - (mul_prod >>> 23);
  assign work_from_div  = div_trial[64] ? work <<< 1 : div_trial[63:0];
  assign l2_operand     = moment[M_L2][31:0];
  assign l2_magnitude   = l2_operand[31] ? -64'(l2_operand) : 64'(l2_operand);

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      work_magnitude[32 * half +: 32] = work_neg[half] ? work_neg_value[32 * half +: 32]
                                                       : work[32 * half +: 32];
      if (work_take_prod[half]) begin
        work_next[32 * half +: 32] = mul_prod[32 * half +: 32];
      end else if (work_take_diff[half]) begin
        work_next[32 * half +: 32] = work_from_diff[32 * half +: 32];
      end else if (work_take_r0[half]) begin
        work_next[32 * half +: 32] = work_from_r0[32 * half +: 32];
      end else if (work_take_j1[half]) begin
        work_next[32 * half +: 32] = 32'(64'($signed(moment[M_J1][31:0])) >>> (32 * half));
      end else if (work_take_abs[half]) begin
        work_next[32 * half +: 32] = work_magnitude[32 * half +: 32];
      end else if (work_take_div[half]) begin
        work_next[32 * half +: 32] = work_from_div[32 * half +: 32];
      end else begin
        work_next[32 * half +: 32] = work[32 * half +: 32];
      end
    end
  end

  always_comb begin
    divisor_neg_next = divisor_neg;
    if (divisor_take_work[0]) begin
      divisor_neg_next = work_neg[0];
    end else if (divisor_take_s0[0]) begin
      divisor_neg_next = 1'b0;
    end else if (divisor_take_l2[0]) begin
      divisor_neg_next = l2_operand[31];
    end
    for (int half = 0; half < 2; half++) begin
      if (divisor_take_thr[half]) begin
        divisor_next[32 * half +: 32] = 32'(mul_prod >>> (32 * half + 6));
      end else if (divisor_take_work[half]) begin
        divisor_next[32 * half +: 32] = work_magnitude[32 * half +: 32];
      end else if (divisor_take_s0[half]) begin
        divisor_next[32 * half +: 32] = 32'(64'($signed(moment[M_S0][31:0])) >>> (32 * half));
      end else if (divisor_take_l2[half]) begin
        divisor_next[32 * half +: 32] = 32'(l2_magnitude >> (32 * half));
      end else begin
        divisor_next[32 * half +: 32] = divisor[32 * half +: 32];
      end
    end
  end

  always_ff @(posedge gclk) begin
    work        <= work_next;
    work_neg    <= {2{work_next[63]}};
    divisor     <= divisor_next;
    divisor_neg <= divisor_neg_next;
    if (work_take_abs[0]) begin
      result_neg <= work_neg[0] ^ divisor_neg;
    end
  end

  // QUOTIENT AND RESULTS
  logic signed [23:0] quotient_signed;

  assign quotient_signed = result_neg ? -$signed(quotient) : $signed(quotient);

  always_ff @(posedge gclk) begin
    if (quotient_init) begin
      quotient <= work_ge_divisor ? 24'h7FFFFF : 24'h000000;
    end else if (quotient_shift) begin
      quotient <= {quotient[22:0], !div_trial[64]};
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
    end else if (post_take[3]) begin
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
      if (post_take[0]) begin
        coef_gain <= result_gain;
      end
      if (post_take[1]) begin
        coef_skew <= result_skew;
      end
    end
  end

  logic [15:0] window_count;

  always_ff @(posedge clk) begin
    if (rst_copy[5]) begin
      window_count <= '0;
    end else if (post_take[3]) begin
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
      coef_valid <= post_new;
      res_valid  <= post_take[3];
      if (post_take[2]) begin
        coef_bw <= result_bw;
      end
      if (post_take[3]) begin
        res_flags <= {quiet, singular, window_sat};
        res_seq   <= window_count;
      end
    end
  end

  assign res_gain = coef_gain;
  assign res_skew = coef_skew;
  assign res_bw   = coef_bw;

endmodule
