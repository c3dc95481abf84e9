// Scan schedule testbench

`timescale 1ns/1ps

// Level's top and replication window, umeara_nx at window 8 unless given
// The window sets the macro count: four macros in each of the ingress, middle and
// egress stages, and two per bit of the window in replication.
`ifndef SCAN_TOP
`define SCAN_TOP umeara_nx
`endif
`ifndef SCAN_WINDOW
`define SCAN_WINDOW 8
`endif

module scan_schedule_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int MACROS = 12 + 2 * $clog2(`SCAN_WINDOW);
  localparam int WORDS = 256;
  localparam int CONTROLS = 10;
  localparam int LOGGED_EDGES = 4;
  localparam int PRINTED = 50;
  localparam real SCAN_PERIOD = 10.0;
  localparam real FAST_HALF = 0.4444;
  localparam real SLOW_HALF = 0.6667;
  localparam real PCLK_HALF = 5.0;
  localparam real CAPTURE_WAIT = 120.0;
  localparam real REARM_WAIT = 50.0;

  logic ck_fast = 1'b0;
  logic ck_slow = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rate_sel = 1'b0;
  logic seq_run = 1'b0;
  logic net_strobe = 1'b0;
  logic [255:0] net_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [17:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire seq_busy;
  wire [511:0] land_data;
  wire [15:0] land_we;
  wire [7:0] land_step;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  `SCAN_TOP dut (.*);

  // Free-running PLL and APB clocks
  always #(FAST_HALF) ck_fast = ~ck_fast;
  always #(SLOW_HALF) ck_slow = ~ck_slow;
  always #(PCLK_HALF) pclk = ~pclk;

`ifdef SCAN_SCHEDULE_RTL
  wire core_root = dut.core_clk;
`else
  wire core_root = dut.\u_clock_control.u_core_root.u_cell .Y;
`endif

  wire [MACROS-1:0] macro_clock;
  wire [MACROS-1:0] macro_enable;
  wire [MACROS-1:0] macro_write;
  wire [7:0] macro_address [MACROS];

  logic [11:0] length_table [CHAINS];
  int lengths [CHAINS];
  int longest;
  int seed;
  int run_ns;
  int unsigned random_state;

  bit state [CHAINS][MAX_LENGTH];
  logic captured [CHAINS][MAX_LENGTH];
  logic [1023:0] value;
  logic [255:0] schedule [MACROS][WORDS];

  int session;
  bit watching = 1'b0;
  bit released = 1'b0;
  int core_edges;
  int macro_edges [MACROS];

  // Edge of the last write to each word after the release, 0 for a write in test mode and -1 for none
  int write_edge [MACROS][WORDS];
  logic [CONTROLS-1:0] left_controls [MACROS];
  int changed = 0;
  int writes = 0;
  int unknowns = 0;
  int misloaded = 0;

`include "scan_schedule_map.svh"
`ifdef SCAN_SCHEDULE_RTL
  `include "scan_capture_map.svh"
`endif

  // Draw the next pseudo-random word (xorshift)
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [255:0] draw_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) word[32 * part +: 32] = draw();
    return word;
  endfunction

  function automatic string controls_text(logic [CONTROLS-1:0] bits);
    return $sformatf("enable %b, write %b, address %0d", bits[0], bits[1], bits[9:2]);
  endfunction

  // Watch every macro's controls
  // The copies lag by a picosecond, so each clock edge sees the values from before it, as the macro does.
  for (genvar m = 0; m < MACROS; m++) begin : watch
    wire #0.001 enable_seen = macro_enable[m];
    wire #0.001 write_seen = macro_write[m];
    wire [7:0] #0.001 address_seen = macro_address[m];

    always @(posedge macro_clock[m]) begin
      if (watching) begin
        automatic string when;
        if (released) macro_edges[m]++;
        when = released ? $sformatf("edge %0d after the release", macro_edges[m]) : "in test mode";
        if ($isunknown(enable_seen) || (enable_seen && ($isunknown(write_seen) || $isunknown(address_seen)))) begin
          unknowns++;
          if (unknowns <= PRINTED) begin
            $display("schedule: session %0d %s: %s has unknown controls: enable %b, write %b, address %b",
                     session, when, WRAPPER_NAMES[m], enable_seen, write_seen, address_seen);
          end
        end else if (enable_seen && write_seen) begin
          writes++;
          write_edge[m][address_seen] = released ? macro_edges[m] : 0;
          if (writes <= PRINTED) begin
            $display("schedule: session %0d %s: %s writes word %0d%s", session, when, WRAPPER_NAMES[m],
                     address_seen, released ? {", its registers left test mode with ",
                                               controls_text(left_controls[m])} : "");
          end
        end
      end
    end
  end

  // Log the core reset synchronizer over the first root edges after the release
  always @(negedge core_root) begin
    if (watching && released && core_edges < LOGGED_EDGES) begin
      core_edges++;
      $display("schedule: session %0d after core root edge %0d: timed stages %b, release stages %b",
               session, core_edges, core_reset_timed_stage(), core_reset_release_stage());
    end
  end

  // Give the data ports a new pattern, held through the next capture
  task automatic drive_ports();
    for (int word = 0; word < 8; word++) begin
      net_data[32 * word +: 32] = draw();
    end
    {seq_run, net_strobe, apb_psel, apb_penable, apb_pwrite} = 5'(draw());
    apb_paddr = 18'(draw());
    apb_pwdata = draw();
    apb_pstrb = 4'(draw());
    apb_pprot = 3'(draw());
  endtask

  task automatic quiet_ports();
    {seq_run, net_strobe, apb_psel, apb_penable, apb_pwrite} = '0;
    net_data = '0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_in = '0;
  endtask

  // Drive one bit into every chain
  // The flops have only QN, so a bit is inverted once per flop that it passes.
  task automatic shift_cycle(input int index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int place = longest - 1 - index;
      scan_in[chain] = place >= lengths[chain] ? 1'b0 : state[chain][place] ^ bit'(place % 2);
    end
    #(SCAN_PERIOD / 2) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2) scan_clk = 1'b0;
  endtask

  // Load random chains, with the macro controls either random or set to write a chosen word
  task automatic load(input bit worst);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int place = 0; place < MAX_LENGTH; place++) begin
        state[chain][place] = place < lengths[chain] ? draw() % 2 : 1'b0;
      end
    end
    if (worst) begin
      for (int m = 0; m < MACROS; m++) begin
        automatic logic [CONTROLS-1:0] bits = {8'(draw()), 2'b11};
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
          state[CONTROL_CHAIN[m][bit_index]][CONTROL_PLACE[m][bit_index]] = bits[bit_index];
        end
      end
    end
    drive_ports();
    for (int index = 0; index < longest; index++) begin
      shift_cycle(index);
    end
