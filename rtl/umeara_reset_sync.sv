// Reset synchronizer

module umeara_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic asserted,
  output logic held,
  output logic rst
);

  logic [1:0] release_stage;
  logic [1:0] timed_stage;

  // assert asynchronously, release synchronously
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      release_stage <= 2'b11;
    end else begin
      release_stage <= {release_stage[0], 1'b0};
    end
  end

  // Two ordinary flops follow so that both edges of rst are timed, which keeps a
  // macro from loading a write enable while part of its address has cleared.
  always_ff @(posedge clk) begin
    timed_stage <= {timed_stage[0], release_stage[1]};
  end

  assign rst = timed_stage[1];

  // Set from the asynchronous assertion, released before the timed stages
  assign asserted = release_stage[1];

  // Held from the asynchronous assertion, before any clock edge, until the
  // timed release has passed
  assign held = release_stage[1] | timed_stage[1];

endmodule
