// Schedule memory wrapper

module umeara_sram (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         macro_hold,
  input  logic         read_next,
  input  logic [7:0]   read_addr_next,
  input  logic         write_next,
  input  logic [7:0]   write_word,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       enable;
  logic       write;
  logic [7:0] address;
  logic       macro_enable;
  logic       macro_write;

  // Register macro controls
  always_ff @(posedge clk) begin
    if (rst) begin
      enable  <= 1'b0;
      write   <= 1'b0;
      address <= '0;
    end else begin
      enable  <= read_next | write_next;
      write   <= write_next;
      address <= write_next ? write_word : read_addr_next;
    end
  end

  // Hold the macro idle in test mode and in a core reset
  // The gate sits after the registers because scan shift can load ones into them.
  // The hold flag is a root register, so the macro pins change only on root edges.
  assign macro_enable = enable & ~test_mode & ~macro_hold;
  assign macro_write  = write & ~test_mode & ~macro_hold;

  fakeram7_256x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (macro_write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

  // Check macro idle in test mode and while the hold flag is set
  test_mode_idle: assert property (@(posedge clk) test_mode |-> !macro_enable && !macro_write);
  macro_hold_idle: assert property (@(posedge clk) macro_hold |-> !macro_enable && !macro_write);

endmodule
