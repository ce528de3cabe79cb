`timescale 1ns/1ps

module tical_tb;

  // CONSTANTS
  localparam int MAX_BEATS = 4096;
  localparam int MAX_SETS = 17;
  localparam int MAX_WINDOWS = 16;
  localparam int SLOT = 256;
  localparam int SETTLE = 3 * SLOT;       // snapshots before the first frame
  localparam int CORE_RESET_MIN = 32;     // clk cycles
  localparam realtime FAB_RESET_MIN = 32.0;
  localparam realtime FAB_HALF = 2.0;
  localparam longint FAB_RISE_PS = 2300;  // first fab_clk rising edge
  localparam int RESPONSE_WAIT = 400;     // fab_clk cycles
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int CAPTURE_LAG = 5;         // core reset release to capture phase 0
  localparam int SLOT_LAG = CAPTURE_LAG + 3;  // core reset release to the first slot start
  localparam int FRAME_PHASE = 249;       // capture phase in which a freed bank takes a beat
  localparam int POST_SPACING = 4096;     // clk cycles between posts, at least
  localparam int POST_LATENCY = 1244;     // slot start of a window's last frame to coef_valid
  // The first estimate word follows the post by the result handshake and the
  // packet start, 21 to 25 cycles as measured over the phases of fab_clk. The
  // range adds two cycles on either side.
  localparam int ESTIMATE_LAG_MIN = 19;
  localparam int ESTIMATE_LAG_MAX = 27;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_WINDOW = 8'h01;
  localparam logic [7:0] ADDR_SCALE = 8'h02;
  localparam logic [7:0] ADDR_FIT = 8'h03;
  localparam logic [7:0] ADDR_DROPS = 8'h04;
  localparam logic [7:0] ADDR_ID = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h5449_4341;
  localparam logic [31:0] FIT_RESET = 32'h0000_7502;

  localparam logic [3:0] FLAG_QUIET = 4'h4;
  localparam logic [3:0] FLAG_REPLACED = 4'h8;

  // DUT PORTS
  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [191:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic coef_valid;
  logic [23:0] coef_gain;
  logic [23:0] coef_skew;
  logic [23:0] coef_bw;
  logic cfg_valid = 1'b0;
  logic cfg_last = 1'b0;
  logic [31:0] cfg_data = '0;
  logic cfg_ready;
  logic sts_valid;
  logic sts_last;
  logic [31:0] sts_data;
  logic sts_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tical dut (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  longint cycle = 0;
  longint fab_cycle = 0;
  string test_name = "";
  string case_name = "";
  string case_root = "tests/cases/";
  int errors = 0;
  longint watchdog_cycles = 400000;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s%s: %s (cycle %0d)", test_name, case_name == "" ? "" : {" ", case_name}, text, cycle);
    if (errors >= 10) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // The simulator gives $realtime in whole nanoseconds inside an expression,
  // which now_ps() does, so post times read it through a variable.
  function automatic longint stamp_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // CLOCKS
  real clk_period = 0.941;
  longint clk_period_ps = 941;  // as the delays round it

  initial begin
    real half_high;
    real half_low;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    half_high = $floor(clk_period * 500.0) / 1000.0;
    half_low = clk_period - half_high;
    clk_period_ps = longint'(half_low * 1000.0) + longint'(half_high * 1000.0);
    forever begin
      #(half_low) clk = 1'b1;
      #(half_high) clk = 1'b0;
    end
  end

  // Clearing fab_run holds fab_clk low after its current cycle. Setting it
  // again gives a rising edge at once, and the clock runs on from that edge.
  bit fab_run = 1'b1;

  initial begin
    #(FAB_RISE_PS / 1000.0);
    forever begin
      wait (fab_run);
      fab_clk = 1'b1;
      #(FAB_HALF) fab_clk = 1'b0;
      #(FAB_HALF);
    end
  end

  // Counters move on the falling edge so that processes woken by a rising
  // edge all read the same value.
  always @(negedge fab_clk)
    fab_cycle <= fab_cycle + 1;

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s %s: watchdog at cycle %0d", test_name, case_name, cycle);
      $finish;
    end
  end

  // FABRIC RESET PHASE
  // fab_low and fab_high count fab_clk rising edges since fab_rst_n last fell
  // or rose. The reset is held from the 7th edge after the fall, and the 7th
  // edge after the rise is the first to take a transfer.
  int fab_low = 0;
  int fab_high = 0;
  bit fab_taken = 1'b0;
  bit fab_checking = 1'b0;
  longint fab_rise_cycle = -100000;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_low = fab_low + 1;
      fab_high = 0;
      if (fab_low == 7) begin
        fab_taken = 1'b1;
        fab_checking = 1'b1;
      end
    end else begin
      fab_low = 0;
      if (fab_high < 1000000)
        fab_high = fab_high + 1;
      if (fab_high == 7)
        fab_taken = 1'b0;
    end
  end

  function automatic bit fab_held();
    return fab_taken && (!fab_rst_n || fab_high <= 5);
  endfunction

  task automatic set_fab_rst(logic value);
    #0.001;
    if (now_ps() % 2000 == FAB_RISE_PS % 2000)
      #0.001;
    fab_rst_n = value;
    if (value)
      fab_rise_cycle = cycle;
    else
      sb_mark_lossable();
  endtask

  // CORE RESET PHASE
  // Counted on falling clk edges: core_low is 1 after the rising edge that
  // drove rst_n low, core_high is 7 after the 6th edge past the release.
  int core_low = 0;
  int core_high = 0;
  bit core_taken = 1'b0;
  bit core_checking = 1'b0;
  longint core_release_cycle = 0;
  longint core_release_ps = 0;

  function automatic bit core_held();
    return core_taken && (!rst_n || core_high <= 6);
  endfunction

  task automatic core_reset(int length);
    clk_step();
    rst_n = 1'b0;
    sb_mark_lossable();
    repeat (length) clk_step();
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_release_ps = stamp_ps();
    repeat (6) clk_step();
  endtask

  // Both ports fall together and each rises after its own minimum.
  task automatic both_reset();
    clk_step();
    rst_n = 1'b0;
    sb_mark_lossable();
    fork
      begin
        repeat (CORE_RESET_MIN) clk_step();
        rst_n = 1'b1;
        core_release_cycle = cycle;
        core_release_ps = stamp_ps();
      end
      begin
        set_fab_rst(1'b0);
        #(FAB_RESET_MIN);
        set_fab_rst(1'b1);
      end
    join
    shadow_reset();
  endtask

  task automatic fab_reset(realtime length);
    clk_step();
    set_fab_rst(1'b0);
    #(length);
    set_fab_rst(1'b1);
    shadow_reset();
  endtask

  // Returns one fab_clk edge before the first word may be presented.
  task automatic wait_fab_exit();
    wait (fab_rst_n);
    repeat (5) fab_step();
  endtask

  // Bench inputs change a fixed time after the rising edge, because the
  // simulator can let a flop take a value that a process woken on the same
  // edge drives.
  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic fab_step();
    @(posedge fab_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) clk_step();
  endtask

  // CASE DATA
  logic [31:0] meta [8];
  logic [191:0] beats [MAX_BEATS];
  logic [31:0] expect_words [MAX_SETS * MAX_WINDOWS * 4];
  int case_frames = 0;
  int case_window = 16;
  int case_windows = 0;
  int case_spacing = 320;
  int case_sets = 1;

  // SCOREBOARD
  typedef struct packed {
    logic [3:0] flags;
    logic [31:0] a0;
    logic [31:0] b1;
    logic [31:0] a2;
    logic [15:0] seq;
    logic sent;
  } window_t;

  typedef struct packed {
    logic [23:0] a0;
    logic [23:0] b1;
    logic [23:0] a2;
    logic [15:0] seq;
    logic lossable;
  } post_t;

  window_t plan [MAX_SETS][MAX_WINDOWS];
  int plan_sets = 1;
  int plan_windows = 0;
  logic [MAX_SETS-1:0] alive = '0;
  int est_next = 0;
  int post_next = 0;
  bit free_mode = 1'b0;

  // next sequence number and the results a quiet window holds
  int seq_next = 0;
  logic [31:0] held_a0 = '0;
  logic [31:0] held_b1 = '0;
  logic [31:0] held_a2 = '0;

  post_t post_q [$];
  int free_seq = 0;
  logic [23:0] free_held [3] = '{24'h0, 24'h0, 24'h0};
  bit free_check = 1'b0;
  logic [31:0] free_expect [4] = '{32'h0, 32'h0, 32'h0, 32'h0};
  longint post_cycles [$];
  longint post_ps [$];
  int estimates_seen = 0;
  int posts_seen = 0;

  function automatic logic [31:0] sext(logic [23:0] value);
    return {{8{value[23]}}, value};
  endfunction

  function automatic void plan_clear();
    plan_windows = 0;
    plan_sets = 1;
    alive = '0;
    alive[0] = 1'b1;
    est_next = 0;
    post_next = 0;
    free_mode = 1'b0;
  endfunction

  function automatic void plan_add(logic [3:0] flags, logic [31:0] a0, logic [31:0] b1, logic [31:0] a2,
                                   bit sent);
    window_t entry;
    entry.flags = flags;
    entry.a0 = a0;
    entry.b1 = b1;
    entry.a2 = a2;
    entry.seq = 16'(seq_next + plan_windows);
    entry.sent = sent;
    plan[0][plan_windows] = entry;
    plan_windows++;
  endfunction

  // advance past a finished plan
  function automatic void plan_commit();
    for (int w = 0; w < plan_windows; w++) begin
      if (!plan[0][w].flags[2]) begin
        held_a0 = plan[0][w].a0;
        held_b1 = plan[0][w].b1;
        held_a2 = plan[0][w].a2;
      end
    end
    seq_next = seq_next + plan_windows;
  endfunction

  function automatic bit plan_done();
    int posts = 0;
    int sent = 0;
    for (int w = 0; w < plan_windows; w++) begin
      if (!plan[0][w].flags[2])
        posts++;
      if (plan[0][w].sent)
        sent++;
    end
    return post_next >= posts && est_next >= sent;
  endfunction

  function automatic string field_diff(string what, int w, logic [31:0] expected, logic [31:0] seen);
    return $sformatf("window %0d %s: expected %08h, seen %08h", w, what, expected, seen);
  endfunction

  function automatic string post_diff(int set, int w, logic [23:0] a0, logic [23:0] b1, logic [23:0] a2);
    if (a0 != plan[set][w].a0[23:0])
      return field_diff("coef_gain", w, plan[set][w].a0, sext(a0));
    if (b1 != plan[set][w].b1[23:0])
      return field_diff("coef_skew", w, plan[set][w].b1, sext(b1));
    if (a2 != plan[set][w].a2[23:0])
      return field_diff("coef_bw", w, plan[set][w].a2, sext(a2));
    return "";
  endfunction

  function automatic string estimate_diff(int set, int w, logic [3:0] flags, logic [15:0] seq, logic [31:0] a0,
                                          logic [31:0] b1, logic [31:0] a2);
    if (flags != plan[set][w].flags)
      return $sformatf("window %0d estimate flags: expected %h, seen %h", w, plan[set][w].flags, flags);
    if (seq != plan[set][w].seq)
      return $sformatf("window %0d estimate sequence: expected %0d, seen %0d", w, plan[set][w].seq, seq);
    if (a0 != plan[set][w].a0)
      return field_diff("estimate a0", w, plan[set][w].a0, a0);
    if (b1 != plan[set][w].b1)
      return field_diff("estimate b1", w, plan[set][w].b1, b1);
    if (a2 != plan[set][w].a2)
      return field_diff("estimate a2", w, plan[set][w].a2, a2);
    return "";
  endfunction

  // window of a set's n-th post
  function automatic int post_window(int set, int index);
    int count = 0;
    for (int w = 0; w < plan_windows; w++) begin
      if (!plan[set][w].flags[2]) begin
        if (count == index)
          return w;
        count++;
      end
    end
    return -1;
  endfunction

  function automatic int sent_window(int set, int index);
    int count = 0;
    for (int w = 0; w < plan_windows; w++) begin
      if (plan[set][w].sent) begin
        if (count == index)
          return w;
        count++;
      end
    end
    return -1;
  endfunction

  function automatic void sb_mark_lossable();
    foreach (post_q[i])
      post_q[i].lossable = 1'b1;
  endfunction

  function automatic void sb_post(logic [23:0] a0, logic [23:0] b1, logic [23:0] a2);
    string first_diff = "";
    logic [MAX_SETS-1:0] still = '0;
    int w;
    posts_seen++;
    post_cycles.push_back(cycle);
    post_ps.push_back(stamp_ps());
    if (free_mode) begin
      post_t entry;
      // An older estimate can no longer come once the next window posts.
      while (post_q.size() > 0) begin
        if (!post_q[0].lossable)
          fail($sformatf("post seq %0d was never sent as an estimate", post_q[0].seq));
        void'(post_q.pop_front());
      end
      entry.a0 = a0;
      entry.b1 = b1;
      entry.a2 = a2;
      entry.seq = 16'(free_seq);
      entry.lossable = !rst_n || !fab_rst_n || fab_held() || cycle < fab_rise_cycle + 300;
      post_q.push_back(entry);
      free_seq++;
      free_held = '{a0, b1, a2};
      if (free_check && {a0, b1, a2} != {free_expect[1][23:0], free_expect[2][23:0], free_expect[3][23:0]})
        fail($sformatf("post %0d: expected %06h %06h %06h, seen %06h %06h %06h", posts_seen,
                       free_expect[1][23:0], free_expect[2][23:0], free_expect[3][23:0], a0, b1, a2));
      return;
    end
    for (int set = 0; set < plan_sets; set++) begin
      string diff;
      w = post_window(set, post_next);
      if (!alive[set] || w < 0)
        continue;
      diff = post_diff(set, w, a0, b1, a2);
      if (diff == "")
        still[set] = 1'b1;
      else if (first_diff == "")
        first_diff = diff;
    end
    if (post_window(0, post_next) < 0)
      fail($sformatf("unexpected coefficient post %06h %06h %06h", a0, b1, a2));
    else if (still == '0)
      fail(plan_sets > 1 ? {first_diff, $sformatf(" (no set of %0d matches)", plan_sets)} : first_diff);
    else
      alive = still;
    post_next++;
  endfunction

  function automatic void sb_estimate(logic [31:0] head, logic [31:0] a0, logic [31:0] b1, logic [31:0] a2);
    logic [7:0] flags = head[23:16];
    logic [15:0] seq = head[15:0];
    string first_diff = "";
    logic [MAX_SETS-1:0] still = '0;
    int w;
    estimates_seen++;
    if (head[27:24] != 4'h0)
      fail($sformatf("estimate header bits 27:24 are %h", head[27:24]));
    if (flags[7:4] != 4'h0)
      fail($sformatf("estimate flags %02h use reserved bits", flags));
    if (free_mode) begin
      if (flags[2]) begin
        if (seq != 16'(free_seq) || {a0, b1, a2} != {sext(free_held[0]), sext(free_held[1]), sext(free_held[2])})
          fail($sformatf("quiet estimate seq %0d %08h %08h %08h, expected seq %0d with held results",
                         seq, a0, b1, a2, free_seq));
        free_seq++;
        return;
      end
      while (post_q.size() > 0 && {post_q[0].a0, post_q[0].b1, post_q[0].a2, post_q[0].seq} !=
             {a0[23:0], b1[23:0], a2[23:0], seq}) begin
        if (!post_q[0].lossable)
          fail($sformatf("estimate seq %0d %08h %08h %08h does not match post seq %0d %06h %06h %06h",
                         seq, a0, b1, a2, post_q[0].seq, post_q[0].a0, post_q[0].b1, post_q[0].a2));
        void'(post_q.pop_front());
      end
      if (post_q.size() == 0) begin
        fail($sformatf("estimate seq %0d %08h %08h %08h without a coefficient post", seq, a0, b1, a2));
        return;
      end
      void'(post_q.pop_front());
      if (a0 != sext(a0[23:0]) || b1 != sext(b1[23:0]) || a2 != sext(a2[23:0]))
        fail("estimate values are not sign-extended");
      if (free_check && flags[3:0] != free_expect[0][3:0])
        fail($sformatf("estimate seq %0d flags %02h, expected %02h", seq, flags, free_expect[0][3:0]));
      else if (!free_check && flags[3])
        fail($sformatf("estimate seq %0d carries flag bit 3", seq));
      return;
    end
    for (int set = 0; set < plan_sets; set++) begin
      string diff;
      w = sent_window(set, est_next);
      if (!alive[set] || w < 0)
        continue;
      diff = estimate_diff(set, w, flags[3:0], seq, a0, b1, a2);
      if (diff == "")
        still[set] = 1'b1;
      else if (first_diff == "")
        first_diff = diff;
    end
    if (sent_window(0, est_next) < 0)
      fail($sformatf("unexpected estimate seq %0d flags %02h %08h %08h %08h", seq, flags, a0, b1, a2));
    else if (still == '0)
      fail(plan_sets > 1 ? {first_diff, $sformatf(" (no set of %0d matches)", plan_sets)} : first_diff);
    else
      alive = still;
    est_next++;
  endfunction

  task automatic wait_plan(int limit);
    longint deadline = cycle + longint'(limit);
    while (!plan_done() && cycle < deadline)
      clk_step();
    if (!plan_done())
      fail($sformatf("case incomplete after %0d cycles: %0d posts and %0d estimates seen", limit, post_next,
                     est_next));
  endtask

  // every post not lost must have been sent
  task automatic free_flush();
    wait_cycles(400);
    while (post_q.size() > 0) begin
      if (!post_q[0].lossable)
        fail($sformatf("post seq %0d was never sent as an estimate", post_q[0].seq));
      void'(post_q.pop_front());
    end
  endtask

  task automatic free_begin(bit check_values);
    post_q.delete();
    free_seq = seq_next;
    free_held = '{held_a0[23:0], held_b1[23:0], held_a2[23:0]};
    free_check = check_values;
    free_mode = 1'b1;
  endtask

  // COEFFICIENT PORT MONITOR
  logic [23:0] coef_held [3] = '{24'h0, 24'h0, 24'h0};

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_low = core_low + 1;
      core_high = 0;
      if (core_low == 8) begin
        core_taken = 1'b1;
        core_checking = 1'b1;
        free_seq = 0;
        free_held = '{24'h0, 24'h0, 24'h0};
      end
    end else begin
      core_low = 0;
      if (core_high < 1000000)
        core_high = core_high + 1;
      if (core_high == 7)
        core_taken = 1'b0;
    end
    if (core_checking) begin
      if (core_held()) begin
        if (coef_valid)
          fail("coef_valid high in core reset");
        if ({coef_gain, coef_skew, coef_bw} != 72'h0)
          fail($sformatf("coefficients %06h %06h %06h in core reset", coef_gain, coef_skew, coef_bw));
        coef_held = '{24'h0, 24'h0, 24'h0};
      end else if (coef_valid) begin
        coef_held = '{coef_gain, coef_skew, coef_bw};
        sb_post(coef_gain, coef_skew, coef_bw);
      end else if (!rst_n) begin
        coef_held = '{coef_gain, coef_skew, coef_bw};
      end else if ({coef_gain, coef_skew, coef_bw} != {coef_held[0], coef_held[1], coef_held[2]}) begin
        fail($sformatf("coefficients changed to %06h %06h %06h without coef_valid (held %06h %06h %06h)",
                       coef_gain, coef_skew, coef_bw, coef_held[0], coef_held[1], coef_held[2]));
        coef_held = '{coef_gain, coef_skew, coef_bw};
      end
    end
  end

  // STATUS STREAM MONITOR
  typedef struct packed {
    logic [31:0] head;
    logic [31:0] value;
  } response_t;

  response_t responses [$];
  int requests_open = 0;
  bit awaiting_response = 1'b0;
  logic [31:0] packet [4] = '{32'h0, 32'h0, 32'h0, 32'h0};
  int packet_words = 0;
  bit sts_hold = 1'b0;
  logic [32:0] sts_hold_word = '0;
  int packets_seen = 0;
  logic [31:0] packet_log [$];   // type in bits 31:28, sequence or tag below
  longint packet_ps = 0;          // time of the packet's first word
  longint estimate_ps [$];
  bit sts_waiting = 1'b0;         // sts_valid high and not taken

  always @(negedge fab_clk) begin
    if (fab_checking) begin
      if (fab_held()) begin
        if (cfg_ready)
          fail("cfg_ready high in fabric reset");
        if (sts_valid)
          fail("sts_valid high in fabric reset");
        packet_words = 0;
        requests_open = 0;
        awaiting_response = 1'b0;
        sts_hold = 1'b0;
        sts_waiting = 1'b0;
        responses.delete();
      end else if (!fab_rst_n) begin
        sts_hold = 1'b0;
      end else begin
        if (fab_taken && fab_high == 6 && !cfg_ready)
          fail("cfg_ready low on the 7th fab_clk edge after the fabric reset");
        if (sts_hold && !(sts_valid && {sts_last, sts_data} == sts_hold_word))
          fail($sformatf("status word changed while waiting: %0d %08h became %0d %0d %08h", sts_hold_word[32],
                         sts_hold_word[31:0], sts_valid, sts_last, sts_data));
        if (awaiting_response && cfg_ready)
          fail("cfg_ready high before the response was sent");
      end
      if (!fab_held()) begin
        if (cfg_valid && cfg_ready && cfg_last) begin
          requests_open++;
          awaiting_response = 1'b1;
        end
        sts_waiting = sts_valid && !sts_ready;
        sts_hold = fab_rst_n && sts_valid && !sts_ready;
        sts_hold_word = {sts_last, sts_data};
        if (sts_valid && sts_ready)
          status_word(sts_data, sts_last);
      end
    end
  end

  function automatic void status_word(logic [31:0] data, logic last);
    int length;
    if (packet_words == 0)
      packet_ps = stamp_ps();
    packet[packet_words] = data;
    packet_words++;
    length = packet[0][31:28] == 4'd1 ? 2 : packet[0][31:28] == 4'd2 ? 4 : 0;
    if (length == 0) begin
      fail($sformatf("status packet of unknown type %h (%08h)", packet[0][31:28], packet[0]));
      packet_words = 0;
      return;
    end
    if (last != (packet_words == length))
      fail($sformatf("sts_last %0d on word %0d of a %0d-word packet", last, packet_words - 1, length));
    if (!last && packet_words < length)
      return;
    packets_seen++;
    if (length == 2) begin
      response_t response;
      response.head = packet[0];
      response.value = packet[1];
      packet_log.push_back({4'd1, 12'h0, packet[0][23:16], packet[0][7:0]});
      if (requests_open == 0)
        fail($sformatf("response %08h %08h without a request", packet[0], packet[1]));
      else
        requests_open--;
      awaiting_response = 1'b0;
      responses.push_back(response);
    end else begin
      packet_log.push_back({4'd2, 12'h0, packet[0][15:0]});
      estimate_ps.push_back(packet_ps);
      sb_estimate(packet[0], packet[1], packet[2], packet[3]);
    end
    packet_words = 0;
  endfunction

  // SPECTRUM BANK ORDER
  // Probes bound to the two spectrum SRAMs copy the macro pins here on the
  // falling clk edge, which is what the macros take on the next rising edge.
  // Only macro pins are read, because the netlists keep the macro instances
  // but not the buffer's registers. The sign-off bench may not reach inside
  // the design, so this check is built only with TICAL_BANK_PROBES defined.
`ifdef TICAL_BANK_PROBES
  logic [1:0] spectrum_ce = '0;
  logic [1:0] spectrum_we = '0;
  logic [6:0] spectrum_addr [2] = '{7'd0, 7'd0};
  bit [1:0] spectrum_probed = '0;
  bit spectrum_armed = 1'b0;
  int spectrum_write_bank = 0;
  int spectrum_writes = 0;
  bit [127:0] spectrum_written = '0;
  int spectrum_full_bank = -1;    // holds a whole frame not yet read
  int spectrum_read_bank = -1;    // being read by the pair reader
  int spectrum_read_word = 0;
  int spectrum_frames = 0;
  int spectrum_reads = 0;

  function automatic void spectrum_clear();
    spectrum_write_bank = 0;
    spectrum_writes = 0;
    spectrum_written = '0;
    spectrum_full_bank = -1;
    spectrum_read_bank = -1;
    spectrum_read_word = 0;
  endfunction

  function automatic string spectrum_step();
    logic [1:0] write = spectrum_ce & spectrum_we;
    logic [1:0] read = spectrum_ce & ~spectrum_we;
    int bank;
    int word;

    // pair reader
    if (read == 2'b11)
      return "both banks read in one cycle";
    if (spectrum_read_bank >= 0) begin
      bank = spectrum_read_bank;
      if (!read[bank] || 32'(spectrum_addr[bank]) != spectrum_read_word)
        return $sformatf("read of bank %0d broken at word %0d (ce %b, we %b, addr %0d)", bank, spectrum_read_word,
                         spectrum_ce[bank], spectrum_we[bank], spectrum_addr[bank]);
      spectrum_read_word++;
      if (spectrum_read_word == 128) begin
        spectrum_read_bank = -1;
        spectrum_reads++;
      end
    end else if (read != 2'b00) begin
      bank = read[1] ? 1 : 0;
      if (bank != spectrum_full_bank)
        return $sformatf("bank %0d read while it holds no whole frame", bank);
      if (spectrum_addr[bank] != 7'd1)
        return $sformatf("read of bank %0d starts at word %0d", bank, spectrum_addr[bank]);
      spectrum_full_bank = -1;
      spectrum_read_bank = bank;
      spectrum_read_word = 2;
    end

    // split
    if (write == 2'b11)
      return "both banks written in one cycle";
    if (write != 2'b00) begin
      bank = write[1] ? 1 : 0;
      word = 32'(spectrum_addr[bank]);
      if (bank != spectrum_write_bank)
        return $sformatf("pair %0d of frame %0d written to bank %0d", word, spectrum_frames, bank);
      if (bank == spectrum_read_bank || bank == spectrum_full_bank)
        return $sformatf("bank %0d written while its frame is unread", bank);
      if (word == 0 || spectrum_written[word])
        return $sformatf("word %0d of bank %0d written twice in frame %0d", word, bank, spectrum_frames);
      spectrum_written[word] = 1'b1;
      spectrum_writes++;
      if (spectrum_writes == 127) begin
        if (spectrum_full_bank >= 0 || spectrum_read_bank >= 0)
          return $sformatf("frame %0d complete before the frame before it was read", spectrum_frames);
        spectrum_full_bank = bank;
        spectrum_write_bank = 1 - bank;
        spectrum_writes = 0;
        spectrum_written = '0;
        spectrum_frames++;
      end
    end
    return "";
  endfunction

  // A core reset restarts the order from bank 0. The first failure disarms
  // the check until the next reset, so that one fault gives one message.
  always @(posedge clk) begin : spectrum_bank_check
    string problem;
    if (!rst_n) begin
      spectrum_armed = 1'b1;
      spectrum_clear();
    end else if (spectrum_armed) begin
      problem = spectrum_step();
      spectrum_bank_order: assert (problem == "")
      else begin
        fail({"spectrum banks: ", problem});
        spectrum_armed = 1'b0;
      end
    end
  end
`endif

  // PACKET REQUESTS
  logic [31:0] shadow [4] = '{32'h0, 32'h10, 32'hFF, FIT_RESET};
  int drops_expected = 0;
  logic [7:0] tag_next = 8'h5A;
  bit fit_written = 1'b0;        // FIT written since the last fabric reset

  function automatic void shadow_reset();
    shadow = '{32'h0, 32'h10, 32'hFF, FIT_RESET};
    drops_expected = 0;
    fit_written = 1'b0;
  endfunction

  function automatic logic [31:0] field_mask(logic [7:0] address);
    case (address)
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_WINDOW:  return 32'h0000_00FF;
      ADDR_SCALE:   return 32'h0000_01FF;
      ADDR_FIT:     return 32'h0000_7F7F;
      default:      return 32'h0000_FFFF;
    endcase
  endfunction

  // Response status by the interface's order of checks.
  function automatic logic [3:0] status_of(logic [3:0] opcode, int words, logic [7:0] address, logic [31:0] data);
    if (opcode != OP_WRITE && opcode != OP_READ)
      return 4'd1;
    if (words != (opcode == OP_WRITE ? 2 : 1))
      return 4'd2;
    if (opcode == OP_WRITE && (address == ADDR_DROPS || address == ADDR_ID))
      return 4'd3;
    if (address > ADDR_ID)
      return 4'd4;
    if (opcode == OP_WRITE && address == ADDR_WINDOW && (data[7:0] < 8'd16 || data[7:0] > 8'd128))
      return 4'd5;
    if (opcode == OP_WRITE && address == ADDR_FIT && (data[6:0] == 7'd0 || data[14:8] == 7'd0))
      return 4'd5;
    return 4'd0;
  endfunction

  function automatic logic [31:0] register_value(logic [7:0] address);
    case (address)
      ADDR_DROPS: return 32'(drops_expected);
      ADDR_ID:    return ID_VALUE;
      default:    return shadow[address[1:0]];
    endcase
  endfunction

  // request words, abandoned on a fabric reset
  task automatic send_words(int count, logic [31:0] first, logic [31:0] second, logic [31:0] third,
                            output bit aborted);
    logic [31:0] words [3];
    words = '{first, second, third};
    aborted = 1'b0;
    for (int i = 0; i < count; i++) begin
      longint deadline = fab_cycle + longint'(RESPONSE_WAIT);
      bit taken;
      cfg_valid = 1'b1;
      cfg_data = words[i];
      cfg_last = i == count - 1;
      do begin
        @(negedge fab_clk);
        taken = cfg_ready && fab_rst_n;
        fab_step();
      end while (!taken && fab_rst_n && fab_cycle < deadline);
      if (!taken) begin
        if (fab_rst_n)
          fail($sformatf("cfg_ready stayed low for %0d fab_clk cycles on word %0d of %08h", RESPONSE_WAIT, i,
                         first));
        aborted = 1'b1;
        break;
      end
    end
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    cfg_data = $urandom;
  endtask

  // one request and its checked response
  task automatic request(logic [3:0] opcode, logic [7:0] address, logic [31:0] data, int words,
                         logic [7:0] reserved, int wait_limit, output bit aborted, output logic [31:0] value);
    logic [7:0] tag = tag_next;
    logic [31:0] header = {opcode, reserved[3:0], tag, reserved, address};
    logic [3:0] status = status_of(opcode, words, address, data);
    logic [31:0] expected;
    response_t response;
    longint deadline;
    tag_next = tag_next + 8'd37;
    fab_step();
    send_words(words, header, data, ~data, aborted);
    value = '0;
    if (aborted)
      return;
    if (status == 4'd0 && opcode == OP_WRITE) begin
      shadow[address[1:0]] = data & field_mask(address);
      if (address == ADDR_FIT)
        fit_written = 1'b1;
    end
    expected = status != 4'd0 ? 32'h0 : register_value(address);
    deadline = fab_cycle + longint'(wait_limit);
    while (responses.size() == 0 && fab_rst_n && fab_cycle < deadline)
      fab_step();
    if (!fab_rst_n || fab_held()) begin
      aborted = 1'b1;
      return;
    end
    if (responses.size() == 0) begin
      fail($sformatf("no response to request %08h within %0d fab_clk cycles", header, wait_limit));
      return;
    end
    response = responses.pop_front();
    value = response.value;
    if (response.head != {4'd1, status, tag, 8'h00, address})
      fail($sformatf("response to %08h (%0d words): header %08h, expected %08h", header, words,
                     response.head, {4'd1, status, tag, 8'h00, address}));
    if (response.value != expected)
      fail($sformatf("response to %08h (%0d words): value %08h, expected %08h", header, words,
                     response.value, expected));
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    bit aborted;
    logic [31:0] value;
    request(OP_WRITE, address, data, 2, 8'h00, RESPONSE_WAIT, aborted, value);
    if (aborted)
      fail($sformatf("write of %08h to %02h cut off", data, address));
  endtask

  task automatic reg_read(logic [7:0] address);
    bit aborted;
    logic [31:0] value;
    request(OP_READ, address, 32'h0, 1, 8'h00, RESPONSE_WAIT, aborted, value);
    if (aborted)
      fail($sformatf("read of %02h cut off", address));
  endtask

  task automatic check_reset_values();
    for (int address = 0; address <= 5; address++)
      reg_read(8'(address));
  endtask

  task automatic configure(logic [31:0] window, logic [31:0] scale, logic [31:0] fit);
    reg_write(ADDR_WINDOW, window);
    reg_write(ADDR_SCALE, scale);
    reg_write(ADDR_FIT, fit);
    reg_write(ADDR_CONTROL, 32'h1);
  endtask

  // SAMPLE BUS
  int frames_sent = 0;
  longint frame_end_ps [$];  // time of each frame's last beat
  bit input_stop = 1'b0;
  bit input_busy = 1'b0;

  function automatic logic [191:0] noise_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic idle(int count);
    repeat (count) begin
      adc_valid = 1'b0;
      adc_data = noise_beat();
      clk_step();
    end
  endtask

  task automatic send_frame(int frame);
    for (int beat = 0; beat < 32; beat++) begin
      adc_valid = 1'b1;
      adc_data = beats[frame * 32 + beat];
      if (beat == 31)
        frame_end_ps.push_back(stamp_ps());
      clk_step();
    end
    adc_valid = 1'b0;
    adc_data = noise_beat();
    frames_sent++;
  endtask

  // Frames at the case spacing. With partials, an abandoned partial frame and
  // a gap come first inside the same spacing.
  task automatic send_frames(int first, int count, bit partials);
    for (int frame = first; frame < first + count; frame++) begin
      int preamble = 0;
      if (partials) begin
        int part = $urandom_range(31, 1);
        int gap = $urandom_range(4, 1);
        for (int beat = 0; beat < part; beat++) begin
          adc_valid = 1'b1;
          adc_data = beats[$urandom_range(case_frames * 32 - 1, 0)];
          clk_step();
        end
        idle(gap);
        preamble = part + gap;
      end
      send_frame(frame);
      idle(case_spacing - 32 - preamble);
    end
  endtask

  longint zero_frame_end [$];

  task automatic send_zero_frames(int count);
    repeat (count) begin
      repeat (32) begin
        adc_valid = 1'b1;
        adc_data = '0;
        clk_step();
      end
      adc_valid = 1'b0;
      frames_sent++;
      zero_frame_end.push_back(cycle);
      idle(288);
    end
  endtask

  // continuous beats, optionally with gaps
  task automatic stream(bit zeros, bit gaps);
    int index = 0;
    input_stop = 1'b0;
    input_busy = 1'b1;
    while (!input_stop) begin
      if (gaps && $urandom_range(700, 0) == 0) begin
        idle($urandom_range(3, 1));
      end else begin
        adc_valid = 1'b1;
        adc_data = zeros ? '0 : beats[index];
        index = (index + 1) % (case_frames * 32);
        clk_step();
      end
    end
    adc_valid = 1'b0;
    adc_data = noise_beat();
    input_busy = 1'b0;
  endtask

  task automatic stream_stop();
    input_stop = 1'b1;
    wait (!input_busy);
    clk_step();
  endtask

  // CASES
  task automatic load_case(string name);
    string folder = {case_root, name, "/"};
    case_name = name;
    $readmemh({folder, "meta.hex"}, meta);
    case_frames = meta[0];
    case_window = meta[1];
    case_windows = meta[4];
    case_spacing = meta[5];
    case_sets = meta[6];
    if (case_frames * 32 > MAX_BEATS || case_windows > MAX_WINDOWS || case_sets > MAX_SETS) begin
      fail($sformatf("case too large: %0d frames, %0d windows, %0d sets", case_frames, case_windows, case_sets));
      $finish;
    end
    $readmemh({folder, "beats.hex"}, beats, 0, case_frames * 32 - 1);
    $readmemh({folder, "expect.hex"}, expect_words, 0, case_sets * case_windows * 4 - 1);
  endtask

  // Plans `windows` windows of the loaded case, repeating its windows when
  // more are asked for (only for cases whose frames are all the same).
  // Quiet windows take the held results when `carry` is set.
  task automatic plan_case(int windows, bit carry);
    plan_clear();
    plan_sets = case_sets;
    alive = '0;
    for (int set = 0; set < case_sets; set++) begin
      logic [31:0] keep [3];
      keep = '{held_a0, held_b1, held_a2};
      alive[set] = 1'b1;
      for (int w = 0; w < windows; w++) begin
        int base = (set * case_windows + (w % case_windows)) * 4;
        window_t entry;
        entry.flags = expect_words[base][3:0];
        entry.a0 = expect_words[base + 1];
        entry.b1 = expect_words[base + 2];
        entry.a2 = expect_words[base + 3];
        if (carry && entry.flags[2]) begin
          entry.a0 = keep[0];
          entry.b1 = keep[1];
          entry.a2 = keep[2];
        end
        if (!entry.flags[2])
          keep = '{entry.a0, entry.b1, entry.a2};
        entry.seq = 16'(seq_next + w);
        entry.sent = 1'b1;
        plan[set][w] = entry;
      end
    end
    plan_windows = windows;
  endtask

  // Bit 31 of the FIT word marks a case that runs at the reset FIT. Such a
  // case is generated for that range, and FIT must not have been written
  // since the fabric reset.
  task automatic configure_case();
    if (!meta[3][31]) begin
      configure(meta[1], meta[2], meta[3]);
      return;
    end
    if (meta[3][14:0] != FIT_RESET[14:0])
      fail($sformatf("case generated for FIT %04h, reset value %04h", meta[3][14:0], FIT_RESET[14:0]));
    if (fit_written)
      fail("FIT written since the fabric reset, so the case cannot run at the reset value");
    reg_read(ADDR_FIT);
    reg_write(ADDR_WINDOW, meta[1]);
    reg_write(ADDR_SCALE, meta[2]);
    reg_write(ADDR_CONTROL, 32'h1);
  endtask

  // frames, pipeline and a full regression
  function automatic int case_limit(int frames);
    return frames * (case_spacing == 0 ? SLOT : case_spacing) + 3 * SLOT + 8192;
  endfunction

  task automatic after_core_reset();
    seq_next = 0;
    held_a0 = '0;
    held_b1 = '0;
    held_a2 = '0;
  endtask

  // load, reset the core, configure and settle
  task automatic start_case(string name, string label = "");
    load_case(name);
    if (label != "")
      case_name = label;
    core_reset(CORE_RESET_MIN);
    after_core_reset();
    configure_case();
    wait_cycles(SETTLE);
  endtask

  bit switch_busy = 1'b0;

  task automatic scale_switch();
    switch_busy = 1'b1;
    wait_cycles(case_window * SLOT / 2);
    reg_write(ADDR_SCALE, meta[7]);
    switch_busy = 1'b0;
  endtask

  // settle, send and compare a configured case
  task automatic play_case(int windows, bit carry, bit partials);
    wait_cycles(SETTLE);
    plan_case(windows, carry);
    frames_sent = 0;
    post_cycles.delete();
    if (case_spacing == 0) begin
      fork
        stream(1'b0, 1'b0);
      join_none
      if (meta[7] != meta[2])
        fork
          scale_switch();
        join_none
      #0;
      wait_plan(case_limit(windows * case_window));
      stream_stop();
      wait (!switch_busy);
    end else begin
      send_frames(0, case_frames, partials);
      wait_plan(case_limit(0));
    end
    plan_commit();
  endtask

  task automatic run_case(string name, bit reset_core, bit carry, bit partials, int spacing = 0);
    load_case(name);
    if (spacing != 0)
      case_spacing = spacing;
    if (reset_core) begin
      core_reset(CORE_RESET_MIN + $urandom_range(16, 0));
      after_core_reset();
    end
    configure_case();
    play_case(case_windows, carry, partials);
  endtask

  // RANDOM TRAFFIC
  // Reads, rewrites of the current settings and error packets with random
  // gaps, sts_ready held off for short spells, and the workload signal
  // streamed with gaps. Every window of it gives the same results.
  bit traffic_on = 1'b0;
  int traffic_busy = 0;

  task automatic random_request();
    bit aborted;
    logic [31:0] value;
    logic [7:0] reserved = $urandom_range(3, 0) == 0 ? 8'($urandom) : 8'h00;
    int pick = $urandom_range(99, 0);
    logic [7:0] address = 8'($urandom_range(3, 0));
    if (pick < 50)
      request(OP_READ, 8'($urandom_range(5, 0)), 32'h0, 1, reserved, RESPONSE_WAIT, aborted, value);
    else if (pick < 70)
      request(OP_WRITE, address, shadow[address[1:0]] | (32'($urandom) & ~field_mask(address)), 2,
              reserved, RESPONSE_WAIT, aborted, value);
    else if (pick < 75)
      request(4'($urandom_range(15, 3)), 8'($urandom), 32'($urandom), $urandom_range(2, 1), reserved,
              RESPONSE_WAIT, aborted, value);
    else if (pick < 80)
      request(OP_READ, 8'($urandom), 32'($urandom), 2, reserved, RESPONSE_WAIT, aborted, value);
    else if (pick < 85)
      request(OP_WRITE, 8'($urandom_range(5, 0)), 32'($urandom), $urandom_range(1, 0) != 0 ? 1 : 3, reserved,
              RESPONSE_WAIT, aborted, value);
    else if (pick < 90)
      request(OP_WRITE, 8'($urandom_range(5, 4)), 32'($urandom), 2, reserved, RESPONSE_WAIT, aborted, value);
    else if (pick < 95)
      request(OP_READ, 8'($urandom_range(255, 6)), 32'h0, 1, reserved, RESPONSE_WAIT, aborted, value);
    else
      request(OP_WRITE, $urandom_range(1, 0) != 0 ? ADDR_WINDOW : ADDR_FIT,
              $urandom_range(1, 0) != 0 ? 32'($urandom_range(15, 0)) : 32'h0000_0080 | 32'($urandom_range(127, 1)),
              2, reserved, RESPONSE_WAIT, aborted, value);
  endtask

  task automatic traffic_packets();
    traffic_busy++;
    while (traffic_on) begin
      if (!fab_rst_n || fab_held()) begin
        fab_step();
        continue;
      end
      random_request();
      repeat ($urandom_range(12, 0)) fab_step();
    end
    traffic_busy--;
  endtask

  task automatic traffic_ready();
    traffic_busy++;
    while (traffic_on) begin
      fab_step();
      if ($urandom_range(15, 0) == 0) begin
        sts_ready = 1'b0;
        repeat ($urandom_range(12, 1)) fab_step();
        sts_ready = 1'b1;
      end
    end
    traffic_busy--;
  endtask

  task automatic traffic_start();
    load_case("workload");
    plan_case(1, 1'b0);
    free_expect = '{32'(plan[0][0].flags), plan[0][0].a0, plan[0][0].b1, plan[0][0].a2};
    free_begin(1'b1);
    configure_case();
    wait_cycles(SETTLE);
    traffic_on = 1'b1;
    fork
      traffic_packets();
      traffic_ready();
      stream(1'b0, 1'b1);
    join_none
    #0;
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    wait (traffic_busy == 0);
  endtask

  // end random traffic and take up its sequence
  task automatic traffic_finish();
    traffic_stop();
    stream_stop();
    free_flush();
    seq_next = free_seq;
    held_a0 = sext(free_held[0]);
    held_b1 = sext(free_held[1]);
    held_a2 = sext(free_held[2]);
    plan_clear();
  endtask

  task automatic wait_post(int limit);
    int posts_before = posts_seen;
    longint deadline = cycle + longint'(limit);
    while (posts_seen == posts_before && cycle < deadline)
      clk_step();
    if (posts_seen == posts_before)
      fail($sformatf("no coefficient post within %0d cycles", limit));
  endtask

  // RUNS
  task automatic run_workload();
    int windows = 4;
    int spacing;
    load_case("workload");
    configure_case();
    play_case(windows, 1'b0, 1'b0);
    if (post_cycles.size() < 3)
      return;
    spacing = int'(post_cycles[post_cycles.size() - 1] - post_cycles[post_cycles.size() - 2]);
    $display("FIGURE frame_cycles %0d", (spacing + case_window / 2) / case_window);
    $display("FIGURE samples_per_cycle 2");
    for (int i = 2; i < post_cycles.size(); i++)
      if (post_cycles[i] - post_cycles[i - 1] != longint'(case_window * SLOT))
        fail($sformatf("posts %0d and %0d are %0d cycles apart at continuous input, expected %0d", i - 1, i,
                       post_cycles[i] - post_cycles[i - 1], case_window * SLOT));
  endtask

  task automatic check_registers();
    for (int address = 0; address <= 5; address++)
      reg_read(8'(address));
  endtask

  task automatic run_config();
    bit aborted;
    logic [31:0] value;
    int log_start;
    longint first;

    // reset values
    check_registers();

    // writes and read-back
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_write(ADDR_CONTROL, 32'h0000_0001);
    reg_write(ADDR_WINDOW, 32'd128);
    reg_write(ADDR_WINDOW, 32'h0000_0110);
    reg_write(ADDR_WINDOW, 32'd77);
    reg_write(ADDR_SCALE, 32'hFFFF_FFFF);
    reg_write(ADDR_SCALE, 32'h0000_00A5);
    reg_write(ADDR_FIT, 32'h0000_0101);
    reg_write(ADDR_FIT, 32'hFFFF_FFFF);
    reg_write(ADDR_FIT, 32'h0000_143C);
    check_registers();

    // range errors write nothing
    reg_write(ADDR_WINDOW, 32'd15);
    reg_write(ADDR_WINDOW, 32'd129);
    reg_write(ADDR_WINDOW, 32'd0);
    reg_write(ADDR_WINDOW, 32'h0000_010F);
    reg_write(ADDR_FIT, 32'h0);
    reg_write(ADDR_FIT, 32'h0000_7D00);
    reg_write(ADDR_FIT, 32'h0000_0002);
    reg_write(ADDR_FIT, 32'h00FF_00FF);
    check_registers();

    // every error code
    request(4'd0, ADDR_WINDOW, 32'h0, 1, 8'h00, RESPONSE_WAIT, aborted, value);
    request(4'd3, ADDR_CONTROL, 32'h1, 2, 8'h00, RESPONSE_WAIT, aborted, value);
    request(4'd15, 8'h77, 32'h1, 3, 8'h00, RESPONSE_WAIT, aborted, value);
    request(OP_READ, ADDR_SCALE, 32'h1234, 2, 8'h00, RESPONSE_WAIT, aborted, value);
    request(OP_READ, 8'h40, 32'h1234, 2, 8'h00, RESPONSE_WAIT, aborted, value);
    request(OP_WRITE, ADDR_SCALE, 32'h1, 1, 8'h00, RESPONSE_WAIT, aborted, value);
    request(OP_WRITE, ADDR_SCALE, 32'h1, 3, 8'h00, RESPONSE_WAIT, aborted, value);
    request(OP_WRITE, ADDR_ID, 32'h1, 3, 8'h00, RESPONSE_WAIT, aborted, value);
    request(OP_WRITE, ADDR_DROPS, 32'h5, 2, 8'h00, RESPONSE_WAIT, aborted, value);
    request(OP_WRITE, ADDR_ID, 32'h0, 2, 8'h00, RESPONSE_WAIT, aborted, value);
    request(OP_READ, 8'h06, 32'h0, 1, 8'h00, RESPONSE_WAIT, aborted, value);
    request(OP_READ, 8'hFF, 32'h0, 1, 8'h00, RESPONSE_WAIT, aborted, value);
    request(OP_WRITE, 8'h10, 32'h0, 2, 8'h00, RESPONSE_WAIT, aborted, value);
    request(OP_WRITE, 8'h81, 32'd5, 2, 8'h00, RESPONSE_WAIT, aborted, value);

    // reserved header fields are ignored
    request(OP_READ, ADDR_ID, 32'h0, 1, 8'hA5, RESPONSE_WAIT, aborted, value);
    request(OP_WRITE, ADDR_WINDOW, 32'd16, 2, 8'hFF, RESPONSE_WAIT, aborted, value);
    check_registers();

    // A held status stream keeps cfg_ready low after a request, and a second
    // request waits with cfg_valid high until the first response is out.
    fab_step();
    sts_ready = 1'b0;
    fork
      request(OP_READ, ADDR_FIT, 32'h0, 1, 8'h00, 200, aborted, value);
      begin
        bit second_aborted;
        wait (requests_open == 1);
        fab_step();
        fork
          send_words(1, {OP_READ, 4'h0, 8'hC3, 8'h00, ADDR_SCALE}, 32'h0, 32'h0, second_aborted);
          begin
            repeat (30) fab_step();
            sts_ready = 1'b1;
          end
        join
      end
    join
    while (responses.size() == 0 && requests_open > 0)
      fab_step();
    if (responses.size() == 0)
      fail("no response to the waiting request");
    else begin
      response_t response = responses.pop_front();
      if (response != {4'd1, 4'd0, 8'hC3, 8'h00, ADDR_SCALE, shadow[2]})
        fail($sformatf("waiting request: response %08h %08h", response.head, response.value));
    end

    // held values for the quiet windows below
    run_case("tone_clean", 1'b1, 1'b0, 1'b0);

    // Status back-pressure over four quiet windows of zero input: the first
    // is frozen on the stream, the second and third are replaced, and the
    // fourth carries flag bit 3.
    case_name = "quiet_backpressure";
    fab_step();
    sts_ready = 1'b0;
    plan_clear();
    plan_add(FLAG_QUIET, held_a0, held_b1, held_a2, 1'b1);
    plan_add(FLAG_QUIET, held_a0, held_b1, held_a2, 1'b0);
    plan_add(FLAG_QUIET, held_a0, held_b1, held_a2, 1'b0);
    plan_add(FLAG_QUIET | FLAG_REPLACED, held_a0, held_b1, held_a2, 1'b1);
    zero_frame_end.delete();
    first = 0;
    fork
      send_zero_frames(64);
      begin
        longint deadline = cycle + longint'(16 * 320 + case_limit(0));
        while (!sts_waiting && cycle < deadline)
          clk_step();
        if (!sts_waiting)
          fail("no estimate offered on the held status stream");
        first = cycle;
      end
    join
    // the fourth estimate arrives as long after the last frame as the first did
    while (first > 0 && cycle < zero_frame_end[63] + (first - zero_frame_end[15]) + 600)
      clk_step();
    log_start = packet_log.size();
    drops_expected = 2;
    fork
      request(OP_READ, ADDR_DROPS, 32'h0, 1, 8'h00, 200, aborted, value);
      begin
        wait (requests_open == 1);
        repeat (40) fab_step();
        if (packet_log.size() != log_start)
          fail("a status packet was sent with sts_ready low");
        sts_ready = 1'b1;
      end
    join
    wait_plan(2000);
    if (packet_log.size() - log_start != 3)
      fail($sformatf("%0d status packets after release, expected 3", packet_log.size() - log_start));
    else if (packet_log[log_start][31:28] != 4'd2 || packet_log[log_start + 1][31:28] != 4'd1 ||
             packet_log[log_start + 2][31:28] != 4'd2)
      fail($sformatf("status order %h %h %h after release, expected estimate, response, estimate",
                     packet_log[log_start][31:28], packet_log[log_start + 1][31:28],
                     packet_log[log_start + 2][31:28]));
    plan_commit();
    reg_read(ADDR_DROPS);
    reg_write(ADDR_DROPS, 32'h0);
    reg_read(ADDR_DROPS);
  endtask

  // KMIN above KMAX leaves no pair to fit, so the window is quiet.
  task automatic run_empty_fit();
    load_case("tone_clean");
    case_name = "empty_fit";
    configure(meta[1], meta[2], 32'h0000_143C);
    wait_cycles(SETTLE);
    plan_clear();
    plan_add(FLAG_QUIET, held_a0, held_b1, held_a2, 1'b1);
    send_frames(0, case_frames, 1'b0);
    wait_plan(case_limit(0));
    plan_commit();
  endtask

  task automatic run_window();
    int estimates_before;

    // a WINDOW write in the last window of a case applies from the next one
    start_case("tone_skew");
    plan_case(case_windows, 1'b0);
    frames_sent = 0;
    fork
      send_frames(0, case_frames, 1'b0);
      begin
        wait (frames_sent == case_frames - case_window + 4);
        reg_write(ADDR_WINDOW, 32'd17);
      end
    join
    wait_plan(case_limit(0));
    plan_commit();
    case_name = "window_17";
    plan_clear();
    plan_add(FLAG_QUIET, held_a0, held_b1, held_a2, 1'b1);
    estimates_before = estimates_seen;
    send_zero_frames(16);
    wait_cycles(5000);
    if (estimates_seen != estimates_before)
      fail("estimate after 16 frames with WINDOW 17");
    send_zero_frames(1);
    wait_plan(case_limit(0));
    plan_commit();

    // clearing ENABLE abandons the open window
    start_case("tone_clean");
    plan_clear();
    send_frames(0, 5, 1'b0);
    reg_write(ADDR_CONTROL, 32'h0);
    wait_cycles(6 * SLOT);
    send_frames(5, 3, 1'b0);
    wait_cycles(3 * SLOT);
    reg_write(ADDR_CONTROL, 32'h1);
    play_case(case_windows, 1'b0, 1'b0);

    run_case("scale_switch", 1'b1, 1'b0, 1'b0);

    // A FIT write inside a window must leave that window's range alone. The
    // new range has KMIN above KMAX, which makes the next window quiet. ENABLE
    // is cleared first because the streamed case left a window open.
    reg_write(ADDR_CONTROL, 32'h0);
    wait_cycles(SETTLE);
    load_case("fit_range");
    configure_case();
    wait_cycles(SETTLE);
    plan_case(case_windows, 1'b0);
    plan_add(FLAG_QUIET, plan[0][0].a0, plan[0][0].b1, plan[0][0].a2, 1'b1);
    frames_sent = 0;
    fork
      send_frames(0, case_frames, 1'b0);
      begin
        wait (frames_sent == 4);
        reg_write(ADDR_FIT, 32'h0000_143C);
      end
    join
    send_frames(0, case_frames, 1'b0);
    wait_plan(case_limit(0));
    plan_commit();

    run_late_enable();
  endtask

  // SNAPSHOT AT A SLOT START
  // Capture phase of the cycle that the last rising clk edge began, counted
  // from the core reset release.
  function automatic int capture_phase();
    return int'((cycle - core_release_cycle - longint'(CAPTURE_LAG)) % longint'(SLOT));
  endfunction

  task automatic wait_phase(int phase);
    clk_step();
    while (capture_phase() != phase)
      clk_step();
  endtask

  // An ENABLE snapshot that reaches the core two cycles before a slot start
  // must open that slot to the frame waiting in a bank. The fabric clock is
  // held after the first two edges of a snapshot request, so that the
  // acknowledge edge can be placed late in the slot. A first late snapshot
  // clears ENABLE while a frame is being captured, and a second one sets it
  // on the edge that ends capture phase 1, one cycle before the frame's slot
  // takes its valid bit. The fabric clock then runs on from the placed edge,
  // off its 4 ns grid, so no fabric reset may follow in the same run.
  task automatic hold_fabric_after_request();
    wait_phase(4);
    fab_step();
    @(posedge fab_clk);
    #(DRIVE_DELAY) fab_run = 1'b0;
  endtask

  task automatic release_fabric(int phase);
    wait_phase(phase);
    fab_run = 1'b1;
    wait (fab_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic run_late_enable();
    start_case("tone_clean", "late_enable");
    plan_case(case_windows, 1'b0);
    frames_sent = 0;

    // first snapshot: ENABLE clear, acknowledged in capture phase 228
    wait_phase(40);
    reg_write(ADDR_CONTROL, 32'h0);
    if (capture_phase() > 200)
      fail($sformatf("ENABLE write ended in capture phase %0d", capture_phase()));
    hold_fabric_after_request();
    fork
      begin
        wait_phase(226);
        send_frame(0);
      end
      begin
        release_fabric(228);
        reg_write(ADDR_CONTROL, 32'h1);
      end
      begin
        // second snapshot: ENABLE set, acknowledged in capture phase 255
        wait_phase(228);
        hold_fabric_after_request();
        release_fabric(255);
      end
    join
    idle(case_spacing - 32);
    send_frames(1, case_frames - 1, 1'b0);
    wait_plan(case_limit(0));
    plan_commit();
  endtask

  task automatic run_core_reset();
    int offsets [$];
    longint post_delay = 0;

    // mid-traffic reset, with packets answered inside it
    traffic_start();
    wait_post(case_limit(case_window + 2));
    wait_cycles($urandom_range(3000, 200));
    fork
      core_reset($urandom_range(300, 150));
      begin
        wait_cycles(8);
        traffic_stop();
        stream_stop();
        reg_read(ADDR_ID);
        reg_read(ADDR_FIT);
        reg_read(ADDR_WINDOW);
      end
    join
    traffic_finish();
    run_case("tone_clean", 1'b0, 1'b0, 1'b0);

    // Minimum resets swept over the result transfer: at and after each
    // observed post, then before posts predicted from the delay between a
    // reset and the post that follows it.
    for (int offset = 0; offset < 26; offset++)
      offsets.push_back(offset);
    for (int offset = -8; offset < 0; offset++)
      offsets.push_back(offset);
    traffic_start();
    case_name = "reset_sweep";
    foreach (offsets[i]) begin
      longint target;
      if (offsets[i] >= 0) begin
        wait_post(case_limit(case_window + 2));
        post_delay = post_cycles[post_cycles.size() - 1] - core_release_cycle;
        target = post_cycles[post_cycles.size() - 1] + longint'(offsets[i]);
      end else
        target = core_release_cycle + post_delay + longint'(offsets[i]);
      while (cycle < target)
        clk_step();
      core_reset(CORE_RESET_MIN);
    end
    wait_post(case_limit(case_window + 2));
    traffic_finish();

    // streamed frames left a window open
    reg_write(ADDR_CONTROL, 32'h0);
    wait_cycles(SETTLE);
    run_case("fit_range", 1'b0, 1'b0, 1'b0);

    // A minimum reset, then a frame on the first cycle it allows. Capture waits
    // for the first snapshot after a core reset, so that frame is lost and the
    // case must still come out exact from the frames that follow it.
    load_case("tone_clean");
    configure_case();
    wait_cycles(SETTLE);
    core_reset(CORE_RESET_MIN);
    after_core_reset();
    plan_case(case_windows, 1'b0);
    send_frame(case_frames - 1);
    frames_sent--;
    idle(case_spacing - 32);
    send_frames(0, case_frames, 1'b0);
    wait_plan(case_limit(0));
    plan_commit();
  endtask

  task automatic run_fab_reset();
    longint slot_base;

    // mid-traffic fabric reset held across a post
    traffic_start();
    wait_post(case_limit(case_window + 2));
    wait_cycles($urandom_range(3000, 500));
    traffic_on = 1'b0;
    fork
      begin
        int posts_before = posts_seen;
        longint deadline = cycle + longint'(case_limit(case_window));
        clk_step();
        set_fab_rst(1'b0);
        while (posts_seen == posts_before && cycle < deadline)
          clk_step();
        if (posts_seen == posts_before)
          fail("no coefficient post in fabric reset");
        wait_cycles($urandom_range(100, 20));
        set_fab_rst(1'b1);
        shadow_reset();
      end
      traffic_stop();
    join
    wait_fab_exit();
    check_registers();
    traffic_finish();

    // Minimum fabric resets at every core cycle of a frame slot, each followed
    // by a request on the first cycle that cfg_ready allows.
    case_name = "fab_reset_sweep";
    slot_base = core_release_cycle + 6;
    for (int offset = 0; offset < SLOT; offset++) begin
      longint target = slot_base + ((cycle - slot_base) / longint'(SLOT) + 1) * longint'(SLOT) + longint'(offset);
      while (cycle < target)
        clk_step();
      fab_reset(FAB_RESET_MIN);
      wait_fab_exit();
      if (offset % 2 == 0)
        reg_read(8'(offset % 6));
      else
        reg_write(ADDR_CONTROL, 32'(offset % 3 == 0));
    end

    // the core went on counting windows through the fabric resets
    run_case("noise_mismatch", 1'b0, 1'b0, 1'b0);
  endtask

  // Both resets at their minimum from random traffic, then a case configured
  // from the first cycle that cfg_ready allows.
  task automatic both_reset_case(string name, int post_offset);
    traffic_start();
    wait_post(case_limit(case_window + 2));
    wait_cycles(post_offset);
    traffic_stop();
    fork
      both_reset();
      begin
        wait_cycles(8);
        stream_stop();
      end
    join
    wait_fab_exit();
    load_case(name);
    configure_case();
    traffic_finish();
    after_core_reset();
    play_case(case_windows, 1'b0, 1'b0);
  endtask

  task automatic run_both_reset();
    both_reset_case("tone_clean", $urandom_range(2000, 10));
    both_reset_case("fit_range", $urandom_range(30, 0));
  endtask

  // The power-up reset is the only one here, so the core fits the reset range.
  task automatic run_reset_fit();
    check_registers();
    run_case("quarter_reset", 1'b0, 1'b0, 1'b0);
    reg_read(ADDR_FIT);
  endtask

  // POST SPACING
  // One frame a slot from continuous beats. Frame 0 ends in capture phase 248
  // and frame 1 follows at once into the other bank. Every later frame starts
  // in capture phase 249, the first cycle after its bank is freed. The beats
  // between frames come while both banks are full and carry random data, which
  // the core must drop.
  task automatic stream_slots();
    input_stop = 1'b0;
    input_busy = 1'b1;
    wait_phase(FRAME_PHASE - 32);
    for (int frame = 0; frame < case_frames; frame++) begin
      for (int beat = 0; beat < 32; beat++) begin
        adc_valid = 1'b1;
        adc_data = beats[frame * 32 + beat];
        if (beat == 31)
          frame_end_ps.push_back(stamp_ps());
        clk_step();
      end
      frames_sent++;
      if (frame > 0) begin
        repeat (SLOT - 32) begin
          adc_data = noise_beat();
          clk_step();
        end
      end
    end
    while (!input_stop) begin
      adc_data = noise_beat();
      clk_step();
    end
    adc_valid = 1'b0;
    adc_data = noise_beat();
    input_busy = 1'b0;
  endtask

  // Post times come from simulation time rather than the cycle counter. The
  // simulator has been seen to skip one falling clk edge in the bench's
  // processes while the design ran on, which left the counter a cycle behind
  // the design for the rest of the run. A stamp on a falling edge counts as
  // before it, as the counter reads it there.
  function automatic longint clk_falls(longint ps);
    return (ps - 1) / clk_period_ps;
  endfunction

  function automatic longint release_cycles(longint ps);
    return clk_falls(ps) - clk_falls(core_release_ps);
  endfunction

  // first slot start at least 5 cycles after a frame's last beat, both
  // counted from the release
  function automatic longint frame_slot(longint last);
    longint first = longint'(SLOT_LAG);
    return first + (last + 5 - first + longint'(SLOT) - 1) / longint'(SLOT) * longint'(SLOT);
  endfunction

  function automatic longint window_slot(int window);
    return frame_slot(release_cycles(frame_end_ps[(window + 1) * case_window - 1]));
  endfunction

  function automatic void check_post_times();
    for (int i = 1; i < post_ps.size(); i++) begin
      longint spacing = release_cycles(post_ps[i]) - release_cycles(post_ps[i - 1]);
      if (spacing < longint'(POST_SPACING))
        fail($sformatf("posts %0d and %0d are %0d cycles apart, under %0d", i - 1, i, spacing, POST_SPACING));
    end

    for (int i = 0; i < post_ps.size(); i++) begin
      int window = post_window(0, i);
      longint latency;
      if (window < 0)
        continue;
      latency = release_cycles(post_ps[i]) - window_slot(window);
      $display("%s %s: window %0d posted %0d cycles after the slot start of its last frame", test_name, case_name,
               window, latency);
      if (latency != longint'(POST_LATENCY))
        fail($sformatf("window %0d posted %0d cycles after the slot start of its last frame, expected %0d", window,
                       latency, POST_LATENCY));
    end

    // Quiet windows post nothing, but their estimates keep the same time.
    for (int window = 0; window < estimate_ps.size() && window < plan_windows; window++) begin
      longint lag = release_cycles(estimate_ps[window]) - window_slot(window) - longint'(POST_LATENCY);
      $display("%s %s: window %0d estimate %0d cycles after its post time", test_name, case_name, window, lag);
      if (lag < longint'(ESTIMATE_LAG_MIN) || lag > longint'(ESTIMATE_LAG_MAX))
        fail($sformatf("window %0d estimate %0d cycles after its post time, expected %0d to %0d", window, lag,
                       ESTIMATE_LAG_MIN, ESTIMATE_LAG_MAX));
    end
  endfunction

  task automatic run_post_case(string name);
    load_case(name);
    core_reset(CORE_RESET_MIN + $urandom_range(16, 0));
    after_core_reset();
    configure_case();
    wait_cycles(SETTLE);
    plan_case(case_windows, 1'b0);
    frames_sent = 0;
    post_cycles.delete();
    post_ps.delete();
    estimate_ps.delete();
    frame_end_ps.delete();
    if (case_spacing == 0) begin
      fork
        stream_slots();
      join_none
      #0;
      wait_plan(case_limit(case_frames));
      stream_stop();
    end else begin
      send_frames(0, case_frames, 1'b0);
      wait_plan(case_limit(0));
    end
    plan_commit();
    check_post_times();
  endtask

  // power_r2 is a full fit with four normalization shifts and no quotient at
  // its limit, which is the longest solve, so it checks that no post is late.
  // The run starts with the reset fit range, before anything writes FIT,
  // because sign-off allows no further run.
  task automatic run_spacing();
    run_reset_fit();
    run_post_case("post_singular");
    run_post_case("post_limit");
    run_post_case("power_r2");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("cases=%s", case_root))
      case_root = {case_root, "/"};
    if (test_name == "core_reset")
      watchdog_cycles = 600000;

    // power-up reset of both domains
    repeat (40) clk_step();
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_release_ps = stamp_ps();
    set_fab_rst(1'b1);
    wait_fab_exit();
    repeat (8) clk_step();

    case (test_name)
      "workload":   run_workload();
      "tones": begin
        run_case("tone_skew", 1'b1, 1'b0, 1'b0);
        run_case("tone_clean", 1'b1, 1'b0, 1'b0);
        run_case("tones_mixed", 1'b1, 1'b0, 1'b0);
        run_case("pair_loaded", 1'b1, 1'b0, 1'b0);
      end
      "singular": begin
        run_case("tone_centred", 1'b1, 1'b0, 1'b0);
        run_case("quiet", 1'b0, 1'b1, 1'b0);
        run_case("quarter_leak", 1'b1, 1'b0, 1'b0);
        run_empty_fit();
        run_case("band_singular", 1'b1, 1'b0, 1'b0);
      end
      "noise": begin
        run_case("noise_mismatch", 1'b1, 1'b0, 1'b0, 288);
        run_case("fit_range", 1'b1, 1'b0, 1'b0);
      end
      "long":       run_case("noise_long", 1'b1, 1'b0, 1'b0);
      "saturation": begin
        run_case("saturation", 1'b1, 1'b0, 1'b1);
        run_case("saturation_split", 1'b1, 1'b0, 1'b1);
        run_case("power_t4", 1'b1, 1'b0, 1'b0);
        run_case("power_r2", 1'b1, 1'b0, 1'b0);
      end
      "config":     run_config();
      "window":     run_window();
      "core_reset": run_core_reset();
      "fab_reset":  run_fab_reset();
      "both_reset": run_both_reset();
      "reset_fit":  run_reset_fit();
      "spacing":    run_spacing();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // trailing posts or estimates
    wait_cycles(600);
    $display("%s ran %0d clk cycles", test_name, cycle);
`ifdef TICAL_BANK_PROBES
    $display("%s: %0d frames written to the spectrum banks, %0d read back", test_name, spectrum_frames,
             spectrum_reads);
    if (spectrum_probed != 2'b11)
      fail($sformatf("spectrum bank probes bound %b", spectrum_probed));
    else if (spectrum_reads == 0)
      fail("no frame was read back from the spectrum banks");
`endif
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule

`ifdef TICAL_BANK_PROBES
// Copies the pins of one spectrum SRAM into the bench.
module tical_tb_spectrum_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [6:0] addr_in
);

  int bank = -1;

  // The bank is read from the instance path, which is
  // dut.u_specbuf.u_bank0.u_ram in the RTL and dut.\u_u_specbuf.u_bank0.u_ram
  // in a flattened netlist.
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_bank0")
        bank = 0;
      if (path.substr(i, i + 6) == "u_bank1")
        bank = 1;
    end
    if (bank >= 0)
      tical_tb.spectrum_probed[bank] = 1'b1;
  end

  always @(negedge clk) begin
    if (bank >= 0) begin
      tical_tb.spectrum_ce[bank] = ce_in;
      tical_tb.spectrum_we[bank] = we_in;
      tical_tb.spectrum_addr[bank] = addr_in;
    end
  end

endmodule

bind fakeram7_128x64 tical_tb_spectrum_probe u_bench_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
`endif
