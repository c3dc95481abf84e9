// Scan capture testbench

`timescale 1ns/1ps

// Level's top, umeara_nx unless given
`ifndef SCAN_TOP
`define SCAN_TOP umeara_nx
`endif

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int MAX_PATTERNS = 8;
  localparam int CORE_PULSES = 2;
  localparam int APB_PULSES = 2;
  localparam real SCAN_PERIOD = 10.0;
  localparam real FAST_HALF = 0.4444;
  localparam real SLOW_HALF = 0.6667;
  localparam real PCLK_HALF = 5.0;
  localparam real CAPTURE_WAIT = 120.0;
  localparam real REARM_WAIT = 50.0;
  localparam real SHORTEST_PULSE = 0.440;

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

  // free-running PLL and APB clocks
  always #(FAST_HALF) ck_fast = ~ck_fast;
  always #(SLOW_HALF) ck_slow = ~ck_slow;
  always #(PCLK_HALF) pclk = ~pclk;

  // Root clocks
`ifdef SCAN_CAPTURE_RTL
  wire core_root = dut.core_clk;
  wire apb_root = dut.apb_clk;
`else
  wire core_root = dut.\u_clock_control.u_core_root.u_cell .Y;
  wire apb_root = dut.\u_clock_control.u_apb_root.u_cell .Y;
