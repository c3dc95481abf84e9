// Configuration core side

module umeara_config_core #(
  parameter int MACROS = 18
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic req,
  input  logic req_write,
  input  logic req_sram,
  input  logic [4:0] req_macro,
  input  logic [7:0] req_word,
  input  logic [2:0] req_register,
  input  logic [31:0] req_wdata,
  output logic ack,
  output logic ack_error,
  output logic [31:0] ack_rdata,
  output logic core_alive,
  input  logic running,
  input  logic draining,
  input  logic start_detect,
  input  logic start_refused,
  input  logic rate_deferred,
  input  logic stray_strobe,
  input  logic rate_running,
  input  logic rate_busy,
  input  logic [7:0] counter_step,
  output logic [8:0] sched_len,
  output logic [15:0] cluster_en,
  output logic [MACROS-1:0] sram_write_next,
  output logic [7:0] sram_write_word
);

  localparam logic [2:0] REGISTER_CTRL = 3'd0;
  localparam logic [2:0] REGISTER_STATUS = 3'd1;
  localparam logic [2:0] REGISTER_SCHED_LEN = 3'd2;
  localparam logic [2:0] REGISTER_CLUSTER_EN = 3'd3;
  localparam logic [2:0] REGISTER_ERRORS = 3'd4;

  logic request;
  logic request_prev;
  logic request_rise;
  logic orphan;
  logic answer_pending;
  logic idle;
  logic macro_mapped;
  logic sched_len_legal;
  logic control_write;
  logic busy_refusal;
  logic commit_sram;
  logic write_sched_len;
  logic write_cluster_en;
  logic clear_errors;
  logic verdict_error;
  logic [31:0] verdict_rdata;
  logic [3:0] errors;
  logic [3:0] error_events;
  logic settings_clock;
  logic answer_clock;

  // request crossing
  // The synchronizer has no reset, and request_prev resets to 1, so a request
  // held high through a core reset is not taken as a new one.
  umeara_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (req),
    .sync_out (request)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_prev <= 1'b1;
    end else begin
      request_prev <= request;
    end
  end

  assign request_rise = ~rst & request & ~request_prev;

  // A request still high after a core reset was never decided, so it is
  // answered with an error instead of waiting for the APB side to notice.
  assign orphan = ~rst & request & request_prev & ~ack & ~answer_pending;

  // decision
  assign idle = ~running & ~draining & ~start_detect;
  assign macro_mapped = {27'd0, req_macro} < MACROS;
  assign sched_len_legal = (req_wdata != 32'd0) & (req_wdata <= 32'd256);
  assign control_write = request_rise & ~req_sram & req_write;
  assign commit_sram = request_rise & req_sram & req_write & macro_mapped & idle;
  assign write_sched_len = control_write & (req_register == REGISTER_SCHED_LEN) & idle & sched_len_legal;
  assign write_cluster_en = control_write & (req_register == REGISTER_CLUSTER_EN) & idle;
  assign clear_errors = control_write & (req_register == REGISTER_CTRL) & req_wdata[0];

  assign busy_refusal = request_rise & req_write & ~idle
                      & (req_sram ? macro_mapped
                                  : (req_register == REGISTER_SCHED_LEN) | (req_register == REGISTER_CLUSTER_EN));

  always_comb begin
    verdict_error = 1'b1;
    verdict_rdata = 32'd0;
    if (req_sram) begin
      verdict_error = ~(req_write & macro_mapped & idle);
    end else begin
      case (req_register)
        REGISTER_CTRL: begin
          verdict_error = 1'b0;
        end
        REGISTER_STATUS: begin
          verdict_error = req_write;
          verdict_rdata = {16'd0, counter_step, 4'd0, rate_busy, rate_running, draining, running};
        end
        REGISTER_SCHED_LEN: begin
          verdict_error = req_write & ~(idle & sched_len_legal);
          verdict_rdata = {23'd0, sched_len};
        end
        REGISTER_CLUSTER_EN: begin
          verdict_error = req_write & ~idle;
          verdict_rdata = {16'd0, cluster_en};
        end
        REGISTER_ERRORS: begin
          verdict_error = req_write;
          verdict_rdata = {28'd0, errors};
        end
        default: begin
          verdict_error = 1'b1;
        end
      endcase
    end
    if (verdict_error | req_write | orphan) begin
      verdict_rdata = 32'd0;
    end
    if (orphan) begin
      verdict_error = 1'b1;
    end
  end

  // macro write pulse
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_write
    assign sram_write_next[macro] = commit_sram & (req_macro == 5'(macro));
  end

  assign sram_write_word = req_word;

  // answer registers
  // They have no reset, because the APB side can still see the acknowledge high
  // for up to three pclk cycles after a core reset starts and then takes them.
  umeara_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (request_rise | orphan),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    ack_error <= verdict_error;
    ack_rdata <= verdict_rdata;
  end

  // four-phase acknowledge
  // The acknowledge rises one edge after the macro's registered write pulse,
  // so the macro has taken the staging word before the APB side can change it.
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_pending <= 1'b0;
      ack <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      answer_pending <= request_rise | orphan;
      ack <= request & (answer_pending | ack);
      core_alive <= 1'b1;
    end
  end

  // control registers
  umeara_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (rst | write_sched_len | write_cluster_en),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (rst) begin
      sched_len <= 9'd256;
      cluster_en <= 16'hFFFF;
    end else begin
      if (write_sched_len) begin
        sched_len <= req_wdata[8:0];
      end
      if (write_cluster_en) begin
        cluster_en <= req_wdata[15:0];
      end
    end
  end

  // sticky errors
  // A new event wins over a clear in the same cycle, so no event is lost.
  assign error_events = {busy_refusal, rate_deferred, start_refused, stray_strobe};

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= 4'd0;
    end else begin
      errors <= (errors & ~{4{clear_errors}}) | error_events;
    end
  end

endmodule