`ifdef SCAN_SCHEDULE_RTL
    deposit_registers();
`endif

    // Check that the macro controls hold what was loaded
    begin
      automatic int enabled = 0;
      for (int m = 0; m < MACROS; m++) begin
        automatic logic [CONTROLS-1:0] expected;
        automatic logic [CONTROLS-1:0] held = control_bits(m);
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
          expected[bit_index] = state[CONTROL_CHAIN[m][bit_index]][CONTROL_PLACE[m][bit_index]];
        end
        if (held !== expected) begin
          misloaded++;
          if (misloaded <= PRINTED) begin
            $display("schedule: session %0d: %s holds %b after the load, expected %b", session,
                     WRAPPER_NAMES[m], held, expected);
          end
        end
        enabled += expected[0] & expected[1];
      end
      $display("schedule: session %0d: loaded %s, %0d of %0d wrappers set to write", session,
               worst ? "every wrapper set to write a chosen word" : "random chains", enabled, MACROS);
    end
  endtask

  // Capture with scan_clk stopped low, then arm the shift again
  task automatic capture();
    automatic int pulses = 0;
    #(SCAN_PERIOD + (draw() % 1000) * 0.01);
    scan_en = 1'b0;
    fork
      #(CAPTURE_WAIT);
      forever @(posedge core_root) pulses++;
    join_any
    disable fork;
    scan_en = 1'b1;
    #(REARM_WAIT);
    $display("schedule: session %0d: captured with %0d core root pulses", session, pulses);
  endtask

  // Enter test mode in reset, with rate_sel naming the capture arm at the release
  task automatic enter(input bit slow_arm);
    rst_n = 1'b0;
    presetn = 1'b0;
    #20;
    scan_en = 1'b1;
    test_mode = 1'b1;
    #20;
    rate_sel = slow_arm;
  endtask

  // Put a new schedule into every macro through the model's array
  task automatic preload();
    for (int m = 0; m < MACROS; m++) begin
      for (int word = 0; word < WORDS; word++) begin
        schedule[m][word] = draw_word();
        preload_word(m, word, schedule[m][word]);
        write_edge[m][word] = -1;
      end
    end
  endtask

  // Leave test mode under both resets, release them and let the roots run
  task automatic leave();
    quiet_ports();
    rst_n = 1'b0;
    presetn = 1'b0;
    rate_sel = 1'b0;
    #5;
    for (int m = 0; m < MACROS; m++) left_controls[m] = control_bits(m);
    $display("schedule: session %0d: test mode left with timed stages %b and release stages %b of the core reset",
             session, core_reset_timed_stage(), core_reset_release_stage());
    scan_en = 1'b0;
    test_mode = 1'b0;
    #90;
    for (int m = 0; m < MACROS; m++) macro_edges[m] = 0;
    core_edges = 0;
    released = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    #(run_ns);
  endtask

  // Read every word back against the preloaded schedule
  task automatic read_back();
    automatic int found = 0;
    for (int m = 0; m < MACROS; m++) begin
      for (int word = 0; word < WORDS; word++) begin
        automatic logic [255:0] stored = stored_word(m, word);
        if (stored !== schedule[m][word]) begin
          automatic int edge_number = write_edge[m][word];
          automatic string cause;
          if (edge_number < 0) begin
            cause = "no write was seen";
          end else if (edge_number == 0) begin
            cause = "written in test mode";
          end else if (edge_number == 1) begin
            cause = $sformatf("written at edge 1 after the release by the registers as test mode left them (%s)",
                              controls_text(left_controls[m]));
          end else begin
            cause = $sformatf("written at edge %0d after the release by registers set at edge %0d",
                              edge_number, edge_number - 1);
          end
          found++;
          if (changed + found <= PRINTED) begin
            $display("schedule: session %0d: %s word %0d changed to %h, expected %h, %s", session,
                     WRAPPER_NAMES[m], word, stored, schedule[m][word], cause);
          end
        end
      end
    end
    changed += found;
    $display("schedule: session %0d: %0d of %0d words changed", session, found, MACROS * WORDS);
  endtask

  initial begin
    string table_file;
    string sessions;
    string kinds [$];
    string kind;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("lengths=%s", table_file) || !$value$plusargs("seed=%d", seed)
        || !$value$plusargs("sessions=%s", sessions) || !$value$plusargs("run_ns=%d", run_ns)) begin
      $fatal(1, "schedule: give +lengths, +seed, +sessions and +run_ns");
    end
    if (MAPPED_MACROS != MACROS) $fatal(1, "schedule: the map names %0d macros, not %0d", MAPPED_MACROS, MACROS);

    // Split the session list
    kind = "";
    for (int index = 0; index <= sessions.len(); index++) begin
      if (index == sessions.len() || sessions[index] == ",") begin
        if (!(kind inside {"random", "worst", "capture"})) begin
          $fatal(1, "schedule: session kind '%s' is none of random, worst and capture", kind);
        end
        kinds.push_back(kind);
        kind = "";
      end else begin
        kind = {kind, string'(sessions[index])};
      end
    end

    $readmemh(table_file, length_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length_table[chain]) || length_table[chain] == 0 || length_table[chain] > MAX_LENGTH) begin
        $fatal(1, "schedule: no usable length for chain %0d in %s", chain, table_file);
      end
      lengths[chain] = length_table[chain];
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
`ifdef SCAN_SCHEDULE_RTL
    $display("schedule: %0d sessions of seed %0d on the RTL, loaded state deposited", kinds.size(), seed);
`else
    $display("schedule: %0d sessions of seed %0d through chains of up to %0d flops", kinds.size(), seed, longest);
