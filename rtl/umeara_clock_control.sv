// Clock and reset control

module umeara_clock_control (
  input  logic ck_fast,
  input  logic ck_slow,
  input  logic scan_clk,
  input  logic pclk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic presetn,
  input  logic rate_sel,
  /* verilator lint_off SYNCASYNCNET */
  input  logic test_mode,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_en,
  input  logic core_idle,
  output logic core_clk,
  output logic apb_clk,
  output logic core_rst,
  output logic core_reset_held,
  output logic macro_hold,
  output logic apb_rst,
  output logic rate_current,
  output logic rate_running,
  output logic rate_busy,
  output logic rate_deferred,
  output logic out_enable
);

  logic fast_released;
  logic slow_seen;
  logic requested;
  logic current;
  logic core_held;
  logic fast_scan_mode;
  logic fast_scan_enable;
  logic target;
  logic settled;
  localparam logic [3:0] CHOICE_HOLD = 4'd10;

  logic choice;
  logic choice_update;
  logic [3:0] choice_age;
  logic choice_steady;
  logic [3:0] fast_hold;
  logic fast_hold_done;
  logic fast_start;
  logic fast_capture;
  logic fast_last;
  logic fast_done;
  logic slow_released;
  logic fast_seen;
  logic slow_choice;
  logic slow_scan_mode;
  logic slow_scan_enable;
  logic [3:0] slow_hold;
  logic slow_hold_done;
  logic slow_capture;
  logic slow_last;
  logic slow_done;
  logic [1:0] arm_enable;
  logic [1:0] fast_start_delay;
  logic [1:0] slow_start_delay;
  logic fast_started;
  logic slow_started;
  logic out_fast;
  logic out_slow;
  logic core_reset_n;
  logic [1:0] arm_clock;
  logic scan_arm;
  logic scan_core_clock;
  logic apb_scan_mode;
  logic apb_scan_enable;
  logic [1:0] core_done_seen;
  logic pclk_enable;
  logic pclk_capture;
  logic pclk_last;
  logic pclk_done;
  logic pclk_arm;
  logic scan_apb_clock;
  logic rate_requested;
  logic rate_pending;
  logic rate_change;
  logic core_reset_asserted;
  logic [1:0] macro_hold_stage;

  // rate choice
  // The choice is made once, on ck_fast, and changes only after the arm it
  // names has started, or while the fast arm is held in reset. In test mode it
  // changes only in reset, so the capture arm is the one requested at release.
  umeara_sync #(.STAGES(5)) u_fast_reset_delay (
    .clk      (ck_fast),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (fast_released)
  );

  umeara_sync #(.WIDTH(6)) u_fast_sync (
    .clk      (ck_fast),
    .rst      (1'b0),
    .async_in ({arm_enable[1], rate_sel, rate_current, core_reset_held, test_mode, scan_en}),
    .sync_out ({slow_seen, requested, current, core_held, fast_scan_mode, fast_scan_enable})
  );

  assign target = (~fast_released | core_held) ? requested : current;
  assign settled = choice ? slow_seen : arm_enable[0];

  assign choice_update = ~fast_released | (settled & ~fast_scan_mode);

  always_ff @(posedge ck_fast) begin
    if (choice_update) begin
      choice <= target;
    end
  end

  // choice age
  // The slow arm can act on an old choice for up to three of its periods
  // (synchronizer and metastability), and its enable takes three fast edges
  // to be seen here. The fast arm therefore starts only once the choice has
  // held for ten fast edges (8.9 ns against 6.7 ns).
  always_ff @(posedge ck_fast) begin
    if (~fast_released | (choice_update & (target != choice))) begin
      choice_age <= 4'd0;
    end else if (~choice_steady) begin
      choice_age <= choice_age + 4'd1;
    end
  end

  assign choice_steady = choice_age == CHOICE_HOLD;

  // fast arm
  // Each arm sees rst_n five edges late, so its enable clears at the sixth
  // edge. By then the core registers have sampled their timed reset on at
  // least two edges, so land_we and seq_busy reach their reset values.
  // In test mode the arm gives two capture pulses once scan_en has been seen
  // low for fifteen edges, which leaves the scan enable tree time to settle,
  // under the same start rule, and then waits for scan_en to rise again.
  always_ff @(posedge ck_fast) begin
    if (~fast_released | ~fast_scan_mode | fast_scan_enable) begin
      fast_hold <= 4'd0;
    end else if (~fast_hold_done) begin
      fast_hold <= fast_hold + 4'd1;
    end
  end

  assign fast_hold_done = &fast_hold;
  assign fast_start = ~slow_seen & choice_steady;
  assign fast_capture = ~fast_scan_enable & fast_hold_done &
                        ((~arm_enable[0] & ~fast_done & fast_start) | (arm_enable[0] & ~fast_last));

  always_ff @(posedge ck_fast) begin
    arm_enable[0] <= fast_released & ~choice &
                     (fast_scan_mode ? fast_capture : (arm_enable[0] | fast_start));
    fast_last <= fast_released & fast_scan_mode & arm_enable[0] & ~fast_last;
    fast_done <= fast_released & fast_scan_mode & ~fast_scan_enable &
                 (fast_done | (arm_enable[0] & fast_last));
  end

  umeara_clock_gate u_fast_gate (
    .clk         (ck_fast),
    .enable      (arm_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (arm_clock[0])
  );

  // slow arm
  umeara_sync #(.STAGES(5)) u_slow_reset_delay (
    .clk      (ck_slow),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (slow_released)
  );

  umeara_sync #(.WIDTH(4)) u_slow_sync (
    .clk      (ck_slow),
    .rst      (1'b0),
    .async_in ({arm_enable[0], choice, test_mode, scan_en}),
    .sync_out ({fast_seen, slow_choice, slow_scan_mode, slow_scan_enable})
  );

  always_ff @(posedge ck_slow) begin
    if (~slow_released | ~slow_scan_mode | slow_scan_enable) begin
      slow_hold <= 4'd0;
    end else if (~slow_hold_done) begin
      slow_hold <= slow_hold + 4'd1;
    end
  end

  assign slow_hold_done = &slow_hold;
  assign slow_capture = ~slow_scan_enable & slow_hold_done &
                        ((~arm_enable[1] & ~slow_done & ~fast_seen) | (arm_enable[1] & ~slow_last));

  always_ff @(posedge ck_slow) begin
    arm_enable[1] <= slow_released & slow_choice &
                     (slow_scan_mode ? slow_capture : (arm_enable[1] | ~fast_seen));
    slow_last <= slow_released & slow_scan_mode & arm_enable[1] & ~slow_last;
    slow_done <= slow_released & slow_scan_mode & ~slow_scan_enable &
                 (slow_done | (arm_enable[1] & slow_last));
  end

  umeara_clock_gate u_slow_gate (
    .clk         (ck_slow),
    .enable      (arm_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (arm_clock[1])
  );

  // core root
  // The scan arm is shut while scan_en is low, so scan_clk cannot reach a root
  // during capture.
  assign scan_arm = test_mode & scan_en;

  umeara_clock_gate u_scan_core_gate (
    .clk         (scan_clk),
    .enable      (scan_arm),
    .test_enable (1'b0),
    .gated_clk   (scan_core_clock)
  );

  umeara_clock_or3 u_core_root (
    .clk_a   (arm_clock[0]),
    .clk_b   (arm_clock[1]),
    .clk_c   (scan_core_clock),
    .clk_out (core_clk)
  );

  // APB root
  // In test mode pclk gives two capture pulses once the core root has given
  // its own, so the two roots capture one after the other.
  umeara_sync #(.WIDTH(4)) u_pclk_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in ({test_mode, scan_en, fast_done, slow_done}),
    .sync_out ({apb_scan_mode, apb_scan_enable, core_done_seen})
  );

  assign pclk_capture = ~apb_scan_enable &
                        ((~pclk_enable & ~pclk_done & (|core_done_seen)) | (pclk_enable & ~pclk_last));

  always_ff @(posedge pclk) begin
    pclk_enable <= ~apb_scan_mode | pclk_capture;
    pclk_last <= apb_scan_mode & pclk_enable & ~pclk_last;
    pclk_done <= apb_scan_mode & ~apb_scan_enable & (pclk_done | (pclk_enable & pclk_last));
  end

  umeara_clock_gate u_pclk_gate (
    .clk         (pclk),
    .enable      (pclk_enable),
    .test_enable (1'b0),
    .gated_clk   (pclk_arm)
  );

  umeara_clock_gate u_scan_apb_gate (
    .clk         (scan_clk),
    .enable      (scan_arm),
    .test_enable (1'b0),
    .gated_clk   (scan_apb_clock)
  );

  umeara_clock_or2 u_apb_root (
    .clk_a   (pclk_arm),
    .clk_b   (scan_apb_clock),
    .clk_out (apb_clk)
  );

  // root start flags
  // The core reset input stays low until the root has given a few edges after
  // reset, because the root is stopped while rst_n is low: the synchronizer
  // then sets on those edges even if it never saw rst_n fall (power-up).
  // Capture pulses do not count, so the flags stay low in test mode.
  always_ff @(posedge ck_fast) begin
    fast_start_delay <= {fast_start_delay[0], arm_enable[0]};
    fast_started <= fast_released & ~fast_scan_mode & (fast_started | fast_start_delay[1]);
  end

  always_ff @(posedge ck_slow) begin
    slow_start_delay <= {slow_start_delay[0], arm_enable[1]};
    slow_started <= slow_released & ~slow_scan_mode & (slow_started | slow_start_delay[1]);
  end

  assign core_reset_n = rst_n & (fast_started | slow_started | test_mode);

  // output enable
  // Each arm clears its flag one edge after its start flag, within seven of its
  // edges after rst_n falls, power-up included, and sets it one edge after the
  // root has restarted, when the port registers already hold their reset values.
  // Both flags stay low in test mode.
  always_ff @(posedge ck_fast) begin
    out_fast <= fast_started;
  end

  always_ff @(posedge ck_slow) begin
    out_slow <= slow_started;
  end

  assign out_enable = out_fast | out_slow;

  // reset synchronizers
  // The choice follows the request while the core reset synchronizer holds,
  // which it does from rst_n falling even when no root edge comes (power-up, or
  // leaving test mode), until the root has run after the release.
  umeara_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_reset_n),
    .asserted    (core_reset_asserted),
    .held        (core_reset_held),
    .rst         (core_rst)
  );

  // macro hold
  // Two root stages follow the core reset's asynchronous stage, as the timed
  // stages do, so the macro enables change only on root edges. test_mode sets
  // them while the root is stopped, so they still read 1 at the first root edges
  // after test mode is left, whatever the last load or capture left elsewhere.
  always_ff @(posedge core_clk or posedge test_mode) begin
    if (test_mode) begin
      macro_hold_stage <= 2'b11;
    end else begin
      macro_hold_stage <= {macro_hold_stage[0], core_reset_asserted};
    end
  end

  assign macro_hold = macro_hold_stage[1];

  // verilator lint_off PINCONNECTEMPTY
  umeara_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .async_rst_n (presetn),
    .asserted    (),
    .held        (),
    .rst         (apb_rst)
  );
  // verilator lint_on PINCONNECTEMPTY

  // core rate select
  umeara_sync #(.WIDTH(2)) u_core_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in ({arm_enable[1], rate_sel}),
    .sync_out ({rate_running, rate_requested})
  );

  assign rate_pending = rate_running != rate_current;
  assign rate_change = rate_requested != rate_current;
  assign rate_busy = rate_change | rate_pending;
  assign rate_deferred = ~core_rst & rate_change & ~core_idle;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rate_current <= rate_requested;
    end else if (core_idle & ~rate_pending) begin
      rate_current <= rate_requested;
    end
  end

endmodule
