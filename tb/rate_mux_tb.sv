// Rate multiplexer unit testbench

`timescale 1ns/1ps

module rate_mux_tb;

  localparam real PULSE_LIMIT = 0.440;

  // Test mode sequence: capture wait after scan_en falls, and the gap from a rise of test_mode or scan_en
  // to the next scan_clk edge
  localparam real CAPTURE_WAIT = 120.0;
  localparam real SCAN_GAP = 50.0;
  localparam int  CAPTURE_PULSES = 2;
  localparam int  CAPTURES_PER_SESSION = 3;
  localparam int  LATE_CHANGE_ROUNDS = 24;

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

  // Name the sources that rose at a time
  function automatic string sources_at(realtime at);
    string names;
    names = "";
    if (near(fast_rise, at)) names = {names, " ck_fast"};
    if (near(slow_rise, at)) names = {names, " ck_slow"};
    if (near(scan_rise, at)) names = {names, " scan_clk"};
    if (near(pclk_rise, at)) names = {names, " pclk"};
    return (names == "") ? " no source" : names;
  endfunction

  // Capture state
  bit      capture_open = 1'b0;
  bit      capture_slow = 1'b0;
  int      capture_core = 0;
  int      capture_apb = 0;
  realtime capture_core_rise [CAPTURE_PULSES];
  realtime capture_apb_rise [CAPTURE_PULSES];
  realtime capture_core_end = -1.0;

  // Pulse widths at both roots
  realtime core_change = -1.0;
  realtime apb_change = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime apb_shortest_high = 1.0e9;
  realtime apb_shortest_low = 1.0e9;
  realtime capture_shortest_high = 1.0e9;
  realtime capture_shortest_low = 1.0e9;
  realtime capture_apb_shortest_high = 1.0e9;
  realtime capture_apb_shortest_low = 1.0e9;
  int root_edges = 0;
  bit measuring = 1'b0;

  // The count of capture edges rises 10 ps after each edge, so a capture pulse falls with a count of 1 or 2
  // and the second one rises with a count of 1.
  always @(core_clk) begin
    if (measuring && core_change >= 0.0 && !$isunknown(core_clk)) begin
      realtime width;
      width = $realtime - core_change;
      if (core_clk === 1'b0 && width < shortest_high) shortest_high = width;
      if (core_clk === 1'b1 && width < shortest_low) shortest_low = width;
      if (width < PULSE_LIMIT)
        fail($sformatf("%s pulse of %0.3f ns at the core root", pick(core_clk, "low", "high"), width));
      if (capture_open && scan_en === 1'b0) begin
        if (core_clk === 1'b0 && capture_core >= 1 && capture_core <= CAPTURE_PULSES && width < capture_shortest_high)
          capture_shortest_high = width;
        if (core_clk === 1'b1 && capture_core == 1 && width < capture_shortest_low) capture_shortest_low = width;
      end
    end
    if (measuring && $isunknown(core_clk)) fail("core root unknown");
    core_change = $realtime;
  end

  always @(apb_clk) begin
    if (measuring && apb_change >= 0.0 && !$isunknown(apb_clk)) begin
      realtime width;
      width = $realtime - apb_change;
      if (apb_clk === 1'b0 && width < apb_shortest_high) apb_shortest_high = width;
      if (apb_clk === 1'b1 && width < apb_shortest_low) apb_shortest_low = width;
      if (width < PULSE_LIMIT)
        fail($sformatf("%s pulse of %0.3f ns at the APB root", pick(apb_clk, "low", "high"), width));
      if (capture_open && scan_en === 1'b0) begin
        if (apb_clk === 1'b0 && capture_apb >= 1 && capture_apb <= CAPTURE_PULSES &&
            width < capture_apb_shortest_high)
          capture_apb_shortest_high = width;
        if (apb_clk === 1'b1 && capture_apb == 1 && width < capture_apb_shortest_low) capture_apb_shortest_low = width;
      end
    end
    if (measuring && $isunknown(apb_clk)) fail("APB root unknown");
    apb_change = $realtime;
  end

  always @(posedge core_clk) root_edges++;

  // Removal false path into the core reset synchronizer
  // In reduced mode the slow arm's start flag releases the set of release_stage at a ck_slow edge that also
  // clocks it. The second stage must then hold 1 with 1 at its D pin and keep it through the next root
  // edge, so that only the first stage can take the release on either edge.
  int slow_set_releases = 0;

  always @(posedge u_clock_control.core_reset_n) begin
    logic [1:0] stages;
    if (rst_n === 1'b1 && u_clock_control.slow_started === 1'b1 && near(slow_rise, $realtime)) begin
      stages = u_clock_control.u_core_reset.release_stage;
      @(posedge core_clk);
      @(negedge core_clk);
      slow_set_releases++;
      core_reset_set_removal: assert (stages === 2'b11 && u_clock_control.u_core_reset.release_stage[1] === 1'b1)
        else begin
          $error("release_stage %b at the release of its set on ck_slow, second stage %b after the next root edge",
                 stages, u_clock_control.u_core_reset.release_stage[1]);
          fail("core_reset_set_removal: second stage of the core reset synchronizer moved at a release on ck_slow");
        end
    end
  end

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

  // Switch-over and release times
  // Each figure is kept by the rate that the root ends on (0 ck_fast, 1 ck_slow). A switch is timed from
  // the rate_sel change, a release from the rise of rst_n.
  localparam int SWITCH_EDGE = 0;
  localparam int SWITCH_STATUS = 1;
  localparam int SWITCH_BUSY = 2;
  localparam int RELEASE_EDGE = 3;
  localparam int RELEASE_SAMPLED = 4;
  localparam int FIGURES = 5;
  localparam real RESET_LOW_MIN = 13.3;
  localparam real ROOT_GAP = 2.0;

  int      figure_count [FIGURES][2] = '{default: 0};
  realtime figure_low [FIGURES][2] = '{default: 0.0};
  realtime figure_high [FIGURES][2] = '{default: 0.0};
  realtime figure_sum [FIGURES][2] = '{default: 0.0};
  int      rise_edge_low [2] = '{99, 99};
  int      rise_edge_high [2] = '{0, 0};
  int      release_edges_low [2] = '{99, 99};
  int      release_edges_high [2] = '{0, 0};
  int      releases_untimed = 0;

  function automatic void note(int figure, bit slow, realtime value);
    if (figure_count[figure][slow] == 0 || value < figure_low[figure][slow]) figure_low[figure][slow] = value;
    if (figure_count[figure][slow] == 0 || value > figure_high[figure][slow]) figure_high[figure][slow] = value;
    figure_sum[figure][slow] += value;
    figure_count[figure][slow]++;
  endfunction

  function automatic realtime figure_mean(int figure, bit slow);
    return (figure_count[figure][slow] == 0) ? 0.0 : figure_sum[figure][slow] / figure_count[figure][slow];
  endfunction

  // Bounds from the Umeara-NX interface, sections 5 and 6
  function automatic realtime switch_bound(bit slow);
    return slow ? 19.0 : 23.0;
  endfunction

  function automatic realtime release_bound(bit slow);
    return slow ? 20.0 : 22.3;
  endfunction

  function automatic int release_edge_bound(bit slow);
    return slow ? 15 : 25;
  endfunction

  // seq_busy port register of an idle sequencer
  // With no run the sequencer loads core_rst | rate_busy at every root edge. Both come from core root flops,
  // so at the root edge they still hold the values that the port register samples.
  logic busy_port = 1'b1;
  always @(posedge core_clk) busy_port <= core_rst | rate_busy;

  int      fast_edges = 0;
  int      slow_edges = 0;
  realtime rst_fall = 0.0;
  always @(posedge ck_fast) fast_edges++;
  always @(posedge ck_slow) slow_edges++;
  always @(negedge rst_n) rst_fall = $realtime;

  bit      timing_open = 1'b0;
  bit      timing_release = 1'b0;
  bit      timing_slow = 1'b0;
  realtime timing_start = 0.0;
  int      timing_root_edges = 0;
  int      timing_source_start = 0;
  bit      timing_reset_seen = 1'b0;
  realtime new_edge_at = -1.0;
  bit      new_edge_source = 1'b0;
  string   new_edge_from = "";
  realtime root_previous = -1.0e9;
  realtime status_at = -1.0;
  realtime busy_low_at = -1.0;
  realtime released_at = -1.0;
  int      released_edges = 0;
  int      busy_rise_edge = 0;

  // Root edges of a timed switch or release
  // The new arm's first edge is the first one after a root gap of more than 1.5 ck_slow periods. Its source
  // is checked afterwards, because the two sources can rise within a picosecond of each other for a few
  // periods. After power-up and after test mode core_rst is still low when rst_n rises, and it sets only at
  // the second root edge, so an edge samples the release only if core_rst was high before it.
  always @(posedge core_clk) begin
    realtime at;
    realtime gap;
    logic    reset_sampled;
    bit      reset_seen;
    bit      open;
    at = $realtime;
    gap = at - root_previous;
    root_previous = at;
    reset_sampled = core_rst;
    reset_seen = timing_reset_seen;
    open = timing_open;
    #0.01;
    if (open && timing_open) begin
      timing_root_edges++;
      if (new_edge_at < 0.0 && gap > ROOT_GAP) begin
        new_edge_at = at;
        new_edge_source = near(timing_slow ? slow_rise : fast_rise, at);
        new_edge_from = sources_at(at);
      end
      if (busy_rise_edge == 0 && busy_port === 1'b1) busy_rise_edge = timing_root_edges;
      if (timing_release && reset_seen && released_at < 0.0 && reset_sampled === 1'b0) begin
        released_at = at;
        released_edges = (timing_slow ? slow_edges : fast_edges) - timing_source_start;
      end
      if (busy_low_at < 0.0 && busy_port === 1'b0 && (timing_release ? reset_seen : busy_rise_edge != 0))
        busy_low_at = at;
    end
  end

  always @(core_rst) if (timing_open && core_rst === 1'b1) timing_reset_seen = 1'b1;

  // STATUS shows the new rate once rate_running has turned and rate_busy is low
  always @(rate_running or rate_busy) begin
    if (timing_open && !timing_release && status_at < 0.0 && rate_running === timing_slow && rate_busy === 1'b0)
      status_at = $realtime;
  end

  function automatic void open_timing(bit is_release, bit slow);
    timing_release = is_release;
    timing_slow = slow;
    timing_start = $realtime;
    timing_root_edges = 0;
    timing_source_start = slow ? slow_edges : fast_edges;
    timing_reset_seen = core_rst === 1'b1;
    new_edge_at = -1.0;
    new_edge_source = 1'b0;
    status_at = -1.0;
    busy_low_at = -1.0;
    released_at = -1.0;
    released_edges = 0;
    busy_rise_edge = 0;
    timing_open = 1'b1;
  endfunction

  // Check a switch and keep its times
  function automatic void close_switch(string what);
    string   arm;
    realtime busy_low;
    timing_open = 1'b0;
    arm = pick(timing_slow, "ck_slow", "ck_fast");
    if (new_edge_at < 0.0 || status_at < 0.0 || busy_low_at < 0.0) begin
      fail($sformatf("%s to %s: switch not seen (%s root edge %0b, status %0b, seq_busy low %0b)", what, arm, arm,
                     new_edge_at >= 0.0, status_at >= 0.0, busy_low_at >= 0.0));
      return;
    end
    busy_low = busy_low_at - timing_start;
    note(SWITCH_EDGE, timing_slow, new_edge_at - timing_start);
    note(SWITCH_STATUS, timing_slow, status_at - timing_start);
    note(SWITCH_BUSY, timing_slow, busy_low);
    if (busy_rise_edge < rise_edge_low[timing_slow]) rise_edge_low[timing_slow] = busy_rise_edge;
    if (busy_rise_edge > rise_edge_high[timing_slow]) rise_edge_high[timing_slow] = busy_rise_edge;
    $display("%s", $sformatf({"[%0t] %s to %s: first %s root edge %0.3f ns, status %0.3f ns, ",
             "seq_busy high at root edge %0d, low %0.3f ns"}, $time, what, arm, arm, new_edge_at - timing_start,
             status_at - timing_start, busy_rise_edge, busy_low));
    if (!new_edge_source)
      fail($sformatf("%s to %s: first root edge after the gap came from%s", what, arm, new_edge_from));
    if (busy_rise_edge < 3 || busy_rise_edge > 4)
      fail($sformatf("%s to %s: seq_busy rose at root edge %0d after rate_sel changed, expected the third or fourth",
                     what, arm, busy_rise_edge));
    if (busy_low > switch_bound(timing_slow))
      fail($sformatf("%s to %s: seq_busy low %0.3f ns after rate_sel changed, bound %0.1f ns", what, arm, busy_low,
                     switch_bound(timing_slow)));
  endfunction

  // Check a release and keep its times
  // Only a reset held for the stated 13.3 ns is timed, because a shorter one need not stop the root.
  function automatic void close_release(string what, realtime low);
    string   arm;
    realtime released;
    timing_open = 1'b0;
    arm = pick(timing_slow, "ck_slow", "ck_fast");
    if (low < RESET_LOW_MIN) begin
      releases_untimed++;
      $display("[%0t] %s: rst_n low %0.3f ns, under %0.1f ns, release not timed", $time, what, low, RESET_LOW_MIN);
      return;
    end
    if (new_edge_at < 0.0 || released_at < 0.0 || busy_low_at < 0.0) begin
      fail($sformatf("%s on %s: release not seen (%s root edge %0b, reset sampled released %0b, seq_busy low %0b)",
                     what, arm, arm, new_edge_at >= 0.0, released_at >= 0.0, busy_low_at >= 0.0));
      return;
    end
    released = released_at - timing_start;
    note(RELEASE_EDGE, timing_slow, new_edge_at - timing_start);
    note(RELEASE_SAMPLED, timing_slow, released);
    if (released_edges < release_edges_low[timing_slow]) release_edges_low[timing_slow] = released_edges;
    if (released_edges > release_edges_high[timing_slow]) release_edges_high[timing_slow] = released_edges;
    $display("%s", $sformatf({"[%0t] %s on %s: rst_n low %0.1f ns, first root edge %0.3f ns, reset sampled ",
             "released %0.3f ns (%s edge %0d), seq_busy low %0.3f ns"}, $time, what, arm, low,
             new_edge_at - timing_start, released, arm, released_edges, busy_low_at - timing_start));
    if (!new_edge_source)
      fail($sformatf("%s on %s: first root edge after the release came from%s", what, arm, new_edge_from));
    if (released_edges > release_edge_bound(timing_slow))
      fail($sformatf("%s on %s: reset sampled released at %s edge %0d after rst_n rose, bound %0d", what, arm, arm,
                     released_edges, release_edge_bound(timing_slow)));
    if (released > release_bound(timing_slow))
      fail($sformatf("%s on %s: reset sampled released %0.3f ns after rst_n rose, bound %0.1f ns", what, arm,
                     released, release_bound(timing_slow)));
    if (!near(busy_low_at, released_at))
      fail($sformatf("%s on %s: seq_busy low %0.3f ns after rst_n rose, not at the edge that samples the release",
                     what, arm, busy_low_at - timing_start));
  endfunction

  // One PLL arm at a time
  // An arm starts only after its synchronizer has seen the other arm's enable low, so its first root edge
  // comes at least three of its own periods after the other arm's last one. A root edge within one period
  // of the other arm's last root edge means that both arms were open.
  realtime fast_root_rise = -1.0e9;
  realtime slow_root_rise = -1.0e9;
  int both_arms = 0;

  always @(posedge core_clk) begin
    realtime at;
    bit      functional;
    at = $realtime;
    functional = measuring && test_mode === 1'b0;
    #0.01;
    if (functional && near(fast_rise, at) && !near(slow_rise, at)) begin
      if (at - slow_root_rise < (slow_high_ps + slow_low_ps) / 1000.0) begin
        both_arms++;
        fail($sformatf("ck_fast edge at the core root %0.3f ns after a ck_slow edge there", at - slow_root_rise));
      end
      fast_root_rise = at;
    end else if (functional && near(slow_rise, at) && !near(fast_rise, at)) begin
      if (at - fast_root_rise < (fast_high_ps + fast_low_ps) / 1000.0) begin
        both_arms++;
        fail($sformatf("ck_slow edge at the core root %0.3f ns after a ck_fast edge there", at - fast_root_rise));
      end
      slow_root_rise = at;
    end
  end

  // Root edges in test mode
  // From 50 ns after test_mode rises, when the pclk arm has closed, only scan_clk may reach either root
  // while scan_en is high. With scan_en low the core root takes the capture arm and the APB root takes
  // pclk, and each is counted. scan_clk must never pass while scan_en or test_mode is low.
  realtime mode_rise = 0.0;
  always @(posedge test_mode) mode_rise = $realtime;
  int      shift_core = 0;
  int      shift_apb = 0;
  int      scan_leaks = 0;

  always @(posedge core_clk) begin
    realtime at;
    bit      scan_off;
    bit      shifting;
    bit      capturing;
    at = $realtime;
    scan_off = test_mode !== 1'b1 || scan_en !== 1'b1;
    shifting = !scan_off && at - mode_rise >= SCAN_GAP;
    capturing = capture_open && scan_en === 1'b0;
    #0.01;
    if (near(scan_rise, at) && scan_off) begin
      scan_leaks++;
      fail($sformatf("scan_clk edge at the core root with scan_en %b and test_mode %b", scan_en, test_mode));
    end
    if (shifting) begin
      if (near(scan_rise, at)) shift_core++;
      else fail($sformatf("core root edge from%s while shifting", sources_at(at)));
    end
    if (capturing) begin
      if (near(capture_slow ? slow_rise : fast_rise, at)) begin
        if (capture_core < CAPTURE_PULSES) capture_core_rise[capture_core] = at;
        capture_core++;
      end else begin
        fail($sformatf("core root edge from%s in a capture on %s", sources_at(at),
                       pick(capture_slow, "ck_slow", "ck_fast")));
      end
    end
  end

  always @(negedge core_clk) begin
    if (capture_open && capture_core == CAPTURE_PULSES && capture_core_end < 0.0) capture_core_end = $realtime;
  end

  always @(posedge apb_clk) begin
    realtime at;
    bit      scan_off;
    bit      shifting;
    bit      capturing;
    at = $realtime;
    scan_off = test_mode !== 1'b1 || scan_en !== 1'b1;
    shifting = !scan_off && at - mode_rise >= SCAN_GAP;
    capturing = capture_open && scan_en === 1'b0;
    #0.01;
    if (near(scan_rise, at) && scan_off) begin
      scan_leaks++;
      fail($sformatf("scan_clk edge at the APB root with scan_en %b and test_mode %b", scan_en, test_mode));
    end
    if (shifting) begin
      if (near(scan_rise, at)) shift_apb++;
      else fail($sformatf("APB root edge from%s while shifting", sources_at(at)));
    end
    if (capturing) begin
      if (near(pclk_rise, at)) begin
        if (capture_core_end < 0.0)
          fail($sformatf("APB root edge before the core's second capture pulse ended (%0d core pulses)",
                         capture_core));
        if (capture_apb < CAPTURE_PULSES) capture_apb_rise[capture_apb] = at;
        capture_apb++;
      end else begin
        fail($sformatf("APB root edge from%s in a capture", sources_at(at)));
      end
    end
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
    real     waited;
    realtime low;
    waited = 0.0;
    low = $realtime - rst_fall;
    rst_n = 1'b1;
    open_timing(1'b1, rate_sel);
    while (core_rst !== 1'b1 && waited < 200.0) begin
      #0.05;
      waited += 0.05;
    end
    if (core_rst !== 1'b1) fail($sformatf("%s: core reset never acted after rst_n rose", what));
    settle(rate_sel, what);
    close_release(what, low);
  endtask

  // Pulse scan_clk with scan_en high and count both roots
  task automatic shift(int cycles, string what);
    int core_before;
    int apb_before;
    core_before = shift_core;
    apb_before = shift_apb;
    repeat (cycles) begin
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
    #0.1;
    if (shift_core - core_before != cycles || shift_apb - apb_before != cycles)
      fail($sformatf("%s: %0d scan_clk pulses gave %0d core and %0d APB root edges", what, cycles,
                     shift_core - core_before, shift_apb - apb_before));
  endtask

  // One capture: scan_en low for the stated wait, then the re-arm wait with scan_en high
  int captures = 0;
  int capture_core_total = 0;
  int capture_apb_total = 0;
  realtime capture_done_latest [2] = '{0.0, 0.0};

  task automatic capture(bit slow, string what);
    realtime start;
    realtime period;
    realtime done;
    capture_slow = slow;
    capture_core = 0;
    capture_apb = 0;
    capture_core_end = -1.0;
    capture_open = 1'b1;
    #(rand_ns(0.0, 10.0));
    scan_en = 1'b0;
    start = $realtime;
    #(CAPTURE_WAIT);

    // Counts at the end of the stated wait
    if (capture_core != CAPTURE_PULSES)
      fail($sformatf("%s: %0d core root pulses from %s within %0.0f ns, expected %0d", what, capture_core,
                     pick(slow, "ck_slow", "ck_fast"), CAPTURE_WAIT, CAPTURE_PULSES));
    if (capture_apb != CAPTURE_PULSES)
      fail($sformatf("%s: %0d APB root pulses from pclk within %0.0f ns, expected %0d", what, capture_apb,
                     CAPTURE_WAIT, CAPTURE_PULSES));

    // Pulses on consecutive edges of their source, so the second captures at the real period
    period = slow ? (slow_high_ps + slow_low_ps) / 1000.0 : (fast_high_ps + fast_low_ps) / 1000.0;
    if (capture_core >= 2 && !near(capture_core_rise[1] - capture_core_rise[0], period))
      fail($sformatf("%s: core capture pulses %0.3f ns apart, the period is %0.3f ns", what,
                     capture_core_rise[1] - capture_core_rise[0], period));
    if (capture_apb >= 2 && !near(capture_apb_rise[1] - capture_apb_rise[0], 10.0))
      fail($sformatf("%s: APB capture pulses %0.3f ns apart, the period is 10 ns", what,
                     capture_apb_rise[1] - capture_apb_rise[0]));
    if (capture_apb >= 1) begin
      done = capture_apb_rise[capture_apb - 1] + 5.0 - start;
      if (done > capture_done_latest[slow]) capture_done_latest[slow] = done;
    end

    // scan_clk pulses that must not reach either root
    repeat (3) begin
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
    #(rand_ns(0.5, 4.5));
    scan_en = 1'b1;
    #(SCAN_GAP - 5.0 + rand_ns(0.0, 10.0));
    capture_open = 1'b0;
    if (capture_core != CAPTURE_PULSES || capture_apb != CAPTURE_PULSES)
      fail($sformatf("%s: %0d core and %0d APB root pulses by the end of the re-arm wait", what, capture_core,
                     capture_apb));
    $display("%s", $sformatf({"[%0t] %s on %s: %0d core pulses %0.3f ns apart, %0d APB pulses %0.3f ns after ",
             "the core's, done %0.1f ns after scan_en fell"}, $time, what, pick(slow, "ck_slow", "ck_fast"),
             capture_core,
             (capture_core >= 2) ? capture_core_rise[1] - capture_core_rise[0] : 0.0, capture_apb,
             (capture_apb >= 1 && capture_core_end >= 0.0) ? capture_apb_rise[0] - capture_core_end : 0.0,
             (capture_apb >= 1) ? capture_apb_rise[capture_apb - 1] + 5.0 - start : 0.0));
    captures++;
    capture_core_total += capture_core;
    capture_apb_total += capture_apb;
  endtask

  // Leave test mode under both resets, presetn low for 80 ns after test_mode falls
  task automatic leave_test_mode();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(rand_ns(20.0, 30.0));
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(80.0 + rand_ns(0.0, 10.0));
    if (apb_rst !== 1'b1) fail("APB reset not asserted 80 ns after test_mode fell");
    presetn = 1'b1;
    #(rand_ns(5.0, 10.0));
  endtask

  // Test mode entered in reset, load, captures and unloads, test mode left in reset
  // rate_sel turns to the other arm during the load. The capture arm stays the one chosen at the release,
  // and the root restarts on the other arm after test mode.
  task automatic capture_session(bit slow);
    string   arm;
    realtime entered;
    arm = pick(slow, "ck_slow", "ck_fast");
    #(rand_ns(0.0, 5.0));
    rst_n = 1'b0;
    #(rand_ns(2.0, 20.0));
    rate_sel = slow;
    #(rand_ns(20.0, 30.0));
    scan_en = 1'b1;
    test_mode = 1'b1;
    entered = $realtime;
    #(rand_ns(1.0, 5.0));
    rst_n = 1'b1;
    #(entered + SCAN_GAP - 5.0 + rand_ns(0.0, 10.0) - $realtime);
    fork
      shift(20 + rand32() % 20, $sformatf("load before the captures on %s", arm));
      begin
        #(rand_ns(20.0, 150.0));
        rate_sel = ~slow;
      end
    join
    for (int pattern = 0; pattern < CAPTURES_PER_SESSION; pattern++) begin
      capture(slow, $sformatf("capture %0d", captures));
      shift(20 + rand32() % 20, $sformatf("unload after capture %0d", captures - 1));
    end
    leave_test_mode();
    reset_release($sformatf("after the captures on %s", arm));
  endtask

  // Rising edge of a source, the first after a time and then further periods on
  function automatic realtime rise_after(bit slow, realtime at, int periods);
    longint phase;
    longint period;
    longint count;
    phase = slow ? slow_phase_ps : fast_phase_ps;
    period = slow ? slow_high_ps + slow_low_ps : fast_high_ps + fast_low_ps;
    count = (longint'(at * 1000.0) - phase) / period + 1;
    if (count < 0) count = 0;
    return (phase + (count + periods) * period) / 1000.0;
  endfunction

  // rst_n low across one ck_slow edge and between two ck_fast edges
  int late_change_placed = 0;

  task automatic slow_only_pulse(realtime slow_edge, output bit placed);
    realtime fast_next;
    realtime low;
    realtime high;
    realtime fall;
    realtime rise;
    fast_next = rise_after(1'b0, slow_edge, 0);
    low = fast_next - (fast_high_ps + fast_low_ps) / 1000.0 + 0.02;
    high = fast_next - 0.02;
    if (low < slow_edge - 0.3) low = slow_edge - 0.3;
    if (high > slow_edge + 0.3) high = slow_edge + 0.3;
    placed = low < slow_edge - 0.01 && high > slow_edge + 0.01;
    if (!placed) return;
    fall = rand_ns(low, slow_edge - 0.01);
    rise = rand_ns(slow_edge + 0.01, high);
    #(fall - $realtime);
    rst_n = 1'b0;
    #(rise - fall);
    rst_n = 1'b1;
  endtask

  // Release on ck_slow with rate_sel back at ck_fast before the slow arm is seen
  // rate_sel falls after the choice has been taken in reset and before the slow arm starts, so the choice
  // flips as soon as the slow arm is seen. An rst_n pulse that only the ck_slow synchronizer samples then
  // stops the slow arm for one edge, and it starts again on the old choice, which it still sees for two or
  // three of its edges. The fast arm must still be waiting out the hold on its choice at that point.
  task automatic late_change(int round);
    realtime release_time;
    realtime slow_start;
    realtime change;
    bit      placed;
    #(rand_ns(0.0, 5.0));
    rst_n = 1'b0;
    rate_sel = 1'b1;
    #(rand_ns(15.0, 25.0));
    rst_n = 1'b1;
    release_time = $realtime;
    slow_start = rise_after(1'b1, release_time, 5);
    change = rand_ns(rise_after(1'b0, release_time, 3), slow_start - 0.2);
    fork
      begin
        #(change - $realtime);
        rate_sel = 1'b0;
      end
      slow_only_pulse(rise_after(1'b1, release_time, 2 + rand32() % 2), placed);
    join
    if (placed) late_change_placed++;
    settle(1'b0, $sformatf("late change round %0d", round));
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
      open_timing(1'b0, rate_sel);
      settle(rate_sel, $sformatf("switch %0d", switches));
      close_switch($sformatf("switch %0d", switches));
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
        // Each arm stops six of its own edges after rst_n falls, 8 ns for ck_slow; a
        // change of rate_sel in the reset may start the other arm until then
        if ($realtime - rst_fall < 9.0) #(9.0 - ($realtime - rst_fall));
        edges_before = root_edges;
        #3.0;
        if (root_edges != edges_before) fail($sformatf("reset round %0d: root still running in reset", round));
        if (core_rst !== 1'b1) fail($sformatf("reset round %0d: core reset not asserted", round));
      end
      reset_release($sformatf("reset round %0d", round));
    end
    $display("[%0t] core resets done", $time);

    // Late choice changes at the release
    for (int round = 0; round < LATE_CHANGE_ROUNDS; round++) late_change(round);
    $display("[%0t] late change: %0d rounds, %0d with the reset pulse placed, both arms at the root %0d times",
             $time, LATE_CHANGE_ROUNDS, late_change_placed, both_arms);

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
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(SCAN_GAP - 5.0);
    shift(6, "shift in reset");
    #2.0;
    leave_test_mode();
    reset_release("after test mode");
    $display("[%0t] test mode entered and left under reset", $time);

    // Captures on both arms, in random order
    begin
      bit first;
      first = rand32() % 2;
      capture_session(first);
      capture_session(~first);
    end
    $display("[%0t] %0d captures done", $time, captures);

    $display("captures: %0d, core root pulses %0d, APB root pulses %0d, %s: %0d", captures, capture_core_total,
             capture_apb_total, "scan_clk edges at a root with scan_en 0", scan_leaks);
    $display("captures: last APB pulse ended at most %0.1f ns (ck_fast) and %0.1f ns (ck_slow) after %s, wait %0.0f ns",
             capture_done_latest[0], capture_done_latest[1], "scan_en fell", CAPTURE_WAIT);
    $display("%s", $sformatf({"shortest root pulses: core high %0.3f ns, low %0.3f ns; APB high %0.3f ns, ",
             "low %0.3f ns (limit %0.3f ns)"}, shortest_high, shortest_low, apb_shortest_high, apb_shortest_low,
             PULSE_LIMIT));
    $display("shortest capture pulses at the core root: high %0.3f ns, low between them %0.3f ns",
             capture_shortest_high, capture_shortest_low);
    $display("shortest capture pulses at the APB root: high %0.3f ns, low between them %0.3f ns",
             capture_apb_shortest_high, capture_apb_shortest_low);

    // Switch-over and release summary
    $display("switches: %0d to ck_slow and %0d to ck_fast, seq_busy high at root edge %0d to %0d and %0d to %0d",
             figure_count[SWITCH_BUSY][1], figure_count[SWITCH_BUSY][0], rise_edge_low[1], rise_edge_high[1],
             rise_edge_low[0], rise_edge_high[0]);
    for (int slow = 1; slow >= 0; slow--) begin
      string arm;
      arm = pick(slow, "ck_slow", "ck_fast");
      if (figure_count[SWITCH_BUSY][slow] == 0) fail($sformatf("no switch to %s timed", arm));
      $display("%s", $sformatf({"switch to %s (min/mean/max): first %s root edge %0.3f/%0.3f/%0.3f ns, ",
               "status %0.3f/%0.3f/%0.3f ns, seq_busy low %0.3f/%0.3f/%0.3f ns (bound %0.1f ns)"}, arm, arm,
               figure_low[SWITCH_EDGE][slow], figure_mean(SWITCH_EDGE, slow), figure_high[SWITCH_EDGE][slow],
               figure_low[SWITCH_STATUS][slow], figure_mean(SWITCH_STATUS, slow), figure_high[SWITCH_STATUS][slow],
               figure_low[SWITCH_BUSY][slow], figure_mean(SWITCH_BUSY, slow), figure_high[SWITCH_BUSY][slow],
               switch_bound(slow)));
    end
    for (int slow = 0; slow <= 1; slow++) begin
      string arm;
      arm = pick(slow, "ck_slow", "ck_fast");
      if (figure_count[RELEASE_SAMPLED][slow] == 0) fail($sformatf("no release on %s timed", arm));
      $display("%s", $sformatf({"release on %s (min/max of %0d): first root edge %0.3f/%0.3f ns, reset sampled ",
               "released %0.3f/%0.3f ns at %s edge %0d/%0d (bound %0.1f ns, edge %0d)"}, arm,
               figure_count[RELEASE_SAMPLED][slow], figure_low[RELEASE_EDGE][slow], figure_high[RELEASE_EDGE][slow],
               figure_low[RELEASE_SAMPLED][slow], figure_high[RELEASE_SAMPLED][slow], arm, release_edges_low[slow],
               release_edges_high[slow], release_bound(slow), release_edge_bound(slow)));
    end
    $display("releases not timed, rst_n low under %0.1f ns: %0d", RESET_LOW_MIN, releases_untimed);
    if (slow_set_releases == 0) fail("no release of the core reset set at a ck_slow edge");
    $display("release of the core reset set at a ck_slow edge: %0d, checked by core_reset_set_removal",
             slow_set_releases);
    $display("synchronizer model: hold %0d%%, %0d first-stage changes held for one more edge",
             umeara_sync_settle_pkg::hold_percent, umeara_sync_settle_pkg::holds);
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
