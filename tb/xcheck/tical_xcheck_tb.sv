// Four-state reset and idle run that watches the control outputs for X and Z.
`timescale 1ps/1ps
module tical_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 2000;
  localparam int TAIL_CYCLES = 2000;

  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [191:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_last = 1'b0;
  logic [31:0]  cfg_data = '0;
  logic         sts_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  logic         coef_valid;
  logic [23:0]  coef_gain;
  logic [23:0]  coef_skew;
  logic [23:0]  coef_bw;
  logic         cfg_ready;
  logic         sts_valid;
  logic         sts_last;
  logic [31:0]  sts_data;
  logic [15:0]  scan_out;

  tical dut (
    .clk        (clk),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .coef_valid (coef_valid),
    .coef_gain  (coef_gain),
    .coef_skew  (coef_skew),
    .coef_bw    (coef_bw),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .cfg_valid  (cfg_valid),
    .cfg_last   (cfg_last),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .sts_valid  (sts_valid),
    .sts_last   (sts_last),
    .sts_data   (sts_data),
    .sts_ready  (sts_ready),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // The fabric clock starts 137 ps late so that its edges never meet the core's.
  initial
    forever begin
      #470 clk = 1'b1;
      #471 clk = 1'b0;
    end

  initial begin
    #137;
    forever #2000 fab_clk = ~fab_clk;
  end

  // WATCH
  logic core_watch = 1'b0;
  logic fabric_watch = 1'b0;
  int   misses = 0;
  int   core_samples = 0;
  int   fabric_samples = 0;
  int   responses = 0;

  task automatic report(input string name, input string value);
    misses++;
    if (misses <= 20)
      $display("XCHECK %s is %s at %0t ps", name, value, $time);
  endtask

  always @(negedge clk)
    if (core_watch) begin
      core_samples++;
      if ($isunknown(coef_valid))
        report("coef_valid", $sformatf("%b", coef_valid));
      if ($isunknown(scan_out[14:0]))
        report("scan_out[14:0]", $sformatf("%b", scan_out[14:0]));
    end

  always @(negedge fab_clk)
    if (fabric_watch) begin
      fabric_samples++;
      if ($isunknown(cfg_ready))
        report("cfg_ready", $sformatf("%b", cfg_ready));
      if ($isunknown(sts_valid))
        report("sts_valid", $sformatf("%b", sts_valid));
      if ($isunknown(sts_last))
        report("sts_last", $sformatf("%b", sts_last));
      if ($isunknown(scan_out[15]))
        report("scan_out[15]", $sformatf("%b", scan_out[15]));
    end

  always @(posedge fab_clk)
    if (fabric_watch && sts_valid === 1'b1 && sts_ready && sts_last === 1'b1)
      responses++;

  // RESETS
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #100 rst_n = 1'b1;
    core_watch = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge fab_clk);
    #100 fab_rst_n = 1'b1;
    fabric_watch = 1'b1;
  end

  initial begin
    #20us;
    $fatal(1, "XCHECK FAIL: time-out at %0t ps with cfg_ready %b, after %0d samples of a control output were X or Z",
           $time, cfg_ready, misses);
  end

  // STIMULUS
  // One write packet sets WINDOW to 32 frames.
  task automatic send_word(input logic [31:0] word, input logic last);
    @(posedge fab_clk);
    #100;
    cfg_valid = 1'b1;
    cfg_last = last;
    cfg_data = word;
    do
      @(posedge fab_clk);
    while (cfg_ready !== 1'b1);
    #100;
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    cfg_data = '0;
  endtask

  initial begin
    wait (core_watch && fabric_watch);
    repeat (IDLE_CYCLES) @(posedge clk);
    send_word(32'h105A_0001, 1'b0);
    send_word(32'h0000_0020, 1'b1);
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("XCHECK %0d core and %0d fabric cycles watched, %0d response packets", core_samples, fabric_samples, responses);
    if (misses > 0)
      $fatal(1, "XCHECK FAIL: %0d samples of a control output were X or Z", misses);
    if (responses != 1)
      $fatal(1, "XCHECK FAIL: expected one response packet, saw %0d", responses);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
