// Schedule macro simulation model

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      // Make read data unknown on a write, so nothing can rely on a read-during-write value
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      // Corrupt every word on an unknown enable or address
      for (int w = 0; w < 256; w++) begin
        memory[w] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