`endif

    // Run each scan test between a preload and a read-back
    // The random and worst sessions end on a load, the capture session on a capture with the ck_slow arm.
    foreach (kinds[index]) begin
      session = index;
      kind = kinds[index];
      $display("schedule: session %0d (%s) starts at %t", session, kind, $realtime);
      enter(kind == "capture");
      preload();
      watching = 1'b1;
      released = 1'b0;
      #20;
      rst_n = 1'b1;
      presetn = 1'b1;
      #60;
      load(1'b0);
      capture();
      load(kind != "random");
      if (kind == "capture") capture();
      leave();
      read_back();
      watching = 1'b0;
    end

    if (changed > PRINTED || writes > PRINTED || unknowns > PRINTED || misloaded > PRINTED) begin
      $display("schedule: only the first %0d findings of each kind are printed", PRINTED);
    end
    if (changed == 0 && writes == 0 && unknowns == 0 && misloaded == 0) begin
      $display("schedule: no word changed and no write reached a macro in %0d sessions", kinds.size());
      $display("BENCH PASS");
    end else begin
      $error("schedule: %0d words changed, %0d writes reached a macro, %0d unknown macro controls, %0d wrong loads",
             changed, writes, unknowns, misloaded);
      $display("BENCH FAIL %0d words changed, %0d writes reached a macro, %0d other findings", changed, writes,
               unknowns + misloaded);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "schedule: time-out");
  end

endmodule
