// Cross product and powers of each mirror pair, accumulated over a window.
module tical_xspec (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rd_valid,
  input  logic [6:0]  rd_addr,
  input  logic [63:0] rd_data,
  input  logic        rd_first,
  input  logic        rd_last,
  input  logic [6:0]  rd_kmin,
  input  logic [6:0]  rd_kmax,
  input  logic        rd_sat,
  input  logic        rd_end,
  output logic        sum_valid,
  output logic [6:0]  sum_addr,
  output logic [26:0] sum_cr,
  output logic [26:0] sum_ci,
  output logic [26:0] sum_pa,
  output logic [26:0] sum_pb,
  output logic [6:0]  sum_kmin,
  output logic [6:0]  sum_kmax,
  output logic        sum_sat,
  output logic        sum_end
);

  // RESET
  logic rst_local;

  tical_reset_tree #(
    .COPIES (1)
  ) u_reset_tree (
    .clk     (clk),
    .rst_in  (rst),
    .rst_out (rst_local)
  );

  // VALID PIPELINE
  logic valid0;
  logic valid1;
  logic valid2;
  logic pipe_enable;
  logic pipe_clk;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid0 <= rd_valid;
      valid1 <= valid0;
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    pipe_enable <= rst_local | rd_valid | valid0 | valid1;
  end

  tical_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // INPUT COPIES
  // The cross products and the powers take separate copies of the pair, so
  // that no input bit drives more than 48 partial-product gates.
  (* keep *) logic [63:0] pair_cross;
  (* keep *) logic [63:0] pair_power;
  logic [6:0] addr0;
  logic       first0;
  logic       last0;
  logic       sat0;
  logic       end0;
  logic [6:0] kmin0;
  logic [6:0] kmax0;

  always_ff @(posedge clk) begin
    pair_cross <= rd_data;
    pair_power <= rd_data;
    addr0 <= rd_addr;
    first0 <= rd_first;
    last0 <= rd_last;
    sat0 <= rd_sat;
    end0 <= rd_end;
    kmin0 <= rd_kmin;
    kmax0 <= rd_kmax;
  end

  // PARTIAL PRODUCTS
  // Each 16 x 16 product is split by the second factor's upper (signed) and
  // lower (unsigned) byte, and the four halves of each quantity meet in the
  // next stage.
  logic signed [15:0] a_re_cross;
  logic signed [15:0] a_im_cross;
  logic signed [15:0] b_re_cross;
  logic signed [15:0] b_im_cross;
  logic signed [15:0] a_re_power;
  logic signed [15:0] a_im_power;
  logic signed [15:0] b_re_power;
  logic signed [15:0] b_im_power;

  assign a_re_cross = pair_cross[15:0];
  assign a_im_cross = pair_cross[31:16];
  assign b_re_cross = pair_cross[47:32];
  assign b_im_cross = pair_cross[63:48];
  assign a_re_power = pair_power[15:0];
  assign a_im_power = pair_power[31:16];
  assign b_re_power = pair_power[47:32];
  assign b_im_power = pair_power[63:48];

  function automatic logic signed [23:0] upper_part(logic signed [15:0] x, logic signed [7:0] y_upper);
    return x * y_upper;
  endfunction

  function automatic logic signed [23:0] lower_part(logic signed [15:0] x, logic [7:0] y_lower);
    return x * $signed({1'b0, y_lower});
  endfunction

  logic signed [23:0] part1 [4][4];    // quantity, term
  logic [6:0] addr1;
  logic       first1;
  logic       last1;
  logic       sat1;
  logic       end1;
  logic [6:0] kmin1;
  logic [6:0] kmax1;

  always_ff @(posedge pipe_clk) begin
    part1[0][0] <= upper_part(a_re_cross, b_re_cross[15:8]);
    part1[0][1] <= lower_part(a_re_cross, b_re_cross[7:0]);
    part1[0][2] <= upper_part(a_im_cross, b_im_cross[15:8]);
    part1[0][3] <= lower_part(a_im_cross, b_im_cross[7:0]);
    part1[1][0] <= upper_part(a_re_cross, b_im_cross[15:8]);
    part1[1][1] <= lower_part(a_re_cross, b_im_cross[7:0]);
    part1[1][2] <= upper_part(a_im_cross, b_re_cross[15:8]);
    part1[1][3] <= lower_part(a_im_cross, b_re_cross[7:0]);
    part1[2][0] <= upper_part(a_re_power, a_re_power[15:8]);
    part1[2][1] <= lower_part(a_re_power, a_re_power[7:0]);
    part1[2][2] <= upper_part(a_im_power, a_im_power[15:8]);
    part1[2][3] <= lower_part(a_im_power, a_im_power[7:0]);
    part1[3][0] <= upper_part(b_re_power, b_re_power[15:8]);
    part1[3][1] <= lower_part(b_re_power, b_re_power[7:0]);
    part1[3][2] <= upper_part(b_im_power, b_im_power[15:8]);
    part1[3][3] <= lower_part(b_im_power, b_im_power[7:0]);
    addr1 <= addr0;
    first1 <= first0;
    last1 <= last0;
    sat1 <= sat0;
    end1 <= end0;
    kmin1 <= kmin0;
    kmax1 <= kmax0;
  end

  // PRODUCT ROUNDING
  logic signed [32:0] exact [4];
  logic signed [21:0] rounded [4];
  logic [3:0]         product_sat;
  logic signed [19:0] product2 [4];
  logic [3:0]         product_sat2;
  logic [6:0] addr2;
  (* keep *) logic [3:0] first2;     // 27 accumulator mux sinks a copy
  logic       last2;
  logic       sat2;
  logic       end2;
  logic [6:0] kmin2;
  logic [6:0] kmax2;

  for (genvar quantity = 0; quantity < 4; quantity++) begin : g_round
    logic signed [32:0] upper_sum;
    logic signed [32:0] lower_sum;
    logic               round_up;

    // CR subtracts the imaginary product, the other three add
    if (quantity == 0) begin : g_difference
      assign upper_sum = 33'(part1[quantity][0]) - 33'(part1[quantity][2]);
      assign lower_sum = 33'(part1[quantity][1]) - 33'(part1[quantity][3]);
    end else begin : g_sum
      assign upper_sum = 33'(part1[quantity][0]) + 33'(part1[quantity][2]);
      assign lower_sum = 33'(part1[quantity][1]) + 33'(part1[quantity][3]);
    end

    assign exact[quantity] = (upper_sum <<< 8) + lower_sum;
    assign round_up = exact[quantity][11] & ((|exact[quantity][10:0]) | exact[quantity][12]);
    assign rounded[quantity] = $signed(exact[quantity][32:12]) + $signed({21'd0, round_up});
    assign product_sat[quantity] = (rounded[quantity][21:19] != {3{rounded[quantity][19]}});

    always_ff @(posedge pipe_clk) begin
      product_sat2[quantity] <= product_sat[quantity];
      if (!product_sat[quantity]) begin
        product2[quantity] <= rounded[quantity][19:0];
      end else if (rounded[quantity][21]) begin
        product2[quantity] <= 20'sh80000;
      end else begin
        product2[quantity] <= 20'sh7ffff;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    addr2 <= addr1;
    first2 <= {4{first1}};
    last2 <= last1;
    sat2 <= sat1;
    end2 <= end1;
    kmin2 <= kmin1;
    kmax2 <= kmax1;
  end

  // ACCUMULATOR RAMS
  // Read at valid0, data registered with valid1, written with valid2. The
  // first frame of a window writes its products without reading.
  logic [63:0] acc_rdata [2];
  logic [26:0] acc_old [4];
  logic [26:0] acc_new [4];
  logic [3:0]  acc_sat;

  tical_ram_acc u_acc0 (
    .clk   (clk),
    .ren   (valid0 & ~first0),
    .raddr (addr0),
    .rdata (acc_rdata[0]),
    .wen   (valid2),
    .waddr (addr2),
    .wdata ({10'd0, acc_new[1], acc_new[0]})
  );

  tical_ram_acc u_acc1 (
    .clk   (clk),
    .ren   (valid0 & ~first0),
    .raddr (addr0),
    .rdata (acc_rdata[1]),
    .wen   (valid2),
    .waddr (addr2),
    .wdata ({10'd0, acc_new[3], acc_new[2]})
  );

  always_ff @(posedge pipe_clk) begin
    acc_old[0] <= acc_rdata[0][26:0];
    acc_old[1] <= acc_rdata[0][53:27];
    acc_old[2] <= acc_rdata[1][26:0];
    acc_old[3] <= acc_rdata[1][53:27];
  end

  for (genvar quantity = 0; quantity < 4; quantity++) begin : g_accumulate
    logic signed [27:0] total;

    assign total = (first2[quantity] ? 28'sd0 : 28'(signed'(acc_old[quantity]))) + 28'(product2[quantity]);
    assign acc_sat[quantity] = (total[27] != total[26]);

    always_comb begin
      if (!acc_sat[quantity]) begin
        acc_new[quantity] = total[26:0];
      end else if (total[27]) begin
        acc_new[quantity] = 27'h4000000;
      end else begin
        acc_new[quantity] = 27'h3ffffff;
      end
    end
  end

  // WINDOW SATURATION
  logic window_sat;
  logic window_sat_next;

  assign window_sat_next = ((first2[0] & (addr2 == 7'd1)) ? 1'b0 : window_sat)
                         | sat2 | (|product_sat2) | (|acc_sat);

  always_ff @(posedge clk) begin
    if (valid2) begin
      window_sat <= window_sat_next;
    end
  end

  // FINAL SUMS
  always_ff @(posedge clk) begin
    if (rst_local) begin
      sum_valid <= 1'b0;
      sum_end <= 1'b0;
    end else begin
      sum_valid <= valid2 & last2;
      sum_end <= valid2 & last2 & end2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    sum_addr <= addr2;
    sum_cr <= acc_new[0];
    sum_ci <= acc_new[1];
    sum_pa <= acc_new[2];
    sum_pb <= acc_new[3];
    sum_kmin <= kmin2;
    sum_kmax <= kmax2;
    sum_sat <= window_sat_next;
  end

endmodule
