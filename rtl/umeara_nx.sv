// Umeara-NX net exchange

module umeara_nx #(
  parameter int REPL_WINDOW = 8
) (
  input  logic         ck_fast,
  input  logic         ck_slow,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         rate_sel,
  input  logic         seq_run,
  output logic         seq_busy,
  input  logic [255:0] net_data,
  input  logic         net_strobe,
  output logic [511:0] land_data,
  output logic [15:0]  land_we,
  output logic [7:0]   land_step,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [17:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan inputs are connected when the chains are stitched in layout.
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int REPLICATION_MACROS = 2 * $clog2(REPL_WINDOW);
  localparam int MACROS             = 12 + REPLICATION_MACROS;

  logic              core_clk;
  logic              apb_clk;
  logic              core_rst;
  logic              core_reset_held;
  logic              macro_hold;
  logic              apb_rst;
  logic              rate_running;
  logic              rate_busy;
  logic              rate_deferred;
  logic              out_enable;
  logic              seq_busy_reg;
  logic [15:0]       land_we_reg;
  logic              running;
  logic              draining;
  logic              start_detect;
  logic              start_refused;
  logic              core_idle;
  // verilator lint_off UNUSEDSIGNAL
  // Only some positions of the step pipeline are read at this level.
  logic [8:0]        step_valid;
  logic [8:0][7:0]   step_index;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]        stage_read_next;
  logic [3:0][7:0]   stage_addr_next;
  logic              request;
  logic              request_write;
  logic              request_sram;
  logic [4:0]        request_macro;
  logic [7:0]        request_word;
  logic [2:0]        request_register;
  logic [31:0]       request_data;
  logic [255:0]      staging;
  logic              acknowledge;
  logic              acknowledge_error;
  logic [31:0]       acknowledge_data;
  logic              core_alive;
  logic              alive_status;
  logic              stray_strobe;
  logic [8:0]        sched_len;
  logic [15:0]       cluster_en;
  logic [MACROS-1:0] sram_write_next;
  logic [7:0]        sram_write_word;
  logic [255:0]      port_data;
  logic              landing_strobe;
  logic [255:0]      ingress_out;
  logic [255:0]      middle_in;
  logic [255:0]      middle_out;
  logic [255:0]      egress_in;
  logic [255:0]      egress_out;
  logic [511:0]      replication_out;

  // Clocks and resets
  // Leave rate_current open, because STATUS reports the running arm.
  // verilator lint_off PINCONNECTEMPTY
  umeara_clock_control u_clock_control (
    .ck_fast, .ck_slow, .scan_clk, .pclk,
    .rst_n, .presetn, .rate_sel, .test_mode, .scan_en,
    .core_idle,
    .core_clk, .apb_clk, .core_rst, .apb_rst,
    .core_reset_held,
    .macro_hold,
    .rate_current  (),
    .rate_running,
    .rate_busy,
    .rate_deferred,
    .out_enable
  );
  // verilator lint_on PINCONNECTEMPTY

  // Schedule sequencer
  umeara_sequencer u_sequencer (
    .clk (core_clk), .rst (core_rst), .scan_en,
    .seq_run, .sched_len, .rate_busy,
    .seq_busy (seq_busy_reg), .running, .draining, .start_detect, .start_refused, .core_idle,
    .step_valid, .step_index, .stage_read_next, .stage_addr_next
  );

  // Configuration
  umeara_apb_loader #(.MACROS (MACROS), .REPL_WINDOW (REPL_WINDOW)) u_apb_loader (
    .clk (apb_clk), .rst (apb_rst), .scan_en,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_pstrb, .apb_pprot,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .req          (request),
    .req_write    (request_write),
    .req_sram     (request_sram),
    .req_macro    (request_macro),
    .req_word     (request_word),
    .req_register (request_register),
    .req_wdata    (request_data),
    .staging,
    .ack          (acknowledge),
    .ack_error    (acknowledge_error),
    .ack_rdata    (acknowledge_data),
    .core_alive   (alive_status)
  );

  // Qualify the alive status with the core reset
  // core_alive changes only on root edges, and the root can be stopped with the
  // register still 1 (power-up, scan). The held flag is set from rst_n falling.
  assign alive_status = core_alive & ~core_reset_held;

  umeara_config_core #(.MACROS (MACROS)) u_config_core (
    .clk (core_clk), .rst (core_rst), .scan_en,
    .req          (request),
    .req_write    (request_write),
    .req_sram     (request_sram),
    .req_macro    (request_macro),
    .req_word     (request_word),
    .req_register (request_register),
    .req_wdata    (request_data),
    .ack          (acknowledge),
    .ack_error    (acknowledge_error),
    .ack_rdata    (acknowledge_data),
    .core_alive,
    .running, .draining, .start_detect,
    .start_refused, .rate_deferred, .stray_strobe,
    .rate_running, .rate_busy,
    .counter_step (step_index[0]),
    .sched_len, .cluster_en,
    .sram_write_next, .sram_write_word
  );

  // Ingress port register
  umeara_net_port u_net_port (
    .clk (core_clk), .rst (core_rst),
    .net_data, .net_strobe,
    .port_valid (step_valid[3]),
    .data_out   (port_data),
    .landing_strobe,
    .stray_strobe
  );

  // Ingress switches
  umeara_switch_stage u_ingress (
    .clk (core_clk), .rst (core_rst), .scan_en, .test_mode,
    .macro_hold     (macro_hold),
    .macro_load     (step_valid[1]),
    .select_load    (step_valid[2]),
    .output_load    (step_valid[3]),
    .read_next      (stage_read_next[0]),
    .read_addr_next (stage_addr_next[0]),
    .write_next     (sram_write_next[3:0]),
    .write_word     (sram_write_word),
    .write_data     (staging),
    .data_in        (port_data),
    .data_out       (ingress_out)
  );

  // Middle switches
  for (genvar j = 0; j < 16; j++) begin : middle_shuffle
    for (genvar i = 0; i < 16; i++) begin : input_bit
      assign middle_in[16 * j + i] = ingress_out[16 * i + j];
    end
  end

  umeara_switch_stage u_middle (
    .clk (core_clk), .rst (core_rst), .scan_en, .test_mode,
    .macro_hold     (macro_hold),
    .macro_load     (step_valid[2]),
    .select_load    (step_valid[3]),
    .output_load    (step_valid[4]),
    .read_next      (stage_read_next[1]),
    .read_addr_next (stage_addr_next[1]),
    .write_next     (sram_write_next[7:4]),
    .write_word     (sram_write_word),
    .write_data     (staging),
    .data_in        (middle_in),
    .data_out       (middle_out)
  );

  // Egress switches
  for (genvar k = 0; k < 16; k++) begin : egress_shuffle
    for (genvar j = 0; j < 16; j++) begin : input_bit
      assign egress_in[16 * k + j] = middle_out[16 * j + k];
    end
  end

  umeara_switch_stage u_egress (
    .clk (core_clk), .rst (core_rst), .scan_en, .test_mode,
    .macro_hold     (macro_hold),
    .macro_load     (step_valid[3]),
    .select_load    (step_valid[4]),
    .output_load    (step_valid[5]),
    .read_next      (stage_read_next[2]),
    .read_addr_next (stage_addr_next[2]),
    .write_next     (sram_write_next[11:8]),
    .write_word     (sram_write_word),
    .write_data     (staging),
    .data_in        (egress_in),
    .data_out       (egress_out)
  );

  // Replication
  umeara_replication #(.REPL_WINDOW (REPL_WINDOW)) u_replication (
    .clk (core_clk), .rst (core_rst), .scan_en, .test_mode,
    .macro_hold     (macro_hold),
    .macro_load     (step_valid[4]),
    .select_load    (step_valid[5]),
    .output_load    (step_valid[6]),
    .read_next      (stage_read_next[3]),
    .read_addr_next (stage_addr_next[3]),
    .write_next     (sram_write_next[MACROS-1:12]),
    .write_word     (sram_write_word),
    .write_data     (staging),
    .data_in        (egress_out),
    .data_out       (replication_out)
  );

  // Landing port registers
  umeara_landing u_landing (
    .clk (core_clk), .rst (core_rst), .scan_en,
    .step_valid  (step_valid[7]),
    .step_index  (step_index[7]),
    .step_strobe (landing_strobe),
    .cluster_en,
    .data_in     (replication_out),
    .land_data, .land_step,
    .land_we     (land_we_reg)
  );

  // Output gate
  // Until a root has run after rst_n fell, the port registers may hold their
  // power-up values, so land_we reads 0 and seq_busy 1 from the gate instead.
  // Once the registers are known the gate changes nothing at the ports.
  assign land_we = land_we_reg & {16{out_enable}};
  assign seq_busy = seq_busy_reg | ~out_enable;

  // Check that the gate moves only while the registers read 0 and 1
  // This backs the false paths from the gate's flops to the two ports. Power-up
  // values are unknown in simulation and skipped.
  output_gate_quiet: assert property (@(posedge ck_fast)
    $changed(out_enable) && !$isunknown({$past(out_enable), land_we_reg, seq_busy_reg}) && !test_mode
    |-> land_we_reg == '0 && seq_busy_reg);

  assign scan_out = '0;

endmodule
