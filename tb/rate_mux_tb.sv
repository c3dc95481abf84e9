// Rate multiplexer unit testbench

`timescale 1ns/1ps

module rate_mux_tb;

  localparam real PULSE_LIMIT = 0.440;

  logic ck_fast = 1'b0;
  logic ck_slow = 1'b0;
  logic scan_clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rate_sel = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_idle = 1'b1;
  wire  core_clk;
  wire  apb_clk;
  wire  core_rst;
  wire  apb_rst;
  wire  rate_current;
  wire  rate_running;
  wire  rate_busy;
  wire  rate_deferred;

  umeara_clock_control u_clock_control (
    .ck_fast       (ck_fast),
    .ck_slow       (ck_slow),
    .scan_clk      (scan_clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .rate_sel      (rate_sel),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_idle     (core_idle),
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst      (core_rst),
    .apb_rst       (apb_rst),
    .rate_current  (rate_current),
    .rate_running  (rate_running),
    .rate_busy     (rate_busy),
    .rate_deferred (rate_deferred)
  );

  int unsigned seed = 1;
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;
  int failures = 0;
  bit setup_done = 1'b0;

  function automatic logic [31:0] rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic real rand_ns(real low, real high);
    return low + (high - low) * real'(rand32() % 10000) / 10000.0;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("BENCH FAIL [%0t] %s", $time, message);
  endfunction

  function automatic string pick(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  // Edge times match within a picosecond
  function automatic bit near(realtime a, realtime b);
    return (a - b) < 0.0015 && (b - a) < 0.0015;
  endfunction

  // Sources with 50% duty
  int fast_high_ps = 444;
  int fast_low_ps = 445;
  int slow_high_ps = 666;
  int slow_low_ps = 667;
  int fast_phase_ps, slow_phase_ps, pclk_phase_ps;

  initial begin : fast_clock
    wait (setup_done);
    #(fast_phase_ps / 1000.0);
    forever begin
      ck_fast = 1'b1;
      #(fast_high_ps / 1000.0);
      ck_fast = 1'b0;
      #(fast_low_ps / 1000.0);
    end
  end

  initial begin : slow_clock
    wait (setup_done);
    #(slow_phase_ps / 1000.0);
    forever begin
      ck_slow = 1'b1;
      #(slow_high_ps / 1000.0);
      ck_slow = 1'b0;
      #(slow_low_ps / 1000.0);
    end
  end

  initial begin : apb_clock
    wait (setup_done);
    #(pclk_phase_ps / 1000.0);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  realtime fast_rise = -1.0;
  realtime slow_rise = -1.0;
  realtime scan_rise = -1.0;
  realtime pclk_rise = -1.0;
  always @(posedge ck_fast) fast_rise = $realtime;
  always @(posedge ck_slow) slow_rise = $realtime;
  always @(posedge scan_clk) scan_rise = $realtime;
  always @(posedge pclk) pclk_rise = $realtime;

  // Pulse widths at the core root
  realtime last_change = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int root_edges = 0;
  bit measuring = 1'b0;

  always @(core_clk) begin
    if (measuring && last_change >= 0.0 && !$isunknown(core_clk)) begin
      realtime width;
      width = $realtime - last_change;
      if (core_clk === 1'b0 && width < shortest_high) shortest_high = width;
      if (core_clk === 1'b1 && width < shortest_low) shortest_low = width;
      if (width < PULSE_LIMIT)
        fail($sformatf("%s pulse of %0.3f ns at the core root", pick(core_clk, "low", "high"), width));
    end
    if (measuring && $isunknown(core_clk)) fail("core root unknown");
    last_change = $realtime;
  end

  always @(posedge core_clk) root_edges++;

  // Check that the root runs the chosen source
  realtime root_rise = -1.0;
  int other_edges = 0;
  bit expect_slow = 1'b0;
  bit checking_source = 1'b0;

  always @(posedge core_clk) begin
    root_rise = $realtime;
    #0.01;
    if (checking_source && !near(expect_slow ? slow_rise : fast_rise, $realtime - 0.01)) other_edges++;
  end

  task automatic check_source(bit slow, int edges, string what);
    int missing;
    int seen;
    missing = 0;
    seen = 0;
    repeat (edges) begin
      if (slow) @(posedge ck_slow);
      else @(posedge ck_fast);
      #0.05;
      if (!near((slow ? slow_rise : fast_rise), $realtime - 0.05)) fail("source edge bookkeeping");
      if (!near(root_rise, $realtime - 0.05)) missing++;
      else seen++;
    end
    if (missing != 0)
      fail($sformatf("%s: root missed %0d of %0d %s edges", what, missing, edges, pick(slow, "ck_slow", "ck_fast")));
    if (other_edges != 0)
      fail($sformatf("%s: root gave %0d edges not on %s", what, other_edges, pick(slow, "ck_slow", "ck_fast")));
  endtask

  task automatic settle(bit slow, string what);
    real waited;
    waited = 0.0;
    while ((rate_busy !== 1'b0 || rate_current !== slow || rate_running !== slow || core_rst !== 1'b0) &&
           waited < 3000.0) begin
      #0.1;
      waited += 0.1;
    end
    if (waited >= 3000.0)
      fail($sformatf("%s: no settled root after 3 us (busy %b current %b running %b reset %b)", what, rate_busy,
                     rate_current, rate_running, core_rst));
    repeat (4) @(posedge core_clk);
    expect_slow = slow;
    other_edges = 0;
    checking_source = 1'b1;
    check_source(slow, 24, what);
    checking_source = 1'b0;
  endtask

  // Power-up and reset release
  task automatic reset_release(string what);
    bit reset_seen;
    real waited;
    reset_seen = 1'b0;
    waited = 0.0;
    rst_n = 1'b1;
    while (core_rst !== 1'b1 && waited < 200.0) begin
      #0.05;
      waited += 0.05;
    end
    if (core_rst !== 1'b1) fail($sformatf("%s: core reset never acted after rst_n rose", what));
    settle(rate_sel, what);
  endtask

  // Main sequence
  initial begin
    int switches;
    void'($value$plusargs("seed=%d", seed));
    random_state = {seed * 32'h9E3779B9 + 32'h7F4A7C15, ~seed ^ 32'h85EBCA6B};
    for (int i = 0; i < 8; i++) void'(rand32());
    fast_phase_ps = rand32() % 889;
    slow_phase_ps = rand32() % 1333;
    pclk_phase_ps = rand32() % 10000;
    $display("[%0t] rate multiplexer bench, seed %0d, phases %0d/%0d/%0d ps", $time, seed, fast_phase_ps,
             slow_phase_ps, pclk_phase_ps);
    setup_done = 1'b1;

    rate_sel = rand32() % 2;
    #(rand_ns(40.0, 60.0));
    presetn = 1'b1;
    #(rand_ns(0.0, 10.0));
    measuring = 1'b1;
    reset_release("power-up");
    $display("[%0t] root running on %s after power-up", $time, pick(rate_sel, "ck_slow", "ck_fast"));

    // Switches at random phase
    for (switches = 0; switches < 16; switches++) begin
      #(rand_ns(0.0, 20.0));
      rate_sel = ~rate_sel;
      settle(rate_sel, $sformatf("switch %0d", switches));
    end
    $display("[%0t] %0d switches done", $time, switches);

    // Bouncing select
    for (int round = 0; round < 12; round++) begin
      int bounces;
      bounces = 1 + rand32() % 6;
      for (int b = 0; b < bounces; b++) begin
        rate_sel = ~rate_sel;
        #(rand_ns(0.1, 6.0));
      end
      settle(rate_sel, $sformatf("bounce round %0d", round));
    end
    $display("[%0t] bouncing select done", $time);

    // Core resets at random phase
    for (int round = 0; round < 12; round++) begin
      int edges_before;
      real hold;
      #(rand_ns(0.0, 5.0));
      rst_n = 1'b0;
      hold = (round % 3 == 0) ? rand_ns(0.2, 4.0) : rand_ns(12.0, 40.0);
      if (rand32() % 2) begin
        #(rand_ns(0.0, hold));
        rate_sel = ~rate_sel;
        #(hold / 2.0);
      end else begin
        #(hold);
      end
      if (hold > 12.0) begin
        edges_before = root_edges;
        #3.0;
        if (root_edges != edges_before) fail($sformatf("reset round %0d: root still running in reset", round));
        if (core_rst !== 1'b1) fail($sformatf("reset round %0d: core reset not asserted", round));
      end
      reset_release($sformatf("reset round %0d", round));
    end
    $display("[%0t] core resets done", $time);

    // APB root and its reset
    repeat (3) begin
      #(rand_ns(0.0, 10.0));
      presetn = 1'b0;
      #(rand_ns(1.0, 30.0));
      if (apb_rst !== 1'b1 && !$isunknown(apb_rst)) begin
        repeat (3) @(posedge pclk);
        if (apb_rst !== 1'b1) fail("APB reset not asserted");
      end
      presetn = 1'b1;
      repeat (5) @(posedge pclk);
      if (apb_rst !== 1'b0) fail("APB reset not released");
    end
    repeat (8) begin
      @(posedge apb_clk);
      #0.01;
      if (!near(pclk_rise, $realtime - 0.01)) fail("APB root edge not on pclk");
    end

    // Test mode entered and left under reset
    rst_n = 1'b0;
    #30.0;
    test_mode = 1'b1;
    #2.0;
    fork
      repeat (6) begin
        #5.0 scan_clk = 1'b1;
        #5.0 scan_clk = 1'b0;
      end
      repeat (6) begin
        @(posedge core_clk);
        #0.01;
        if (!near(scan_rise, $realtime - 0.01)) fail("core root edge not on scan_clk in test mode");
      end
      repeat (6) begin
        @(posedge apb_clk);
        #0.01;
        if (!near(scan_rise, $realtime - 0.01)) fail("APB root edge not on scan_clk in test mode");
      end
    join
    #2.0;
    test_mode = 1'b0;
    #10.0;
    reset_release("after test mode");
    $display("[%0t] test mode entered and left under reset", $time);

    $display("shortest root pulses: high %0.3f ns, low %0.3f ns (limit %0.3f ns)", shortest_high, shortest_low,
             PULSE_LIMIT);
    $display("duty-cycle assumption: ck_fast %0d/%0d ps and ck_slow %0d/%0d ps high/low, 50%% duty sources",
             fast_high_ps, fast_low_ps, slow_high_ps, slow_low_ps);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    fail("watchdog");
    $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
