// Schedule sequencer

module umeara_sequencer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic seq_run,
  input  logic [8:0] sched_len,
  input  logic rate_busy,
  output logic seq_busy,
  output logic running,
  output logic draining,
  output logic start_detect,
  output logic start_refused,
  output logic core_idle,
  output logic [8:0] step_valid,
  output logic [8:0][7:0] step_index,
  output logic [3:0] stage_read_next,
  output logic [3:0][7:0] stage_addr_next
);

  logic seq_run_q;
  logic seq_run_prev;
  logic start_accept;
  logic counter_advance;
  logic counter_wrap;
  logic [8:0] valid_next;
  logic [8:0][7:0] index_next;
  logic [8:0] index_load;
  logic [8:0] index_clock;

  // seq_run port register
  // It has no reset, so it keeps sampling the port while the core is in
  // reset, and seq_run_prev (reset to 1) then hides a level held through it.
  always_ff @(posedge clk) begin
    seq_run_q <= seq_run;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_run_prev <= 1'b1;
    end else begin
      seq_run_prev <= seq_run_q;
    end
  end

  // start detection
  assign start_detect = seq_run_q & ~seq_run_prev;
  assign start_refused = start_detect & (seq_busy | rate_busy);
  assign start_accept = start_detect & ~seq_busy & ~rate_busy;

  // run state
  assign running = step_valid[0];
  assign draining = ~step_valid[0] & (|step_valid[7:1]);
  assign core_idle = ~running & ~draining & ~start_detect;

  // step counter
  assign counter_advance = step_valid[0] & seq_run_q;
  assign counter_wrap = {1'b0, step_index[0]} == sched_len - 9'd1;

  always_comb begin
    valid_next[0] = ~rst & (start_accept | counter_advance);
    if (rst | start_accept | counter_wrap) begin
      index_next[0] = 8'd0;
    end else begin
      index_next[0] = step_index[0] + 8'd1;
    end
    index_load[0] = rst | valid_next[0];

    // valid and step pipeline
    for (int position = 1; position < 9; position++) begin
      valid_next[position] = ~rst & step_valid[position - 1];
      if (rst) begin
        index_next[position] = 8'd0;
      end else begin
        index_next[position] = step_index[position - 1];
      end
      index_load[position] = rst | step_valid[position - 1];
    end
  end

  always_ff @(posedge clk) begin
    step_valid <= valid_next;
  end

  // gated step registers
  for (genvar position = 0; position < 9; position++) begin : g_position
    umeara_clock_gate u_gate (
      .clk         (clk),
      .enable      (index_load[position]),
      .test_enable (scan_en),
      .gated_clk   (index_clock[position])
    );

    logic [7:0] index_register;

    always_ff @(posedge index_clock[position]) begin
      index_register <= index_next[position];
    end

    assign step_index[position] = index_register;
  end

  // stage address taps
  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    assign stage_read_next[stage] = valid_next[stage];
    assign stage_addr_next[stage] = index_load[stage] ? index_next[stage] : step_index[stage];
  end

  // seq_busy port register
  // It falls at the edge after the one that loads the last step into the
  // landing register, because position 7 is clear only from that edge on.
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_busy <= 1'b1;
    end else begin
      seq_busy <= (|step_valid[7:0]) | start_accept | rate_busy;
    end
  end

endmodule
