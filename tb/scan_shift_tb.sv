// Scan shift testbench

`timescale 1ns/1ps

// Level's top and replication window, umeara_nx at window 8 unless given
`ifndef SCAN_TOP
`define SCAN_TOP umeara_nx
`endif
`ifndef SCAN_WINDOW
`define SCAN_WINDOW 8
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int FIRST_BITS = 1024;
  localparam int SECOND_BITS = 1024;
  localparam int MARGIN = 32;
  localparam int PAUSE_CYCLES = 8;
  localparam int MAX_BITS = 4096;
  localparam real SCAN_PERIOD = 10.0;
  localparam real FAST_HALF = 0.4444;
  localparam real SLOW_HALF = 0.6667;
  localparam real PCLK_HALF = 5.0;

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

  logic [11:0] length_table [CHAINS];
  int lengths [CHAINS];
  int longest;
  int shortest;
  int total_bits;
  bit stream [CHAINS][MAX_BITS];
  logic observed [CHAINS][MAX_BITS];
  int errors = 0;

  // Macro enables of the netlist, one bit per macro of the level
  // The shift-mode hold exception on the macros' write data needs ce_in and we_in
  // low whenever test_mode is 1. The ingress, middle and egress stages hold four
  // macros each, and replication two per bit of the window.
  localparam int MACROS = 12 + 2 * $clog2(`SCAN_WINDOW);
  wire [MACROS-1:0] macro_ce;
  wire [MACROS-1:0] macro_we;
`include "scan_shift_macros.svh"

  int macro_enable_edges = 0;

  always @(posedge scan_clk) begin
    if (test_mode === 1'b1 && (macro_ce !== '0 || macro_we !== '0)) begin
      if (macro_enable_edges == 0) begin
        $error("scan: macro ce_in %h we_in %h on a scan_clk edge in test mode", macro_ce, macro_we);
      end
      macro_enable_edges++;
    end
  end

  // Drive one bit into every chain and sample every output before the next edge
  task automatic shift_cycle(input int index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][index];
    end
    #(SCAN_PERIOD / 2) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2 - 1.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][index] = scan_out[chain];
    end
    #1.0 scan_clk = 1'b0;
  endtask

  // Expected output after shift index: the bit entered length edges earlier,
  // inverted once per flop because the scan flops only have QN
  function automatic bit expected_bit(int source, int length, int index);
    return stream[source][index + 1 - length] ^ bit'(length % 2);
  endfunction

  // Look for the source chain, length and polarity that explain an output stream
  function automatic string explain(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int length = 1; length <= longest + MARGIN; length++) begin
        for (int flip = 0; flip < 2; flip++) begin
          bit found = 1'b1;
          for (int index = length - 1; index < total_bits && found; index++) begin
            if (observed[chain][index] !== (stream[source][index + 1 - length] ^ bit'(flip)))
              found = 1'b0;
          end
          if (found)
            return $sformatf("behaves as %0d flops from scan_in[%0d], %s", length, source,
                             flip ? "inverting" : "not inverting");
        end
      end
    end
    return "matches no chain from any scan_in";
  endfunction

  initial begin
    string table_file;
    logic [15:0] lfsr;
    int busy_from;
    int idle_from;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("lengths=%s", table_file)) begin
      $fatal(1, "scan: no +lengths=FILE given");
    end
    if (MAPPED_MACROS != MACROS) begin
      $fatal(1, "scan: the netlist holds %0d macros, window %0d needs %0d", MAPPED_MACROS, `SCAN_WINDOW, MACROS);
    end
    $readmemh(table_file, length_table);
    longest = 0;
    shortest = MAX_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length_table[chain]) || length_table[chain] == 0) begin
        $fatal(1, "scan: no length for chain %0d in %s", chain, table_file);
      end
      lengths[chain] = length_table[chain];
      if (lengths[chain] > longest) longest = lengths[chain];
      if (lengths[chain] < shortest) shortest = lengths[chain];
    end
    total_bits = FIRST_BITS + SECOND_BITS + longest + MARGIN;
    if (total_bits > MAX_BITS) begin
      $fatal(1, "scan: %0d shift cycles exceed the bench's %0d", total_bits, MAX_BITS);
    end
    $display("scan: chains of %0d to %0d flops, %0d shift cycles", shortest, longest,
             total_bits);

    // Build the two patterns
    // The first is a pseudo-random sequence of its own per chain, so a link into the wrong
    // chain shows. The second alternates with a half-period of chain + 1 bits.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int index = 0; index < FIRST_BITS; index++) begin
        stream[chain][index] = lfsr[0];
        lfsr = {lfsr[0], lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      end
      for (int index = FIRST_BITS; index < total_bits; index++) begin
        stream[chain][index] = ((index - FIRST_BITS) / (chain + 1)) % 2;
      end
    end

    // Enter test mode under reset
    $display("scan: holding rst_n and presetn low with the PLL clocks running");
    #200;
    @(negedge ck_fast);
    test_mode = 1'b1;
    $display("scan: test_mode raised at %0t under reset, scan_clk low", $realtime);
    #20;
    scan_en = 1'b1;
    #20;

    // Shift the first pattern
    $display("scan: shifting the first pattern, %0d bits", FIRST_BITS);
    for (int index = 0; index < FIRST_BITS; index++) begin
      shift_cycle(index);
    end

    // Pause the shift clock, then shift the second pattern without a capture
    #(PAUSE_CYCLES * SCAN_PERIOD);
    $display("scan: shifting the second pattern, %0d bits and %0d to unload",
             SECOND_BITS, longest + MARGIN);
    for (int index = FIRST_BITS; index < total_bits; index++) begin
      shift_cycle(index);
    end

    // Compare every chain output with its scan input
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = lengths[chain];
      automatic int mismatches = 0;
      automatic int first_bad = -1;
      automatic int first_known = -1;
      for (int index = 0; index < total_bits && first_known < 0; index++) begin
        if (!$isunknown(observed[chain][index])) first_known = index;
      end
      for (int index = length - 1; index < total_bits; index++) begin
        if (observed[chain][index] !== expected_bit(chain, length, index)) begin
          mismatches++;
          if (first_bad < 0) first_bad = index;
        end
      end
      if (mismatches == 0) begin
        $display("scan: chain %2d: %0d flops, %s, %0d bits out as shifted in, first known after %0d edges",
                 chain, length, length % 2 ? "inverting" : "not inverting", total_bits - length + 1,
                 first_known + 1);
      end else begin
        errors++;
        $error("scan: chain %2d: %0d of %0d bits wrong, first after shift cycle %0d (got %b)",
               chain, mismatches, total_bits - length + 1, first_bad, observed[chain][first_bad]);
        $display("scan: chain %2d: expected %0d flops; its output %s", chain, length,
                 explain(chain));
      end
    end

    if (macro_enable_edges == 0) begin
      $display("scan: macro ce_in and we_in low on all %0d scan_clk edges in test mode", total_bits);
    end else begin
      errors++;
      $display("scan: macro ce_in or we_in not low on %0d scan_clk edges in test mode",
               macro_enable_edges);
    end

    // Leave test mode under reset and release
    scan_en = 1'b0;
    #20;
    test_mode = 1'b0;
    $display("scan: test_mode dropped at %0t under reset, scan_clk low", $realtime);
    #200;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("scan: resets released at %0t", $realtime);

    // The chains leave junk in the core registers, so seq_busy must rise under the
    // core reset on the first root edges before it falls
    busy_from = -1;
    idle_from = -1;
    for (int cycle = 1; cycle <= 400 && idle_from < 0; cycle++) begin
      @(posedge ck_fast);
      #0.1;
      if (busy_from < 0 && seq_busy === 1'b1) busy_from = cycle;
      if (busy_from >= 0 && seq_busy === 1'b0) idle_from = cycle;
    end
    if (idle_from < 0) begin
      errors++;
      $error("scan: seq_busy is %b 400 ck_fast cycles after the reset release (high from cycle %0d)",
             seq_busy, busy_from);
    end else begin
      $display("scan: seq_busy high from cycle %0d, low from cycle %0d after the reset release",
               busy_from, idle_from);
    end
    repeat (4) @(posedge ck_fast);
    #0.1;
    if (seq_busy !== 1'b0) begin
      errors++;
      $error("scan: seq_busy is %b four cycles after it fell", seq_busy);
    end
    if (land_we !== 16'h0000) begin
      errors++;
      $error("scan: land_we is %h after leaving test mode", land_we);
    end
    if (apb_pready !== 1'b0) begin
      errors++;
      $error("scan: apb_pready is %b with no transfer", apb_pready);
    end
    $display("scan: after release seq_busy %b, land_we %h, apb_pready %b", seq_busy, land_we,
             apb_pready);

    // Start a short run and stop it, so the seq_busy register is seen to rise and fall
    // The port also reads high while the output gate is closed after the release, which
    // hides a seq_busy register that never rises.
    seq_run = 1'b1;
    busy_from = -1;
    for (int cycle = 1; cycle <= 8 && busy_from < 0; cycle++) begin
      @(posedge ck_fast);
      #0.1;
      if (seq_busy === 1'b1) busy_from = cycle;
    end
    seq_run = 1'b0;
    idle_from = -1;
    for (int cycle = 1; cycle <= 32 && busy_from >= 0 && idle_from < 0; cycle++) begin
      @(posedge ck_fast);
      #0.1;
      if (seq_busy === 1'b0) idle_from = cycle;
    end
    if (busy_from < 0) begin
      errors++;
      $error("scan: seq_busy is %b 8 ck_fast cycles after seq_run rose", seq_busy);
    end else if (idle_from < 0) begin
      errors++;
      $error("scan: seq_busy is %b 32 ck_fast cycles after seq_run fell", seq_busy);
    end else begin
      $display("scan: seq_run raised seq_busy after %0d cycles, which fell %0d cycles after seq_run did",
               busy_from, idle_from);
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
    $fatal(1, "scan: time-out");
  end

endmodule