`endif

  logic [11:0] length_table [CHAINS];
  logic [7:0] position_info [CHAINS * MAX_LENGTH];
  string mask_codes = "mn";
  string mask_reasons [2] = '{"macro read data", "macro read data one register later"};
  int lengths [CHAINS];
  int longest;
  string arm;
  int seed;
  int patterns;
  int errors = 0;
  int mismatches [2] = '{0, 0};

  bit state [CHAINS][MAX_LENGTH];
  logic captured [CHAINS][MAX_LENGTH];
  logic observed [CHAINS][MAX_LENGTH];
  byte predicted [MAX_PATTERNS][CHAINS][MAX_LENGTH];
  bit loaded [MAX_PATTERNS][CHAINS][MAX_LENGTH];
  logic [1023:0] value;
  int unsigned random_state;

`ifdef SCAN_CAPTURE_RTL
  `include "scan_capture_map.svh"
`endif

  // Root pulses in the capture window
  bit capture_window = 1'b0;
  int core_edges;
  int apb_edges;
  realtime core_rise = -1.0;
  realtime apb_rise = -1.0;
  realtime last_core_fall;
  realtime last_apb_fall;
  realtime scan_en_fall;
  realtime first_apb_rise;
  realtime shortest_core;
  realtime shortest_apb;

  // Note the source edges, so each root pulse can be traced to its arm
  realtime fast_rise = -1.0;
  realtime slow_rise = -1.0;
  realtime pclk_rise = -1.0;
  int foreign_edges;

  always @(posedge ck_fast) fast_rise = $realtime;
  always @(posedge ck_slow) slow_rise = $realtime;
  always @(posedge pclk) pclk_rise = $realtime;

  always @(posedge core_root) begin
    core_rise = capture_window ? $realtime : -1.0;
    if (capture_window) begin
      core_edges++;
      if ((arm == "fast" ? fast_rise : slow_rise) != $realtime) foreign_edges++;
    end
  end

  always @(negedge core_root) begin
    if (core_rise >= 0.0) begin
      last_core_fall = $realtime;
      if ($realtime - core_rise < shortest_core) shortest_core = $realtime - core_rise;
    end
  end

  always @(posedge apb_root) begin
    apb_rise = capture_window ? $realtime : -1.0;
    if (capture_window) begin
      if (apb_edges == 0) first_apb_rise = $realtime;
      apb_edges++;
      if (pclk_rise != $realtime) foreign_edges++;
    end
  end

  always @(negedge apb_root) begin
    if (apb_rise >= 0.0) begin
      last_apb_fall = $realtime;
      if ($realtime - apb_rise < shortest_apb) shortest_apb = $realtime - apb_rise;
    end
  end

  // Draw the next pseudo-random word (xorshift)
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Give the data ports a new pattern, held through the capture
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

  // Drive one bit into every chain after sampling every output
  // Sampled before the edge, observed[c][u] is the output after u edges of the unload.
  task automatic shift_cycle(input int index, input bit unload);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int place = longest - 1 - index;
      observed[chain][index] = scan_out[chain];
      scan_in[chain] = unload || place >= lengths[chain] ? 1'b0 : state[chain][place] ^ bit'(place % 2);
    end
    #(SCAN_PERIOD / 2) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2) scan_clk = 1'b0;
  endtask

  // Unloaded bit after u edges: the last flop's QN, inverted once per flop shifted
  function automatic logic unloaded_bit(int chain, int pattern, int index);
    automatic int place = lengths[chain] - 1 - index;
    automatic byte code = predicted[pattern][chain][place];
    return (code == "1") ^ bit'((index + 1) % 2);
  endfunction

  // Capture with scan_clk stopped low, then arm the shift again
  // The pause before scan_en falls is drawn per pattern, so the captures meet the
  // free-running clocks at different phases.
  task automatic capture(input int pattern);
    automatic realtime pause = SCAN_PERIOD + (draw() % 1000) * 0.01;
    core_edges = 0;
    apb_edges = 0;
    foreign_edges = 0;
    shortest_core = 1.0e9;
    shortest_apb = 1.0e9;
    capture_window = 1'b1;
    #(pause);
    scan_en = 1'b0;
    scan_en_fall = $realtime;
    #(CAPTURE_WAIT);
    scan_en = 1'b1;
    #(REARM_WAIT);
    capture_window = 1'b0;
    if (core_edges == CORE_PULSES && apb_edges == APB_PULSES && first_apb_rise >= last_core_fall
        && foreign_edges == 0 && shortest_core >= SHORTEST_PULSE && shortest_apb >= SHORTEST_PULSE) begin
      $display("capture: pattern %0d: %0d core root pulses of %s (shortest %.3f ns), then %0d APB root pulses of pclk, the last ending %.1f ns after scan_en fell",
               pattern, core_edges, arm == "fast" ? "ck_fast" : "ck_slow", shortest_core, apb_edges,
               last_apb_fall - scan_en_fall);
    end else begin
      errors++;
      $error("capture: pattern %0d: %0d core root pulses (shortest %.3f ns) and %0d APB root pulses (shortest %.3f ns), %0d not on an edge of their arm, expected %0d of %s and then %0d of pclk, each %.3f ns or longer",
             pattern, core_edges, core_edges ? shortest_core : 0.0, apb_edges, apb_edges ? shortest_apb : 0.0,
             foreign_edges, CORE_PULSES, arm == "fast" ? "ck_fast" : "ck_slow", APB_PULSES, SHORTEST_PULSE);
    end
  endtask

  initial begin
    string table_file;
    string position_file;
    string prediction_file;
    int file;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("lengths=%s", table_file) || !$value$plusargs("positions=%s", position_file)
        || !$value$plusargs("prediction=%s", prediction_file) || !$value$plusargs("arm=%s", arm)
        || !$value$plusargs("seed=%d", seed) || !$value$plusargs("patterns=%d", patterns)) begin
      $fatal(1, "capture: give +lengths, +positions, +prediction, +arm, +seed and +patterns");
    end
    if (arm != "fast" && arm != "slow") $fatal(1, "capture: +arm=%s is neither fast nor slow", arm);
    if (patterns < 1 || patterns > MAX_PATTERNS) $fatal(1, "capture: %0d patterns, 1 to %0d", patterns, MAX_PATTERNS);
    $readmemh(table_file, length_table);
    $readmemh(position_file, position_info);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length_table[chain]) || length_table[chain] == 0 || length_table[chain] > MAX_LENGTH) begin
        $fatal(1, "capture: no usable length for chain %0d in %s", chain, table_file);
      end
      lengths[chain] = length_table[chain];
      if (lengths[chain] > longest) longest = lengths[chain];
      for (int place = 0; place < lengths[chain]; place++) begin
        if ($isunknown(position_info[chain * MAX_LENGTH + place])) begin
          $fatal(1, "capture: no root for chain %0d position %0d in %s", chain, place, position_file);
        end
      end
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (arm == "slow" ? 32'h5A5A_0000 : 32'h0);
`ifdef SCAN_CAPTURE_RTL
    $display("capture: predicting %0d patterns of seed %0d with the %s arm on the RTL", patterns, seed, arm);
`else
    $display("capture: %0d patterns of seed %0d with the %s arm through chains of up to %0d flops",
             patterns, seed, arm, longest);
    file = $fopen(prediction_file, "r");
    if (file == 0) $fatal(1, "capture: cannot read %s", prediction_file);
    begin
      string header_arm;
      int header_seed;
      int header_patterns;
      bit seen [MAX_PATTERNS][CHAINS];
      if ($fscanf(file, "capture prediction arm %s seed %d patterns %d\n", header_arm, header_seed,
                  header_patterns) != 3 || header_arm != arm || header_seed != seed
          || header_patterns != patterns) begin
        $fatal(1, "capture: %s is not the prediction of the %s arm, seed %0d, %0d patterns",
               prediction_file, arm, seed, patterns);
      end
      for (int line = 0; line < patterns * CHAINS; line++) begin
        int pattern;
        int chain;
        string codes;
        if ($fscanf(file, "%d %d %s\n", pattern, chain, codes) != 3 || pattern >= patterns
            || chain >= CHAINS || seen[pattern][chain] || codes.len() != lengths[chain]) begin
          $fatal(1, "capture: line %0d of %s does not parse, fit the chains or name a new chain", line + 2,
                 prediction_file);
        end
        seen[pattern][chain] = 1'b1;
        for (int place = 0; place < lengths[chain]; place++) begin
          if (!(codes[place] inside {"0", "1", "m", "n"})) begin
            $fatal(1, "capture: code %s in line %0d of %s", codes[place], line + 2, prediction_file);
          end
          predicted[pattern][chain][place] = codes[place];
        end
      end
    end
    $fclose(file);
