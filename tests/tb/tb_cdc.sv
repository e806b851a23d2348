`timescale 1ps/1ps

module tb_cdc;

  int passed;
  int failed;

  // CLOCKS AND RESETS
  logic src_clk = 1'b0, fast_clk = 1'b0, slow_clk = 1'b0;
  logic src_run = 1'b1;
  logic src_arst = 1'b1, dst_arst = 1'b1;
  logic src_rst, fast_rst, slow_rst;

  always #3333 if (src_run || src_clk) src_clk = ~src_clk;      // rx_clk
  always #3350 fast_clk = ~fast_clk;                            // tx_clk, drifting against rx_clk
  always #10000 slow_clk = ~slow_clk;                           // ctl_clk

  reset_sync u_src_rst  (.clk(src_clk),  .arst(src_arst), .rst(src_rst));
  reset_sync u_fast_rst (.clk(fast_clk), .arst(dst_arst), .rst(fast_rst));
  reset_sync u_slow_rst (.clk(slow_clk), .arst(dst_arst), .rst(slow_rst));

  // CROSSINGS
  logic src_pulse = 1'b0;
  logic fast_pulse, slow_pulse;
  int   sent, fast_seen, slow_seen;

  cdc_pulse u_fast (.src_clk(src_clk), .src_rst(src_rst), .src_pulse(src_pulse),
                    .dst_clk(fast_clk), .dst_rst(fast_rst), .dst_pulse(fast_pulse));
  cdc_pulse u_slow (.src_clk(src_clk), .src_rst(src_rst), .src_pulse(src_pulse),
                    .dst_clk(slow_clk), .dst_rst(slow_rst), .dst_pulse(slow_pulse));

  always @(posedge fast_clk) if (fast_pulse) fast_seen++;
  always @(posedge slow_clk) if (slow_pulse) slow_seen++;

  // The source value never changes, as the retrain count does not change
  // through a receive reset, so every value taken must be that one.
  localparam logic [9:0] SOURCE_VALUE = 10'h2A5;
  logic [9:0] fast_value, slow_value;
  logic       fast_update, slow_update;
  int         wrong_values;

  cdc_snapshot #(.WIDTH(10)) u_fast_snapshot (.src_clk(src_clk), .src_rst(src_rst), .src_data(SOURCE_VALUE),
    .dst_clk(fast_clk), .dst_rst(fast_rst), .dst_data(fast_value), .dst_update(fast_update));
  cdc_snapshot #(.WIDTH(10)) u_slow_snapshot (.src_clk(src_clk), .src_rst(src_rst), .src_data(SOURCE_VALUE),
    .dst_clk(slow_clk), .dst_rst(slow_rst), .dst_data(slow_value), .dst_update(slow_update));

  always @(posedge fast_clk) if (fast_update && fast_value != SOURCE_VALUE) wrong_values++;
  always @(posedge slow_clk) if (slow_update && slow_value != SOURCE_VALUE) wrong_values++;

  // One pulse, spaced for the slow side
  task automatic pulse();
    @(posedge src_clk);
    src_pulse <= 1'b1;
    @(posedge src_clk);
    src_pulse <= 1'b0;
    sent++;
    repeat (24) @(posedge src_clk);
  endtask

  task automatic settle();
    #(1_000_000);
  endtask

  // Counts since the previous check, so that every step stands alone
  int sent_before, fast_before, slow_before;

  task automatic check(string step);
    int sent_step, fast_step, slow_step;
    sent_step = sent - sent_before;
    fast_step = fast_seen - fast_before;
    slow_step = slow_seen - slow_before;
    if (fast_step == sent_step && slow_step == sent_step) begin
      $display("PASS pulse, %s: %0d pulses sent, %0d and %0d received", step, sent_step, fast_step, slow_step);
      passed++;
    end else begin
      $display("FAIL pulse, %s: %0d pulses sent, %0d received on the fast side, %0d on the slow side", step,
               sent_step, fast_step, slow_step);
      failed++;
    end
    if (wrong_values == 0 && fast_value == SOURCE_VALUE && slow_value == SOURCE_VALUE) begin
      $display("PASS snapshot, %s: both sides hold %h", step, SOURCE_VALUE);
      passed++;
    end else begin
      $display("FAIL snapshot, %s: %0d updates other than %h, %h and %h held", step, wrong_values, SOURCE_VALUE,
               fast_value, slow_value);
      failed++;
    end
    wrong_values = 0;
    sent_before = sent;
    fast_before = fast_seen;
    slow_before = slow_seen;
  endtask

  // RUN
  // Every reset follows an odd number of pulses since the toggle was last
  // at zero, so a toggle that a reset moves shows up as one pulse too many.
  initial begin
    #(200_000);
    src_arst = 1'b0;
    dst_arst = 1'b0;
    #(200_000);

    repeat (3) pulse();
    settle();
    check("pulses");

    src_arst = 1'b1;
    #(100_000);
    src_arst = 1'b0;
    settle();
    check("source reset");

    pulse();
    settle();
    src_run = 1'b0;
    #(100_000);
    src_arst = 1'b1;
    #(1_000_000);
    src_run = 1'b1;
    #(1_000_000);
    src_arst = 1'b0;
    settle();
    check("source reset with its clock stopped");

    pulse();
    settle();
    dst_arst = 1'b1;
    #(100_000);
    dst_arst = 1'b0;
    settle();
    check("destination reset");

    src_arst = 1'b1;
    dst_arst = 1'b1;
    #(100_000);
    src_arst = 1'b0;
    dst_arst = 1'b0;
    settle();
    repeat (3) pulse();
    settle();
    check("both resets, then pulses");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "crossing cells failed");
    $finish;
  end

endmodule
