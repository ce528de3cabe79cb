// Two-channel spectral-image skew estimator.
module tical #(
  parameter int FFT_WIDTH = 2
) (
  input  logic         clk,
  input  logic [191:0] adc_data,
  input  logic         adc_valid,
  output logic         coef_valid,
  output logic [23:0]  coef_gain,
  output logic [23:0]  coef_skew,
  output logic [23:0]  coef_bw,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         cfg_valid,
  input  logic         cfg_last,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,
  output logic         sts_valid,
  output logic         sts_last,
  output logic [31:0]  sts_data,
  input  logic         sts_ready,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // The chains are stitched after placement.
  assign scan_out = 16'd0;

  // RESETS
  // Two levels here and one in each unit make the three tree levels of the
  // reset timing, so every domain leaves reset on the sixth edge.
  logic       core_rst;
  logic       fab_rst;
  logic       core_rst_root;
  logic       fab_rst_root;
  logic [5:0] core_rst_copy;   // one a unit
  logic       fab_rst_copy;

  tical_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  tical_reset_sync u_fab_reset_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .rst   (fab_rst)
  );

  tical_copies #(
    .COPIES (1)
  ) u_core_reset_root (
    .clk (clk),
    .d   (core_rst),
    .q   (core_rst_root)
  );

  tical_copies #(
    .COPIES (6)
  ) u_core_reset_tree (
    .clk (clk),
    .d   (core_rst_root),
    .q   (core_rst_copy)
  );

  tical_copies #(
    .COPIES (1)
  ) u_fab_reset_root (
    .clk (fab_clk),
    .d   (fab_rst),
    .q   (fab_rst_root)
  );

  tical_copies #(
    .COPIES (1)
  ) u_fab_reset_tree (
    .clk (fab_clk),
    .d   (fab_rst_root),
    .q   (fab_rst_copy)
  );

  // CONFIGURATION
  logic       cfg_enable;
  logic [7:0] cfg_window;
  logic [8:0] cfg_scale;
  logic [6:0] cfg_kmin;
  logic [6:0] cfg_kmax;

  // CAPTURE
  logic        slot_start;
  logic        frame_valid;
  logic [23:0] sample_pair;
  logic [7:0]  sample_index;

  tical_capture #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_capture (
    .clk          (clk),
    .rst          (core_rst_copy[0]),
    .scan_en      (scan_en),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .enable       (cfg_enable),
    .slot_start   (slot_start),
    .frame_valid  (frame_valid),
    .sample_pair  (sample_pair),
    .sample_index (sample_index)
  );

  // FFT
  logic        pair_we;
  logic [6:0]  pair_addr;
  logic [63:0] pair_data;
  logic        frame_done;
  logic        tag_valid;
  logic        tag_first;
  logic        tag_last;
  logic [6:0]  tag_kmin;
  logic [6:0]  tag_kmax;
  logic        tag_sat;

  tical_fft u_fft (
    .clk          (clk),
    .rst          (core_rst_copy[1]),
    .scan_en      (scan_en),
    .slot_start   (slot_start),
    .frame_valid  (frame_valid),
    .sample_pair  (sample_pair),
    .sample_index (sample_index),
    .cfg_enable   (cfg_enable),
    .cfg_window   (cfg_window),
    .cfg_scale    (cfg_scale),
    .cfg_kmin     (cfg_kmin),
    .cfg_kmax     (cfg_kmax),
    .pair_we      (pair_we),
    .pair_addr    (pair_addr),
    .pair_data    (pair_data),
    .frame_done   (frame_done),
    .tag_valid    (tag_valid),
    .tag_first    (tag_first),
    .tag_last     (tag_last),
    .tag_kmin     (tag_kmin),
    .tag_kmax     (tag_kmax),
    .tag_sat      (tag_sat)
  );

  // SPECTRUM BUFFER
  logic        rd_valid;
  logic [6:0]  rd_addr;
  logic [63:0] rd_data;
  logic        rd_first;
  logic        rd_last;
  logic [6:0]  rd_kmin;
  logic [6:0]  rd_kmax;
  logic        rd_sat;
  logic        rd_end;

  tical_specbuf u_specbuf (
    .clk        (clk),
    .rst        (core_rst_copy[2]),
    .scan_en    (scan_en),
    .pair_we    (pair_we),
    .pair_addr  (pair_addr),
    .pair_data  (pair_data),
    .frame_done (frame_done),
    .tag_valid  (tag_valid),
    .tag_first  (tag_first),
    .tag_last   (tag_last),
    .tag_kmin   (tag_kmin),
    .tag_kmax   (tag_kmax),
    .tag_sat    (tag_sat),
    .rd_valid   (rd_valid),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .rd_first   (rd_first),
    .rd_last    (rd_last),
    .rd_kmin    (rd_kmin),
    .rd_kmax    (rd_kmax),
    .rd_sat     (rd_sat),
    .rd_end     (rd_end)
  );

  // ACCUMULATOR
  logic        sum_valid;
  logic [6:0]  sum_addr;
  logic [26:0] sum_cr;
  logic [26:0] sum_ci;
  logic [26:0] sum_pa;
  logic [26:0] sum_pb;
  logic [6:0]  sum_kmin;
  logic [6:0]  sum_kmax;
  logic        sum_sat;
  logic        sum_end;

  tical_xspec u_xspec (
    .clk       (clk),
    .rst       (core_rst_copy[3]),
    .scan_en   (scan_en),
    .rd_valid  (rd_valid),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .rd_first  (rd_first),
    .rd_last   (rd_last),
    .rd_kmin   (rd_kmin),
    .rd_kmax   (rd_kmax),
    .rd_sat    (rd_sat),
    .rd_end    (rd_end),
    .sum_valid (sum_valid),
    .sum_addr  (sum_addr),
    .sum_cr    (sum_cr),
    .sum_ci    (sum_ci),
    .sum_pa    (sum_pa),
    .sum_pb    (sum_pb),
    .sum_kmin  (sum_kmin),
    .sum_kmax  (sum_kmax),
    .sum_sat   (sum_sat),
    .sum_end   (sum_end)
  );

  // REGRESSION
  logic        res_valid;
  logic [23:0] res_gain;
  logic [23:0] res_skew;
  logic [23:0] res_bw;
  logic [2:0]  res_flags;
  logic [15:0] res_seq;

  tical_regress u_regress (
    .clk        (clk),
    .rst        (core_rst_copy[4]),
    .scan_en    (scan_en),
    .sum_valid  (sum_valid),
    .sum_addr   (sum_addr),
    .sum_cr     (sum_cr),
    .sum_ci     (sum_ci),
    .sum_pa     (sum_pa),
    .sum_pb     (sum_pb),
    .sum_kmin   (sum_kmin),
    .sum_kmax   (sum_kmax),
    .sum_sat    (sum_sat),
    .sum_end    (sum_end),
    .coef_valid (coef_valid),
    .coef_gain  (coef_gain),
    .coef_skew  (coef_skew),
    .coef_bw    (coef_bw),
    .res_valid  (res_valid),
    .res_gain   (res_gain),
    .res_skew   (res_skew),
    .res_bw     (res_bw),
    .res_flags  (res_flags),
    .res_seq    (res_seq)
  );

  // PACKETS
  tical_packet u_packet (
    .clk        (clk),
    .rst        (core_rst_copy[5]),
    .fab_clk    (fab_clk),
    .fab_rst    (fab_rst_copy),
    .scan_en    (scan_en),
    .cfg_valid  (cfg_valid),
    .cfg_last   (cfg_last),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .sts_valid  (sts_valid),
    .sts_last   (sts_last),
    .sts_data   (sts_data),
    .sts_ready  (sts_ready),
    .slot_start (slot_start),
    .res_valid  (res_valid),
    .res_gain   (res_gain),
    .res_skew   (res_skew),
    .res_bw     (res_bw),
    .res_flags  (res_flags),
    .res_seq    (res_seq),
    .cfg_enable (cfg_enable),
    .cfg_window (cfg_window),
    .cfg_scale  (cfg_scale),
    .cfg_kmin   (cfg_kmin),
    .cfg_kmax   (cfg_kmax)
  );

endmodule