`endif

    // Enter test mode in reset
    rate_sel = arm == "slow";
    #200;
    @(negedge ck_fast);
    test_mode = 1'b1;
    #20;
    scan_en = 1'b1;
    #20;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("capture: test_mode raised in reset, resets released at %0t with rate_sel %b", $realtime,
             rate_sel);
    #200;

    // Load, capture and unload each pattern
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      automatic bit last = pattern == patterns;
      if (!last) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int place = 0; place < MAX_LENGTH; place++) begin
            state[chain][place] = place < lengths[chain] ? draw() % 2 : 1'b0;
            loaded[pattern][chain][place] = state[chain][place];
          end
        end
        drive_ports();
      end
      for (int index = 0; index < longest; index++) begin
        shift_cycle(index, last);
      end

`ifndef SCAN_CAPTURE_RTL
      // Compare the unload of the previous pattern
      if (pattern > 0) begin
        automatic int wrong = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int index = 0; index < lengths[chain]; index++) begin
            automatic int place = lengths[chain] - 1 - index;
            automatic int root = position_info[chain * MAX_LENGTH + place][5:4];
            if (!(predicted[pattern - 1][chain][place] inside {"m", "n"})
                && observed[chain][index] !== unloaded_bit(chain, pattern - 1, index)) begin
              if (wrong < 10) begin
                $display("capture: pattern %0d chain %0d position %0d: unloaded %b, predicted %s, loaded %b",
                         pattern - 1, chain, place, observed[chain][index] ^ bit'((index + 1) % 2),
                         predicted[pattern - 1][chain][place], loaded[pattern - 1][chain][place]);
              end
              mismatches[root]++;
              wrong++;
            end
          end
        end
        errors += wrong;
        if (wrong == 0) begin
          $display("capture: pattern %0d unloaded, 0 bits differ from the prediction", pattern - 1);
        end else begin
          $error("capture: pattern %0d unloaded, %0d bits differ from the prediction", pattern - 1, wrong);
        end
      end
