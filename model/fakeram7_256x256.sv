// Schedule macro simulation model

`timescale 1ns/1ps

// Macro enable changes off a clock edge, for the bench to report
package macro_enable_faults;
  int    judged = 0;
  int    count = 0;
  string messages[$];
endpackage

// Macro enable checker
// ce_in and we_in may change only in the time step of a rising edge of the macro clock, or while that clock
// is stopped, so no rising edge comes within QUIET_NS before or after the change. A change at time 0 or from
// an unknown value is the power-up settling and is not judged.
module umeara_macro_enable_check (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  localparam realtime QUIET_NS = 2.0;

  realtime    rises[$];
  logic [1:0] pins_before = 2'bxx;
  string      where;

  initial where = $sformatf("%m");

  always @(posedge clk) begin
    rises.push_back($realtime);
    while (rises.size() > 0 && rises[0] < $realtime - 2.0 * QUIET_NS) void'(rises.pop_front());
  end

  // Judge a change once the quiet time after it has passed
  task automatic judge(realtime at, logic [1:0] from, logic [1:0] to);
    realtime nearest;
    #(QUIET_NS);
    macro_enable_faults::judged++;
    nearest = -1.0;
    foreach (rises[i]) begin
      if (rises[i] == at) return;
      if (rises[i] >= at - QUIET_NS && rises[i] <= at + QUIET_NS &&
          (nearest < 0.0 || (rises[i] > at ? rises[i] - at : at - rises[i]) < nearest))
        nearest = rises[i] > at ? rises[i] - at : at - rises[i];
    end
    if (nearest >= 0.0) begin
      macro_enable_faults::messages.push_back(
        $sformatf("%s: ce_in/we_in went from %b/%b to %b/%b at %0.3f ns, %0.3f ns from a rising clock edge",
                  where, from[0], from[1], to[0], to[1], at, nearest));
      macro_enable_faults::count++;
    end
  endtask

  always @(ce_in or we_in) begin
    if ($realtime > 0.0 && !$isunknown(pins_before) && {we_in, ce_in} !== pins_before)
      fork
        automatic realtime    at = $realtime;
        automatic logic [1:0] from = pins_before;
        automatic logic [1:0] to = {we_in, ce_in};
        judge(at, from, to);
      join_none
    pins_before = {we_in, ce_in};
  end

endmodule

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // Check that the enables change only at a clock edge or while the clock is stopped
  umeara_macro_enable_check u_enable_check (.clk (clk), .ce_in (ce_in), .we_in (we_in));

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
