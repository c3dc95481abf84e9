// Net ingress port

module umeara_net_port (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] net_data,
  input  logic         net_strobe,
  input  logic         port_valid,
  output logic [255:0] data_out,
  output logic         landing_strobe,
  output logic         stray_strobe
);

  logic [4:0] strobe;

  // Sample the net bits every cycle
  always_ff @(posedge clk) begin
    data_out <= net_data;
  end

  // Carry the strobe with its step
  // strobe[0] sits at position 3 of the step pipeline and strobe[4] at position 7,
  // where landing reads it.
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= '0;
    end else begin
      strobe <= {strobe[3:0], net_strobe};
    end
  end

  assign landing_strobe = strobe[4];

  // Flag a strobe without a step
  always_ff @(posedge clk) begin
    if (rst) begin
      stray_strobe <= 1'b0;
    end else begin
      stray_strobe <= strobe[0] & ~port_valid;
    end
  end

endmodule
