// Clos switch stage

module umeara_switch_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         macro_hold,
  input  logic         macro_load,
  input  logic         select_load,
  input  logic         output_load,
  input  logic         read_next,
  input  logic [7:0]   read_addr_next,
  input  logic [3:0]   write_next,
  input  logic [7:0]   write_word,
  input  logic [255:0] write_data,
  input  logic [255:0] data_in,
  output logic [255:0] data_out
);

  logic [3:0][255:0] macro_data;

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

  // Build the sixteen switches
  for (genvar s = 0; s < 16; s++) begin : switch
    logic        macro_clk;
    logic        select_clk;
    logic        output_clk;
    logic [63:0] macro_word;
    logic [63:0] select;
    logic [15:0] switched;
    logic [15:0] lanes;

    umeara_clock_gate u_macro_gate (
      .clk, .enable (macro_load), .test_enable (scan_en), .gated_clk (macro_clk)
    );

    umeara_clock_gate u_select_gate (
      .clk, .enable (select_load), .test_enable (scan_en), .gated_clk (select_clk)
    );

    umeara_clock_gate u_output_gate (
      .clk, .enable (output_load), .test_enable (scan_en), .gated_clk (output_clk)
    );

    // Capture at the macro edge
    always_ff @(posedge macro_clk) begin
      macro_word <= macro_data[s / 4][64 * (s % 4) +: 64];
    end

    // Capture beside the multiplexers
    always_ff @(posedge select_clk) begin
      select <= macro_word;
    end

    umeara_switch16 u_switch (
      .data_in  (data_in[16 * s +: 16]),
      .select   (select),
      .data_out (switched)
    );

    // Register the switch outputs
    always_ff @(posedge output_clk) begin
      lanes <= switched;
    end

    assign data_out[16 * s +: 16] = lanes;
  end

endmodule
