// Replication stage

module umeara_replication #(
  parameter  int REPL_WINDOW = 8,
  localparam int BITS        = $clog2(REPL_WINDOW),
  localparam int MACROS      = 2 * BITS
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              macro_hold,
  input  logic              macro_load,
  input  logic              select_load,
  input  logic              output_load,
  input  logic              read_next,
  input  logic [7:0]        read_addr_next,
  input  logic [MACROS-1:0] write_next,
  input  logic [7:0]        write_word,
  input  logic [255:0]      write_data,
  input  logic [255:0]      data_in,
  output logic [511:0]      data_out
);

  logic [MACROS-1:0][255:0] macro_data;
  logic [512*BITS-1:0]      macro_word;
  logic [512*BITS-1:0]      select;

  // Read the schedule macros
  umeara_sram u_sram_0 (
    .clk, .rst, .test_mode, .macro_hold, .read_next, .read_addr_next,
    .write_next (write_next[0]), .write_word, .write_data,
    .read_data  (macro_data[0])
  );

  umeara_sram u_sram_1 (
    .clk, .rst, .test_mode, .macro_hold, .read_next, .read_addr_next,
    .write_next (write_next[1]), .write_word, .write_data,
    .read_data  (macro_data[1])
  );

  umeara_sram u_sram_2 (
    .clk, .rst, .test_mode, .macro_hold, .read_next, .read_addr_next,
    .write_next (write_next[2]), .write_word, .write_data,
    .read_data  (macro_data[2])
  );

  umeara_sram u_sram_3 (
    .clk, .rst, .test_mode, .macro_hold, .read_next, .read_addr_next,
    .write_next (write_next[3]), .write_word, .write_data,
    .read_data  (macro_data[3])
  );

  // Add macros for wider windows
  // These sit in generate blocks, so their paths carry the block name (u_replication.window_8.u_sram_4).
  if (MACROS > 4) begin : window_8
    umeara_sram u_sram_4 (
      .clk, .rst, .test_mode, .macro_hold, .read_next, .read_addr_next,
      .write_next (write_next[4]), .write_word, .write_data,
      .read_data  (macro_data[4])
    );

    umeara_sram u_sram_5 (
      .clk, .rst, .test_mode, .macro_hold, .read_next, .read_addr_next,
      .write_next (write_next[5]), .write_word, .write_data,
      .read_data  (macro_data[5])
    );
  end

  if (MACROS > 6) begin : window_16
    umeara_sram u_sram_6 (
      .clk, .rst, .test_mode, .macro_hold, .read_next, .read_addr_next,
      .write_next (write_next[6]), .write_word, .write_data,
      .read_data  (macro_data[6])
    );

    umeara_sram u_sram_7 (
      .clk, .rst, .test_mode, .macro_hold, .read_next, .read_addr_next,
      .write_next (write_next[7]), .write_word, .write_data,
      .read_data  (macro_data[7])
    );
  end

  // Capture at the macro edge
  for (genvar g = 0; g < 8 * BITS; g++) begin : macro_slice
    logic        macro_clk;
    logic [63:0] word;

    umeara_clock_gate u_macro_gate (
      .clk, .enable (macro_load), .test_enable (scan_en), .gated_clk (macro_clk)
    );

    always_ff @(posedge macro_clk) begin
      word <= macro_data[g / 4][64 * (g % 4) +: 64];
    end

    assign macro_word[64 * g +: 64] = word;
  end

  // Capture beside the multiplexers
  for (genvar g = 0; g < 32; g++) begin : select_group
    logic                select_clk;
    logic [16*BITS-1:0] group_select;

    umeara_clock_gate u_select_gate (
      .clk, .enable (select_load), .test_enable (scan_en), .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
      group_select <= macro_word[16 * BITS * g +: 16 * BITS];
    end

    assign select[16 * BITS * g +: 16 * BITS] = group_select;
  end

  // Copy lanes per cluster
  for (genvar c = 0; c < 16; c++) begin : cluster
    logic        output_clk;
    logic [31:0] replicated;
    logic [31:0] lanes;

    for (genvar i = 0; i < 32; i++) begin : output_bit
      localparam int Q = 32 * c + i;
      logic [REPL_WINDOW-1:0] window;

      assign window        = data_in[REPL_WINDOW * (Q / (2 * REPL_WINDOW)) +: REPL_WINDOW];
      assign replicated[i] = window[select[BITS * Q +: BITS]];
    end

    umeara_clock_gate u_output_gate (
      .clk, .enable (output_load), .test_enable (scan_en), .gated_clk (output_clk)
    );

    // Register the copies
    always_ff @(posedge output_clk) begin
      lanes <= replicated;
    end

    assign data_out[32 * c +: 32] = lanes;
  end

endmodule