`endif

      if (!last) begin
`ifdef SCAN_CAPTURE_RTL
        deposit_registers();
`endif
        capture(pattern);
`ifdef SCAN_CAPTURE_RTL
        read_registers();
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int place = 0; place < lengths[chain]; place++) begin
            automatic logic [7:0] info = position_info[chain * MAX_LENGTH + place];
            if (!$isunknown(captured[chain][place])) begin
              predicted[pattern][chain][place] = captured[chain][place] ? "1" : "0";
            end else if (info[5:4] == 0 && info[3:0] == 1) begin
              predicted[pattern][chain][place] = "m";
            end else if (info[5:4] == 0 && info[3:0] == 2) begin
              predicted[pattern][chain][place] = "n";
            end else begin
              if (errors < 10) begin
                $error("capture: pattern %0d chain %0d position %0d is unknown in the RTL without a reason",
                       pattern, chain, place);
              end
              errors++;
              predicted[pattern][chain][place] = "x";
            end
          end
        end
`endif
      end
    end

`ifdef SCAN_CAPTURE_RTL
    // Write the prediction
    begin
      automatic int unchained = unchained_bits();
      $display("capture: %0d RTL register bits on chains, %0d bits of those registers on none",
               MAPPED_BITS, unchained);
    end
    file = $fopen(prediction_file, "w");
    if (file == 0) $fatal(1, "capture: cannot write %s", prediction_file);
    $fdisplay(file, "capture prediction arm %s seed %0d patterns %0d", arm, seed, patterns);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic string codes = "";
        for (int place = 0; place < lengths[chain]; place++) begin
          codes = {codes, string'(predicted[pattern][chain][place])};
        end
        $fdisplay(file, "%0d %0d %s", pattern, chain, codes);
      end
    end
    $fclose(file);
    $display("capture: wrote %s", prediction_file);
`endif

    // Count per root
    for (int root = 0; root < 2; root++) begin
      automatic int chains = 0;
      automatic int compared = 0;
      automatic int masked [2] = '{0, 0};
      automatic int changed = 0;
      automatic string reasons = "";
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit used = 1'b0;
        for (int place = 0; place < lengths[chain]; place++) begin
          if (position_info[chain * MAX_LENGTH + place][5:4] == root) begin
            used = 1'b1;
            for (int pattern = 0; pattern < patterns; pattern++) begin
              automatic byte code = predicted[pattern][chain][place];
              if (code inside {"0", "1"}) begin
                compared++;
                if ((code == "1") != loaded[pattern][chain][place]) changed++;
              end
              for (int reason = 0; reason < 2; reason++) begin
                if (code == mask_codes[reason]) masked[reason]++;
              end
            end
          end
        end
        chains += used;
      end
      for (int reason = 0; reason < 2; reason++) begin
        reasons = {reasons, $sformatf("%s%s %0d", reason ? ", " : "", mask_reasons[reason], masked[reason])};
      end
`ifdef SCAN_CAPTURE_RTL
      $display("capture: %s arm, %s root: %0d chains, %0d bits predicted, %0d masked (%s), %0d changed by the capture",
               arm, root ? "APB" : "core", chains, compared, masked.sum(), reasons, changed);
`else
      $display("capture: %s arm, %s root: %0d chains, %0d bits compared, %0d masked (%s), %0d mismatches, %0d changed by the capture",
               arm, root ? "APB" : "core", chains, compared, masked.sum(), reasons, mismatches[root], changed);
`endif
      if (changed == 0) begin
        errors++;
        $error("capture: the %s arm's capture changed no bit of the %s root", arm, root ? "APB" : "core");
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d findings", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "capture: time-out");
  end

endmodule
