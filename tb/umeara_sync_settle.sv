// Synchronizer settling model

package umeara_sync_settle_pkg;
  int unsigned hold_percent = 0;
  int unsigned holds = 0;
endpackage

// A first stage that goes metastable on an input change can resolve to the old value and take the new one
// an edge later. With +settle=P each changing bit of the first stage keeps its old value for one more edge
// with P% chance, never twice in a row, so a pulse of one edge can also be lost. The model drives the whole
// stage vector by force, because the standard does not allow forcing a part of a variable.
module umeara_sync_settle #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int STAGES = 2
) (
  input logic             clk,
  input logic             rst,
  input logic [WIDTH-1:0] async_in
);

  logic [STAGES-1:0][WIDTH-1:0] stage;
  logic [WIDTH-1:0] held = '0;

  initial begin
    int unsigned percent;
    if ($value$plusargs("settle=%d", percent)) umeara_sync_settle_pkg::hold_percent = percent;
    if (umeara_sync_settle_pkg::hold_percent > 0) force umeara_sync.stage = stage;
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] first;
    first = async_in;
    for (int b = 0; b < WIDTH; b++) begin
      if (!held[b] && async_in[b] !== stage[0][b] && $urandom_range(99) < umeara_sync_settle_pkg::hold_percent) begin
        first[b] = stage[0][b];
        held[b] = 1'b1;
        umeara_sync_settle_pkg::holds++;
      end else begin
        held[b] = 1'b0;
      end
    end
    if (rst) stage <= {STAGES{RESET_VALUE}};
    else stage <= {stage[STAGES-2:0], first};
  end

endmodule

bind umeara_sync umeara_sync_settle #(
  .WIDTH       (WIDTH),
  .RESET_VALUE (RESET_VALUE),
  .STAGES      (STAGES)
) u_settle (
  .clk      (clk),
  .rst      (rst),
  .async_in (async_in)
);
