// Umeara-NX top-level testbench

`timescale 1ns/1ps

// Window-16 derivative when included by its own top (umeara_nx_w16_tb), and umeara_nx at window 4 when
// included by umeara_nx_w4_tb
`ifdef UMEARA_NX_W16
module umeara_nx_w16_tb;

  localparam int    REPL_WINDOW = 16;
  localparam string CASE_FOLDER = "tests/cases_w16/";
`elsif UMEARA_NX_W4
module umeara_nx_w4_tb;

  localparam int    REPL_WINDOW = 4;
  localparam string CASE_FOLDER = "tests/cases_w4/";
`else
module umeara_nx_tb;

  localparam int    REPL_WINDOW = 8;
  localparam string CASE_FOLDER = "tests/cases/";
`endif

  localparam int REPL_BITS = $clog2(REPL_WINDOW);
  localparam int MACROS = 12 + 2 * REPL_BITS;
  localparam logic [17:0] BEYOND_MACROS = 18'(32'h2000 * MACROS);
  localparam int WORDS = 256;
  localparam int CASE_STEPS = 1024;

  localparam logic [17:0] CTRL_ADDR       = 18'h3F000;
  localparam logic [17:0] STATUS_ADDR     = 18'h3F004;
  localparam logic [17:0] SCHED_LEN_ADDR  = 18'h3F008;
  localparam logic [17:0] CLUSTER_EN_ADDR = 18'h3F00C;
  localparam logic [17:0] ERRORS_ADDR     = 18'h3F010;
  localparam logic [17:0] ID_ADDR         = 18'h3F014;
  localparam logic [31:0] ID_VALUE        = {24'h554E58, 4'(REPL_BITS - 3), 4'h1};

  localparam logic [3:0] STRAY_STROBE   = 4'b0001;
  localparam logic [3:0] START_REFUSED  = 4'b0010;
  localparam logic [3:0] RATE_DEFERRED  = 4'b0100;
  localparam logic [3:0] COMMIT_REFUSED = 4'b1000;

  localparam int MODE_OFF    = 0;
  localparam int MODE_STRICT = 1;
  localparam int MODE_QUIET  = 2;
  localparam int MODE_RESET  = 3;

  localparam int TRAFFIC_NONE   = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_CASE   = 2;

  localparam int OKAY   = 0;
  localparam int REFUSE = 1;
  localparam int EITHER = 2;

  // Ports of the design
  logic         ck_fast = 1'b0;
  logic         ck_slow = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         rate_sel = 1'b0;
  logic         seq_run = 1'b0;
  wire          seq_busy;
  logic [255:0] net_data = '0;
  logic         net_strobe = 1'b0;
  wire  [511:0] land_data;
  wire  [15:0]  land_we;
  wire  [7:0]   land_step;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [17:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

`ifdef UMEARA_NX_W16
  umeara_nx_w16 dut (
`elsif UMEARA_NX_W4
  umeara_nx #(.REPL_WINDOW (4)) dut (
`else
  umeara_nx dut (
`endif
    .ck_fast     (ck_fast),
    .ck_slow     (ck_slow),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .rate_sel    (rate_sel),
    .seq_run     (seq_run),
    .seq_busy    (seq_busy),
    .net_data    (net_data),
    .net_strobe  (net_strobe),
    .land_data   (land_data),
    .land_we     (land_we),
    .land_step   (land_step),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run options
  string       test_name = "workload";
  int unsigned seed = 1;
  real         fast_period = 0.8889;
  real         slow_period = 1.3333;
  real         pclk_period = 10.0;
  real         watchdog_ns = 400000.0;
  bit          setup_done = 1'b0;

  // Bench random source, the same in every simulator
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic real rand_ns(real low, real high);
    return low + (high - low) * real'(rand32() % 10000) / 10000.0;
  endfunction

  function automatic logic [255:0] rand256();
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++) value[32*lane +: 32] = rand32();
    return value;
  endfunction

  function automatic string pick(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  // Seeds, one for each listed test (+seed=12,13)
  string seed_list = "1";

  function automatic int unsigned next_seed();
    int comma;
    int unsigned value;
    comma = seed_list.len();
    for (int i = 0; i < seed_list.len(); i++) begin
      if (seed_list[i] == ",") begin
        comma = i;
        break;
      end
    end
    value = seed_list.substr(0, comma - 1).atoi();
    seed_list = (comma < seed_list.len()) ? seed_list.substr(comma + 1, seed_list.len() - 1) : "";
    return value;
  endfunction

  function automatic void reseed(int unsigned value);
    random_state = {value * 32'h9E3779B9 + 32'h7F4A7C15, ~value ^ 32'h85EBCA6B};
    if (random_state == 64'h0) random_state = 64'h1;
    for (int i = 0; i < 8; i++) void'(rand32());
  endfunction

  // Failure bookkeeping
  int  failures = 0;
  longint cycle = 0;

  task automatic finish_run();
    $display("[%0t] %s: %0d core cycles, %0d failures", $time, test_name, cycle, failures);
    $display("[%0t] %0d landings checked against the 6-cycle bound, longest %0d cycles", $time, latency_checked,
             latency_longest);
    $display("[%0t] %0d macro enable changes judged, %0d off a clock edge", $time, macro_enable_faults::judged,
             macro_enable_faults::count);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("BENCH FAIL [%0t] cycle %0d: %s", $time, cycle, message);
  endfunction

  // Macro enable faults, which the macro model's checkers collect, one failure for each time step that has any
  always @(macro_enable_faults::count) begin
    #0.001;
    if (macro_enable_faults::messages.size() > 0) begin
      int macros;
      macros = macro_enable_faults::messages.size();
      foreach (macro_enable_faults::messages[i]) $display("[%0t] %s", $time, macro_enable_faults::messages[i]);
      fail($sformatf("%0d macro enable changes off a clock edge, first %s", macros,
                     macro_enable_faults::messages[0]));
      macro_enable_faults::messages.delete();
    end
  end

  always @(failures) begin
    if (failures >= 20) begin
      $display("[%0t] too many failures, stopping", $time);
      finish_run();
    end
  end

  // Clocks
  int fast_high_ps, fast_low_ps, slow_high_ps, slow_low_ps, pclk_high_ps, pclk_low_ps;
  int fast_phase_ps, slow_phase_ps, pclk_phase_ps;
  realtime fast_rise = 0.0;
  realtime slow_rise = 0.0;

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
      #(pclk_high_ps / 1000.0);
      pclk = 1'b0;
      #(pclk_low_ps / 1000.0);
    end
  end

  always @(posedge ck_fast) fast_rise = $realtime;
  always @(posedge ck_slow) slow_rise = $realtime;

  // Bench copy of the schedule and staging register
  logic [255:0] schedule [MACROS][WORDS];
  logic [255:0] staging_model;

  // Committed case data
  logic [31:0]  case_params [4];
  logic [255:0] case_schedule [MACROS*WORDS];
  logic [259:0] case_inputs [CASE_STEPS];
  logic [535:0] case_expected [CASE_STEPS];
  int           case_steps = 0;
  bit           case_armed = 1'b0;
  bit           case_started = 1'b0;
  longint       case_edge = 0;
  int           case_checked = 0;
  longint       in_bits = 0;
  longint       landed_bits = 0;

  // Step model of the data path
  function automatic logic [511:0] land_model(input logic [255:0] net, input int word);
    logic [255:0] stage_in;
    logic [255:0] stage_out;
    logic [255:0] shuffled;
    logic [512*REPL_BITS-1:0] repl_select;
    logic [511:0] result;
    logic [63:0] field;
    stage_in = net;
    for (int stage = 0; stage < 3; stage++) begin
      for (int switch_index = 0; switch_index < 16; switch_index++) begin
        field = schedule[4*stage + switch_index/4][word][64*(switch_index%4) +: 64];
        for (int output_index = 0; output_index < 16; output_index++)
          stage_out[16*switch_index + output_index] = stage_in[16*switch_index + int'(field[4*output_index +: 4])];
      end
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < 16; j++)
          shuffled[16*j + i] = stage_out[16*i + j];
      stage_in = (stage < 2) ? shuffled : stage_out;
    end
    for (int r = 0; r < 2 * REPL_BITS; r++) repl_select[256*r +: 256] = schedule[12 + r][word];
    for (int q = 0; q < 512; q++)
      result[q] = stage_in[REPL_WINDOW*(q/(2*REPL_WINDOW)) + int'(repl_select[REPL_BITS*q +: REPL_BITS])];
    return result;
  endfunction

  // Sequencer and pipeline model
  int          mode = MODE_OFF;
  bit          view_slow = 1'b0;
  bit          model_run_q = 1'b1;
  bit          model_run_prev = 1'b1;
  bit          model_running = 1'b0;
  int          model_counter = 0;
  int          model_sched_len = 256;
  logic [15:0] model_cluster_en = 16'hFFFF;
  bit          model_rate_busy = 1'b0;
  bit          pos_valid [9];
  logic [7:0]  pos_index [9];
  bit          pos_strobe [9];
  logic [255:0] pos_data [9];
  int          idle_edges = 3;
  longint      run_edge = 0;
  int          start_decisions = 0;
  bit          last_start_accepted = 1'b0;
  int          steps_landed = 0;
  int          strobes_landed = 0;
  int          top_steps_landed = 0;
  int          step_wraps_landed = 0;
  logic [7:0]  last_landed_step = 8'h0;
  logic [3:0]  errors_must = 4'h0;
  logic [3:0]  errors_may = 4'h0;
  bit          reset_latched = 1'b0;
  bit          reset_settled = 1'b0;
  bit          core_outputs_checked = 1'b0;
  longint      latency_edge [$];
  int          latency_checked = 0;
  longint      latency_longest = 0;

  // Stimulus state
  bit          seq_run_request = 1'b0;
  int          stop_after = 0;
  int          traffic = TRAFFIC_NONE;
  int          strobe_percent = 100;
  bit          strobe_valid_only = 1'b1;
  int          loaded_steps = 0;

  logic [511:0] previous_data;
  logic [7:0]   previous_step;

  event tick_event;

  function automatic bit pipe_holds_valid();
    for (int p = 0; p < 9; p++) if (pos_valid[p]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void note_error(logic [3:0] flag);
    if (mode == MODE_STRICT) errors_must |= flag;
    else errors_may |= flag;
  endfunction

  task automatic core_tick();
    logic         drive_run;
    logic         drive_strobe;
    logic [255:0] drive_data;
    bit           detect;
    bit           accept;
    bit           issue;
    bit           landing;
    bit           must_busy;
    bit           normal_ok;
    bit           reset_ok;
    logic [15:0]  expected_we;
    logic [7:0]   expected_step;
    logic [511:0] expected_data;
    logic [511:0] landed;
    int           index;
    longint       latency;

    cycle++;
    drive_run = seq_run;
    drive_strobe = net_strobe;
    drive_data = net_data;

    // Decide a start detected in the cycle before this edge
    detect = model_run_q && !model_run_prev;
    accept = 1'b0;
    if (detect) begin
      accept = !(model_running || pipe_holds_valid() || model_rate_busy);
      if (!accept) note_error(START_REFUSED);
      last_start_accepted = accept;
      start_decisions++;
    end
    issue = accept || (model_running && model_run_q);

    // Advance the valid/step pipeline
    for (int p = 8; p > 0; p--) begin
      pos_valid[p] = pos_valid[p-1];
      pos_index[p] = pos_index[p-1];
    end
    for (int p = 8; p > 3; p--) begin
      pos_strobe[p] = pos_strobe[p-1];
      pos_data[p] = pos_data[p-1];
    end
    if (accept) model_counter = 0;
    else if (issue) model_counter = (model_counter + 1 >= model_sched_len) ? 0 : model_counter + 1;
    pos_valid[0] = issue;
    pos_index[0] = model_counter[7:0];
    if (accept) model_running = 1'b1;
    else if (!model_run_q) model_running = 1'b0;
    model_run_prev = model_run_q;
    model_run_q = drive_run;
    if (model_run_q && !model_run_prev) begin
      run_edge = cycle;
      if (case_armed) begin
        case_armed = 1'b0;
        case_started = 1'b1;
        case_edge = cycle;
      end
    end

    // Capture at the ingress port register
    pos_strobe[3] = drive_strobe;
    pos_data[3] = drive_data;
    if (drive_strobe && !pos_valid[3]) note_error(STRAY_STROBE);
    if (mode == MODE_STRICT && drive_strobe && pos_valid[3] && model_cluster_en != 16'h0)
      latency_edge.push_back(cycle);

    // Expected landing port
    landing = pos_valid[8];
    expected_we = (landing && pos_strobe[8]) ? model_cluster_en : 16'h0;
    expected_step = landing ? pos_index[8] : previous_step;
    expected_data = previous_data;
    if (expected_we != 16'h0) begin
      landed = land_model(pos_data[8], int'(pos_index[8]));
      for (int c = 0; c < 16; c++)
        if (expected_we[c]) expected_data[32*c +: 32] = landed[32*c +: 32];
    end

    if (core_outputs_checked && ($isunknown(seq_busy) || $isunknown(land_we)))
      fail($sformatf("control output unknown: seq_busy %b land_we %h", seq_busy, land_we));

    must_busy = 1'b0;
    for (int p = 1; p < 9; p++) if (pos_valid[p]) must_busy = 1'b1;
    idle_edges = (must_busy || pos_valid[0] || model_running) ? 0 : idle_edges + 1;

    case (mode)
      MODE_STRICT: begin
        if (land_we !== expected_we)
          fail($sformatf("land_we %h, expected %h (step %0d valid %0b strobe %0b)", land_we, expected_we,
                         pos_index[8], landing, pos_strobe[8]));
        if (land_step !== expected_step)
          fail($sformatf("land_step %0d, expected %0d (landing %0b)", land_step, expected_step, landing));
        for (int c = 0; c < 16; c++) begin
          if (land_data[32*c +: 32] !== expected_data[32*c +: 32]) begin
            fail($sformatf("land_data cluster %0d is %h, expected %h (%s, step %0d)", c, land_data[32*c +: 32],
                           expected_data[32*c +: 32], pick(expected_we[c], "landed", "held"), pos_index[8]));
            break;
          end
        end
        if (must_busy && seq_busy !== 1'b1)
          fail("seq_busy low while a valid step is in the pipeline");
        if (!must_busy && !model_running && !model_rate_busy && idle_edges >= 3 && seq_busy !== 1'b0)
          fail($sformatf("seq_busy still high %0d cycles after the last landing", idle_edges));
        if (landing) begin
          steps_landed++;
          if (land_step === 8'd255) top_steps_landed++;
          if (land_step === 8'd0 && last_landed_step === 8'd255) step_wraps_landed++;
          last_landed_step = land_step;
        end
        if (expected_we != 16'h0) strobes_landed++;

        // Check the ingress-to-landing bound of 6 cycles
        if (land_we != 16'h0 && latency_edge.size() > 0) begin
          latency = cycle - latency_edge.pop_front();
          latency_checked++;
          if (latency > latency_longest) latency_longest = latency;
          assert (latency <= 6)
          else begin
            fail($sformatf("step landed %0d cycles after its capture", latency));
            $error("step landed %0d cycles after its capture", latency);
          end
        end
        if (latency_edge.size() > 0 && cycle - latency_edge[0] > 6) begin
          fail("a captured strobe did not land within 6 cycles");
          assert (0) else $error("a captured strobe did not land within 6 cycles");
          void'(latency_edge.pop_front());
        end
      end
      MODE_QUIET: begin
        if (land_we !== 16'h0 || land_data !== previous_data || land_step !== previous_step)
          fail($sformatf("landing port moved while nothing may land (land_we %h)", land_we));
      end
      MODE_RESET: begin
        normal_ok = (land_we === expected_we) && (land_step === expected_step) && (land_data === expected_data);
        reset_ok = (land_we === 16'h0) && (land_data === previous_data) &&
                   (land_step === previous_step || (landing && land_step === pos_index[8]));
        if (reset_latched) begin
          if (!reset_ok) fail($sformatf("landing port moved after the core reset acted (land_we %h)", land_we));
        end else if (!normal_ok) begin
          if (reset_ok) reset_latched = 1'b1;
          else fail($sformatf({"landing port neither continued nor reset: land_we %h (continued %h), ",
                               "land_step %0d (held %0d, continued %0d), land_data %s"},
                              land_we, expected_we, land_step, previous_step, expected_step,
                              pick(land_data === previous_data, "held",
                                   pick(land_data === expected_data, "continued", "changed"))));
        end
        if (reset_settled && (seq_busy !== 1'b1 || land_we !== 16'h0))
          fail($sformatf("during the core reset seq_busy is %b and land_we %h", seq_busy, land_we));
      end
      default: ;
    endcase

    // Compare with the committed case
    if (case_started) begin
      index = int'(cycle - case_edge) - 9;
      if (index >= 0 && index < case_steps) begin
        logic [535:0] expected_line;
        expected_line = case_expected[index];
        if (land_step !== expected_line[535:528] || land_we !== expected_line[527:512])
          fail($sformatf("case line %0d: land_step %0d land_we %h, case has %0d %h", index, land_step, land_we,
                         expected_line[535:528], expected_line[527:512]));
        if (expected_step !== expected_line[535:528] || expected_we !== expected_line[527:512])
          fail($sformatf("case line %0d: bench model gives step %0d we %h", index, expected_step, expected_we));
        for (int c = 0; c < 16; c++) begin
          if (expected_line[512 + c] && land_data[32*c +: 32] !== expected_line[32*c +: 32]) begin
            fail($sformatf("case line %0d cluster %0d: land_data %h, case has %h", index, c, land_data[32*c +: 32],
                           expected_line[32*c +: 32]));
            break;
          end
          if (expected_line[512 + c] && expected_data[32*c +: 32] !== expected_line[32*c +: 32]) begin
            fail($sformatf("case line %0d cluster %0d: bench model differs from the case", index, c));
            break;
          end
        end
        landed_bits += 32 * $countones(land_we);
        case_checked++;
      end
      index = int'(cycle - case_edge) - 4;
      if (index >= 0 && index < case_steps && drive_strobe && pos_valid[3]) in_bits += 256;
    end

    previous_data = land_data;
    previous_step = land_step;

    // Drive the inputs for the next edge
    if (stop_after > 0 && model_run_q && cycle + 1 == run_edge + stop_after) begin
      seq_run_request = 1'b0;
      stop_after = 0;
    end
    seq_run = seq_run_request;
    case (traffic)
      TRAFFIC_RANDOM: begin
        net_strobe = (rand32() % 100) < strobe_percent;
        if (strobe_valid_only && !pos_valid[2]) net_strobe = 1'b0;
        if (loaded_steps > 0 && int'(pos_index[2]) >= loaded_steps && pos_index[2] != 8'd255) net_strobe = 1'b0;
        net_data = rand256();
      end
      TRAFFIC_CASE: begin
        index = case_started ? int'(cycle + 1 - case_edge) - 4 : -1;
        if (index >= 0 && index < case_steps) begin
          net_strobe = case_inputs[index][256];
          net_data = case_inputs[index][255:0];
        end else begin
          net_strobe = 1'b0;
        end
      end
      default: net_strobe = 1'b0;
    endcase

    -> tick_event;
  endtask

  // The core root runs on scan_clk in test mode, so the step model pauses there
  always @(negedge ck_fast) if (setup_done && !view_slow && test_mode !== 1'b1) core_tick();
  always @(negedge ck_slow) if (setup_done && view_slow && test_mode !== 1'b1) core_tick();

  // Landing port moves only on an edge of the selected source
  // The root follows its source through clock gates without delay in simulation, and 0.1 ns leaves room for
  // a small modelled delay while still telling the two sources apart.
  always @(land_we or land_step or seq_busy) begin
    if (mode == MODE_STRICT) begin
      realtime since;
      since = $realtime - (view_slow ? slow_rise : fast_rise);
      if (since > 0.1)
        fail($sformatf("landing port moved %0.3f ns after the last %s edge", since,
                       pick(view_slow, "ck_slow", "ck_fast")));
    end
  end

  // Release of the core reset
  // After a reset long enough to stop the root, the arm gives three edges before the core reset synchronizer
  // lets go, and the core reset then holds for four more root edges, so seq_busy cannot fall before the
  // eighth edge. At full rate the fast arm also lets the rate choice, taken afresh while it saw the reset,
  // hold for ten edges before it starts, so seq_busy cannot fall before the eighteenth ck_fast edge. The
  // upper bounds are the interface's, for a rate_sel that was steady through the reset.
  bit      release_checked = 1'b0;
  realtime reset_fall_time = 0.0;
  realtime rate_sel_time = 0.0;
  int      releases_checked = 0;
  int      release_edges_low = 1000;
  int      release_edges_high = 0;

  always @(negedge rst_n) reset_fall_time = $realtime;
  always @(rate_sel) rate_sel_time = $realtime;

  always @(posedge rst_n) begin
    if (release_checked && test_mode === 1'b0 && $realtime - reset_fall_time >= 20.0) begin
      bit      slow;
      bit      steady;
      int      edges;
      int      limit;
      realtime rise_time;
      slow = rate_sel;
      rise_time = $realtime;
      steady = rise_time - rate_sel_time >= 15.0;
      limit = slow ? 15 : 25;
      edges = 0;
      while (edges < 60 && rst_n === 1'b1 && seq_busy !== 1'b0) begin
        if (slow) @(posedge ck_slow);
        else @(posedge ck_fast);
        edges++;
        #0.05;
      end
      if (rst_n === 1'b1 && rate_sel === slow) begin
        releases_checked++;
        if (edges < release_edges_low) release_edges_low = edges;
        if (edges > release_edges_high) release_edges_high = edges;
        if (edges < 8)
          fail($sformatf("seq_busy fell %0d %s edges after rst_n rose, before the root could restart", edges,
                         pick(slow, "ck_slow", "ck_fast")));
        if (!slow && steady && edges < 18)
          fail($sformatf("seq_busy fell %0d ck_fast edges after rst_n rose, before the rate choice had held for ten",
                         edges));
        if (steady && rate_sel_time < rise_time && edges > limit)
          fail($sformatf("seq_busy still high %0d %s edges after rst_n rose, the limit is %0d", edges,
                         pick(slow, "ck_slow", "ck_fast"), limit));
      end
    end
  end

  task automatic wait_ticks(int count);
    repeat (count) @(tick_event);
  endtask

  // Restart the model from an idle block
  task automatic resync(bit after_reset);
    for (int p = 0; p < 9; p++) begin
      pos_valid[p] = 1'b0;
      pos_strobe[p] = 1'b0;
    end
    model_running = 1'b0;
    model_run_q = seq_run;
    model_run_prev = seq_run;
    idle_edges = 3;
    latency_edge.delete();
    reset_latched = 1'b0;
    reset_settled = 1'b0;
    if (after_reset) begin
      model_sched_len = 256;
      model_cluster_en = 16'hFFFF;
      errors_must = 4'h0;
      errors_may = STRAY_STROBE;
    end
    mode = MODE_STRICT;
  endtask

  task automatic wait_busy_level(logic level, real timeout_ns, string what);
    real waited = 0.0;
    while (seq_busy !== level && waited < timeout_ns) begin
      #0.05;
      waited += 0.05;
    end
    if (seq_busy !== level) fail($sformatf("seq_busy did not go to %b within %0.0f ns (%s)", level, timeout_ns, what));
  endtask

  // Wait for seq_busy to stay low for 10 ns
  // From a random power-up state seq_busy may dip on the first root edges after the release, before the
  // reset has acted, so a single low sample does not end the first reset.
  task automatic wait_busy_settled(real timeout_ns, string what);
    real waited = 0.0;
    real low_for = 0.0;
    while (low_for < 10.0 && waited < timeout_ns) begin
      #0.05;
      waited += 0.05;
      low_for = (seq_busy === 1'b0) ? low_for + 0.05 : 0.0;
    end
    if (low_for < 10.0) fail($sformatf("seq_busy did not settle low within %0.0f ns (%s)", timeout_ns, what));
  endtask

  task automatic set_view(bit slow);
    view_slow = slow;
    @(tick_event);
  endtask

  // APB master
  realtime apb_slot_time = -1.0;
  int      apb_reset_edges = 0;
  bit      apb_outputs_checked = 1'b0;

  task automatic apb_slot();
    @(posedge pclk);
    #1;
    apb_slot_time = $realtime;
  endtask

  task automatic apb_transfer(input bit write, input logic [17:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output bit error,
                              output int waits, output bit aborted);
    rdata = 32'h0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;
    if ($realtime != apb_slot_time) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_slot();
    end

    // Setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : rand32();
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = rand32() % 8;
    apb_slot();
    if (apb_pready === 1'b1 && presetn) fail($sformatf("PREADY high in the setup phase at %h", address));

    // Access phase
    apb_penable = 1'b1;
    forever begin
      apb_slot();
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_slot();
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB transfer at %h did not complete", address));
        aborted = 1'b1;
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Present a transfer during the APB reset, which must not complete
  task automatic apb_probe_in_reset(int cycles);
    if ($realtime != apb_slot_time) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_slot();
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ID_ADDR;
    apb_slot();
    apb_penable = 1'b1;
    repeat (cycles) begin
      apb_slot();
      if (apb_pready !== 1'b0) fail("PREADY rose for a transfer presented during the APB reset");
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_verdict(bit error, int expect_error, int waits, int expect_waits, string what);
    if (expect_error == OKAY && error) fail($sformatf("%s completed with PSLVERR", what));
    if (expect_error == REFUSE && !error) fail($sformatf("%s completed OKAY, expected PSLVERR", what));
    if (expect_waits >= 0 && waits != expect_waits)
      fail($sformatf("%s took %0d extra wait states, expected %0d", what, waits, expect_waits));
  endtask

  task automatic apb_write(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int expect_error, input int expect_waits, input string what, output bit error);
    logic [31:0] rdata;
    int waits;
    bit aborted;
    apb_transfer(1'b1, address, data, strobe, rdata, error, waits, aborted);
    if (!aborted) check_verdict(error, expect_error, waits, expect_waits, what);
  endtask

  task automatic apb_read(input logic [17:0] address, input logic [31:0] expect_data, input logic [31:0] mask,
                          input int expect_error, input int expect_waits, input string what,
                          output logic [31:0] data, output bit error);
    int waits;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error, waits, aborted);
    if (aborted) return;
    check_verdict(error, expect_error, waits, expect_waits, what);
    if (error && data !== 32'h0) fail($sformatf("%s: PRDATA %h with PSLVERR, expected 0", what, data));
    if (!error && (data & mask) !== (expect_data & mask))
      fail($sformatf("%s read %h, expected %h (mask %h)", what, data, expect_data, mask));
  endtask

  task automatic write_control(logic [17:0] address, logic [31:0] value, int expect_error, string what);
    bit error;
    apb_write(address, value, 4'hF, expect_error, -1, what, error);
    if (!error && address == SCHED_LEN_ADDR) model_sched_len = int'(value[8:0]);
    if (!error && address == CLUSTER_EN_ADDR) model_cluster_en = value[15:0];
    if (!error && address == CTRL_ADDR && value[0]) begin
      errors_must = 4'h0;
      errors_may = 4'h0;
    end
  endtask

  task automatic read_control(logic [17:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    apb_read(address, expected, 32'hFFFF_FFFF, OKAY, -1, what, data, error);
  endtask

  // Load one schedule word through the staging register
  task automatic write_word(input int macro_index, input int word, input logic [255:0] value,
                            input logic [31:0] strobes, input int expect_commit, output bit refused);
    logic [17:0] base;
    bit error;
    base = 18'(32'h2000 * macro_index + 32'h20 * word);
    for (int lane = 0; lane < 8; lane++) begin
      logic [3:0] lane_strobe;
      lane_strobe = strobes[4*lane +: 4];
      for (int b = 0; b < 4; b++)
        if (lane_strobe[b]) staging_model[32*lane + 8*b +: 8] = value[32*lane + 8*b +: 8];
      if (lane < 7) begin
        apb_write(base + 18'(4*lane), value[32*lane +: 32], lane_strobe, OKAY, 0,
                  $sformatf("staging lane %0d of macro %0d word %0d", lane, macro_index, word), error);
      end else begin
        apb_write(base + 18'd28, value[32*lane +: 32], lane_strobe, expect_commit, -1,
                  $sformatf("commit of macro %0d word %0d", macro_index, word), error);
      end
    end
    refused = error;
    if (!error) schedule[macro_index][word] = staging_model;
    else errors_must |= COMMIT_REFUSED;
  endtask

  task automatic load_random_schedule(int length);
    bit refused;
    $display("[%0t] loading a random schedule of %0d steps", $time, length);
    for (int m = 0; m < MACROS; m++)
      for (int w = 0; w < length; w++)
        write_word(m, w, rand256(), 32'hFFFF_FFFF, OKAY, refused);
  endtask

  task automatic check_errors(string what);
    logic [31:0] data;
    bit error;
    apb_read(ERRORS_ADDR, 32'h0, 32'h0, OKAY, -1, {"ERRORS ", what}, data, error);
    if (error) return;
    if ((data[3:0] & errors_must) != errors_must || (data[3:0] & ~(errors_must | errors_may)) != 4'h0 ||
        data[31:4] != 28'h0)
      fail($sformatf("ERRORS %h after %s, expected bits %b set and only %b besides", data, what, errors_must,
                     errors_may));
    else
      $display("[%0t] ERRORS %h after %s", $time, data, what);
  endtask

  task automatic clear_errors();
    write_control(CTRL_ADDR, 32'h1, OKAY, "CTRL clear");
  endtask

  task automatic check_status(bit running, bit rate);
    logic [31:0] data;
    bit error;
    apb_read(STATUS_ADDR, 32'h0, 32'h0, OKAY, -1, "STATUS", data, error);
    if (error) return;
    if (data[0] !== running || data[2] !== rate || data[31:16] !== 16'h0 || data[7:4] !== 4'h0)
      fail($sformatf("STATUS %h, expected running %b rate %b", data, running, rate));
    if (!running && (data[1] !== 1'b0 || data[3] !== 1'b0))
      fail($sformatf("STATUS %h shows draining or a pending rate change while idle", data));
    if (running && data[1] !== 1'b0) fail($sformatf("STATUS %h shows draining while running", data));
    if (running && data[15:8] >= model_sched_len)
      fail($sformatf("STATUS step %0d beyond SCHED_LEN %0d", data[15:8], model_sched_len));
  endtask

  // Run control
  task automatic start_run(int steps, bit expect_accept);
    int decisions;
    int guard;
    decisions = start_decisions;
    seq_run_request = 1'b1;
    stop_after = steps;
    guard = 0;
    while (start_decisions == decisions && guard < 20) begin
      @(tick_event);
      guard++;
    end
    if (start_decisions == decisions) fail("the bench saw no start decision");
    else if (last_start_accepted != expect_accept)
      fail($sformatf("bench model %s a start the test expected %s", pick(last_start_accepted, "accepted", "refused"),
                     pick(expect_accept, "accepted", "refused")));
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((model_running || pipe_holds_valid() || stop_after != 0) && guard < 20000) begin
      @(tick_event);
      guard++;
    end
    if (guard >= 20000) fail("the run did not drain");
    wait_ticks(4);
  endtask

  task automatic run_steps(int steps);
    start_run(steps, 1'b1);
    wait_drained();
  endtask

  task automatic stop_run();
    seq_run_request = 1'b0;
    stop_after = 0;
  endtask

  task automatic restart_pulse();
    seq_run_request = 1'b0;
    stop_after = 0;
    wait_ticks(2);
  endtask

  // Reset at start of every run
  task automatic prologue(bit slow);
    rate_sel = slow;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(rand_ns(45.0, 60.0));
    presetn = 1'b1;
    #(rand_ns(0.0, 12.0));
    rst_n = 1'b1;
    wait_busy_level(1'b1, 200.0, "core reset");
    core_outputs_checked = 1'b1;
    wait_busy_settled(2000.0, "release of the core reset");
    set_view(slow);
    resync(1'b1);
    errors_may = 4'h0;
    repeat (6) apb_slot();
    $display("[%0t] reset done, rate %s", $time, pick(slow, "reduced", "full"));
    read_control(ID_ADDR, ID_VALUE, "ID");
    read_control(SCHED_LEN_ADDR, 32'd256, "SCHED_LEN after reset");
    read_control(CLUSTER_EN_ADDR, 32'hFFFF, "CLUSTER_EN after reset");
    check_errors("reset");
    check_status(1'b0, slow);
  endtask

  // Committed cases
  task automatic load_case(string name);
    string folder;
    bit refused;
    folder = {CASE_FOLDER, name, "/"};
    for (int i = 0; i < 4; i++) case_params[i] = 32'hx;
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "schedule.hex"}, case_schedule);
    $readmemh({folder, "inputs.hex"}, case_inputs);
    $readmemh({folder, "expected.hex"}, case_expected);
    if ($isunknown(case_params[0]) || case_params[0] != REPL_WINDOW || case_params[1] < 1 || case_params[1] > 256 ||
        case_params[3] < 1 || case_params[3] > CASE_STEPS) begin
      fail($sformatf("case %s has unreadable or unsupported parameters", name));
      finish_run();
    end
    case_steps = int'(case_params[3]);
    $display("[%0t] case %s: SCHED_LEN %0d, CLUSTER_EN %h, %0d steps", $time, name, case_params[1],
             case_params[2][15:0], case_steps);
    for (int m = 0; m < MACROS; m++) begin
      for (int w = 0; w < int'(case_params[1]); w++)
        write_word(m, w, case_schedule[m*WORDS + w], 32'hFFFF_FFFF, OKAY, refused);
      $display("[%0t] macro %0d loaded", $time, m);
    end
    write_control(SCHED_LEN_ADDR, case_params[1], OKAY, "SCHED_LEN");
    write_control(CLUSTER_EN_ADDR, case_params[2], OKAY, "CLUSTER_EN");
  endtask

  task automatic run_case(string name, bit figures);
    load_case(name);
    case_checked = 0;
    in_bits = 0;
    landed_bits = 0;
    case_armed = 1'b1;
    traffic = TRAFFIC_CASE;
    start_run(case_steps, 1'b1);
    wait_drained();
    traffic = TRAFFIC_NONE;
    case_started = 1'b0;
    if (case_checked != case_steps) fail($sformatf("only %0d of %0d case lines compared", case_checked, case_steps));
    $display("[%0t] case %s: %0d lines compared, %0d steps landed with a strobe", $time, name, case_checked,
             strobes_landed);
    if (figures) begin
      if (in_bits % case_steps == 0) $display("FIGURE in_bits_per_cycle %0d", in_bits / case_steps);
      else $display("FIGURE in_bits_per_cycle %0.2f", real'(in_bits) / case_steps);
      if (landed_bits % case_steps == 0) $display("FIGURE landed_bits_per_cycle %0d", landed_bits / case_steps);
      else $display("FIGURE landed_bits_per_cycle %0.2f", real'(landed_bits) / case_steps);
    end
    check_errors(name);
  endtask

  // Full-length schedule without a load
  // Only the first words are ever loaded, so the others read unknown selects. CLUSTER_EN is 0 to keep them
  // off the landing bus, and the round checks the step count, the wrap and the drain.
  task automatic full_length_round();
    int steps;
    write_control(SCHED_LEN_ADDR, 256, OKAY, "SCHED_LEN 256");
    write_control(CLUSTER_EN_ADDR, 32'h0, OKAY, "CLUSTER_EN 0");
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    strobe_percent = rand_range(50, 100);
    steps = 256 + rand_range(2, 24);
    $display("[%0t] full-length round: SCHED_LEN 256, CLUSTER_EN 0, %0d steps, strobes %0d%%", $time, steps,
             strobe_percent);
    steps_landed = 0;
    top_steps_landed = 0;
    step_wraps_landed = 0;
    start_run(steps, 1'b1);
    check_status(1'b1, view_slow);
    wait_drained();
    traffic = TRAFFIC_NONE;
    if (steps_landed != steps || top_steps_landed != 1 || step_wraps_landed != 1 || land_step !== 8'(steps - 257))
      fail($sformatf("full-length round: %0d of %0d steps landed, step 255 %0d times, %0d wraps, last step %0d",
                     steps_landed, steps, top_steps_landed, step_wraps_landed, land_step));
    else
      $display("[%0t] %0d steps landed through step 255 and back to step %0d", $time, steps_landed, land_step);
    check_errors("full-length round");
  endtask

  // Random schedules and gaps
  task automatic test_random();
    int lengths [6] = '{1, 2, 4, 3, 1, 4};
    full_length_round();
    load_random_schedule(4);
    foreach (lengths[round]) begin
      int length;
      bit refused;
      length = lengths[round];
      if (round > 0) begin
        repeat (6) write_word(rand_range(0, MACROS - 1), rand_range(0, length - 1), rand256(), 32'hFFFF_FFFF, OKAY,
                              refused);
      end
      write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
      write_control(CLUSTER_EN_ADDR, (rand32() % 3 == 0) ? 32'hFFFF : {16'h0, 16'(rand32())}, OKAY, "CLUSTER_EN");
      traffic = TRAFFIC_RANDOM;
      strobe_valid_only = 1'b1;
      strobe_percent = rand_range(40, 100);
      $display("[%0t] round %0d: SCHED_LEN %0d, CLUSTER_EN %h, strobes %0d%%", $time, round, length,
               model_cluster_en, strobe_percent);
      run_steps(rand_range(1, 4 * length + 6));
      run_steps(rand_range(length, 3 * length + 4));
      traffic = TRAFFIC_NONE;
      check_errors("random round");
    end
  endtask

  // Stop with strobes still arriving
  task automatic test_stop_drain();
    int length;
    length = rand_range(3, 5);
    load_random_schedule(length);
    write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
    write_control(CLUSTER_EN_ADDR, {16'h0, 16'(rand32()) | 16'h0101}, OKAY, "CLUSTER_EN");
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b0;
    strobe_percent = 100;
    for (int round = 0; round < 5; round++) begin
      int steps;
      steps = (round == 0) ? 1 : (round == 1) ? 2 : rand_range(3, 40);
      $display("[%0t] stop after %0d steps with strobes arriving", $time, steps);
      run_steps(steps);
      if (strobes_landed == 0) fail("no step landed");
    end
    traffic = TRAFFIC_NONE;
    wait_ticks(4);
    check_errors("stops with strobes arriving");
    if (!errors_must[0]) fail("the bench drove no stray strobe");
    clear_errors();
    check_errors("clear");

    // Restart while draining is refused
    traffic = TRAFFIC_RANDOM;
    strobe_percent = 70;
    start_run(rand_range(4, 12), 1'b1);
    while (stop_after != 0) @(tick_event);
    wait_ticks(rand_range(1, 3));
    $display("[%0t] restart while draining", $time);
    start_run(0, 1'b0);
    wait_drained();
    wait_ticks(20);
    traffic = TRAFFIC_NONE;
    check_errors("restart while draining");
    restart_pulse();
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    run_steps(rand_range(5, 20));
    traffic = TRAFFIC_NONE;
    clear_errors();
  endtask

  // Rate change during a run, then restart
  task automatic rate_change_during_run(bit new_rate, bit refuse_first);
    start_run(10000, 1'b1);
    wait_ticks(rand_range(10, 30));
    #(rand_ns(0.0, 1.3));
    $display("[%0t] rate_sel to %0d while running", $time, new_rate);
    rate_sel = new_rate;
    model_rate_busy = 1'b1;
    errors_must |= RATE_DEFERRED;
    wait_ticks(rand_range(20, 40));
    stop_run();

    // Raise seq_run so that it is captured on the edge after the last landing
    while (!(pos_valid[7] && !pos_valid[6] && !pos_valid[5] && !pos_valid[4] && !pos_valid[3] && !pos_valid[2] &&
             !pos_valid[1] && !pos_valid[0]))
      @(tick_event);
    if (!refuse_first) wait_ticks(2);
    if (refuse_first) begin
      int decisions;
      decisions = start_decisions;
      seq_run_request = 1'b1;
      while (start_decisions == decisions) @(tick_event);
      if (last_start_accepted) fail("bench model accepted a start during a rate change");
      $display("[%0t] start during the pending rate change", $time);
    end
    mode = MODE_QUIET;
    wait_busy_level(1'b0, 3000.0, "rate change after the run");
    set_view(new_rate);
    resync(1'b0);
    model_rate_busy = 1'b0;
    if (refuse_first) begin
      wait_ticks(12);
      restart_pulse();
    end
    $display("[%0t] restart at the %s rate", $time, pick(new_rate, "reduced", "full"));
    run_steps(rand_range(20, 40));
  endtask

  task automatic test_rate_restart();
    int length;
    length = rand_range(3, 4);
    load_random_schedule(length);
    write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    strobe_percent = 80;
    rate_change_during_run(1'b1, 1'b1);
    traffic = TRAFFIC_NONE;
    check_errors("rate change while running, refused start");
    check_status(1'b0, 1'b1);
    clear_errors();
    traffic = TRAFFIC_RANDOM;
    rate_change_during_run(1'b0, 1'b0);
    traffic = TRAFFIC_NONE;
    check_errors("rate change while running, restart when idle");
    check_status(1'b0, 1'b0);
    clear_errors();
  endtask

  // Settings refused while running, reloads and byte strobes
  task automatic test_settings();
    int length;
    logic [15:0] enables;
    bit refused;
    logic [31:0] data;
    bit error;
    logic [255:0] value;
    length = rand_range(3, 5);
    load_random_schedule(length);
    enables = 16'(rand32()) | 16'h8001;
    write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
    write_control(CLUSTER_EN_ADDR, enables, OKAY, "CLUSTER_EN");
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    strobe_percent = 90;

    // Writes while running
    start_run(10000, 1'b1);
    $display("[%0t] settings writes while running", $time);
    write_control(SCHED_LEN_ADDR, length + 3, REFUSE, "SCHED_LEN while running");
    write_control(CLUSTER_EN_ADDR, ~enables, REFUSE, "CLUSTER_EN while running");
    errors_must |= COMMIT_REFUSED;
    write_word(rand_range(0, MACROS - 1), rand_range(0, length - 1), rand256(), 32'hFFFF_FFFF, REFUSE, refused);
    staging_model[255:224] = 'x;
    read_control(SCHED_LEN_ADDR, length, "SCHED_LEN while running");
    read_control(CLUSTER_EN_ADDR, enables, "CLUSTER_EN while running");
    check_status(1'b1, 1'b0);
    wait_ticks(3 * length + 5);
    stop_run();
    wait_drained();
    check_errors("refused writes");
    clear_errors();

    // Length limits
    write_control(SCHED_LEN_ADDR, 0, REFUSE, "SCHED_LEN 0");
    write_control(SCHED_LEN_ADDR, 257, REFUSE, "SCHED_LEN 257");
    write_control(SCHED_LEN_ADDR, 32'h1FF, REFUSE, "SCHED_LEN 511");
    errors_may |= COMMIT_REFUSED;
    read_control(SCHED_LEN_ADDR, length, "SCHED_LEN after refused values");
    write_control(SCHED_LEN_ADDR, 32'h100, OKAY, "SCHED_LEN 256");
    read_control(SCHED_LEN_ADDR, 256, "SCHED_LEN 256");
    apb_write(CLUSTER_EN_ADDR, 32'h0000_A5C3, 4'h1, OKAY, -1, "CLUSTER_EN with one byte strobe", error);
    model_cluster_en = 16'hA5C3;
    read_control(CLUSTER_EN_ADDR, 32'hA5C3, "CLUSTER_EN written whole");
    write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
    run_steps(2 * length + 3);

    // Second schedule over the first
    $display("[%0t] second schedule over the first", $time);
    load_random_schedule(length);
    write_control(CLUSTER_EN_ADDR, 32'hFFFF, OKAY, "CLUSTER_EN");
    run_steps(3 * length);

    // Byte strobes on staging lanes and on the commit
    // The first four rounds hold one byte position low in every lane of a replication word, whose selects
    // reach the landing bus directly, so a byte written against its strobe shows there.
    $display("[%0t] partial byte strobes", $time);
    for (int round = 0; round < 10; round++) begin
      int m;
      int w;
      logic [31:0] strobes;
      m = (round < 4) ? rand_range(12, MACROS - 1) : rand_range(0, MACROS - 1);
      w = rand_range(0, length - 1);
      value = rand256();
      strobes = (round < 4) ? rand32() & ~(32'h1111_1111 << round) : rand32();
      write_word(m, w, value, strobes, OKAY, refused);
      run_steps((round < 4) ? 4 * length + 2 : length + 2);
    end
    traffic = TRAFFIC_NONE;
    check_errors("settings");
  endtask

  // Core reset in mid traffic
  task automatic enter_core_reset();
    mode = MODE_RESET;
    reset_latched = 1'b0;
    latency_edge.delete();
    rst_n = 1'b0;
    fork
      begin
        #(7.0 * (view_slow ? slow_period : fast_period) + 1.0);
        if (!rst_n) reset_settled = 1'b1;
      end
    join_none
  endtask

  // Variant 0 holds seq_run high through a short reset, 1 through a long one, and 2 raises seq_run inside a
  // long reset that starts under a core read.
  task automatic core_reset(bit new_rate, int variant, int length, logic [15:0] enables);
    bit error;
    logic [31:0] data;
    logic [15:0] written_enables;
    bit first_error;
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b0;
    strobe_percent = 75;
    if (variant == 2) begin
      read_control(CLUSTER_EN_ADDR, enables, "CLUSTER_EN before the reset");
      $display("[%0t] rst_n low under a core read, seq_run low, rate %0d, rate_sel to %0d", $time, view_slow,
               new_rate);
      fork
        apb_read(SCHED_LEN_ADDR, length, 32'hFFFF_FFFF, EITHER, -1, "SCHED_LEN read overlapping the core reset",
                 data, error);
        begin
          wait (apb_penable === 1'b1);
          #(rand_ns(0.0, 12.0));
          enter_core_reset();
        end
      join
      $display("[%0t] read overlapping the reset completed with %s", $time, pick(error, "PSLVERR", "OKAY"));
    end else begin
      start_run(100000, 1'b1);
      stop_after = 0;
      wait_ticks(rand_range(12, 40));
      #(rand_ns(0.0, view_slow ? 1.33 : 0.88));
      $display("[%0t] rst_n low in mid traffic, rate %0d, rate_sel to %0d", $time, view_slow, new_rate);
      enter_core_reset();
    end
    #(rand_ns(0.5, 3.0));
    rate_sel = new_rate;
    if (variant == 2) begin
      #12.0;
      seq_run_request = 1'b1;
    end
    if (variant > 0) begin
      #40.0;
      apb_read(SCHED_LEN_ADDR, 32'h0, 32'h0, REFUSE, -1, "SCHED_LEN read during the core reset", data, error);
      data = rand32();
      apb_write(18'(32'h2000 * rand_range(0, MACROS - 1) + 4), data, 4'hF, OKAY, 0,
                "staging write during the core reset", error);
      staging_model[63:32] = data;
      #(rand_ns(0.0, 10.0));
    end else begin
      #(rand_ns(1.0, 25.0));
    end
    rst_n = 1'b1;
    reset_settled = 1'b0;

    // Access in the first cycles after the release, at a random delay
    written_enables = enables;
    #(rand_ns(0.0, 40.0));
    apb_write(CLUSTER_EN_ADDR, {16'h0, written_enables}, 4'hF, EITHER, -1, "CLUSTER_EN right after the core reset",
              first_error);
    $display("[%0t] access after the release completed with %s", $time, pick(first_error, "PSLVERR", "OKAY"));
    wait_busy_level(1'b0, 3000.0, "release of the core reset");
    set_view(new_rate);
    resync(1'b1);
    steps_landed = 0;
    if (!first_error) model_cluster_en = written_enables;

    // Nothing lands while seq_run stays high
    wait_ticks(30);
    if (steps_landed != 0) fail("a step landed after the core reset");
    repeat (4) apb_slot();
    read_control(CLUSTER_EN_ADDR, first_error ? 32'hFFFF : {16'h0, written_enables}, "CLUSTER_EN after the reset");
    read_control(SCHED_LEN_ADDR, 256, "SCHED_LEN after the reset");
    traffic = TRAFFIC_NONE;
    wait_ticks(8);
    check_errors("core reset with seq_run high");
    clear_errors();
    write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
    write_control(CLUSTER_EN_ADDR, enables, OKAY, "CLUSTER_EN");
    restart_pulse();
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    run_steps(rand_range(12, 30));
    if (steps_landed == 0) fail("nothing landed after the restart");
    $display("[%0t] %0d steps landed at the %s rate after the reset", $time, steps_landed,
             pick(new_rate, "reduced", "full"));
  endtask

  // seq_run rising at the release of the core reset
  // seq_run_prev resets to 1, so a rise captured on the last reset edge starts nothing and sets no error, and
  // one captured on the first released edge starts a run. The first round finds that edge at this phase.
  task automatic rise_at_release();
    int offsets [5] = '{0, -1, 0, -2, -1};
    int first_free;
    int last_edge_hits;
    first_free = 0;
    last_edge_hits = 0;
    foreach (offsets[round]) begin
      int  capture;
      int  fall;
      int  edges;
      bit  rose;
      bit  busy_after_capture;
      seq_run_request = 1'b0;
      traffic = TRAFFIC_NONE;
      wait_ticks(2);
      enter_core_reset();
      #(rand_ns(25.0, 40.0));

      // Release just after a falling edge of ck_fast
      @(tick_event);
      #0.1;
      mode = MODE_OFF;
      rst_n = 1'b1;
      reset_settled = 1'b0;
      capture = (round == 0) ? 0 : first_free + offsets[round];
      if (round > 0 && capture < 1) capture = 1;
      fall = 0;
      edges = 0;
      rose = 1'b0;
      busy_after_capture = 1'b0;
      if (capture == 1) begin
        seq_run = 1'b1;
        seq_run_request = 1'b1;
      end
      while (edges < 80) begin
        @(tick_event);
        edges++;
        if (fall == 0 && seq_busy === 1'b0) begin
          fall = edges;
          if (round == 0) capture = fall + 2;
        end else if (fall != 0 && seq_busy !== 1'b0) begin
          rose = 1'b1;
        end
        if (capture != 0 && edges == capture + 1) busy_after_capture = seq_busy === 1'b1;
        if (edges == capture - 1) begin
          seq_run = 1'b1;
          seq_run_request = 1'b1;
        end
        if (capture != 0 && edges >= capture + 12) break;
      end

      // Judge the start
      if (fall == 0) begin
        fail("seq_busy did not fall after the core reset");
      end else if (capture < fall) begin
        if (rose) fail($sformatf("seq_run captured at edge %0d, in the reset, started a run (reset released at %0d)",
                                 capture, fall));
        if (capture == fall - 1) last_edge_hits++;
      end else if (!busy_after_capture) begin
        fail($sformatf("seq_run captured at edge %0d, after the release at %0d, started no run", capture, fall));
      end
      $display("[%0t] seq_run captured %0d edges from the first released edge, %s", $time, capture - fall,
               pick(capture < fall, "nothing started", "run started"));
      if (round == 0) first_free = fall;

      // Stop, drain and read the flags
      seq_run_request = 1'b0;
      wait_ticks(2);
      wait_busy_level(1'b0, 100.0, "drain after the release");
      wait_ticks(4);
      resync(1'b1);
      errors_may = 4'h0;
      repeat (4) apb_slot();
      check_errors($sformatf("a rise %0d edges from the release", capture - fall));
    end
    if (last_edge_hits == 0) fail("no rise of seq_run was captured on the last reset edge");
  endtask

  // Scan test session
  localparam int SETTLE_CAPTURES = 6;

  int      scan_cycles = 0;
  int      scan_shifts = 0;
  int      scan_captures = 0;
  int      scan_transfers = 0;
  int      scan_completed = 0;
  int      scan_commits = 0;
  bit      chains_seen = 1'b0;

  // Watch the output gate from test mode to the end of the core reset that follows it
  // The hold ends when seq_busy falls after the last release, and seq_busy must then stay low until the
  // next run starts.
  localparam int GATE_OFF   = 0;
  localparam int GATE_HOLD  = 1;
  localparam int GATE_QUIET = 2;

  int      gate_watch = GATE_OFF;
  bit      gate_released = 1'b0;
  int      gate_faults = 0;
  realtime gate_end = 0.0;

  always @(land_we or seq_busy or test_mode or rst_n) begin
    if (gate_watch == GATE_HOLD) begin
      if (land_we !== 16'h0) begin
        gate_faults++;
        fail($sformatf("land_we %h %s, expected 0", land_we, pick(test_mode !== 1'b0, "in test mode",
                                                                   "in the reset after test mode")));
      end
      if (seq_busy !== 1'b1) begin
        if (gate_released && test_mode === 1'b0 && rst_n === 1'b1 && seq_busy === 1'b0) begin
          gate_watch = GATE_QUIET;
          gate_end = $realtime;
        end else begin
          gate_faults++;
          fail($sformatf("seq_busy %b %s, expected 1", seq_busy, pick(test_mode !== 1'b0, "in test mode",
                                                                      "in the reset after test mode")));
        end
      end
    end else if (gate_watch == GATE_QUIET && (seq_busy !== 1'b0 || land_we !== 16'h0)) begin
      gate_faults++;
      fail($sformatf("seq_busy %b and land_we %h after seq_busy fell at the end of the reset that left test mode",
                     seq_busy, land_we));
    end
  end

  // Transfer on the scan_clk root, abandoned when no PREADY comes
  task automatic scan_apb_transfer(input bit write, input logic [17:0] address, input logic [31:0] data,
                                   output bit completed, output bit error);
    completed = 1'b0;
    error = 1'b0;
    @(negedge scan_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'(rand32()) | 4'h1 : 4'h0;
    @(negedge scan_clk);
    apb_penable = 1'b1;
    for (int waits = 0; waits < 12; waits++) begin
      @(negedge scan_clk);
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        error = apb_pslverr;
        @(negedge scan_clk);
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic scan_apb_random(int length);
    logic [17:0] address;
    logic [17:0] registers [5] = '{STATUS_ADDR, SCHED_LEN_ADDR, CLUSTER_EN_ADDR, ERRORS_ADDR, ID_ADDR};
    bit write;
    bit commit;
    bit completed;
    bit error;
    int kind;
    kind = rand_range(0, 9);
    commit = 1'b0;
    write = 1'b1;
    address = 18'(32'h2000 * rand_range(0, MACROS - 1) + 32'h20 * rand_range(0, length - 1));
    if (kind <= 3) begin
      address += 18'(4 * rand_range(0, 6));
    end else if (kind <= 6) begin
      address += 18'd28;
      commit = 1'b1;
    end else if (kind == 7) begin
      address = registers[rand_range(0, 4)];
      write = 1'b0;
    end else if (kind == 8) begin
      address = rand_range(0, 1) ? SCHED_LEN_ADDR : CLUSTER_EN_ADDR;
    end else begin
      address = CTRL_ADDR;
    end
    scan_apb_transfer(write, address, (address == SCHED_LEN_ADDR) ? 32'(rand_range(1, 256)) : rand32(),
                      completed, error);
    scan_transfers++;
    if (completed) scan_completed++;
    if (commit && completed && !error) scan_commits++;
    repeat (rand_range(0, 3)) @(negedge scan_clk);
  endtask

  // Shift at 100 MHz with random scan data, ports and APB traffic
  // The APB thread finishes the transfer it has started, so the clock can run a few cycles past the count.
  task automatic scan_shift(int cycles, int length);
    int target;
    bit ports_done;
    bit apb_done;
    target = scan_cycles + cycles;
    ports_done = 1'b0;
    apb_done = 1'b0;
    fork
      begin
        while (!ports_done || !apb_done) begin
          #5.0 scan_clk = 1'b1;
          #5.0 scan_clk = 1'b0;
          scan_cycles++;
        end
      end
      begin
        while (scan_cycles < target) begin
          @(negedge scan_clk);
          scan_in = 16'(rand32());
          net_data = rand256();
          net_strobe = rand32() % 2;
          if (rand32() % 12 == 0) seq_run = ~seq_run;
        end
        ports_done = 1'b1;
      end
      begin
        while (scan_cycles < target) scan_apb_random(length);
        apb_done = 1'b1;
      end
    join
    scan_shifts++;
  endtask

  // Capture with scan_clk low, then back to shift
  task automatic scan_capture();
    scan_en = 1'b0;
    #(rand_ns(120.0, 150.0));
    scan_en = 1'b1;
    scan_captures++;
    #(rand_ns(50.0, 60.0));
  endtask

  // Hold an ID read across the release of presetn
  // The APB reset ends at the fifth pclk edge after presetn rises, or the sixth when presetn rises close to
  // an edge, and the held read must then complete as a new access. The read starts late in the reset,
  // because the APB root only takes pclk again a few edges after test_mode falls.
  task automatic read_id_across_apb_release(realtime release_at);
    int edges;
    #(release_at - 25.0 - $realtime);
    apb_slot();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ID_ADDR;
    apb_pwdata = rand32();
    apb_pstrb = 4'h0;
    apb_slot();
    apb_penable = 1'b1;
    #(release_at - $realtime);
    presetn = 1'b1;
    edges = 0;
    while (apb_pready !== 1'b1 && edges < 12) begin
      @(posedge pclk);
      #1;
      edges++;
    end
    apb_slot_time = $realtime;
    if (apb_pready !== 1'b1)
      fail("ID read held across the APB release did not complete");
    else if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0)
      fail($sformatf("ID read held across the APB release gave %h with PSLVERR %b", apb_prdata, apb_pslverr));
    if (edges < 5 || edges > 6)
      fail($sformatf("PREADY rose %0d pclk edges after presetn rose, expected the fifth or sixth", edges));
    $display("[%0t] ID read held across the APB release: PREADY %0d pclk edges after presetn rose", $time,
             edges);
    apb_slot();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Poll STATUS until the core answers after its reset
  // The APB side learns of the release two to three pclk cycles after seq_busy falls, so the first OKAY
  // also means that seq_busy is low.
  task automatic wait_core_answer(realtime released);
    logic [31:0] data;
    bit          error;
    int          refused;
    refused = 0;
    error = 1'b1;
    while (error && refused < 40) begin
      apb_read(STATUS_ADDR, 32'h0, 32'h0, EITHER, -1, "STATUS after the core reset", data, error);
      if (error) refused++;
    end
    if (error) begin
      fail("the core did not answer STATUS after its reset");
      return;
    end
    if (seq_busy !== 1'b0) fail("STATUS answered OKAY while seq_busy was still high");
    if (data[7:0] !== 8'h0 || data[31:16] !== 16'h0)
      fail($sformatf("first STATUS after the core reset is %h, expected idle at full rate", data));
    $display("[%0t] core answered STATUS %0.1f ns after rst_n rose, after %0d refused reads", $time,
             $realtime - released, refused);
  endtask

  // Pass through test mode once, entered and left under reset, then run
  // Only the ports are judged in test mode, because the flops of a netlist shift while scan_en is 1 where
  // the RTL runs its functional logic. The macros are held idle, so the schedule loaded before test mode
  // must still land afterwards, although commits reach the core in the shifts.
  task automatic test_mode_pass(bit capture_slow, int length, logic [15:0] enables);
    realtime entry_time;
    realtime leave_time;
    realtime release_time;
    traffic = TRAFFIC_NONE;
    seq_run_request = 1'b0;
    wait_ticks(2);
    scan_cycles = 0;
    scan_shifts = 0;
    scan_captures = 0;
    scan_transfers = 0;
    scan_completed = 0;
    scan_commits = 0;
    gate_faults = 0;

    // Enter under rst_n
    $display("[%0t] entering test mode under rst_n, capture arm %s", $time, pick(capture_slow, "ck_slow", "ck_fast"));
    enter_core_reset();
    #(rand_ns(10.0, 20.0));
    mode = MODE_OFF;
    gate_released = 1'b0;
    gate_watch = GATE_HOLD;
    scan_en = 1'b1;
    test_mode = 1'b1;
    entry_time = $realtime;

    // Release with scan_en at 1, rate_sel naming the capture arm
    // presetn stays low for less than five pclk periods, because the APB root takes no clock here and the
    // bench's APB reset check counts pclk edges.
    #(rand_ns(40.0, 45.0));
    rate_sel = capture_slow;
    presetn = 1'b0;
    #(rand_ns(10.0, 30.0));
    rst_n = 1'b1;
    presetn = 1'b1;
    #(rand_ns(5.0, 10.0));

    // Shift and capture
    repeat (rand_range(2, 3)) begin
      scan_shift(rand_range(40, 80), length);
      scan_capture();
    end
    scan_shift(rand_range(40, 80), length);
    $display("[%0t] %0d scan_clk cycles in %0d shifts, %0d captures, %0d APB transfers, %0d completed, %0d commits",
             $time, scan_cycles, scan_shifts, scan_captures, scan_transfers, scan_completed, scan_commits);

    // Settle with captures alone
    // Each capture gives both roots two functional edges. With the ports quiet and no shift between them,
    // the block runs down to idle from whatever the last load left, so that no SRAM wrapper holds a request
    // when test mode ends and PREADY is low when presetn falls.
    seq_run = 1'b0;
    net_strobe = 1'b0;
    scan_in = '0;
    repeat (SETTLE_CAPTURES) scan_capture();

    // Leave under both resets, back to full rate
    rst_n = 1'b0;
    presetn = 1'b0;
    rate_sel = 1'b0;
    #(rand_ns(2.0, 6.0));
    scan_en = 1'b0;
    test_mode = 1'b0;
    leave_time = $realtime;
    $display("[%0t] left test mode after %0.1f ns and %0d captures", $time, leave_time - entry_time,
             scan_captures);

    // Release presetn 80 ns or more after test mode ends, then rst_n
    read_id_across_apb_release(leave_time + rand_ns(85.0, 95.0));
    #(rand_ns(0.0, 12.0));
    gate_released = 1'b1;
    rst_n = 1'b1;
    release_time = $realtime;
    wait_core_answer(release_time);
    read_control(SCHED_LEN_ADDR, 32'd256, "SCHED_LEN right after the core answered");
    wait_busy_level(1'b0, 3000.0, "release after test mode");
    set_view(1'b0);
    resync(1'b1);
    errors_may = 4'h0;
    staging_model = 'x;
    read_control(CLUSTER_EN_ADDR, 32'hFFFF, "CLUSTER_EN after test mode");
    check_errors("test mode");
    check_status(1'b0, 1'b0);
    gate_watch = GATE_OFF;
    if (gate_faults == 0)
      $display("[%0t] land_we 0 and seq_busy 1 from test mode until %0.1f ns after rst_n rose, then 0 until the run",
               $time, gate_end - release_time);

    // Run the schedule from before test mode
    write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
    write_control(CLUSTER_EN_ADDR, enables, OKAY, "CLUSTER_EN");
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    strobe_percent = 100;
    steps_landed = 0;
    run_steps(rand_range(2 * length, 4 * length));
    traffic = TRAFFIC_NONE;
    if (steps_landed == 0) fail("nothing landed after test mode");
    $display("[%0t] %0d steps landed after test mode", $time, steps_landed);
    check_errors("run after test mode");
  endtask

  // Enter test mode with each capture arm, leave it to full rate each time, then commit new words
  task automatic test_mode_session(int length, logic [15:0] enables);
    test_mode_pass(1'b0, length, enables);
    test_mode_pass(1'b1, length, enables);
    repeat (6) begin
      bit refused;
      write_word(rand_range(0, MACROS - 1), rand_range(0, length - 1), rand256(), 32'hFFFF_FFFF, OKAY, refused);
    end
    traffic = TRAFFIC_RANDOM;
    steps_landed = 0;
    run_steps(rand_range(2 * length, 4 * length));
    traffic = TRAFFIC_NONE;
    if (steps_landed == 0) fail("nothing landed after the words written after test mode");
    $display("[%0t] %0d steps landed with words written after test mode", $time, steps_landed);
    check_errors("commits after test mode");
  endtask

  task automatic test_core_reset();
    int length;
    logic [15:0] enables;
    length = rand_range(3, 4);
    enables = 16'(rand32()) | 16'h0810;
    release_checked = 1'b1;
    load_random_schedule(length);
    write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
    write_control(CLUSTER_EN_ADDR, enables, OKAY, "CLUSTER_EN");
    steps_landed = 0;
    core_reset(1'b1, 0, length, enables);
    steps_landed = 0;
    core_reset(1'b1, 1, length, enables);
    steps_landed = 0;
    core_reset(1'b0, 0, length, enables);
    steps_landed = 0;
    core_reset(1'b0, 2, length, enables);
    traffic = TRAFFIC_NONE;
    check_errors("core resets");
    rise_at_release();
    test_mode_session(length, enables);
    $display("[%0t] %0d releases of the core reset took %0d to %0d edges", $time, releases_checked,
             release_edges_low, release_edges_high);
  endtask

  // APB reset in mid traffic, commit racing a start
  task automatic test_apb_reset();
    int length;
    logic [15:0] enables;
    logic [31:0] data;
    bit error;
    bit refused;
    int macro_index;
    int word;
    logic [255:0] value;
    length = rand_range(2, 4);
    enables = 16'(rand32()) | 16'h4002;
    load_random_schedule(length);
    write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
    write_control(CLUSTER_EN_ADDR, enables, OKAY, "CLUSTER_EN");
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    strobe_percent = 85;

    // Staging lanes written before the APB reset survive it
    macro_index = rand_range(0, MACROS - 1);
    word = rand_range(0, length - 1);
    value = rand256();
    for (int lane = 0; lane < 7; lane++) begin
      apb_write(18'(32'h2000 * macro_index + 32'h20 * word + 4 * lane), value[32*lane +: 32], 4'hF, OKAY, 0,
                "staging lane before the APB reset", error);
      staging_model[32*lane +: 32] = value[32*lane +: 32];
    end

    start_run(100000, 1'b1);
    stop_after = 0;
    wait_ticks(rand_range(10, 30));
    $display("[%0t] presetn low in mid traffic with a core read in flight", $time);
    fork
      apb_read(SCHED_LEN_ADDR, length, 32'hFFFF_FFFF, OKAY, -1, "read cut by the APB reset", data, error);
      begin
        #(rand_ns(11.0, 35.0));
        presetn = 1'b0;
      end
    join
    repeat (5) apb_slot();
    apb_probe_in_reset(4);
    #(rand_ns(0.0, 30.0));
    presetn = 1'b1;
    read_control(ID_ADDR, ID_VALUE, "ID right after the APB reset");
    read_control(SCHED_LEN_ADDR, length, "SCHED_LEN after the APB reset");
    read_control(CLUSTER_EN_ADDR, enables, "CLUSTER_EN after the APB reset");
    check_status(1'b1, 1'b0);
    wait_ticks(rand_range(10, 30));
    stop_run();
    wait_drained();
    $display("[%0t] run continued through the APB reset, %0d steps landed", $time, steps_landed);

    // Commit lane 7 onto the surviving staging lanes
    apb_write(18'(32'h2000 * macro_index + 32'h20 * word + 28), value[255:224], 4'hF, OKAY, -1,
              "commit onto staging lanes kept through the APB reset", error);
    staging_model[255:224] = value[255:224];
    if (!error) schedule[macro_index][word] = staging_model;
    run_steps(2 * length + 2);
    check_errors("APB reset");

    // Lane-7 write racing the rise of seq_run
    for (int delay = 0; delay < 24; delay++) begin
      macro_index = rand_range(0, MACROS - 1);
      word = rand_range(0, 1 < length ? 1 : 0);
      value = rand256();
      for (int lane = 0; lane < 7; lane++) begin
        apb_write(18'(32'h2000 * macro_index + 32'h20 * word + 4 * lane), value[32*lane +: 32], 4'hF, OKAY, 0,
                  "staging lane", error);
        staging_model[32*lane +: 32] = value[32*lane +: 32];
      end
      // Run without strobes in the race, the next run checks the word
      strobe_percent = 0;
      fork
        begin
          apb_write(18'(32'h2000 * macro_index + 32'h20 * word + 28), value[255:224], 4'hF,
                    delay < 4 ? REFUSE : EITHER, -1, $sformatf("commit with seq_run rising %0d cycles later", delay),
                    refused);
        end
        begin
          wait (apb_penable === 1'b1);
          wait_ticks(delay + 1);
          start_run(2 * length + 1, 1'b1);
        end
      join
      staging_model[255:224] = value[255:224];
      if (!refused) schedule[macro_index][word] = staging_model;
      else errors_must |= COMMIT_REFUSED;
      wait_drained();
      strobe_percent = 85;
      if (delay % 6 == 5) $display("[%0t] commit race: %0d delays done", $time, delay + 1);
      run_steps(length + 1);
    end
    traffic = TRAFFIC_NONE;
    check_errors("commits racing starts");
  endtask

  // Rate switches while stopped
  task automatic change_rate_idle(bit new_rate);
    mode = MODE_QUIET;
    model_rate_busy = 1'b1;
    #(rand_ns(0.0, 3.0));
    $display("[%0t] rate_sel to %0d while stopped", $time, new_rate);
    rate_sel = new_rate;
    wait_busy_level(1'b1, 200.0, "start of the rate change");
    wait_busy_level(1'b0, 3000.0, "end of the rate change");
    set_view(new_rate);
    resync(1'b0);
    model_rate_busy = 1'b0;
  endtask

  task automatic test_rate_switch();
    int length;
    length = rand_range(2, 4);
    load_random_schedule(length);
    write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
    write_control(CLUSTER_EN_ADDR, {16'h0, 16'(rand32()) | 16'h2004}, OKAY, "CLUSTER_EN");
    for (int round = 0; round < 6; round++) begin
      bit new_rate;
      new_rate = (round % 2 == 0);
      wait_ticks(rand_range(1, 20));
      change_rate_idle(new_rate);
      check_status(1'b0, new_rate);
      traffic = TRAFFIC_RANDOM;
      strobe_valid_only = 1'b1;
      strobe_percent = 90;
      steps_landed = 0;
      run_steps(rand_range(10, 25));
      traffic = TRAFFIC_NONE;
      $display("[%0t] %0d steps landed on %s edges", $time, steps_landed, pick(new_rate, "ck_slow", "ck_fast"));
    end
    check_errors("rate switches");
  endtask

  // Register map and refused addresses
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    bit refused;
    int length;
    length = 2;
    read_control(ID_ADDR | 18'h3, ID_VALUE, "ID with low address bits");
    apb_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, OKAY, 0, "ID", data, error);
    apb_read(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, OKAY, 0, "CTRL read", data, error);
    apb_read(18'h00000, 32'h0, 32'h0, REFUSE, 0, "SRAM window read", data, error);
    apb_read(18'h2001C + 18'h2000 * rand_range(0, MACROS - 2), 32'h0, 32'h0, REFUSE, 0, "SRAM window read", data,
             error);
    apb_read(BEYOND_MACROS, 32'h0, 32'h0, REFUSE, 0, "read beyond the macros", data, error);
    apb_read(18'h3F018, 32'h0, 32'h0, REFUSE, 0, "read of an unmapped register", data, error);
    apb_read(18'h3FFFC, 32'h0, 32'h0, REFUSE, 0, "read of the last address", data, error);
    apb_write(STATUS_ADDR, 32'hFFFF_FFFF, 4'hF, REFUSE, -1, "STATUS write", error);
    apb_write(ERRORS_ADDR, 32'hFFFF_FFFF, 4'hF, REFUSE, -1, "ERRORS write", error);
    apb_write(ID_ADDR, 32'h0, 4'hF, REFUSE, -1, "ID write", error);
    apb_write(18'h3F01C, 32'h1, 4'hF, REFUSE, 0, "write of an unmapped register", error);
    read_control(ID_ADDR, ID_VALUE, "ID after writes");
    errors_may |= COMMIT_REFUSED;
    check_errors("refused register writes");
    clear_errors();

    // Writes beyond the macros leave the staging register alone
    load_random_schedule(length);
    write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
    for (int lane = 0; lane < 8; lane++)
      apb_write(BEYOND_MACROS + 18'h2000 * rand_range(0, 10) + 18'h20 * rand_range(0, 255) + 18'(4 * lane), rand32(),
                4'hF, REFUSE, 0, "write beyond the macros", error);
    apb_write(18'h3F020 + 18'(4 * rand_range(0, 8)), rand32(), 4'hF, REFUSE, 0, "write of an unmapped register",
              error);
    apb_write(18'h2000 * 3 + 18'h20 + 18'd28, staging_model[255:224], 4'hF, OKAY, -1,
              "commit of the kept staging word", error);
    schedule[3][1] = staging_model;
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    strobe_percent = 100;
    run_steps(6);
    check_status(1'b0, 1'b0);

    // Each error flag and its clear
    traffic = TRAFFIC_NONE;
    errors_may = 4'h0;
    check_errors("idle");
    net_strobe = 1'b0;
    @(tick_event);
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b0;
    strobe_percent = 100;
    @(tick_event);
    traffic = TRAFFIC_NONE;
    wait_ticks(3);
    check_errors("one stray strobe");
    write_control(CTRL_ADDR, 32'hFFFF_FFFE, OKAY, "CTRL without CLEAR_ERRORS");
    errors_must = STRAY_STROBE;
    check_errors("CTRL write without bit 0");
    clear_errors();
    check_errors("CLEAR_ERRORS");
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    start_run(100000, 1'b1);
    write_word(1, 0, rand256(), 32'hFFFF_FFFF, REFUSE, refused);
    staging_model[255:224] = 'x;
    stop_run();
    wait_drained();
    check_errors("commit while running");
    clear_errors();
    start_run(6, 1'b1);
    while (stop_after != 0) @(tick_event);
    wait_ticks(1);
    start_run(0, 1'b0);
    wait_drained();
    traffic = TRAFFIC_NONE;
    check_errors("start while draining");
    clear_errors();
    check_errors("last clear");
    restart_pulse();
  endtask

  // Poll STATUS until the core answers without an error
  task automatic wait_core_back(string what);
    logic [31:0] data;
    bit          error;
    int          refused;
    refused = 0;
    error = 1'b1;
    while (error && refused < 60) begin
      apb_read(STATUS_ADDR, 32'h0, 32'h0, EITHER, -1, {"STATUS after ", what}, data, error);
      if (error) refused++;
    end
    if (error) fail($sformatf("the core did not answer STATUS after %s", what));
  endtask

  // Core reads cut by a core reset
  // The core clears its registers at the third root edge after rst_n falls, while the APB side can still
  // take an acknowledge that it saw rise just before. The read must then give the register's value or
  // PSLVERR, never a value that the register did not hold. rst_n falls 17 to 37 ns into the access phase,
  // where the acknowledge is on its way back, and stays low for 20 ns.
  localparam real CUT_READ_FIRST_NS = 17.0;
  localparam int  CUT_READ_POINTS   = 20;
  localparam real CUT_READ_HOLD_NS  = 20.0;

  task automatic cut_reads(logic [17:0] address, logic [31:0] value, string name);
    int      okay;
    int      refused;
    int      wrong;
    realtime first_wrong;
    okay = 0;
    refused = 0;
    wrong = 0;
    first_wrong = 0.0;
    for (int point = 0; point < CUT_READ_POINTS; point++) begin
      realtime     offset;
      logic [31:0] data;
      bit          error;
      int          waits;
      bit          aborted;

      // Set the register again, since every core reset returns it to its reset value
      if (address == SCHED_LEN_ADDR || address == CLUSTER_EN_ADDR) write_control(address, value, OKAY, name);

      // Read with rst_n falling in the access phase
      offset = CUT_READ_FIRST_NS + point + rand_ns(0.0, 1.0);
      fork
        apb_transfer(1'b0, address, 32'h0, 4'h0, data, error, waits, aborted);
        begin
          wait (apb_penable === 1'b1);
          #(offset);
          enter_core_reset();
          #(CUT_READ_HOLD_NS);
          rst_n = 1'b1;
          reset_settled = 1'b0;
        end
      join
      if (aborted) begin
        fail($sformatf("%s read cut by a core reset %0.2f ns into its access phase did not complete", name, offset));
      end else if (error) begin
        refused++;
        if (data !== 32'h0) fail($sformatf("%s read cut by a core reset: PRDATA %h with PSLVERR, expected 0", name, data));
      end else if (data === value) begin
        okay++;
      end else begin
        wrong++;
        if (wrong == 1) first_wrong = offset;
        $display("[%0t] %s read cut by a core reset %0.2f ns into its access phase completed OKAY with %h, expected %h",
                 $time, name, offset, data, value);
      end

      // Wait for the core before the next read
      wait_busy_level(1'b0, 3000.0, "release of the core reset");
      set_view(view_slow);
      resync(1'b1);
      wait_core_back("a read cut by a core reset");
    end
    $display("[%0t] %0d %s reads cut by a core reset %0.0f to %0.0f ns into the access phase: %0d OKAY with %h, %0d PSLVERR, %0d wrong",
             $time, CUT_READ_POINTS, name, CUT_READ_FIRST_NS, CUT_READ_FIRST_NS + CUT_READ_POINTS, okay, value, refused,
             wrong);
    if (wrong > 0)
      fail($sformatf("%0d of %0d %s reads cut by a core reset completed OKAY without the value %h, first at %0.2f ns",
                     wrong, CUT_READ_POINTS, name, value, first_wrong));
  endtask

  task automatic test_reset_read();
    logic [15:0] enables;
    logic [31:0] status;
    bit          error;
    enables = (16'(rand32()) | 16'h0100) & 16'h7FFF;
    $display("[%0t] SCHED_LEN and CLUSTER_EN reads cut by a core reset at full rate", $time);
    cut_reads(SCHED_LEN_ADDR, 32'd199, "SCHED_LEN");
    cut_reads(CLUSTER_EN_ADDR, {16'h0, enables}, "CLUSTER_EN");
    change_rate_idle(1'b1);
    apb_read(STATUS_ADDR, 32'h4, 32'hFFFF_FFFF, OKAY, -1, "STATUS at reduced rate", status, error);
    $display("[%0t] STATUS reads cut by a core reset at reduced rate", $time);
    cut_reads(STATUS_ADDR, status, "STATUS");
    check_errors("reads cut by core resets");
  endtask

  // Core accesses while the core reset holds after test mode
  // Test mode is left under rst_n, and the root then stays stopped for the 3 us of the reset. The core
  // registers, core_alive among them, keep what the last shift left until the root restarts, so the APB
  // side has to see the reset from rst_n itself. Core accesses must complete with PSLVERR in the second
  // access cycle, and the schedule loaded before test mode must still land afterwards.
  localparam real HELD_RESET_NS = 3000.0;

  task automatic test_held_reset();
    int          length;
    logic [15:0] enables;
    realtime     fall_time;
    realtime     leave_time;
    logic [31:0] data;
    bit          error;
    length = rand_range(3, 4);
    enables = 16'(rand32()) | 16'h0420;
    load_random_schedule(length);
    write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
    write_control(CLUSTER_EN_ADDR, enables, OKAY, "CLUSTER_EN");
    traffic = TRAFFIC_NONE;
    seq_run_request = 1'b0;
    wait_ticks(2);

    // Enter test mode under rst_n, release both resets with scan_en at 1
    $display("[%0t] entering test mode under rst_n", $time);
    enter_core_reset();
    #(rand_ns(10.0, 20.0));
    mode = MODE_OFF;
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(rand_ns(40.0, 45.0));
    presetn = 1'b0;
    #(rand_ns(10.0, 30.0));
    rst_n = 1'b1;
    presetn = 1'b1;
    #(rand_ns(5.0, 10.0));

    // Shift, so that the core leaves its reset on scan_clk
    capture_shift(rand_range(20, 40));

    // Leave under both resets, with rst_n low for 3 us
    rst_n = 1'b0;
    presetn = 1'b0;
    fall_time = $realtime;
    #15.0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    leave_time = $realtime;
    $display("[%0t] left test mode, rst_n low until %0.1f ns", $time, fall_time + HELD_RESET_NS);
    fork
      begin
        #(fall_time + HELD_RESET_NS - $realtime);
        rst_n = 1'b1;
      end
    join_none

    // Core accesses in the held reset
    #(leave_time + 100.0 - $realtime);
    presetn = 1'b1;
    repeat (8) apb_slot();
    apb_read(STATUS_ADDR, 32'h0, 32'h0, REFUSE, 0, "STATUS while the core reset holds", data, error);
    $display("[%0t] STATUS read in the held core reset completed with %s, rst_n %b", $time,
             pick(error, "PSLVERR", "OKAY"), rst_n);
    if ($realtime < fall_time + HELD_RESET_NS - 200.0) begin
      apb_write(SCHED_LEN_ADDR, 32'd7, 4'hF, REFUSE, 0, "SCHED_LEN write while the core reset holds", error);
      apb_read(CLUSTER_EN_ADDR, 32'h0, 32'h0, REFUSE, 0, "CLUSTER_EN read while the core reset holds", data, error);
    end

    // Release, then run the schedule from before test mode
    wait (rst_n === 1'b1);
    wait_busy_level(1'b0, 3000.0, "release of the held core reset");
    set_view(1'b0);
    resync(1'b1);
    errors_may = 4'h0;
    wait_core_back("the held core reset");
    read_control(SCHED_LEN_ADDR, 32'd256, "SCHED_LEN after the held core reset");
    check_errors("held core reset");
    write_control(SCHED_LEN_ADDR, length, OKAY, "SCHED_LEN");
    write_control(CLUSTER_EN_ADDR, enables, OKAY, "CLUSTER_EN");
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    strobe_percent = 100;
    steps_landed = 0;
    run_steps(rand_range(2 * length, 4 * length));
    traffic = TRAFFIC_NONE;
    if (steps_landed == 0) fail("nothing landed after the held core reset");
    $display("[%0t] %0d steps of the schedule from before test mode landed", $time, steps_landed);
    check_errors("run after the held core reset");
  endtask

  // Core access at power-up, before the root has run
  // At power-up the root may not run before the first release of rst_n, so core_alive keeps its power-up
  // value through the reset, and the APB side has to see the reset from rst_n itself. A STATUS read is held
  // across the release of presetn, 100 to 150 ns after pclk starts, and must complete with PSLVERR as soon
  // as the APB reset ends. rst_n is held for 1 us after both PLL clocks run. Only a two-state start with
  // core_alive at 1 shows a fault here, which the random starts of the power-up target give.
  localparam real POWER_UP_CORE_RESET_NS = 1000.0;

  task automatic power_up_prologue();
    realtime     clocks_running;
    realtime     release_at;
    int          edges;
    logic [31:0] data;
    bit          error;
    rate_sel = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    clocks_running = ((fast_phase_ps > slow_phase_ps) ? fast_phase_ps : slow_phase_ps) / 1000.0;
    release_at = pclk_phase_ps / 1000.0 + rand_ns(100.0, 150.0);
    $display("[%0t] power-up: presetn rises at %0.1f ns, rst_n at %0.1f ns", $time, release_at,
             clocks_running + POWER_UP_CORE_RESET_NS);
    fork
      begin
        #(clocks_running + POWER_UP_CORE_RESET_NS);
        rst_n = 1'b1;
      end
    join_none

    // Hold a STATUS read across the release of presetn
    #(release_at - 25.0 - $realtime);
    apb_slot();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = STATUS_ADDR;
    apb_pwdata = rand32();
    apb_pstrb = 4'h0;
    apb_slot();
    apb_penable = 1'b1;
    #(release_at - $realtime);
    presetn = 1'b1;
    edges = 0;
    while (apb_pready !== 1'b1 && edges < 400) begin
      @(posedge pclk);
      #1;
      edges++;
    end
    apb_slot_time = $realtime;
    if (apb_pready !== 1'b1)
      fail("STATUS read held across the release of presetn at power-up did not complete");
    else if (apb_pslverr !== 1'b1 || apb_prdata !== 32'h0)
      fail($sformatf("STATUS read at power-up completed with PRDATA %h and PSLVERR %b, expected PSLVERR", apb_prdata,
                     apb_pslverr));
    if (edges < 5 || edges > 6)
      fail($sformatf("STATUS read at power-up: PREADY %0d pclk edges after presetn rose, expected the fifth or sixth",
                     edges));
    $display("[%0t] STATUS read held across the release of presetn: PREADY %0d pclk edges after presetn rose, PSLVERR %b, rst_n %b",
             $time, edges, apb_pslverr, rst_n);
    apb_slot();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (rst_n === 1'b0)
      apb_read(STATUS_ADDR, 32'h0, 32'h0, REFUSE, 0, "STATUS at power-up while rst_n is low", data, error);

    // Release the core reset and read the registers
    wait (rst_n === 1'b1);
    wait_busy_settled(2000.0, "release of the power-up reset");
    core_outputs_checked = 1'b1;
    set_view(1'b0);
    resync(1'b1);
    errors_may = 4'h0;
    repeat (6) apb_slot();
    $display("[%0t] reset done, rate full", $time);
    read_control(ID_ADDR, ID_VALUE, "ID");
    read_control(SCHED_LEN_ADDR, 32'd256, "SCHED_LEN after reset");
    read_control(CLUSTER_EN_ADDR, 32'hFFFF, "CLUSTER_EN after reset");
    check_errors("reset");
    check_status(1'b0, 1'b0);
  endtask

  // Replication window in ID
  // ID[7:4] holds log2 of the window less 3 as a signed number, 0 at window 8 and 1 at window 16.
  task automatic test_window();
    logic [31:0] data;
    bit error;
    int code;
    int window;
    apb_read(ID_ADDR, ID_VALUE, 32'hFFFF_FF0F, OKAY, 0, "ID", data, error);
    code = int'($signed(data[7:4]));
    window = (code < 0) ? (8 >> -code) : (8 << code);
    $display("[%0t] ID reads %h, window field %h, so window %0d; the level's window is %0d", $time, data,
             data[7:4], window, REPL_WINDOW);
    if (!error && window != REPL_WINDOW)
      fail($sformatf("ID reads window %0d, the level's window is %0d", window, REPL_WINDOW));
  endtask

  // Ports held in a reset, four-state run
  // At power-up land_we shows 0 and seq_busy 1 from the seventh edge of each PLL clock, with no root edge
  // needed. In a later reset they show them from the third root edge after rst_n falls, or the fourth when
  // rst_n falls close to an edge. The hold ends when seq_busy falls after the release, and seq_busy then
  // stays low while nothing runs. With +arms_off the clock control starts from zeros, so the root stays
  // stopped in the first reset and the port registers stay unknown behind the gate.
  localparam int POWER_UP_EDGES = 7;
  localparam int RESET_EDGES = 4;
  localparam int QUIET_EDGES = 20;

  bit      hold_watch = 1'b0;
  bit      quiet_watch = 1'b0;
  string   hold_what = "";
  realtime hold_start = 0.0;
  realtime hold_end = 0.0;
  int      hold_changes = 0;

  task automatic check_held();
    if (land_we !== 16'h0)
      fail($sformatf("%s: land_we %h, expected 0", hold_what, land_we));
    if (seq_busy === 1'b0 && rst_n === 1'b1 && land_we === 16'h0) begin
      hold_watch = 1'b0;
      hold_end = $realtime;
      quiet_watch = 1'b1;
      fork
        begin
          repeat (QUIET_EDGES) @(posedge ck_fast or posedge ck_slow);
          quiet_watch = 1'b0;
        end
      join_none
    end else if (seq_busy !== 1'b1) begin
      fail($sformatf("%s: seq_busy %b, expected 1 (rst_n %b)", hold_what, seq_busy, rst_n));
    end
  endtask

  always @(land_we or seq_busy) begin
    if (hold_watch) begin
      hold_changes++;
      check_held();
    end else if (quiet_watch && (seq_busy !== 1'b0 || land_we !== 16'h0)) begin
      fail($sformatf("%s: seq_busy %b and land_we %h after the reset ended", hold_what, seq_busy, land_we));
    end
  end

  task automatic hold_ports(string what);
    hold_what = what;
    hold_start = $realtime;
    hold_changes = 0;
    hold_watch = 1'b1;
    check_held();
  endtask

  // APB access in the first pclk cycle after the core reset ends, then read back
  task automatic access_after_reset(string what);
    logic [15:0] written;
    bit          error;
    wait (hold_watch == 1'b0);
    written = 16'(rand32()) | 16'h0001;
    apb_write(CLUSTER_EN_ADDR, {16'h0, written}, 4'hF, EITHER, -1, {"CLUSTER_EN right after ", what}, error);
    $display("[%0t] %s: held %0.1f ns to %0.1f ns, %0d port changes, access after it completed with %s", $time,
             what, hold_start, hold_end, hold_changes, pick(error, "PSLVERR", "OKAY"));
    wait_busy_settled(200.0, what);
    repeat (4) apb_slot();
    read_control(CLUSTER_EN_ADDR, error ? 32'hFFFF : {16'h0, written}, {"CLUSTER_EN after ", what});
    write_control(CLUSTER_EN_ADDR, 32'hFFFF, OKAY, "CLUSTER_EN");
  endtask

  // Power-up from unknown with rst_n low
  task automatic fourstate_prologue();
    realtime fast_seventh;
    realtime slow_seventh;
    rate_sel = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    release_checked = 1'b1;
    #0.001;
    $display("[%0t] power-up: seq_busy %b, land_we %h", $time, seq_busy, land_we);
    if (!$test$plusargs("arms_off") && (!$isunknown(seq_busy) || !$isunknown(land_we)))
      fail("seq_busy and land_we known at power-up, so the run did not start from an unknown state");
    fork
      begin
        repeat (POWER_UP_EDGES) @(posedge ck_fast);
        fast_seventh = $realtime;
      end
      begin
        repeat (POWER_UP_EDGES) @(posedge ck_slow);
        slow_seventh = $realtime;
      end
    join
    #0.01;
    $display("[%0t] edge %0d of ck_fast at %0.3f ns and of ck_slow at %0.3f ns", $time, POWER_UP_EDGES,
             fast_seventh, slow_seventh);
    hold_ports("power-up reset");
    #(rand_ns(45.0, 60.0) - $realtime);
    presetn = 1'b1;
    #(rand_ns(0.0, 12.0));
    rst_n = 1'b1;
    access_after_reset("the power-up reset");
    core_outputs_checked = 1'b1;
    set_view(1'b0);
    resync(1'b1);
    errors_may = 4'h0;
    repeat (6) apb_slot();
    $display("[%0t] reset done, rate full", $time);
    read_control(ID_ADDR, ID_VALUE, "ID");
    read_control(SCHED_LEN_ADDR, 32'd256, "SCHED_LEN after reset");
    check_errors("reset");
    check_status(1'b0, 1'b0);
  endtask

  // Core reset in mid run, with the rate for the restart chosen in the reset
  task automatic fourstate_reset(bit new_rate, string what);
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    start_run(100000, 1'b1);
    stop_after = 0;
    wait_ticks(rand_range(12, 40));
    #(rand_ns(0.0, view_slow ? 1.33 : 0.88));
    enter_core_reset();
    fork
      begin
        repeat (RESET_EDGES) begin
          if (view_slow) @(posedge ck_slow);
          else @(posedge ck_fast);
        end
        #0.01;
        hold_ports(what);
      end
      begin
        #(rand_ns(0.5, 3.0));
        rate_sel = new_rate;
      end
    join
    #(rand_ns(20.0, 40.0));
    rst_n = 1'b1;
    reset_settled = 1'b0;
    traffic = TRAFFIC_NONE;
    access_after_reset(what);
    stop_run();
    set_view(new_rate);
    resync(1'b1);
    wait_ticks(4);
    write_control(SCHED_LEN_ADDR, 2, OKAY, "SCHED_LEN");
    check_errors(what);
    clear_errors();
  endtask

  // Short schedule for the four-state run
  task automatic test_fourstate();
    load_random_schedule(2);
    write_control(SCHED_LEN_ADDR, 2, OKAY, "SCHED_LEN");
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    strobe_percent = 100;
    run_steps(9);
    fourstate_reset(1'b1, "a core reset at full rate");
    restart_pulse();
    traffic = TRAFFIC_RANDOM;
    run_steps(9);
    fourstate_reset(1'b0, "a core reset at reduced rate");
    restart_pulse();
    traffic = TRAFFIC_RANDOM;
    run_steps(9);
    traffic = TRAFFIC_NONE;
    check_errors("four-state run");
  endtask

  // APB-side checks in every cycle
  // The APB root takes pclk again at the fourth pclk edge after test_mode falls, and the APB reset acts
  // from the sixth. A scan test left without captures can therefore show PREADY high before that, as the
  // last load set it on stitched chains, or from a transfer that was in flight in the RTL. In the reset
  // that leaves test mode PREADY is checked from the sixth pclk edge after test_mode falls.
  int pclk_after_test_mode = 0;

  always @(posedge pclk) begin
    logic test_mode_at_edge;
    test_mode_at_edge = test_mode;
    #2;
    if (!presetn) apb_reset_edges++;
    else apb_reset_edges = 0;
    if (test_mode_at_edge !== 1'b0) pclk_after_test_mode = 0;
    else pclk_after_test_mode++;
    if (apb_reset_edges >= 6) apb_outputs_checked = 1'b1;
    if (apb_reset_edges >= 5 && apb_pready !== 1'b0 && pclk_after_test_mode >= 6)
      fail("PREADY high during the APB reset");
    if (apb_outputs_checked && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
      fail($sformatf("APB control output unknown: PREADY %b PSLVERR %b", apb_pready, apb_pslverr));
  end

  // Watchdog
  initial begin
    wait (setup_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // Scan capture at the ports
  // In RTL the core runs its own logic on scan_clk, so a schedule started in shift keeps landing and
  // land_step moves by one at every core root edge. An ID read held in its access phase makes PREADY
  // toggle at every APB root edge. The two ports therefore count the capture pulses of both roots. A
  // netlist with stitched chains shifts its state instead, and only the timing of port changes is judged.
  localparam int CAPTURE_HOLD_EDGES = 15;
  localparam int CHAIN_LOAD_CYCLES  = 800;

  bit          capture_watch = 1'b0;
  bit          capture_slow = 1'b0;
  int          captures_checked = 0;
  realtime     scan_rise = 0.0;
  realtime     pclk_rise = 0.0;
  int          fast_count = 0;
  int          slow_count = 0;
  int          pclk_count = 0;
  realtime     core_moves[$];
  int          core_edges[$];
  logic [7:0]  core_steps[$];
  realtime     apb_moves[$];
  int          apb_edges[$];
  logic        apb_levels[$];

  always @(posedge scan_clk) scan_rise = $realtime;

  always @(posedge pclk) begin
    pclk_rise = $realtime;
    if (capture_watch) pclk_count++;
  end

  always @(posedge ck_fast) if (capture_watch) fast_count++;
  always @(posedge ck_slow) if (capture_watch) slow_count++;

  // Stitched chains show at scan_out, which the RTL ties to 0
  always @(scan_out) if (test_mode === 1'b1 && rst_n === 1'b1) chains_seen = 1'b1;

  // Core ports move only on an edge of the capture arm, and only at scan_clk edges in shift
  always @(land_step) begin
    if (test_mode === 1'b1 && rst_n === 1'b1) begin
      if (capture_watch) begin
        if ($realtime - (capture_slow ? slow_rise : fast_rise) > 0.001)
          fail($sformatf("land_step moved in a capture %0.3f ns after the last %s edge",
                         $realtime - (capture_slow ? slow_rise : fast_rise), pick(capture_slow, "ck_slow", "ck_fast")));
        core_moves.push_back($realtime);
        core_edges.push_back(capture_slow ? slow_count : fast_count);
        core_steps.push_back(land_step);
      end else if (scan_en === 1'b1 && $realtime - scan_rise > 0.001) begin
        fail($sformatf("land_step moved in shift %0.3f ns after the last scan_clk edge", $realtime - scan_rise));
      end
    end
  end

  always @(land_data) begin
    if (capture_watch && $realtime - (capture_slow ? slow_rise : fast_rise) > 0.001)
      fail($sformatf("land_data moved in a capture %0.3f ns after the last %s edge",
                     $realtime - (capture_slow ? slow_rise : fast_rise), pick(capture_slow, "ck_slow", "ck_fast")));
  end

  // APB ports move only on a pclk edge in a capture
  always @(apb_pready) begin
    if (capture_watch) begin
      if ($realtime - pclk_rise > 0.001)
        fail($sformatf("PREADY moved in a capture %0.3f ns after the last pclk edge", $realtime - pclk_rise));
      apb_moves.push_back($realtime);
      apb_edges.push_back(pclk_count);
      apb_levels.push_back(apb_pready);
    end
  end

  always @(apb_prdata or apb_pslverr) begin
    if (capture_watch && $realtime - pclk_rise > 0.001)
      fail($sformatf("PRDATA or PSLVERR moved in a capture %0.3f ns after the last pclk edge", $realtime - pclk_rise));
  end

  // Shift with random scan data and net bits
  task automatic capture_shift(int cycles);
    repeat (cycles) begin
      scan_in = 16'(rand32());
      net_data = rand256();
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
  endtask

  // Shift while the schedule runs, then check that land_step moved once per scan_clk pulse
  task automatic counted_shift(int cycles, string what);
    logic [7:0] step_before;
    step_before = land_step;
    capture_shift(cycles);
    if (!chains_seen && land_step !== 8'(step_before + cycles))
      fail($sformatf("land_step went from %h to %h in %0d scan_clk pulses (%s)", step_before, land_step, cycles, what));
  endtask

  // One capture with an ID read held through it
  task automatic checked_capture();
    string      arm;
    realtime    fall_time;
    realtime    rise_time;
    realtime    arm_high;
    logic [7:0] step_before;
    bit         counts_good;
    arm = pick(capture_slow, "ck_slow", "ck_fast");
    arm_high = capture_slow ? slow_high_ps / 1000.0 : fast_high_ps / 1000.0;
    core_moves.delete();
    core_edges.delete();
    core_steps.delete();
    apb_moves.delete();
    apb_edges.delete();
    apb_levels.delete();
    fast_count = 0;
    slow_count = 0;
    pclk_count = 0;
    step_before = land_step;
    if (!chains_seen && apb_pready !== 1'b0) fail("PREADY high before a capture with the bus idle");

    // Present the read, then drop scan_en with scan_clk low
    apb_psel = 1'b1;
    apb_penable = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = ID_ADDR;
    apb_pwdata = rand32();
    apb_pstrb = 4'h0;
    #(rand_ns(1.0, 4.0));
    capture_watch = 1'b1;
    scan_en = 1'b0;
    fall_time = $realtime;
    #(rand_ns(120.0, 130.0));
    scan_en = 1'b1;
    rise_time = $realtime;
    #(rand_ns(50.0, 55.0));
    capture_watch = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #1.0;
    captures_checked++;
    if (chains_seen) return;

    // Judge the core root
    counts_good = 1'b1;
    if (core_moves.size() != 2) begin
      fail($sformatf("%0d core root edges from scan_en falling to the next shift, expected 2 of %s",
                     core_moves.size(), arm));
      counts_good = 1'b0;
    end else begin
      if (core_steps[0] !== 8'(step_before + 1) || core_steps[1] !== 8'(step_before + 2))
        fail($sformatf("land_step went %h, %h, %h in a capture, expected one step per pulse", step_before,
                       core_steps[0], core_steps[1]));
      if (core_edges[1] != core_edges[0] + 1)
        fail($sformatf("capture pulses on %s edges %0d and %0d, not consecutive", arm, core_edges[0], core_edges[1]));
      if (core_edges[0] <= CAPTURE_HOLD_EDGES)
        fail($sformatf("first capture pulse on %s edge %0d after scan_en fell, within the hold of %0d edges", arm,
                       core_edges[0], CAPTURE_HOLD_EDGES));
    end

    // Judge the APB root
    if (apb_moves.size() != 2 || apb_levels[0] !== 1'b1 || apb_levels[1] !== 1'b0) begin
      fail($sformatf("%0d APB root edges from scan_en falling to the next shift, expected 2", apb_moves.size()));
      counts_good = 1'b0;
    end else begin
      if (apb_edges[1] != apb_edges[0] + 1)
        fail($sformatf("APB capture pulses on pclk edges %0d and %0d, not consecutive", apb_edges[0], apb_edges[1]));
      if (apb_moves[1] >= rise_time)
        fail("APB capture pulses not done while scan_en was low");
      if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0)
        fail($sformatf("ID read through a capture gave %h with PSLVERR %b", apb_prdata, apb_pslverr));
    end

    // Core first, then APB
    if (counts_good) begin
      if (apb_moves[0] <= core_moves[1] + arm_high)
        fail($sformatf("first APB capture pulse at %0.3f ns, before the second core pulse ended at %0.3f ns",
                       apb_moves[0] - fall_time, core_moves[1] + arm_high - fall_time));
      $display("[%0t] capture on %s: core pulses at edges %0d and %0d (%0.1f ns), APB pulses at pclk edges %0d and %0d (%0.1f ns)",
               $time, arm, core_edges[0], core_edges[1], core_moves[1] - fall_time, apb_edges[0], apb_edges[1],
               apb_moves[1] - fall_time);
    end
  endtask

  // Test mode pass that counts capture pulses at the ports
  // rate_sel turns away from the capture arm after the release: for ck_slow before the core reset ends, so
  // the core takes full rate and can start a run, and for ck_fast once the run has started.
  task automatic capture_pass(bit slow, bit chain_check);
    realtime entry_time;
    realtime leave_time;
    realtime release_time;
    traffic = TRAFFIC_NONE;
    seq_run_request = 1'b0;
    wait_ticks(2);
    gate_faults = 0;

    // Enter under rst_n
    $display("[%0t] entering test mode under rst_n, capture arm %s", $time, pick(slow, "ck_slow", "ck_fast"));
    enter_core_reset();
    #(rand_ns(10.0, 20.0));
    mode = MODE_OFF;
    gate_released = 1'b0;
    gate_watch = GATE_HOLD;
    scan_en = 1'b1;
    test_mode = 1'b1;
    entry_time = $realtime;
    capture_slow = slow;

    // Release with rate_sel naming the capture arm
    #(rand_ns(40.0, 45.0));
    rate_sel = slow;
    presetn = 1'b0;
    #(rand_ns(10.0, 30.0));
    rst_n = 1'b1;
    presetn = 1'b1;
    #(rand_ns(9.0, 12.0));
    if (slow) rate_sel = 1'b0;

    // Look for stitched chains with a load longer than any chain
    if (chain_check) begin
      capture_shift(CHAIN_LOAD_CYCLES);
      $display("[%0t] %s after a load of %0d scan_clk pulses", $time,
               pick(chains_seen, "scan_out moved, so the chains are stitched", "scan_out stayed 0"), CHAIN_LOAD_CYCLES);
    end

    // Start a run in shift and let it reach the landing register
    capture_shift(6);
    seq_run = 1'b1;
    capture_shift(2);
    if (!slow) rate_sel = 1'b1;
    capture_shift(12);
    counted_shift(4, "before the captures");

    repeat (3) begin
      checked_capture();
      counted_shift(rand_range(4, 8), "after a capture");
    end

    // Stop the run and settle with captures alone
    seq_run = 1'b0;
    net_strobe = 1'b0;
    capture_shift(12);
    scan_in = '0;
    repeat (SETTLE_CAPTURES) scan_capture();

    // Leave under both resets, back to full rate
    rst_n = 1'b0;
    presetn = 1'b0;
    rate_sel = 1'b0;
    #(rand_ns(2.0, 6.0));
    scan_en = 1'b0;
    test_mode = 1'b0;
    leave_time = $realtime;
    $display("[%0t] left test mode after %0.1f ns", $time, leave_time - entry_time);

    // Release presetn 80 ns or more after test mode ends, then rst_n
    read_id_across_apb_release(leave_time + rand_ns(85.0, 95.0));
    #(rand_ns(0.0, 12.0));
    gate_released = 1'b1;
    rst_n = 1'b1;
    release_time = $realtime;
    wait_core_answer(release_time);
    wait_busy_level(1'b0, 3000.0, "release after test mode");
    set_view(1'b0);
    resync(1'b1);
    errors_may = 4'h0;
    read_control(SCHED_LEN_ADDR, 32'd256, "SCHED_LEN after test mode");
    read_control(CLUSTER_EN_ADDR, 32'hFFFF, "CLUSTER_EN after test mode");
    check_errors("test mode");
    check_status(1'b0, 1'b0);
    gate_watch = GATE_OFF;
  endtask

  task automatic test_capture();
    bit slow_first;
    release_checked = 1'b1;
    slow_first = rand32() % 2;
    capture_pass(slow_first, 1'b1);
    capture_pass(!slow_first, 1'b0);
    $display("[%0t] %0d captures, %s", $time, captures_checked,
             pick(chains_seen, "pulse counts not judged on stitched chains", "pulse counts judged at the ports"));
    $display("[%0t] %0d releases of the core reset took %0d to %0d edges", $time, releases_checked,
             release_edges_low, release_edges_high);
  endtask

  // Scan test left with a schedule commit in flight
  // The last shift stops a set number of scan_clk edges after the edge that launches a commit, and test mode
  // is left at once, without captures. The RTL runs its functional logic in shift, so a cut two to four edges
  // after the launch leaves the request in the core synchronizer or a write in an SRAM wrapper's registers.
  // A stitched netlist loads those registers from scan_in instead, and the last two passes load every chain
  // with one value (see scan_pulse). Either way nothing may reach a macro after test mode, and the schedule
  // loaded before it, words 0 to length - 1 and 255 of every macro, must land unchanged.
  localparam int CUT_FIRST = 1;
  localparam int CUT_LAST  = 6;
  localparam int TOP_WORD  = 255;

  // Length of the flat load, longer than any chain
  // The window-8 layout has 16 chains of 748 flops. Window 16 adds about 1,050 scan flops, so its chains
  // should hold about 815.
  localparam int FLAT_LOAD_CYCLES = 1024;

  bit           cut_watch = 1'b0;
  int           cut_pass = 0;
  int           cut_offset = 0;
  int           cut_macro = 0;
  int           cut_word = 0;
  logic [255:0] cut_staging = '0;
  int           cut_landings = 0;
  int           cut_corrupted = 0;
  int           cut_explained = 0;
  int           corrupted_passes = 0;
  int           corrupted_landings = 0;

  // Compare every landing after the scan test with the loaded schedule, and name the macro where the cut
  // commit explains the landed data
  always @(tick_event) begin
    if (cut_watch && mode == MODE_STRICT && pos_valid[8] && pos_strobe[8]) begin
      logic [511:0] expected;
      logic [511:0] with_commit;
      logic [255:0] loaded;
      int           step;
      int           cluster;
      int           clusters;
      string        culprit;
      step = int'(pos_index[8]);
      expected = land_model(pos_data[8], step);
      cut_landings++;
      if (land_data !== expected) begin
        clusters = 0;
        cluster = -1;
        for (int c = 0; c < 16; c++) begin
          if (land_data[32*c +: 32] !== expected[32*c +: 32]) begin
            clusters++;
            if (cluster < 0) cluster = c;
          end
        end

        // Try the staging word of the cut commit in its macro
        culprit = "not explained by the cut commit";
        if (step == cut_word) begin
          loaded = schedule[cut_macro][step];
          schedule[cut_macro][step] = cut_staging;
          with_commit = land_model(pos_data[8], step);
          schedule[cut_macro][step] = loaded;
          if (land_data === with_commit) begin
            culprit = $sformatf("matches macro %0d word %0d holding the staging word of the cut commit", cut_macro,
                                step);
            cut_explained++;
          end
        end
        cut_corrupted++;
        corrupted_landings++;
        fail({$sformatf("schedule corrupted by scan exit %0d (commit to macro %0d word %0d cut %0d scan_clk edges ",
                        cut_pass, cut_macro, cut_word, cut_offset),
              $sformatf("after its launch): step %0d, %0d clusters differ, cluster %0d landed %h, expected %h (%s)",
                        step, clusters, cluster, land_data[32*cluster +: 32], expected[32*cluster +: 32], culprit)});
      end
    end
  end

  // One scan_clk pulse at 100 MHz with random net bits
  // Each scan flop passes its bit on from QN, so a bit is inverted once per flop. During a flat load the
  // bit driven k pulses before the last one is flat_value ^ k[0], which leaves every flop of every chain at
  // flat_value, whatever the order and length of the chains. A value of 1 sets the enable, write and address
  // registers of every SRAM wrapper, the worst case: each macro would write word 255 at the first root edge
  // after the release. Outside a flat load scan_in is random.
  int flat_left = 0;
  bit flat_value = 1'b0;

  task automatic scan_pulse();
    if (flat_left > 0) begin
      flat_left--;
      scan_in = {16{flat_value ^ flat_left[0]}};
    end else begin
      scan_in = 16'(rand32());
    end
    net_data = rand256();
    #5.0 scan_clk = 1'b1;
    #5.0 scan_clk = 1'b0;
    scan_cycles++;
  endtask

  task automatic scan_cut_pass(int offset, int length, bit capture_slow);
    realtime entry_time;
    realtime leave_time;
    realtime release_time;
    logic [17:0] base;
    cut_pass++;
    cut_offset = offset;
    cut_macro = rand_range(0, MACROS - 1);
    cut_word = rand_range(0, length - 1);
    cut_staging = {8{rand32()}};
    base = 18'(32'h2000 * cut_macro + 32'h20 * cut_word);
    traffic = TRAFFIC_NONE;
    seq_run_request = 1'b0;
    wait_ticks(2);
    scan_cycles = 0;
    gate_faults = 0;

    // Enter under rst_n
    $display("[%0t] scan exit %0d: entering test mode under rst_n, capture arm %s", $time, cut_pass,
             pick(capture_slow, "ck_slow", "ck_fast"));
    enter_core_reset();
    #(rand_ns(10.0, 20.0));
    mode = MODE_OFF;
    gate_released = 1'b0;
    gate_watch = GATE_HOLD;
    scan_en = 1'b1;
    test_mode = 1'b1;
    entry_time = $realtime;

    // Release with scan_en at 1, rate_sel naming the capture arm
    #(rand_ns(40.0, 45.0));
    rate_sel = capture_slow;
    presetn = 1'b0;
    #(rand_ns(10.0, 30.0));
    rst_n = 1'b1;
    presetn = 1'b1;
    #(rand_ns(5.0, 10.0));

    // Shift with random traffic, then capture once
    scan_shift(rand_range(40, 80), length);
    scan_capture();

    // Drain the core in the last shift with the ports quiet, with a flat load in the last two passes
    // The flat load runs on through the commit's launch and cut, to the last pulse. The RTL ignores scan_in.
    seq_run = 1'b0;
    net_strobe = 1'b0;
    if (offset > CUT_LAST - 2) begin
      flat_value = offset == CUT_LAST;
      flat_left = FLAT_LOAD_CYCLES + 1 + offset;
      $display("[%0t] scan exit %0d: every chain loaded with %0d", $time, cut_pass, flat_value);
    end
    repeat (flat_left > 0 ? FLAT_LOAD_CYCLES : 32) scan_pulse();

    // Launch the commit and cut the shift
    // The staging lanes' clock gates are open in shift, so every lane takes PWDATA at each scan_clk edge and
    // the commit carries the same 32 bits in all eight lanes.
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = base + 18'd28;
    apb_pwdata = cut_staging[31:0];
    apb_pstrb = 4'hF;
    scan_pulse();
    apb_penable = 1'b1;
    repeat (offset) scan_pulse();
    if (!chains_seen && apb_pready !== 1'b0)
      fail($sformatf("commit to macro %0d completed within %0d scan_clk edges, before the cut", cut_macro, offset));
    $display("[%0t] scan exit %0d: %0d scan_clk cycles, commit to macro %0d word %0d cut %0d edges after its launch",
             $time, cut_pass, scan_cycles, cut_macro, cut_word, offset);

    // Leave under both resets, abandoning the commit, back to full rate
    #(rand_ns(1.0, 4.0));
    rst_n = 1'b0;
    presetn = 1'b0;
    rate_sel = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(rand_ns(2.0, 6.0));
    scan_en = 1'b0;
    test_mode = 1'b0;
    leave_time = $realtime;
    $display("[%0t] scan exit %0d: left test mode %0.1f ns after entering it", $time, cut_pass,
             leave_time - entry_time);

    // Release presetn 80 ns or more after test mode ends, then rst_n
    read_id_across_apb_release(leave_time + rand_ns(85.0, 95.0));
    #(rand_ns(0.0, 12.0));
    gate_released = 1'b1;
    rst_n = 1'b1;
    release_time = $realtime;
    wait_core_answer(release_time);
    wait_busy_level(1'b0, 3000.0, "release after test mode");
    set_view(1'b0);
    resync(1'b1);
    errors_may = 4'h0;
    staging_model = 'x;
    check_errors("scan exit");
    check_status(1'b0, 1'b0);
    gate_watch = GATE_OFF;

    // Land every loaded word and compare each landing with the loaded schedule
    write_control(CLUSTER_EN_ADDR, 32'hFFFF, OKAY, "CLUSTER_EN");
    cut_landings = 0;
    cut_corrupted = 0;
    cut_watch = 1'b1;
    loaded_round(length);
    cut_watch = 1'b0;
    if (cut_landings < 2 * length + 1)
      fail($sformatf("only %0d of %0d steps landed after scan exit %0d", cut_landings, 2 * length + 1, cut_pass));
    check_errors("run after the scan exit");

    // Load the schedule again over a corrupted one, so the next pass starts intact
    if (cut_corrupted > 0) begin
      bit refused;
      corrupted_passes++;
      $display("[%0t] scan exit %0d: %0d of %0d landings corrupted, loading the schedule again", $time, cut_pass,
               cut_corrupted, cut_landings);
      for (int m = 0; m < MACROS; m++) begin
        for (int w = 0; w < length; w++)
          write_word(m, w, schedule[m][w], 32'hFFFF_FFFF, OKAY, refused);
        write_word(m, TOP_WORD, schedule[m][TOP_WORD], 32'hFFFF_FFFF, OKAY, refused);
      end
    end else begin
      $display("[%0t] scan exit %0d: %0d landings match the schedule loaded before test mode", $time, cut_pass,
               cut_landings);
    end
  endtask

  // Land words 0 to length - 1 twice and word 255 once, with strobes on those steps alone
  // The words between them were never loaded, so their steps run without a strobe and land nothing.
  task automatic loaded_round(int length);
    write_control(SCHED_LEN_ADDR, WORDS, OKAY, "SCHED_LEN 256");
    traffic = TRAFFIC_RANDOM;
    strobe_valid_only = 1'b1;
    strobe_percent = 100;
    loaded_steps = length;
    steps_landed = 0;
    top_steps_landed = 0;
    strobes_landed = 0;
    run_steps(WORDS + length);
    loaded_steps = 0;
    traffic = TRAFFIC_NONE;
    if (steps_landed != WORDS + length || top_steps_landed != 1 || strobes_landed != 2 * length + 1)
      fail($sformatf("%0d of %0d steps landed, step 255 %0d times, %0d with a strobe, expected %0d", steps_landed,
                     WORDS + length, top_steps_landed, strobes_landed, 2 * length + 1));
  endtask

  task automatic test_scan_schedule();
    int length;
    bit capture_slow;
    bit refused;
    length = rand_range(3, 4);
    release_checked = 1'b1;

    // Load words 0 to length - 1 and 255 of every macro and check that they land
    load_random_schedule(length);
    for (int m = 0; m < MACROS; m++) write_word(m, TOP_WORD, rand256(), 32'hFFFF_FFFF, OKAY, refused);
    write_control(CLUSTER_EN_ADDR, 32'hFFFF, OKAY, "CLUSTER_EN");
    loaded_round(length);
    $display("[%0t] %0d steps landed, %0d of them from the loaded words of all %0d macros", $time, steps_landed,
             strobes_landed, MACROS);
    check_errors("schedule before test mode");

    // Cut the commit at every offset in turn
    capture_slow = rand32() % 2;
    for (int offset = CUT_FIRST; offset <= CUT_LAST; offset++) begin
      scan_cut_pass(offset, length, capture_slow);
      capture_slow = !capture_slow;
    end
    $display("[%0t] %0d scan exits with a commit cut %0d to %0d edges after its launch, %0d corrupted the schedule",
             $time, cut_pass, CUT_FIRST, CUT_LAST, corrupted_passes);
    if (corrupted_passes > 0)
      $display("[%0t] %0d corrupted landings, %0d of them explained by the cut commit", $time, corrupted_landings,
               cut_explained);
    $display("[%0t] %0d releases of the core reset took %0d to %0d edges", $time, releases_checked,
             release_edges_low, release_edges_high);
  endtask

  // Test processes
  // Each test runs in a process of its own, which the test sequence starts by setting test_request
  // to the test's code, and which clears test_request when the test is over. Verilator inlines every task
  // into the process that calls it, so one process that called every test compiled to one function
  // of about 167,000 lines, which took most of each bench build.
  typedef enum int {
    TEST_NONE, TEST_WORKLOAD, TEST_GAPS, TEST_RANDOM, TEST_STOP_DRAIN, TEST_RATE_RESTART, TEST_SETTINGS,
    TEST_CORE_RESET, TEST_APB_RESET, TEST_RATE_SWITCH, TEST_SLOW_RANDOM, TEST_REGISTERS, TEST_WINDOW,
    TEST_CAPTURE, TEST_SCAN_SCHEDULE, TEST_FOURSTATE, TEST_RESET_READ, TEST_HELD_RESET, TEST_POWER_UP
  } test_t;

  test_t test_request = TEST_NONE;

  initial forever begin wait (test_request == TEST_WORKLOAD); prologue(1'b0); run_case("sustained", 1'b1); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_GAPS); prologue(1'b0); run_case("gaps", 1'b0); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_RANDOM); prologue(1'b0); test_random(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_STOP_DRAIN); prologue(1'b0); test_stop_drain(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_RATE_RESTART); prologue(1'b0); test_rate_restart(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_SETTINGS); prologue(1'b0); test_settings(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_CORE_RESET); prologue(1'b0); test_core_reset(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_APB_RESET); prologue(1'b0); test_apb_reset(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_RATE_SWITCH); prologue(1'b0); test_rate_switch(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_SLOW_RANDOM); prologue(1'b1); test_random(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_REGISTERS); prologue(1'b0); test_registers(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_WINDOW); prologue(1'b0); test_window(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_CAPTURE); prologue(1'b0); test_capture(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_SCAN_SCHEDULE); prologue(1'b0); test_scan_schedule(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_FOURSTATE); fourstate_prologue(); test_fourstate(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_RESET_READ); prologue(1'b0); test_reset_read(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_HELD_RESET); prologue(1'b0); test_held_reset(); test_request = TEST_NONE; end
  initial forever begin wait (test_request == TEST_POWER_UP); power_up_prologue(); test_request = TEST_NONE; end

  // Test sequence
  initial begin
    string name;
    string tests;
    bit    first = 1'b1;
    if ($value$plusargs("test=%s", name)) test_name = name;
    if ($value$plusargs("seed=%s", name)) seed_list = name;
    void'($value$plusargs("period_ns=%f", fast_period));
    seed = next_seed();
    reseed(seed);

    fast_high_ps = int'(fast_period * 1000.0) / 2;
    fast_low_ps = int'(fast_period * 1000.0) - fast_high_ps;
    slow_high_ps = int'(slow_period * 1000.0) / 2;
    slow_low_ps = int'(slow_period * 1000.0) - slow_high_ps;
    pclk_high_ps = int'(pclk_period * 1000.0) / 2;
    pclk_low_ps = int'(pclk_period * 1000.0) - pclk_high_ps;
    fast_phase_ps = rand_range(0, fast_high_ps + fast_low_ps - 1);
    slow_phase_ps = rand_range(0, slow_high_ps + slow_low_ps - 1);
    pclk_phase_ps = rand_range(0, pclk_high_ps + pclk_low_ps - 1);
    for (int p = 0; p < 9; p++) begin
      pos_valid[p] = 1'b0;
      pos_index[p] = 8'h0;
      pos_strobe[p] = 1'b0;
      pos_data[p] = '0;
    end
    if (test_name == "workload") watchdog_ns = 3000000.0;
    $display("[%0t] test %s, seed %0d, ck_fast %0d ps, phases %0d/%0d/%0d ps", $time, test_name, seed,
             fast_high_ps + fast_low_ps, fast_phase_ps, slow_phase_ps, pclk_phase_ps);
    setup_done = 1'b1;

    // Run the listed tests one after another, each from its own reset
    // The sign-off bench allows twelve runs, so one run can carry two tests (+test=capture,scan_schedule).
    // A test after the first takes the next seed of the list, if there is one.
    tests = test_name;
    while (tests.len() > 0) begin
      int comma;
      comma = tests.len();
      for (int i = 0; i < tests.len(); i++) begin
        if (tests[i] == ",") begin
          comma = i;
          break;
        end
      end
      name = tests.substr(0, comma - 1);
      tests = (comma < tests.len()) ? tests.substr(comma + 1, tests.len() - 1) : "";
      if (!first) begin
        stop_run();
        traffic = TRAFFIC_NONE;
        wait_ticks(4);
        mode = MODE_OFF;
        if (seed_list.len() > 0) begin
          seed = next_seed();
          reseed(seed);
        end
        $display("[%0t] test %s, seed %0d", $time, name, seed);
      end
      first = 1'b0;
      case (name)
        "workload":       test_request = TEST_WORKLOAD;
        "gaps":           test_request = TEST_GAPS;
        "random":         test_request = TEST_RANDOM;
        "stop_drain":     test_request = TEST_STOP_DRAIN;
        "rate_restart":   test_request = TEST_RATE_RESTART;
        "settings":       test_request = TEST_SETTINGS;
        "core_reset":     test_request = TEST_CORE_RESET;
        "apb_reset":      test_request = TEST_APB_RESET;
        "rate_switch":    test_request = TEST_RATE_SWITCH;
        "slow_random":    test_request = TEST_SLOW_RANDOM;
        "registers":      test_request = TEST_REGISTERS;
        "window":         test_request = TEST_WINDOW;
        "capture":        test_request = TEST_CAPTURE;
        "scan_schedule":  test_request = TEST_SCAN_SCHEDULE;
        "fourstate":      test_request = TEST_FOURSTATE;
        "reset_read":     test_request = TEST_RESET_READ;
        "held_reset":     test_request = TEST_HELD_RESET;
        "power_up": begin
          if ($realtime > 0.0) fail("power_up must be the first test of its run");
          test_request = TEST_POWER_UP;
        end
        default: fail($sformatf("unknown test %s", name));
      endcase
      wait (test_request == TEST_NONE);
    end
    wait_ticks(4);
    finish_run();
  end

endmodule
