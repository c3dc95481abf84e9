// APB configuration loader

module umeara_apb_loader #(
  parameter int MACROS = 18,
  parameter int REPL_WINDOW = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic req,
  output logic req_write,
  output logic req_sram,
  output logic [4:0] req_macro,
  output logic [7:0] req_word,
  output logic [2:0] req_register,
  output logic [31:0] req_wdata,
  output logic [255:0] staging,
  input  logic ack,
  input  logic ack_error,
  input  logic [31:0] ack_rdata,
  input  logic core_alive
);

  // ID[7:4] gives the replication window as log2 of the window less 3
  localparam logic [3:0] WINDOW_CODE = 4'($clog2(REPL_WINDOW) - 3);
  localparam logic [31:0] IDENTITY = {24'h554E58, WINDOW_CODE, 4'h1};
  localparam logic [12:0] CONTROL_PAGE = 13'h1F80;
  localparam logic [2:0] REGISTER_CTRL = 3'd0;
  localparam logic [2:0] REGISTER_STATUS = 3'd1;
  localparam logic [2:0] REGISTER_SCHED_LEN = 3'd2;
  localparam logic [2:0] REGISTER_CLUSTER_EN = 3'd3;
  localparam logic [2:0] REGISTER_ERRORS = 3'd4;
  localparam logic [2:0] REGISTER_ID = 3'd5;

  logic acknowledged;
  logic alive;
  logic waiting;
  logic access;
  logic [4:0] macro;
  logic [7:0] word;
  logic [2:0] lane;
  logic sram_window;
  logic control_page;
  logic core_access;
  logic local_error;
  logic [31:0] local_rdata;
  logic launch;
  logic complete;
  logic complete_error;
  logic [31:0] complete_rdata;
  logic request_clock;
  logic read_clock;
  logic [7:0] lane_load;
  logic [7:0] lane_clock;

  // core status crossing
  umeara_sync #(.WIDTH(2)) u_core_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in ({ack, core_alive}),
    .sync_out ({acknowledged, alive})
  );

  // address decode
  assign macro = apb_paddr[17:13];
  assign word = apb_paddr[12:5];
  assign lane = apb_paddr[4:2];
  assign sram_window = {27'd0, macro} < MACROS;
  assign control_page = apb_paddr[17:5] == CONTROL_PAGE;

  // access classification
  always_comb begin
    core_access = 1'b0;
    local_error = 1'b1;
    local_rdata = 32'd0;
    if (sram_window) begin
      core_access = apb_pwrite & (lane == 3'd7);
      local_error = ~apb_pwrite;
    end else if (control_page) begin
      case (lane)
        REGISTER_CTRL: begin
          core_access = apb_pwrite;
          local_error = 1'b0;
        end
        REGISTER_STATUS, REGISTER_ERRORS: begin
          core_access = ~apb_pwrite;
        end
        REGISTER_SCHED_LEN, REGISTER_CLUSTER_EN: begin
          core_access = 1'b1;
        end
        REGISTER_ID: begin
          local_error = apb_pwrite;
          local_rdata = apb_pwrite ? 32'd0 : IDENTITY;
        end
        default: begin
          local_error = 1'b1;
        end
      endcase
    end
  end

  // transfer control
  // Every access waits one cycle (PREADY is a register), and a core access
  // starts only once the previous acknowledge has been seen low.
  assign access = apb_psel & apb_penable & ~apb_pready & ~waiting;
  assign launch = access & core_access & alive & ~acknowledged;
  assign complete = (access & (~core_access | ~alive)) | (waiting & (acknowledged | ~alive));

  always_comb begin
    if (access) begin
      complete_error = core_access | local_error;
      complete_rdata = core_access ? 32'd0 : local_rdata;
    end else if (acknowledged) begin
      complete_error = ack_error;
      complete_rdata = (ack_error | req_write) ? 32'd0 : ack_rdata;
    end else begin
      complete_error = 1'b1;
      complete_rdata = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      waiting <= 1'b0;
      req <= 1'b0;
    end else begin
      apb_pready <= complete;
      apb_pslverr <= complete & complete_error;
      if (launch) begin
        waiting <= 1'b1;
        req <= 1'b1;
      end else if (complete) begin
        waiting <= 1'b0;
        req <= 1'b0;
      end
    end
  end

  // read data
  umeara_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rst | complete),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (rst) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= complete_rdata;
    end
  end

  // request fields
  // They have no reset, so an APB reset cannot change them under a request
  // that the core may still be deciding.
  umeara_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    req_write <= apb_pwrite;
    req_sram <= sram_window;
    req_macro <= macro;
    req_word <= word;
    req_register <= lane;
    req_wdata <= apb_pwdata;
  end

  // staging lanes
  always_comb begin
    for (int index = 0; index < 7; index++) begin
      lane_load[index] = access & sram_window & apb_pwrite & (lane == 3'(index));
    end
    lane_load[7] = launch & sram_window;
  end

  for (genvar index = 0; index < 8; index++) begin : g_lane
    umeara_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[index]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[index])
    );

    logic [31:0] lane_data;

    always_ff @(posedge lane_clock[index]) begin
      for (int part = 0; part < 4; part++) begin
        if (apb_pstrb[part]) begin
          lane_data[8 * part +: 8] <= apb_pwdata[8 * part +: 8];
        end
      end
    end

    assign staging[32 * index +: 32] = lane_data;
  end

endmodule
