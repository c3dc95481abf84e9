// Landing port registers

module umeara_landing (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         step_valid,
  input  logic [7:0]   step_index,
  input  logic         step_strobe,
  input  logic [15:0]  cluster_en,
  input  logic [511:0] data_in,
  output logic [511:0] land_data,
  output logic [15:0]  land_we,
  output logic [7:0]   land_step
);

  logic [15:0] write_next;
  logic        step_load;
  logic        step_clk;

  // Nothing lands at an edge that samples the reset
  assign step_load = step_valid & ~rst;
  assign write_next = {16{step_strobe & step_load}} & cluster_en;

  // Load write enables every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      land_we <= '0;
    end else begin
      land_we <= write_next;
    end
  end

  // Land data per cluster
  for (genvar c = 0; c < 16; c++) begin : cluster
    logic        data_clk;
    logic [31:0] data;

    umeara_clock_gate u_data_gate (
      .clk, .enable (write_next[c]), .test_enable (scan_en), .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= data_in[32 * c +: 32];
    end

    assign land_data[32 * c +: 32] = data;
  end

  // Land the index of every valid step
  umeara_clock_gate u_step_gate (
    .clk, .enable (step_load), .test_enable (scan_en), .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    land_step <= step_index;
  end

endmodule
