// Sixteen-port switch

module umeara_switch16 (
  input  logic [15:0] data_in,
  input  logic [63:0] select,
  output logic [15:0] data_out
);

  // Pick one input per output
  always_comb begin
    for (int o = 0; o < 16; o++) begin
      data_out[o] = data_in[select[4*o +: 4]];
    end
  end

endmodule
